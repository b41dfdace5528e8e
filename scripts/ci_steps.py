import subprocess
import sys
import time


def main(steps):
    passed = []
    failed = []
    for step in steps:
        start = time.time()
        print(f"ci: {step} ...", flush=True)
        # A step of the derivative is written goal@design.
        goal, _, design = step.partition("@")
        status = subprocess.call(["make", "--no-print-directory", goal] + ([f"DESIGN={design}"] if design else []))
        seconds = time.time() - start
        if status == 0:
            passed.append(step)
            print(f"ci: {step} passed in {seconds:.0f} s", flush=True)
        else:
            failed.append(step)
            print(f"ci: {step} FAILED (exit {status}) after {seconds:.0f} s", flush=True)
    for step in failed:
        print(f"ci: failed step {step}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print("ci: no steps given")
        sys.exit(2)
    sys.exit(main(sys.argv[1:]))
