#!/usr/bin/env python3
# ============================================================================
# find_nets.py
# Nets of the base netlist found by their function
# ============================================================================
"""Usage: find_nets.py NETLIST.v LIBERTY_DIR OUT.tcl

Synthesis keeps register names but not the names of the nets between them,
so the ECO taps the base netlist at nets found by function. Each target is a
function of named registers. The fan-in cone of a seed register's D pin is
searched, and every net whose cone leaves are all registers of the target is
evaluated over every state of those registers. The first net, in breadth
order from the D pin, that equals the target or its complement is written
to OUT.tcl with its polarity. A target that is not found stops the script.
"""

import glob
import gzip
import re
import sys
from collections import deque

# ---------------------------------------------------------------- targets
# Registers go by the regular expression of their instance name.
ACCESS_REGISTERS = {
    "armed": r"core_ready\$",
    "req_sync": r"u_ring_regs\.req_sync\$",
    "ack": r"access_ack\$",
    "write": r"access_write\$",
    **{f"address{bit}": rf"access_address\[{bit}\]\$" for bit in range(8)},
}


def control_address(state):
    value = sum(state[f"address{bit}"] << bit for bit in range(8))
    return value == 0x04


def access(state):
    return state["armed"] and state["req_sync"] and not state["ack"]


TARGETS = [
    {
        "name": "write_control",
        "seed": r"lookup_disable\$",
        "registers": ACCESS_REGISTERS,
        "function": lambda s: access(s) and s["write"] and control_address(s),
    },
    {
        "name": "access",
        "seed": r"result_data\[0\]\$",
        "registers": ACCESS_REGISTERS,
        "function": access,
    },
    {
        "name": "upper_zero",
        "seed": r"lookup_disable\$",
        "registers": ACCESS_REGISTERS,
        "function": lambda s: not any(s[f"address{bit}"] for bit in (1, 3, 4, 5, 6, 7)),
    },
    {
        "name": "logic_reset",
        "seed": r"lookup_disable\$",
        "registers": {"logic": r"logic_rst_n\$"},
        "function": lambda s: s["logic"],
    },
    {
        "name": "ready_reset",
        "seed": r"walk_fill_ready\$",
        "registers": {
            "synced": r"u_core_reset\.synced_rst_n\$",
            "logic": r"logic_rst_n\$",
            "bank": r"bank_rst_n\$",
        },
        "function": lambda s: s["synced"] and s["logic"] and s["bank"],
    },
]

SEARCH_DEPTH = 8


# ---------------------------------------------------------------- liberty
def read_functions(directory):
    """Output pin functions of every combinational cell, and the
    sequential cells' names."""
    functions = {}
    sequential = set()
    files = glob.glob(f"{directory}/*_SS_*.lib*")
    if not files:
        sys.exit(f"find_nets: no Liberty files in {directory}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            if re.search(r"\n\s*(ff|latch)\s*\(", body):
                sequential.add(name)
                continue
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin.group(2))
                if function and re.search(r"direction\s*:\s*output", pin.group(2)):
                    pins[pin.group(1)] = function.group(1)
            if pins:
                functions[name] = pins
    return functions, sequential


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)


# ---------------------------------------------------------------- netlist
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.S):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin] = net.strip()
        instances[name.lstrip("\\")] = (master, pins)
    return instances


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    netlist_path, liberty_dir, out_path = sys.argv[1:]
    functions, sequential = read_functions(liberty_dir)
    instances = read_netlist(netlist_path)

    drivers = {}
    for name, (master, pins) in instances.items():
        outputs = functions.get(master, {})
        for pin, net in pins.items():
            if master in sequential and pin in ("QN", "Q"):
                drivers[net] = (name, pin)
            elif pin in outputs:
                drivers[net] = (name, pin)

    def register(pattern):
        found = [name for name, (master, _) in instances.items()
                 if master in sequential and re.match(pattern, name)]
        if len(found) != 1:
            sys.exit(f"find_nets: {len(found)} registers match {pattern}")
        return found[0]

    lines = ["# Generated by eco/eco1/find_nets.py from " + netlist_path]
    for target in TARGETS:
        leaves = {}
        for variable, pattern in target["registers"].items():
            name = register(pattern)
            master, pins = instances[name]
            for pin in ("QN", "Q"):
                if pin in pins:
                    leaves[pins[pin]] = (variable, pin == "QN")
        variables = list(target["registers"])
        size = 1 << len(variables)
        mask = (1 << size) - 1

        # One bit per register state, packed in an integer.
        columns = {}
        for index, variable in enumerate(variables):
            column = 0
            for state in range(size):
                if state >> index & 1:
                    column |= 1 << state
            columns[variable] = column
        wanted = 0
        for state in range(size):
            values = {variable: bool(state >> index & 1) for index, variable in enumerate(variables)}
            if target["function"](values):
                wanted |= 1 << state

        cache = {}

        def evaluate(net, depth):
            if net in cache:
                return cache[net]
            if net in leaves:
                variable, inverted = leaves[net]
                value = columns[variable] ^ (mask if inverted else 0)
            elif net in drivers and depth < 2 * SEARCH_DEPTH:
                name, pin = drivers[net]
                master, pins = instances[name]
                if master in sequential:
                    value = None
                else:
                    inputs = {}
                    value = 0
                    for input_pin, input_net in pins.items():
                        if input_pin in functions[master]:
                            continue
                        inputs[input_pin] = evaluate(input_net, depth + 1)
                        if inputs[input_pin] is None:
                            value = None
                            break
                    if value is not None:
                        value = eval(python_expression(functions[master][pin]), {}, {"v": inputs}) & mask
            else:
                value = None
            cache[net] = value
            return value

        seed = register(target["seed"])
        start = instances[seed][1]["D"]
        queue = deque([(start, 0)])
        seen = set()
        found = None
        while queue and found is None:
            net, depth = queue.popleft()
            if net in seen or depth > SEARCH_DEPTH:
                continue
            seen.add(net)
            value = evaluate(net, 0)
            if value == wanted:
                found = (net, 1)
            elif value is not None and value == wanted ^ mask:
                found = (net, 0)
            elif net in drivers:
                name, pin = drivers[net]
                master, pins = instances[name]
                if master not in sequential:
                    for input_pin, input_net in pins.items():
                        if input_pin not in functions[master]:
                            queue.append((input_net, depth + 1))
        if found is None:
            sys.exit(f"find_nets: no net in the cone of {seed} equals {target['name']} or its complement")
        net, polarity = found
        net = net.lstrip("\\")
        print(f"{target['name']}: {net} ({'true' if polarity else 'complement'}), cone of {seed}")
        lines.append(f"set eco_net({target['name']}) {{{net}}}")
        lines.append(f"set eco_true({target['name']}) {polarity}")

    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
