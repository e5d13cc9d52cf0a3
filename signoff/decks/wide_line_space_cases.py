# ============================================================================
# wide_line_space_cases.py : bad and good inputs of the own deck
# wide_line_space.drc, written as one GDS
# ============================================================================
# Run in KLayout: klayout -b -r wide_line_space_cases.py -rd out=FILE.gds
# Each case stands in its own column, 200 um apart, on TopMetal2 (134/0):
#   bad_wide_pair     two lines 6 um wide, 100 um long, 2 um apart: breaks
#                     the rule
#   bad_wide_narrow   a line 6 um wide beside one 4 um wide, both 100 um
#                     long, 2 um apart: breaks the rule
#   wide_pair_5um     the same at 5 um: meets it
#   short_run         a line 6 um wide beside one 4 um wide, 2 um apart over
#                     40 um: the run is too short
#   narrow_pair       two lines 4 um wide, 100 um long, 2 um apart: neither
#                     is wider than 5 um
#   exactly_5um_wide  two lines 5.0 um wide, 100 um long, 2 um apart: the
#                     rule asks for wider than 5 um
# The self-test requires one marker inside the gap of each bad case and
# none elsewhere.

import klayout.db as db

CASES = [
    # name, (width, length) of the lower line, (width, length) of the upper
    # line, space between them
    ("bad_wide_pair", (6.0, 100.0), (6.0, 100.0), 2.0),
    ("bad_wide_narrow", (6.0, 100.0), (4.0, 100.0), 2.0),
    ("wide_pair_5um", (6.0, 100.0), (6.0, 100.0), 5.0),
    ("short_run", (6.0, 100.0), (4.0, 40.0), 2.0),
    ("narrow_pair", (4.0, 100.0), (4.0, 100.0), 2.0),
    ("exactly_5um_wide", (5.0, 100.0), (5.0, 100.0), 2.0),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("wide_line_space_cases")
metal = layout.layer(134, 0)
label = layout.layer(134, 25)

for index, (name, lower, upper, space) in enumerate(CASES):
    x0 = 200.0 * index
    lower_width, lower_length = lower
    upper_width, upper_length = upper
    top.shapes(metal).insert(db.DBox(x0, 0.0, x0 + lower_length, lower_width))
    y0 = lower_width + space
    top.shapes(metal).insert(db.DBox(x0, y0, x0 + upper_length, y0 + upper_width))
    top.shapes(label).insert(db.DText(name, db.DTrans(db.DVector(x0, -5.0))))

layout.write(out)
