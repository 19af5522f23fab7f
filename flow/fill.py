# Activ, GatPoly and metal density fill
#
# Usage:
#   $PYTHON_EXE flow/fill.py IN_GDS OUT_GDS

import sys
import time

import klayout.db as kdb

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)

# Metal layers that get gap fill, by GDS layer number
METALS = {"Metal2": 10, "Metal3": 30, "Metal4": 50}

# Front-end keep-out around every cell and the seal ring
# It covers the largest fill spacing of the kit's rules (Activ:filler to
# PWell:block, 1.5 um), so no layer inside a cell has to be read.
FRONT_MARGIN = 1.6

# Activ squares with a GatPoly bar across each, in two passes of decreasing size
# Each entry gives the Activ side, the bar's length and width, and the pitch in x
# and y. The bar ends 0.2 um past the square (end cap 0.18 um), neighbouring bars
# are 0.8 um apart and neighbouring squares at least 1.0 um.
FRONT_PATTERNS = [
    (4.0, 4.4, 2.4, 5.2, 5.0),
    (1.6, 2.0, 0.8, 2.8, 2.6),
]

# Metal squares, largest first, 0.42 um apart and from any other metal
METAL_SPACE = 0.42
METAL_SIZES = [4.0, 2.0, 1.0]

# Metal gap fill goes only into tiles that are below this coverage
METAL_TILE = 100.0
METAL_TILE_TARGET = 0.32


def log(message):
    print(f"fill: {message}", flush=True)


def box(layout, left, bottom, right, top):
    return kdb.DBox(left, bottom, right, top).to_itype(layout.dbu)


def fill_passes(layout, target, region, patterns):
    """Fill region with each (cell, footprint) in turn and count the arrays placed."""
    placed = 0
    for cell, footprint in patterns:
        remaining = kdb.Region()
        unfilled = kdb.Region()
        step_x = kdb.Vector(footprint.width(), 0)
        step_y = kdb.Vector(0, footprint.height())
        before = target.child_instances()
        target.fill_region(region, cell.cell_index(), footprint, step_x, step_y, None,
                           remaining, kdb.Vector(0, 0), unfilled, kdb.Box())
        placed += target.child_instances() - before

        # Pass on the polygons that took no pattern at all as well as the leftovers
        # fill_region returns those two apart. Dropping the first lost every gap narrower
        # than the largest pattern: in run 020 a 800 um window of Metal2 ended at 23%.
        region = remaining + unfilled
    return placed


def main():
    if len(sys.argv) != 3:
        print("fill: expected IN_GDS OUT_GDS")
        return 1
    in_gds, out_gds = sys.argv[1:]
    start = time.time()

    layout = kdb.Layout()
    layout.read(in_gds)
    top = layout.top_cell()
    dbu = layout.dbu
    log(f"read {in_gds} ({top.name}) in {time.time() - start:.0f} s")

    # Find the area inside the seal ring
    seal_index = layout.find_layer(*EDGE_SEAL)
    if seal_index is None:
        print("fill: no seal ring (EdgeSeal) in the layout")
        return 1
    seal = kdb.Region(top.begin_shapes_rec(seal_index))
    seal.merge()
    inside = seal.holes()
    if inside.is_empty():
        print("fill: the seal ring encloses nothing")
        return 1

    # Collect the outlines of cells, macros and pads
    cells = kdb.Region()
    hard = kdb.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA") or name.endswith("FILL_CELL") or name == "sealring":
            continue
        cells.insert(instance.bbox())
        if not name.startswith("sg13g2_") or name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")):
            hard.insert(instance.bbox())
    cells.merge()
    hard.merge()
    log(f"{cells.count()} cell outlines merged, {hard.count()} macro and pad outlines")

    # Fill Activ and GatPoly outside every cell
    margin = int(round(FRONT_MARGIN / dbu))
    free = inside.sized(-margin) - cells.sized(margin)
    activ = layout.layer(*ACTIV_FILL)
    gatpoly = layout.layer(*GATPOLY_FILL)
    scratch = layout.create_cell("fill_scratch")
    patterns = []
    for side, bar_length, bar_width, pitch_x, pitch_y in FRONT_PATTERNS:
        pattern = layout.create_cell(f"front_fill_{side}")
        pattern.shapes(activ).insert(box(layout, 0, 0, side, side))
        overhang = (bar_length - side) / 2
        offset = (side - bar_width) / 2
        pattern.shapes(gatpoly).insert(box(layout, -overhang, offset, side + overhang, offset + bar_width))
        inset_x = (pitch_x - side) / 2
        inset_y = (pitch_y - side) / 2
        patterns.append((pattern, box(layout, -inset_x, -inset_y, side + inset_x, side + inset_y)))
    placed = fill_passes(layout, scratch, free, patterns)
    log(f"{placed} Activ and GatPoly fill arrays in {free.area() * dbu * dbu / 1e6:.3f} mm2 of free area")

    # Fill metal gaps in sparse tiles
    die = top.bbox()
    tile = int(round(METAL_TILE / dbu))
    space = int(round(METAL_SPACE / dbu))
    half_space = space // 2
    for name, number in METALS.items():
        layer_start = time.time()
        obstacle_layers = [layout.find_layer(number, datatype) for datatype in (0, 2, 22, 23, 24)]
        obstacle_layers = [index for index in obstacle_layers if index is not None]
        keepout_layers = [layout.find_layer(*spec) for spec in (TRANS, NO_METAL_FILL)]
        target_layer = layout.layer(number, 22)
        patterns = []
        for size in METAL_SIZES:
            pattern = layout.create_cell(f"{name}_fill_{size}")
            pattern.shapes(target_layer).insert(box(layout, 0, 0, size, size))
            inset = METAL_SPACE / 2
            patterns.append((pattern, box(layout, -inset, -inset, size + inset, size + inset)))
        tiles = 0
        placed = 0
        for y in range(die.bottom, die.top, tile):
            for x in range(die.left, die.right, tile):
                window = kdb.Box(x, y, min(x + tile, die.right), min(y + tile, die.top))
                if ((inside & kdb.Region(window)) - hard).is_empty():
                    continue
                reach = window.enlarged(space, space)
                metal = kdb.Region()
                for index in obstacle_layers:
                    metal.insert(top.begin_shapes_rec_touching(index, reach))
                metal.merge()
                if (metal & kdb.Region(window)).area() >= METAL_TILE_TARGET * window.area():
                    continue
                region = (inside & kdb.Region(window)) - metal.sized(half_space) \
                    - hard.sized(half_space)
                for index in keepout_layers:
                    if index is not None:
                        region -= kdb.Region(top.begin_shapes_rec_touching(index, reach)).sized(space + half_space)
                tiles += 1
                placed += fill_passes(layout, scratch, region, patterns)
        log(f"{name}: {placed} fill arrays in {tiles} sparse tiles, {time.time() - layer_start:.0f} s")

    # Flatten the fill into the top cell
    # The fill is drawn as plain shapes of the top cell, so that no device layer
    # lies over a cell instance.
    scratch.flatten(True)
    for index in layout.layer_indexes():
        if not scratch.shapes(index).is_empty():
            top.shapes(index).insert(scratch.shapes(index))
    layout.delete_cell(scratch.cell_index())
    for cell in list(layout.each_cell()):
        if cell.name.startswith(("front_fill_", "Metal")) and cell.parent_cells() == 0 \
                and cell.cell_index() != top.cell_index():
            layout.delete_cell(cell.cell_index())

    # Report what was added
    for spec in [ACTIV_FILL, GATPOLY_FILL] + [(number, 22) for number in METALS.values()]:
        index = layout.find_layer(*spec)
        added = kdb.Region(top.shapes(index)).area() * dbu * dbu
        log(f"layer {spec[0]}/{spec[1]}: {added:.0f} um2 in the top cell")

    layout.write(out_gds)
    log(f"wrote {out_gds} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
