# ======================================================================
# stream_gds.py
# Streams the final DEF to GDS with the kit's cells
# ======================================================================

import os
import sys

import klayout.db as db

DESIGN = "oilbird_rsv"

# fakeram macros ship a LEF abstract only, so their cells stay empty
EMPTY_ALLOWED = ("fakeram",)


def main(def_path, gds_path):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lef_dir = os.path.join(platform, "lef")
    gds_dir = os.path.join(platform, "gds")

    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options

    # LEF paths in the technology file count from the DEF's folder, so
    # they are given here in full to keep the vias.
    options.lefdef_config.lef_files = [
        os.path.join(lef_dir, name)
        for name in (
            "asap7_tech_1x_201209.lef",
            "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef",
            "asap7sc7p5t_28_R_1x_220121a.lef",
            "fakeram_256x128.lef",
            "fakeram7_64x28.lef",
        )
    ]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    top_index = layout.cell(DESIGN).cell_index()

    # Cell abstracts from LEF give way to the kit's drawn cells
    for cell in layout.each_cell():
        if cell.cell_index() == top_index:
            continue
        if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
            continue
        cell.clear()

    for name in ("L", "SL", "R"):
        layout.read(os.path.join(gds_dir, f"asap7sc7p5t_28_{name}_220121a.gds"))

    result = db.Layout()
    result.dbu = layout.dbu
    top = result.create_cell(DESIGN)
    top.copy_tree(layout.cell(DESIGN))

    errors = 0
    empty = 0
    for cell in result.each_cell():
        if cell.is_empty():
            if cell.name.startswith(EMPTY_ALLOWED):
                empty += 1
            else:
                print(f"error: cell {cell.name} has no drawn layout")
                errors += 1
        elif cell.name != DESIGN and cell.parent_cells() == 0:
            print(f"error: orphan cell {cell.name}")
            errors += 1

    vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA"))
    print(f"cells {result.cells()}, via cells {vias}, empty macro cells {empty}")
    if vias == 0:
        print("error: no via cells, so the LEF files were not read")
        errors += 1
    if errors:
        return 1

    result.write(gds_path)
    print(f"wrote {gds_path}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: stream_gds.py DEF GDS")
    sys.exit(main(sys.argv[1], sys.argv[2]))
