#!/usr/bin/env python3

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

# Bad inputs that the check must reject, with the message that shows the cause.
CASES = {
    "gate_open": r"OCC ERROR: dac_clk controller issued (\d+) pulses",
    "violate_protocol": r"OCC ERROR: (dac|adc)_clk controller high for [0-9.]+ ns .* shorter than half a period",
}


def open_gate(text):
    # The dac_clk controller's gate enable is tied to test_mode, so the gate stays
    # open through the whole capture window.
    start = text.find(" \\u_dac_occ.u_gate.u_cell ")
    if start < 0:
        raise SystemExit("clock gate u_dac_occ.u_gate.u_cell not in the netlist")
    end = text.find(");", start)
    pin = re.compile(r"\.GATE\(([^()]*)\)").search(text, start, end)
    if not pin:
        raise SystemExit("clock gate u_dac_occ.u_gate.u_cell has no GATE connection")
    return text[:pin.start(1)] + "test_mode" + text[pin.end(1):]


def main():
    parser = argparse.ArgumentParser(description="Count and measure the clock controllers' capture pulses.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--model", action="append", default=[], help="cell or macro model, repeatable")
    parser.add_argument("--simulator", required=True, help="simulator command that takes files and plusargs")
    parser.add_argument("--sdf", help="delays of the netlist; without it the run has zero delay")
    parser.add_argument("--allowance-ps", type=int, default=0,
                        help="duty-cycle distortion allowed below half a period in an SDF run")
    parser.add_argument("--work", required=True)
    parser.add_argument("--case", choices=sorted(CASES), help="run a bad input, which must fail")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    inputs = [arguments.netlist, arguments.bench, *arguments.model]
    if arguments.sdf:
        inputs.append(arguments.sdf)
    for path in inputs:
        if not Path(path).is_file():
            raise SystemExit(f"missing input {path}")
    if arguments.sdf and arguments.sdf not in arguments.simulator:
        raise SystemExit("the simulator command does not read the SDF file")

    netlist = Path(arguments.netlist)
    plusargs = [f"+allowance_ps={arguments.allowance_ps}"]
    if arguments.case == "gate_open":
        netlist = work / "gate_open.v"
        netlist.write_text(open_gate(Path(arguments.netlist).read_text()))
    elif arguments.case == "violate_protocol":
        plusargs.append("+violate_protocol")

    command = shlex.split(arguments.simulator) + [str(Path(arguments.bench).resolve()), str(netlist.resolve())]
    command += [str(Path(model).resolve()) for model in arguments.model] + plusargs
    log_path = work / "occ_pulses.log"
    (work / "occ_pulses.cmd").write_text(shlex.join(command) + "\n")
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=300)
        output = result.stdout + result.stderr
        code = result.returncode
    except FileNotFoundError:
        output = f"simulator {command[0]} not found\n"
        code = -1
    except subprocess.TimeoutExpired as expired:
        output = f"{expired.stdout or ''}{expired.stderr or ''}\nclock controller run timed out\n"
        code = -1
    log_path.write_text(output)

    lines = output.splitlines()
    for line in lines:
        if line.startswith("OCC"):
            print(line)
    captures = sum(1 for line in lines if line.startswith("OCC CAPTURE"))
    passed = code == 0 and captures > 0 and any(line.startswith("OCC PASS") for line in lines)
    passed = passed and not any(line.startswith(("OCC ERROR", "OCC FAIL")) for line in lines)
    delays = f"SDF {arguments.sdf}" if arguments.sdf else "zero delay"
    print(f"clock controllers: {'pass' if passed else 'fail'} ({delays}), exit code {code}, log {log_path}")

    if arguments.case:
        if not passed and any(re.search(CASES[arguments.case], line) for line in lines):
            print(f"clock controllers: bad input {arguments.case} was caught")
            return 0
        print(f"clock controllers: bad input {arguments.case} was not caught")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
