#!/usr/bin/env python3

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAINS = 32
CHAIN_LIMIT = 300


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise SystemExit(f"{path}:{number}: cannot read '{line}'")
        chain, position = int(fields[0]), int(fields[1])
        chains.setdefault(chain, []).append((position, fields[3]))
    if sorted(chains) != list(range(CHAINS)):
        raise SystemExit(f"{path}: chains {sorted(chains)} found, 0 to {CHAINS - 1} expected")
    ordered = {}
    for chain, entries in chains.items():
        entries.sort()
        if [position for position, _ in entries] != list(range(len(entries))):
            raise SystemExit(f"{path}: chain {chain} has gaps or repeats in its positions")
        if len(entries) > CHAIN_LIMIT:
            raise SystemExit(f"{path}: chain {chain} holds {len(entries)} flops, limit {CHAIN_LIMIT}")
        ordered[chain] = [name for _, name in entries]
    return ordered


def verilog_name(name):
    # The chain file keeps the layout database's escapes, the netlist an escaped identifier.
    plain = name.replace("\\[", "[").replace("\\]", "]")
    return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else "\\" + plain + " "


def instance_span(text, name):
    start = text.find(" " + verilog_name(name) + " (")
    if start < 0:
        start = text.find(" " + verilog_name(name) + "(")
    if start < 0:
        raise SystemExit(f"instance {name} not in the netlist")
    end = text.find(");", start)
    return start, end


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, start, end)
    if not match:
        raise SystemExit(f"instance {name} has no connected pin {pin}")
    return match


def break_chain(text, chain_flops, position):
    # Swapping the scan inputs of two neighbours loops the first onto itself and
    # skips it, so the chain comes out one flop short.
    first, second = chain_flops[position], chain_flops[position + 1]
    first_match = pin_net(text, first, "SCD")
    second_match = pin_net(text, second, "SCD")
    first_net, second_net = first_match.group(1), second_match.group(1)
    edits = sorted([(first_match.span(1), second_net), (second_match.span(1), first_net)], reverse=True)
    for (start, end), net in edits:
        text = text[:start] + net + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order written by the scan stitch stage")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--model", action="append", default=[], help="cell or macro model, repeatable")
    parser.add_argument("--simulator", required=True, help="simulator command that takes files and plusargs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="run on a copy with two scan inputs of CHAIN swapped, which must fail")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in [arguments.netlist, arguments.chains, arguments.bench, *arguments.model]:
        if not Path(path).is_file():
            raise SystemExit(f"missing input {path}")

    chains = read_chains(arguments.chains)
    netlist = arguments.netlist
    if arguments.break_chain is not None:
        text = Path(netlist).read_text()
        text = break_chain(text, chains[arguments.break_chain], len(chains[arguments.break_chain]) // 2)
        netlist = work / "broken_chain.v"
        netlist.write_text(text)

    plusargs = [f"+chain{chain}={len(flops)}" for chain, flops in sorted(chains.items())]
    command = shlex.split(arguments.simulator) + [str(Path(arguments.bench).resolve()), str(Path(netlist).resolve())]
    command += [str(Path(model).resolve()) for model in arguments.model] + plusargs
    log_path = work / "scan_shift.log"
    (work / "scan_shift.cmd").write_text(shlex.join(command) + "\n")
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=600)
        output = result.stdout + result.stderr
        code = result.returncode
    except FileNotFoundError:
        output = f"simulator {command[0]} not found\n"
        code = -1
    except subprocess.TimeoutExpired as expired:
        output = f"{expired.stdout or ''}{expired.stderr or ''}\nscan shift timed out\n"
        code = -1
    log_path.write_text(output)

    lines = output.splitlines()
    reports = {}
    for line in lines:
        match = re.match(r"SCAN CHAIN (\d+) length (\d+) compared (\d+) wrong (\d+)", line)
        if match:
            chain, length, compared, wrong = map(int, match.groups())
            reports[chain] = (length, compared, wrong)
    passed = code == 0 and any(line.startswith("SCAN PASS") for line in lines)
    passed = passed and not any(line.startswith("SCAN FAIL") for line in lines)
    passed = passed and len(reports) == CHAINS
    passed = passed and all(reports[chain][0] == len(chains[chain]) and reports[chain][2] == 0 for chain in reports)

    wrong_chains = sorted(chain for chain, report in reports.items() if report[2] != 0)
    for line in lines:
        if line.startswith(("SCAN MISMATCH", "SCAN FAIL", "SCAN PASS")):
            print(line)
    print(f"scan shift: {len(reports)} chains reported, wrong: {wrong_chains or 'none'}, exit code {code}, log {log_path}")

    if arguments.break_chain is not None:
        if not passed and arguments.break_chain in wrong_chains:
            print(f"scan shift: the broken chain {arguments.break_chain} was caught")
            return 0
        print(f"scan shift: the broken chain {arguments.break_chain} was not caught")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
