# ----------------------------------------------------------------------------
# damage_build.py  -  planted faults in the built layout files
# ----------------------------------------------------------------------------
"""Plant one fault in the built files of a copy of the project.

Usage: damage_build.py FAULT

Run from the root of the copy. The build folder is BUILD_DIR, else build,
relative to the root (build/grade_1100mhz for the 1.1 GHz grade). Every file
keeps its dates, so that make rebuilds no stage and the check reads the
damaged file. Exits 2 when the fault cannot be planted.
"""

import os
import re
import sys

TOP = "mawenzi_pdcch"
BUILD = os.environ.get("BUILD_DIR", "build")
NETLIST = f"{BUILD}/eco/{TOP}.v"
PLACED_DEF = f"{BUILD}/place/{TOP}.def"
FINAL_DEF = f"{BUILD}/eco/{TOP}.def"
SPEF = f"{BUILD}/eco/{TOP}.spef"
CHAINS = f"{BUILD}/stitch/scan_chains.txt"
DESIGN = f"{BUILD}/design.json"
ECO_DEF = f"{BUILD}/layout/{TOP}.def"
ECO_NETLIST = f"{BUILD}/layout/{TOP}.v"

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "QN", "SN", "CON"}


class DamageError(Exception):
    pass


def rewrite(path, edit):
    """Replace the text of a built file by edit(text), keeping its dates."""
    status = os.stat(path)
    with open(path) as source:
        text = source.read()
    damaged = edit(text)
    if damaged == text:
        raise DamageError(f"{path} is unchanged")
    with open(path, "w") as target:
        target.write(damaged)
    os.utime(path, ns=(status.st_atime_ns, status.st_mtime_ns))


def plain(name):
    return name.replace("\\", "").strip()


# ----------------------------------------------------------------------------
# Routed netlist
# ----------------------------------------------------------------------------
def instances(text):
    """Every instance as (start, end, cell, name, {pin: net})."""
    return [(match.start(), match.end(), match.group(1), plain(match.group(2)),
             {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))})
            for match in INSTANCE.finditer(text)]


def tie_pin(text, instance, pin, value):
    start, end, _, name, pins = instance
    if pin not in pins:
        raise DamageError(f"{name} has no pin {pin}")
    block = text[start:end]
    tied = block.replace(f".{pin}({pins[pin]})", f".{pin}({value})", 1)
    return text[:start] + tied + text[end:]


def broken_scan_chain(text, chain="3", position=500):
    """Ties the scan input of one flop in the middle of a chain low."""
    with open(CHAINS) as lines:
        found = None
        current = None
        for line in lines:
            header = re.match(r"^chain (\d+) ", line)
            flop = re.match(r"^\s+(\d+) (\S+) [01]$", line)
            if header:
                current = header.group(1)
            elif flop and current == chain and int(flop.group(1)) == position:
                found = flop.group(2)
    if found is None:
        raise DamageError(f"chain {chain} has no flop at position {position}")
    for instance in instances(text):
        if instance[3] == found:
            return tie_pin(text, instance, "SI", "1'b0")
    raise DamageError(f"{found} is not in {NETLIST}")


def netlist_register_without_reset(text, register="u_events.write_pointer[1]"):
    """Ties off the reset input of the gate in front of one register."""
    cells = instances(text)
    drivers = {}
    for instance in cells:
        for pin, net in instance[4].items():
            if pin in OUTPUTS:
                drivers[net] = instance

    def from_reset(net):
        for _ in range(12):
            instance = drivers.get(net)
            if instance is None:
                return False
            if instance[3].startswith("u_reset_sync."):
                return True
            if not re.match(r"^(BUF|HB|INV)", instance[2]):
                return False
            net = instance[4].get("A")
        return False

    flops = [instance for instance in cells if instance[3].startswith(register + "$")]
    if len(flops) != 1:
        raise DamageError(f"{len(flops)} registers named {register} in {NETLIST}")
    gate = drivers.get(flops[0][4]["D"])
    if gate is None:
        raise DamageError(f"nothing drives the D input of {flops[0][3]}")

    # The reset leg takes the gate's non-controlling value
    if re.match(r"^N?OR\d", gate[2]):
        inactive = "1'b0"
    elif re.match(r"^N?AND\d", gate[2]):
        inactive = "1'b1"
    else:
        raise DamageError(f"{gate[3]} ({gate[2]}) in front of {register} is no simple gate")
    legs = [pin for pin, net in gate[4].items() if pin not in OUTPUTS and from_reset(net)]
    if len(legs) != 1:
        raise DamageError(f"{gate[3]} in front of {register} has {len(legs)} inputs from the reset")
    return tie_pin(text, gate, legs[0], inactive)


# ----------------------------------------------------------------------------
# DEF files
# ----------------------------------------------------------------------------
HALF_TURN = {"N": "S", "S": "N", "FN": "FS", "FS": "FN", "W": "E", "E": "W", "FW": "FE", "FE": "FW"}


def macro_turned(text, macro=r"u_packer.g_macro\[0\].u_llr.u_macro"):
    """Turns one macro by 180 degrees in place."""
    pattern = re.compile(r"^(\s*- " + re.escape(macro) + r" \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\w+)", re.M)
    match = pattern.search(text)
    if not match:
        raise DamageError(f"{macro} is not placed in {PLACED_DEF}")
    return text[:match.start(2)] + HALF_TURN[match.group(2)] + text[match.end(2):]


def pin_on_wrong_edge(text, pin="fft_valid"):
    """Moves one west pin to the east edge at the same height."""
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pattern = re.compile(r"^(\s*- " + re.escape(pin) + r" \+ NET .*?\+ LAYER \w+ \( -?\d+ -?\d+ \) \( (-?\d+) -?\d+ \)"
                         r"\s+\+ PLACED \( )(-?\d+)( -?\d+ \) N ;)", re.M | re.S)
    match = pattern.search(text)
    if not die or not match:
        raise DamageError(f"no die area or no pin {pin} placed north-facing in {PLACED_DEF}")
    east = int(die.group(3)) - int(match.group(2))
    return text[:match.start(3)] + str(east) + text[match.end(3):]


def slvt_over_share(text):
    """Swaps every second RVT logic cell for its SLVT flavour."""
    count = 0

    def swap(match):
        nonlocal count
        count += 1
        if count % 2:
            return match.group(0)
        return match.group(1) + "_SL"

    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    logic_cell = re.compile(r"(^\s*- \S+ (?!FILLER|TAPCELL|DECAP)\w+_ASAP7_75t)_R(?= )", re.M)
    return text[:start] + logic_cell.sub(swap, text[start:end]) + text[end:]


def spare_untied(text, net="scan_en"):
    """Moves one spare NAND input from its island's tie net onto another net."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    tie_net = re.compile(r"^\s*- spare_(i\d+)_low (.*?)(?= \+ | ;)", re.M | re.S)
    for tie in tie_net.finditer(text, start, end):
        pin = re.search(r"\( spare_" + tie.group(1) + r"_nand2_\d+ \w+ \) ?", tie.group(2))
        if pin:
            break
    else:
        raise DamageError(f"no tie net holds a spare NAND input in {FINAL_DEF}")
    other = re.compile(r"^\s*- " + re.escape(net) + r" ", re.M).search(text, start, end)
    if not other:
        raise DamageError(f"{FINAL_DEF} has no net {net}")
    cut = (tie.start(2) + pin.start(), tie.start(2) + pin.end())
    moved = text[cut[0]:cut[1]].rstrip() + " "
    if other.end() > cut[1]:
        return text[:cut[0]] + text[cut[1]:other.end()] + moved + text[other.end():]
    return text[:other.end()] + moved + text[other.end():cut[0]] + text[cut[1]:]


def eco_wire_on_m5(text, prefix="eco_"):
    """Adds an M5 segment to the first net that the metal-only ECO created."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    routed = re.compile(r"^\s*- (" + prefix + r"\w+) .*?\+ ROUTED \w+ \( (\d+) (\d+) ", re.M | re.S)
    found = routed.search(text, start, end)
    if not found:
        raise DamageError(f"no net named {prefix}* is routed in {ECO_DEF}")
    x, y = int(found.group(2)), int(found.group(3))
    insert = text.index("\n", found.end())
    segment = f"\n      NEW M5 ( {x} {y} ) ( {x + 864} * )"
    return text[:insert] + segment + text[insert:]


def eco_spare_input_on_tie(text, instance="spare_i33_aoi22_0", pin="B2"):
    """Puts one input of a spare that the ECO took back on its island's tie."""
    island = instance.split("_")[1]
    for start, end, cell, name, pins in instances(text):
        if name == instance:
            if pin not in pins:
                raise DamageError(f"{instance} has no pin {pin} in {ECO_NETLIST}")
            body = text[start:end]
            damaged = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}(spare_{island}_low)", body)
            return text[:start] + damaged + text[end:]
    raise DamageError(f"{ECO_NETLIST} has no cell {instance}")


def used_spare_vt_swapped(text, instance="spare_i36_aoi22_0"):
    """Gives one spare that the ECO took the master of another Vt."""
    swaps = {"R": "L", "L": "R", "SL": "L"}
    cell = re.compile(r"^(\s*- " + re.escape(instance) + r" \w+_ASAP7_75t_)(R|L|SL)(?= )", re.M)
    found = cell.search(text)
    if not found:
        raise DamageError(f"{ECO_DEF} has no cell {instance}")
    return text[:found.start(2)] + swaps[found.group(2)] + text[found.end(2):]


# ----------------------------------------------------------------------------
# Scan chain file
# ----------------------------------------------------------------------------
def chains_merged(text, first="4", second="5"):
    """Appends one clk chain to the one before it, leaving seven chains."""
    lines = text.split("\n")
    heads = {re.match(r"^chain (\d+) ", line).group(1): index
             for index, line in enumerate(lines) if line.startswith("chain ")}
    if first not in heads or second not in heads:
        raise DamageError(f"{CHAINS} has no chain {first} or {second}")
    order = sorted(heads.values())

    def flops(chain):
        start = heads[chain] + 1
        following = [index for index in order if index > heads[chain]]
        end = following[0] if following else len(lines)
        return [line for line in lines[start:end] if line.strip()]

    merged = [re.match(r"^\s+\d+ (\S+) [01]$", line).group(1) for line in flops(first) + flops(second)]
    header = lines[heads[first]].split()
    header[-1] = str(len(merged))
    # A flop at an even position holds the complement
    body = [f"  {position} {name} {int(position % 2 == 0)}" for position, name in enumerate(merged, 1)]
    keep_before = lines[:heads[first]]
    between = [index for index in order if index > heads[second]]
    rest = lines[between[0]:] if between else [""]
    return "\n".join(keep_before + [" ".join(header)] + body + rest)


# ----------------------------------------------------------------------------
# Parasitics of the clock nets
# ----------------------------------------------------------------------------
def spef_net_of_pin(text, instance, pin):
    """Start and end of the D_NET section that holds instance/pin, and its node."""
    names = {}
    for number, name in re.findall(r"^(\*\d+) (\S+)$", text[:text.index("*D_NET")], re.M):
        names[plain(name)] = number
    if instance not in names:
        raise DamageError(f"{instance} is not in {SPEF}")
    node = f"{names[instance]}:{pin}"
    connection = re.search(r"^\*I " + re.escape(node) + r" I ", text, re.M)
    if not connection:
        raise DamageError(f"no net reaches {instance}/{pin} in {SPEF}")
    start = text.rindex("*D_NET", 0, connection.start())
    end = text.index("*END", start)
    return start, end, node


def resistive_branch(text, instance, pin, factor):
    """Scales the resistors on the way from the net's driver to instance/pin."""
    start, end, sink = spef_net_of_pin(text, instance, pin)
    section = text[start:end]
    driver = re.search(r"^\*I (\S+) O ", section, re.M)
    head, _, resistors = section.partition("*RES\n")
    if not driver or not resistors:
        raise DamageError(f"the net of {instance}/{pin} has no driver or no resistors")
    lines = resistors.split("\n")
    edges = {}
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 4:
            edges.setdefault(fields[1], []).append((fields[2], index))
            edges.setdefault(fields[2], []).append((fields[1], index))

    # Resistors on the path, by a search from the driver
    through = {driver.group(1): []}
    waiting = [driver.group(1)]
    while waiting and sink not in through:
        node = waiting.pop()
        for neighbour, index in edges.get(node, []):
            if neighbour not in through:
                through[neighbour] = through[node] + [index]
                waiting.append(neighbour)
    if sink not in through:
        raise DamageError(f"no resistor path reaches {instance}/{pin}")
    for index in through[sink]:
        fields = lines[index].split()
        fields[3] = f"{float(fields[3]) * factor:g}"
        lines[index] = " ".join(fields)
    return text[:start] + head + "*RES\n" + "\n".join(lines) + text[end:]


def weak_macro_branch(text):
    """Makes the clock branch of LLR macro 0 40 times as resistive."""
    return resistive_branch(text, "u_packer.g_macro[0].u_llr.u_macro", "clk", 40.0)


def late_port_register(text):
    """Makes the clock branch of the event valid register 400 times as resistive."""
    return resistive_branch(text, "u_events.llr_evt_valid$_SDFF_PP0_", "CLK", 400.0)


def clock_gate_cut(text):
    """Moves the output of the netlist's first clock gate onto a net of its own."""
    for start, end, cell, name, pins in instances(text):
        if cell.startswith("ICG") and "GCLK" in pins:
            block = text[start:end]
            cut = re.sub(r"\.GCLK\([^()]*\)", ".GCLK(gate_cut)", block, count=1)
            return text[:start] + cut + text[end:]
    raise DamageError("no clock gate in the netlist")


# ----------------------------------------------------------------------------
# Generated design description
# ----------------------------------------------------------------------------
def release_1_0_cases(text):
    """Takes +cases out of every bench run, which then reads tests/cases."""
    return re.sub(r" \+cases=[^\s\"]+", "", text)


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
FAULTS = {
    "broken_scan_chain":    [(NETLIST, broken_scan_chain)],
    "netlist_reset":        [(NETLIST, netlist_register_without_reset)],
    "macro_turned":         [(PLACED_DEF, macro_turned)],
    "pin_wrong_edge":       [(PLACED_DEF, pin_on_wrong_edge)],
    "chains_merged":        [(CHAINS, chains_merged)],
    "slvt_share":           [(FINAL_DEF, slvt_over_share)],
    "spare_untied":         [(FINAL_DEF, spare_untied)],
    "weak_macro_branch":    [(SPEF, weak_macro_branch)],
    "late_port_register":   [(SPEF, late_port_register)],
    "release_1_0_cases":    [(DESIGN, release_1_0_cases)],
    "clock_gate_cut":       [(NETLIST, clock_gate_cut)],
    "eco_wire_m5":          [(ECO_DEF, eco_wire_on_m5)],
    "spare_input_on_tie":   [(ECO_NETLIST, eco_spare_input_on_tie)],
    "spare_vt_swapped":     [(ECO_DEF, used_spare_vt_swapped)],
}


def main():
    if len(sys.argv) != 2 or sys.argv[1] not in FAULTS:
        print(f"usage: damage_build.py {{{','.join(FAULTS)}}}", file=sys.stderr)
        return 2
    try:
        for path, edit in FAULTS[sys.argv[1]]:
            rewrite(path, edit)
    except (OSError, ValueError, KeyError, DamageError) as error:
        print(f"damage_build.py: {sys.argv[1]}: {error}", file=sys.stderr)
        return 2
    print(f"damage_build.py: planted {sys.argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
