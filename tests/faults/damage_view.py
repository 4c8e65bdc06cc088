# ----------------------------------------------------------------------------
# damage_view.py  -  deliberate test bug in one hand-off view
# ----------------------------------------------------------------------------
"""Deliberate test bug: damage one view in the build's views folder.

Usage: damage_view.py [sdc|lef|spef|opening]

sdc, the default, renames the port fft_first to fft_start throughout the
functional SDC. lef takes the pin fft_first out of the LEF abstract, and spef
deletes the SPEF. opening fills the opening of fft_first in an abstract that
leaves its pins open, by an obstruction over the pin on its layer. make
views-check must then fail. The build folder is
BUILD_DIR, else build, relative to the project's root. Exits 1 when the view
is missing or does not hold what is to be damaged.
"""

import os
import re
import sys

PORT = "fft_first"
RENAMED = "fft_start"


def main():
    kind = sys.argv[1] if len(sys.argv) > 1 else "sdc"
    view_dir = os.path.join(os.environ.get("BUILD_DIR", "build"), "views")
    paths = {
        "sdc": os.path.join(view_dir, "mawenzi_pdcch_func.sdc"),
        "lef": os.path.join(view_dir, "mawenzi_pdcch.lef"),
        "spef": os.path.join(view_dir, "mawenzi_pdcch.spef"),
        "opening": os.path.join(view_dir, "mawenzi_pdcch.lef"),
    }
    if kind not in paths or len(sys.argv) > 2:
        raise SystemExit(__doc__)
    path = paths[kind]
    if not os.path.isfile(path):
        print(f"damage_view.py: {path} is missing")
        return 1

    if kind == "spef":
        os.remove(path)
        print(f"damage_view.py: deleted {path}")
        return 0

    with open(path) as handle:
        text = handle.read()
    if kind == "opening":
        pin = re.search(r"^  PIN " + PORT + r"\n.*?LAYER (\S+) ;\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;",
                        text, flags=re.M | re.S)
        if not pin:
            print(f"damage_view.py: {path} has no shape of {PORT}")
            return 1
        layer, x0, y0, x1, y1 = pin.groups()
        cover = f"    LAYER {layer} ;\n     RECT  {x0} {y0} {x1} {y1} ;\n"
        damaged, count = re.subn(r"^  OBS\n", lambda match: match.group(0) + cover, text, flags=re.M)
        what = f"covered the pin {PORT} by an obstruction on {layer}"
    elif kind == "sdc":
        damaged, count = re.subn(r"\{" + PORT + r"\}", "{" + RENAMED + "}", text)
        what = f"renamed {PORT} to {RENAMED} {count} times"
    else:
        damaged, count = re.subn(r"^  PIN " + PORT + r"\n.*?^  END " + PORT + r"\n", "", text,
                                 flags=re.M | re.S)
        what = f"took the pin {PORT} out"
    if count == 0:
        print(f"damage_view.py: {path} does not name {PORT} or has no obstruction")
        return 1
    with open(path, "w") as handle:
        handle.write(damaged)
    print(f"damage_view.py: {what} in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
