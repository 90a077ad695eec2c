import glob
import gzip
import os
import time

import pytest

from brotula import liberty
from brotula.errors import PlanError
from brotula.liberty import read_liberty

# SMALL LIBRARY

TABLE = """
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (delay_template) {
          index_1 ("5, 10");
          index_2 ("1, 2");
          values ( \\
            "1.0, 2.0", \\
            "3.0, 4.0" \\
          );
        }
      }"""


def _gate(name, area, inputs, function, output="Y"):
    pins = "".join(f"    pin ({pin}) {{ direction : input; capacitance : 0.5; }}\n" for pin in inputs)
    return (f"  cell ({name}) {{\n    area : {area};\n{pins}"
            f"    pin ({output}) {{\n      direction : output;\n      function : \"{function}\";"
            f"{TABLE}\n    }}\n  }}\n")


def _sram(name, words, width):
    return f"""  cell ({name}) {{
    area : {width * words / 10};
    memory () {{ type : ram; address_width : 4; word_width : {width}; }}
    pin (clk) {{ direction : input; clock : true; }}
    bus (rd_out) {{ bus_type : data{width}; direction : output;
      timing () {{ related_pin : "clk"; timing_type : rising_edge; }} }}
    bus (wd_in) {{ bus_type : data{width}; direction : input; }}
    bus (addr_in) {{ bus_type : address4; direction : input; }}
    pin (we_in) {{ direction : input; }}
    pin (ce_in) {{ direction : input; }}
  }}
"""


def library_text():
    cells = [
        _gate("BUFx1", 0.07, ["A"], "A"),
        _gate("BUFx4", 0.12, ["A"], "A"),
        _gate("INVx1", 0.04, ["A"], "!A"),
        _gate("AND2x1", 0.09, ["A", "B"], "(A * B)"),
        _gate("AND2x2", 0.11, ["A", "B"], "(A * B)"),
        _gate("OR2x1", 0.09, ["A", "B"], "(A + B)"),
        _gate("XOR2x1", 0.15, ["A", "B"], "(A ^ B)"),
        _gate("MUX2x1", 0.2, ["A", "B", "S"], "(A * !S) + (B * S)"),
    ]
    # The buffer below leaves out the semicolon after its area, as some kit files do.
    cells.append("""  cell (HBx1) {
    area : 0.05
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
""")
    cells.append("""  cell (DFFx1) {
    area : 0.3;
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
""")
    cells.append("""  cell (DFFx2) {
    area : 0.4;
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
""")
    cells.append("""  cell (DLATCHx1) {
    area : 0.25;
    latch (IQ, IQN) { enable : "G"; data_in : "D"; }
    pin (G) { direction : input; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
""")
    cells.append("""  cell (TIEHIx1) {
    area : 0.04;
    pg_pin (VDD) { pg_type : primary_power; }
    pin (H) { direction : output; function : "1"; }
  }
  cell (TIELOx1) {
    area : 0.04;
    pin (L) { direction : output; function : "0"; }
  }
  cell (TAPx1) {
    area : 0.03;
  }
""")
    cells.append(_sram("sram16x32", 16, 32))
    cells.append(_sram("sram16x8", 16, 8))
    return (
        "/* unit test cells { with a brace in a comment } */\n"
        "library (unit_cells) {\n"
        "  time_unit : \"1ps\";\n"
        "  lu_table_template (delay_template) { variable_1 : input_net_transition;\n"
        "    index_1 (\"5, 10\"); }\n"
        "  type (data32) { base_type : array; data_type : bit; bit_width : 32; bit_from : 31;"
        " bit_to : 0; downto : true; }\n"
        "  type (data8) { base_type : array; data_type : bit; bit_width : 8; bit_from : 7;"
        " bit_to : 0; downto : true; }\n"
        "  type (address4) { base_type : array; data_type : bit; bit_width : 4; bit_from : 3;"
        " bit_to : 0; downto : true; }\n"
        + "".join(cells) + "}\n")


def write_library(directory, compressed=False):
    path = os.path.join(str(directory), "unit_cells.lib" + (".gz" if compressed else ""))
    data = library_text().encode()
    with open(path, "wb") as stream:
        stream.write(gzip.compress(data) if compressed else data)
    return path


@pytest.fixture
def cells(tmp_path):
    return read_liberty([write_library(tmp_path)]).cells


# CELL ATTRIBUTES

def test_area_and_pin_directions(cells):
    assert cells["AND2x1"].area == pytest.approx(0.09)
    assert cells["AND2x1"].pins["A"].direction == "input"
    assert cells["AND2x1"].pins["Y"].direction == "output"
    assert cells["AND2x1"].function == "(A * B)"
    assert cells["AND2x1"]["area"] == pytest.approx(0.09)


def test_attribute_without_semicolon(cells):
    assert cells["HBx1"].area == pytest.approx(0.05)
    assert cells["HBx1"].buffer


def test_classification(cells):
    assert cells["BUFx1"].buffer and not cells["BUFx1"].inverter
    assert cells["INVx1"].inverter and not cells["INVx1"].buffer
    assert cells["TIEHIx1"].tie == "1"
    assert cells["TIELOx1"].tie == "0"
    for name in ("AND2x1", "MUX2x1", "DFFx1", "sram16x32", "TAPx1"):
        cell = cells[name]
        assert not cell.buffer and not cell.inverter and cell.tie is None, name


def test_sequential_cells_and_clock_pins(cells):
    assert cells["DFFx1"].sequential and not cells["DFFx1"].latch
    assert cells["DFFx1"].pins["CLK"].clock
    assert not cells["DFFx1"].pins["D"].clock
    assert cells["DLATCHx1"].sequential and cells["DLATCHx1"].latch
    # The enable of a latch is its clock even without the pin attribute.
    assert cells["DLATCHx1"].pins["G"].clock
    assert not cells["AND2x1"].sequential


def test_bus_pins_of_a_macro(cells):
    sram = cells["sram16x32"]
    assert sram.memory and sram.sequential
    assert sram.pins["rd_out"].width == 32
    assert sram.pins["rd_out[31]"].direction == "output"
    assert sram.pins["addr_in[3]"].direction == "input"
    assert "addr_in[4]" not in sram.pins
    assert sram.pin("wd_in[7]").bus == "wd_in"
    assert sram.pins["clk"].clock


def test_same_function(tmp_path):
    library = read_liberty(write_library(tmp_path))
    assert library.same_function("AND2x1", "AND2x2")
    assert library.same_function("DFFx1", "DFFx2")
    assert not library.same_function("AND2x1", "OR2x1")
    assert not library.same_function("BUFx1", "INVx1")
    assert not library.same_function("AND2x1", "NOSUCHCELL")


# FILES AND CACHE

def test_compressed_file_reads_the_same(tmp_path):
    plain = read_liberty(write_library(tmp_path)).cells
    (tmp_path / "gz").mkdir()
    packed = read_liberty(write_library(tmp_path / "gz", compressed=True)).cells
    assert sorted(plain) == sorted(packed)
    assert packed["sram16x8"].pins["rd_out"].width == 8


def test_parse_is_cached_by_content(tmp_path, monkeypatch):
    path = write_library(tmp_path)
    first = read_liberty(path)
    calls = []
    original = liberty._parse
    monkeypatch.setattr(liberty, "_parse", lambda *a: calls.append(a) or original(*a))
    second = read_liberty(path)
    assert calls == []
    assert second.cells["DFFx1"] is first.cells["DFFx1"]

    # A changed file is parsed again.
    with open(path, "a") as stream:
        stream.write("\n")
    read_liberty(path)
    assert len(calls) == 1


def test_first_file_wins(tmp_path):
    first = write_library(tmp_path)
    other = tmp_path / "other.lib"
    other.write_text('library (other) {\n  cell (BUFx1) { area : 9.0; }\n}\n')
    library = read_liberty([first, str(other)])
    assert library.cells["BUFx1"].area == pytest.approx(0.07)


def test_unbalanced_file_is_an_error(tmp_path):
    path = tmp_path / "broken.lib"
    path.write_text("library (broken) {\n  cell (A) { area : 1;\n}\n")
    with pytest.raises(PlanError, match="unterminated"):
        read_liberty(str(path))
    path.write_text("library (broken) {\n  cell (A) { area : 1; } }\n}\n")
    with pytest.raises(PlanError, match="unbalanced"):
        read_liberty(str(path))


def test_missing_file_is_an_error(tmp_path):
    with pytest.raises(PlanError, match="not found"):
        read_liberty(str(tmp_path / "none.lib"))


def test_bad_area_is_an_error(tmp_path):
    path = tmp_path / "area.lib"
    path.write_text("library (x) {\n  cell (A) { area : big; }\n}\n")
    with pytest.raises(PlanError, match="area"):
        read_liberty(str(path))


# KIT LIBERTY

def test_asap7_slow_corner_set():
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        pytest.skip("FLOW_HOME is not set, so the ASAP7 Liberty files cannot be found")
    folder = os.path.join(flow, "platforms", "asap7", "lib", "NLDM")
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_SS_nldm_*.lib*")))
    files += sorted(glob.glob(os.path.join(folder, "fakeram7_*.lib")))
    assert len(files) >= 10, f"ASAP7 Liberty files missing under {folder}"

    liberty._PARSED.clear()
    start = time.perf_counter()
    library = read_liberty(files)
    elapsed = time.perf_counter() - start
    print(f"read {len(files)} ASAP7 Liberty files, {len(library.cells)} cells, in {elapsed:.2f} s")

    cells = library.cells
    assert cells["BUFx2_ASAP7_75t_R"].buffer
    assert cells["BUFx2_ASAP7_75t_R"].area > 0
    assert cells["INVx1_ASAP7_75t_R"].inverter
    assert cells["TIEHIx1_ASAP7_75t_R"].tie == "1"
    assert cells["TIELOx1_ASAP7_75t_R"].tie == "0"
    assert cells["DFFHQNx1_ASAP7_75t_R"].sequential
    assert cells["DFFHQNx1_ASAP7_75t_R"].pins["CLK"].clock
    assert cells["DHLx1_ASAP7_75t_R"].latch
    assert cells["fakeram7_256x32"].pins["rd_out[31]"].direction == "output"
    assert cells["fakeram7_256x32"].pins["clk"].clock
    assert elapsed < 30.0
