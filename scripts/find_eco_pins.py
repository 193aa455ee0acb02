#!/usr/bin/env python3
# =============================================================================
# find_eco_pins.py : cut selects and pins for stepping D's patch
# =============================================================================

"""Finds, in a routed netlist of rrp, the nets of the narrowing unit that
carry the low and high cut selects, and every pin outside their comparators
that reads fetch_z_lo, fetch_z_hi or a comparator net that depends on them.
It then simulates the unit's result logic with the cut selects cleared and
those pins fed as for z_lo = 0 and z_hi = 1023, and compares the result
register inputs with the netlist fed z_lo = 0 and z_hi = 1023 outright, for
random pairs of which a third have z_lo above z_hi. Exits 1 on any
difference, on a cut select that is not found or found twice, and on a cell
without a Liberty function."""

import argparse
import random
import re
import sys

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
FIELDS = {"fetch_z_lo": 10, "fetch_z_hi": 10, "fetch_low_bin": 7,
          "fetch_high_bin": 7, "fetch_exists": 1}
SEQUENTIAL = ("__df", "__sdf", "__dlx", "__dlclkp", "__sdlclkp", "__edf",
              "sky130_sram")
SCAN_PINS = ("SCD", "SCE")


def read_functions(liberty):
    text = open(liberty).read()
    functions = {}
    for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
        cell = re.match(r'\s*"?(\w+)"?\s*\)', chunk).group(1)
        outputs = {}
        pins = list(re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', chunk))
        for index, pin in enumerate(pins):
            end = pins[index + 1].start() if index + 1 < len(pins) else len(chunk)
            body = chunk[pin.end():end]
            function = re.search(r'\bfunction\s*:\s*"([^"]+)"', body)
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)', body)
            if function and direction and direction.group(1) == "output":
                outputs[pin.group(1)] = python_expression(function.group(1))
        functions[cell] = outputs
    return functions


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1&", text)
    return text


def read_netlist(path, functions):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\n\s*(sky130_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = {pin.group(1): pin.group(2).strip()
                for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)}
        cells[name] = (master, pins)
    if not cells:
        raise SystemExit(f"{path}: no cell instances read")
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        outputs = functions.get(master, {})
        for pin, net in pins.items():
            if pin in outputs or (is_sequential(master) and pin in ("Q", "Q_N")):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, drivers, loads


def is_sequential(master):
    return any(part in master for part in SEQUENTIAL)


def field_net(field, bit):
    return f"\\u_narrow.{field}" + ("" if FIELDS[field] == 1 else f"[{bit}]")


class Unit:
    """Bit-parallel simulation of the cone of the result register inputs."""

    def __init__(self, cells, drivers, functions):
        self.cells = cells
        self.drivers = drivers
        self.functions = functions
        self.others = {}

    def inputs_of(self, net):
        name, pin = self.drivers[net]
        master, pins = self.cells[name]
        if master not in self.functions or pin not in self.functions[master]:
            raise SystemExit(f"{master} ({name}) has no Liberty function for {pin}")
        expression = self.functions[master][pin]
        return name, expression, {symbol: pins[symbol] for symbol in
                                  set(re.findall(r"[A-Za-z_]\w*", expression))}

    def run(self, values, rng, cleared=(), fed=None, no_z=0):
        value = {"1'b0": 0, "1'b1": MASK, **values}

        def evaluate(net):
            if net in value:
                return value[net]
            driver = self.drivers.get(net)
            if driver is None or is_sequential(self.cells[driver[0]][0]):
                if net not in self.others:
                    self.others[net] = rng.getrandbits(PATTERNS)
                value[net] = self.others[net]
                return value[net]
            name, expression, symbols = self.inputs_of(net)
            env = {}
            for symbol, source in symbols.items():
                if fed is not None and (name, symbol) in fed:
                    env[symbol] = fed[(name, symbol)]
                else:
                    env[symbol] = evaluate(source)
            result = eval(expression, {}, env) & MASK
            if net in cleared:
                result &= ~no_z & MASK
            value[net] = result
            return result

        return value, evaluate


def fan_in(unit, net):
    """Nets of the combinational cone of net, down to register outputs."""
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = unit.drivers.get(current)
        if driver is None or is_sequential(unit.cells[driver[0]][0]):
            continue
        _, _, symbols = unit.inputs_of(current)
        stack.extend(symbols.values())
    return seen


def pack(numbers, bit):
    word = 0
    for index, number in enumerate(numbers):
        if number >> bit & 1:
            word |= 1 << index
    return word


def random_fields(rng):
    fields = {name: [rng.randrange(1 << width) for _ in range(PATTERNS)]
              for name, width in FIELDS.items()}
    # Half the pairs with ends near their window, and a third without z
    for index in range(PATTERNS // 2):
        low = 8 * fields["fetch_low_bin"][index]
        high = 8 * fields["fetch_high_bin"][index] + 7
        fields["fetch_z_lo"][index] = max(0, min(1023, low + rng.randrange(-20, 20)))
        fields["fetch_z_hi"][index] = max(0, min(1023, high + rng.randrange(-20, 20)))
    for index in range(0, PATTERNS, 3):
        low, high = sorted((fields["fetch_z_lo"][index], fields["fetch_z_hi"][index]))
        if low != high:
            fields["fetch_z_lo"][index], fields["fetch_z_hi"][index] = high, low
    return fields


def net_values(fields):
    values = {}
    for name, width in FIELDS.items():
        for bit in range(width):
            values[field_net(name, bit)] = pack(fields[name], bit)
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--needed", action="store_true",
                        help="drop fed pins that the cleared selects make redundant")
    parser.add_argument("--leave-out", default="",
                        help="CELL/PIN to leave unfed, which must make the check fail")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    cells, drivers, loads = read_netlist(args.netlist, functions)
    unit = Unit(cells, drivers, functions)
    results = sorted((name, pins["D"]) for name, (master, pins) in cells.items()
                     if name.startswith("\\u_narrow.result_data"))
    if len(results) != 64:
        raise SystemExit(f"{len(results)} result register bits found, not 64")

    # Cut selects, as the nets equal to the RTL's low_cut and high_cut
    rng = random.Random(1)
    fields = random_fields(rng)
    values, evaluate = unit.run(net_values(fields), rng)
    for _, data in results:
        evaluate(data)
    low_cut = pack([int(z > 8 * b) for z, b in zip(fields["fetch_z_lo"], fields["fetch_low_bin"])], 0)
    high_cut = pack([int(z < 8 * b + 7) for z, b in zip(fields["fetch_z_hi"], fields["fetch_high_bin"])], 0)
    selects = {}
    for label, reference in (("low_cut", low_cut), ("high_cut", high_cut)):
        equal = [net for net, word in values.items() if word == reference and net in drivers]
        # The select is the first of them, which lies in the cone of each
        roots = [net for net in equal if all(net in fan_in(unit, other) for other in equal)]
        if len(roots) != 1:
            raise SystemExit(f"{label}: {len(equal)} equal nets, {len(roots)} hold the others")
        selects[label] = roots[0]
        print(f"{label:9s} {roots[0]} driven by {drivers[roots[0]][0]}")

    # Pins outside the comparators that read z or a comparator net on z
    z_nets = {field_net(name, bit) for name in ("fetch_z_lo", "fetch_z_hi") for bit in range(10)}
    comparator_nets = set()
    for net in selects.values():
        comparator_nets |= fan_in(unit, net)
    comparator_cells = {drivers[net][0] for net in comparator_nets
                        if net in drivers and not is_sequential(cells[drivers[net][0]][0])}
    on_z = {}

    def depends_on_z(net):
        if net not in on_z:
            driver = drivers.get(net)
            if net in z_nets:
                on_z[net] = True
            elif driver is None or is_sequential(cells[driver[0]][0]):
                on_z[net] = False
            else:
                on_z[net] = any(depends_on_z(source) for source in unit.inputs_of(net)[2].values())
        return on_z[net]

    def scan_only(name):
        net = next(net for pin, net in cells[name][1].items() if (name, pin) == drivers.get(net))
        return all(pin in SCAN_PINS for _, pin in loads.get(net, []))

    fed_pins = []
    for net in sorted(comparator_nets | z_nets):
        if net in selects.values() or not depends_on_z(net):
            continue
        for name, pin in loads.get(net, []):
            master = cells[name][0]
            if name in comparator_cells or is_sequential(master) or scan_only(name):
                continue
            fed_pins.append((name, pin, net))
    if args.leave_out:
        kept = [entry for entry in fed_pins if f"{entry[0]}/{entry[1]}" != args.leave_out]
        if len(kept) != len(fed_pins) - 1:
            raise SystemExit(f"{args.leave_out} is not among the fed pins")
        fed_pins = kept
    for name, pin, net in fed_pins:
        print(f"fed       {name}/{pin} from {net}")

    # Cleared selects and fed pins against z_lo = 0 and z_hi = 1023
    runs = []
    for seed in range(1, args.seeds + 1):
        rng = random.Random(seed)
        fields = random_fields(rng)
        without = [int(low > high) for low, high in zip(fields["fetch_z_lo"], fields["fetch_z_hi"])]
        substituted = dict(fields)
        substituted["fetch_z_lo"] = [0 if flag else z for flag, z in zip(without, fields["fetch_z_lo"])]
        substituted["fetch_z_hi"] = [1023 if flag else z for flag, z in zip(without, fields["fetch_z_hi"])]
        reference, evaluate = unit.run(net_values(substituted), rng)
        for _, data in results:
            evaluate(data)
        for _, _, net in fed_pins:
            evaluate(net)
        original, evaluate = unit.run(net_values(fields), rng)
        changed = [name for name, data in results if evaluate(data) != reference[data]]
        runs.append((seed, fields, without, reference, changed, rng))

    def differences(pins, report=False):
        total = 0
        for seed, fields, without, reference, changed, rng in runs:
            fed = {(name, pin): reference[net] for name, pin, net in pins}
            _, evaluate = unit.run(net_values(fields), rng, set(selects.values()), fed, pack(without, 0))
            differ = [name for name, data in results if evaluate(data) != reference[data]]
            if report:
                print(f"seed {seed}: {sum(without)} pairs without z, {len(changed)} result bits change, "
                      f"{len(differ)} differ after the patch")
            total += len(differ)
            if not changed:
                if report:
                    print("the change shows in no result bit, so the comparison proves nothing")
                total += 1
        return total

    # Pins whose data input a cleared select already masks need no feed.
    # Each is left out in turn while the result stays exact.
    if args.needed:
        for entry in list(fed_pins):
            trial = [other for other in fed_pins if other != entry]
            if differences(trial) == 0:
                fed_pins = trial
        for name, pin, net in fed_pins:
            print(f"needed    {name}/{pin} from {net}")
    return 1 if differences(fed_pins, report=True) else 0


if __name__ == "__main__":
    sys.exit(main())
