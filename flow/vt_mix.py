# ----------------------------------------------------------------------------
# vt_mix.py  -  standard cell count by threshold voltage
# ----------------------------------------------------------------------------
"""Count the placed standard cells of a DEF by Vt and check the mix.

Usage: vt_mix.py DEF REPORT

Fill, tap and decap cells are left out of the shares, because they carry no
logic, and macros are counted apart. Exits 1 when the mix is missed and 2
when the DEF cannot be read.
"""

import re
import sys

SLVT_MAX = 35.0
RVT_MIN = 30.0

FLAVOURS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_(R|L|SL)$")
STANDARD = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"^fakeram_\w+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def components(path):
    """Masters of every component in the COMPONENTS section."""
    masters = []
    declared = None
    inside = False
    ended = False
    with open(path) as lines:
        for line in lines:
            ended = line.startswith("END DESIGN")
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    masters.append(match.group(2))
    if not ended:
        raise ValueError(f"{path} does not end with END DESIGN")
    if declared is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    if declared != len(masters):
        raise ValueError(f"{path} declares {declared} components and lists {len(masters)}")
    return masters


def main():
    if len(sys.argv) != 3:
        print("usage: vt_mix.py DEF REPORT", file=sys.stderr)
        return 2
    def_path, report_path = sys.argv[1:]

    try:
        masters = components(def_path)
    except (OSError, ValueError) as error:
        print(f"FAIL vt_mix: cannot read the DEF: {error}")
        return 2

    # Classes
    counts = {flavour: 0 for flavour, _ in FLAVOURS}
    physical = {flavour: 0 for flavour, _ in FLAVOURS}
    macros = {}
    unknown = {}
    for master in masters:
        if PHYSICAL.match(master):
            physical[PHYSICAL.match(master).group(2)] += 1
        elif STANDARD.match(master):
            counts[STANDARD.match(master).group(1)] += 1
        elif MACRO.match(master):
            macros[master] = macros.get(master, 0) + 1
        else:
            unknown[master] = unknown.get(master, 0) + 1
    if unknown:
        print(f"FAIL vt_mix: masters of no known class: {', '.join(sorted(unknown))}")
        return 2
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL vt_mix: {def_path} holds no standard cell")
        return 2

    # Shares and verdict
    share = {flavour: 100.0 * counts[flavour] / total for flavour in counts}
    slvt_met = share["SL"] <= SLVT_MAX
    rvt_met = share["R"] >= RVT_MIN
    verdict = "PASS" if slvt_met and rvt_met else "FAIL"
    summary = (f"{verdict} vt_mix: SLVT {share['SL']:.1f} % (at most {SLVT_MAX:.0f} %), "
               f"RVT {share['R']:.1f} % (at least {RVT_MIN:.0f} %), LVT {share['L']:.1f} % "
               f"of {total} standard cells")

    lines = [
        "Standard cells by threshold voltage",
        f"DEF: {def_path}",
        "",
        f"{'Vt':<8}{'Cells':>10}{'Share':>10}",
    ]
    for flavour, name in FLAVOURS:
        lines.append(f"{name:<8}{counts[flavour]:>10}{share[flavour]:>9.1f}%")
    lines.append(f"{'Total':<8}{total:>10}{100.0:>9.1f}%")
    lines += [
        "",
        "Fill, tap and decap cells, left out of the shares above",
        "",
        f"{'Vt':<8}{'Cells':>10}",
    ]
    for flavour, name in FLAVOURS:
        lines.append(f"{name:<8}{physical[flavour]:>10}")
    lines += ["", "Macros", "", f"{'Master':<20}{'Count':>8}"]
    for master in sorted(macros):
        lines.append(f"{master:<20}{macros[master]:>8}")
    lines += ["", f"Limits: SLVT at most {SLVT_MAX:.0f} %, RVT at least {RVT_MIN:.0f} %", summary]

    try:
        with open(report_path, "w") as report:
            report.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"FAIL vt_mix: cannot write the report: {error}")
        return 2

    print(summary)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
