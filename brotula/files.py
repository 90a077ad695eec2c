import hashlib
import json

from brotula.errors import PlanError


def sha256_file(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_versioned(path, schema, what, version=1):
    try:
        with open(path, encoding="utf-8") as stream:
            document = json.load(stream)
    except FileNotFoundError:
        raise PlanError(f"{what} {path} not found") from None
    except OSError as error:
        raise PlanError(f"cannot read {what} {path} ({error.strerror})") from None
    except json.JSONDecodeError as error:
        raise PlanError(f"{what} {path} is not valid JSON ({error})") from None
    if not isinstance(document, dict) or document.get("schema") != schema:
        raise PlanError(f"{path} is not a {schema} file")
    if document.get("version") != version:
        raise PlanError(f"{path} has {what} version {document.get('version')}, and only version {version} is read")
    return document
