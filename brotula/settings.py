import dataclasses
import math
import tomllib
from pathlib import Path

from brotula.errors import PlanError

# name: (type, lowest, highest, lowest excluded)
KEYS = {
    "seed": (int, 0, None, False),
    "restarts": (int, 1, None, False),
    "processes": (int, 1, None, False),
    "moves": (int, 1, None, False),
    "refine_moves": (int, 1, None, False),
    "refine": (bool, None, None, False),
    "candidates": (int, 1, None, False),
    "halo_um": (float, 0.0, None, False),
    "row_halo_um": (float, 0.0, None, False),
    "track_use": (float, 0.0, 1.0, True),
    "min_region_um": (float, 0.0, None, False),
    "walk_stages": (int, 0, None, False),
    "walk_max_fanout": (int, 1, None, False),
    "min_cluster_cells": (int, 1, None, False),
    "max_cluster_share": (float, 0.0, 1.0, True),
    "timing_weight": (float, 0.0, None, False),
    "criticality_margin": (float, 0.0, None, True),
    "cell_growth": (float, 0.0, None, False),
    "placement_density": (float, 0.0, 1.0, True),
    "away_share": (float, 0.0, None, False),
    "runtime_limit_s": (float, 0.0, None, True),
}

WEIGHTS = {
    "wirelength": 1.0,
    "outline": 10.0,
    "periphery": 0.5,
    "overlap": 20.0,
    "notch": 2.0,
    "channel": 1.0,
    "clock_spread": 0.2,
    "cohesion": 1.0,
}


@dataclasses.dataclass
class Settings:
    seed: int = 1
    restarts: int = 8
    processes: int = 8
    moves: int = 20000
    refine_moves: int = 5000
    refine: bool = True
    candidates: int = 1
    halo_um: float = 2.0
    row_halo_um: float = 0.0
    track_use: float = 0.5
    min_region_um: float = 2.0
    walk_stages: int = 2
    walk_max_fanout: int = 32
    min_cluster_cells: int = 100
    max_cluster_share: float = 0.25
    timing_weight: float = 4.0
    criticality_margin: float = 0.2
    cell_growth: float = 0.15
    placement_density: float = 0.60
    away_share: float = 0.10
    runtime_limit_s: float = 900.0
    weights: dict = dataclasses.field(default_factory=lambda: dict(WEIGHTS))

    def to_dict(self):
        values = dataclasses.asdict(self)
        values["weights"] = dict(sorted(self.weights.items()))
        return values


def _convert(name, value, kind, low, high, open_low, where):
    # bool is a subclass of int in Python, so it is refused explicitly for numbers
    if kind is bool:
        if not isinstance(value, bool):
            raise PlanError(f"{where}: {name} must be true or false, not {value!r}")
        return value
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise PlanError(f"{where}: {name} must be a number, not {value!r}")
    if kind is int:
        if not isinstance(value, int):
            raise PlanError(f"{where}: {name} must be an integer, not {value!r}")
    else:
        value = float(value)
        if not math.isfinite(value):
            raise PlanError(f"{where}: {name} must be finite, not {value!r}")
    if low is not None and (value < low or (open_low and value == low)):
        bound = "above" if open_low else "at least"
        raise PlanError(f"{where}: {name} must be {bound} {low}, not {value!r}")
    if high is not None and value > high:
        raise PlanError(f"{where}: {name} must be at most {high}, not {value!r}")
    return value


def settings_from_dict(table, where="settings"):
    if not isinstance(table, dict):
        raise PlanError(f"{where}: settings must be a table")
    values = {}
    for name, value in table.items():
        if name == "weights":
            if not isinstance(value, dict):
                raise PlanError(f"{where}: weights must be a table")
            weights = dict(WEIGHTS)
            for term, weight in value.items():
                if term not in WEIGHTS:
                    raise PlanError(f"{where}: unknown key weights.{term}")
                weights[term] = _convert(f"weights.{term}", weight, float, 0.0, None, False, where)
            values["weights"] = weights
        elif name in KEYS:
            kind, low, high, open_low = KEYS[name]
            values[name] = _convert(name, value, kind, low, high, open_low, where)
        else:
            raise PlanError(f"{where}: unknown key {name}")
    return Settings(**values)


def load_settings(path=None):
    if path is None:
        return Settings()
    path = Path(path)
    try:
        with path.open("rb") as stream:
            table = tomllib.load(stream)
    except FileNotFoundError:
        raise PlanError(f"settings file {path} not found") from None
    except tomllib.TOMLDecodeError as error:
        raise PlanError(f"{path}: not valid TOML ({error})") from None
    except OSError as error:
        raise PlanError(f"cannot read settings file {path}: {error.strerror}") from None
    return settings_from_dict(table, str(path))
