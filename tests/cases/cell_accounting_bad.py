#!/usr/bin/env python3
# usage: cell_accounting_bad.py NETLIST WORK_DIR [--def DEF] --lib LIB ...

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
    arguments = sys.argv[1:]
    def_file = None
    if "--def" in arguments:
        position = arguments.index("--def")
        def_file = Path(arguments[position + 1])
        del arguments[position:position + 2]
    if len(arguments) < 3:
        raise SystemExit("usage: cell_accounting_bad.py NETLIST WORK_DIR [--def DEF] --lib LIB ...")
    netlist, work, libs = Path(arguments[0]), Path(arguments[1]), arguments[2:]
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
    if def_file is not None:
        failed |= spare_cases(netlist, def_file, work, libs)
    return failed


# SPARE CELLS
# A copy of the DEF without its NETS section must be refused, and a copy
# with one more net on a spare inverter's output must count that inverter
# as used.
def spare_cases(netlist, def_file, work, libs):
    text = def_file.read_text()
    match = re.search(r"^NETS (\d+) ;$.*?^END NETS$\n", text, re.S | re.M)
    inverter = re.search(r"^\s*- (spare_\d+_\d+)_inv sg13g2_inv_2 ", text, re.M)
    if match is None or inverter is None:
        raise SystemExit(f"cell_accounting_bad: no NETS section or no spare inverter in {def_file}")
    cluster = inverter.group(1)

    cut_path = work / "no_nets.def"
    cut_path.write_text(text[:match.start()] + text[match.end():])
    failed = expect_failure("DEF without nets", netlist, libs, ["--def", str(cut_path)], "no NETS section")

    net = f"NETS {int(match.group(1)) + 1} ;\n    - spare_used_test ( {cluster}_inv Y ) + USE SIGNAL ;\n"
    used_path = work / "used_inverter.def"
    used_path.write_text(text[:match.start()] + net + text[match.start():].split("\n", 1)[1])
    code, output = run(netlist, libs, "--def", str(used_path))
    row = re.search(rf"^\s+{cluster}\s+inv\s.*$", output, re.M)
    total = re.search(r"^spares: .* 1 used, (\d+) left$", output, re.M)
    if code == 0 and row and total:
        print(row.group(0))
        print(total.group(0))
        print(f"cell accounting: the inverter of {cluster} on a net was counted as used")
    else:
        print(output[-2000:])
        print(f"cell accounting: the inverter of {cluster} on a net was not counted as used (exit code {code})")
        failed = 1
    return failed


if __name__ == "__main__":
    sys.exit(main())
