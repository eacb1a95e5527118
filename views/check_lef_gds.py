import sys

import klayout.db as db

sys.dont_write_bytecode = True
sys.path.insert(0, __file__.rsplit("/", 1)[0])
from check_pins import read_lef  # noqa: E402

# sky130 GDS layer of each metal, and the pin and label datatypes
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN, LABEL = 16, 5

failures = 0


def result(ok, line):
    global failures
    print(("PASS " if ok else "FAIL ") + line)
    if not ok:
        failures += 1


def main():
    lef_path, gds_path = sys.argv[1], sys.argv[2]
    size, pins, _ = read_lef(lef_path)
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    scale = round(1.0 / layout.dbu)

    # SIZE
    box = top.bbox()
    gds_size = (box.left, box.bottom, box.right, box.top)
    lef_size = (0, 0, round(size[0] * scale), round(size[1] * scale)) if size else None
    result(top.name == "lpm_rtb" and len(layout.top_cells()) == 1, f"GDS top cell {top.name}, {len(layout.top_cells())} top cells")
    result(lef_size == gds_size, f"LEF size {lef_size} against GDS extent {gds_size} (dbu)")

    # PIN SHAPES AND LABELS
    gds_pins = {}
    labels = {}
    for layer, number in METALS.items():
        shapes = top.shapes(layout.layer(number, PIN))
        gds_pins[layer] = {(s.box.left, s.box.bottom, s.box.right, s.box.top) for s in shapes.each() if s.is_box()}
        polygons = sum(1 for s in shapes.each() if not s.is_box())
        if polygons:
            result(False, f"GDS {layer} pin layer holds {polygons} shapes that are not rectangles")
        texts = top.shapes(layout.layer(number, LABEL))
        labels[layer] = [(s.text.string, s.text.trans.disp.x, s.text.trans.disp.y) for s in texts.each() if s.is_text()]

    lef_pins = {layer: {} for layer in METALS}
    for name, pin in pins.items():
        for layer, rect in pin["rects"]:
            key = tuple(round(value * scale) for value in rect)
            if layer not in METALS:
                result(False, f"LEF pin {name} on {layer}, which is no routing metal")
                continue
            lef_pins[layer][key] = name

    for layer in METALS:
        missing = sorted((name, rect) for rect, name in lef_pins[layer].items() if rect not in gds_pins[layer])
        extra = sorted(gds_pins[layer] - set(lef_pins[layer]))
        if not lef_pins[layer] and not gds_pins[layer]:
            continue
        result(not missing, f"{layer}: {len(lef_pins[layer]) - len(missing)} of {len(lef_pins[layer])} LEF pin rectangles drawn in the GDS, missing {missing[:3]}")
        result(not extra, f"{layer}: {len(extra)} GDS pin rectangles that the LEF does not have {extra[:3]}")

        # Each label must lie on a pin rectangle of its own name, and each
        # signal pin must carry its label.
        wrong = []
        labelled = set()
        for text, x, y in labels[layer]:
            owners = {name for rect, name in lef_pins[layer].items() if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]}
            if text not in owners:
                wrong.append((text, x, y, sorted(owners)))
            labelled.add(text)
        names = {name for name in lef_pins[layer].values()}
        unlabelled = sorted(name for name in names if name not in labelled)
        result(not wrong, f"{layer}: {len(labels[layer])} GDS labels, {len(wrong)} off their own LEF pin {wrong[:3]}")
        result(not unlabelled, f"{layer}: {len(unlabelled)} LEF pins without a GDS label {unlabelled[:3]}")

    print(("FAIL" if failures else "PASS") + " check-views-lef-gds")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
