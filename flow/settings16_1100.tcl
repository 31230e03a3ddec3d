# ============================================================================
# settings16_1100.tcl
# Layout settings of the 1.1 GHz grade
# ============================================================================

# The grade keeps the derivative's spare cells and every other setting of it
source [file join [file dirname [info script]] settings16.tcl]

# ---------------------------------------------------------------- 1 floorplan

# The grade's outline comes from its own cell area, with the spare clusters
# of its grid counted as well as the taps, so that it places at the target
set outline_counts_spares 1

# ---------------------------------------------------------------- 6 repair

# The make include passes the SLVT libraries besides those that synthesis
# mapped to, so the timing repairs of placement and of the tree may move a
# setup-critical cell to SLVT before they size or buffer it. The SLVT share
# of the cells is held to the specification's 28% by its own check.
