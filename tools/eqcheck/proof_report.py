#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from eco_netlist import Library, Netlist, canonical  # noqa: E402

SCHEMA = "kepler-lec-report/0"
# The report's diagnosis is not read: it is a search of its own, whose
# counts need not match the reasons'.
REASON_KEYS = {"code", "detail", "objects_count", "objects"}
POINTS_LEFT = re.compile(r"under the pairs that names give, (\d+) compare points seem to differ "
                         r"and (\d+) are not decided")
POINT_LINE = re.compile(r"differs (\S+):(\w+)")
# The tool's compare point kinds that the reader knows: 'data' is the input
# that takes a register's next state.
POINT_KINDS = {"data"}


class Refused(Exception):
    pass


def read_report(path, status, netlist_path):
    if not os.path.isfile(path):
        raise Refused(f"no proof report at {path}")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Refused(f"the proof report {path} cannot be read: {error}")
    if not isinstance(report, dict):
        raise Refused("the proof report is not a JSON object")
    if report.get("schema") != SCHEMA:
        raise Refused(f"the proof report's schema '{report.get('schema')}' is not {SCHEMA}")
    verdict = report.get("verdict")
    code = report.get("exit_code")
    if not isinstance(code, int) or isinstance(code, bool):
        raise Refused(f"the proof report's exit code '{code}' is not a number")
    if status == "report":
        status = code
    if status != code:
        raise Refused(f"the proof exited {status} but its report says {code}")
    reasons = report.get("reasons")
    if not isinstance(reasons, list):
        raise Refused("the proof report has no list of reasons")

    if (verdict, code) == ("EQUIVALENT", 0):
        if reasons:
            raise Refused(f"the proof passed with reasons left: {reasons}")
        return "equal", []
    if (verdict, code) != ("INCONCLUSIVE", 2):
        raise Refused(f"the proof ended with {verdict} (exit {code}): {report.get('why')}")
    if not reasons:
        raise Refused("the proof gave no answer and no reason")

    points = []
    for reason in reasons:
        if not isinstance(reason, dict) or set(reason) - REASON_KEYS:
            raise Refused(f"a reason of the proof report has fields the reader does not know: {reason}")
        if reason.get("code") != "points-left":
            raise Refused(f"the proof ended with {reason.get('code')}: {reason.get('detail')}")
        match = POINTS_LEFT.fullmatch(str(reason.get("detail")))
        if not match:
            raise Refused(f"cannot read the proof's reason '{reason.get('detail')}'")
        differ, undecided = int(match.group(1)), int(match.group(2))
        if undecided:
            raise Refused(f"the proof left {undecided} points undecided")
        objects = reason.get("objects")
        if not isinstance(objects, list) or reason.get("objects_count") != len(objects) or len(objects) != differ:
            raise Refused(f"the proof reports {differ} differing points, counts {reason.get('objects_count')} "
                          f"and lists {len(objects) if isinstance(objects, list) else objects}")
        for item in objects:
            match = POINT_LINE.fullmatch(str(item))
            if not match:
                raise Refused(f"cannot read the proof's point '{item}'")
            name, kind = match.groups()
            if kind not in POINT_KINDS:
                raise Refused(f"the proof's point {name}:{kind} is of a kind that the reader does not know")
            points.append(name)
    if not points:
        raise Refused("the proof gave no answer without a point that differs")
    if not os.path.isfile(netlist_path):
        raise Refused(f"no netlist at {netlist_path} to find the points' pins in")
    netlist = Netlist(netlist_path)
    pinned = []
    for name in points:
        inst = netlist.instances.get(name) or netlist.instances.get(canonical("\\" + name))
        pin = Library.data_pin(inst.master) if inst else None
        if pin is None:
            raise Refused(f"the proof's point {name} is not a register or clock gate of {netlist_path}")
        pinned.append((name, pin))
    return "differs", pinned


def command_read(arguments):
    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    status = arguments.status if arguments.status == "report" else None
    if status is None:
        try:
            status = int(arguments.status)
        except ValueError:
            print(f"proof_report: REFUSED: the exit status '{arguments.status}' is not a number")
            return 1
    try:
        result, points = read_report(arguments.report, status, arguments.netlist)
    except Refused as reason:
        print(f"proof_report: REFUSED: {reason}")
        return 1
    lines = ["# Paired next-state proof in the project's format, written by tools/eqcheck/proof_report.py",
             f"# from {arguments.report}",
             f"result\t{result}"]
    lines += [f"point\t{name}\t{pin}" for name, pin in points]
    with open(arguments.out + ".new", "w") as output:
        output.write("\n".join(lines) + "\n")
    os.replace(arguments.out + ".new", arguments.out)
    print(f"proof_report: {result}, {len(points)} differing points, written to {arguments.out}")
    return 0


def command_spoil(arguments):
    report = json.load(open(arguments.report))
    reasons = [reason for reason in report.get("reasons", []) if reason.get("objects")]
    if not reasons:
        raise SystemExit("proof_report: the report lists no point to spoil")
    reason = reasons[0]
    if arguments.case == "point-form":
        # The first point line with its name and kind joined by '/' in place of ':'
        reason["objects"][0] = reason["objects"][0].replace(":", "/", 1)
        what = f"point line '{reason['objects'][0]}'"
    else:
        # One point more, left undecided
        reason["detail"] = re.sub(r"\b0 are not decided", "1 are not decided", reason["detail"])
        what = f"reason '{reason['detail']}'"
    with open(arguments.out, "w") as output:
        json.dump(report, output, indent=1)
    print(f"proof_report: {arguments.out} is {arguments.report} with the {what}")
    return 0


def command_compare(arguments):
    old = []
    for line in open(arguments.old).read().splitlines():
        match = re.fullmatch(r"eco_patch: differs (\S+):(\w+)", line)
        if not match:
            print(f"proof_report: cannot read the old reader's line '{line}'", file=sys.stderr)
            return 1
        old.append(match.groups())
    new = []
    for line in open(arguments.new).read().splitlines():
        fields = line.split("\t")
        if line.startswith("#") or fields[0] == "result":
            continue
        new.append((fields[1], fields[2]))
    equal = len(old) == len(new) and all(o[0] == n[0] and o[1] == "data" for o, n in zip(old, new))
    title = f"{arguments.label}: {len(old)} and {len(new)} points, {'equal' if equal else 'NOT EQUAL'}"
    rows = [(f"{o[0]}:{o[1]}" if o else "", f"{n[0]} {n[1]}" if n else "")
            for o, n in zip(old + [None] * (len(new) - len(old)), new + [None] * (len(old) - len(new)))]
    if not rows:
        rows = [("(none: the designs are equal)", "result equal")]
    lines = [title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1", "",
             "   * - old reader (point of the proof)", "     - new reader (register and pin)"]
    for left, right in rows:
        lines += [f"   * - ``{left}``" if left else "   * -", f"     - ``{right}``" if right else "     -"]
    print("\n".join(lines) + "\n")
    return 0 if equal else 1


def main():
    parser = argparse.ArgumentParser(description="The proof points file of the equivalence tool's report of a "
                                     "paired next-state proof (tools/README.rst, Proof report reader).")
    commands = parser.add_subparsers(dest="command", required=True)
    read = commands.add_parser("read", help="write the proof points file of a report")
    read.add_argument("--report", required=True)
    read.add_argument("--status", required=True, help="the proof's exit status, or 'report' for the report's own")
    read.add_argument("--netlist", required=True)
    read.add_argument("--out", required=True)
    read.set_defaults(run=command_read)
    spoil = commands.add_parser("spoil", help="a copy of a report that the reader must refuse")
    spoil.add_argument("--report", required=True)
    spoil.add_argument("--case", choices=("point-form", "undecided"), required=True)
    spoil.add_argument("--out", required=True)
    spoil.set_defaults(run=command_spoil)
    compare = commands.add_parser("compare", help="an earlier release's points of a report beside the reader's")
    compare.add_argument("--label", required=True)
    compare.add_argument("--old", required=True)
    compare.add_argument("--new", required=True)
    compare.set_defaults(run=command_compare)
    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
