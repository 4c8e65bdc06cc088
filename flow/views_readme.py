# ----------------------------------------------------------------------------
# views_readme.py  -  notes on the hand-off views
# ----------------------------------------------------------------------------
"""Write README.txt of the hand-off views, with figures read from the views.

Usage: views_readme.py VIEW_DIR WORK_DIR TOP [--title TEXT] [--intro TEXT]
                       [--report NAME TEXT]...

WORK_DIR holds the comparisons of the written SDC files with the committed
ones, one for each mode and corner. --title replaces the first line, and
--intro the paragraph below it, which is wrapped to 78 columns. Without them
the notes describe the release views of make views. Each --report lists a
further file of VIEW_DIR in the table of files, with its description.

Every view must be present and readable, and the GDS must hold the SRAM as
an empty cell, or no README is written and the script exits 1.
"""

import argparse
import os
import re
import sys
import textwrap

import klayout.db as db

SRAM = "fakeram_256x128"
CORNERS = ("ss", "tt", "ff")
MODES = (("func", "Functional mode"), ("shift", "Scan shift mode"))
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_")
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \(")


def text(path):
    with open(path) as handle:
        return handle.read()


def gds_figures(path, top):
    """Instances of the SRAM in the top cell, which must be empty."""
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(top) or not layout.has_cell(SRAM):
        raise ValueError(f"{path} lacks the cell {top} or {SRAM}")
    if not layout.cell(SRAM).is_empty():
        raise ValueError(f"{SRAM} in {path} is not empty")
    index = layout.cell(SRAM).cell_index()
    return sum(1 for inst in layout.cell(top).each_inst() if inst.cell_index == index)


def lef_figures(path):
    """Size, signal pins by layer, metal layers of the obstruction, and those
    of them left open at the pins instead of blocked over the whole die."""
    lef = text(path)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.M)
    if not size:
        raise ValueError(f"{path} gives no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", lef, re.M | re.S):
        if match.group(1) in ("VDD", "VSS"):
            continue
        layer = re.search(r"LAYER (\S+)", match.group(2)).group(1)
        pins[layer] = pins.get(layer, 0) + 1
    obstruction = lef[lef.index("\n  OBS"):]
    whole = f"0 0 {size.group(1)} {size.group(2)}"
    blocked = re.findall(r"LAYER (M\d+) ;\s*RECT\s+" + re.escape(whole), obstruction)
    if not blocked:
        raise ValueError(f"{path} blocks no metal layer over the die")
    layers = sorted(set(re.findall(r"LAYER (M\d+) ;", obstruction)), key=lambda name: int(name[1:]))
    opened = [layer for layer in layers if layer not in blocked]
    return size.groups(), pins, layers, opened


def instances(path):
    """Instances of a netlist, and how many are fill, decap or tap cells."""
    total = physical = 0
    with open(path) as lines:
        for line in lines:
            match = INSTANCE.match(line)
            if match:
                total += 1
                physical += bool(PHYSICAL.match(match.group(1)))
    return total, physical


def comparison(path):
    """Largest difference of the worst slacks, and of any slack, in ps."""
    report = text(path)
    worst = [abs(float(value)) for value in
             re.findall(r"^worst (?:max|min) +\S+ +\S+ +(-?[\d.]+)$", report, re.M)]
    largest = re.search(r"largest difference ([\d.]+) ps", report)
    if len(worst) != 2 or not largest:
        raise ValueError(f"{path} gives no worst slacks or no largest difference")
    return max(worst), float(largest.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("view_dir")
    parser.add_argument("work_dir")
    parser.add_argument("top")
    parser.add_argument("--title")
    parser.add_argument("--intro")
    parser.add_argument("--report", nargs=2, action="append", default=[], metavar=("NAME", "TEXT"))
    arguments = parser.parse_args()
    view_dir, work_dir, top = arguments.view_dir, arguments.work_dir, arguments.top

    def view(name):
        return os.path.join(view_dir, name)

    try:
        srams = gds_figures(view(f"{top}.gds"), top)
        (width, height), pins, layers, opened = lef_figures(view(f"{top}.lef"))
        netlist, _ = instances(view(f"{top}.v"))
        physical_netlist, physical = instances(view(f"{top}_physical.v"))
        corners = {}
        sram_free = True
        for corner in CORNERS:
            lib = text(view(f"{top}_{corner}.lib"))
            corners[corner] = (re.search(r"nom_voltage : ([\d.]+)", lib).group(1),
                               re.search(r"nom_temperature : ([\d.-]+)", lib).group(1))
            header = " ".join(word for word in lib[:lib.index("library (")].split()
                              if word not in ("/*", "*", "*/"))
            sram_free &= "No port path enters" in header and "does not touch a macro" in header
        with open(view(f"{top}.spef")) as lines:
            nets = sum(1 for line in lines if line.startswith("*D_NET"))
        sdc_lines = {mode: len(text(view(f"{top}_{mode}.sdc")).splitlines()) for mode, _ in MODES}
        spread = {corner: [comparison(os.path.join(work_dir, f"{mode}_{corner}_compare.rpt"))
                           for mode, _ in MODES] for corner in CORNERS}
        vt_report = text(view("vt_mix.rpt"))
        vt_count = re.search(r"^By count: +(.*), (met|missed)$", vt_report, re.M).group(1)
        vt_area = re.search(r"^By area: +(.*), (met|missed)$", vt_report, re.M).group(1)
        for name, description in arguments.report:
            if not description.strip():
                raise ValueError(f"{name} has no description")
            text(view(name))
    except (OSError, ValueError, AttributeError) as error:
        print(f"views_readme.py: {error}")
        return 1

    ss_largest = max(pair[1] for pair in spread["ss"])
    agreement = "exactly" if ss_largest < 0.0005 else f"to within {ss_largest:.3f} ps"
    pin_text = ", ".join(f"{count} on {layer}" for layer, count in sorted(pins.items()))
    obstruction_text = f"{layers[0]} to {layers[-1]} blocked over the die"
    if opened:
        obstruction_text += f" but for an opening at each pin on {' and '.join(opened)}"
    files = [
        (f"{top}.gds", f"layout, {float(width):.3f} x {float(height):.3f} um, with {srams} SRAMs as empty {SRAM} cells"),
        (f"{top}.lef", f"abstract, {sum(pins.values())} signal pins ({pin_text}), VDD and VSS on M9, "
                       + obstruction_text),
        (f"{top}.v", f"routed netlist, {netlist} instances, without fill, decap and tap cells"),
        (f"{top}_physical.v", f"routed netlist, {physical_netlist} instances, {physical} of them fill, "
                              "decap and tap, with supply connections"),
    ]
    for corner in CORNERS:
        voltage, temperature = corners[corner]
        files.append((f"{top}_{corner}.lib",
                      f"timing model at {corner.upper()} ({voltage} V, {float(temperature):.0f} C)"))
    files.append((f"{top}.spef", f"parasitics of {nets} nets, one extraction for every corner"))
    for mode, title in MODES:
        files.append((f"{top}_{mode}.sdc", f"{title.lower()} constraints, {sdc_lines[mode]} lines of plain SDC"))
    files.append(("vt_mix.rpt", "standard cells and their area by threshold voltage"))
    files += [(name, " ".join(description.split())) for name, description in arguments.report]
    files.append(("README.txt", "this file"))

    width_column = max(len(name) for name, _ in files) + 2
    intro = arguments.intro or (
        f"The views of the routed block {top}, written by make views from the database "
        "of the post-route ECO stage. make views-check reads them back. Release 1.3.1 "
        "changed the abstract from the closed form, with every layer blocked over the "
        "die and the pins included, to the open form, in which each signal pin's layer "
        "is open from the pin to the die's edge. A top router that honours the "
        "obstruction may not reach a pin of the closed form.")
    intro = textwrap.wrap(intro, 78, break_on_hyphens=False)
    lines = [
        arguments.title or f"{top} hand-off views",
        "",
        *intro,
        "",
        "Files",
        "",
    ]
    lines += [f"{name:<{width_column}}{description}" for name, description in files]
    lines += [
        "",
        "Caveats",
        "",
        "- The SRAMs have no layout in the kit. The GDS holds each as an instance of",
        f"  the empty cell {SRAM}, which must be replaced by the memory's layout.",
        "- The kit's extraction rules describe one corner, so the one SPEF file serves",
        "  the SS, TT and FF timing alike.",
        f"- {SRAM} has a typical view only, which the constraints derate by 10 %.",
        "  Timing through the SRAMs is an estimate at every corner.",
    ]
    if sram_free:
        lines += [
            "  No port path passes an SRAM, and no SRAM path sets a clock's minimum",
            "  period, so the Liberty files rest on that view only through the SRAMs'",
            "  clock pin load on the clock tree. Each file's header gives the figures.",
        ]
    else:
        lines += ["  Each Liberty file's header names its arcs that rest on that view."]
    lines += [
        "- Port delays in the SDC files count from the clock arrival at the register",
        "  named by -reference_pin, which the committed constraints chose at SS. There",
        f"  the files time as the committed ones {agreement}. At TT and FF the",
        "  committed constraints choose another register, whose clock path shares more",
        "  or less with each port register's. The worst setup and hold slacks there",
        f"  differ by up to {max(pair[0] for corner in ('tt', 'ff') for pair in spread[corner]):.1f} ps, "
        "and single port slacks by up to "
        f"{max(pair[1] for corner in ('tt', 'ff') for pair in spread[corner]):.1f} ps.",
        "",
        f"Standard cells by Vt (vt_mix.rpt): {vt_count} of the count,",
        f"{vt_area} of the area.",
    ]
    with open(view("README.txt"), "w") as readme:
        readme.write("\n".join(lines) + "\n")
    print(f"views_readme.py: wrote {view('README.txt')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
