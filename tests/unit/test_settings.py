import pytest

from brotula.errors import PlanError
from brotula.settings import Settings, load_settings

# DEFAULTS OF THE SPECIFICATION
SPECIFIED = {
    "seed": 1, "restarts": 8, "processes": 8, "moves": 20000, "refine_moves": 5000, "refine": True,
    "candidates": 1,
    "halo_um": 2.0, "row_halo_um": 0.0, "track_use": 0.5, "min_region_um": 2.0, "walk_stages": 2, "walk_max_fanout": 32,
    "min_cluster_cells": 100, "max_cluster_share": 0.25, "timing_weight": 4.0, "criticality_margin": 0.2,
    "cell_growth": 0.15, "placement_density": 0.60, "away_share": 0.10, "runtime_limit_s": 900,
    "weights": {"wirelength": 1.0, "outline": 10.0, "periphery": 0.5, "overlap": 20.0, "notch": 2.0,
                "channel": 1.0, "clock_spread": 0.2, "cohesion": 1.0},
}


def write(tmp_path, text):
    path = tmp_path / "settings.toml"
    path.write_text(text)
    return path


def test_defaults_match_the_specification():
    assert load_settings(None).to_dict() == SPECIFIED
    assert Settings().to_dict() == SPECIFIED


def test_file_overrides_some_keys(tmp_path):
    settings = load_settings(write(tmp_path, "seed = 7\nhalo_um = 3\nrefine = false\n[weights]\nnotch = 4.5\n"))
    assert settings.seed == 7
    assert settings.halo_um == 3.0 and isinstance(settings.halo_um, float)
    assert settings.refine is False
    assert settings.weights["notch"] == 4.5
    assert settings.weights["outline"] == 10.0
    assert settings.moves == 20000


@pytest.mark.parametrize("text, words", [
    ("sead = 2\n", "unknown key sead"),
    ("[weights]\nlength = 1.0\n", "unknown key weights.length"),
    ("moves = 2.5\n", "moves must be an integer"),
    ("moves = true\n", "moves must be a number"),
    ("refine = 1\n", "refine must be true or false"),
    ("halo_um = \"2\"\n", "halo_um must be a number"),
    ("track_use = 0\n", "track_use must be above 0"),
    ("placement_density = 1.5\n", "placement_density must be at most 1"),
    ("restarts = 0\n", "restarts must be at least 1"),
    ("candidates = 0\n", "candidates must be at least 1"),
    ("weights = 3\n", "weights must be a table"),
    ("seed = \n", "not valid TOML"),
])
def test_bad_settings_are_errors(tmp_path, text, words):
    with pytest.raises(PlanError) as caught:
        load_settings(write(tmp_path, text))
    assert words in str(caught.value)


def test_missing_file_is_an_error(tmp_path):
    with pytest.raises(PlanError, match="not found"):
        load_settings(tmp_path / "absent.toml")
