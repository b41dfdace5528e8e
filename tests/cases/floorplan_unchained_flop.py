#!/usr/bin/env python3
# usage: floorplan_unchained_flop.py GOOD_DEF CHAIN_FILE WORK_DIR [CHECK_OPTION ...]

import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).resolve().parents[2] / "scripts" / "check_floorplan.py"
CHAIN = 0
POSITION = 1


def read_chain(path, chain):
    entries = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if line.startswith("#") or len(fields) != 4 or int(fields[0]) != chain:
            continue
        entries.append((int(fields[1]), fields[3]))
    return [name for _, name in sorted(entries)]


# Moves one connection from whatever net holds it to the named net.
def move_pin(text, inst, pin, target):
    term = f"( {inst} {pin} )"
    nets = text.split("\nNETS ", 1)
    body = nets[1]
    start = body.find(term)
    if start < 0:
        raise SystemExit(f"unchained_flop: {term} is on no net")
    body = body[:start] + body[start + len(term) + 1:]
    header = re.search(rf"^\s*- {re.escape(target)}\s", body, re.M)
    if header is None:
        raise SystemExit(f"unchained_flop: no net {target}")
    body = body[:header.end()] + term + " " + body[header.end():]
    return nets[0] + "\nNETS " + body


def net_of(text, inst, pin):
    section = text.split("\nNETS ", 1)[1]
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.S | re.M):
        if f"( {inst} {pin} )" in match.group(2).split("+")[0]:
            return match.group(1)
    raise SystemExit(f"unchained_flop: {inst} {pin} is on no net")


def tie_low_net(text):
    match = re.search(r"^\s*- (\S+) sg13g2_tielo ", text, re.M)
    if match is None:
        raise SystemExit("unchained_flop: the DEF has no sg13g2_tielo")
    return net_of(text, match.group(1), "L_LO")


# A functional flop leaves its chain: its successor takes the scan data of
# its predecessor, and its own scan input and enable are tied low, as on a
# spare flop. Its clock and output stay functional.
def unchain(text, chains_text, flop, before, after):
    text = move_pin(text, after, "SCD", net_of(text, before, "Q") if before else net_of(text, flop, "SCD"))
    tie = tie_low_net(text)
    text = move_pin(text, flop, "SCD", tie)
    text = move_pin(text, flop, "SCE", tie)
    lines = []
    for line in chains_text.splitlines():
        fields = line.split()
        if len(fields) == 4 and int(fields[0]) == CHAIN:
            if fields[3] == flop:
                continue
            if int(fields[1]) > POSITION:
                fields[1] = str(int(fields[1]) - 1)
            line = " ".join(fields)
        lines.append(line)
    return text, "\n".join(lines) + "\n"


def run_check(def_path, chains_path, report_path, options):
    result = subprocess.run([sys.executable, str(CHECK), str(def_path), "--chains", str(chains_path)] + options,
                            capture_output=True, text=True)
    Path(report_path).write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: floorplan_unchained_flop.py GOOD_DEF CHAIN_FILE WORK_DIR [CHECK_OPTION ...]")
    good, chains, work, options = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3]), sys.argv[4:]
    work.mkdir(parents=True, exist_ok=True)
    text = good.read_text()
    chain = read_chain(chains, CHAIN)
    if len(chain) < POSITION + 2:
        raise SystemExit(f"unchained_flop: chain {CHAIN} is too short")
    flop = chain[POSITION]
    before = chain[POSITION - 1] if POSITION else None
    after = chain[POSITION + 1]
    bad_text, bad_chains = unchain(text, chains.read_text(), flop, before, after)

    # The second copy also renames the flop, which must not exempt it.
    spare = "spare_" + flop.replace("\\", "").replace("[", "_").replace("]", "_").replace("$", "_")
    renamed = bad_text.replace(f"- {flop} ", f"- {spare} ").replace(f"( {flop} ", f"( {spare} ")

    failed = 0
    for case, case_text in (("unchained", bad_text), ("renamed", renamed)):
        def_path = work / f"{case}.def"
        chains_path = work / f"{case}_chains.txt"
        def_path.write_text(case_text)
        chains_path.write_text(bad_chains)
        code, output = run_check(def_path, chains_path, work / f"{case}.txt", options)
        caught = [line for line in output.splitlines() if line.startswith("FAIL  every scan flop in a chain")]
        name = spare if case == "renamed" else flop
        if code == 0 or not caught:
            print(f"unchained_flop: {case} copy with {name} out of chain {CHAIN} was not refused (exit code {code})")
            print("\n".join(line for line in output.splitlines() if line.startswith(("FAIL", "NOTE"))))
            failed = 1
            continue
        print("\n".join(line for line in output.splitlines() if line.startswith(("FAIL", "NOTE"))))
        print(f"unchained_flop: {case} copy with {name} out of chain {CHAIN} refused as expected")
    return failed


if __name__ == "__main__":
    sys.exit(main())
