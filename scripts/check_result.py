"""Result file of one of the project's own checks: figures, limit, verdict and the files read."""

import sys
import time
from pathlib import Path


class CannotRun(Exception):
    pass


def stamped(path):
    if path and Path(path).is_file():
        return f"{path} ({time.strftime('%Y-%m-%d %H:%M', time.localtime(Path(path).stat().st_mtime))})"
    return f"{path} (absent)"


def need(path):
    if not path or not Path(path).is_file():
        raise CannotRun(f"missing input {path or '(not given)'}")
    return path


def write(out, title, figures, limit, passed, inputs, notes=()):
    verdict = "PASS" if passed else "FAIL"
    lines = [title]
    lines += [f"figure  {figure}" for figure in figures]
    lines.append(f"limit   {limit}")
    lines.append(f"result  {verdict}")
    lines += [f"read    {stamped(path)}" for path in inputs]
    lines += [f"note    {note}" for note in notes]
    text = "\n".join(lines) + "\n"
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text(text)
    sys.stdout.write(text)
    return 0 if passed else 1


def cannot_run(out, title, reason, inputs=()):
    lines = [title, f"result  FAIL, could not run: {reason}"]
    lines += [f"read    {stamped(path)}" for path in inputs]
    text = "\n".join(lines) + "\n"
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text(text)
    sys.stdout.write(text)
    return 2
