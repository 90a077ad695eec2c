import math

from brotula.errors import PlanError


def choose_candidate(tns_list):
    """Index of the candidate plan to refine, from each candidate's TNS by mode (ps, zero or negative).

    A candidate that another is at least as good as in every mode, and better in one, drops out. Of the
    rest, the one whose worst mode lies least behind the best candidate in that mode wins, and ties go
    to the lower index. As in keep_refined, no sum over modes decides.
    """
    if not tns_list:
        raise PlanError("there is no candidate plan to choose from")
    modes = set(tns_list[0])
    if not modes or any(set(tns) != modes for tns in tns_list):
        raise PlanError("the candidate plans were not timed in the same modes")
    values = []
    for tns in tns_list:
        row = {mode: float(tns[mode]) for mode in sorted(modes)}
        if any(math.isnan(value) for value in row.values()):
            raise PlanError("a candidate's TNS is not a number")
        values.append(row)

    def beats(first, second):
        return all(first[m] >= second[m] for m in modes) and any(first[m] > second[m] for m in modes)

    standing = [index for index, row in enumerate(values)
                if not any(beats(other, row) for other in values if other is not row)]
    best = {mode: max(row[mode] for row in values) for mode in modes}

    def behind(row):
        # 1 ps keeps a mode that every candidate meets from dividing by zero
        return max((1.0 - row[mode]) / (1.0 - best[mode]) for mode in modes)

    return min(standing, key=lambda index: (behind(values[index]), index))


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
