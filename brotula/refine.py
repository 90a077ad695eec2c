import math

from brotula.errors import PlanError


def keep_refined(round0_tns, refined_tns):
    # The sum over modes never decides: a better functional TNS must not buy a worse debug one.
    if set(round0_tns) != set(refined_tns):
        raise PlanError(
            "refinement timed modes {} but round 0 timed {}".format(
                ", ".join(sorted(refined_tns)) or "none", ", ".join(sorted(round0_tns)) or "none"
            )
        )
    if not round0_tns:
        raise PlanError("refinement has no timed mode to compare")
    for mode in sorted(round0_tns):
        before, after = float(round0_tns[mode]), float(refined_tns[mode])
        if math.isnan(before) or math.isnan(after):
            raise PlanError(f"TNS of mode {mode} is not a number")
        if after < before:
            return False
    return True
