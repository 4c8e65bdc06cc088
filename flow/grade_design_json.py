#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grade_design_json.py  -  design description of the 1.1 GHz grade
# ----------------------------------------------------------------------------
"""Write the design description of the 1.1 GHz speed grade.

It starts from release 1.1's generated description. The RTL files move into
the grade's source copy, the bench is the checkout's locked bench, every run
reads release 1.1's case files through +cases, the functional constraints
are the grade's, and the core clock's period and target are 0.909 ns.

usage: grade_design_json.py RELEASE_1_1_JSON GRADE_SRC CASES SDC OUTPUT
"""

import json
import os
import re
import sys

PERIOD_NS = 0.909


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    source, grade_src, cases, sdc, output = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)

    def existing(path):
        if not os.path.exists(path):
            sys.exit(f"FAIL grade_design_json: {path} does not exist")
        return path

    # RTL files of release 1.1's copy, by their path inside the copy
    files = []
    for path in design["files"]:
        match = re.search(r"(^|/)(rtl/.*)$", path)
        if not match:
            sys.exit(f"FAIL grade_design_json: {path} is not an RTL file of the copy")
        files.append(existing(os.path.join(grade_src, match.group(2))))
    design["files"] = files

    bench = design["bench"]
    bench["files"] = [existing(os.path.join("tb", os.path.basename(path))) for path in bench["files"]]
    bench["data"] = [existing(cases)]
    runs = []
    for run in bench["plusargs"]:
        plain = re.sub(r"\s*\+cases=\S+", "", run)
        runs.append(f"{plain} +cases={cases}")
    bench["plusargs"] = runs

    design["flow"]["sdc"] = [existing(sdc)]
    for clock in design["clocks"]:
        if clock["port"] == "clk":
            clock["period_ns"] = PERIOD_NS
            clock["target_ns"] = PERIOD_NS

    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade_design_json: {output} names {len(files)} RTL files in {grade_src}, "
          f"cases {cases}, clk {PERIOD_NS} ns")


if __name__ == "__main__":
    main()
