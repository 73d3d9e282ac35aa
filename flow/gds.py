import os
import re
import sys

import klayout.db as db


def main():
    platform = os.environ["PLATFORM_DIR"]
    design = os.environ["DESIGN_NAME"]
    in_def = os.environ["GDS_DEF"]
    out_gds = os.environ["GDS_OUT"]
    allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "fakeram.*|fakeregfile.*"))

    lef = os.path.join(platform, "lef")
    gds = os.path.join(platform, "gds")
    lef_files = [os.path.join(lef, "asap7_tech_1x_201209.lef")]
    lef_files += [os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lef_files += [os.path.join(lef, name) for name in ("fakeram_256x64.lef", "fakeregfile_128x64.lef")]
    cell_gds = [os.path.join(gds, f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
    for path in lef_files + cell_gds + [in_def]:
        if not os.path.isfile(path):
            sys.exit(f"gds: {path} is missing")

    # The platform's technology gives the layer map. Its LEF paths are
    # relative and would be taken from the DEF's folder, where a miss only
    # warns and drops the vias, so they are replaced by full paths.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(in_def, options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"gds: {in_def} has no cell {design}")

    # The cells keep their names and instances, and only their contents
    # come from the kit's layouts. Vias stay as the DEF gives them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in cell_gds:
        layout.read(path)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(design).copy_tree(top)

    errors = 0
    for cell in result.each_cell():
        if cell.is_empty():
            if allow_empty.fullmatch(cell.name):
                print(f"gds: {cell.name} has no layout and stays an empty cell")
            else:
                print(f"gds: {cell.name} has no layout in the kit")
                errors += 1
        elif cell.name != design and cell.parent_cells() == 0:
            print(f"gds: {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} cells are wrong, nothing written")

    result.write(out_gds)
    print(f"gds: wrote {out_gds} with {sum(1 for _ in result.each_cell())} cells")


if __name__ == "__main__":
    main()
