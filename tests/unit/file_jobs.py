import json
import os
import signal
import subprocess
import sys
import tempfile
import time
from dataclasses import dataclass, field
from pathlib import Path

import pytest

JOBS_VARIABLE = "BROTULA_TEST_JOBS"
POLL_S = 0.2
LOG_TAIL_LINES = 40


def pytest_addoption(parser):
    parser.addoption("--job-reports", metavar="PATH",
                     help="write every test report to PATH as a line of JSON, for the run that started this one")


def pytest_configure(config):
    reports = config.getoption("job_reports")
    if reports:
        config.pluginmanager.register(JobWorker(config, reports), "job-worker")
        return
    text = os.environ.get(JOBS_VARIABLE, "1")
    try:
        jobs = int(text)
    except ValueError:
        raise pytest.UsageError(f"{JOBS_VARIABLE} must be a whole number of processes, not {text!r}")
    if jobs > 1:
        config.pluginmanager.register(JobRunner(config, jobs), "job-runner")


# WORKER

class JobWorker:
    def __init__(self, config, path):
        self.config = config
        self.stream = open(path, "w")

    def pytest_runtest_logreport(self, report):
        self.write(report)

    def pytest_collectreport(self, report):
        if report.failed:
            self.write(report)

    def write(self, report):
        data = self.config.hook.pytest_report_to_serializable(config=self.config, report=report)
        self.stream.write(json.dumps(data, default=str) + "\n")
        self.stream.flush()

    def pytest_unconfigure(self):
        self.stream.close()


# RUNNER
# Each test file runs in a pytest process of its own, so module fixtures are made once as in a
# serial run. The reports of a file are replayed here when its process ends, so the summary, -x,
# --durations and --junitxml see every test as if it had run in this process.

@dataclass
class Job:
    items: list
    process: subprocess.Popen
    reports: Path
    log: Path
    finished: set = field(default_factory=set)
    failed: bool = False


class JobRunner:
    def __init__(self, config, jobs):
        self.config = config
        self.jobs = jobs

    @pytest.hookimpl(tryfirst=True)
    def pytest_runtestloop(self, session):
        if session.testsfailed or session.config.option.collectonly:
            return None
        files = {}
        for item in session.items:
            files.setdefault(item.path, []).append(item)
        if len(files) < 2:
            return None

        waiting = list(files.values())
        running = []
        with tempfile.TemporaryDirectory(prefix="pytest-jobs-") as folder:
            try:
                while waiting or running:
                    while waiting and len(running) < self.jobs and not self.stopping(session):
                        index = len(files) - len(waiting)
                        running.append(self.start(waiting.pop(0), Path(folder) / str(index)))
                    done = [job for job in running if job.process.poll() is not None]
                    if not done:
                        time.sleep(POLL_S)
                        continue
                    for job in done:
                        running.remove(job)
                        self.replay(session, job)
                    if self.stopping(session):
                        break
            finally:
                for job in running:
                    stop(job.process)
        if session.shouldfail:
            raise session.Failed(session.shouldfail)
        if session.shouldstop:
            raise session.Interrupted(session.shouldstop)
        return True

    @staticmethod
    def stopping(session):
        return bool(session.shouldfail or session.shouldstop)

    def start(self, items, name):
        config = self.config
        options = config.known_args_namespace
        reports = name.with_suffix(".jsonl")
        log = name.with_suffix(".log")
        arguments = [sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider",
                     f"--rootdir={config.rootpath}", f"--job-reports={reports}"]
        if options.inifilename:
            arguments += ["-c", options.inifilename]
        for plugin in options.plugins or ():
            arguments += ["-p", plugin]
        for override in options.override_ini or ():
            arguments += ["-o", override]
        for warning in options.pythonwarnings or ():
            arguments += ["-W", warning]
        if config.option.maxfail:
            arguments.append(f"--maxfail={config.option.maxfail}")
        if config.option.runxfail:
            arguments.append("--runxfail")
        arguments += [node_argument(item) for item in items]

        # The worker gets a process group of its own, so that stopping it also stops the tools that
        # its tests started.
        with open(log, "w") as output:
            process = subprocess.Popen(arguments, cwd=config.invocation_params.dir, stdin=subprocess.DEVNULL,
                                       stdout=output, stderr=subprocess.STDOUT, process_group=0)
        return Job(items, process, reports, log)

    def replay(self, session, job):
        hook = session.config.hook
        items = {item.nodeid: item for item in job.items}
        started = set()
        lines = job.reports.read_text().splitlines() if job.reports.exists() else []
        for line in lines:
            try:
                data = json.loads(line)
            except ValueError:
                break  # cut short by a crash
            report = hook.pytest_report_from_serializable(config=session.config, data=data)
            job.failed |= report.failed
            if isinstance(report, pytest.CollectReport):
                hook.pytest_collectreport(report=report)
                continue
            location = items[report.nodeid].location if report.nodeid in items else report.location
            if report.nodeid not in started:
                started.add(report.nodeid)
                hook.pytest_runtest_logstart(nodeid=report.nodeid, location=location)
            hook.pytest_runtest_logreport(report=report)
            if report.when == "teardown":
                job.finished.add(report.nodeid)
                hook.pytest_runtest_logfinish(nodeid=report.nodeid, location=location)

        # A worker that stopped at --maxfail leaves its later tests unrun, as a serial run does. Any
        # other test without a report, or a worker that failed without a failing test, is a failure.
        if self.stopping(session):
            return
        missing = [item for item in job.items if item.nodeid not in job.finished]
        if not missing and (job.process.returncode == 0 or job.failed):
            return
        path = job.items[0].nodeid.split("::")[0]
        text = (f"the pytest process for {path} exited with code {job.process.returncode}"
                f"{' before this test had finished' if missing else ''}. The end of its output:\n{tail(job.log)}")
        failures = [(item.nodeid, item.location, item.keywords) for item in missing]
        failures = failures or [(path, (path, None, path), {})]
        for nodeid, location, keywords in failures:
            report = pytest.TestReport(nodeid, location, dict.fromkeys(keywords, 1), "failed", text, "call")
            if nodeid not in started:
                hook.pytest_runtest_logstart(nodeid=nodeid, location=location)
            hook.pytest_runtest_logreport(report=report)
            hook.pytest_runtest_logfinish(nodeid=nodeid, location=location)
            if self.stopping(session):
                return


def node_argument(item):
    """The item as a command-line argument, with an absolute path since node ids are relative to
    the root folder and arguments to the current folder."""
    nodeid = item.nodeid
    return str(item.path) + (nodeid[nodeid.index("::"):] if "::" in nodeid else "")


def tail(path):
    lines = path.read_text(errors="replace").splitlines() if path.exists() else []
    return "\n".join(lines[-LOG_TAIL_LINES:])


def stop(process):
    try:
        os.killpg(process.pid, signal.SIGKILL)
    except (ProcessLookupError, PermissionError):
        pass
    process.wait()
