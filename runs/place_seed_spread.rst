=====================================
Run place_seed1 to 4: spread of seeds
=====================================

1 Setup
=======

A later netlist of the RTL (62,509 cells, 17,999 registers, SHA-256 prefix
``2618f996022d``) was taken through the flow once, and then through global
placement, stitching and detailed placement with placement seeds 2, 3 and 4
from the same floorplan, grid and scan swap.

2 Result
========

The table gives the four runs. Utilization at placement does not depend on
the seed.

======  ========  ===========  ============================
Seed    WNS (ps)  TNS (ps)     Utilization placed/repaired
======  ========  ===========  ============================
1       -78.8     -3,966.4     54.25 / 55.56
2       -59.3     -16,201.1    54.25 / 55.58
3       -86.2     -5,279.6     54.25 / 55.54
4       -75.2     -5,201.4     54.25 / 55.56
======  ========  ===========  ============================

WNS spreads over 27 ps and TNS by a factor of four between seeds. The
differences between single runs in place_no_repair to place_spread_pins that
are smaller than this (the pin spacing, the split of the scan-enable tree and
pin swaps) are therefore not shown to be gains; the utilization figures and
the macro-pin slack in func mode are, since they move far less.

3 Decision
==========

Seed 1 stays. Flow changes judged on timing before the clock tree are to be
compared over several seeds. In every run the worst paths lay in the tree
selector (``slot_index`` to ``square_part_cost``, the part builder and the
variance check), which points at the pipelining of that unit.
