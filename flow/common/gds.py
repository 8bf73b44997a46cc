"""Streams a routed DEF to GDS with the kit's cell layouts merged in."""

import argparse
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
CELL_GDS = [f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macros", default="", help="macro names, for their LEF")
    parser.add_argument("--gds", default="", help="further GDS files, such as a partition's")
    parser.add_argument("--lef", default="", help="further LEF files")
    parser.add_argument("--empty", default="", help="pattern of cells that may have no layout")
    args = parser.parse_args()

    # LAYER MAP AND LEF
    # The LEF paths are given in full: the technology file's own are relative
    # to the DEF's folder, and a DEF read from elsewhere would lose its vias.
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefs = [os.path.join(PLATFORM, "lef", name) for name in [TECH_LEF] + CELL_LEFS]
    lefs += [os.path.join(PLATFORM, "lef", f"{name}.lef") for name in args.macros.split()]
    lefs += args.lef.split()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds: the DEF gave {len(tops)} top cells")
    top = tops[0]

    # CELL LAYOUTS
    # The LEF geometry of every placed cell is cleared and the cell is filled
    # from the layout files, which merge into cells of the same name.
    masters = set()
    for path in lefs:
        with open(path) as lef:
            masters.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    placed = set()
    for cell in layout.each_cell():
        if cell.name in masters:
            placed.add(cell.name)
            cell.clear()
    sources = [os.path.join(PLATFORM, "gds", name) for name in CELL_GDS] + args.gds.split()
    for path in sources:
        layout.read(path)

    # CHECK
    empty_allowed = re.compile(args.empty) if args.empty else None
    missing = []
    for name in sorted(placed):
        cell = layout.cell(name)
        if cell.bbox().empty():
            if empty_allowed and empty_allowed.fullmatch(name):
                print(f"gds: {name} has no layout and stays empty")
            else:
                missing.append(name)
    if missing:
        sys.exit(f"gds: no layout for {', '.join(missing[:10])}")
    # BLOCK PLACEMENT
    # The DEF reader puts a mirrored or turned block, whose abstract names a FOREIGN cell,
    # with its origin at the DEF location. DEF means the lower left corner of the block's
    # outline there, so each such instance is moved until its outline's corner is there.
    blocks = set()
    for path in args.lef.split():
        with open(path) as lef:
            blocks.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    moved = 0
    for inst in top.each_inst():
        if inst.cell.name not in blocks:
            continue
        trans = inst.dcplx_trans
        corner = inst.dbbox().p1
        shift = db.DVector(trans.disp.x - corner.x, trans.disp.y - corner.y)
        if shift.length() > 0:
            inst.dcplx_trans = db.DCplxTrans(trans.mag, trans.angle, trans.is_mirror(), trans.disp + shift)
            moved += 1
    if moved:
        print(f"gds: {moved} mirrored or turned blocks moved onto their DEF outline")

    extra = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for name in extra:
        layout.delete_cell_rec(layout.cell(name).cell_index())

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    layout.write(args.out, save)
    print(f"gds: {args.out}, top cell {top.name}, {len(placed)} cell masters")


if __name__ == "__main__":
    main()
