"""Small layouts for the GDS antenna check (scripts/gds_antenna.drc).

Writes one GDS per case into the folder given; run.sh checks each against
the verdict written here. Each case is one gate of 0.5 um2 (0.5 x 1.0 um of
poly over diffusion) whose poly climbs by a via stack to a met3 wire of
0.3 um width. The met3 side area over the gate area is
2 * (length + 0.3) * 0.8 / 0.5, against 400 with no diffusion joined.
"""
import sys
import klayout.db as db

LAYERS = {
    "diff": (65, 20), "tap": (65, 44), "poly": (66, 20), "licon": (66, 44),
    "li1": (67, 20), "mcon": (67, 44), "met1": (68, 20), "via": (68, 44),
    "met2": (69, 20), "via2": (69, 44), "met3": (70, 20), "via3": (70, 44),
    "met4": (71, 20), "via4": (71, 44), "met5": (72, 20),
}
STACK = ["licon", "li1", "mcon", "met1", "via", "met2", "via2", "met3",
         "via3", "met4", "via4", "met5"]


def box(cell, layout, name, x0, y0, x1, y1):
    index = layout.layer(*LAYERS[name])
    cell.shapes(index).insert(db.DBox(x0, y0, x1, y1))


def stack(cell, layout, x, y, top):
    """Pads and cuts from licon up to the layer named top, at (x, y)."""
    for name in STACK[:STACK.index(top) + 1]:
        half = 0.085 if name in ("licon", "mcon", "via", "via2", "via3", "via4") else 0.4
        box(cell, layout, name, x - half, y - half, x + half, y + half)


def case(path, length, diode_layer=None, tap=False):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("TOP")
    # Gate: poly 0.5 wide across diffusion 1.0 high
    box(cell, layout, "diff", 0, 0, 2, 1)
    box(cell, layout, "poly", 0.75, -0.5, 1.25, 3)
    stack(cell, layout, 1.0, 2.5, "met3")
    box(cell, layout, "met3", 1.0, 2.35, 1.0 + length, 2.65)
    # Every layer present, so that the check finds none missing
    for name in ("met4", "met5", "via3", "via4", "tap"):
        box(cell, layout, name, -20, -20, -19.8, -19.8)
    if diode_layer:
        # A diode of 1 um2, joined to the wire's far end through the layers
        # up to diode_layer
        x = 1.0 + length
        box(cell, layout, "diff", x - 0.5, 5, x + 0.5, 6)
        stack(cell, layout, x, 5.5, diode_layer)
        if diode_layer in ("met4", "met5"):
            # up from the met3 wire to the same layer, and across
            stack(cell, layout, x, 2.5, diode_layer)
            box(cell, layout, diode_layer, x - 0.4, 2.1, x + 0.4, 5.9)
            # the diode's own stack stops below met3, so its met3 pad
            # does not touch the wire
        else:
            # down from the wire's end to the diode's layer, and across
            stack(cell, layout, x, 2.5, "met3")
            box(cell, layout, diode_layer, x - 0.4, 2.1, x + 0.4, 5.9)
    if tap:
        box(cell, layout, "tap", 3, -3, 4, -2)
        stack(cell, layout, 3.5, -2.5, "met1")
        stack(cell, layout, 1.0, 2.5, "met1")
        box(cell, layout, "met1", 0.6, -2.9, 3.9, 2.9)
    layout.write(path)


def pin_case(path, join_layer):
    """A block whose output pin, a met2 pad at (10, 0.5), is joined to its
    driver's drain at (0.5, 0.5) through the layers up to join_layer. Writes
    the block's LEF beside the GDS."""
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("TOP")
    box(cell, layout, "diff", 0, 0, 1, 1)
    stack(cell, layout, 0.5, 0.5, join_layer)
    stack(cell, layout, 10.0, 0.5, join_layer)
    box(cell, layout, join_layer, 0.1, 0.1, 10.4, 0.9)
    layout.write(path)
    with open(path.replace(".gds", ".lef"), "w") as lef:
        lef.write("MACRO TOP\n  PIN out\n    DIRECTION OUTPUT ;\n    PORT\n"
                  "      LAYER met2 ;\n        RECT 9.8 0.3 10.2 0.7 ;\n    END\n"
                  "  END out\nEND TOP\n")


out = sys.argv[1]
case(f"{out}/short.gds", 100)                        # ratio 321: within
case(f"{out}/long.gds", 300)                         # ratio 961: over
case(f"{out}/diode_met1.gds", 300, diode_layer="met1")  # diode joined below met3: within
case(f"{out}/diode_met4.gds", 300, diode_layer="met4")  # diode joined only above met3: over
case(f"{out}/tap.gds", 300, tap=True)                # net on a tap: left out
pin_case(f"{out}/pin_met2.gds", "met2")              # pin joined to its driver on met2
pin_case(f"{out}/pin_met3.gds", "met3")              # joined only through met3
