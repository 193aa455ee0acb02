#!/usr/bin/env python3
# ==============================================================================
# eco_timing.py : setup and hold of an ECO round before and after
# ==============================================================================

import argparse
import re
import sys

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
LIMITS = ("slew", "capacitance", "fanout")
ROW = re.compile(r"^(\d+\.\d+)\s+(\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s*$")


def slack_row(report, period):
    """Worst and total setup and hold slack of one clock report at a period."""
    with open(report) as handle:
        lines = handle.read().splitlines()
    try:
        start = lines.index(next(line for line in lines if line.startswith("stepping period")))
    except StopIteration:
        raise SystemExit(f"{report}: no slack table")
    rows = {}
    for line in lines[start + 1:]:
        if not line.strip():
            break
        match = ROW.match(line)
        if not match:
            raise SystemExit(f"{report}: unparsed slack line: {line}")
        rows[float(match.group(1))] = [float(value) for value in match.groups()[2:]]
    if period not in rows:
        raise SystemExit(f"{report}: no slack at {period} ns")
    return rows[period]


def electrical(report):
    """Pins over the slew, capacitance and fanout limits in one clock report."""
    with open(report) as handle:
        text = handle.read()
    counts = []
    for kind in LIMITS:
        found = re.findall(rf"^{kind}_violations\s+(\d+)\s*$", text, re.MULTILINE)
        if len(found) != 1:
            raise SystemExit(f"{report}: {len(found)} lines of {kind} violations, not one")
        counts.append(int(found[0]))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--other-period", type=float, help="period of a second clock, slow functional setup only")
    parser.add_argument("--before", required=True, help="clock report prefix of the start")
    parser.add_argument("--after", required=True, help="clock report prefix of the round")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = [f"period {args.period:.2f} ns, one session for each corner and mode, each on its own extraction",
             f"before {args.before}", f"after  {args.after}", "",
             f"{'corner':<7}{'mode':<7}{'wns_before':>11}{'wns_after':>11}{'tns_before':>11}{'tns_after':>11}"
             f"{'whs_before':>11}{'whs_after':>11}{'ths_before':>11}{'ths_after':>11}"]
    for corner in CORNERS:
        for mode in MODES:
            before = slack_row(f"{args.before}_{corner}_{mode}.rpt", args.period)
            after = slack_row(f"{args.after}_{corner}_{mode}.rpt", args.period)
            values = [value for pair in zip(before, after) for value in pair]
            lines.append(f"{corner:<7}{mode:<7}" + "".join(f"{value:>11.3f}" for value in values))
    if args.other_period is not None:
        before = slack_row(f"{args.before}_slow_func.rpt", args.other_period)
        after = slack_row(f"{args.after}_slow_func.rpt", args.other_period)
        lines += ["", f"slow func setup at {args.other_period:.2f} ns: wns {before[0]:.3f} before, {after[0]:.3f} after, "
                      f"tns {before[1]:.3f} before, {after[1]:.3f} after"]
    lines += ["", "pins over the slew, capacitance and fanout limits, before and after", "",
              f"{'corner':<7}{'mode':<7}" + "".join(f"{kind + '_' + when:>20}" for kind in LIMITS
                                                    for when in ("before", "after"))]
    for corner in CORNERS:
        for mode in MODES:
            before = electrical(f"{args.before}_{corner}_{mode}.rpt")
            after = electrical(f"{args.after}_{corner}_{mode}.rpt")
            values = [value for pair in zip(before, after) for value in pair]
            lines.append(f"{corner:<7}{mode:<7}" + "".join(f"{value:>20d}" for value in values))
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
