"""TopMetal2 wide-line spacing (the kit's recommended rule TM2.bR) in a GDS.

    $PYTHON_EXE scripts/check_topmetal2.py build/flow/.../6_final.gds [TOPCELL]
"""

import os
import sys

import klayout.db as db

# TM2.bR: 5 um of space where a line is wider than 5 um and runs beside
# another shape for more than 50 um
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def drawing_layer(name):
    map_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    with open(map_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == name and "NET" in fields[1].split(","):
                return int(fields[2]), int(fields[3])
    fail(f"{map_file} gives no drawing layer for {name}")


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: check_topmetal2.py GDS [TOPCELL]")
    gds = sys.argv[1]
    if not os.path.isfile(gds):
        fail(f"{gds} is missing")
    layer, datatype = drawing_layer("TopMetal2")

    # Read TopMetal2 alone
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    layer_map.map(db.LayerInfo(layer, datatype), 0)
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(gds, options)
    if len(sys.argv) == 3:
        top = layout.cell(sys.argv[2])
        if top is None:
            fail(f"{gds} has no cell {sys.argv[2]}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{gds} has {len(tops)} top cells, name one")
        top = tops[0]
    index = layout.find_layer(layer, datatype)
    if index is None:
        fail(f"{gds} holds no TopMetal2 ({layer}/{datatype})")
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        fail(f"{top.name} holds no TopMetal2 ({layer}/{datatype})")

    # Lines wider than 5 um: what survives shrinking by half of it. A line
    # of exactly 5 um vanishes, as in the kit's deck.
    dbu = layout.dbu
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half)

    # Space from every wide line to any TopMetal2 along runs over 50 um.
    # Shielding is off: the wide lines lie inside the metal, so with it on
    # each layer hides the other and two wide lines side by side go unseen.
    def places(distance_um):
        pairs = metal.separation_check(
            wide,
            round(distance_um / dbu),
            min_projection=round(RUN_UM / dbu) + 1,
            shielded=False,
        )
        found = {}
        for pair in pairs.each():
            found.setdefault(pair.bbox().to_s(), pair)
        return sorted(found.values(), key=lambda pair: pair.distance())

    print(f"     {metal.count()} TopMetal2 shapes in {top.name}, {wide.count()} of them wider than {WIDE_UM:g} um")
    nearest = places(4 * SPACE_UM)
    if nearest:
        print(f"FIGURE tm2_wide_min_space_um {nearest[0].distance() * dbu:.3f}")
    else:
        print(f"     no wide line has a neighbour within {4 * SPACE_UM:g} um over {RUN_UM:g} um")
    violations = places(SPACE_UM)
    print(f"FIGURE tm2_wide_space_violations {len(violations)}")

    for pair in violations[:10]:
        box = pair.bbox()
        print(f"FAIL {pair.distance() * dbu:.3f} um between a wide TopMetal2 line and its neighbour "
              f"at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    if len(violations) > 10:
        print(f"FAIL {len(violations) - 10} more places")
    if violations:
        print(f"check_topmetal2: FAIL, {len(violations)} places under {SPACE_UM:g} um")
        sys.exit(1)
    print("check_topmetal2: PASS")


if __name__ == "__main__":
    main()
