"""Lists the shapes of the top's GDS that overlap the notch of the L.

Usage: $PYTHON_EXE scripts/handoff/gds_notch.py GDS

Reads every layer of the GDS through the whole hierarchy and prints, for
each layer with a shape that overlaps or touches the notch (the square from
(1226, 1226) to (2452, 2452) um, see the integration notes, Outline and
notch), the number of such shapes, their area inside the notch and how far
they reach into it. It reports and does not judge: the hand-off views are
judged by scripts/handoff/lef_outline.py.
"""
import sys

import klayout.db as db

NOTCH_UM = (1226.0, 1226.0, 2452.0, 2452.0)


def main(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    dbu = layout.dbu
    notch = db.Box(*(round(v / dbu) for v in NOTCH_UM))
    print(f"gds_notch: {path}, top cell {top.name}, bounding box {top.dbbox()} um")
    total = 0
    for index in layout.layer_indexes():
        shapes = db.Region()
        count = 0
        it = db.RecursiveShapeIterator(layout, top, index, notch, False)
        while not it.at_end():
            shape = it.shape()
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                shapes.insert(shape.polygon.transformed(it.trans()))
                count += 1
            it.next()
        if not count:
            continue
        total += count
        inside = shapes & db.Region(notch)
        reach_x = max((p.bbox().right - notch.left for p in inside.each()), default=0) * dbu
        reach_y = max((p.bbox().top - notch.bottom for p in inside.each()), default=0) * dbu
        print(f"gds_notch: layer {layout.get_info(index)}: {count} shapes overlap or touch the notch, "
              f"{inside.area() * dbu * dbu:.3f} um2 inside, reaching {reach_x:.3f} um east and "
              f"{reach_y:.3f} um north of the inner corner")
    print(f"gds_notch: {total} shapes overlap or touch the notch")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
