# ============================================================================
# wide_line_space.drc : space beside wide TopMetal2 lines, run by sign-off's
# drc check as one of the project's own decks
# ============================================================================
# The kit's rule (SG13G2 layout rules, section 5.25, TM2.bR): beside a
# TopMetal2 line wider than 5.0 um, over a parallel run of more than 50.0 um,
# the space is at least 5.0 um. The kit's deck evaluates it as a separation
# between every TopMetal2 shape and the wide lines alone, and reports
# nothing where both lines are wide: each wide line stands in both inputs,
# and its own copy shields the pair. Here the space is taken within the
# layer, and a pair counts where the region between its edges touches a
# wide line.

source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep

space_wide = 5.0
width_wide = 5.0
run_min = 50.0

topmetal2 = input(134, 0)

# Lines wider than width_wide: what survives shrinking by half the width
# and growing back
wide = topmetal2.sized(-(width_wide / 2.0).um).sized((width_wide / 2.0).um)

# Pairs of facing edges nearer than space_wide whose projection on each
# other is longer than run_min, kept where one side is a wide line
pairs = topmetal2.space(space_wide.um, projection, projection_limits((run_min + 0.001).um, nil))
pairs.polygons.interacting(wide).output("TM2.bR",
    "Space beside a TopMetal2 line wider than #{width_wide} um, over a run of more than #{run_min} um, is at least #{space_wide} um")
