#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

COMPARE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "compare_pins.py")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case_list")
    parser.add_argument("--cases", required=True, help="folder of the case files")
    parser.add_argument("--b0", required=True, help="B0's placed DEF, which stands for @B0")
    options = parser.parse_args()

    passed = failed = 0
    for line in open(options.case_list):
        if not line.strip() or line.startswith("#"):
            continue
        name, expect, a0, b0, pattern = line.split(None, 4)
        paths = [options.b0 if path == "@B0" else os.path.join(options.cases, path) for path in (a0, b0)]
        run = subprocess.run([sys.executable, COMPARE, "--pair", name, *paths],
                             capture_output=True, text=True, timeout=600)
        output = run.stdout + run.stderr
        found = re.search(pattern.strip(), output, re.M)
        good_exit = (run.returncode == 0) if expect == "pass" else (run.returncode == 1)
        if good_exit and found:
            passed += 1
            print(f"case {name}: exit {run.returncode} as expected: {found.group(0).strip()}")
        else:
            failed += 1
            print(f"case {name}: FAILED, exit {run.returncode}, expected {expect}, "
                  f"line {'found' if found else 'not found'}: {pattern.strip()}")
            print("".join(f"    {text}\n" for text in output.splitlines()[-8:]), end="")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
