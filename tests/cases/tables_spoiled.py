#!/usr/bin/env python3
# usage: tables_spoiled.py read-timing|hold TABLE OUT_DIR

import argparse
import sys
from pathlib import Path

# Copies of a tab-separated table, each with one change, as OUT_DIR/CASE.tsv,
# and the text that the check must fail with as OUT_DIR/CASE.expect.


def read_table(path, header):
    lines = Path(path).read_text().splitlines()
    comments = [line for line in lines if line.startswith("#")]
    table = [line for line in lines if line and not line.startswith("#")]
    if len(table) < 3 or table[0].split("\t") != header:
        sys.exit(f"tables_spoiled: {path} has not the header {' '.join(header)} and two rows")
    return comments, table[0], [line.split("\t") for line in table[1:]]


def read_timing_cases(path, out):
    header = ["macro", "master", "pin", "endpoint", "slack", "output_arrival", "end_arrival", "setup"]
    comments, head, rows = read_table(path, header)
    first, second = rows[0], next(row for row in rows[1:] if row[3] != rows[0][3])
    moved = first[:3] + [second[3]] + first[4:]
    cases = {
        "timing_dropped_path": (rows[1:], f"FAIL  {first[0]}/{first[2]}: no read path in {out}/timing_dropped_path.tsv"),
        "timing_other_flop": ([moved] + rows[1:], f"FAIL  {first[0]}/{first[2]}: read path ends at {second[3]}, "
                                                  f"not at {first[3]}"),
        "timing_slack_text": ([first[:4] + ["n/a"] + first[5:]] + rows[1:],
                              f"unparsed line: {chr(9).join(first[:4] + ['n/a'] + first[5:])}"),
    }
    for case, (body, expect) in cases.items():
        write(out, case, comments + [head] + ["\t".join(row) for row in body], expect)
    write(out, "timing_no_header", comments + ["\t".join(row) for row in rows],
          f"{out}/timing_no_header.tsv: no header of read paths")
    return len(cases) + 1


def hold_cases(path, out):
    header = ["macro", "master", "pin", "hold_requirement", "slack", "delay_cells"]
    comments, head, rows = read_table(path, header)
    first = rows[0]
    cases = {
        "hold_negative_slack": ([first[:4] + ["-0.0010"] + first[5:]] + rows[1:],
                                "sram_hold_summary: 1 pin groups with negative hold slack"),
        "hold_cut_row": ([first[:5]] + rows[1:], f"sram_hold_summary: {out}/hold_cut_row.tsv:2: line not understood"),
        "hold_slack_text": ([first[:4] + ["n/a"] + first[5:]] + rows[1:],
                            f"sram_hold_summary: {out}/hold_slack_text.tsv:2: line not understood"),
    }
    for case, (body, expect) in cases.items():
        write(out, case, [head] + ["\t".join(row) for row in body], expect)
    write(out, "hold_no_header", ["\t".join(row) for row in rows], f"sram_hold_summary: {out}/hold_no_header.tsv has no table header")
    write(out, "hold_no_rows", [head], f"sram_hold_summary: {out}/hold_no_rows.tsv lists no SRAM input")
    return len(cases) + 2


def write(out, case, lines, expect):
    Path(out, f"{case}.tsv").write_text("".join(line + "\n" for line in lines))
    Path(out, f"{case}.expect").write_text(expect + "\n")


def main():
    parser = argparse.ArgumentParser(description="Spoiled copies of the read path and SRAM hold tables.")
    parser.add_argument("table_kind", choices=("read-timing", "hold"))
    parser.add_argument("table")
    parser.add_argument("out_dir")
    arguments = parser.parse_args()
    Path(arguments.out_dir).mkdir(parents=True, exist_ok=True)
    writer = read_timing_cases if arguments.table_kind == "read-timing" else hold_cases
    count = writer(arguments.table, arguments.out_dir)
    print(f"tables_spoiled: {count} spoiled copies of {arguments.table} in {arguments.out_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
