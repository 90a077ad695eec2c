import concurrent.futures
import contextlib
import dataclasses
import functools
import json
import math
import os
import shutil
import signal
import threading
import time
from pathlib import Path

from brotula import incremental
from brotula.errors import FolderClash, IllegalPlan, PlanError, keep_log
from brotula.files import read_versioned, sha256_file
from brotula.refine import choose_candidate, keep_refined
from brotula.settings import load_settings
from brotula.writers import (
    SCRATCH, cluster_centres, json_text, plan_document, publish, remove_grid_logs, remove_outputs, report_content,
    report_markdown,
    write_text,
)


@dataclasses.dataclass
class PlanOptions:
    out: str
    netlist: str
    liberty: list
    odb: str = None
    snapshot: str = None
    top: str = None
    modes: dict = dataclasses.field(default_factory=dict)
    slacks: str = None
    pdn: str = None
    rc: str = None
    tree: str = None
    min_layer: str = None
    max_layer: str = None
    settings: str = None
    previous: str = None
    seed: int = None


# RUNTIME LIMIT

class RuntimeLimit:
    # An overrun stops the run with an error and never yields a plan made with less work. The alarm
    # works only on the main thread, so the checks between steps cover other callers.

    def __init__(self, seconds, started):
        self.seconds = seconds
        self.started = started
        self.armed = False

    def left(self):
        return self.seconds - (time.monotonic() - self.started)

    def check(self):
        if self.left() < 0:
            self._expired()

    def step(self, name):
        # A run stopped by the limit then shows which step took the time.
        print(f"brotula: plan: {name} done at {time.monotonic() - self.started:.0f} s", flush=True)
        self.check()

    def _expired(self, *_):
        raise PlanError(f"the run took longer than runtime_limit_s ({self.seconds:g} s)")

    def __enter__(self):
        self.check()
        if threading.current_thread() is threading.main_thread() and hasattr(signal, "setitimer"):
            self.handler = signal.signal(signal.SIGALRM, self._expired)
            signal.setitimer(signal.ITIMER_REAL, max(self.left(), 0.001))
            self.armed = True
        return self

    @contextlib.contextmanager
    def held(self):
        # Trials give each tool run the time left as its own time-out, whose error names the tool's
        # log, so the alarm waits meanwhile. It is armed again only when the trials end without an
        # error, so that it cannot replace theirs.
        if self.armed:
            signal.setitimer(signal.ITIMER_REAL, 0)
        yield
        if self.armed:
            signal.setitimer(signal.ITIMER_REAL, max(self.left(), 0.001))

    def __exit__(self, *_):
        if self.armed:
            signal.setitimer(signal.ITIMER_REAL, 0)
            signal.signal(signal.SIGALRM, self.handler)
            self.armed = False
        return False


# CHILD PROCESSES

def _parents():
    table = {}
    for entry in Path("/proc").glob("[0-9]*/stat"):
        try:
            fields = entry.read_text().rsplit(")", 1)[1].split()
        except (OSError, IndexError):
            continue
        table[int(entry.parent.name)] = int(fields[1])
    return table


def child_processes():
    me = os.getpid()
    return {pid for pid, parent in _parents().items() if parent == me}


def end_child_processes(keep=()):
    # A step cut short by the runtime limit can leave its tool running on a scratch folder that is
    # about to be deleted, so every process started since the run began is ended with its children.
    table = _parents()
    me = os.getpid()
    ended = {pid for pid, parent in table.items() if parent == me and pid not in keep}
    direct = set(ended)
    grown = True
    while grown:
        more = {pid for pid, parent in table.items() if parent in ended and pid not in ended}
        ended |= more
        grown = bool(more)
    for pid in sorted(ended):
        try:
            os.kill(pid, signal.SIGKILL)
        except OSError:
            pass
    for pid in direct:
        try:
            os.waitpid(pid, 0)
        except OSError:
            pass


# INPUTS

def _input_file(option, path, joiner=" "):
    if path is None:
        return None
    path = Path(path)
    if not path.exists():
        raise PlanError(f"{option}{joiner}{path}: no such file")
    if not path.is_file():
        raise PlanError(f"{option}{joiner}{path}: not a file")
    return path


def check_folders(out, previous):
    # A run empties --out, on an error too, so an earlier plan there is refused before anything else.
    if previous is None:
        return
    out_path = Path(out).resolve()
    previous_path = Path(previous).resolve()
    for folder in (previous_path, *previous_path.parents):
        if folder == out_path or (out_path.exists() and folder.exists() and os.path.samefile(folder, out_path)):
            break
    else:
        return
    if folder == previous_path:
        raise FolderClash("--previous must name another folder than --out, whose earlier outputs a run deletes "
                          f"(the folder {out_path})")
    raise FolderClash(f"--previous must not lie inside --out, where a run deletes files ({previous_path} lies "
                      f"inside {out_path})")


def check_options(options):
    check_folders(options.out, options.previous)
    if (options.odb is None) == (options.snapshot is None):
        raise PlanError("give exactly one of --odb and --snapshot")
    _input_file("--odb", options.odb)
    _input_file("--snapshot", options.snapshot)
    _input_file("--netlist", options.netlist)
    if not options.liberty:
        raise PlanError("give at least one --liberty")
    for path in options.liberty:
        _input_file("--liberty", path)
    if not options.modes and options.slacks is None:
        raise PlanError("give at least one --mode NAME=SDC, or --slacks")
    for mode, sdc in options.modes.items():
        _input_file(f"--mode {mode}", sdc, joiner="=")
    _input_file("--slacks", options.slacks)
    _input_file("--settings", options.settings)
    if options.odb is not None and options.pdn is None:
        raise PlanError("--odb needs the flow's PDN script (--pdn)")
    _input_file("--pdn", options.pdn)
    _input_file("--rc", options.rc)
    _input_file("--tree", options.tree)
    if options.snapshot is not None:
        for option, value in (("--pdn", options.pdn), ("--min-layer", options.min_layer),
                              ("--max-layer", options.max_layer)):
            if value is not None:
                raise PlanError(f"{option} is read by the extract step, which --snapshot replaces")
        if options.tree is not None:
            raise PlanError("--tree is read by the trial placement, which --snapshot leaves out")
    if options.previous is not None:
        if not Path(options.previous).is_dir():
            raise PlanError(f"--previous {options.previous}: no such folder")


def _input_key(inputs, name):
    key, count = name, 1
    while key in inputs:
        count += 1
        key = f"{name}#{count}"
    return key


def hash_inputs(options):
    inputs = {}
    if options.odb:
        inputs["database"] = sha256_file(options.odb)
    if options.snapshot:
        inputs["snapshot"] = sha256_file(options.snapshot)
    inputs["netlist"] = sha256_file(options.netlist)
    for path in options.liberty:
        inputs[_input_key(inputs, f"liberty:{Path(path).name}")] = sha256_file(path)
    for mode, sdc in sorted(options.modes.items()):
        inputs[f"sdc:{mode}"] = sha256_file(sdc)
    for key, path in (("slacks", options.slacks), ("pdn", options.pdn), ("rc", options.rc),
                      ("tree", options.tree), ("settings", options.settings)):
        if path:
            inputs[key] = sha256_file(path)
    if options.previous:
        inputs["previous"] = sha256_file(Path(options.previous) / "plan.json")
    return inputs


def tree_inputs(inputs, trials, tree):
    """The inputs with the files that the tree script read during the trials, in the order of first
    opening."""
    digests = {}
    for trial in trials:
        for path, digest in trial.get("tree_files", ()):
            if digests.setdefault(path, digest) != digest:
                raise PlanError(f"the file {path} read by the clock tree script {tree} changed during the run")
    inputs = dict(inputs)
    for path, digest in digests.items():
        inputs[_input_key(inputs, f"tree:{Path(path).name}")] = digest
    return inputs


def load_slacks(path, modes):
    slacks = read_versioned(path, "brotula-slacks", "slacks")
    table = slacks.get("modes")
    if not isinstance(table, dict) or not table:
        raise PlanError(f"{path} names no mode")
    for mode, entry in table.items():
        if not isinstance(entry, dict) or not isinstance(entry.get("period_ps"), dict) \
                or not isinstance(entry.get("pins"), dict):
            raise PlanError(f"{path}: mode {mode} needs period_ps and pins tables")
        for clock, period in entry["period_ps"].items():
            if isinstance(period, bool) or not isinstance(period, (int, float)) or not period > 0:
                raise PlanError(f"{path}: mode {mode} gives clock {clock} the period {period!r}")
        for pin, slack in entry["pins"].items():
            if isinstance(slack, bool) or not isinstance(slack, (int, float)) or math.isnan(slack):
                raise PlanError(f"{path}: mode {mode} gives pin {pin} the slack {slack!r}")
    if modes and set(modes) != set(table):
        raise PlanError("--mode names {} but {} times {}".format(
            ", ".join(sorted(modes)), path, ", ".join(sorted(table))))
    return slacks


# STEPS

def read_snapshot(options, scratch):
    from brotula.snapshot import load_snapshot
    if options.snapshot:
        return load_snapshot(options.snapshot)
    from brotula.extract import extract
    path = scratch / "snapshot.json"
    extract(options.odb, options.pdn, path, min_layer=options.min_layer, max_layer=options.max_layer,
            workdir=scratch)
    return load_snapshot(path)


def time_modes(options, netlist_top, scratch, pins=None):
    from brotula.timing import run_sta
    return run_sta(netlist=options.netlist, top=netlist_top, liberty=list(options.liberty),
                   modes=dict(sorted(options.modes.items())), pins=pins, workdir=scratch / "sta")


def round_script(document, snapshot, inputs, folder):
    from brotula.plan_tcl import render_plan_tcl

    folder.mkdir(parents=True, exist_ok=True)
    script = folder / "plan.tcl"
    write_text(script, render_plan_tcl(document, snapshot, inputs))
    return script


def trial_round(options, script, netlist_top, density, folder, limit):
    from brotula.trial import run_trial

    limit.check()
    return run_trial(odb=options.odb, plan_tcl=script, liberty=list(options.liberty),
                     modes=dict(sorted(options.modes.items())), rc_tcl=options.rc, netlist=options.netlist,
                     top=netlist_top, density=density, workdir=folder, tree_tcl=options.tree,
                     timeout=limit.left(), runtime_limit_s=limit.seconds)


def grid_log_name(round_number, candidate):
    """The name of a failed grid check's log in the plan's output folder."""
    return f"grid-round{round_number}-candidate{candidate}.log"


def grid_round(options, script, settings, folder, limit, keep_as):
    from brotula.grid import run_grid

    # The log stays in the round's folder, so that a check cut short by another job's error leaves
    # nothing behind. Only a verdict of fail moves its log out, to keep_as in the output folder under
    # a fixed name, since the run may go on without it (or end on it).
    limit.check()
    grid = run_grid(odb=options.odb, plan_tcl=script, pdn=options.pdn, row_halo_um=settings.row_halo_um,
                    workdir=folder, timeout=limit.left(), runtime_limit_s=limit.seconds)
    if grid["status"] != "fail":
        return grid
    try:
        os.replace(grid["log"], keep_as)
    except OSError as problem:
        raise PlanError(f"the grid check's log {grid['log']} could not be kept as {keep_as}: {problem}") from None
    return {"status": "fail", "message": f"{plan_json_error(grid)} (log {keep_as})", "log": Path(keep_as)}


def plan_json_error(grid):
    # plan.json leaves out the log, whose path depends on the output folder.
    return grid["message"].removesuffix(f" (log {grid['log']})")


def side_by_side(jobs):
    if len(jobs) == 1:
        return [jobs[0]()]

    # Each job is its own OpenROAD process, so threads are enough to run them side by side. The pool
    # is not waited for on an error, so that a failed or timed-out run stops the run at once and the
    # caller ends the other jobs' processes.
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=len(jobs))
    try:
        futures = [pool.submit(job) for job in jobs]
        return [future.result() for future in futures]
    finally:
        pool.shutdown(wait=False, cancel_futures=True)


def checked_rounds(options, settings, documents, snapshot, inputs, netlist_top, folders, logs, limit):
    """The trial and the grid check of each plan, all side by side: [(trial, grid)]. logs are where
    each plan's grid check keeps its log when the plan fails it."""
    scripts = [round_script(document, snapshot, inputs, folder) for document, folder in zip(documents, folders)]
    jobs = [functools.partial(trial_round, options, script, netlist_top, settings.placement_density, folder, limit)
            for script, folder in zip(scripts, folders)]
    jobs += [functools.partial(grid_round, options, script, settings, folder, limit, log)
             for script, folder, log in zip(scripts, folders, logs)]
    with limit.held():
        results = side_by_side(jobs)
    return list(zip(results[:len(scripts)], results[len(scripts):]))


def floorplan_round(snapshot, dataflow, settings, start):
    from brotula.floorplan import floorplan
    from brotula.legalize import check_legal
    from brotula.precheck import io_keepouts

    plan = floorplan(snapshot, dataflow, settings, start=start)
    check_legal(plan, snapshot, settings,
                keepouts=io_keepouts(snapshot, settings, dataflow.get("clock_ports", ())))
    return plan


def run_plan(options, started=None):
    started = time.monotonic() if started is None else started
    check_options(options)
    settings = load_settings(options.settings)
    if options.seed is not None:
        if options.seed < 0:
            raise PlanError(f"--seed must be at least 0, not {options.seed}")
        settings = dataclasses.replace(settings, seed=options.seed)
    slacks = load_slacks(options.slacks, options.modes) if options.slacks else None
    refine = settings.refine and options.odb is not None
    if refine and not options.modes:
        raise PlanError("the refinement round times every mode, so it needs --mode NAME=SDC "
                        "(or refine = false in the settings)")
    if refine and options.rc is None:
        raise PlanError("the refinement round estimates parasitics, so it needs the flow's RC script (--rc) "
                        "(or refine = false in the settings)")
    if options.tree is not None and not settings.refine:
        raise PlanError("--tree is read by the trial placement, which refine = false leaves out")

    previous = incremental.load_previous(options.previous) if options.previous else None
    inputs = hash_inputs(options)

    out = Path(options.out)
    if out.exists() and not out.is_dir():
        raise PlanError(f"--out {out} is not a folder")
    out.mkdir(parents=True, exist_ok=True)
    remove_outputs(out)
    remove_grid_logs(out)
    before = child_processes()
    try:
        document = _plan(options, settings, slacks, refine, previous, inputs, out, started)
    except BaseException as error:
        end_child_processes(keep=before)
        keep_log(error, out)
        remove_outputs(out)
        raise
    return document


def _plan(options, settings, slacks, refine, previous, inputs, out, started):
    scratch = out / SCRATCH
    scratch.mkdir()
    with RuntimeLimit(settings.runtime_limit_s, started) as limit:
        from brotula.dataflow import build_dataflow
        from brotula.liberty import read_liberty
        from brotula.netlist import match_database, read_verilog

        snapshot = read_snapshot(options, scratch)
        limit.step("snapshot")
        if options.odb is None:
            print("brotula: plan: the grid check was not run, because --snapshot gives no database", flush=True)
        match = incremental.match_previous(previous, snapshot) if previous else None
        top = options.top or snapshot["block"]

        library = read_liberty(list(options.liberty))
        netlist = read_verilog(options.netlist, top)
        match_database(netlist, snapshot, library)
        limit.step("netlist and Liberty")

        if slacks is None:
            slacks = time_modes(options, top, scratch)
        elif options.modes:
            # The SDCs given beside --slacks are still read, so that a bad one is an error here and
            # not first in the refinement round or in the flow.
            time_modes(options, top, scratch, pins=[])
        limit.step("timing of the modes")
        dataflow = build_dataflow(netlist, library, snapshot, settings, slacks)
        limit.step("dataflow")

        # CANDIDATES
        # Without a trial to choose by, only the first candidate is made.
        start = incremental.held_start(match) if match else None
        count = settings.candidates if refine else 1
        seeds = [settings.seed + index * settings.restarts for index in range(count)]
        # A candidate that fails the hard check drops out, and the run fails only when all of them do.
        plans, errors = {}, {}
        for index, seed in enumerate(seeds):
            try:
                plans[index] = floorplan_round(snapshot, dataflow, dataclasses.replace(settings, seed=seed), start)
            except IllegalPlan as error:
                if count == 1:
                    raise
                errors[index] = str(error)
            limit.step(f"candidate {index}")
        if not plans:
            raise IllegalPlan(errors[0])
        legal = sorted(plans)
        plan = plans[legal[0]]

        # GRID CHECKS
        # A plan that fails pdngen drops out like one that fails the hard check. The trials and the
        # checks run side by side, so a failed candidate still has its TNS.
        grids, grid_failures = {}, []

        def failed(round_number, index, grid, action):
            print(f"brotula: plan: {action}: {grid['message']}", flush=True)
            # The report names the log by its name in the output folder, so that the same inputs and
            # seed give the same report wherever the plan is written.
            name = grid["log"].name
            grid_failures.append({"round": round_number, "candidate": index,
                                  "message": f"{plan_json_error(grid)} (log {name})", "log": name})

        rounds = [{"round": 0, "candidate": legal[0], "seed": seeds[legal[0]], "tns": {}, "kept": True}]
        if refine:
            documents = [plan_document(plans[index], snapshot, dataflow, settings, inputs, rounds)
                         for index in legal]
            checked = checked_rounds(options, settings, documents, snapshot, inputs, top,
                                     [scratch / f"round0-{index}" for index in legal],
                                     [out / grid_log_name(0, index) for index in legal], limit)
            trials = {index: trial for index, (trial, _) in zip(legal, checked)}
            grids = {index: grid for index, (_, grid) in zip(legal, checked)}
            limit.step("trials of the candidates")
            for index in legal:
                if grids[index]["status"] == "fail":
                    failed(0, index, grids[index], f"candidate {index} drops out")
            standing = [index for index in legal if grids[index]["status"] == "pass"]
            if not standing:
                raise IllegalPlan(grids[0]["message"] if 0 in grids else errors[0])
            chosen = standing[choose_candidate([trials[index]["tns"] for index in standing])]
            plan, first, seed = plans[chosen], trials[chosen], seeds[chosen]

            refined_dataflow = build_dataflow(netlist, library, snapshot, settings, first["slacks"])
            limit.step("refined dataflow")
            start = incremental.held_start(match, plan) if match else plan
            second, second_grid, refused = None, None, None
            try:
                refined = floorplan_round(snapshot, refined_dataflow, dataclasses.replace(settings, seed=seed),
                                          start)
            except IllegalPlan as error:
                refused = str(error)
            if refused is None:
                document = plan_document(refined, snapshot, refined_dataflow, settings, inputs, rounds)
                [(second, second_grid)] = checked_rounds(options, settings, [document], snapshot, inputs, top,
                                                         [scratch / "round1"], [out / grid_log_name(1, chosen)],
                                                         limit)
                if second_grid["status"] == "fail":
                    failed(1, chosen, second_grid, "the refined plan is not kept")
                    refused = plan_json_error(second_grid)
            limit.step("refinement round")
            if options.tree:
                inputs = tree_inputs(inputs, [trials[index] for index in legal] + ([second] if second else []),
                                     options.tree)

            keep = refused is None and keep_refined(first["tns"], second["tns"])
            rounds = []
            for index, seed_of in enumerate(seeds):
                entry = {"round": 0, "candidate": index, "seed": seed_of,
                         "tns": dict(sorted(trials[index]["tns"].items())) if index in trials else {},
                         "kept": index == chosen and not keep,
                         "grid": grids[index]["status"] if index in grids else "not run"}
                if index in errors:
                    entry["error"] = errors[index]
                elif grids[index]["status"] == "fail":
                    entry["error"] = plan_json_error(grids[index])
                if options.tree and index in trials:
                    entry["trial"] = "tree"
                rounds.append(entry)
            entry = {"round": 1, "candidate": chosen, "seed": seed,
                     "tns": dict(sorted(second["tns"].items())) if second else {}, "kept": keep,
                     "grid": second_grid["status"] if second_grid else "not run"}
            if refused is not None:
                entry["error"] = refused
            if options.tree and second is not None:
                entry["trial"] = "tree"
            rounds.append(entry)
            if keep:
                plan, dataflow = refined, refined_dataflow

            # The report measures each macro against its logic as the kept plan's trial placed it.
            centres = cluster_centres(dataflow["clusters"], (second if keep else first)["cells"])
            for cluster in plan["clusters"]:
                cluster["placed"] = centres.get(cluster["name"])
        elif options.odb is not None:
            document = plan_document(plan, snapshot, dataflow, settings, inputs, rounds)
            folder = scratch / "round0-0"
            script = round_script(document, snapshot, inputs, folder)
            with limit.held():
                grids[0] = grid_round(options, script, settings, folder, limit, out / grid_log_name(0, 0))
            limit.step("grid check")
            if grids[0]["status"] == "fail":
                raise IllegalPlan(grids[0]["message"])
            rounds[0]["grid"] = "pass"
        else:
            rounds[0]["grid"] = "not run"

        moved = incremental.moved_macros(plan, match) if match else set()
        document = plan_document(plan, snapshot, dataflow, settings, inputs, rounds, moved)
        write_outputs(document, snapshot, inputs, scratch, match, plan, grid_failures)

        if options.odb and sha256_file(options.odb) != inputs["database"]:
            raise PlanError(f"the database {options.odb} changed during the run")
        limit.check()
        publish(scratch, out)
    shutil.rmtree(scratch)
    return document


def write_outputs(document, snapshot, inputs, folder, match=None, plan=None, grid_failures=()):
    from brotula.plan_tcl import render_plan_tcl

    content = report_content(document, snapshot, match.matched if match else None, grid_failures)
    if match:
        plan = plan or {}
        content["incremental"] = {
            "new": match.new,
            "removed": match.removed,
            "moved": sorted(macro["name"] for macro in document["macros"] if macro["moved"]),
            "released": list(plan.get("released", [])),
            "held_clusters": sorted(plan.get("held_clusters", [])),
            "anchors": dict(sorted((plan.get("anchors") or {}).items())),
        }
    write_text(folder / "plan.json", json_text(document))
    write_text(folder / "plan.tcl", render_plan_tcl(document, snapshot, inputs))
    write_text(folder / "report.json", json_text(content))
    write_text(folder / "report.md", report_markdown(content))
