#!/usr/bin/env python3
# ==============================================================================
# compare_abstracts.py : two LEF abstracts alike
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


# A drop-in layout has wiring of its own behind each pin, so its antenna
# figures differ from the first abstract's, while every other line and the
# pin order must stay.
def without_antenna(named):
    return {name: [line for line in lines if not line.strip().startswith("ANTENNA")] for name, lines in named.items()}


def main():
    arguments = sys.argv[1:]
    drop_in = arguments[:1] == ["--drop-in"]
    if drop_in:
        arguments = arguments[1:]
    if len(arguments) != 2:
        sys.exit("usage: compare_abstracts.py [--drop-in] FIRST.lef SECOND.lef")
    first_header, first = blocks(arguments[0])
    second_header, second = blocks(arguments[1])
    faults = []
    if drop_in:
        first = without_antenna(first)
        second = without_antenna(second)
        if [name for name in first if name in second] != [name for name in second if name in first]:
            faults.append("the pins come in another order")
    if first_header != second_header:
        faults.append("the lines outside pins and obstructions differ")
    for name in sorted(set(first) | set(second)):
        if name not in first or name not in second:
            faults.append(f"{name} only in {arguments[0] if name in first else arguments[1]}")
        elif first[name] != second[name]:
            faults.append(f"{name} differs")
    pins = sum(name.startswith("PIN ") for name in first)
    if faults:
        for fault in faults[:20]:
            print(f"DIFFERS {fault}")
        print(f"abstracts: {len(faults)} differences")
        sys.exit(1)
    if drop_in:
        print(f"abstracts: alike, {pins} pins in the same order and the obstruction, antenna figures aside")
    else:
        print(f"abstracts: alike, {pins} pins and the obstruction, in any order")


if __name__ == "__main__":
    main()
