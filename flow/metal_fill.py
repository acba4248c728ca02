"""Metal fill of Metal2 to Metal5 over the core, up to a density per tile.

The router's fill and the kit's filler place their shapes on fixed grids with
wide spacing, so the routed channel and the macro strips keep under 25% of
Metal2 to Metal5 in 800 um windows. This step adds 1 um wide fill along each
layer's routing direction wherever a tile of the core is below its target,
at the fill rules' spacings of 0.42 um to metal and to other fill.
"""

import argparse
import json

import klayout.db as db

LAYERS = {
    "Metal2": (10, "vertical"),
    "Metal3": (30, "horizontal"),
    "Metal4": (50, "vertical"),
    "Metal5": (67, "horizontal"),
}
DRAWN = 0
PIN = 2
FILLER = 22
NOFILL = 23
SLIT = 24
TRANS = (26, 0)

WIDTH = 1.0
LENGTH = 4.58
SPACE = 0.42
TRANS_SPACE = 1.0
MACRO_MARGIN = 1.0


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the run")
    parser.add_argument("--target", type=float, default=0.35)
    parser.add_argument("--tile", type=float, default=50.0)
    return parser.parse_args()


def layer_region(layout, top, number, datatypes, box):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec_touching(index, box))
    return region


def fill_cell(layout, name, number, width, height):
    # the cell's box carries half the spacing on every side, so boxes that abut keep the rule
    cell = layout.create_cell(name)
    half = db.DBox(0, 0, width + SPACE, height + SPACE)
    shape = db.DBox(SPACE / 2, SPACE / 2, SPACE / 2 + width, SPACE / 2 + height)
    cell.shapes(layout.layer(number, FILLER)).insert(shape)
    return cell, half


def main():
    args = parse_args()
    plan = json.load(open(args.floorplan))
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    core = db.DBox(*plan["core"]).to_itype(dbu)
    tile = int(round(args.tile / dbu))

    # macros keep their own metal on Metal1 to Metal4
    macros = db.Region()
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name.startswith("RM_IHPSG13_"):
            macros.insert(instance.bbox())
    macros = macros.sized(int(MACRO_MARGIN / dbu))

    for name, (number, direction) in LAYERS.items():
        if direction == "vertical":
            strip, box = fill_cell(layout, f"BRX_FILL_{name}_STRIP", number, WIDTH, LENGTH)
        else:
            strip, box = fill_cell(layout, f"BRX_FILL_{name}_STRIP", number, LENGTH, WIDTH)
        square, square_box = fill_cell(layout, f"BRX_FILL_{name}_SQUARE", number, WIDTH, WIDTH)
        strip_box = box.to_itype(dbu)
        square_box = square_box.to_itype(dbu)
        added = 0
        filled_tiles = 0

        y = core.bottom
        while y < core.top:
            x = core.left
            while x < core.right:
                area = db.Box(x, y, min(x + tile, core.right), min(y + tile, core.top))
                tile_region = db.Region(area)
                present = layer_region(layout, top, number, (DRAWN, PIN, FILLER), area) & tile_region
                present.merge()
                density = present.area() / area.area()
                if density >= args.target:
                    x += tile
                    continue

                # room for fill: away from metal, other fill, keep-outs and the macros
                search = area.enlarged(db.Vector(int(2 / dbu), int(2 / dbu)))
                blocked = layer_region(layout, top, number, (DRAWN, PIN, FILLER), search)
                blocked = blocked.sized(int(SPACE / 2 / dbu))
                blocked += layer_region(layout, top, number, (NOFILL, SLIT), search)
                trans = layer_region(layout, top, TRANS[0], (TRANS[1],), search)
                blocked += trans.sized(int((TRANS_SPACE - SPACE / 2) / dbu))
                if number != 67:
                    blocked += macros & db.Region(search)
                room = tile_region - blocked

                # strips first, then squares in what the strips leave
                scratch = layout.create_cell("BRX_FILL_SCRATCH")
                left = db.Region()
                scratch.fill_region(room, strip.cell_index(), strip_box, None, left,
                                    db.Vector(0, 0), None)
                scratch.fill_region(left, square.cell_index(), square_box, None, None,
                                    db.Vector(0, 0), None)

                # keep an even share of the candidates, enough to reach the target
                candidates = list(scratch.each_inst())
                pieces = []
                for instance in candidates:
                    cell = layout.cell(instance.cell_index)
                    piece_area = (WIDTH * LENGTH if cell.name.endswith("STRIP") else WIDTH * WIDTH)
                    pieces.append((instance, piece_area / (dbu * dbu)))
                need = (args.target - density) * area.area()
                offered = sum(piece for _, piece in pieces)
                share = 1.0 if offered <= need else need / offered
                kept = 0.0
                credit = 0.0
                for instance, piece in pieces:
                    credit += share * piece
                    if credit >= piece / 2 and kept < need:
                        top.insert(instance.cell_inst)
                        credit -= piece
                        kept += piece
                        added += 1
                if pieces:
                    filled_tiles += 1
                layout.delete_cell(scratch.cell_index())
                x += tile
            y += tile
        print(f"{name}: {added} fill shapes added in {filled_tiles} tiles under {args.target:.0%}")

    layout.write(args.out)


if __name__ == "__main__":
    main()
