#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_nets.py: nets of a netlist found by their logic function
# ---------------------------------------------------------------------------
"""Find the nets of a flat gate netlist that compute given functions of
named registers, for an ECO that must reuse existing logic.

Each function is a Python expression over register names in braces, for
example "{u_registers.state[0]} & ~{u_registers.access_write}". Registers
hold the value of the RTL (the layout keeps their polarity), and their QN
pins drive its complement. A net matches when it equals the function or its
complement for every value of its support, which is checked exhaustively.
The result is a Tcl file that sets eco_nets(NAME) to a list of
{net polarity driver support} entries, polarity 1 for the function itself
and support the number of nets that its cone starts from.
"""

import argparse
import gzip
import itertools
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
MAX_SUPPORT = 22


# ---------------------------------------------------------------------------
# Liberty functions
# ---------------------------------------------------------------------------
def read_liberty(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                found = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin.group(2))
                if found and re.search(r"direction\s*:\s*output", pin.group(2)):
                    pins[pin.group(1)] = found.group(1)
            functions[name] = pins
    # Tie cells carry no function in the kit's Liberty.
    for name in list(functions):
        if name.startswith("TIELO"):
            functions[name] = {"L": "0"}
        elif name.startswith("TIEHI"):
            functions[name] = {"H": "1"}
    return functions


def to_python(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    return text.replace("v['1']", "ONES").replace("v['0']", "0")


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
NAME = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [clean(part) for part in text[1:-1].split(",")]
    return [clean(text)]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    cells = []
    assigns = []
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((clean(left), clean(right)))
            continue
        match = re.match(r"^(\w+)\s+" + NAME + r"\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
            if pin.group(2).strip():
                pins[pin.group(1)] = split_connection(pin.group(2))
        cells.append((match.group(1), clean(match.group(2)), pins))
    return cells, assigns


# ---------------------------------------------------------------------------
# Evaluation
# ---------------------------------------------------------------------------
class Netlist:
    def __init__(self, cells, assigns, functions):
        self.driver = {}
        self.registers = {}
        self.free_nets = set()
        for master, name, pins in cells:
            outputs = functions.get(master)
            if outputs is None or SEQUENTIAL.match(master):
                for pin, nets in pins.items():
                    if pin in ("QN", "Q", "GCLK") or outputs is None:
                        for net in nets:
                            if SEQUENTIAL.match(master):
                                self.registers.setdefault(name, {})[pin] = net
                            self.free_nets.add(net)
                continue
            for pin, function in outputs.items():
                if pin in pins:
                    inputs = {p: n[0] for p, n in pins.items() if p not in outputs}
                    self.driver[pins[pin][0]] = (name, master, to_python(function), inputs)
        for left, right in assigns:
            self.driver[left] = ("assign", "assign", "v['A']", {"A": right})
        # Macro and port inputs are driven by nothing here, so they are free.
        self.free_nets -= set(self.driver)

    def register_of(self, name):
        for register in self.registers:
            base = re.sub(r"\$_.*$", "", register)
            if base == name:
                return register
        raise SystemExit(f"eco_nets: no register {name}")

    def evaluate(self, values, ones, only=None):
        cache = dict(values)
        sys.setrecursionlimit(100000)

        def value(net):
            if net in cache:
                return cache[net]
            if net in ("1'b0", "1'h0"):
                return 0
            if net in ("1'b1", "1'h1"):
                return ones
            if net not in self.driver:
                cache[net] = random.getrandbits(ones.bit_length())
                return cache[net]
            name, master, expression, inputs = self.driver[net]
            v = {pin: value(source) for pin, source in inputs.items()}
            cache[net] = eval(expression, {"ONES": ones}, {"v": v}) & ones
            return cache[net]

        for net in [only] if only else list(self.driver):
            value(net)
        return cache

    def support(self, net):
        seen = set()
        found = set()
        waiting = [net]
        while waiting:
            current = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.driver:
                waiting.extend(self.driver[current][3].values())
            elif current not in ("1'b0", "1'b1", "1'h0", "1'h1"):
                found.add(current)
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--function", action="append", required=True, metavar="NAME=EXPRESSION")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=2048)
    arguments = parser.parse_args()

    random.seed(1)
    functions = read_liberty(arguments.lib)
    netlist = Netlist(*read_netlist(arguments.netlist), functions)

    # Registers named by the functions, as the nets their QN pins drive
    requested = {}
    registers = {}
    for entry in arguments.function:
        name, expression = entry.split("=", 1)
        requested[name] = expression
        for register in re.findall(r"\{([^}]+)\}", expression):
            instance = netlist.register_of(register)
            pins = netlist.registers[instance]
            if "QN" not in pins:
                raise SystemExit(f"eco_nets: {instance} drives no QN net")
            registers[register] = pins["QN"]

    ones = (1 << arguments.patterns) - 1
    stored = {name: random.getrandbits(arguments.patterns) for name in registers}
    values = {registers[name]: ~stored[name] & ones for name in registers}
    nets = netlist.evaluate(values, ones)

    def function_value(expression, stored_values, width_ones):
        python = re.sub(r"\{([^}]+)\}", lambda m: f"r[{m.group(1)!r}]", expression)
        return eval(python, {}, {"r": stored_values}) & width_ones

    lines = ["# Nets found by function in " + arguments.netlist.split("/")[-1] + " (written by scripts/eco_nets.py)"]
    for name, expression in requested.items():
        target = function_value(expression, stored, ones)
        found = []
        for net, pattern in nets.items():
            if net not in netlist.driver and net not in values:
                continue
            if pattern == target:
                polarity = 1
            elif pattern == ~target & ones:
                polarity = 0
            else:
                continue
            # Confirm over every value of the net's support.
            support = sorted(netlist.support(net))
            if len(support) > MAX_SUPPORT:
                continue
            width = 1 << len(support)
            exhaustive_ones = (1 << width) - 1
            columns = {}
            for index, source in enumerate(support):
                block = (1 << (1 << index)) - 1
                column = 0
                for start in range(0, width, 2 << index):
                    column |= block << (start + (1 << index))
                columns[source] = column
            check = netlist.evaluate(columns, exhaustive_ones, net)
            register_values = {}
            for register, qn_net in registers.items():
                if qn_net in columns:
                    register_values[register] = ~columns[qn_net] & exhaustive_ones
                else:
                    register_values[register] = None
            if any(value is None for register, value in register_values.items()
                   if "{" + register + "}" in expression):
                continue
            expected = function_value(expression, register_values, exhaustive_ones)
            if polarity == 0:
                expected = ~expected & exhaustive_ones
            if check[net] != expected:
                continue
            driver = netlist.driver[net][0] if net in netlist.driver else "register"
            found.append((net, polarity, driver, len(support)))
        print(f"eco_nets: {name}: {len(found)} nets")
        entries = " ".join("{" + " ".join("{" + str(part) + "}" for part in entry) + "}" for entry in found)
        lines.append(f"set eco_nets({name}) [list {entries}]")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
