#!/usr/bin/env python3
# ============================================================================
# gds_pins.py : pin shapes of a GDS copied to drawn metal
# ============================================================================

# The flow streams each pin on its layer's pin datatype alone, which the DRC
# deck and a parent's connectivity do not read. Every pin shape of the top
# cell is copied to the drawn datatype of its layer, beside the original.

import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def main(args):
    if len(args) != 2:
        print("usage: gds_pins.py IN.gds OUT.gds", file=sys.stderr)
        return 2
    layout = db.Layout()
    try:
        layout.read(args[0])
    except RuntimeError as error:
        print(f"gds_pins.py: {error}", file=sys.stderr)
        return 1
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"gds_pins.py: {args[0]} has {len(tops)} top cells", file=sys.stderr)
        return 1
    top = tops[0]

    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        if top.shapes(index).is_empty():
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawn).insert(shape)
                copied += 1
        print(f"layer {info.layer}: {top.shapes(index).size()} pin shapes copied to datatype {DRAWN_DATATYPE}")
    if copied == 0:
        print(f"gds_pins.py: {args[0]} holds no pin shape on datatype {PIN_DATATYPE}", file=sys.stderr)
        return 1
    layout.write(args[1])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
