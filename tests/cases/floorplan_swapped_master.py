#!/usr/bin/env python3
# usage: floorplan_swapped_master.py GOOD_DEF CHAIN_FILE WORK_DIR --design NAME [--bank BANK]

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_floorplan import BANK_PATHS, DESIGNS

CHECK = Path(__file__).resolve().parents[2] / "scripts" / "check_floorplan.py"
COMPONENT = re.compile(r"^(\s*- (\S+) )(\S+)( \+ (?:PLACED|FIXED|FIRM) )", re.M)


def bank_of(name):
    for prefix, _, path in BANK_PATHS:
        match = path.match(name)
        if match:
            return prefix + match.group(1)
    return None


# One bank is put on another master of the design, in place and orientation
# unchanged, and the check must refuse that bank's master.
def main():
    parser = argparse.ArgumentParser(description="Put one SRAM bank on another master and expect a refusal.")
    parser.add_argument("good_def")
    parser.add_argument("chains")
    parser.add_argument("work")
    parser.add_argument("--design", default=os.environ.get("DESIGN"))
    parser.add_argument("--bank", default="R1")
    args = parser.parse_args()
    if args.design not in DESIGNS:
        raise SystemExit(f"swapped_master: no memory table for design {args.design}")
    table = {bank: master for bank, _, master, _, _ in DESIGNS[args.design]["banks"]}
    if args.bank not in table:
        raise SystemExit(f"swapped_master: {args.design} has no bank {args.bank}")
    wanted = table[args.bank]
    memories = os.environ.get("SRAM_MASTERS", "").split()
    others = [master for master in memories if master != wanted]
    if not others:
        raise SystemExit(f"swapped_master: SRAM_MASTERS names no master other than {wanted}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # SWAPPED COPY
    text = Path(args.good_def).read_text()
    found = [match for match in COMPONENT.finditer(text)
             if match.group(3) in memories and bank_of(match.group(2)) == args.bank]
    if len(found) != 1:
        raise SystemExit(f"swapped_master: {len(found)} instances of bank {args.bank} in {args.good_def}")
    match = found[0]
    name, master, other = match.group(2), match.group(3), others[0]
    if master != wanted:
        raise SystemExit(f"swapped_master: {name} is already {master}, not {wanted}")
    bad = work / "swapped_master.def"
    bad.write_text(text[:match.start(3)] + other + text[match.end(3):])

    result = subprocess.run([sys.executable, str(CHECK), str(bad), "--chains", args.chains, "--design", args.design],
                            capture_output=True, text=True)
    (work / "swapped_master.txt").write_text(result.stdout + result.stderr)
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    expected = f"{args.bank} {name} is {other}, not {wanted}"
    caught = [line for line in failures if re.match(r"FAIL  \w+ SRAMs: ", line) and expected in line]
    print(f"swapped_master: {args.bank} {name} put on {other}")
    print("\n".join(failures))
    if result.returncode == 0 or not caught:
        print(f"swapped_master: the copy was not refused on the master of {args.bank} (exit code {result.returncode})")
        return 1
    print(f"swapped_master: refused as expected, {expected}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
