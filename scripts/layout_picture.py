"""Draws the placed block: cells in blue, macros in grey, placement blockages hatched, and the
gcells that global routing left overflowing in red. With --routes, a routed DEF is drawn as its
met1 to met4 wires instead of cells, and the markers are the detailed router's violations. With
--lines FILE, the clock tree's segments to its own cells and to the SRAM clock pins are drawn over
grey cells, coloured by depth."""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

CELLS, BLOCKAGES, MACROS, OVERFLOW = 200, 201, 202, 203
COLOURS = {CELLS: 0x3070FF, BLOCKAGES: 0xFF8000, MACROS: 0x606060, OVERFLOW: 0xFF0000}
WIRES = {"met1": 0x3070FF, "met2": 0x30C060, "met3": 0xE0C030, "met4": 0xC050C0}
TREE = 210
DEPTHS = [0x000000, 0xD00000, 0xFF8000, 0xC0A000, 0x00A000, 0x0080C0, 0x6000C0, 0xC000A0]


def main(def_file, image, lefs, congestion=None, routes=False, lines=None):
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = lefs
    lefdef.macro_resolution_mode = 1
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = f"OUTLINE ({CELLS}/0)"
    lefdef.produce_placement_blockages = True
    lefdef.placement_blockage_layer = f"BLOCKAGE ({BLOCKAGES}/0)"

    view = lay.LayoutView()
    view.load_layout(def_file, options, True)
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    outline = layout.layer(CELLS, 0)
    macro = layout.layer(MACROS, 0)
    top.shapes(outline).clear()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.bbox().width() > 100 / layout.dbu:
            cell.shapes(macro).insert(cell.shapes(outline))
            cell.shapes(outline).clear()

    # Overflowing gcells from the congestion report, or the router's violations
    if congestion and os.path.exists(congestion):
        overflow = layout.layer(OVERFLOW, 0)
        box = re.compile(r"bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)")
        with open(congestion) as report:
            for line in report:
                found = box.search(line)
                if found:
                    x1, y1, x2, y2 = (round(float(value) / layout.dbu) for value in found.groups())
                    top.shapes(overflow).insert(db.Box(x1, y1, x2, y2))

    # Clock-tree segments, as thin paths from driver to sink
    if lines:
        with open(lines) as segments:
            for line in segments:
                fields = line.split()
                if fields[2] == "register":
                    continue
                depth = min(int(fields[1]), len(DEPTHS) - 1)
                points = [db.Point(round(float(fields[i]) / layout.dbu), round(float(fields[i + 1]) / layout.dbu))
                          for i in (3, 5)]
                width = round((4.0 if depth < 3 else 1.5) / layout.dbu)
                top.shapes(layout.layer(TREE + depth, 0)).insert(db.Path(points, width))

    view.add_missing_layers()
    view.max_hier()
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current().dup()
        colour = COLOURS.get(properties.source_layer)
        if lines and properties.source_layer == CELLS:
            colour = 0xC8C8C8
        elif lines and properties.source_layer >= TREE:
            colour = DEPTHS[properties.source_layer - TREE]
        if routes:
            name = properties.source_name
            if properties.source_layer == CELLS:
                colour = None
            elif name in WIRES:
                colour = WIRES[name]
        properties.visible = colour is not None
        if colour is not None:
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 5 if properties.source_layer == BLOCKAGES else 0
        view.set_layer_properties(layers, properties)
        layers.next()
    view.zoom_fit()
    view.save_image(image, 1500, 1000)


if __name__ == "__main__":
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd", "lef")
    # KLayout reads relative LEF paths from the DEF's folder, so they are made absolute.
    build = os.path.abspath(os.environ.get("HCA_BUILD", "build/hca"))
    routes = "--routes" in sys.argv
    arguments = [argument for argument in sys.argv if argument != "--routes"]
    lines = None
    if "--lines" in arguments:
        position = arguments.index("--lines")
        lines = arguments[position + 1]
        del arguments[position:position + 2]
    main(arguments[1], arguments[2],
         [f"{platform}/sky130_fd_sc_hd.tlef", f"{platform}/sky130_fd_sc_hd_merged.lef",
          f"{build}/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"],
         arguments[3] if len(arguments) > 3 else None, routes, lines)
