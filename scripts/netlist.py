# ==============================================================================
# netlist.py : flat gate netlist, cell functions and cone evaluation
# ==============================================================================

import re

IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(sky130_\w+|\w+)\s+" + IDENTIFIER + r"\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+" + IDENTIFIER + r"\s*=\s*" + IDENTIFIER + r"\s*;", re.M)

SEQUENTIAL = re.compile(r"__(s?df|s?edf|dl|dfr|dfs|sdfr|sdfs|sdfx|dfx|dfbb|dlx|dlr|dlclkp|sdlclkp|sram)")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");") + 2:] if "module" in text else text
        self.cells = {}
        self.sinks = {}
        self.driver = {}
        self.aliases = {}
        for match in INSTANCE.finditer(body):
            master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                if net:
                    connections[pin] = clean(net)
            self.cells[name] = (master, connections)
        for match in ASSIGN.finditer(body):
            self.aliases[clean(match.group(1))] = clean(match.group(2))

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def index(self, library):
        self.sinks = {}
        self.driver = {}
        for name, (master, connections) in self.cells.items():
            outputs = library.outputs(master)
            for pin, net in connections.items():
                net = self.resolve(net)
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))


# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------

CELL = re.compile(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{")
PIN = re.compile(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
DIRECTION = re.compile(r"direction\s*:\s*\"?(\w+)\"?\s*;")
FUNCTION = re.compile(r"\bfunction\s*:\s*\"([^\"]*)\"\s*;")


class Library:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.functions = {}
        self.directions = {}
        self.capacitances = {}
        self.output_bodies = {}
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        for number, (start, name) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = [(match.start(), match.group(1)) for match in PIN.finditer(body)]
            functions = {}
            directions = {}
            for pin_number, (pin_start, pin) in enumerate(pins):
                pin_end = pins[pin_number + 1][0] if pin_number + 1 < len(pins) else len(body)
                pin_body = body[pin_start:pin_end]
                direction = DIRECTION.search(pin_body)
                directions[pin] = direction.group(1) if direction else "input"
                function = FUNCTION.search(pin_body)
                if function and directions[pin] == "output" and pin not in functions:
                    # A scan flop's test_cell repeats its pins without tables.
                    functions[pin] = function.group(1)
                    self.output_bodies[(name, pin)] = pin_body
                capacitance = re.search(r"\n\s*capacitance\s*:\s*([\d.eE+-]+)", pin_body)
                if capacitance and directions[pin] == "input" and (name, pin) not in self.capacitances:
                    self.capacitances[(name, pin)] = float(capacitance.group(1))
            self.functions[name] = functions
            self.directions[name] = directions

    def transition(self, master, pin, slew, load):
        """Worst output transition of a pin over its arcs, in ns, for a load in pF."""
        body = self.output_bodies[(master, pin)]
        worst = 0.0
        for table in re.finditer(r"(rise|fall)_transition\s*\(\s*\"?\w*\"?\s*\)\s*\{(.*?)\}", body, re.S):
            text = table.group(2)
            index_1 = [float(value) for value in re.search(r"index_1\(\"([^\"]*)\"\)", text).group(1).split(",")]
            index_2 = [float(value) for value in re.search(r"index_2\(\"([^\"]*)\"\)", text).group(1).split(",")]
            rows = re.findall(r"\"([^\"]*)\"", re.search(r"values\((.*?)\)\s*;", text, re.S).group(1))
            values = [[float(value) for value in row.split(",")] for row in rows]
            worst = max(worst, interpolate(index_1, index_2, values, slew, load))
        return worst

    def reach(self, master, pin, slew, limit):
        """Greatest load in pF at which the pin's transition stays at the limit."""
        low, high = 0.0, 1.0
        if self.transition(master, pin, slew, low) > limit:
            return 0.0
        for _ in range(40):
            middle = (low + high) / 2
            if self.transition(master, pin, slew, middle) > limit:
                high = middle
            else:
                low = middle
        return low

    def outputs(self, master):
        return {pin for pin, direction in self.directions.get(master, {}).items() if direction == "output"}

    def combinational(self, master):
        return master in self.functions and bool(self.functions[master]) and not SEQUENTIAL.search(master) \
            and not master.startswith("sky130_fd_sc_hd__conb")

    def evaluator(self, master, pin):
        """A Python function of a dict of input words (ints, all bits parallel)."""
        expression = self.functions[master][pin]
        expression = expression.replace("!", " ~").replace("&", " & ").replace("|", " | ").replace("^", " ^ ")
        expression = re.sub(r"\)\s*\(", ") & (", expression)
        expression = re.sub(r"(\w)\s+(?=[\w(~])", r"\1 & ", expression)
        expression = re.sub(r"\)\s+(?=[\w(~])", ") & ", expression)
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
        code = compile(expression, f"{master}.{pin}", "eval")
        return lambda v: eval(code, {}, {"v": v})


def interpolate(index_1, index_2, values, x, y):
    def bracket(index, value):
        for number in range(len(index) - 2):
            if value < index[number + 1]:
                return number
        return len(index) - 2

    i = bracket(index_1, x)
    j = bracket(index_2, y)
    tx = (x - index_1[i]) / (index_1[i + 1] - index_1[i])
    ty = (y - index_2[j]) / (index_2[j + 1] - index_2[j])
    low = values[i][j] + (values[i][j + 1] - values[i][j]) * ty
    high = values[i + 1][j] + (values[i + 1][j + 1] - values[i + 1][j]) * ty
    return low + (high - low) * tx


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

def cone(netlist, library, net, stop=None):
    """Gates and leaves of the combinational cone that drives net."""
    gates = []
    leaves = set()
    seen = set()

    def walk(node):
        node = netlist.resolve(node)
        if node in seen:
            return
        seen.add(node)
        driver = netlist.driver.get(node)
        if driver is None or (stop and stop(node)):
            leaves.add(node)
            return
        name, pin = driver
        master, connections = netlist.cells[name]
        if not library.combinational(master):
            leaves.add(node)
            return
        for input_pin, input_net in connections.items():
            if input_pin not in library.outputs(master):
                walk(input_net)
        gates.append(name)

    walk(net)
    return gates, leaves


def simulate(netlist, library, gates, values, mask):
    """Values of every gate output of a cone, in topological order of gates."""
    values = dict(values)
    for name in gates:
        master, connections = netlist.cells[name]
        inputs = {pin: values[netlist.resolve(net)] for pin, net in connections.items()
                  if pin not in library.outputs(master)}
        for pin in library.outputs(master):
            if pin in connections and pin in library.functions[master]:
                values[netlist.resolve(connections[pin])] = library.evaluator(master, pin)(inputs) & mask
    return values
