import glob
import json
import os
import re
import shlex
import subprocess
import sys

FLAVORS = ("R", "L", "SL")


# CELL MODELS
def write_cell_models(kit_folder, out_folder):
    # The kit ships its cell models for RVT only. The L and SL cells behave alike, so each
    # model is written once a flavor under its own name, and the shared primitives once.
    sources = sorted(glob.glob(os.path.join(kit_folder, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(kit_folder, "empty.v"))
    primitives = {}
    modules = {}
    for path in sources:
        with open(path) as handle:
            text = handle.read()
        for found in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(found.group(1), found.group(0))
        for found in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            modules.setdefault(found.group(1), found.group(0))
    if not modules:
        raise SystemExit("no cell models in %s" % kit_folder)

    os.makedirs(out_folder, exist_ok=True)
    path = os.path.join(out_folder, "asap7_cells.v")
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for name, text in modules.items():
            for flavor in FLAVORS:
                out.write(re.sub(r"^module\s+%s_ASAP7_75t_R\b" % name,
                                 "module %s_ASAP7_75t_%s" % (name, flavor), text, flags=re.M))
                out.write("\n\n")
    return path


# NETLISTS
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def plain_name(name):
    # Escaped Verilog names and DEF names with escaped brackets compare as plain text
    return name.strip().lstrip("\\").replace("\\", "")


def read_modules(path):
    # {module: {instance: cell}} of a structural netlist
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = {}
    for found in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        instances = {}
        for statement in found.group(2).split(";"):
            words = re.match(r"\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
            if words and words.group(1) not in ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"):
                instances[plain_name(words.group(2))] = words.group(1)
        modules[found.group(1)] = instances
    return modules


def port_width(path, module, port):
    with open(path) as handle:
        text = strip_comments(handle.read())
    body = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % module, text, re.S)
    if not body:
        return None
    found = re.search(r"\b(?:input|output)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?%s\b" % port, body.group(1))
    if not found:
        return None
    if found.group(1) is None:
        return 1
    return abs(int(found.group(1)) - int(found.group(2))) + 1


# RTL
def design_files(design_json, root):
    with open(design_json) as handle:
        design = json.load(handle)
    files = []
    for pattern in design["files"]:
        found = sorted(glob.glob(os.path.join(root, pattern)))
        if not found:
            raise SystemExit("no file %s under %s" % (pattern, root))
        files.extend(path for path in found if path not in files)
    return files


# SIMULATOR
def simulator_command(files_list, top, netlist):
    # The simulator and its options come from the tool layer through make: SIM is the command,
    # SIM_CHECK_ARGS a four-state run of {files} with top {top}, SIM_NETLIST_ARGS what a
    # netlist with the kit's cell models needs besides.
    command = os.environ.get("SIM", "")
    arguments = os.environ.get("SIM_CHECK_ARGS", "")
    if not command or "{files}" not in arguments or "{top}" not in arguments:
        raise SystemExit("SIM and SIM_CHECK_ARGS (with {files} and {top}) must be set by the tool layer")
    words = shlex.split(command)
    words += [word.format(files=files_list, top=top) for word in shlex.split(arguments)]
    if netlist:
        words += shlex.split(os.environ.get("SIM_NETLIST_ARGS", ""))
    return words


def run_simulation(files, plusargs, top, netlist, out_folder, name):
    os.makedirs(out_folder, exist_ok=True)
    files_list = os.path.join(out_folder, name + ".f")
    with open(files_list, "w") as out:
        for path in files:
            out.write(os.path.abspath(path) + "\n")
        for word in plusargs:
            out.write(word + "\n")
    log = os.path.join(out_folder, name + ".log")
    command = simulator_command(files_list, top, netlist)
    with open(log, "w") as out:
        out.write(" ".join(shlex.quote(word) for word in command) + "\n")
        out.flush()
        code = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT)
    with open(log) as handle:
        return code, handle.read(), log


def require(paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print("missing input: %s" % path)
        return False
    return True


def finish(name, passed):
    print("%s %s" % (name, "PASS" if passed else "FAIL"))
    sys.exit(0 if passed else 1)
