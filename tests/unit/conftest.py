import os
import tempfile

import pytest

from file_jobs import pytest_addoption, pytest_configure  # hooks of the parallel run


# TEMPORARY FOLDER
# A tool error keeps its log in a new folder under the temporary folder, so the
# suite gives brotula and its subprocesses a folder of its own that pytest clears.
@pytest.fixture(autouse=True, scope="session")
def session_temporary(tmp_path_factory):
    folder = tmp_path_factory.mktemp("temporary")
    saved = os.environ.get("TMPDIR"), tempfile.tempdir
    os.environ["TMPDIR"] = str(folder)
    tempfile.tempdir = str(folder)
    yield folder
    if saved[0] is None:
        os.environ.pop("TMPDIR", None)
    else:
        os.environ["TMPDIR"] = saved[0]
    tempfile.tempdir = saved[1]
