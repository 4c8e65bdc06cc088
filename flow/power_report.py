# ----------------------------------------------------------------------------
# power_report.py  -  power baseline tables and clock-gate report
# ----------------------------------------------------------------------------
"""Power tables of a sign-off run, and the clock gates of a netlist.

Usage: power_report.py baseline --run DIR --netlist V --cases DIR [--test RUN] --limits TOML
                                --macro-lib LIB --tables RST --banks TSV
       power_report.py gates --netlist V --duty FILE --log LOG --status N --table RST

Each command prints one verdict line and exits 1 on a failed check or on an
input that it cannot read.
"""

import argparse
import collections
import gzip
import json
import math
import os
import re
import sys
import textwrap
import tomllib
import types

OUTPUT_PINS = {"Y", "Q", "QN", "SN", "CON", "GCLK", "H", "L", "rd_out"}
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL\w*)_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TOLERANCE_PCT = 0.5

# First element of a hierarchical name, and the unit that it belongs to
UNITS = {
    "u_ingest":          "u_ingest",
    "u_re_buffer":       "u_re_buffer",
    "u_scheduler":       "u_scheduler",
    "g_lane[0]":         "g_lane[0]",
    "u_estimator":       "u_estimator",
    "u_packer":          "u_packer",
    "u_events":          "u_events",
    "u_cfg_core":        "u_cfg_core",
    "u_ring_node":       "u_ring_node",
    "u_reset_sync":      "top level",
    "u_ring_reset_sync": "top level",
}
UNIT_ORDER = list(dict.fromkeys(UNITS.values())) + ["clock tree"]
VOTE_MAX_PINS = 32
FIT_MIN_REGISTERS = 20


class InputError(Exception):
    pass


def fail(command, text):
    print(f"FAIL {command}: {text}")
    return 1


def open_text(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# ============================================================================
# Readers
# ============================================================================

def read_netlist(path):
    """Ports and instances of a flat structural netlist."""
    with open_text(path) as handle:
        text = handle.read()
    header = re.search(r"^\s*module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        raise InputError(f"{path}: no module header")
    end = text.find("endmodule", header.end())
    if end < 0:
        raise InputError(f"{path}: no endmodule, the file is cut")
    instance = re.compile(r"^(\S+)\s+(\\\S+|[\w.$\[\]]+)\s*\((.*)\)$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    ports = {}
    instances = {}
    for statement in text[header.end():end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in ("wire", "input", "output", "inout"):
            if first in ("input", "output"):
                for name in statement.split()[-1].split(","):
                    ports[name.strip()] = first
            continue
        match = instance.match(statement)
        if not match:
            raise InputError(f"{path}: unread statement '{statement[:60]}'")
        cell, name, pins = match.groups()
        instances[name.lstrip("\\")] = (cell, dict(pin.findall(pins)))
    if not instances:
        raise InputError(f"{path}: no instances")
    return ports, instances


def read_instance_power(path):
    """Internal, switching, leakage and total power in W of every instance."""
    power = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected 6")
            try:
                values = tuple(float(value) for value in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: unread value in '{line.rstrip()}'")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise InputError(f"{path}:{number}: parts do not add up to the total")
            power[fields[0]] = (fields[1],) + values
    if not power:
        raise InputError(f"{path}: no instances")
    return power


def read_activity(path):
    """Transitions per second and duty of every pin and port."""
    activity = {}
    applied = False
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach "):
                applied = True
            if applied or not line.strip():
                continue
            match = ACTIVITY.match(line)
            if not match:
                raise InputError(f"{path}:{number}: unread line '{line[:60]}'")
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise InputError(f"{path}:{number}: unread value in '{line[:60]}'")
    if not applied:
        raise InputError(f"{path}: no closing block, the file is cut")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def read_figures(path):
    with open_text(path) as handle:
        try:
            figures = json.load(handle)["figures"]
        except (ValueError, KeyError) as error:
            raise InputError(f"{path}: unread report ({error})")
    names = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
             "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
             "macro_power_mw", "workload_ns")
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_macro_lib(path):
    """Pin names, clock pin energy per transition (pJ) and leakage (mW)."""
    with open_text(path) as handle:
        text = handle.read()
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    pins = set(re.findall(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", text))
    for name in ("clk", "ce_in", "we_in"):
        if name not in pins:
            raise InputError(f"{path}: no pin {name}")
    clock = re.search(r"pin\s*\(\s*\"?clk\"?\s*\)\s*\{(.*?)\n    \}", text, re.S)
    energy_values = re.compile(r"(rise|fall)_power\s*\(\w*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", re.S)
    energies = energy_values.findall(clock.group(1)) if clock else []
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([\d.eE+-]+)", text, re.M)
    unit = re.search(r"leakage_power_unit\s*:\s*\"1(\w+)\"", text)
    if not cell or len(energies) != 2 or not leakage or not unit or unit.group(1) not in ("uW", "nW", "mW"):
        raise InputError(f"{path}: no clock pin energy or leakage")
    energy = sum(float(values.split(",")[0]) for _, values in energies) / 2
    scale = {"uW": 1e-3, "nW": 1e-6, "mW": 1.0}[unit.group(1)]
    return cell.group(1), energy, float(leakage.group(1)) * scale


def read_stated_mw(path, cell):
    try:
        with open(path, "rb") as handle:
            return float(tomllib.load(handle)["power"]["macro_mw"][cell])
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path}: no stated power of {cell} ({error})")


def read_hex(path):
    values = []
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            try:
                values.append(int(line, 16))
            except ValueError:
                raise InputError(f"{path}:{number}: unread line '{line}'")
    return values


# ============================================================================
# Accesses that the function needs
# ============================================================================
# Each RE word is written once, the bundle pass reads every word once and the
# candidate pass reads every word of each accepted candidate's REGs once
# (specification, sections 2 and 3). The bench reads every LLR word that a
# slot writes once, after its SLOT event.

def coreset_words(config, candidates):
    n_rb = config[0x00] & 0x3F
    n_sym = (config[0x00] >> 8) & 0x3
    interleaved = config[0x01] & 1
    bundle = (config[0x01] >> 1) & 0x7
    rows = (config[0x01] >> 4) & 0x7
    wideband = (config[0x01] >> 8) & 1
    shift = (config[0x01] >> 16) & 0x1FF
    regs = n_rb * n_sym
    if not interleaved:
        bundle = 6
    bundles = regs // bundle

    def interleave(x):
        if not interleaved:
            return x
        columns = bundles // rows
        column, row = divmod(x, rows)
        return (row * columns + column + shift) % bundles

    reads = list(range(12 * regs))
    queued = 0
    total = 0
    for descriptor in candidates:
        level = (descriptor >> 12) & 0x1F
        first = (descriptor >> 6) & 0x3F
        if level == 0:
            continue
        if level not in (1, 2, 4, 8, 16) or first + level > regs // 6 or queued >= 36 or total + level > 56:
            continue
        queued += 1
        total += level
        if not wideband:
            continue
        for cce in range(first, first + level):
            for part in range(6 // bundle):
                x = interleave(6 * cce // bundle + part)
                for reg in range(x * bundle, x * bundle + bundle):
                    reads.extend(range(12 * reg, 12 * reg + 12))
    return list(range(12 * regs)), reads


def needed_accesses(cases):
    """Reads and writes of each RE and LLR macro over a case folder's run."""
    run = read_hex(os.path.join(cases, "run.hex"))
    if len(run) < 1:
        raise InputError(f"{cases}/run.hex: no slot count")
    need = collections.defaultdict(lambda: [0, 0])
    for slot in range(run[0]):
        prefix = os.path.join(cases, f"s{slot}_")
        info = read_hex(prefix + "info.hex")
        if len(info) < 8:
            raise InputError(f"{prefix}info.hex: {len(info)} fields")
        sends = run[2] if len(run) > 2 and slot == 0 and run[2] > 0 else 1
        if info[7] or info[2] < info[1]:
            raise InputError(f"{prefix}info.hex: the slot is cut short or discarded, which the needed "
                             f"accesses do not cover")
        config = {}
        for write in read_hex(prefix + "cfg.hex"):
            config[(write >> 32) & 0xFF] = write & 0xFFFFFFFF
        if 0x00 not in config or 0x01 not in config:
            raise InputError(f"{prefix}cfg.hex: no CORESET or MAPPING write")
        writes, reads = coreset_words(config, [value & 0x1FFFF for value in read_hex(prefix + "cand.hex")])
        if len(writes) != info[1]:
            raise InputError(f"{prefix}info.hex: {info[1]} beats, the configuration gives {len(writes)}")
        llr = [(value >> 108) & 0x1FF for value in read_hex(prefix + "llr.hex")]
        if len(llr) != info[4]:
            raise InputError(f"{prefix}llr.hex: {len(llr)} words, the info file gives {info[4]}")
        for _ in range(sends):
            for word in writes:
                need[("re", word >> 8)][1] += 1
            for word in reads:
                need[("re", word >> 8)][0] += 1
            for word in llr:
                need[("llr", word >> 8)][0] += 1
                need[("llr", word >> 8)][1] += 1
    return need


# ============================================================================
# Netlist structure
# ============================================================================

def cell_kind(cell, pins):
    if PHYSICAL.match(cell):
        return "physical"
    if GATE.match(cell):
        return "gate"
    if not re.search(r"_ASAP7_75t_(R|L|SL)$", cell):
        return "macro"
    if "CLK" in pins:
        return "register"
    if BUFFER.match(cell):
        return "buffer"
    return "logic"


def input_loads(instances):
    """Input pins on every scalar net."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net and not net.startswith("{") and pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    return loads


def clock_tree(instances, loads, clocks):
    """Tree cells, the branch (clock or gate) of each, and the sinks of each net."""
    tree = {}
    net_branch = {}
    others = []
    for clock in clocks:
        pending = [(clock, clock)]
        while pending:
            net, branch = pending.pop()
            if net in net_branch:
                continue
            net_branch[net] = branch
            for name, pin in loads.get(net, []):
                cell, pins = instances[name]
                kind = cell_kind(cell, pins)
                if kind == "buffer" and pin == "A" and "Y" in pins:
                    tree[name] = ("buffer", branch, clock)
                    pending.append((pins["Y"], branch))
                elif kind == "gate" and pin == "CLK":
                    tree[name] = ("gate", branch, clock)
                    pending.append((pins["GCLK"], gate_name(name)))
                elif not ((kind == "register" and pin == "CLK") or (kind == "macro" and pin.lower() == "clk")):
                    others.append((net, name, pin))
    return tree, net_branch, others


def gate_name(instance):
    """The wrapper's instance, the gate cell's name without its last part."""
    return instance.rsplit(".", 1)[0] if "." in instance else instance


def sinks_below(instances, loads, net, stop_at_gates=True):
    """Registers, macros and gates reached from a net through buffers."""
    registers, macros, gates = [], [], []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            kind = cell_kind(cell, pins)
            if kind == "buffer" and pin == "A" and "Y" in pins:
                pending.append(pins["Y"])
            elif kind == "gate" and pin == "CLK":
                gates.append(name)
                if not stop_at_gates:
                    pending.append(pins["GCLK"])
            elif kind == "register" and pin == "CLK":
                registers.append(name)
            elif kind == "macro" and pin.lower() == "clk":
                macros.append(name)
    return registers, macros, gates


def fit_energies(rows):
    """Energy per clock transition and per output change, by least squares."""
    sxx = sum(row[1] * row[1] for row in rows)
    sxy = sum(row[1] * row[2] for row in rows)
    syy = sum(row[2] * row[2] for row in rows)
    sxz = sum(row[1] * row[4] for row in rows)
    syz = sum(row[2] * row[4] for row in rows)
    determinant = sxx * syy - sxy * sxy
    if sxx <= 0 or syy <= 0 or determinant <= 1e-9 * sxx * syy:
        return None
    return (sxz * syy - syz * sxy) / determinant, (syz * sxx - sxz * sxy) / determinant


def bank_of(register):
    base = register.split("$", 1)[0]
    return re.sub(r"\[\d+\]", "", base)


def mapping_of(register):
    match = re.search(r"\$(_\w+_)$", register)
    return match.group(1) if match else "-"


def units_of(instances, tree_nets, tree, scan):
    """Unit of every cell: by name, then by the nearest named cells."""
    unit = {}
    for name, (cell, pins) in instances.items():
        if cell_kind(cell, pins) == "physical":
            unit[name] = "physical"
        elif name in tree:
            unit[name] = "clock tree"
        elif "." in name:
            first = name.split(".", 1)[0]
            if first not in UNITS and not first.endswith("_gate"):
                raise InputError(f"no unit for {first} ({name})")
            unit[name] = UNITS.get(first, UNITS.get(first[:-len("_gate")], "top level"))
        elif name in scan["cells"]:
            unit[name] = "top level"

    # Nets that vote. The clock and scan enable trees span units, as do wide
    # nets and scan inputs, which chain flops of different units.
    cells_on = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("SI", "SE") or net.startswith("{") or net in tree_nets or net in scan["nets"]:
                continue
            cells_on[net].append(name)
    nets_of = {"narrow": collections.defaultdict(list), "wide": collections.defaultdict(list)}
    for net, names in cells_on.items():
        width = "wide" if len(names) > VOTE_MAX_PINS else "narrow"
        for name in names:
            nets_of[width][name].append(net)

    # Waves across narrow nets first, then across wide ones
    order = {value: index for index, value in enumerate(UNIT_ORDER)}
    left = [name for name in instances if name not in unit]
    for width in ("narrow", "wide"):
        while left:
            votes = {}
            for name in left:
                tally = collections.Counter()
                for net in nets_of[width].get(name, []):
                    for other in cells_on[net]:
                        if unit.get(other) in order and unit[other] != "clock tree":
                            tally[unit[other]] += 1
                if tally:
                    votes[name] = min(tally, key=lambda value: (-tally[value], order[value]))
            if not votes:
                break
            unit.update(votes)
            left = [name for name in left if name not in unit]
    for name in left:
        unit[name] = "top level"
    return unit


def scan_tree(instances, loads, port):
    nets, cells = {port}, set()
    pending = [port]
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if cell_kind(cell, pins) == "buffer" and pin == "A" and pins.get("Y") not in nets:
                cells.add(name)
                nets.add(pins["Y"])
                pending.append(pins["Y"])
    return {"nets": nets, "cells": cells}


# ============================================================================
# Tables
# ============================================================================

def table(caption, header, rows, aligns=None):
    """A simple reStructuredText table after the sentence that introduces it."""
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(header[index])] + [len(row[index]) for row in cells]) for index in range(len(header))]
    aligns = aligns or ["<"] + [">"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)
    heading = "  ".join(f"{header[index]:<{widths[index]}}" for index in range(len(header))).rstrip()
    lines = textwrap.wrap(caption, 100) + ["", rule, heading, rule]
    for row in cells:
        lines.append("  ".join(f"{row[index]:{aligns[index]}{widths[index]}}"
                               for index in range(len(header))).rstrip())
    return lines + [rule, ""]


def paragraph(text):
    return textwrap.wrap(text, 100) + [""]


def section(number, title):
    heading = f"{number}. {title}"
    return [heading, "=" * len(heading), ""]


def banner(name, description, sources):
    lines = ["..", "   " + "-" * 76, f"   {name}  -  {description}", "   " + "-" * 76, ""]
    lines += textwrap.wrap(f"Written by flow/power_report.py from {' and '.join(sources)}. Do not edit.", 96,
                           initial_indent=".. ", subsequent_indent="   ")
    return lines + [""]


def mw(value):
    return f"{value:.3f}"


def share(value):
    return f"{value:.4f}"


# ============================================================================
# Baseline
# ============================================================================

def analyse(args):
    """Every figure of the tables, read from the run and the netlist."""
    run = types.SimpleNamespace(failures=[])
    run.figures = read_figures(os.path.join(args.run, "report.json"))
    run.power = read_instance_power(os.path.join(args.run, "power", "instances.tsv"))
    run.activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
    ports, run.instances = read_netlist(args.netlist)
    macro_cell, run.clock_pj, run.macro_leakage_mw = read_macro_lib(args.macro_lib)
    run.stated_mw = read_stated_mw(args.limits, macro_cell)
    run.need = needed_accesses(os.path.join(args.cases, args.test))
    instances, power, activity = run.instances, run.power, run.activity

    only_netlist = sorted(set(instances) - set(power))
    only_power = sorted(set(power) - set(instances))
    if only_netlist or only_power:
        raise InputError(f"{len(only_netlist)} netlist instances without power and {len(only_power)} power "
                         f"rows without an instance, first {(only_netlist + only_power)[0]}")

    def pin_activity(name, pin):
        if f"{name}.{pin}" not in activity:
            raise InputError(f"no activity of {name}.{pin}")
        return activity[f"{name}.{pin}"]

    # Clocks, with edges counted from each port's own activity, because the
    # bench's period is rounded to its time precision
    run.clocks = sorted(name[len("period_"):-len("_ns")] for name in run.figures
                        if re.fullmatch(r"period_\w+_ns", name) and name != "period_ns")
    if not run.clocks or any(clock not in ports for clock in run.clocks):
        raise InputError(f"clocks {run.clocks} of the report are not all ports of the netlist")
    for clock in run.clocks:
        if clock not in activity or activity[clock][0] <= 0:
            raise InputError(f"no activity of clock port {clock}")
    run.period = {clock: float(run.figures[f"period_{clock}_ns"]) for clock in run.clocks}
    run.cycles = {clock: activity[clock][0] * run.figures["workload_ns"] * 1e-9 / 2 for clock in run.clocks}

    # Structure
    loads = input_loads(instances)
    run.tree, net_branch, others = clock_tree(instances, loads, run.clocks)
    if others:
        net, name, pin = others[0]
        run.failures.append(f"{len(others)} clock net loads are neither tree cells nor clock pins, "
                            f"first {name}.{pin} on {net}")
    scan = scan_tree(instances, loads, "scan_en") if "scan_en" in ports else {"nets": set(), "cells": set()}
    run.unit = units_of(instances, set(net_branch), run.tree, scan)
    run.kinds = {name: cell_kind(*instances[name]) for name in instances}
    run.registers = sorted(name for name, kind in run.kinds.items() if kind == "register")
    run.macros = sorted(name for name, kind in run.kinds.items() if kind == "macro")

    # Branch and clock of every register and macro
    run.branch_clock = {clock: clock for clock in run.clocks}
    for name, (kind, _, clock) in run.tree.items():
        if kind == "gate":
            run.branch_clock[gate_name(name)] = clock
    run.branch = {}
    for name in run.registers + run.macros:
        pins = instances[name][1]
        run.branch[name] = net_branch.get(pins.get("CLK", pins.get("clk")), "other")
    unclocked = [name for name, branch in run.branch.items() if branch == "other"]
    if unclocked:
        run.failures.append(f"{len(unclocked)} registers or macros off the clock trees, first {unclocked[0]}")

    # Register clock pins. The clock pin's energy depends on the state that
    # the register holds, so registers that never change stand for the rest
    # only roughly. Each register's clock part is therefore its own internal
    # power less its output changes times the energy of a change, which a
    # least-squares fit of internal power on clock and output rates gives for
    # its cell. A cell of few registers takes the fit over all registers.
    by_cell = collections.defaultdict(list)
    run.output_rate = {}
    for name in run.registers:
        output = "QN" if "QN" in instances[name][1] else "Q"
        run.output_rate[name] = pin_activity(name, output)
        by_cell[instances[name][0]].append((name, pin_activity(name, "CLK")[0], run.output_rate[name][0],
                                            pin_activity(name, "D")[0], power[name][1]))
    run.pooled = fit_energies([row for rows in by_cell.values() for row in rows])
    if run.pooled is None:
        raise InputError("no fit of register power on clock and output rates")
    run.clock_pin_w = {}
    run.methods = []
    run.held = collections.Counter()
    for cell, rows in sorted(by_cell.items(), key=lambda item: -len(item[1])):
        quiet = [row for row in rows if row[2] == 0 and row[3] == 0 and row[1] > 0]
        run.held.update(round(run.output_rate[row[0]][1]) for row in quiet)
        energies = fit_energies(rows) if len(rows) >= FIT_MIN_REGISTERS else None
        source = "own"
        if energies is None or energies[1] <= 0:
            energies, source = run.pooled, "all registers"
        for name, _, output_rate, _, internal in rows:
            run.clock_pin_w[name] = max(0.0, internal - energies[1] * output_rate)
        quiet_fj = sum(internal / (clock_rate / 2) for _, clock_rate, _, _, internal in quiet) * 1e15
        run.methods.append((cell, len(rows), len(quiet), f"{quiet_fj / len(quiet):.3f}" if quiet else "-",
                            f"{2e15 * energies[0]:.3f}", f"{1e15 * energies[1]:.3f}", source))

    # Stages of the clock trees
    run.stage = {}
    for name, (kind, _, _) in run.tree.items():
        if kind == "gate":
            run.stage[name] = "clock gate"
            continue
        output = instances[name][1]["Y"]
        below_registers, below_macros, below_gates = sinks_below(instances, loads, output)
        if below_macros and not below_registers and not below_gates:
            run.stage[name] = "macro lead branches"
        elif any(pin == "CLK" and run.kinds[other] == "register" for other, pin in loads.get(output, [])):
            run.stage[name] = "leaf buffers"
        else:
            run.stage[name] = "root and trunk buffers"
    run.gates = {}
    for name in sorted(name for name, (kind, _, _) in run.tree.items() if kind == "gate"):
        behind = sinks_below(instances, loads, instances[name][1]["GCLK"], False)[0]
        clock_in = pin_activity(name, "CLK")[0]
        run.gates[gate_name(name)] = (name, len(behind), pin_activity(name, "ENA")[1],
                                      pin_activity(name, "GCLK")[0] / clock_in if clock_in else 0.0)

    # Groups against the report
    run.groups = collections.OrderedDict((key, [0, 0.0, 0.0, 0.0, 0.0]) for key in
                                         ("clock buffers", "clock gates", "registers", "combinational", "macros"))
    for name, values in power.items():
        kind = run.kinds[name]
        if name in run.tree:
            key = "clock gates" if run.tree[name][0] == "gate" else "clock buffers"
        else:
            key = {"register": "registers", "macro": "macros"}.get(kind, "combinational")
        row = run.groups[key]
        row[0] += kind != "physical"
        for index in range(4):
            row[index + 1] += values[index + 1] * 1e3
    run.stated_total = run.stated_mw * len(run.macros)
    run.total = [sum(row[index] for row in run.groups.values()) for index in range(1, 5)]
    figures, groups = run.figures, run.groups
    run.checks = [
        ("clock tree", groups["clock buffers"][4] + groups["clock gates"][4], figures["clock_power_mw"]),
        ("registers", groups["registers"][4], figures["sequential_power_mw"]),
        ("combinational", groups["combinational"][4], figures["combinational_power_mw"]),
        ("macros with the stated part", groups["macros"][4] + run.stated_total, figures["macro_power_mw"]),
        ("internal", run.total[0], figures["internal_power_mw"]),
        ("switching", run.total[1], figures["switching_power_mw"]),
        ("leakage", run.total[2], figures["leakage_power_mw"]),
        ("total with the stated part", run.total[3] + run.stated_total, figures["power_mw"]),
    ]
    run.worst = 0.0
    for label, value, figure in run.checks:
        difference = 100.0 * abs(value - figure) / figure if figure else (0.0 if value == 0 else math.inf)
        run.worst = max(run.worst, difference)
        if difference > TOLERANCE_PCT:
            run.failures.append(f"{label} {value:.4f} mW against {figure:.4f} mW in report.json "
                                f"({difference:.3f} %)")

    # Banks
    banks = collections.OrderedDict()
    for name in run.registers:
        branch = run.branch[name]
        clock = run.branch_clock.get(branch, run.clocks[0])
        row = banks.setdefault(bank_of(name), {"flops": 0, "mw": 0.0, "pins": 0.0, "maps": set(),
                                               "branches": set(), "clock": 0.0, "max": 0.0, "sum": 0.0,
                                               "unit": run.unit[name]})
        changes = 2 * run.output_rate[name][0] / activity[clock][0]
        row["flops"] += 1
        row["mw"] += power[name][4] * 1e3
        row["pins"] += run.clock_pin_w[name] * 1e3
        row["maps"].add(mapping_of(name))
        row["branches"].add(branch)
        row["clock"] += activity[f"{name}.CLK"][0] / activity[clock][0]
        row["max"] = max(row["max"], changes)
        row["sum"] += changes
    run.banks = [(bank, row["unit"], ",".join(sorted(row["maps"])), row["flops"], row["mw"], row["pins"],
                  ",".join(sorted(row["branches"])), row["clock"] / row["flops"], row["max"], row["sum"])
                 for bank, row in sorted(banks.items(), key=lambda item: -item[1]["mw"])]

    # Macro accesses and power
    run.accesses = []
    run.macro_power = []
    for name in run.macros:
        cycles = run.cycles[run.branch_clock.get(run.branch[name], run.clocks[0])]
        accesses = round(pin_activity(name, "ce_in")[1] * cycles)
        writes = round(pin_activity(name, "we_in")[1] * cycles)
        match = re.search(r"(u_re_buffer|u_packer)\.g_macro\[(\d+)\]", name)
        kind = {"u_re_buffer": "RE buffers", "u_packer": "LLR buffers"}[match.group(1)] if match else "other"
        reads_needed, writes_needed = run.need.get(({"RE buffers": "re", "LLR buffers": "llr"}.get(kind),
                                                    int(match.group(2)) if match else -1), (0, 0))
        run.accesses.append((name, kind, accesses, writes, reads_needed, writes_needed))
        clock_mw = run.clock_pj * 1e-12 * pin_activity(name, "clk")[0] * 1e3
        active_mw = (power[name][1] + power[name][2]) * 1e3
        run.macro_power.append((name, run.stated_mw, clock_mw, active_mw - clock_mw, power[name][3] * 1e3,
                                power[name][4] * 1e3 + run.stated_mw))
    return run


def groups_section(run):
    figures = run.figures
    lines = section(1, "Groups")
    lines += paragraph(
        f"The run's total is {figures['power_mw']:.2f} mW at TT over {figures['workload_ns']:,.1f} ns of the "
        f"workload, {figures['power_mw'] - figures['macro_power_mw']:.2f} mW of it in standard cells. Every sum "
        f"of the instances agrees with its figure in report.json within {run.worst:.4f} %, where "
        f"{TOLERANCE_PCT} % would fail. The stated macro power of the locked limits stands in the total and the "
        f"macros' figure, not in internal, switching and leakage.")
    rows = [(key, f"{row[0]:,}", *(mw(value) for value in row[1:])) for key, row in run.groups.items()]
    rows.append(("macros, stated", f"{len(run.macros)}", "-", "-", "-", mw(run.stated_total)))
    cells = sum(row[0] for row in run.groups.values())
    rows.append(("total", f"{cells:,}", *(mw(value) for value in run.total[:3]),
                 mw(run.total[3] + run.stated_total)))
    lines += table("The following table gives the power of each group in mW.",
                   ["Group", "Cells", "Internal", "Switching", "Leakage", "Total"], rows)
    rows = [(label, mw(value), mw(figure), f"{100.0 * (value - figure) / figure:+.4f}")
            for label, value, figure in run.checks]
    return lines + table("The following table compares the sums with the figures of report.json in mW.",
                         ["Sum", "Instances", "report.json", "Difference (%)"], rows)


def units_section(run):
    per_unit = collections.OrderedDict((key, [0, 0, 0.0, 0.0, 0.0, 0.0, 0.0]) for key in UNIT_ORDER)
    for name, values in run.power.items():
        if run.kinds[name] in ("physical", "macro"):
            continue
        row = per_unit[run.unit[name]]
        row[0] += 1
        for index in range(4):
            row[index + 2] += values[index + 1] * 1e3
        if run.kinds[name] == "register":
            row[1] += 1
            row[6] += run.clock_pin_w[name] * 1e3
    standard = sum(row[5] for row in per_unit.values())
    rows = [(key, f"{row[0]:,}", f"{row[1]:,}", *(mw(value) for value in row[2:]),
             f"{100.0 * row[5] / standard:.1f}") for key, row in per_unit.items() if row[0]]
    sums = [sum(row[index] for row in per_unit.values()) for index in range(7)]
    rows.append(("total", f"{sums[0]:,}", f"{sums[1]:,}", *(mw(value) for value in sums[2:]), "100.0"))
    lines = section(2, "Units")
    lines += paragraph(
        f"A register or other named cell takes the unit of its name, and every other cell the unit of most of "
        f"its neighbours on nets of at most {VOTE_MAX_PINS} pins, wave by wave, then on wider nets. The buffers "
        f"and gates of the clock trees form a row of their own, and the top level holds the reset "
        f"synchronizers, the scan enable tree and the cells that no wave reached. The register clock pins are "
        f"the estimate of section 4.")
    header = ["Unit", "Cells", "Registers", "Internal", "Switching", "Leakage", "Total", "Clock pins", "Share (%)"]
    return lines + table("The following table gives the standard-cell power of each unit in mW. Macros are left "
                         "out.", header, rows)


def trees_section(run):
    lines = section(3, "Clock trees")
    stages = ["root and trunk buffers", "macro lead branches", "clock gate", "leaf buffers"]
    for clock in run.clocks:
        branches = [clock] + [gate for gate, row in sorted(run.gates.items()) if run.tree[row[0]][2] == clock]
        rows = []
        cells_mw = 0.0
        for branch in branches:
            cells = collections.defaultdict(lambda: [0, 0.0, 0.0])
            for name, (kind, owner, _) in run.tree.items():
                if (gate_name(name) if kind == "gate" else owner) == branch:
                    row = cells[run.stage[name]]
                    row[0] += 1
                    row[1] += (run.power[name][1] + run.power[name][2]) * 1e3
                    row[2] += run.power[name][4] * 1e3
            behind = [name for name in run.registers if run.branch[name] == branch]
            macros = [name for name in run.macros if run.branch[name] == branch]
            duty = share(run.gates[branch][2] if branch in run.gates else 1.0)
            label = "free clock" if branch == clock else branch
            sinks = {"macro lead branches": f"{len(macros)} macros", "leaf buffers": f"{len(behind):,} registers",
                     "clock gate": f"{run.gates[branch][1]:,} registers" if branch in run.gates else "-"}
            for stage in stages:
                if stage in cells:
                    count, active, total = cells[stage]
                    rows.append((label, stage, count, sinks.get(stage, "-"), duty, mw(active), mw(total)))
                    cells_mw += total
            if behind:
                pins_mw = sum(run.clock_pin_w[name] for name in behind) * 1e3
                rows.append((label, "register clock pins (est.)", "-", f"{len(behind):,} registers", duty, "-",
                             mw(pins_mw)))
        lines += table(f"The following table gives the tree of ``{clock}`` ({1e3 / run.period[clock]:.0f} MHz) by "
                       f"stage, {cells_mw:.3f} mW of cells, with the enable duty of each branch and the estimated "
                       f"clock-pin power of its registers, in mW.",
                       ["Branch", "Stage", "Cells", "Sinks", "Duty", "Int.+sw.", "Total"], rows,
                       ["<", "<", ">", ">", ">", ">", ">"])
    rows = [(gate, run.instances[name][0], run.instances[name][1].get("ENA", "-"), f"{behind:,}", share(duty),
             share(passed), mw(run.power[name][4] * 1e3))
            for gate, (name, behind, duty, passed) in sorted(run.gates.items())]
    return lines + table("The following table gives each clock gate with its enable net, the registers behind it, "
                         "the duty of its enable and the share of clock edges that it passes, from the activity.",
                         ["Gate", "Cell", "Enable net", "Registers", "Enable duty", "Edges passed", "Power (mW)"],
                         rows, ["<", "<", "<", ">", ">", ">", ">"])


def pins_section(run):
    quiet = sum(run.held.values())
    if run.held[1] == quiet:
        held = f"All {quiet:,} registers whose D and QN never change hold QN high"
    elif run.held[0] == quiet:
        held = f"All {quiet:,} registers whose D and QN never change hold QN low"
    else:
        held = f"Of the {quiet:,} registers whose D and QN never change, {run.held[1]:,} hold QN high and " \
               f"{run.held[0]:,} low"
    lines = section(4, "Register clock pins")
    lines += paragraph(
        f"The clock pins of the {len(run.registers):,} registers take an estimated "
        f"{sum(run.clock_pin_w.values()) * 1e3:.3f} mW of their {run.groups['registers'][4]:.3f} mW. The clock "
        f"pin's energy in the Liberty views depends on the state of D, SE, SI and QN. {held}, so they do not give "
        f"the energy of the mix of states that the others hold. Each register's clock part is therefore its own "
        f"internal power less its output changes times the energy of a change. A least-squares fit of internal "
        f"power on the clock and output rates over all registers of a cell gives that energy. Cells with fewer "
        f"than {FIT_MIN_REGISTERS} registers, or a fit without a positive change energy, take the fit over all "
        f"registers ({2e15 * run.pooled[0]:.3f} fJ per cycle, {1e15 * run.pooled[1]:.3f} fJ per change).")
    return lines + table("The following table gives, for each register cell, the clock energy per cycle of its "
                         "quiet registers and of the fit, and the fit's energy per output change, in fJ.",
                         ["Cell", "Registers", "Quiet", "Quiet clock", "Fit clock", "Fit change", "Fit over"],
                         run.methods, ["<", ">", ">", ">", ">", ">", "<"])


def banks_section(run, count):
    free = [row for row in run.banks if row[6] in run.clocks]
    lines = section(5, "Register banks")
    lines += paragraph(
        f"{len(run.banks)} banks hold the {len(run.registers):,} registers. A bank is an RTL register without its "
        f"indices. Its load share is the share of its clock's edges over the workload at which it takes a new "
        f"value, and the changes of single bits bound it. The highest change rate of one bit is a lower bound. "
        f"The sum of the bits' change rates is an upper bound, which bounds nothing where it exceeds 1. The "
        f"clock duty is the share of the free clock's edges that reach the bank's clock pins. {len(free)} banks "
        f"with {sum(row[3] for row in free):,} flops and {sum(row[4] for row in free):.3f} mW run on a free "
        f"clock.")
    rows = [(row[0], row[2], f"{row[3]:,}", mw(row[4]), mw(row[5]), row[6], f"{row[7]:.3f}", share(row[8]),
             share(row[9])) for row in run.banks[:count]]
    lines += table(f"The following table gives the {len(rows)} banks of highest power in mW. The file of banks "
                   f"lists all of them.",
                   ["Bank", "Mapped as", "Flops", "Power", "Clock pins", "Clock root", "Clock duty",
                    "Share, lower bound", "Share, upper bound"], rows,
                   ["<", "<", ">", ">", ">", "<", ">", ">", ">"])
    roots = collections.OrderedDict()
    for row in run.banks:
        entry = roots.setdefault((row[6], row[1]), [0, 0, 0.0, 0.0, []])
        entry[0] += 1
        entry[1] += row[3]
        entry[2] += row[4]
        entry[3] += row[5]
        entry[4].append(row[0].split(".", 1)[-1])
    order = sorted(roots.items(), key=lambda item: (item[0][0] not in run.clocks, item[0][0], -item[1][2]))
    rows = [(root, unit, banks, f"{flops:,}", mw(total), mw(pins), ", ".join(names[:3]))
            for (root, unit), (banks, flops, total, pins, names) in order]
    return lines + table("The following table gives the banks of each unit by clock root, with the three of "
                         "highest power, in mW.",
                         ["Clock root", "Unit", "Banks", "Flops", "Power", "Clock pins", "Largest banks"], rows,
                         ["<", "<", ">", ">", ">", ">", "<"])


def macros_section(run):
    lines = section(6, "Macros")
    lines += paragraph(
        "Accesses are counted from the activity of each macro's chip enable (``ce_in``) and write enable "
        "(``we_in``), as the cycles in which each is high. A read is an access without a write. The seven RE "
        "buffers share one write enable net, so their writes are counted for the seven together. The needed "
        "accesses follow from the case files of the workload. Each RE word is written once, the bundle pass "
        "reads every word once and the candidate pass every word of each accepted candidate's REGs once "
        "(specification, sections 2.5 and 3.1). The bench reads every LLR word of a slot once, after the "
        "slot's SLOT event.")
    rows = []
    groups = collections.OrderedDict()
    for name, kind, accesses, writes, reads_needed, writes_needed in run.accesses:
        shared = kind == "RE buffers"
        rows.append((name, f"{accesses:,}", f"{reads_needed + writes_needed:,}",
                     "shared" if shared else f"{writes:,}", f"{writes_needed:,}",
                     "-" if shared else f"{accesses - writes:,}", f"{reads_needed:,}"))
        group = groups.setdefault(kind, [0, 0, 0, 0, 0])
        group[0] += 1
        group[1] = max(group[1], writes) if shared else group[1] + writes
        group[2] += writes_needed
        group[3] += accesses
        group[4] += reads_needed
    lines += table("The following table gives each macro's accesses over the workload, measured and needed.",
                   ["Macro", "Accesses", "Needed", "Writes", "Needed", "Reads", "Needed"], rows)
    rows = [(kind, count, f"{writes:,}", f"{writes_needed:,}", f"{accesses - writes:,}", f"{reads_needed:,}")
            for kind, (count, writes, writes_needed, accesses, reads_needed) in groups.items()]
    lines += table("The following table gives the writes and reads of each group of macros.",
                   ["Group", "Macros", "Writes", "Needed", "Reads", "Needed"], rows)
    lines += paragraph(
        f"Each macro's power is the stated {run.stated_mw:.1f} mW of the locked limits, the clock pin's "
        f"{run.clock_pj:.3f} pJ per edge of its Liberty view, which no chip enable condition holds back, the "
        f"other pins and the outputs, and {run.macro_leakage_mw:.4f} mW of leakage. No access pattern moves "
        f"the first two.")
    rows = [(name, mw(stated), mw(clock), f"{other:.4f}", mw(leakage), mw(total))
            for name, stated, clock, other, leakage, total in run.macro_power]
    sums = [sum(row[index] for row in run.macro_power) for index in range(1, 6)]
    rows.append(("total", mw(sums[0]), mw(sums[1]), f"{sums[2]:.4f}", mw(sums[3]), mw(sums[4])))
    return lines + table("The following table splits each macro's power in mW.",
                         ["Macro", "Stated", "Clock pin", "Other pins", "Leakage", "Total"], rows)


def baseline(args):
    command = "power_report"
    try:
        run = analyse(args)
    except (InputError, OSError, UnicodeDecodeError) as error:
        return fail(command, error)

    sources = [os.path.abspath(args.run), os.path.abspath(args.netlist)]
    lines = banner("power_baseline.rst", "power tables of a sign-off run", sources)
    lines += groups_section(run) + units_section(run) + trees_section(run) + pins_section(run)
    lines += banks_section(run, args.bank_rows) + macros_section(run)
    try:
        with open(args.tables, "w") as handle:
            handle.write("\n".join(lines))
        with open(args.banks, "w") as handle:
            handle.write(f"# Written by flow/power_report.py from {sources[0]}. Do not edit.\n")
            handle.write("bank\tunit\tmapped_as\tflops\tpower_mw\tclock_pins_mw\tclock_root\tclock_duty\t"
                         "share_lower\tshare_upper\n")
            for row in run.banks:
                handle.write("\t".join([*row[:3], str(row[3]), f"{row[4]:.5f}", f"{row[5]:.5f}", row[6],
                                        f"{row[7]:.5f}", f"{row[8]:.6f}", f"{row[9]:.6f}"]) + "\n")
    except OSError as error:
        return fail(command, error)

    if run.failures:
        for failure in run.failures:
            print(f"  {failure}")
        return fail(command, f"{run.failures[0]}, {len(run.failures)} in all")
    figures = run.figures
    print(f"PASS {command}: {figures['power_mw']:.2f} mW, "
          f"{figures['power_mw'] - figures['macro_power_mw']:.2f} mW in standard cells, groups within "
          f"{run.worst:.4f} % of report.json, {len(run.gates)} gates, {len(run.banks)} banks, "
          f"tables in {args.tables}")
    return 0


# ============================================================================
# Clock gates
# ============================================================================

def read_duty(path):
    """Open, unknown and all cycles of every gate of the RTL, by wrapper instance."""
    duty = {}
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 5 or words[0] != "GATE" or not all(word.isdigit() for word in words[2:]):
                raise InputError(f"{path}:{number}: unread line '{line.rstrip()}'")
            parts = words[1].split(".")
            if len(parts) < 4:
                raise InputError(f"{path}:{number}: no gate in '{words[1]}'")
            duty[".".join(parts[2:-1])] = tuple(int(word) for word in words[2:])
    if not duty:
        raise InputError(f"{path}: no gate")
    return duty


def gates(args):
    command = "clock_gates"
    failures = []
    try:
        with open_text(args.log) as handle:
            lines = [line.rstrip("\n") for line in handle if line.strip()]
        last = lines[-1] if lines else ""
        if args.status != 0 or last != "BENCH PASS":
            return fail(command, f"the workload run exited {args.status}, last line '{last}', see {args.log}")
        duty = read_duty(args.duty)
        _, instances = read_netlist(args.netlist)
    except (InputError, OSError, UnicodeDecodeError) as error:
        return fail(command, error)

    loads = input_loads(instances)
    netlist_gates = {gate_name(name): name for name, (cell, pins) in instances.items()
                     if cell_kind(cell, pins) == "gate"}
    for gate in sorted(set(duty) - set(netlist_gates)):
        failures.append(f"gate {gate} of the RTL is missing in the netlist")
    for gate in sorted(set(netlist_gates) - set(duty)):
        failures.append(f"gate {gate} of the netlist has no duty, it is not a gate of the RTL")

    rows = []
    bank_rows = []
    behind = set()
    duties = []
    for gate in sorted(netlist_gates):
        name = netlist_gates[gate]
        cell, pins = instances[name]
        output = pins.get("GCLK", "")
        registers, macros, _ = sinks_below(instances, loads, output, False) if output else ([], [], [])
        banks = collections.Counter(bank_of(register) for register in registers)
        if not registers:
            failures.append(f"gate {gate} drives no register (output net '{output}')")
        behind.update(registers)
        if gate in duty:
            opened, unknown, cycles = duty[gate]
            if cycles == 0:
                failures.append(f"gate {gate} saw no clock edge, its duty is missing")
                enable = "-"
            else:
                duties.append(opened / cycles)
                enable = f"{100.0 * opened / cycles:.2f}"
        else:
            enable, unknown = "-", 0
        rows.append((gate, cell, f"{len(registers):,}", len(banks), len(macros), enable, unknown))
        bank_rows += [(gate, bank, f"{count:,}") for bank, count in banks.most_common()]

    try:
        with open(args.table, "w") as handle:
            handle.write("\n".join(
                banner("clock_gates.rst", "clock gates of the final netlist",
                       [os.path.abspath(args.netlist), os.path.abspath(args.duty)])
                + table("The following table gives each clock gate of the netlist with the registers, banks and "
                        "macros behind it, the share of the workload's clock cycles in which the RTL run held "
                        "its enable high, and the cycles in which the enable was unknown.",
                        ["Gate", "Cell", "Registers", "Banks", "Macros", "Duty (%)", "Unknown"], rows,
                        ["<", "<", ">", ">", ">", ">", ">"])
                + table("The following table gives the registers behind each gate by bank.",
                        ["Gate", "Bank", "Registers"], bank_rows, ["<", "<", ">"])))
    except OSError as error:
        return fail(command, error)

    if failures:
        for failure in failures:
            print(f"  {failure}")
        return fail(command, f"{failures[0]}, {len(failures)} in all")
    print(f"PASS {command}: {len(netlist_gates)} gates, {len(behind):,} registers behind gates, enable duty "
          f"{100.0 * min(duties):.1f} to {100.0 * max(duties):.1f} % over the workload, BENCH PASS, "
          f"table in {args.table}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tables = commands.add_parser("baseline")
    tables.add_argument("--run", required=True)
    tables.add_argument("--netlist", required=True)
    tables.add_argument("--cases", required=True)
    tables.add_argument("--test", default="workload")
    tables.add_argument("--limits", required=True)
    tables.add_argument("--macro-lib", required=True)
    tables.add_argument("--tables", required=True)
    tables.add_argument("--banks", required=True)
    tables.add_argument("--bank-rows", type=int, default=40)
    report = commands.add_parser("gates")
    report.add_argument("--netlist", required=True)
    report.add_argument("--duty", required=True)
    report.add_argument("--log", required=True)
    report.add_argument("--status", type=int, required=True)
    report.add_argument("--table", required=True)
    args = parser.parse_args()
    return baseline(args) if args.command == "baseline" else gates(args)


if __name__ == "__main__":
    sys.exit(main())
