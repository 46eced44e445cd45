#!/usr/bin/env python3
# =============================================================================
# picture.py
# Placement and routing pictures of milvus_nav from a DEF
# =============================================================================

import argparse

import klayout.db as db
import klayout.lay as lay

# Standard cells are coloured by the unit in their instance name.
UNIT_COLOURS = {
    "u_quote_in":   0xff5050,
    "u_etf_in":     0xffa040,
    "u_fx":         0xffff50,
    "u_spine":      0x50ff50,
    "u_flag_merge": 0x50c0ff,
    "u_apb":        0xc080ff,
    "u_tap":        0xff80c0,
    "u_bist":       0x80ffc0,
    "other":        0xd0d0d0,
}
SLICE_COLOUR = 0x3050a0
PIN_COLOUR   = 0xffffff
M9_COLOUR    = 0x802020

# Signal wires by layer, drawn with --routing
WIRE_COLOURS = {
    "M2": 0x4060ff,
    "M3": 0x40c040,
    "M4": 0xffa040,
    "M5": 0xff40ff,
    "M6": 0x40e0e0,
    "M7": 0xffff60,
}


def unit_of(name):
    for unit in UNIT_COLOURS:
        if name.startswith(unit + ".") or name.startswith(unit + "/"):
            return unit
    return "other"


def macro_sizes(lef_files):
    """Outline of every macro, in um, from the LEF SIZE statements."""
    sizes = {}
    for lef in lef_files:
        macro = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Draw a placed DEF to PNG.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--routing", action="store_true", help="draw the signal wires")
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_obstructions = False
    config.produce_labels = False
    config.instance_property_name = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.special_routing_suffix = ".SPECIAL"
    options.lefdef_config = config

    view = lay.LayoutView()
    view.load_layout(args.def_file, options, True)
    layout = view.cellview(0).layout()
    top = layout.top_cell()

    # Drawing layers: slices, one per unit, bumps' top metal and pins
    drawn = {}
    wires = list(WIRE_COLOURS) if args.routing else []
    for index, key in enumerate(["slice", *UNIT_COLOURS, "m9", "pins", *wires]):
        drawn[key] = layout.layer(db.LayerInfo(1000 + index, 0, f"draw_{key}"))

    # The reader leaves the macros empty, so outlines come from the LEF sizes.
    # Shapes are added only after the walk, which inserting would disturb.
    sizes = macro_sizes(args.lef)
    outlines = []
    for inst in top.each_inst():
        cell = inst.cell
        if cell.name not in sizes:
            continue
        width, height = sizes[cell.name]
        trans = inst.dcplx_trans
        box = trans * db.DBox(0, 0, width, height)
        # A block that the reader leaves empty is placed without the offset
        # that a mirror needs, so its outline is moved onto the DEF location.
        if inst.cell.bbox().empty():
            box = box.moved(trans.disp.x - box.left, trans.disp.y - box.bottom)
        box = box.to_itype(layout.dbu)
        key = "slice" if cell.name == "nav_slice" else unit_of(str(inst.property(1) or ""))
        outlines.append((key, box))
    for key, box in outlines:
        top.shapes(drawn[key]).insert(box)

    for info in layout.layer_infos():
        source = layout.find_layer(info)
        if info.name in ("M9", "M9.SPECIAL"):
            top.shapes(drawn["m9"]).insert(top.shapes(source))
        elif info.name.endswith(".PIN"):
            top.shapes(drawn["pins"]).insert(top.shapes(source))
        elif info.name in wires:
            top.shapes(drawn[info.name]).insert(top.shapes(source))

    view.clear_layers()
    colours = {"slice": SLICE_COLOUR, "m9": M9_COLOUR, "pins": PIN_COLOUR,
               **UNIT_COLOURS, **WIRE_COLOURS}
    for key in ["m9", "slice", *UNIT_COLOURS, *wires, "pins"]:
        info = layout.get_info(drawn[key])
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = colours[key]
        props.frame_color = colours[key]
        props.dither_pattern = 1 if key == "m9" else 0
        props.width = 1
        view.insert_layer(view.end_layers(), props)

    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.max_hier_levels = 1
    view.zoom_fit()

    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)


if __name__ == "__main__":
    main()
