#!/usr/bin/env python3

import argparse
import re
import sys


def strip(text, ports):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit("no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"ports not in the module header: {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, found = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if not found:
            raise SystemExit(f"no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a flat netlist into internal wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    with open(arguments.output, "w") as output:
        output.write(strip(text, arguments.ports))
    return 0


if __name__ == "__main__":
    sys.exit(main())
