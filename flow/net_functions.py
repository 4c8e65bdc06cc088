#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# net_functions.py  -  find netlist nets by the function they compute
# ----------------------------------------------------------------------------
"""Find the nets of a gate-level netlist that compute given functions.

usage: net_functions.py NETLIST TARGETS OUTPUT LIBERTY...

Each line of TARGETS is `name = expression`, with the RTL's register names
(as q(NAME)) and the block's input ports as variables, and ~ & | ^ as
operators. A register's value is its stored state, so its QN net reads as
its complement. Every net whose combinational cone stops at no other
register, port or constant than the expression's is evaluated on every
input combination, and written to OUTPUT when it equals the expression or
its complement. The first match of each target is the net of the fewest
cells of cone. A target without a match is an error.
"""

import gzip
import itertools
import re
import sys

REGISTER = re.compile(r"^(SDFH|DFFH|ASYNC_DFFH)")
TIE = {"TIELOx1": 0, "TIEHIx1": 1}
MAX_INPUTS = 18


def read_functions(paths):
    """Output pin functions of every combinational cell, by master."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            direction = None
            for line in handle:
                line = line.strip()
                found = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin, direction = found.group(1), None
                    continue
                if line.startswith("direction"):
                    direction = line.split(":")[1].strip(' ;"')
                    continue
                found = re.match(r"function\s*:\s*\"(.*)\"", line)
                if found and cell and pin and direction == "output":
                    functions.setdefault(cell, {})[pin] = found.group(1)
    return functions


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return text


def read_netlist(path):
    """Instances as (master, {pin: net}), and the input ports."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:]
    ports = set()
    for declaration in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", body, re.M):
        if declaration.group(1):
            high, low = int(declaration.group(2)), int(declaration.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f"{declaration.group(4)}[{bit}]")
        else:
            ports.add(declaration.group(4))
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for found in pattern.finditer(body):
        master, name, connections = found.groups()
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
        instances[name.lstrip("\\")] = (re.sub(r"_ASAP7_75t_\w+$", "", master), master, pins)
    return instances, ports


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    netlist, targets_path, output = sys.argv[1:4]
    functions = read_functions(sys.argv[4:])
    instances, ports = read_netlist(netlist)

    # Drivers of each net, and each register's stored-state name
    driver = {}
    register_of_net = {}
    for name, (base, master, pins) in instances.items():
        outputs = functions.get(master, {})
        if REGISTER.match(base):
            state = name.split("$")[0]
            for pin in ("QN", "Q"):
                if pin in pins:
                    register_of_net[pins[pin]] = (state, pin == "QN")
            continue
        if base in TIE:
            for pin, net in pins.items():
                driver[net] = ("const", TIE[base])
            continue
        for pin, function in outputs.items():
            if pin in pins:
                driver[pins[pin]] = ("gate", name, pin, function)

    targets = []
    with open(targets_path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if not line:
                continue
            name, expression = [part.strip() for part in line.split("=", 1)]
            leaves = sorted(set(re.findall(r"q\(([^)]+)\)", expression)))
            inputs = sorted(set(re.findall(r"\b([A-Za-z_]\w*(?:\[\d+\])?)", re.sub(r"q\([^)]+\)", "", expression))))
            for port in inputs:
                if port not in ports:
                    sys.exit(f"FAIL net_functions: {name}: {port} is not an input port")
            targets.append((name, expression, leaves, inputs))

    def leaf_of(net):
        if net in register_of_net:
            return ("register",) + register_of_net[net]
        if net in ports:
            return ("port", net)
        return None

    def cone(net, memo):
        """The leaves and cells of a net's cone, or None past a limit."""
        if net in memo:
            return memo[net]
        memo[net] = None
        leaf = leaf_of(net)
        if leaf:
            result = ({leaf[1]}, set())
        elif net in driver and driver[net][0] == "const":
            result = (set(), set())
        elif net in driver:
            _, name, pin, function = driver[net]
            pins = instances[name][2]
            leaves, cells = set(), {name}
            for input_pin in set(re.findall(r"\b[A-Z]\w*\b", function)):
                sub = cone(pins.get(input_pin, ""), memo)
                if sub is None:
                    result = None
                    break
                leaves |= sub[0]
                cells |= sub[1]
                if len(leaves) > MAX_INPUTS:
                    result = None
                    break
            else:
                result = (leaves, cells)
        else:
            result = None
        memo[net] = result
        return result

    def evaluate(net, values, mask, memo):
        if net in memo:
            return memo[net]
        leaf = leaf_of(net)
        if leaf and leaf[0] == "register":
            value = values[leaf[1]] ^ (mask if leaf[2] else 0)
        elif leaf:
            value = values[leaf[1]]
        elif driver[net][0] == "const":
            value = mask if driver[net][1] else 0
        else:
            _, name, pin, function = driver[net]
            pins = instances[name][2]
            scope = {}
            for input_pin in set(re.findall(r"\b[A-Z]\w*\b", function)):
                scope[input_pin] = evaluate(pins[input_pin], values, mask, memo)
            value = eval(python_expression(function), {}, scope) & mask
        memo[net] = value
        return value

    cone_memo = {}
    lines = []
    failed = False
    for name, expression, leaves, inputs in targets:
        support = set(leaves) | set(inputs)
        variables = sorted(support)
        size = 1 << len(variables)
        mask = (1 << size) - 1
        values = {}
        for index, variable in enumerate(variables):
            bits = 0
            for combination in range(size):
                if combination >> index & 1:
                    bits |= 1 << combination
            values[variable] = bits
        scope = {variable: values[variable] for variable in inputs}
        text = expression
        for leaf in leaves:
            key = "leaf_" + re.sub(r"\W", "_", leaf)
            scope[key] = values[leaf]
            text = text.replace(f"q({leaf})", key)
        wanted = eval(re.sub(r"\b([A-Za-z_]\w*)\[(\d+)\]", r"\1_\2", text),
                      {}, {re.sub(r"\[(\d+)\]", r"_\1", k): v for k, v in scope.items()}) & mask

        matches = []
        for net in driver:
            if driver[net][0] != "gate":
                continue
            found = cone(net, cone_memo)
            if found is None or not found[0] or not found[0] <= support:
                continue
            value = evaluate(net, values, mask, {})
            if value == wanted:
                matches.append((len(found[1]), net, "true"))
            elif value == wanted ^ mask:
                matches.append((len(found[1]), net, "complement"))
        for register_net, (state, inverted) in register_of_net.items():
            if state in leaves and len(support) == 1:
                polarity = "complement" if inverted else "true"
                if values[state] == wanted or values[state] == wanted ^ mask:
                    matches.append((0, register_net, polarity if values[state] == wanted else
                                    ("true" if polarity == "complement" else "complement")))
        matches.sort()
        if not matches:
            print(f"FAIL net_functions: no net computes {name} = {expression}")
            failed = True
            continue
        for cells, net, polarity in matches:
            lines.append(f"{name} {net} {polarity} {cells}")
        print(f"net_functions: {name}: {len(matches)} nets, first {matches[0][1]} ({matches[0][2]}, "
              f"{matches[0][0]} cells of cone)")
    with open(output, "w") as handle:
        handle.write("# target net polarity cone_cells, written by flow/net_functions.py\n")
        handle.write("\n".join(lines) + "\n")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
