# ----------------------------------------------------------------------------
# gds.py  -  merge the final DEF with the cell layouts
# ----------------------------------------------------------------------------
"""Stream the routed DEF to GDS with the kit's cell layouts.

Usage: gds.py DEF GDS TOP

The standard cells come from the kit's GDS files and stay instances. The
SRAM macro has no layout in the kit, so its cell is left empty, as in the
stock flow, and sign-off takes it as a black box drawn from its LEF. Its LEF
pins are not drawn here, because the rule deck would then judge them as
metal, and many lie 24 nm from the macro's own supply pins (M4.S.2).

The library and cell headers carry the time of the checkout's last commit,
or SOURCE_DATE_EPOCH where it is set, so two builds of one commit write the
same bytes.
"""

import os
import subprocess
import sys
import time

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
VTS = ("R", "L", "SL")
MACROS = ("fakeram_256x128",)
LEFS = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VTS
] + [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in MACROS]
CELL_GDS = [os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in VTS]
TECHNOLOGY = os.path.join(PLATFORM, "KLayout", "asap7.lyt")
PIN_DATATYPE, DRAWN_DATATYPE = 251, 0
BGNLIB, BGNSTR = b"\x01\x02", b"\x05\x02"


def read_def(path):
    """The DEF with every macro as its LEF view, on the platform's layer map."""
    technology = db.Technology()
    technology.load(TECHNOLOGY)
    options = technology.load_layout_options
    config = options.lefdef_config
    # Relative LEF paths in the technology file would count from the DEF's
    # folder, so the LEFs are given in full.
    config.lef_files = LEFS
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(path, options)
    return layout


def replace_cells(layout, top_name):
    """Overwrite the LEF views of the standard cells with their layouts, and
    empty the macro's."""
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    used = {layout.cell(index).name for index in layout.cell(top_name).called_cells()}
    for path in CELL_GDS:
        layout.read(path, options)
    for cell in list(layout.top_cells()):
        if cell.name != top_name:
            cell.prune_cell()
    for name in MACROS:
        if layout.has_cell(name):
            layout.cell(name).clear()
    missing = sorted(name for name in used
                     if "_ASAP7_75t_" in name and layout.cell(name).is_empty())
    if missing:
        raise SystemExit(f"gds.py: no layout for {', '.join(missing)}")


def draw_port_pins(layout, top):
    """Port pins are drawn as metal too, so that the rule deck sees them."""
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        top.shapes(drawn).insert(top.shapes(index))


def commit_time():
    """Seconds since 1970 of SOURCE_DATE_EPOCH, or else of the last commit."""
    value = os.environ.get("SOURCE_DATE_EPOCH", "")
    if not value:
        result = subprocess.run(["git", "log", "-1", "--format=%ct"],
                                capture_output=True, text=True)
        value = result.stdout.strip()
    if not value.isdigit():
        raise SystemExit("gds.py: no commit date, set SOURCE_DATE_EPOCH outside a git checkout")
    return int(value)


def set_dates(path, seconds):
    """Write the time into every BGNLIB and BGNSTR record, as the modification
    and the access date, in UTC."""
    stamp = time.gmtime(seconds)
    fields = (stamp.tm_year, stamp.tm_mon, stamp.tm_mday,
              stamp.tm_hour, stamp.tm_min, stamp.tm_sec) * 2
    date = b"".join(field.to_bytes(2, "big") for field in fields)
    with open(path, "r+b") as handle:
        data = bytearray(handle.read())
        position = count = 0
        while position + 4 <= len(data):
            length = int.from_bytes(data[position:position + 2], "big")
            if length < 4:
                break
            if data[position + 2:position + 4] in (BGNLIB, BGNSTR):
                if length != 4 + len(date):
                    raise SystemExit(f"gds.py: date record of {length} bytes at {position} in {path}")
                data[position + 4:position + length] = date
                count += 1
            position += length
        if not count:
            raise SystemExit(f"gds.py: no library header in {path}")
        handle.seek(0)
        handle.write(data)
    return count


def write_gds(layout, path, seconds):
    """Write beside the target and rename, so that a reader never meets a
    half-written file."""
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    partial = f"{path}.{os.getpid()}"
    try:
        layout.write(partial, options)
        dated = set_dates(partial, seconds)
        os.replace(partial, path)
    finally:
        if os.path.exists(partial):
            os.remove(partial)
    return dated


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    def_path, gds_path, top_name = sys.argv[1:]
    if not os.path.isfile(def_path):
        raise SystemExit(f"gds.py: cannot read {def_path}")
    seconds = commit_time()
    layout = read_def(def_path)
    if not layout.has_cell(top_name):
        raise SystemExit(f"gds.py: {def_path} holds no cell {top_name}")
    replace_cells(layout, top_name)
    draw_port_pins(layout, layout.cell(top_name))
    dated = write_gds(layout, gds_path, seconds)
    print(f"gds.py: wrote {gds_path}, {layout.cells()} cells, {dated} headers dated from the commit")


if __name__ == "__main__":
    main()
