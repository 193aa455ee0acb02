#!/usr/bin/env python3
# ==============================================================================
# compare_abstracts.py : two LEF abstracts alike up to pin order
# ==============================================================================

import sys


def blocks(path):
    # Header lines, then one block a pin and the obstruction, keyed by name.
    with open(path) as stream:
        lines = stream.read().splitlines()
    header = []
    named = {}
    current = None
    for line in lines:
        words = line.split()
        if line.startswith("  PIN ") or line.startswith("  OBS"):
            current = line.strip()
            if current in named:
                sys.exit(f"{path}: {current} twice")
            named[current] = []
        elif current is not None and line.startswith("  END ") and words[1:] == current.split()[1:2]:
            named[current].append(line)
            current = None
            continue
        elif current is not None and line.startswith("  END") and current == "OBS":
            named[current].append(line)
            current = None
            continue
        if current is None:
            header.append(line)
        else:
            named[current].append(line)
    if current is not None:
        sys.exit(f"{path}: {current} has no END")
    if not any(name.startswith("PIN ") for name in named):
        sys.exit(f"{path}: no pin")
    return header, named


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_abstracts.py FIRST.lef SECOND.lef")
    first_header, first = blocks(sys.argv[1])
    second_header, second = blocks(sys.argv[2])
    faults = []
    if first_header != second_header:
        faults.append("the lines outside pins and obstructions differ")
    for name in sorted(set(first) | set(second)):
        if name not in first or name not in second:
            faults.append(f"{name} only in {sys.argv[1] if name in first else sys.argv[2]}")
        elif first[name] != second[name]:
            faults.append(f"{name} differs")
    pins = sum(name.startswith("PIN ") for name in first)
    if faults:
        for fault in faults[:20]:
            print(f"DIFFERS {fault}")
        print(f"abstracts: {len(faults)} differences")
        sys.exit(1)
    print(f"abstracts: alike, {pins} pins and the obstruction, in any order")


if __name__ == "__main__":
    main()
