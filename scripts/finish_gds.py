"""Seal ring and density fill for the streamed chip layout.

    $PYTHON_EXE scripts/finish_gds.py IN.gds OUT.gds

The kit's seal ring is generated beside OUT.gds (as OUT_sealring.gds) and copied
flat into the top cell, and so is the fill. Needs PDK_ROOT and klayout on the path.
"""

import os
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout")
THREADS = 4
TILE = 200.0

# Nothing may come nearer the seal ring than Seal.b allows Activ (4.9 um)
SEAL_CLEARANCE = 5.0

# Standard cells are under 20 um on either side. Anything bigger is a pad, a
# pad ring filler, a bond pad or a macro, and the metal layers that it uses
# get no fill over its outline.
HARD_CELL_SIZE = 20.0

FEOL_LAYERS = ["Activ", "GatPoly", "Cont", "NWell", "nBuLay", "pSD", "nSD", "PWell",
               "ThickGateOx", "SalBlock", "TRANS"]
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
FILLED = ["Activ", "GatPoly"] + METALS

# The kit's global density rules (density.drc), least and most in percent;
# the metals' 800 um windows ask 25 to 75%
DENSITY = {"Activ": (35, 55), "GatPoly": (15, None), "Metal1": (35, 60), "Metal2": (35, 60),
           "Metal3": (35, 60), "Metal4": (35, 60), "Metal5": (35, 60), "TopMetal1": (25, 70),
           "TopMetal2": (25, 70)}

# Fill patterns, in um
#
# A pass repeats its shapes at the step on a grid from the die corner, so
# that tiles meet without seams, wherever they keep the clearance from the
# keep-out. A later pass fills what is left and keeps the gap from the
# shapes before it.
#
# Activ and GatPoly are placed together and do not overlap. The poly bars
# keep 0.8 um (GFil.c) to each other and 0.6 um to the Activ blocks. The
# clearance to the outlines of cells with devices is the largest of the
# kit's Activ and GatPoly fill spacings (AFil.i, 1.5 um).
FEOL_PASSES = [
    {"step": (5.0, 5.0), "clearance": 1.6, "gap": 0.0,
     "shapes": [("Activ", (0.3, 0.3, 2.3, 4.7)), ("GatPoly", (2.9, 0.4, 4.7, 4.6))]},
]

# Metal fill keeps 1 um from drawn metal (MFil.c asks 0.42) to keep the
# coupling to signals low. Squares bigger than 3.2 um take Metal3 and Metal5
# near their 60% global limit.
BIG_SQUARES = {"step": (5.0, 5.0), "clearance": 1.0, "gap": 1.0, "shapes": [(None, (0.9, 0.9, 4.1, 4.1))]}
SMALL_SQUARES = {"step": (2.5, 2.5), "clearance": 1.0, "gap": 1.0, "shapes": [(None, (0.55, 0.55, 1.95, 1.95))]}

# Metal2 and Metal4 carry the vertical routing, and with 1 um of clearance
# and squares on one grid they stayed under the kit's minimum (Metal2 29.9%
# of the die against 35%, 800 um windows down to 18.8% against 25%, run 16).
# They keep 0.45 um, and their passes are placed polygon by polygon (no
# common grid), with bars between the vertical wires and 1 um squares last.
# Metal2 takes 4.2 um squares in open areas. The bars are 1.0 um wide, the
# kit's minimum fill width (MnFil.a1): at 0.6 um the kit's deck found
# 74,126 Metal2 and 78,704 Metal4 markers on run 17's GDS.
def near_passes(square):
    edge = (5.0 - square) / 2
    return [
        {"step": (5.0, 5.0), "clearance": 0.45, "gap": 0.8, "free": True,
         "shapes": [(None, (edge, edge, 5.0 - edge, 5.0 - edge))]},
        {"step": (1.6, 5.0), "clearance": 0.45, "gap": 0.6, "free": True, "shapes": [(None, (0.3, 0.3, 1.3, 4.7))]},
        {"step": (2.1, 2.1), "clearance": 0.45, "gap": 0.7, "free": True, "shapes": [(None, (0.35, 0.35, 1.75, 1.75))]},
        {"step": (1.45, 1.45), "clearance": 0.45, "gap": 0.45, "free": True,
         "shapes": [(None, (0.225, 0.225, 1.225, 1.225))]},
    ]


# Metal5 ends with 1 um squares 0.6 um from drawn metal, placed polygon by
# polygon: with the two square passes alone, run 27's 800 um window at
# (1,600, 400) um, over bank 3 and the south-east corner, held 24.95% of
# Metal5 against the kit's 25% (M5Fil.h, sign-off's drc).
M5_NEAR = {"step": (1.45, 1.45), "clearance": 0.6, "gap": 0.45, "free": True,
           "shapes": [(None, (0.225, 0.225, 1.225, 1.225))]}

# Metal1 also gets a pass that steps with the rows (3.78 um; the core offset
# is a multiple of it), which puts its bars between the rails, over filler
# cells and other gaps in the rows.
ROW_BARS = {"step": (2.5, 3.78), "clearance": 1.0, "gap": 1.0, "shapes": [(None, (0.55, 1.25, 1.95, 2.53))]}

# TopMetal1 and TopMetal2: 6.8 um squares 3.2 um apart (TMnFil.b asks 3.0)
TOP_SQUARES = {"step": (10.0, 10.0), "clearance": 3.5, "gap": 3.2, "shapes": [(None, (1.6, 1.6, 8.4, 8.4))]}

PASSES = {"FEOL": FEOL_PASSES, "Metal1": [BIG_SQUARES, ROW_BARS],
          "Metal2": near_passes(4.2), "Metal3": [BIG_SQUARES, SMALL_SQUARES],
          "Metal4": near_passes(3.2), "Metal5": [BIG_SQUARES, SMALL_SQUARES, M5_NEAR],
          "TopMetal1": [TOP_SQUARES], "TopMetal2": [TOP_SQUARES]}


# The kit's minimum space between fill shapes (MnFil.b, TMnFil.b)
FILL_SPACING = {"Metal1": 0.42, "Metal2": 0.42, "Metal3": 0.42, "Metal4": 0.42, "Metal5": 0.42,
                "TopMetal1": 3.0, "TopMetal2": 3.0}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def kit_layers():
    """Layer names (Metal1.filler) and their (layer, datatype) from the kit's layer properties."""
    path = os.path.join(KIT, "tech", "sg13g2.lyp")
    if not os.path.isfile(path):
        fail(f"no layer properties at {path} (is PDK_ROOT set?)")
    layers = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            layers[name] = (int(layer), int(datatype))
    return layers


def make_seal_ring(die, output):
    script = os.path.join(KIT, "tech", "scripts", "sealring.py")
    if not os.path.isfile(script):
        fail(f"no seal ring generator at {script}")
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=KIT)
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", script,
               "-rd", f"width={die.width():.3f}", "-rd", f"height={die.height():.3f}",
               "-rd", f"offset_x={die.left:.3f}", "-rd", f"offset_y={die.bottom:.3f}",
               "-rd", f"output={output}"]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the seal ring generator did not run: {error}")
    if result.returncode != 0 or not os.path.isfile(output):
        print(result.stdout + result.stderr)
        fail(f"the seal ring generator failed (exit {result.returncode})")


class TileValues(db.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.values[(ix, iy)] = obj


def tiling(layout, die):
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.frame = die.to_dtype(layout.dbu)
    processor.tile_size(TILE, TILE)
    processor.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
    processor.tile_border(10.0, 10.0)
    processor.threads = THREADS
    return processor


def main():
    if len(sys.argv) != 3:
        fail("usage: finish_gds.py IN.gds OUT.gds")
    source, target = sys.argv[1], sys.argv[2]
    if not os.path.isfile(source):
        fail(f"{source} is missing")
    if os.path.abspath(source) == os.path.abspath(target):
        fail("OUT.gds must differ from IN.gds")
    started = time.time()
    names = kit_layers()
    needed = ["EdgeSeal.drawing", "EdgeSeal.boundary", "prBoundary.boundary", "TEXT.drawing"]
    needed += [f"{layer}.drawing" for layer in FEOL_LAYERS + METALS]
    needed += [f"{layer}.pin" for layer in METALS] + [f"{layer}.filler" for layer in FILLED]
    for name in needed:
        if name not in names:
            fail(f"the kit's layer properties have no {name}")

    layout = db.Layout()
    layout.read(source)
    dbu = layout.dbu
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{source} has {len(tops)} top cells")
    top = tops[0]

    def index(name):
        return layout.layer(*names[name])

    def present(wanted):
        found = [layout.find_layer(*names[name]) for name in wanted if name in names]
        return [layer for layer in found if layer is not None]

    def um(value):
        return int(round(value / dbu))

    # Die from the DEF's outline
    die_shapes = db.Region(top.shapes(index("prBoundary.boundary")))
    if die_shapes.is_empty():
        fail(f"{source} has no die outline (prBoundary.boundary) in {top.name}")
    die = die_shapes.bbox()
    die_um = die.to_dtype(dbu)
    print(f"top cell {top.name}, die {die_um.width():.2f} x {die_um.height():.2f} um")

    # Components
    feol_indexes = [index(f"{layer}.drawing") for layer in FEOL_LAYERS]
    metal_indexes = {metal: [index(f"{metal}.drawing"), index(f"{metal}.pin")] for metal in METALS}
    kinds = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        box = cell.dbbox()
        kinds[cell.cell_index()] = {
            "hard": max(box.width(), box.height()) > HARD_CELL_SIZE,
            "feol": any(not cell.bbox(layer).empty() for layer in feol_indexes),
            "metals": {metal for metal, layers in metal_indexes.items()
                       if any(not cell.bbox(layer).empty() for layer in layers)},
        }
    hard = [ci for ci, kind in kinds.items() if kind["hard"]]

    # Outlines: of every cell with devices for Activ and GatPoly, and of the
    # hard cells for their metals
    outlines = {"FEOL": db.Region()}
    outlines.update({metal: db.Region() for metal in METALS})
    components = db.Region()
    for instance in top.each_inst():
        kind = kinds[instance.cell_index]
        box = instance.bbox()
        components.insert(box)
        if kind["feol"]:
            outlines["FEOL"].insert(box)
        if kind["hard"]:
            for metal in kind["metals"]:
                outlines[metal].insert(box)

    # Seal ring
    ring_file = os.path.splitext(os.path.abspath(target))[0] + "_sealring.gds"
    make_seal_ring(die_um, ring_file)
    ring_layout = db.Layout()
    ring_layout.read(ring_file)
    ring_top = ring_layout.top_cells()[0]
    ring = {}
    for layer in ring_layout.layer_indexes():
        info = ring_layout.get_info(layer)
        if (info.layer, info.datatype) == names["TEXT.drawing"]:
            continue
        shapes = db.Region(ring_top.begin_shapes_rec(layer))
        if not shapes.is_empty():
            ring[(info.layer, info.datatype)] = shapes
    if names["EdgeSeal.drawing"] not in ring or names["EdgeSeal.boundary"] not in ring:
        fail(f"{ring_file} holds no EdgeSeal ring")
    inside = ring[names["EdgeSeal.drawing"]].merged().holes()
    if inside.count() != 1:
        fail("the seal ring has no single inner edge")

    # The ring keeps its clearance to every component and top-level shape
    content = components.dup()
    for layer in layout.layer_indexes():
        if layer != index("prBoundary.boundary"):
            content.insert(top.shapes(layer))
    free_area = inside.sized(-um(SEAL_CLEARANCE))
    near = content.not_inside(free_area)
    if not near.is_empty():
        for polygon in list(near.each())[:10]:
            print(f"  too near the seal ring: {polygon.bbox().to_dtype(dbu)}")
        fail(f"the seal ring does not fit: {near.count()} shapes lie within {SEAL_CLEARANCE} um "
             f"of its inner edge or beyond it")
    content_box = content.bbox().to_dtype(dbu)
    inner_box = inside.bbox().to_dtype(dbu)
    gap = min(content_box.left - inner_box.left, content_box.bottom - inner_box.bottom,
              inner_box.right - content_box.right, inner_box.top - content_box.top)
    print(f"seal ring: inner edge {inner_box.left - die_um.left:.2f} um inside the die edge, "
          f"{gap:.2f} um from the outermost component")
    for key, shapes in ring.items():
        top.shapes(layout.layer(*key)).insert(shapes)

    # Fill cells, one a pass, with the shapes' box as the footprint
    passes = []
    for group, pass_list in PASSES.items():
        for number, fill_pass in enumerate(pass_list):
            cell = layout.create_cell(f"finish_gds_{group}_{number}")
            footprint = db.DBox()
            for layer, box in fill_pass["shapes"]:
                cell.shapes(index(f"{layer or group}.filler")).insert(db.DBox(*box))
                footprint += db.DBox(*box)
            passes.append({"group": group, "cell": cell.cell_index(), "shapes": fill_pass["shapes"],
                           "step": [um(value) for value in fill_pass["step"]],
                           "footprint": footprint.to_itype(dbu),
                           "clearance": um(fill_pass["clearance"]), "gap": um(fill_pass["gap"]),
                           "free": fill_pass.get("free", False)})

    # Free area of each group, in tiles. The core's blocked square is filled
    # like the rest, since an 800 um density window over it would otherwise
    # miss the kit's 25% minimum on Activ and every metal.
    processor = tiling(layout, die)
    processor.input("free", free_area)
    top_feol = db.Region()
    for layer in feol_indexes:
        top_feol.insert(top.shapes(layer))
    feol_keep = outlines["FEOL"] + top_feol
    for layer in present(["Activ.nofill", "GatPoly.nofill"]):
        feol_keep.insert(db.Region(top.begin_shapes_rec(layer)))
    processor.input("keep_FEOL", feol_keep)
    free = {}
    script = []
    for group in PASSES:
        keep = [f"keep_{group}"]
        if group != "FEOL":
            processor.input(f"keep_{group}", outlines[group])
            layers = metal_indexes[group] + present([f"{group}.nofill", f"{group}.slit",
                                                     "NoMetFiller.drawing", "TRANS.drawing"])
            for number, layer in enumerate(layers):
                shapes = top.begin_shapes_rec(layer)
                shapes.unselect_cells(hard)
                processor.input(f"shapes_{group}_{number}", shapes)
                keep.append(f"shapes_{group}_{number}")
        clearance = max(entry["clearance"] for entry in passes if entry["group"] == group)
        free[group] = db.Region()
        processor.output(f"free_{group}", free[group])
        script.append(f"_output(free_{group}, free - ({' + '.join(keep)}).sized({clearance}))")
    processor.queue(";\n".join(script))
    processor.execute("free area")

    # Fill
    scratch = layout.create_cell("finish_gds_scratch")
    for group in PASSES:
        region = free[group]
        for fill_pass in [entry for entry in passes if entry["group"] == group]:
            step_x, step_y = fill_pass["step"]
            remaining = db.Region()
            untouched = db.Region()
            before = sum(instance.cell_inst.size() for instance in scratch.each_inst()
                         if instance.cell_index == fill_pass["cell"])
            origin = None if fill_pass["free"] else die.p1 + fill_pass["footprint"].p1
            scratch.fill_region(region, fill_pass["cell"], fill_pass["footprint"],
                                db.Vector(step_x, 0), db.Vector(0, step_y), origin,
                                remaining, db.Vector(fill_pass["gap"], fill_pass["gap"]), untouched)
            fill_pass["placed"] = sum(instance.cell_inst.size() for instance in scratch.each_inst()
                                      if instance.cell_index == fill_pass["cell"]) - before
            # The parts left by one pass can overlap, and a later pass with
            # its own origin in each polygon then put fill on overlapping
            # footprints: the kit's deck found 214 Metal2 and 41 Metal4
            # fill spacing markers on run 17's GDS (0.36 um, two bars of
            # one pass whose footprints overlapped). The region is merged.
            region = (remaining + untouched).merged()

    # Fill shapes go flat into the top cell
    scratch.flatten(True)
    fill_count = {}
    for name in FILLED:
        shapes = scratch.shapes(index(f"{name}.filler"))
        fill_count[name] = shapes.size()
        top.shapes(index(f"{name}.filler")).insert(shapes)

    # Fill closer than the kit's fill spacing to other fill goes. With its
    # own origin in each polygon, klayout's fill can put footprints of one
    # pass over each other where polygons meet: after merging each pass's
    # region, 29 Metal2 and 15 Metal4 pairs on run 17's GDS still stood
    # 0.33 to 0.42 um apart (the kit's deck asks 0.42, MnFil.b).
    for name, spacing in FILL_SPACING.items():
        layer = index(f"{name}.filler")
        raw = db.Region(top.shapes(layer))
        raw.merged_semantics = False
        markers = db.Region(top.shapes(layer)).space_check(um(spacing)).polygons(1)
        if markers.is_empty():
            continue
        kept = raw.not_interacting(markers)
        removed = raw.count() - kept.count()
        top.shapes(layer).clear()
        top.shapes(layer).insert(kept)
        fill_count[name] -= removed
        print(f"{name}: {removed} fill shapes closer than {spacing} um to other fill removed")
    layout.delete_cell(scratch.cell_index())
    for fill_pass in passes:
        if layout.is_valid_cell_index(fill_pass["cell"]):
            layout.delete_cell(fill_pass["cell"])
    if len(layout.top_cells()) != 1:
        fail("the fill left extra top cells")
    layout.write(target)
    print(f"wrote {target} after {time.time() - started:.0f} s")

    # Density: whole die, and 800 um windows at a 400 um step from the die
    # corner (the kit's deck also lines windows up with the north and east edges)
    processor = tiling(layout, die)
    receivers = {}
    script = []
    for name in FILLED:
        processor.input(f"drawn_{name}", layout, top.cell_index(), index(f"{name}.drawing"))
        processor.input(f"fill_{name}", layout, top.cell_index(), index(f"{name}.filler"))
        receivers[name] = TileValues()
        processor.output(f"area_{name}", receivers[name])
        script.append(f"_output(area_{name}, ((drawn_{name} + fill_{name}) & _tile).area, false)")
    processor.queue(";\n".join(script))
    processor.execute("density")

    step = um(TILE)
    columns = (die.width() + step - 1) // step
    rows = (die.height() + step - 1) // step
    span = int(round(800.0 / TILE))
    starts_x = range(0, max(columns - span, 0) + 1, span // 2)
    starts_y = range(0, max(rows - span, 0) + 1, span // 2)
    print(f"{'layer':10} {'fill shapes':>12} {'fill %':>7} {'total %':>8} {'windows %':>16}")
    notes = []
    for name in FILLED:
        area = receivers[name].values
        added = 0.0
        for fill_pass in passes:
            for layer, (x0, y0, x1, y1) in fill_pass["shapes"]:
                if (layer or fill_pass["group"]) == name:
                    added += (x1 - x0) * (y1 - y0) * fill_pass["placed"]
        windows = []
        for c0 in starts_x:
            for r0 in starts_y:
                covered = sum(area.get((c, r), 0) for c in range(c0, c0 + span) for r in range(r0, r0 + span))
                width = min(die.left + (c0 + span) * step, die.right) - (die.left + c0 * step)
                height = min(die.bottom + (r0 + span) * step, die.top) - (die.bottom + r0 * step)
                windows.append(100.0 * covered / (width * height))
        die_area = die.area()
        total = 100.0 * sum(area.values()) / die_area
        print(f"{name:10} {fill_count[name]:12d} {100.0 * added / (die_area * dbu * dbu):7.1f} "
              f"{total:8.1f} {min(windows):7.1f} to {max(windows):5.1f}")
        low, high = DENSITY[name]
        if total < low or (high and total > high):
            notes.append(f"NOTE {name} covers {total:.1f}% of the die, outside the kit's {low} to {high or 100}%")
        if name.startswith("Metal") and (min(windows) < 25.0 or max(windows) > 75.0):
            notes.append(f"NOTE {name} windows {min(windows):.1f} to {max(windows):.1f}%, outside the kit's 25 to 75%")
    for note in notes:
        print(note)
    print(f"done after {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
