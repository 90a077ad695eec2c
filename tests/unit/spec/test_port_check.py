from .conftest import (SMALL_TOP, assert_plan_error, assert_plan_ok, run_plan, small_inputs,
                       small_snapshot)


def unplace(snapshot, name, region=None):
    for port in snapshot["ports"]:
        if port["name"] == name:
            port["placed"] = False
            port["rects"] = []
            port["region"] = region
            return snapshot
    raise KeyError(name)


def plan_small(work, snapshot):
    netlist, slacks, sdc = small_inputs()
    return run_plan(work, snapshot, netlist, top=SMALL_TOP, slacks=slacks, sdc=sdc)


def test_unplaced_port_outside_every_region_is_an_error(work):
    snapshot = unplace(small_snapshot(), "ce")
    run = plan_small(work, snapshot)
    assert_plan_error(run, "ce")


def test_unplaced_bus_bit_is_named(work):
    snapshot = unplace(small_snapshot(), "addr[4]")
    run = plan_small(work, snapshot)
    assert_plan_error(run, "addr[4]")


def test_unplaced_port_inside_a_pin_region_is_accepted(work):
    snapshot = small_snapshot()
    die = snapshot["die"]
    region = [die[0], die[1] + 10000, die[0] + 100, die[1] + 20000]
    unplace(snapshot, "ce", region)
    assert_plan_ok(plan_small(work, snapshot))
