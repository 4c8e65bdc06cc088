#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_file.py  -  signal pins of a DEF as a small DEF of their own
# ----------------------------------------------------------------------------
"""Write the design name, units, die area and signal pins of a DEF.

usage: pin_file.py SOURCE_DEF OUTPUT NOTE

NOTE is a line that says where SOURCE_DEF came from. It goes into the
output's header.
"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, output, note = sys.argv[1:]
    text = open(source).read()

    header = {}
    for key in ("DESIGN", "UNITS", "DIEAREA"):
        found = re.search(rf"^{key} .*;$", text, re.M)
        if not found:
            sys.exit(f"pin_file: {source} has no {key} line")
        header[key] = found.group(0)

    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS$", text, re.M | re.S)
    if not section:
        sys.exit(f"pin_file: {source} has no PINS section")
    entries = [entry.strip() for entry in section.group(1).split(";") if entry.strip()]
    signals = [entry for entry in entries if not re.search(r"USE (POWER|GROUND)", entry)]
    if not signals:
        sys.exit(f"pin_file: {source} has no signal pins")

    with open(output, "w") as handle:
        handle.write(f"# {output.split('/')[-1]}  -  signal pins of the block's hand-off\n")
        handle.write(f"# Written by flow/pin_file.py from {note}\n")
        handle.write("VERSION 5.8 ;\n")
        for key in ("DESIGN", "UNITS", "DIEAREA"):
            handle.write(header[key] + "\n")
        handle.write(f"\nPINS {len(signals)} ;\n")
        for entry in signals:
            lines = [line.rstrip() for line in entry.split("\n")]
            handle.write("    " + "\n".join(lines) + " ;\n")
        handle.write("END PINS\n\nEND DESIGN\n")
    print(f"pin_file: {len(signals)} signal pins of {source} written to {output}")


if __name__ == "__main__":
    main()
