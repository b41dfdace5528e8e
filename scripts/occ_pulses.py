#!/usr/bin/env python3

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

# Bad inputs that the check must reject, with the message that shows the cause.
# Four captures, the one on entry and the one on exit, for each controller.
CONTROLLERS = 2
EXPECTED_CAPTURES = 6 * CONTROLLERS

CASES = {
    "gate_open": r"OCC ERROR: dac_clk controller issued (\d+) pulses",
    "stretch_capture": r"OCC ERROR: dac_clk controller pulses [0-9.]+ ns apart in capture \w+, not one period",
    "violate_protocol": r"OCC ERROR: (dac|adc)_clk controller high for [0-9.]+ ns .* shorter than half a period",
    "runt_on_exit": r"OCC ERROR: dac_clk controller low for [0-9.]+ ns .* shorter than its functional low phase",
}


def open_gate(text):
    # The dac_clk controller's gate enable is tied high, so the gate stays
    # open through every capture window.
    start = text.find(" \\u_dac_occ.u_gate.u_cell ")
    if start < 0:
        raise SystemExit("clock gate u_dac_occ.u_gate.u_cell not in the netlist")
    end = text.find(");", start)
    pin = re.compile(r"\.GATE\(([^()]*)\)").search(text, start, end)
    if not pin:
        raise SystemExit("clock gate u_dac_occ.u_gate.u_cell has no GATE connection")
    return text[:pin.start(1)] + "1'b1" + text[pin.end(1):]


# The grade's dac_clk and adc_clk period, from the grade switch of the
# constraints, so that the bench runs at the period the timing checks use.
def grade_period(sdc, grade):
    text = Path(sdc).read_text()
    switch = re.search(r"switch -- \$sdc_grade \{(.*?)\n\}", text, re.S)
    if not switch:
        raise SystemExit(f"{sdc}: no grade switch on $sdc_grade")
    periods = {}
    for line in switch.group(1).splitlines():
        if not line.strip() or line.strip().startswith("default"):
            continue
        match = re.fullmatch(r"\s*(\S+)\s+\{.*\bset sample_period ([0-9.]+);.*\}\s*", line)
        if not match:
            raise SystemExit(f"{sdc}: unparsed line of the grade switch: {line.strip()}")
        periods[match.group(1)] = match.group(2)
    if grade not in periods:
        raise SystemExit(f"{sdc}: no speed grade {grade} (grades {', '.join(periods)})")
    return periods[grade]


def main():
    parser = argparse.ArgumentParser(description="Count and measure the clock controllers' capture pulses.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--model", action="append", default=[], help="cell or macro model, repeatable")
    parser.add_argument("--simulator", required=True, help="simulator command that takes files and plusargs")
    parser.add_argument("--sdc", required=True, help="constraints that give each grade's period")
    parser.add_argument("--grade", required=True, help="speed grade in MHz, as the constraints name it")
    parser.add_argument("--sdf", help="delays of the netlist; without it the run has zero delay")
    parser.add_argument("--work", required=True)
    parser.add_argument("--case", choices=sorted(CASES), help="run a bad input, which must fail")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    inputs = [arguments.netlist, arguments.bench, arguments.sdc, *arguments.model]
    if arguments.sdf:
        inputs.append(arguments.sdf)
    for path in inputs:
        if not Path(path).is_file():
            raise SystemExit(f"missing input {path}")
    if arguments.sdf and arguments.sdf not in arguments.simulator:
        raise SystemExit("the simulator command does not read the SDF file")

    period = grade_period(arguments.sdc, arguments.grade)
    netlist = Path(arguments.netlist)
    plusargs = [f"+func_period={period}"]
    if arguments.case == "gate_open":
        netlist = work / "gate_open.v"
        netlist.write_text(open_gate(Path(arguments.netlist).read_text()))
    elif arguments.case:
        plusargs.append(f"+{arguments.case}")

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
    func_phases = sum(1 for line in lines if line.startswith("OCC FUNC"))
    passed = code == 0 and captures == EXPECTED_CAPTURES and func_phases == CONTROLLERS
    passed = passed and any(line.startswith("OCC PASS") for line in lines)
    passed = passed and not any(line.startswith(("OCC ERROR", "OCC FAIL")) for line in lines)
    ran_at = [float(line.split()[2]) for line in lines if line.startswith("OCC PERIOD ")]
    passed = passed and len(ran_at) == 1 and abs(ran_at[0] - float(period)) < 1e-4
    delays = f"SDF {arguments.sdf}" if arguments.sdf else "zero delay"
    print(f"clock controllers at {arguments.grade} MHz, period {period} ns: {'pass' if passed else 'fail'} ({delays}), "
          f"exit code {code}, log {log_path}")

    if arguments.case:
        if not passed and any(re.search(CASES[arguments.case], line) for line in lines):
            print(f"clock controllers: bad input {arguments.case} was caught")
            return 0
        print(f"clock controllers: bad input {arguments.case} was not caught")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
