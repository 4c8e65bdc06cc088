#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grade_design_json.py  -  design description of a build on release 1.1
# ----------------------------------------------------------------------------
"""Write the design description of a build laid out again from release 1.1.

It starts from release 1.1's generated description. The RTL files move into
the build's source copy, the bench is the checkout's locked bench, every run
reads release 1.1's case files through +cases, and the functional
constraints are the build's. The core clock's period and target are 0.909 ns,
the 1.1 GHz grade's, unless --period gives another. --spec names the
specification when the build's copy holds its own.

usage: grade_design_json.py [--period NS] [--spec DOC] RELEASE_1_1_JSON COPY CASES SDC OUTPUT
"""

import json
import os
import re
import sys

GRADE_PERIOD_NS = 0.909


def main():
    arguments = sys.argv[1:]
    options = {"--period": None, "--spec": None}
    while arguments and arguments[0] in options:
        if len(arguments) < 2:
            sys.exit(__doc__)
        options[arguments[0]] = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 5:
        sys.exit(__doc__)
    source, copy, cases, sdc, output = arguments
    period = GRADE_PERIOD_NS
    if options["--period"] is not None:
        try:
            period = float(options["--period"])
        except ValueError:
            sys.exit(f"FAIL grade_design_json: period {options['--period']} is no number")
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
        files.append(existing(os.path.join(copy, match.group(2))))
    design["files"] = files

    bench = design["bench"]
    bench["files"] = [existing(os.path.join("tb", os.path.basename(path))) for path in bench["files"]]
    bench["data"] = [existing(cases)]
    runs = []
    for run in bench["plusargs"]:
        plain = re.sub(r"\s*\+cases=\S+", "", run)
        runs.append(f"{plain} +cases={cases}")
    bench["plusargs"] = runs

    if options["--spec"] is not None:
        design["spec"] = existing(options["--spec"])
    design["flow"]["sdc"] = [existing(sdc)]
    for clock in design["clocks"]:
        if clock["port"] == "clk":
            clock["period_ns"] = period
            clock["target_ns"] = period

    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade_design_json: {output} names {len(files)} RTL files in {copy}, "
          f"cases {cases}, clk {period} ns")


if __name__ == "__main__":
    main()
