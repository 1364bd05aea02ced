import glob
import json
import os
import re
import shlex
import subprocess

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
MONITOR_FILES = ["tb/gates/plane_gate_monitor.sv", "tb/gates/plane_gate_bind.sv"]
VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-UNOPTFLAT", "-j", "4"]


def expand(patterns, root=ROOT):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.join(root, pattern)))
        if not found:
            raise SystemExit("no file %s under %s" % (pattern, root))
        files.extend(path for path in found if path not in files)
    return files


def design_rtl(design_json, root=ROOT):
    with open(os.path.join(ROOT, design_json)) as handle:
        design = json.load(handle)
    return expand(design["files"], root), design


def write_list(path, files, plusargs=()):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as out:
        for name in files:
            out.write(os.path.abspath(name) + "\n")
        for word in plusargs:
            out.write(word + "\n")
    return path


def verilate(files, top, out_folder, extra_flags=()):
    """Builds a Verilator binary; returns its path, or None with the log's first errors printed."""
    files_list = write_list(os.path.join(out_folder, "files.f"), files)
    log = os.path.join(out_folder, "build.log")
    command = ["verilator"] + VERILATOR_FLAGS + list(extra_flags) + [
        "--top-module", top, "--Mdir", os.path.join(out_folder, "obj"), "-o", "bench", "-f", files_list]
    with open(log, "w") as out:
        out.write(" ".join(shlex.quote(word) for word in command) + "\n")
        out.flush()
        code = subprocess.call(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    if code != 0:
        with open(log) as handle:
            errors = [line.rstrip() for line in handle if line.startswith("%Error")]
        for line in errors[:5]:
            print(line)
        print("build failed, see %s" % log)
        return None
    return os.path.join(out_folder, "obj", "bench")


def run_binary(binary, plusargs, log, timeout):
    """Runs one bench run from the project's root; returns (exit code, log text)."""
    with open(log, "w") as out:
        try:
            code = subprocess.call([binary] + list(plusargs), cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                   timeout=timeout)
        except subprocess.TimeoutExpired:
            code = "timeout"
    with open(log) as handle:
        return code, handle.read()


def bench_passed(code, text):
    """The sign-off rule: BENCH PASS printed, no BENCH FAIL, no error, a clean exit."""
    lines = text.splitlines()
    return (code == 0 and "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)
            and not any(re.search(r"%(Error|Fatal)", line) for line in lines))


def simulator_command(files_list, top):
    # The simulator and its options come from the tool layer through make, as for the
    # project's own checks.
    command = os.environ.get("SIM", "")
    arguments = os.environ.get("SIM_CHECK_ARGS", "")
    if not command or "{files}" not in arguments or "{top}" not in arguments:
        raise SystemExit("SIM and SIM_CHECK_ARGS (with {files} and {top}) must be set by the tool layer")
    return shlex.split(command) + [word.format(files=files_list, top=top) for word in shlex.split(arguments)]


def run_simulator(files, plusargs, top, out_folder, name, timeout):
    files_list = write_list(os.path.join(out_folder, name + ".f"), files, plusargs)
    log = os.path.join(out_folder, name + ".log")
    command = simulator_command(files_list, top)
    with open(log, "w") as out:
        out.write(" ".join(shlex.quote(word) for word in command) + "\n")
        out.flush()
        try:
            code = subprocess.call(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            code = "timeout"
    with open(log) as handle:
        return code, handle.read(), log
