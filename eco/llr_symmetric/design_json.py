#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_json.py  -  design description of the patched source copy
# ----------------------------------------------------------------------------
"""Write the design description of the release 1.1 copy.

Every source path of design.json is taken into the copy's folder, and each
bench run reads the copy's case files through +cases. The constraints are not
patched, so their paths stay.

usage: design_json.py DESIGN_JSON COPY_DIR OUTPUT
"""

import json
import os
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, copy_dir, output = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)

    def moved(path):
        moved_path = os.path.join(copy_dir, path)
        if not os.path.exists(moved_path):
            sys.exit(f"FAIL design_json: {moved_path} does not exist")
        return moved_path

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

    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design_json: {output} names {len(design['files'])} RTL files in {copy_dir}")


if __name__ == "__main__":
    main()
