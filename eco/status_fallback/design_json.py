#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_json.py  -  design description of the STATUS FALLBACK copy
# ----------------------------------------------------------------------------
"""Write the design description of the STATUS FALLBACK source copy.

The copy's own design.json is the starting point. Its RTL, bench, case
files, specification and model are taken from the copy, each bench run
reads the copy's case files through +cases, and the core clock is that of
the 1.1 GHz grade, 0.909 ns, with the grade's functional constraints.

usage: design_json.py COPY_DIR SDC OUTPUT
"""

import json
import os
import sys

PERIOD_NS = 0.909


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    copy_dir, sdc, output = sys.argv[1:]
    with open(os.path.join(copy_dir, "design.json")) as handle:
        design = json.load(handle)

    def existing(path):
        if not os.path.exists(path):
            sys.exit(f"FAIL design_json: {path} does not exist")
        return path

    def moved(path):
        return existing(os.path.join(copy_dir, path))

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{run} +cases={cases}" for run in bench["plusargs"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])

    # Clock and constraints of the 1.1 GHz grade
    design["flow"]["sdc"] = [existing(sdc)]
    for clock in design["clocks"]:
        if clock["port"] == "clk":
            clock["period_ns"] = PERIOD_NS
            clock["target_ns"] = PERIOD_NS

    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design_json: {output} names {len(design['files'])} RTL files in {copy_dir}, "
          f"cases {cases}, clk {PERIOD_NS} ns")


if __name__ == "__main__":
    main()
