#!/usr/bin/env python3

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

RESETS = ["all", "dac", "adc", "hclk"]

# Bad inputs that the check must reject: the file, the line taken out of its
# reset branch, and the message that shows the cause.
CASES = {
    "dac_data_reset": ("dpd_dac_out.sv", "      dac_data <= 80'd0;\n", r"RESET ERROR: dac_data unknown"),
}


def drop_reset(sources, work, case):
    file_name, line, _ = CASES[case]
    copies = []
    changed = 0
    copy_dir = work / "rtl"
    copy_dir.mkdir(parents=True, exist_ok=True)
    for source in sources:
        text = Path(source).read_text()
        if Path(source).name == file_name:
            reset_branch = re.compile(r"if \(!\w+\) begin\n(.*?)\n    end else begin", re.S)
            branch = reset_branch.search(text)
            while branch and line not in branch.group(0):
                branch = reset_branch.search(text, branch.end())
            if not branch:
                raise SystemExit(f"no reset branch of {file_name} assigns '{line.strip()}'")
            start = branch.start() + branch.group(0).index(line)
            text = text[:start] + text[start + len(line):]
            changed += 1
        copy = copy_dir / Path(source).name
        copy.write_text(text)
        copies.append(str(copy))
    if changed != 1:
        raise SystemExit(f"{file_name} not among the sources")
    return copies


def run(command, work, name):
    log_path = work / f"{name}.log"
    (work / f"{name}.cmd").write_text(shlex.join(command) + "\n")
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=300)
        output = result.stdout + result.stderr
        code = result.returncode
    except FileNotFoundError:
        output = f"simulator {command[0]} not found\n"
        code = -1
    except subprocess.TimeoutExpired as expired:
        output = f"{expired.stdout or ''}{expired.stderr or ''}\nreset run timed out\n"
        code = -1
    log_path.write_text(output)
    return code, output.splitlines(), log_path


def main():
    parser = argparse.ArgumentParser(description="Apply each reset from an unknown state and look for unknown outputs.")
    parser.add_argument("--source", action="append", default=[], help="design file, repeatable")
    parser.add_argument("--model", action="append", default=[], help="cell or macro model, repeatable")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command that takes files and plusargs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--resets", default=",".join(RESETS))
    parser.add_argument("--case", choices=sorted(CASES), help="run on a copy with one reset taken out, which must fail")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not arguments.source:
        raise SystemExit("no design files given")
    for path in [*arguments.source, *arguments.model, arguments.bench]:
        if not Path(path).is_file():
            raise SystemExit(f"missing input {path}")
    resets = arguments.resets.split(",")
    unknown = [reset for reset in resets if reset not in RESETS]
    if unknown:
        raise SystemExit(f"unknown resets {unknown}, choose from {RESETS}")

    sources = [str(Path(source).resolve()) for source in arguments.source]
    if arguments.case:
        sources = drop_reset(sources, work, arguments.case)
    files = [str(Path(arguments.bench).resolve()), *sources, *(str(Path(model).resolve()) for model in arguments.model)]

    results = {}
    caught = False
    for reset in resets:
        command = shlex.split(arguments.simulator) + files + [f"+reset={reset}"]
        code, lines, log_path = run(command, work, f"reset_{reset}")
        errors = [line for line in lines if line.startswith("RESET ERROR")]
        passed = code == 0 and f"RESET PASS: {reset}" in lines and not errors
        passed = passed and not any(line.startswith("RESET FAIL") for line in lines)
        results[reset] = passed
        for line in errors[:5]:
            print(f"{reset}: {line}")
        print(f"reset {reset}: {'pass' if passed else 'fail'}, exit code {code}, log {log_path}")
        if arguments.case and any(re.search(CASES[arguments.case][2], line) for line in errors):
            caught = True

    if arguments.case:
        if caught and not all(results.values()):
            print(f"reset check: bad input {arguments.case} was caught")
            return 0
        print(f"reset check: bad input {arguments.case} was not caught")
        return 1
    return 0 if all(results.values()) else 1


if __name__ == "__main__":
    sys.exit(main())
