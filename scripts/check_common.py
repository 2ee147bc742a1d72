# Shared verdict, file and tool handling of the project's own checks
import json
import os
import re
import shutil
import subprocess
import sys


class CannotRun(Exception):
    pass


class Verdict:
    def __init__(self, name):
        self.name = name
        self.misses = []

    def figure(self, text, ok):
        print(f"{self.name}: {text}{'' if ok else '  << FAIL'}", flush=True)
        if not ok:
            self.misses.append(text)

    def fail(self, text):
        self.figure(text, False)

    def finish(self):
        if self.misses:
            print(f"FAIL {self.name}: {len(self.misses)} of the figures above failed", flush=True)
            sys.exit(1)
        print(f"PASS {self.name}", flush=True)
        sys.exit(0)

    # A check that cannot run ends as a failure, never as a pass or a skip
    def run(self, body):
        try:
            body(self)
        except CannotRun as error:
            self.fail(f"cannot run: {error}")
        except Exception as error:
            self.fail(f"crashed: {type(error).__name__}: {error}")
        self.finish()


def require(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing {path}")
    return path


def require_tool(name):
    found = shutil.which(name)
    if not found:
        raise CannotRun(f"missing tool {name}")
    return found


def require_icarus(major=13):
    """Icarus Verilog of the given major version, which reads the kit's models and the bench."""
    require_tool("iverilog")
    result = subprocess.run(["iverilog", "-V"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    found = re.search(r"Icarus Verilog version (\d+)\.", result.stdout)
    if not found or int(found.group(1)) != major:
        first = result.stdout.splitlines()[0] if result.stdout else "no answer"
        raise CannotRun(f"needs Icarus Verilog {major}, {shutil.which('iverilog')} says: {first}")


def environment(name):
    value = os.environ.get(name)
    if not value:
        raise CannotRun(f"environment variable {name} is not set")
    return value


def read_json(path):
    with open(require(path)) as handle:
        return json.load(handle)


def run_tool(command, log, timeout, env=None, cwd=None):
    """Run a tool with its output in LOG. Returns the output; a time-out or non-zero exit cannot run."""
    require_tool(command[0])
    os.makedirs(os.path.dirname(log) or ".", exist_ok=True)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, env=env, cwd=cwd)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        with open(log, "w") as handle:
            handle.write(output)
        raise CannotRun(f"{os.path.basename(command[0])} timed out after {timeout} s (log {log})")
    with open(log, "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-5:])
        raise CannotRun(f"{os.path.basename(command[0])} exited with {result.returncode} (log {log}):\n{tail}")
    return result.stdout
