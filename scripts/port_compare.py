#!/usr/bin/env python3
"""Compares the beats that the port monitor printed in two netlist runs of the same testbench run."""
import sys


def read_run(path):
    beats = []
    passed = False
    for line in open(path):
        if line.startswith("PORT "):
            beats.append(line.split()[1:])
        elif line.strip() == "BENCH PASS":
            passed = True
    return beats, passed


def main():
    paths = sys.argv[1:3]
    (first, first_passed), (second, second_passed) = (read_run(path) for path in paths)
    failed = False
    for path, passed in zip(paths, (first_passed, second_passed)):
        if not passed:
            print(f"{path}: the testbench did not pass")
            failed = True
    for name in sorted({beat[0] for beat in first + second}):
        ours = [beat[1:] for beat in first if beat[0] == name]
        theirs = [beat[1:] for beat in second if beat[0] == name]
        mismatch = next((index for index, pair in enumerate(zip(ours, theirs)) if pair[0] != pair[1]), None)
        if mismatch is None and len(ours) != len(theirs):
            mismatch = min(len(ours), len(theirs))
        last = ours[-1][0] if ours else "-"
        if mismatch is None:
            print(f"{name}: {len(ours)} beats, identical, last in cycle {last}")
        else:
            failed = True
            print(f"{name}: {len(ours)} and {len(theirs)} beats, first difference at beat {mismatch}")
            for path, beats in zip(paths, (ours, theirs)):
                print(f"  {path}: {' '.join(beats[mismatch]) if mismatch < len(beats) else 'no beat'}")
    if not first:
        print("no beats printed")
        failed = True
    print("streams differ" if failed else "streams identical")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
