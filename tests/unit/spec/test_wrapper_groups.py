import re

import pytest

from .conftest import DFF, Design, dataflow_in_python, um

MASTER = "fakeram7_64x21"
CORE = (um(81.0), um(48.6))


def data_bank(way, bank):
    return f"u_dcache/g_way[{way}].g_bank[{bank}].u_data/g_128x64.u_macro"


def tag_array(way):
    return f"u_dcache/g_way[{way}].u_tag/g_64x21.u_macro"


def btb_bank(bank):
    return f"u_btb/g_bank[{bank}].u_outer/u_inner/u_macro"


REGISTER_FILE = ["u_rf/g_port[0].u_dual/ram_a", "u_rf/g_port[0].u_dual/ram_b"]
FIXED = data_bank(0, 3)
DONT_TOUCH = data_bank(0, 2)


def arrays():
    paths = [data_bank(way, bank) for way in range(2) for bank in range(4)]
    paths += [tag_array(way) for way in range(2)]
    paths += [btb_bank(bank) for bank in range(2)]
    return paths + REGISTER_FILE


def wrapped_design():
    """Arrays in single-macro wrappers under generate scopes, as the core's caches are written,
    beside a wrapper inside a wrapper and a module that holds two arrays. Every array shares
    the address registers, and its first read bit has an output register of its own."""
    design = Design("wrap_top")
    design.port("clk", "input")
    for bit in range(6):
        design.port(f"addr{bit}", "input")
        design.cell(f"u_ctrl/_a{bit}_", DFF, {"CLK": "clk", "D": f"addr{bit}", "QN": f"addr_q{bit}"})

    for index, path in enumerate(arrays()):
        pins = {"clk": "clk", "rd_out[0]": f"read{index}"}
        pins.update({f"addr_in[{bit}]": f"addr_q{bit}" for bit in range(6)})
        design.macro(path, MASTER, pins)
        design.port(f"out{index}", "output")
        design.cell(f"u_ctrl/_q{index}_", DFF, {"CLK": "clk", "D": f"read{index}", "QN": f"out{index}"})
    return design


def pin_two_banks(snapshot):
    for macro in snapshot["macros"]:
        if macro["name"] == FIXED:
            macro.update(status="FIXED", location=[snapshot["core"][0], snapshot["core"][1]])
        if macro["name"] == DONT_TOUCH:
            macro["dont_touch"] = True


@pytest.fixture(scope="module")
def groups(tmp_path_factory):
    _, dataflow, _ = dataflow_in_python(tmp_path_factory.mktemp("wrappers"), wrapped_design(), CORE)
    return {group["name"]: group for group in dataflow["groups"]}


@pytest.fixture(scope="module")
def pinned_groups(tmp_path_factory):
    _, dataflow, _ = dataflow_in_python(tmp_path_factory.mktemp("pinned"), wrapped_design(), CORE,
                                        edit=pin_two_banks)
    return {group["name"]: group for group in dataflow["groups"]}


def group_of(groups, macro):
    found = [group for group in groups.values() if macro in group["macros"]]
    assert len(found) == 1, f"{macro} is in {len(found)} groups"
    return found[0]


def scopes(path):
    return re.split(r"[./]", path)


# WRAPPERS UNDER GENERATE SCOPES

def test_the_example_array_has_its_way_as_parent(groups):
    group = group_of(groups, "u_dcache/g_way[1].g_bank[2].u_data/g_128x64.u_macro")
    assert group["parent"] == "u_dcache/g_way[1]/u_data"
    assert group["name"] == f"u_dcache/g_way[1]/u_data/{MASTER}"
    assert group["master"] == MASTER
    assert not group["fixed"]


@pytest.mark.parametrize("way", [0, 1])
def test_the_four_banks_of_each_way_form_one_group(groups, way):
    group = groups[f"u_dcache/g_way[{way}]/u_data/{MASTER}"]
    assert sorted(group["macros"]) == sorted(data_bank(way, bank) for bank in range(4))


def test_the_way_scope_that_holds_banks_and_tag_is_kept(groups):
    # g_way[n] holds five arrays, so the ways stay apart and each tag has a group of its own
    ways = {way: group_of(groups, data_bank(way, 0))["name"] for way in range(2)}
    assert ways[0] != ways[1]
    for way in range(2):
        tag = group_of(groups, tag_array(way))
        assert tag["parent"] == f"u_dcache/g_way[{way}]/u_tag"
        assert tag["macros"] == [tag_array(way)]


def test_a_module_that_holds_two_arrays_is_their_parent(groups):
    group = group_of(groups, REGISTER_FILE[0])
    assert sorted(group["macros"]) == REGISTER_FILE
    assert scopes(group["parent"]) == ["u_rf", "g_port[0]", "u_dual"]


def test_a_wrapper_inside_a_wrapper_is_skipped_upward(groups):
    # u_inner and u_outer each hold one array, so both are skipped and g_bank[n], which
    # holds that array alone, goes; u_btb holds both banks and ends the skipping
    group = group_of(groups, btb_bank(0))
    assert sorted(group["macros"]) == [btb_bank(0), btb_bank(1)]
    assert group["parent"] == "u_btb/u_outer/u_inner"


def test_every_array_is_in_exactly_one_group(groups):
    listed = sorted(macro for group in groups.values() for macro in group["macros"])
    assert listed == sorted(arrays())
    assert len(groups) == 6


# MACROS THAT CANNOT MOVE

@pytest.mark.parametrize("macro", [FIXED, DONT_TOUCH], ids=["fixed", "dont_touch"])
def test_a_macro_that_cannot_move_forms_a_group_named_by_its_instance(pinned_groups, macro):
    group = group_of(pinned_groups, macro)
    assert group["name"] == macro
    assert group["macros"] == [macro]
    assert group["fixed"]


def test_the_rest_of_the_way_keeps_its_group(pinned_groups):
    group = pinned_groups[f"u_dcache/g_way[0]/u_data/{MASTER}"]
    assert sorted(group["macros"]) == [data_bank(0, 0), data_bank(0, 1)]
    assert not group["fixed"]
    assert sorted(pinned_groups[f"u_dcache/g_way[1]/u_data/{MASTER}"]["macros"]) == sorted(
        data_bank(1, bank) for bank in range(4))
