#!/usr/bin/env python3
# ==============================================================================
# sram_duty.py : enabled clock edges of each SRAM port
# ==============================================================================

import argparse
import sys

# SRAM wrappers under the design, in the order of the tables
WRAPPERS = [
    "g_lane[0].u_fill.u_sram",
    "g_lane[1].u_fill.u_sram",
    "g_lane[2].u_fill.u_sram",
    "g_lane[3].u_fill.u_sram",
    "u_aligner.u_sram_low",
    "u_aligner.u_sram_high",
    "u_objects.u_table",
]


class DutyError(Exception):
    pass


# ------------------------------------------------------------------------------
# Waveform
# ------------------------------------------------------------------------------

def read_header(wave):
    """Map each full signal name to its identifier code."""
    codes = {}
    scopes = []
    for line in wave:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            codes[".".join(scopes + [words[4]])] = words[3]
        elif words[0] == "$enddefinitions":
            return codes
    raise DutyError("the waveform ends inside its header")


def value_changes(wave):
    """Yield (time, {code: value}) for each time step of the waveform."""
    time = None
    changes = {}
    for line in wave:
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        if line[0] == "#":
            if time is not None:
                yield time, changes
            time = int(line[1:])
            changes = {}
        elif line[0] in "01xXzZ":
            changes[line[1:]] = line[0].lower()
        elif line[0] in "bB":
            bits, code = line[1:].split()
            changes[code] = bits.lower()
        elif line[0] in "rR":
            continue
        else:
            raise DutyError(f"unparsed waveform line: {line}")
    if time is not None:
        yield time, changes


def level(value, name, time):
    if value not in ("0", "1"):
        raise DutyError(f"{name} is {value} at {time} ps")
    return value == "1"


# ------------------------------------------------------------------------------
# Edge count
# ------------------------------------------------------------------------------

def count(wave_file, scope, clock, counter, first, last):
    with open(wave_file) as wave:
        codes = read_header(wave)

        def code_of(name):
            full = f"{scope}.{name}"
            if full not in codes:
                raise DutyError(f"signal {full} is not in {wave_file}")
            return codes[full]

        clock_code = code_of(clock)
        counter_code = code_of(counter)
        ports = []
        for wrapper in WRAPPERS:
            for port in (0, 1):
                ports.append({
                    "name": f"{wrapper}.u_macro p{port}",
                    "csb": code_of(f"dut.{wrapper}.u_macro.csb{port}"),
                    "enable": code_of(f"dut.{wrapper}.p{port}_enable"),
                    "pin": code_of(f"dut.{wrapper}.u_macro.clk{port}"),
                    "enabled": [0, 0],
                    "clocked": [0, 0],
                })

        values = {}
        edges = 0
        edge_times = {}
        for time, changes in value_changes(wave):
            # Values at an edge are those held before its time step, since
            # registers change in the same step as the clock.
            clock_rose = (values.get(clock_code) == "0" and changes.get(clock_code) == "1")
            if clock_rose:
                index = edges
                edges += 1
                edge_times[index] = time
                inside = first <= index < last
                for port in ports:
                    enabled = not level(values.get(port["csb"]), port["name"] + " csb", time)
                    if enabled != level(values.get(port["enable"]), port["name"] + " enable", time):
                        raise DutyError(f"{port['name']}: csb and the wrapper's enable disagree "
                                        f"at edge {index} ({time} ps)")
                    port["enabled"][0] += enabled
                    port["enabled"][1] += enabled and inside
            for port in ports:
                if values.get(port["pin"]) == "0" and changes.get(port["pin"]) == "1":
                    index = edges - 1
                    if not clock_rose:
                        raise DutyError(f"{port['name']}: clock pin rises at {time} ps, "
                                        f"off the edges of {clock}")
                    port["clocked"][0] += 1
                    port["clocked"][1] += first <= index < last
            values.update(changes)
            if clock_rose:
                seen = int(values[counter_code], 2)
                if seen != edges - 1:
                    raise DutyError(f"{counter} is {seen} after edge {edges - 1} ({time} ps)")

    if edges == 0:
        raise DutyError(f"{clock} never rises in {wave_file}")
    if not 0 <= first < last <= edges:
        raise DutyError(f"edge window {first} to {last} lies outside the run, "
                        f"whose edges are 0 to {edges - 1}")
    return edges, edge_times, ports


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def percent(part, whole):
    return f"{100.0 * part / whole:5.1f} %"


def table(wave_file, edges, edge_times, ports, first, last):
    window = last - first
    # the edge after the run's last one, for the time of a window end
    period = edge_times[1] - edge_times[0] if edges > 1 else 0
    end_time = edge_times.get(last, edge_times[edges - 1] + period)
    lines = [
        f"Waveform {wave_file}",
        f"Whole run: edges 0 to {edges - 1} ({edges} edges), edge 0 at {edge_times[0] / 1000:.3f} ns",
        f"Sustained: edges {first} to {last - 1} ({window} edges), from {edge_times[first] / 1000:.3f} ns "
        f"to {end_time / 1000:.3f} ns",
        "",
        f"{'Port':<36} {'Enabled, whole':>16} {'Enabled, sustained':>20} {'Clocked, whole':>15} "
        f"{'Clocked, sustained':>19}",
    ]
    for port in ports:
        whole, inside = port["enabled"]
        clocked_whole, clocked_inside = port["clocked"]
        lines.append(f"{port['name']:<36} {whole:6d}  {percent(whole, edges)} "
                     f"{inside:8d}  {percent(inside, window)} "
                     f"{clocked_whole:7d}  {percent(clocked_whole, edges)} "
                     f"{clocked_inside:8d}  {percent(clocked_inside, window)}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Counts the clock edges on which each SRAM port is enabled.")
    parser.add_argument("wave", help="VCD of the workload run")
    parser.add_argument("--scope", default="sram_duty_tb.u_bench", help="testbench scope")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--counter", default="edge_done", help="the testbench's edge counter")
    parser.add_argument("--window", nargs=2, type=int, default=[866, 2306], metavar=("FIRST", "END"),
                        help="sustained edges, FIRST up to but not including END")
    parser.add_argument("--window-ns", nargs=2, type=float, metavar=("FROM", "TO"),
                        help="the power window, which must fall on the edges FIRST and END")
    parser.add_argument("--out", help="table file")
    args = parser.parse_args()

    first, last = args.window
    try:
        edges, edge_times, ports = count(args.wave, args.scope, args.clock, args.counter, first, last)
        if args.window_ns:
            period = edge_times[1] - edge_times[0]
            expected = (edge_times[first], edge_times.get(last, edge_times[edges - 1] + period))
            given = tuple(round(time * 1000) for time in args.window_ns)
            if given != expected:
                raise DutyError(f"power window {args.window_ns[0]} to {args.window_ns[1]} ns is not "
                                f"edges {first} to {last}, at {expected[0] / 1000} and {expected[1] / 1000} ns")
    except (DutyError, OSError, ValueError) as error:
        print(f"sram_duty: FAIL, {error}", file=sys.stderr)
        return 1

    text = table(args.wave, edges, edge_times, ports, first, last)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
