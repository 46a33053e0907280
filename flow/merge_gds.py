import sys

import pya

PIN_LAYERS = [67, 68, 69, 70, 71, 72]  # li1, met1 to met5
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def words(value):
    return [item for item in value.split() if item]


def main():
    def_file = globals()["def"]
    lef_files = words(globals()["lefs"])
    gds_files = words(globals()["gds"])
    out_file = globals()["out"]

    # DEF WITH LEF VIEWS
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = globals()["map"]
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.dbu = 0.001
    config.produce_cell_outlines = False
    config.produce_obstructions = False
    config.produce_blockages = False
    layout = pya.Layout()
    layout.read(def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge_gds: expected one top cell in {def_file}, found {len(tops)}")
    top = tops[0]

    # CELL LAYOUTS
    # Every cell but the top and the router's vias loses its LEF view, and the
    # kit's GDS then fills it by name.
    abstracts = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            abstracts.add(cell.name)
            cell.clear()
    for gds in gds_files:
        layout.read(gds)
    empty = sorted(name for name in abstracts if layout.cell(name).bbox().empty())
    if empty:
        sys.exit(f"merge_gds: no layout for {len(empty)} cells: {' '.join(empty[:10])}")

    # PIN SHAPES
    # The top's pins are also drawn as metal, or the wires into them can read as
    # stopping short.
    copied = 0
    for number in PIN_LAYERS:
        pin = layout.find_layer(number, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        shapes = top.shapes(pin)
        for shape in shapes.each(pya.Shapes.SBoxes | pya.Shapes.SPolygons | pya.Shapes.SPaths):
            top.shapes(drawing).insert(shape)
            copied += 1

    save = pya.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(out_file, save)
    print(f"merge_gds: {top.name}, {len(abstracts)} cells from {len(gds_files)} files, "
          f"{copied} pin shapes drawn, written to {out_file}")


main()
