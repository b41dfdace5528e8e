#!/usr/bin/env python3
# usage: points_spoiled.py POINTS OUT_DIR

import argparse
import sys
from pathlib import Path

# Each case is a copy of a proof points file whose result is differs, with
# the line that each reader of the file must refuse it on, in
# OUT_DIR/CASE.tsv and OUT_DIR/CASE.expect. The guard cases are read, and
# the derivation and the mapping onto spares must stop on the point.


def main():
    parser = argparse.ArgumentParser(description="Spoiled copies of a proof points file.")
    parser.add_argument("points")
    parser.add_argument("out_dir")
    arguments = parser.parse_args()

    lines = Path(arguments.points).read_text().splitlines()
    comments = [line for line in lines if line.startswith("#")]
    body = [line for line in lines if not line.startswith("#")]
    if not body or body[0] != "result\tdiffers" or len(body) < 2 or not all(
            line.startswith("point\t") and len(line.split("\t")) == 3 for line in body[1:]):
        sys.exit(f"points_spoiled: {arguments.points} is not a differs file with its points")
    point = body[1]
    register = point.split("\t")[1]
    first = len(comments) + 1
    out = Path(arguments.out_dir)
    out.mkdir(parents=True, exist_ok=True)

    def path(case):
        return str(out / f"{case}.tsv")

    def cannot(case, number, line):
        return f"eco_patch: cannot read line {number} of {path(case)}: '{line}'"

    unknown = "differs\t" + register + "/data"
    cases = {
        "unknown_form": (comments + body[:1] + [unknown] + body[1:], cannot("unknown_form", first + 1, unknown)),
        "second_result": (comments + body[:1] + ["result\tequal"] + body[1:],
                          cannot("second_result", first + 1, "result\tequal")),
        "point_when_equal": (comments + ["result\tequal"] + body[1:], cannot("point_when_equal", first + 1, point)),
        "differs_no_point": (comments + body[:1], f"eco_patch: {path('differs_no_point')} says the designs differ "
                                                  "and lists no point"),
        "no_result": (comments + body[1:], cannot("no_result", first, point)),
        "comments_only": (comments, f"eco_patch: {path('comments_only')} gives no result"),
        "empty_field": (comments + body[:1] + [f"point\t{register}\t"],
                        cannot("empty_field", first + 1, f"point\t{register}\t")),
    }
    for case, (text, expect) in cases.items():
        Path(path(case)).write_text("".join(line + "\n" for line in text))
        (out / f"{case}.expect").write_text(expect + "\n")
    missing = out / "missing.tsv"
    missing.unlink(missing_ok=True)
    (out / "missing.expect").write_text(
        f"eco_patch: no proof points file: [Errno 2] No such file or directory: '{missing}'\n")

    # Points that read well but that no derivation may take
    guards = {
        "clock_gate_pin": (f"point\t{register}\tGATE", {
            "derive": f"eco_patch: differing points at pin GATE of {register} are not handled",
            "spares": f"eco_spares: differing point {register} (pin GATE) is not a register's next state"}),
        "not_a_register": ("point\tu_regs.no_such_flop\tD", {
            "derive": "eco_patch: the differing point u_regs.no_such_flop (pin D) is not a paired register",
            "spares": "eco_spares: u_regs.no_such_flop is not a register of both netlists"}),
    }
    for case, (line, expects) in guards.items():
        Path(path(case)).write_text("".join(text + "\n" for text in comments + body[:1] + [line]))
        for reader, expect in expects.items():
            (out / f"{case}.{reader}.expect").write_text(expect + "\n")
    print(f"points_spoiled: {len(cases) + 1} spoiled copies and {len(guards)} guard cases of {arguments.points}"
          f" in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
