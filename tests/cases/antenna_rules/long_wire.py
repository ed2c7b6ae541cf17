#!/usr/bin/env python3
"""A lone transistor gate whose poly is joined, through Metal1, to 500 um of Metal2 with no diode."""

import sys

import klayout.db as db

# layer and datatype as the kit's deck reads them
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(sys.argv[2] if len(sys.argv) > 2 else "pnc")

    def box(layer, left, bottom, right, top_edge):
        index = layout.layer(*layer)
        top.shapes(index).insert(db.DBox(left, bottom, right, top_edge))

    # a gate 0.13 um long and 1 um wide, about 0.13 um2
    box(ACTIV, 0.0, 0.0, 1.0, 1.0)
    box(GATPOLY, 0.435, -0.5, 0.565, 2.0)

    # poly contact and via beyond the active area
    box(GATPOLY, 0.3, 1.5, 0.7, 1.9)
    box(CONT, 0.41, 1.61, 0.59, 1.79)
    box(METAL1, 0.3, 1.5, 0.7, 1.9)
    box(VIA1, 0.405, 1.605, 0.595, 1.795)

    # 500 um2 of Metal2, several thousand times the gate
    box(METAL2, 0.3, 1.5, 500.3, 2.5)

    layout.write(sys.argv[1])
    print(f"long wire: {sys.argv[1]}, one gate on 500 um of Metal2")


if __name__ == "__main__":
    main()
