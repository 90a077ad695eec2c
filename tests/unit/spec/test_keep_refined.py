import pytest

# TNS per mode in ps. The baseline of the review case is -50 ns functional and -8 ns debug,
# so a first round at -38 and -6 meets a 20% bar in both modes, and a refined round at -33 and
# -10 has the better sum but fails the debug bar.
ROUND0 = {"func": -38000.0, "debug": -6000.0}


def test_refined_round_worse_in_one_mode_is_rejected():
    from brotula.refine import keep_refined

    refined = {"func": -33000.0, "debug": -10000.0}
    assert sum(refined.values()) > sum(ROUND0.values())
    assert keep_refined(ROUND0, refined) is False


@pytest.mark.parametrize("refined", [
    {"func": -33000.0, "debug": -6000.0},
    {"func": -33000.0, "debug": -5500.0},
    {"func": -38000.0, "debug": -6000.0},
    {"func": -37999.0, "debug": -2000.0},
])
def test_refined_round_no_worse_in_any_mode_is_kept(refined):
    from brotula.refine import keep_refined

    assert keep_refined(ROUND0, refined) is True


@pytest.mark.parametrize("refined", [
    {"func": -38001.0, "debug": 0.0},
    {"func": 0.0, "debug": -6001.0},
])
def test_small_loss_in_one_mode_is_not_bought_by_the_other(refined):
    from brotula.refine import keep_refined

    assert keep_refined(ROUND0, refined) is False
