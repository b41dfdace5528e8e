#!/usr/bin/env python3
# usage: replay_spoiled.py drop-point POINTS OUT | change-byte FILE OUT

import argparse
import sys
from pathlib import Path


def drop_point(source, target):
    lines = Path(source).read_text().splitlines(keepends=True)
    points = [index for index, line in enumerate(lines) if line.startswith("point\t")]
    if not points:
        sys.exit(f"replay_spoiled: no point line in {source}")
    dropped = lines.pop(points[0])
    Path(target).write_text("".join(lines))
    print(f"replay_spoiled: {target} is {source} without its point {dropped.split(chr(9))[1]}")


# The middle byte becomes another printable byte, so the copy keeps its size
# and line count.
def change_byte(source, target):
    data = bytearray(Path(source).read_bytes())
    if not data:
        sys.exit(f"replay_spoiled: {source} is empty")
    position = len(data) // 2
    while position < len(data) and data[position] in b"\n\t ":
        position += 1
    if position == len(data):
        sys.exit(f"replay_spoiled: no byte to change in the second half of {source}")
    old = data[position]
    data[position] = ord("0") + (old - ord("0") + 1) % 10 if chr(old).isdigit() else (ord("x") if old != ord("x") else ord("y"))
    Path(target).write_bytes(bytes(data))
    print(f"replay_spoiled: {target} is {source} with byte {position} changed from {chr(old)!r} to {chr(data[position])!r}")


def main():
    parser = argparse.ArgumentParser(description="Spoiled copies of the replay's point lists and plans.")
    parser.add_argument("case", choices=("drop-point", "change-byte"))
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    {"drop-point": drop_point, "change-byte": change_byte}[arguments.case](arguments.source, arguments.target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
