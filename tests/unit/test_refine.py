import pytest

from brotula.errors import PlanError
from brotula.refine import keep_refined

NS = 1000.0


def test_refined_plan_that_loses_the_debug_mode_is_rejected():
    # Baseline -50 ns and -8 ns. Both rounds have a better sum than round 0 would
    # suggest, but the refined one gives up debug-mode TNS.
    round0 = {"func": -38 * NS, "debug": -6 * NS}
    refined = {"func": -33 * NS, "debug": -10 * NS}
    assert sum(refined.values()) > sum(round0.values())
    assert keep_refined(round0, refined) is False


def test_refined_plan_no_worse_in_any_mode_is_kept():
    assert keep_refined({"func": -38 * NS, "debug": -6 * NS}, {"func": -33 * NS, "debug": -6 * NS}) is True
    assert keep_refined({"func": 0.0}, {"func": 0.0}) is True


def test_one_worse_mode_rejects_even_a_tiny_loss():
    assert keep_refined({"func": -38 * NS, "debug": -6 * NS}, {"func": -20 * NS, "debug": -6.001 * NS}) is False


@pytest.mark.parametrize("round0, refined", [
    ({"func": -1.0, "debug": -1.0}, {"func": -1.0}),
    ({}, {}),
    ({"func": float("nan")}, {"func": -1.0}),
])
def test_modes_that_cannot_be_compared_are_errors(round0, refined):
    with pytest.raises(PlanError):
        keep_refined(round0, refined)
