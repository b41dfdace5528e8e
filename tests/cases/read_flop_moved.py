#!/usr/bin/env python3
# usage: read_flop_moved.py GOOD_DEF WORK_DIR [--to-um DISTANCE] [CHECK_OPTION ...]

import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).resolve().parents[2] / "scripts" / "check_read_flops.py"
MOVE_UM = 600.0
BEYOND_UM = 100.0


def run_check(def_path, work, name, options):
    reads = work / f"{name}_reads.tsv"
    result = subprocess.run([sys.executable, str(CHECK), str(def_path), "--report", str(work / f"{name}.rst"),
                             "--reads", str(reads)] + options, capture_output=True, text=True)
    (work / f"{name}.txt").write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout, reads


def read_table(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line]


# The read with the most room under its limit is moved, so that the copy
# fails on that flop alone, whatever the rest of the layout does. A limit
# near the move takes the flop further, to BEYOND_UM past the limit. With
# --to-um the flop is moved straight away from its pin until it lies that
# far from it.
def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: read_flop_moved.py GOOD_DEF WORK_DIR [--to-um DISTANCE] [CHECK_OPTION ...]")
    good, work, options = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3:]
    target = None
    if options[:1] == ["--to-um"]:
        if len(options) < 2:
            raise SystemExit("read_flop_moved: --to-um needs a distance")
        target, options = float(options[1]), options[2:]
    work.mkdir(parents=True, exist_ok=True)

    _, good_output, good_reads = run_check(good, work, "good", options)
    if not good_reads.is_file():
        print(good_output)
        raise SystemExit("read_flop_moved: the check wrote no reads for the good layout")
    reads = read_table(good_reads)
    if not reads:
        raise SystemExit("read_flop_moved: no reads in the good layout")
    read = max(reads, key=lambda row: float(row["limit_um"]) - float(row["distance_um"]))
    flop = read["flop"]
    if float(read["distance_um"]) > float(read["limit_um"]):
        raise SystemExit(f"read_flop_moved: every read is over its limit, {flop} included, so a moved flop shows nothing")

    # MOVED COPY
    text = good.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    escaped = flop.replace("[", "\\[").replace("]", "\\]")
    place = re.compile(rf"(^\s*- {re.escape(escaped)} \S+ \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))", re.M)
    match = place.search(text)
    if match is None:
        raise SystemExit(f"read_flop_moved: {flop} is not placed in {good}")
    x, y = float(match.group(2)) / units, float(match.group(3)) / units
    pin_x, pin_y = float(read["pin_x"]), float(read["pin_y"])
    if target is None:
        move = max(MOVE_UM, float(read["limit_um"]) - float(read["distance_um"]) + BEYOND_UM)
    else:
        move = target - float(read["distance_um"])
        if move <= 0:
            raise SystemExit(f"read_flop_moved: {flop} already lies {float(read['distance_um']):.1f} um from its pin")
    moves = [(x + dx, y + dy) for dx, dy in ((move, 0), (-move, 0), (0, move), (0, -move))]
    moves = [(nx, ny) for nx, ny in moves if die[0] <= nx <= die[2] - 10 and die[1] <= ny <= die[3] - 10]
    if target is not None:
        # Only a move straight away from the pin adds its whole length to the
        # distance, which runs to the flop's data pin.
        end_x, end_y = float(read["flop_pin_x"]), float(read["flop_pin_y"])
        moves = [(nx, ny) for nx, ny in moves
                 if abs(end_x + nx - x - pin_x) + abs(end_y + ny - y - pin_y) >= target - 0.01]
    if not moves:
        raise SystemExit(f"read_flop_moved: {flop} cannot move {move:.1f} um away from its pin inside the die")
    new_x, new_y = max(moves, key=lambda point: abs(point[0] - pin_x) + abs(point[1] - pin_y))
    bad = work / "moved_read_flop.def"
    bad.write_text(text[:match.start()] + f"{match.group(1)}{round(new_x * units)} {round(new_y * units)}{match.group(4)}"
                   + text[match.end():])

    code, output, _ = run_check(bad, work, "moved", options)
    expected = re.compile(rf"^FAIL  {re.escape(read['macro'])}/{re.escape(read['pin'])} -> {re.escape(flop)}/\S+ "
                          r"([0-9.]+) um", re.M)
    caught = expected.search(output)
    print(f"read_flop_moved: {flop} behind {read['macro']}/{read['pin']}, {float(read['distance_um']):.1f} um "
          f"(limit {float(read['limit_um']):.0f} um), moved {move:.1f} um to ({new_x:.2f}, {new_y:.2f})")
    if code == 0 or not caught:
        print("\n".join(line for line in output.splitlines() if flop in line or not line.startswith("FAIL")))
        print(f"read_flop_moved: the copy with {flop} moved was not refused on that flop (exit code {code})")
        return 1
    print(caught.group(0))
    print(f"read_flop_moved: the copy was refused, {flop} is {caught.group(1)} um from its pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
