#!/usr/bin/env python3
import argparse
import re
import sys


def drop_outputs(text, module, ports):
    header = re.compile(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\)\s*;", re.S)
    found = header.search(text)
    if not found:
        sys.exit(f"drop_outputs: module {module} not found")
    end = text.find("endmodule", found.end())
    body = text[found.end():end]

    names = [name.strip() for name in found.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_outputs: {module} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    head = text[:found.start()] + f"module {module}({kept});"

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+wire)?(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(3) or ''} {port};", body)
        if count != 1:
            sys.exit(f"drop_outputs: no single output declaration of {port} in {module}")

    return head + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop_outputs(text, args.top, args.port))


if __name__ == "__main__":
    main()
