import hashlib
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent


class Refused(Exception):
    pass


def changed_inputs(report):
    """Inputs of the run that differ from the files in the work tree now."""
    changed = []
    for name, digest in report.get("inputs", {}).items():
        path = ROOT / name
        if not path.is_file() or hashlib.sha256(path.read_bytes()).hexdigest() != digest:
            changed.append(name)
    return changed
