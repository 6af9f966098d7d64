"""What the project's check scripts share: the error that stops a check, and
the way a check starts a tool and reads its log. A check that cannot run
fails: a missing tool, a time-out, a non-zero exit or an error line in an
OpenROAD log stops it with CheckError, never with a pass."""
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def need_file(path, what):
    if not Path(path).is_file():
        fail(f"{what} {path} not found")


def remove_old(path):
    # A table left from an earlier run must never pass for this one's.
    try:
        Path(path).unlink(missing_ok=True)
    except OSError as error:
        fail(f"cannot remove the old table: {error}")


def run(command, log, timeout, what, cwd=ROOT):
    """Runs a command with its output in log; returns the seconds it took."""
    start = time.time()
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except FileNotFoundError:
        fail(f"{what}: {command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{what}: timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        fail(f"{what}: exit code {result.returncode} (log {log})\n  " + "\n  ".join(tail))
    return time.time() - start


def openroad(script, env, log, timeout, threads=1, what="openroad"):
    """Runs an OpenROAD script from the project's root with its output in
    log; returns the log's lines. An exit code other than 0, or any line
    that OpenROAD or Tcl marks as an error, fails the check."""
    command = ["openroad", "-exit", "-no_init", "-threads", str(threads), script]
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT, env=env,
                                    timeout=timeout)
    except FileNotFoundError:
        fail(f"{what}: openroad not found")
    except subprocess.TimeoutExpired:
        fail(f"{what} timed out after {timeout} s (log {log})")
    lines = Path(log).read_text(errors="replace").splitlines()
    errors = [line for line in lines if line.startswith("Error") or "[ERROR" in line]
    if result.returncode != 0 or errors:
        fail(f"{what} exit code {result.returncode} (log {log})\n  " + "\n  ".join((errors or lines)[-10:]))
    return lines
