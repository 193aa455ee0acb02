#!/usr/bin/env python3
# ==============================================================================
# count_changed_words.py : expected words that differ between two case sets
# ==============================================================================

import argparse
import os
import sys

# Field kinds of each record: d decimal, b a 0 or 1 flag, hN N hexadecimal
# digits. Hexadecimal fields are held to their width, so that a line cut
# short in its last field does not pass as a smaller value.
RECORDS = {
    "T": ("d", "b"),
    "M": ("b",),
    "R": ("d", "d", "d"),
    "A": ("d", "h3"),
    "W": ("d", "h1", "b", "b", "h24"),
    "O": ("d", "b", "b", "b", "h10"),
    "X": ("d", "d", "b", "b", "h3", "h8", "h1", "d", "d", "d"),
    "S": ("d", "d", "d", "b", "h8", "h8"),
    "Q": ("d", "b", "b", "h16"),
    "E": (),
}


class CaseError(Exception):
    pass


def parse_field(kind, text):
    if kind.startswith("h"):
        if len(text) != int(kind[1:]):
            raise ValueError(f"field {text} is not {kind[1:]} hexadecimal "
                             "digits")
        return int(text, 16)
    if not text.isdigit():
        raise ValueError(f"field {text} is not a decimal number")
    value = int(text)
    if kind == "b" and value not in (0, 1):
        raise ValueError(f"flag {text} is not 0 or 1")
    return value


def read_case(path):
    """Expected request words by edge, and response rows by transfer."""
    words = {}
    rows = {}
    seen = {}
    transfer = None
    rows_left = 0
    ended = False
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        raise CaseError(f"{path}: last line has no line end")
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if line.startswith("#") and number == 1:
            continue
        if ended:
            raise CaseError(f"{where}: text after the E line")
        tag, *fields = line.split()
        if tag not in RECORDS:
            raise CaseError(f"{where}: unknown record {line!r}")
        kinds = RECORDS[tag]
        if len(fields) != len(kinds):
            raise CaseError(f"{where}: {tag} line needs {len(kinds)} fields, "
                            f"has {len(fields)}: {line!r}")
        try:
            values = [parse_field(k, f) for k, f in zip(kinds, fields)]
        except ValueError as error:
            raise CaseError(f"{where}: {error}: {line!r}") from None
        if tag == "S":
            if rows_left == 0:
                raise CaseError(f"{where}: S line without its X line")
            rows[transfer].append(tuple(values))
            rows_left -= 1
            continue
        if rows_left:
            raise CaseError(f"{where}: {rows_left} S lines missing before "
                            f"{line!r}")
        if tag == "X":
            # a transfer is named by its direction, its address and how many
            # of the same went before it, so that added transfers leave the
            # others matched
            write, address = values[2], values[4]
            count = seen.get((write, address), 0)
            seen[(write, address)] = count + 1
            transfer = (write, address, count)
            rows[transfer] = []
            rows_left = values[9]
        elif tag == "Q":
            edge = values[0]
            if edge in words:
                raise CaseError(f"{where}: second Q line at edge {edge}")
            words[edge] = tuple(values[1:])
        elif tag == "E":
            ended = True
    if not ended:
        raise CaseError(f"{path}: no E line, the file is cut off")
    return words, {(transfer, index): row
                   for transfer, listed in rows.items()
                   for index, row in enumerate(listed)}


def compare(old, new):
    changed = sum(1 for key in old if key in new and old[key] != new[key])
    added = sum(1 for key in new if key not in old)
    removed = sum(1 for key in old if key not in new)
    return changed, added, removed


def run_names(folder):
    if not os.path.isdir(folder):
        raise CaseError(f"{folder}: no such folder")
    names = {name[:-4] for name in os.listdir(folder) if name.endswith(".txt")}
    if not names:
        raise CaseError(f"{folder}: no case files")
    return names


def main():
    parser = argparse.ArgumentParser(
        description="Count expected request words (Q) and response rows (S) "
                    "that change between two case folders.")
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()

    try:
        old_names = run_names(args.old)
        new_names = run_names(args.new)
        for name in sorted(old_names ^ new_names):
            folder = args.old if name in old_names else args.new
            raise CaseError(f"run {name} is only in {folder}")
        table = []
        for name in sorted(old_names):
            old_words, old_rows = read_case(os.path.join(args.old,
                                                         name + ".txt"))
            new_words, new_rows = read_case(os.path.join(args.new,
                                                         name + ".txt"))
            table.append((name, len(old_words), len(new_words),
                          *compare(old_words, new_words),
                          *compare(old_rows, new_rows)))
    except (CaseError, OSError) as error:
        print(f"count_changed_words: {error}", file=sys.stderr)
        return 1

    # Report
    heading = ("run", "Q old", "Q new", "Q changed", "Q added", "Q removed",
               "S changed", "S added", "S removed")
    total = ["total"] + [sum(row[i] for row in table)
                         for i in range(1, len(heading))]
    width = max(len(row[0]) for row in table + [heading, total])
    line = f"{{:<{width}}}" + "".join(f"  {{:>{len(h)}}}"
                                      for h in heading[1:])
    print(line.format(*heading))
    for row in table:
        print(line.format(*row))
    print(line.format(*total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
