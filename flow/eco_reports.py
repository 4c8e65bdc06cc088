#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_reports.py  -  change report and spare inventory of a metal ECO
# ----------------------------------------------------------------------------
import argparse
import hashlib
import itertools
import re
import sys
import textwrap
from collections import defaultdict

# No bytecode in the source tree
sys.dont_write_bytecode = True

from def_wiring import Def, EcoError, Library, entry_pins, net_elements, split_entry  # noqa: E402

VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
VT_ORDER = ("RVT", "LVT", "SLVT")
MASTER_VT = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
CHANGES = (("new", "new"), ("tap", "tapped"), ("whole", "routed again whole"))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def text_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


def paragraph(text):
    return textwrap.wrap(text, 100)


def table(headers, rows, right=()):
    """Rows under their headers, columns aligned, numbers to the right."""
    cells = [list(headers)] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    lines = []
    for row in cells:
        parts = [cell.rjust(width) if column in right else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  " + "  ".join(parts).rstrip())
    return lines


# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------
EDIT_WORDS = {"release": 1, "create_net": 1, "disconnect": 2, "connect": 3}


def read_edits(path):
    edits = []
    for number, line in enumerate(text_lines(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] not in EDIT_WORDS or len(words) != EDIT_WORDS[words[0]] + 1:
            raise EcoError(f"{path}:{number}: cannot parse '{line}'")
        edits.append(words)
    if not edits:
        raise EcoError(f"{path} holds no edit")
    return edits


# ----------------------------------------------------------------------------
# Mapping report
# ----------------------------------------------------------------------------
ISLAND_PART = r"[a-z ]+ islands? i\d+(?: and i\d+)* by -?[\d.]+ -?[\d.]+ um"
ISLAND_LINE = re.compile(rf"^{ISLAND_PART}(?:, {ISLAND_PART})*$")
TAP_LINE = re.compile(r"^tap (\S+) (true|complement) (\S+)\s+slack (-?[\d.]+) ps$")


def read_mapping(path, prefix):
    spares = {}
    taps = {}
    for number, line in enumerate(text_lines(path), 1):
        if not line.strip() or ISLAND_LINE.match(line):
            continue
        match = TAP_LINE.match(line)
        if match:
            target, polarity, net, _ = match.groups()
            taps[net] = f"{target}, {polarity}"
            continue
        words = [word.strip("{}") for word in re.findall(r"\{[^}]*\}|\S+", line)]
        if words[0].startswith(prefix) and len(words) >= 4 and len(words) % 2 == 0:
            if words[0] in spares:
                raise EcoError(f"{path}:{number}: {words[0]} is mapped twice")
            spares[words[0]] = (words[1], dict(zip(words[2::2], words[3::2])))
            continue
        raise EcoError(f"{path}:{number}: cannot parse '{line}'")
    if not spares:
        raise EcoError(f"{path} maps no spare cell")
    return spares, taps


# ----------------------------------------------------------------------------
# Plan, touched list and island plan
# ----------------------------------------------------------------------------
def read_plan(path):
    changes = {}
    for number, line in enumerate(text_lines(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("new", "tap", "whole") and len(words) >= 2:
            if words[1] in changes:
                raise EcoError(f"{path}:{number}: net {words[1]} is planned twice")
            changes[words[1]] = words[0]
        elif words[0] != "cut" or len(words) < 2:
            raise EcoError(f"{path}:{number}: cannot parse '{line}'")
    return changes


def read_touched(path):
    names = []
    for number, line in enumerate(text_lines(path), 1):
        words = line.split()
        if len(words) > 1:
            raise EcoError(f"{path}:{number}: cannot parse '{line}'")
        names += words
    if len(set(names)) != len(names):
        raise EcoError(f"{path} names a net twice")
    return names


def read_islands(path):
    lines = text_lines(path)
    if not lines:
        raise EcoError(f"{path} is empty")
    header = lines[0].split()
    wanted = ("island", "x_um", "y_um", "clock", "vt")
    if any(column not in header for column in wanted):
        raise EcoError(f"{path}: header '{lines[0]}' lacks one of {', '.join(wanted)}")
    columns = [header.index(column) for column in wanted]
    islands = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if not words:
            continue
        try:
            island, x, y, clock, vt = (words[column] for column in columns)
            place = (float(x), float(y))
        except (IndexError, ValueError):
            raise EcoError(f"{path}:{number}: cannot parse '{line}'") from None
        if not re.match(r"^i\d+$", island) or vt not in VT_NAMES or island in islands:
            raise EcoError(f"{path}:{number}: cannot parse '{line}'")
        islands[island] = {"place": place, "clock": clock, "vt": VT_NAMES[vt]}
    if not islands:
        raise EcoError(f"{path} lists no island")
    return islands


# ----------------------------------------------------------------------------
# Compare report
# ----------------------------------------------------------------------------
def read_compare(path):
    report = {"sections": {}, "rows": {}, "verdicts": []}
    for number, line in enumerate(text_lines(path), 1):
        if not line.strip():
            continue
        match = re.match(r"^(COMPONENTS|PINS|SPECIALNETS)\s+(identical|DIFFERENT)$", line)
        if match:
            report["sections"][match.group(1)] = match.group(2)
            continue
        match = re.match(r"^untouched nets\s+(\d+) byte-identical, (\d+) differ$", line)
        if match:
            report["untouched"] = (int(match.group(1)), int(match.group(2)))
            continue
        match = re.match(r"^nets rerouted\s+(\d+) \(limit \d+\)$", line)
        if match:
            report["rerouted"] = int(match.group(1))
            continue
        match = re.match(r"^layers changed\s+(.+)$", line)
        if match:
            layers = match.group(1).split()
            report["layers"] = set() if layers == ["none"] else set(layers)
            continue
        match = re.match(r"^M5-M9, V4-V8 by net\s+(\d+) nets differ", line)
        if match:
            report["frozen"] = int(match.group(1))
            continue
        if re.match(r"^net\s+pins\s+shapes\s+open pins\s+layers$", line):
            continue
        match = re.match(r"^(PASS|FAIL) (.+)$", line)
        if match:
            report["verdicts"].append(match.groups())
            continue
        match = re.match(r"^(\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(.*)$", line)
        if match:
            name = match.group(1)
            report["rows"][name] = (int(match.group(2)), int(match.group(3)), int(match.group(4)),
                                    set(match.group(5).split()))
            continue
        raise EcoError(f"{path}:{number}: cannot parse '{line}'")

    missing = [key for key in ("untouched", "rerouted", "layers", "frozen") if key not in report]
    missing += [section for section in ("COMPONENTS", "PINS", "SPECIALNETS")
                if section not in report["sections"]]
    if missing:
        raise EcoError(f"{path} lacks its {', '.join(missing)} line")
    failures = [text for verdict, text in report["verdicts"] if verdict == "FAIL"]
    failures += [f"{section} differs" for section, state in report["sections"].items() if state != "identical"]
    failures += [f"{report['untouched'][1]} untouched nets differ"] if report["untouched"][1] else []
    if failures or not report["verdicts"]:
        raise EcoError(f"{path} does not pass: {failures[0] if failures else 'no verdict line'}")
    if report["rerouted"] != len(report["rows"]):
        raise EcoError(f"{path} states {report['rerouted']} nets rerouted and lists {len(report['rows'])}")
    return report


# ----------------------------------------------------------------------------
# DEF and LEF
# ----------------------------------------------------------------------------
def read_def(path):
    layout = Def(path)
    for section in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if section not in layout.sections:
            raise EcoError(f"{path} has no {section} section")
    if [line for line in layout.lines[-3:] if line.strip()][-1:] != ["END DESIGN"]:
        raise EcoError(f"{path} does not end with END DESIGN")
    names = [line.split()[1] for line in layout.lines[:layout.sections["VIAS"][0]]
             if line.startswith("DESIGN ") and len(line.split()) >= 2]
    if len(names) != 1:
        raise EcoError(f"{path} gives no DESIGN")
    layout.design = names[0]
    declared = layout.lines[layout.sections["NETS"][0]].split()
    if len(declared) < 2 or declared[1] != str(len(layout.nets)):
        raise EcoError(f"{path} declares {' '.join(declared[:2])} and holds {len(layout.nets)} nets")
    units = [line.split() for line in layout.lines[:layout.sections["VIAS"][0]]
             if line.startswith("UNITS DISTANCE MICRONS")]
    if len(units) != 1:
        raise EcoError(f"{path} gives no UNITS DISTANCE MICRONS")
    layout.units = int(units[0][3])
    layout.places = layout.components()
    layout.pin_nets = {}
    layout.instance_pins = defaultdict(dict)
    for name, entry in layout.nets.items():
        for instance, pin in entry_pins(entry):
            layout.pin_nets[(instance, pin)] = name
            layout.instance_pins[instance][pin] = name
    return layout


def stack_order(paths):
    """Routing and cut layers of the LEFs, bottom up, and the other layers below them."""
    wiring = []
    others = []
    for path in paths:
        layer = None
        for line in text_lines(path):
            words = line.split("#")[0].split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["TYPE"] and layer is not None and len(words) >= 2:
                kind = words[1].rstrip(";")
                target = wiring if kind in ("ROUTING", "CUT") else others
                if layer not in wiring and layer not in others:
                    target.append(layer)
                layer = None
            elif words[:1] in (["MACRO"], ["VIA"], ["VIARULE"]):
                layer = None
    if not wiring:
        raise EcoError(f"no routing or cut layer in {', '.join(paths)}")
    return wiring, others


def differing_section(base, eco):
    """The first DEF statement outside NETS where the two differ, or None."""
    texts = []
    for layout in (base, eco):
        first, last = layout.sections["NETS"]
        texts.append(layout.lines[:first] + layout.lines[last + 1:])
    if texts[0] == texts[1]:
        return None
    section = "the header"
    for one, two in itertools.zip_longest(*texts, fillvalue=""):
        if re.match(r"^[A-Z]+ ", one) and not one.startswith("END "):
            section = one.split()[0]
        if one != two:
            return section
    return section


def wiring(entry, library):
    if not entry or not split_entry(entry)[1]:
        return []
    return net_elements(entry, library)


def shapes_by_layer(elements, library):
    shapes = defaultdict(set)
    for element in elements:
        for layer in element.metals(library):
            shapes[layer].add(element.key())
    return shapes


def layers_of(shapes, order):
    unknown = set(shapes) - set(order)
    if unknown:
        raise EcoError(f"layers {', '.join(sorted(unknown))} are in no LEF read")
    return sorted(shapes, key=order.index)


def vt_of(master):
    match = MASTER_VT.match(master)
    if not match:
        raise EcoError(f"master {master} has no _ASAP7_75t_R, _L or _SL suffix")
    return VT_NAMES[match.group(1)]


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
def spare_cells(layout, prefix, islands):
    """Every spare logic cell of the DEF by name, with its island and kind."""
    cells = {}
    for name, (master, place) in layout.places.items():
        if not name.startswith(prefix):
            continue
        match = re.match(r"^(i\d+)_(?:tie|([a-z0-9]+)_(\d+))$", name[len(prefix):])
        if not match:
            raise EcoError(f"{layout.path}: spare name {name} is not {prefix}<island>_<kind>_<n>")
        island, kind, _ = match.groups()
        if island not in islands:
            raise EcoError(f"{layout.path}: {name} lies in island {island}, which the island plan lacks")
        if kind is None:
            continue
        if place is None:
            raise EcoError(f"{layout.path}: {name} is not placed")
        cells[name] = {"island": island, "kind": kind, "master": master, "vt": vt_of(master),
                       "place": place}
        if cells[name]["vt"] != islands[island]["vt"]:
            raise EcoError(f"{name} is {master}, island {island} is {islands[island]['vt']}")
    empty = sorted(set(islands) - {cell["island"] for cell in cells.values()}, key=natural)
    if empty:
        raise EcoError(f"{layout.path} holds no spare cell of island {', '.join(empty)}")
    return cells


def connections(layout, name):
    return layout.instance_pins.get(name, {})


# ----------------------------------------------------------------------------
# Checks and measurements
# ----------------------------------------------------------------------------
def analyse(args):
    library = Library(args.lef)
    wiring_order, other_layers = stack_order(args.lef)
    edits = read_edits(args.edits)
    mapped, tap_signals = read_mapping(args.mapping, args.prefix)
    planned = read_plan(args.plan)
    touched = read_touched(args.touched)
    islands = read_islands(args.islands)
    compares = [read_compare(path) for path in args.compare]
    base = read_def(args.base_def)
    eco = read_def(args.def_file)
    base.block_vias(library)
    eco.block_vias(library)

    # Edits against both DEFs
    created = [words[1] for words in edits if words[0] == "create_net"]
    released = [words[1] for words in edits if words[0] == "release"]
    used = [name for name in released if name.startswith(args.prefix)]
    connected = {(words[1], words[2]): words[3] for words in edits if words[0] == "connect"}
    for words in edits:
        instance = words[1]
        if words[0] == "create_net":
            if instance in base.nets:
                raise EcoError(f"the edit list creates net {instance}, which the base holds")
            if instance not in eco.nets:
                raise EcoError(f"the edit list creates net {instance}, which {args.def_file} lacks")
            continue
        for layout in (base, eco):
            if instance not in layout.places:
                raise EcoError(f"the edit list names {instance}, which is not in {layout.path}")
        if instance.startswith(args.prefix) and instance not in released:
            raise EcoError(f"the edit list rewires {instance} without releasing it")
    for (instance, pin), net in connected.items():
        if eco.pin_nets.get((instance, pin)) != net:
            raise EcoError(f"the edit list connects {instance}/{pin} to {net}, "
                           f"{args.def_file} to {eco.pin_nets.get((instance, pin), 'no net')}")
    for words in edits:
        if words[0] == "disconnect" and (words[1], words[2]) not in connected \
                and (words[1], words[2]) in eco.pin_nets:
            raise EcoError(f"the edit list disconnects {words[1]}/{words[2]}, "
                           f"{args.def_file} leaves it on {eco.pin_nets[(words[1], words[2])]}")

    # Spares of both DEFs
    base_cells = spare_cells(base, args.prefix, islands)
    eco_cells = spare_cells(eco, args.prefix, islands)
    if set(base_cells) != set(eco_cells):
        odd = sorted(set(base_cells) ^ set(eco_cells), key=natural)
        raise EcoError(f"the base and the ECO hold different spares, first {odd[0]}")
    for name in used:
        if name not in base_cells:
            raise EcoError(f"the edit list releases {name}, which is no spare cell of {args.base_def}")
        if base_cells[name]["master"] != eco_cells[name]["master"]:
            raise EcoError(f"{name} is {base_cells[name]['master']} in the base and "
                           f"{eco_cells[name]['master']} in the ECO")
    rewired = {name for name in eco_cells if connections(base, name) != connections(eco, name)}
    if rewired != set(used):
        odd = sorted(rewired ^ set(used), key=natural)
        raise EcoError(f"the spares rewired in the DEFs ({len(rewired)}) are not those that the edit "
                       f"list releases ({len(used)}), first {odd[0]}")
    if set(mapped) != set(used):
        odd = sorted(set(mapped) ^ set(used), key=natural)
        raise EcoError(f"{args.mapping} maps {len(mapped)} spares and the edit list releases "
                       f"{len(used)}, first odd one {odd[0]}")
    for name, (master, pins) in mapped.items():
        if master != eco_cells[name]["master"]:
            raise EcoError(f"{args.mapping} gives {name} as {master}, the DEF as {eco_cells[name]['master']}")
        for pin, net in pins.items():
            if eco.pin_nets.get((name, pin)) != net:
                raise EcoError(f"{args.mapping} puts {name}/{pin} on {net}, the DEF on "
                               f"{eco.pin_nets.get((name, pin), 'no net')}")

    # The DEFs outside their nets
    if base.design != eco.design:
        raise EcoError(f"{args.base_def} holds {base.design} and {args.def_file} {eco.design}")
    section = differing_section(base, eco)
    if section:
        raise EcoError(f"{args.def_file} differs from the base outside NETS, first in {section}, "
                       "so the change is more than metal wiring")

    # Free spares stay on their tie nets with open outputs
    for name, cell in eco_cells.items():
        if name in rewired:
            continue
        tie = f"{args.prefix}{cell['island']}_low"
        for pin, net in connections(eco, name).items():
            output = (cell["master"], pin) in library.outputs
            if cell["kind"] == "flop":
                if pin == "D" and net != tie:
                    raise EcoError(f"free spare {name} has D on {net}, not {tie}")
            elif output or net != tie:
                raise EcoError(f"free spare {name} has {pin} on {net}"
                               + ("" if output else f", not {tie}"))

    # Nets: the touched list, the plan, both compare reports and the DEFs
    changed = sorted(name for name in set(base.nets) | set(eco.nets)
                     if base.nets.get(name) != eco.nets.get(name))
    if set(changed) != set(touched):
        odd = sorted(set(changed) ^ set(touched))
        raise EcoError(f"{len(changed)} nets differ between the DEFs and {args.touched} lists "
                       f"{len(touched)}, first odd one {odd[0]}")
    if set(planned) != set(touched):
        odd = sorted(set(planned) ^ set(touched))
        raise EcoError(f"{args.plan} routes {len(planned)} nets and {args.touched} lists "
                       f"{len(touched)}, first odd one {odd[0]}")
    for path, report in zip(args.compare, compares):
        if report["rerouted"] != len(touched) or set(report["rows"]) != set(touched):
            odd = sorted(set(report["rows"]) ^ set(touched)) or ["none"]
            raise EcoError(f"{path} states {report['rerouted']} nets rerouted, the ECO touches "
                           f"{len(touched)}, first odd one {odd[0]}")
    if {name for name, change in planned.items() if change == "new"} != set(created):
        raise EcoError(f"{args.plan} plans {sum(change == 'new' for change in planned.values())} new "
                       f"nets and the edit list creates {len(created)}")

    nets = {}
    masks = set()
    for name in touched:
        before = base.nets.get(name, "")
        after = eco.nets.get(name, "")
        change = planned[name]
        base_pins = set(entry_pins(before)) if before else set()
        eco_pins = set(entry_pins(after))
        base_elements = wiring(before, library)
        eco_elements = wiring(after, library)
        if change == "tap" and not (base_pins < eco_pins and {element.key() for element in base_elements}
                                    <= {element.key() for element in eco_elements}):
            raise EcoError(f"{args.plan} taps {name}, but the ECO's DEF does not keep its base "
                           "pins and wiring and add pins")
        if change == "whole" and not base_pins - eco_pins:
            raise EcoError(f"{args.plan} routes {name} again whole, but it loses no pin")
        old_shapes = shapes_by_layer(base_elements, library)
        new_shapes = shapes_by_layer(eco_elements, library)
        masks |= {layer for layer in set(old_shapes) | set(new_shapes)
                  if old_shapes.get(layer, set()) != new_shapes.get(layer, set())}
        nets[name] = {"change": change, "base_pins": len(base_pins), "eco_pins": len(eco_pins),
                      "base_layers": layers_of(old_shapes, wiring_order),
                      "eco_layers": layers_of(new_shapes, wiring_order),
                      "shapes": len(eco_elements), "signal": tap_signals.get(name, "")}
    for path, report in zip(args.compare, compares):
        for name, (pins, shapes, _, layers) in report["rows"].items():
            net = nets[name]
            if (pins, shapes, layers) != (net["eco_pins"], net["shapes"], set(net["eco_layers"])):
                raise EcoError(f"{path} gives {name} {pins} pins, {shapes} shapes on "
                               f"{' '.join(sorted(layers))}; the ECO's DEF {net['eco_pins']} pins, "
                               f"{net['shapes']} shapes on {' '.join(net['eco_layers'])}")
        if report["frozen"]:
            raise EcoError(f"{path} finds {report['frozen']} nets that differ on M5 to M9 or V4 to V8")
        if report["layers"] != masks:
            raise EcoError(f"{path} gives the layers changed as {' '.join(sorted(report['layers']))}, "
                           f"the DEFs differ on {' '.join(sorted(masks))}")

    # Pins of other cells that the ECO moves
    moved = []
    for (instance, pin), net in sorted(connected.items()):
        if not instance.startswith(args.prefix):
            moved.append((instance, pin, base.pin_nets.get((instance, pin), "none"), net,
                          base.places[instance][0]))

    return {"wiring_order": wiring_order, "other_layers": other_layers, "eco": eco,
            "islands": islands, "cells": eco_cells, "used": used, "nets": nets,
            "masks": sorted(masks, key=wiring_order.index), "moved": moved}


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
def header(title, args, facts, inputs):
    lines = [title, f"Build: {args.build}", f"Design: {facts['eco'].design}", "",
             "Inputs read:"]
    lines += table(("Input", "File", "sha256"),
                   [(label, path, digest(path)) for label, path in inputs])
    return lines + [""]


def layer_text(layers):
    return " ".join(layers) if layers else "-"


def layer_span(layers, order):
    """Layers as runs of one kind, such as M1 to M4 and V1 to V3."""
    metals = [layer for layer in layers if layer.startswith("M")]
    cuts = [layer for layer in layers if not layer.startswith("M")]
    parts = []
    for group in (metals, cuts):
        if len(group) > 1 and all(order.index(b) - order.index(a) == 2 for a, b in zip(group, group[1:])):
            parts.append(f"{group[0]} to {group[-1]}")
        elif group:
            parts.append(", ".join(group))
    return " and ".join(parts)


def change_report(args, facts, inputs):
    order = facts["wiring_order"]
    cells = facts["cells"]
    units = facts["eco"].units
    masks = facts["masks"]
    kept = [layer for layer in order if layer not in masks]
    lines = header("Metal-only ECO: changes against the base", args, facts, inputs)

    # Masks
    lines += ["1. Masks", ""]
    lines += paragraph(f"The ECO's DEF differs from the base's only in net wiring, on "
                       f"{layer_span(masks, order)}, measured shape by shape on every net. Its cells, "
                       "places, pins and supply wiring are those of the base. The compare report "
                       "passes and gives the same layers changed.")
    lines += [""]
    lines += paragraph(f"A chip taped out with the base needs these {len(masks)} masks made again, "
                       "listed bottom up.")
    lines += [""]
    lines += table(("Order", "Mask"), [(number, layer) for number, layer in enumerate(masks, 1)],
                   right=(0,))
    lines += [""]
    lines += paragraph(f"Every other mask is kept from the base: the front-end layers "
                       f"({', '.join(facts['other_layers'])}) and {', '.join(kept)}.")
    lines += [""]

    # Spares
    used = sorted(facts["used"], key=natural)
    islands = sorted({cells[name]["island"] for name in used}, key=natural)
    rows = []
    for name in used:
        cell = cells[name]
        x, y, orient = cell["place"]
        rows.append((name, cell["island"], cell["kind"], cell["master"], cell["vt"],
                     f"{x / units:.3f}", f"{y / units:.3f}", orient))
    lines += ["2. Spare cells used", ""]
    lines += paragraph(f"The ECO uses {len(used)} spare cells in {len(islands)} islands "
                       f"({', '.join(islands)}). The location is the cell's placed origin in the DEF.")
    lines += [""]
    lines += table(("Cell", "Island", "Kind", "Master", "Vt", "x um", "y um", "Orient"), rows,
                   right=(5, 6))
    lines += [""]

    # Nets
    counts = defaultdict(int)
    for net in facts["nets"].values():
        counts[net["change"]] += 1
    rank = [change for change, _ in CHANGES]
    rows = []
    for name, net in sorted(facts["nets"].items(),
                            key=lambda item: (rank.index(item[1]["change"]), natural(item[0]))):
        rows.append((name, net["change"], net["base_pins"] if net["change"] != "new" else "-",
                     net["eco_pins"], layer_text(net["base_layers"]), layer_text(net["eco_layers"]),
                     net["signal"] or "-"))
    summary = ", ".join(f"{counts[change]} {text}" for change, text in CHANGES)
    lines += ["3. Nets added or rewired", ""]
    lines += paragraph(f"The ECO adds or rewires {len(facts['nets'])} nets: {summary}. A tapped net "
                       "keeps all its base wiring and gains a branch to its new pins. A net routed "
                       "again whole lost pins to the ECO, and its wiring on M1 to M4 was replaced. "
                       "The layers are those of the net's wiring in each DEF, and the signal is the "
                       "function that the mapping tapped.")
    lines += [""]
    lines += table(("Net", "Change", "Base pins", "ECO pins", "Base layers", "ECO layers", "Signal"),
                   rows, right=(2, 3))
    lines += [""]

    # Other cells
    if facts["moved"]:
        lines += ["4. Pins of other cells", ""]
        lines += paragraph("The ECO moves these pins of cells outside the spare islands.")
        lines += [""]
        lines += table(("Cell", "Master", "Pin", "Base net", "ECO net"),
                       [(cell, master, pin, old, new) for cell, pin, old, new, master in facts["moved"]])
        lines += [""]
    return lines


def spare_report(args, facts, inputs):
    cells = facts["cells"]
    islands = facts["islands"]
    used = set(facts["used"])
    kinds = sorted({cell["kind"] for cell in cells.values()})
    lines = header("Spare cells after the metal-only ECO", args, facts, inputs)

    # Islands
    free = defaultdict(int)
    total = defaultdict(int)
    rows = []
    for island in sorted(islands, key=natural):
        entry = islands[island]
        members = sorted((name for name, cell in cells.items() if cell["island"] == island), key=natural)
        taken = [name[len(args.prefix) + len(island) + 1:] for name in members if name in used]
        counts = [sum(1 for name in members if cells[name]["kind"] == kind and name not in used)
                  for kind in kinds]
        for name in members:
            key = (entry["vt"], cells[name]["kind"])
            total[key] += 1
            if name not in used:
                free[key] += 1
        rows.append([island, entry["clock"], entry["vt"], f"{entry['place'][0]:.2f}",
                     f"{entry['place'][1]:.2f}"] + counts
                    + [sum(counts), len(members), " ".join(taken) or "-"])
    lines += ["1. Islands", ""]
    lines += paragraph(f"Each of the {len(islands)} islands is listed below with its free cells by "
                       "kind. Every cell of an island has the island's Vt, and x and y give the "
                       "island's centre. A free cell has its inputs on the island's tie net and its "
                       "outputs open, as the base left it. The last column names the cells that "
                       "the ECO uses. The tie cell of each island is not counted.")
    lines += [""]
    lines += table(["Island", "Clock", "Vt", "x um", "y um"] + kinds + ["Free", "Cells", "Used by the ECO"],
                   rows, right=tuple(range(3, 7 + len(kinds))))
    lines += [""]

    # Totals
    rows = []
    for vt in VT_ORDER + ("All",):
        vts = VT_ORDER if vt == "All" else (vt,)
        count = sum(1 for entry in islands.values() if entry["vt"] in vts)
        if not count:
            continue
        by_kind = [sum(free[(each, kind)] for each in vts) for kind in kinds]
        cell_count = sum(total[(each, kind)] for each in vts for kind in kinds)
        rows.append([vt, count] + by_kind + [sum(by_kind), cell_count - sum(by_kind), cell_count])
    lines += ["2. Totals", ""]
    lines += paragraph("The free cells of all islands are totalled by Vt and kind below.")
    lines += [""]
    lines += table(["Vt", "Islands"] + kinds + ["Free", "Used", "Cells"], rows,
                   right=tuple(range(1, 5 + len(kinds))))
    lines += [""]
    return lines


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="change report and spare inventory of a metal ECO")
    parser.add_argument("--build", required=True, help="build folder named in the headers")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--mapping", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--compare", nargs="+", required=True, help="the ECO's and the check's")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--islands", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--spares", required=True)
    args = parser.parse_args()

    inputs = [("edit list", args.edits), ("mapping", args.mapping), ("plan", args.plan),
              ("touched nets", args.touched)]
    inputs += [("compare report", path) for path in args.compare]
    inputs += [("ECO DEF", args.def_file), ("base DEF", args.base_def), ("island plan", args.islands)]
    try:
        facts = analyse(args)
        changes = change_report(args, facts, inputs)
        spares = spare_report(args, facts, inputs)
        for path, lines in ((args.changes, changes), (args.spares, spares)):
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
    except (EcoError, OSError, ValueError) as error:
        print(f"FAIL eco_reports: {error}", file=sys.stderr)
        sys.exit(1)
    counts = defaultdict(int)
    for net in facts["nets"].values():
        counts[net["change"]] += 1
    print(f"eco_reports: {len(facts['used'])} spares, {len(facts['nets'])} nets "
          f"({', '.join(f'{counts[change]} {change}' for change, _ in CHANGES)}), "
          f"masks {' '.join(facts['masks'])}")


if __name__ == "__main__":
    main()
