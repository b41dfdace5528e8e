#!/usr/bin/env python3
# usage: cell_accounting_bad.py NETLIST WORK_DIR --lib LIB ...

import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "cell_accounting.py"
UNKNOWN = "unclassified_cell_0"


def run(netlist, libs, *options):
    result = subprocess.run([sys.executable, str(SCRIPT), str(netlist), *libs, *options],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def expect_failure(case, netlist, libs, options, message):
    code, output = run(netlist, libs, *options)
    failures = [line for line in output.splitlines() if line.startswith("cell_accounting: FAIL")]
    if code != 0 and any(message in line for line in failures):
        print("\n".join(failures))
        print(f"cell accounting: the {case} copy was refused")
        return 0
    print(output[-2000:])
    print(f"cell accounting: the {case} copy was not refused (exit code {code})")
    return 1


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: cell_accounting_bad.py NETLIST WORK_DIR --lib LIB ...")
    netlist, work, libs = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3:]
    work.mkdir(parents=True, exist_ok=True)
    text = netlist.read_text()

    # One synthesis inverter takes a name that no class knows.
    unknown, count = re.subn(r"^(\s*sg13g2_inv_1\s+)(\\\S+\s|[\w$.]+)", rf"\g<1>{UNKNOWN}", text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"cell_accounting_bad: no sg13g2_inv_1 in {netlist}")
    unknown_path = work / "unknown_class.v"
    unknown_path.write_text(unknown)
    failed = expect_failure("unknown class", unknown_path, libs, [], f"such as {UNKNOWN} ")

    # Repair buffers on a spare net are added until the figure passes the
    # bound by one, or one is added where it has passed already.
    code, output = run(netlist, libs)
    match = re.search(r"^figure: (\d+) .* bound (\d+)$", output, re.M)
    if code != 0 or match is None:
        print(output[-2000:])
        raise SystemExit(f"cell_accounting_bad: no figure for {netlist} (exit code {code})")
    figure, bound = int(match.group(1)), int(match.group(2))
    extra = max(1, bound + 1 - figure)
    buffers = "".join(f" sg13g2_buf_1 rebuffer{900000 + index} (.A(bound_test_in), .X(bound_test_{index}));\n"
                      for index in range(extra))
    end = text.rindex("endmodule")
    over_path = work / "over_bound.v"
    over_path.write_text(text[:end] + buffers + text[end:])
    failed |= expect_failure(f"over-bound ({figure} + {extra})", over_path, libs, ["--max"],
                             f"pass the bound of {bound}")
    return failed


if __name__ == "__main__":
    sys.exit(main())
