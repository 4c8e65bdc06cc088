# ----------------------------------------------------------------------------
# prepare_scan.py  -  chain lengths and Vt cell models for scan simulation
# ----------------------------------------------------------------------------
"""Prepare the scan shift simulation of the routed netlist.

Usage: prepare_scan.py NETLIST CHAINS OUT_DIR MODEL...

Writes OUT_DIR/chains.hex, the length of each of the eight chains, and
OUT_DIR/cell_models.v. The kit's Verilog models cover the RVT cells only, so
cell_models.v holds, for every LVT and SLVT cell of the netlist, a module
that instantiates the RVT model of the same cell. Exits 2 on any input that
cannot be read or does not agree with itself.
"""

import os
import re
import sys

CHAINS = 8

MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
INSTANCE = re.compile(r"^\s+(\w+_ASAP7_75t_(?:L|SL))\s+\S+\s*\(", re.M)
CHAIN = re.compile(r"^chain (\d+) (\S+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")
FLOP = re.compile(r"^\s+(\d+) (\S+) ([01])$")


class InputError(Exception):
    pass


def read_chains(path):
    """Length of every chain, after checking positions and inversion flags."""
    lengths = {}
    names = set()
    current = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            chain = CHAIN.match(line)
            flop = FLOP.match(line)
            if chain:
                index, _, scan_in, scan_out, length = chain.groups()
                if index != scan_in or index != scan_out or int(index) in lengths:
                    raise InputError(f"{path}:{number}: chain {index} header does not fit")
                current = int(index)
                lengths[current] = [int(length), 0]
            elif flop and current is not None:
                position, name, inverted = flop.groups()
                lengths[current][1] += 1
                if int(position) != lengths[current][1]:
                    raise InputError(f"{path}:{number}: position {position} out of order")
                # Every flop passes on the complement from its QN
                if int(inverted) != (int(position) % 2 == 0):
                    raise InputError(f"{path}:{number}: inversion flag of {name} does not alternate")
                if name in names:
                    raise InputError(f"{path}:{number}: {name} is on two chains")
                names.add(name)
            else:
                raise InputError(f"{path}:{number}: cannot parse '{line}'")
    if sorted(lengths) != list(range(CHAINS)):
        raise InputError(f"{path}: chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    for index, (declared, listed) in lengths.items():
        if declared != listed or declared == 0:
            raise InputError(f"{path}: chain {index} declares {declared} flops and lists {listed}")
    return [lengths[index][0] for index in range(CHAINS)]


def read_models(paths):
    """Port directions of every RVT model."""
    ports = {}
    for path in paths:
        with open(path) as model:
            text = model.read()
        for body in text.split("endmodule"):
            match = MODULE.search(body)
            if not match:
                continue
            ports[match.group(1)] = [
                (direction, name.strip())
                for direction, names in DECLARATION.findall(body)
                for name in names.split(",")
            ]
    return ports


def alias_module(cell, ports):
    rvt = re.sub(r"_(L|SL)$", "_R", cell)
    if rvt not in ports:
        raise InputError(f"no RVT model for {cell}")
    names = [name for _, name in ports[rvt]]
    lines = [f"module {cell} ({', '.join(names)});"]
    lines += [f"  {direction} {name};" for direction, name in ports[rvt]]
    connections = ", ".join(f".{name}({name})" for name in names)
    lines += [f"  {rvt} rvt_model ({connections});", "endmodule", ""]
    return "\n".join(lines)


def main():
    if len(sys.argv) < 5:
        print("usage: prepare_scan.py NETLIST CHAINS OUT_DIR MODEL...", file=sys.stderr)
        return 2
    netlist, chains, out_dir = sys.argv[1:4]
    models = sys.argv[4:]

    try:
        lengths = read_chains(chains)
        ports = read_models(models)
        with open(netlist) as source:
            cells = sorted(set(INSTANCE.findall(source.read())))
        if not cells:
            raise InputError(f"{netlist} instantiates no LVT or SLVT cell")
        aliases = [alias_module(cell, ports) for cell in cells]
    except (OSError, InputError) as error:
        print(f"FAIL scan_shift: {error}")
        return 2

    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "chains.hex"), "w") as hex_file:
        hex_file.write("// length of each scan chain\n")
        hex_file.writelines(f"{length:08x}\n" for length in lengths)
    with open(os.path.join(out_dir, "cell_models.v"), "w") as verilog:
        verilog.write("// LVT and SLVT cells as their RVT models\n")
        verilog.write("\n".join(aliases))
    return 0


if __name__ == "__main__":
    sys.exit(main())
