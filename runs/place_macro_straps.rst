==========================================================
Run place_macro_straps: macro straps and macro-pin slack
==========================================================

1 Setup
=======

The netlist of run place_no_repair (SHA-256 prefix ``aafaf20afcd6``) was
taken through the flow at commit ``644eac7``. The power grid gained M5
straps of its own over each macro, and the macro-pin table of the timing
report was read in the func mode of the constraints.

2 Power grid
============

Before, the core's M5 straps at 5.4 um crossed each macro: one strap a net on
the three 256x32 macros, three on the others, and 110 partial M4 to M5 vias
were dropped where a strap met the end of a macro's supply pins. The macro
grid now puts M5 straps at 2.7 um over each macro, joined to its M4 pins and
to the M6 straps. The table gives the straps that reach each macro, counted on
the database.

===================  ==================  =================
Macro                M5 straps a net,    M5 straps a net,
                     core grid           macro grid
===================  ==================  =================
fakeram_256x128      3                   6
fakeram_256x64       3                   6
fakeram7_256x32      1                   3
===================  ==================  =================

``check_power_grid`` found both supply nets connected in both versions. The
grid generator still drops seven M5 to M6 vias at the south halo edge of the
current buffers, and notes one 15 um rail under the NEWMV cost table with no
via within two strap pitches. Both are left for the IR-drop run.

3 Macro-pin slack
=================

In the merged mode the worst macro inputs were the collar paths from
``mbist_en`` and ``test_mode``, down to 38.5 ps on ``we_in`` of current
buffer 1. The target of 50 ps applies to functional paths, where these pins
are constant, so the table is now taken with the func-mode case analysis. The
worst functional input is then ``addr_in[6]`` of above-row bank 0 at 511.1 ps
and the worst output 604.3 ps, all before the clock tree.

4 Not checked
=============

WNS in the merged mode was -76.2 ps (TNS -7,584.2 ps), in the tree
selector's part builder as before. IR drop, routing and hold at FF were not
run. The figures rest on the macros' typical-only timing view with the SDC's
10% derate, so they are estimates.
