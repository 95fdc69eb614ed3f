"""Output pins of a hard block joined to their drivers below the top's wire.

    $PYTHON_EXE scripts/pin_join.py GDS CELL LEF

For every output pin that the block's LEF gives, the pin shape on its layer
is joined with every layer below it, down to the diffusion, as it stands in
the block's GDS. A pin whose net then holds no source or drain diffusion is
joined to its driver only through a higher metal, so a wire that the top
adds on the pin reaches the top's gates with nothing to drain it, and the
block's own metal on that net counts against those gates too. Neither the
block's antenna check nor the top's sees that. Exits 1 if any output pin is
not joined, 2 if the check cannot run.
"""
import re
import sys

import klayout.db as db

LAYERS = [  # name, drawing, pin, cut above
    ("li1", (67, 20), (67, 16), (67, 44)),
    ("met1", (68, 20), (68, 16), (68, 44)),
    ("met2", (69, 20), (69, 16), (69, 44)),
    ("met3", (70, 20), (70, 16), (70, 44)),
    ("met4", (71, 20), (71, 16), (71, 44)),
    ("met5", (72, 20), (72, 16), None),
]
NAMES = [layer[0] for layer in LAYERS]


def lef_pins(path, cell):
    """Output pins of the macro: name, layer and first rectangle."""
    pins = {}
    macro = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != cell:
                continue
            elif words[0] == "PIN":
                pin = {"direction": None, "layer": None, "rect": None}
                pins[words[1]] = pin
            elif pin is None:
                continue
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[1]
            elif words[0] == "RECT" and pin["rect"] is None:
                pin["rect"] = [float(value) for value in words[1:5]]
            elif words[0] == "END" and len(words) == 2 and words[1] in pins:
                pin = None
    return {name: pin for name, pin in pins.items() if pin["direction"] == "OUTPUT"}


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    gds, cell_name, lef = sys.argv[1:]
    outputs = lef_pins(lef, cell_name)
    if not outputs:
        print(f"pin join: no output pin of {cell_name} in {lef}; cannot check")
        return 2
    unknown = sorted({pin["layer"] for pin in outputs.values()} - set(NAMES))
    if unknown or any(pin["rect"] is None for pin in outputs.values()):
        print(f"pin join: output pins on unknown layers {unknown} or without a shape; cannot check")
        return 2

    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(cell_name)
    if top is None:
        print(f"pin join: no cell {cell_name} in {gds}; cannot check")
        return 2

    # One extraction for each pin layer in use, joining the layers up to it
    failed = 0
    checked = 0
    for pin_layer in sorted({pin["layer"] for pin in outputs.values()}, key=NAMES.index):
        netlist = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))

        def make(pair):
            return netlist.make_layer(layout.layer(*pair))

        diff = make((65, 20))
        poly = make((66, 20))
        licon = make((66, 44))
        source_drain = diff - poly
        netlist.register(source_drain, "source_drain")
        netlist.connect(source_drain)
        netlist.connect(poly)
        netlist.connect(licon)
        netlist.connect(source_drain, licon)
        netlist.connect(poly, licon)
        below = licon
        metals = {}
        for name, drawing, pin, cut in LAYERS[:NAMES.index(pin_layer) + 1]:
            metal = make(drawing) + make(pin)
            netlist.register(metal, name)
            netlist.connect(metal)
            netlist.connect(below, metal)
            metals[name] = metal
            if name != pin_layer:
                below = make(cut)
                netlist.connect(metal, below)
        netlist.extract_netlist()

        for name, pin in sorted(outputs.items()):
            if pin["layer"] != pin_layer:
                continue
            checked += 1
            x0, y0, x1, y1 = pin["rect"]
            net = netlist.probe_net(metals[pin_layer], db.DPoint((x0 + x1) / 2, (y0 + y1) / 2))
            if net is None:
                print(f"  {name}: no {pin_layer} shape at its pin; cannot check")
                return 2
            area = netlist.shapes_of_net(net, source_drain, True).area() * layout.dbu ** 2
            if area == 0:
                failed += 1
                print(f"  {name} ({pin_layer}): no diffusion joined at or below {pin_layer}")

    print(f"pin join: {failed} of {checked} output pins of {cell_name} not joined to a driver "
          f"at or below their own layer")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
