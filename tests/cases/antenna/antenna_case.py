#!/usr/bin/env python3
# ==============================================================================
# antenna_case.py : one gate under a Metal2 plate, as GDS
# ==============================================================================

"""Write a GDS with one transistor gate whose only connection is a Metal2
plate, so that the antenna ratio on Metal2 is the plate's area over the
gate's. No diffusion joins the net. Usage: antenna_case.py OUT.gds RATIO"""

import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)

output, ratio = sys.argv[1], float(sys.argv[2])

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")


def box(layer, x0, y0, x1, y1):
    index = layout.layer(*layer)
    top.shapes(index).insert(db.DBox(x0, y0, x1, y1))


# Gate of 0.2 x 1.0 um, its poly led north to a contact pad
box(ACTIV, 0.0, 0.0, 2.0, 1.0)
box(GATPOLY, 0.9, -0.3, 1.1, 1.6)
box(GATPOLY, 0.7, 1.6, 1.3, 2.2)
box(CONT, 0.92, 1.82, 1.08, 1.98)
box(METAL1, 0.8, 1.7, 1.2, 2.1)
box(VIA1, 0.905, 1.805, 1.095, 1.995)

# Metal2 plate, 10 um tall, as wide as the ratio asks
gate_area = 0.2 * 1.0
width = ratio * gate_area / 10.0
box(METAL2, 0.8, 1.7, 0.8 + width, 11.7)

layout.write(output)
print(f"antenna_case: {output}, Metal2 {width * 10.0:.2f} um2 over a {gate_area:.2f} um2 gate")
