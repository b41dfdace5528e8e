#!/usr/bin/env python3
# usage: bench_ref_word.py CASES_DIR OUT_DIR --data NAME --word N

import argparse
import shutil
import sys
from pathlib import Path


# Every vector file is copied, and one word of one reference buffer is
# replaced by its complement, so that only the cases on that data can miss.
def main():
    parser = argparse.ArgumentParser(description="Copy the trainer bench's vectors with one reference word changed.")
    parser.add_argument("cases_dir")
    parser.add_argument("out_dir")
    parser.add_argument("--data", required=True, help="data set of the reference buffer, such as frac")
    parser.add_argument("--word", type=int, required=True, help="index of the word among the data lines")
    arguments = parser.parse_args()

    source = Path(arguments.cases_dir)
    target = Path(arguments.out_dir)
    vectors = sorted(source.glob("lms_*.hex"))
    if not vectors:
        sys.exit(f"bench_ref_word: no vector files in {source}")
    target.mkdir(parents=True, exist_ok=True)
    for path in vectors:
        shutil.copyfile(path, target / path.name)

    name = f"lms_{arguments.data}_ref.hex"
    if not (source / name).is_file():
        sys.exit(f"bench_ref_word: no reference file {source / name}")
    lines = (source / name).read_text().splitlines()
    data_lines = [index for index, line in enumerate(lines) if line.strip() and not line.lstrip().startswith(("//", "@"))]
    if not 0 <= arguments.word < len(data_lines):
        sys.exit(f"bench_ref_word: {name} has {len(data_lines)} words, no word {arguments.word}")

    position = data_lines[arguments.word]
    old = lines[position].strip()
    new = format(~int(old, 16) & ((1 << 4 * len(old)) - 1), f"0{len(old)}x")
    lines[position] = new
    (target / name).write_text("\n".join(lines) + "\n")
    print(f"bench_ref_word: word {arguments.word} of {target / name} is {new}, was {old}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
