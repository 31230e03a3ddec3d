.. ============================================================================
.. handoff_sdc.rst
.. Stand-alone hand-off constraints and timing views
.. ============================================================================

========================================================
Run handoff_sdc: stand-alone constraints of the hand-off
========================================================

1 Setup
=======

The hand-off views of the layout of commit 41c0d71 were rebuilt with
``make handoff`` after the whole sign-off run of the same layout had ended
(``build/signoff/ardrossan``). Each mode's SDC used to source the sign-off
command's arrival procedure by its absolute path to find the clock arrival that the port
budgets count from, so it could not be read with the views and the kit alone.
The views and the SPEF came from the router's own extraction.

``make handoff-sdc-check`` then timed every mode at every corner that
sign-off timed, in a fresh ``sta`` session that reads only the kit's Liberty
of the corner, the macros' Liberty, ``ardrossan.v``, the corner's SPEF and the
mode's SDC. It compares the worst setup and hold slack, the mean register
arrival and the slack of every endpoint with sign-off's report and timing
tables. ``make handoff-views-check`` reads each Liberty view in a wrapper.

2 Parasitics
============

The router's extraction differed from sign-off's. Summed over the 79,674
nets that both files hold, the capacitance was 103.16 pF against sign-off's
94.96 pF, and the resistance 25.85 Mohm against 26.31 Mohm. Its output did
not change when the cut resistances were set on the database. The hand-off SPEF is now extracted by OpenROAD from the
routed DEF, with the cut resistances of the kit's RC script (V1 to V3
17.2 ohm, V4 and V5 11.8 ohm, V6 and V7 8.2 ohm, V8 6.3 ohm) and the kit's
extraction rules. The three corner files equal sign-off's parasitics byte for
byte below the date line. The netlist is now written without the taps and
fillers, which have no signal pin and no Liberty view, so that a timer reads
it without black boxes.

3 Reference register
====================

Sign-off times one corner a session, and its arrival procedure picks there the register
nearest that corner's mean register arrival. The picks differ by corner and
by mode, since the bypass registers of the macro collars are clocked only in
capture and shift. A budget with ``-reference_pin`` counts from that
register's early arrival for ``-min`` and its late arrival for ``-max``, and
registers with the same mean arrival differ in their early and late arrival
by a few ps. The table lists the forms that were tried against sign-off, in
func mode unless stated.

============================  ===========================================  ======
Reference of the budgets      Largest endpoint difference                  Result
============================  ===========================================  ======
One register, all corners     1.21 ps setup, 1.35 ps hold at SS            FAIL
Best single register          1.16 ps at one corner or more                FAIL
Per corner, router's pick     0.20 ps func, 3.09 ps capture and shift      FAIL
Per corner, OpenROAD's pick   0.000 ps in every mode and corner            pass
============================  ===========================================  ======

The first row is that procedure's pick with all three corners loaded
(``u_tree.u_egress.fifo[215]$_DFFE_PP_/CLK``), with 700 setup and 393 hold
endpoints over 1 ps at SS and the worst FF setup 0.60 ps off. The second was
found from every register's arrivals at the three corners and not timed.
The router's arrivals differ from OpenSTA's by about 0.1 ps, which is enough
to pick another register near the mean. In capture at SS its pick arrives at
239.81 and 285.20 ps against 242.84 and 282.16 ps for sign-off's.

Each mode's SDC therefore names the register of every corner and selects it
by the Tcl variable ``corner`` (SS, TT or FF), which must be set before the
file is read. ``flow/handoff_reference.tcl`` makes the pick in one OpenROAD
session for each mode and corner, with the same Liberty, DEF and SPEF as
sign-off. The picks equal sign-off's in all 12 sessions. The func file states:

.. code-block:: text

   #   corner     early      late      mean   register
   #   SS       239.940   284.980   262.459   u_config.g_active[1].active_set[779]$_DFF_P_/CLK
   #   TT       178.877   207.613   193.246   u_context.u_mvlist.bottom_word[42]$_DFFE_PP_/CLK
   #   FF       144.283   166.275   155.278   u_context.u_rate.difference[53]$_DFFE_PP_/CLK

The rest of each file is the project SDC evaluated for the mode, with every
name and number in place: clock, uncertainty, the 5% derates and the 10% on
the fakeram cells, case analysis, driving cell, load and every port budget.
It sources nothing and names no path of this machine. The clock gates are
timed with the ``when`` condition of their falling clock arc removed from a
copy of the kit's sequential library, as at sign-off. Otherwise OpenSTA
passes no rising edge through a gate whose SE is held at 1, and capture and
shift lose every gated register.

4 Hand-off against sign-off
===========================

``make handoff-sdc-check`` passed in 12 sessions (11 minutes at two sessions
of two threads). The table gives sign-off's worst slack and the hand-off's
in each mode and corner. Every endpoint (36,161 in func, 36,179 in mbist and
38,881 in capture and shift) had the same slack to 0.000 ps, and the stated
mean arrival equalled sign-off's.

=======  ======  ==================  ==================  ================  ================
Mode     Corner  Setup sign-off      Setup hand-off      Hold sign-off     Hold hand-off
=======  ======  ==================  ==================  ================  ================
func     SS      +63.968 ps          +63.968 ps          +30.956 ps        +30.956 ps
func     TT      +216.761 ps         +216.761 ps         +20.158 ps        +20.158 ps
func     FF      +283.274 ps         +283.274 ps         +11.371 ps        +11.371 ps
mbist    SS      +63.968 ps          +63.968 ps          +30.956 ps        +30.956 ps
mbist    TT      +216.761 ps         +216.761 ps         +20.158 ps        +20.158 ps
mbist    FF      +283.274 ps         +283.274 ps         +11.371 ps        +11.371 ps
capture  SS      +63.968 ps          +63.968 ps          +30.956 ps        +30.956 ps
capture  TT      +261.677 ps         +261.677 ps         +20.158 ps        +20.158 ps
capture  FF      +333.378 ps         +333.378 ps         +11.371 ps        +11.371 ps
shift    SS      +2515.415 ps        +2515.415 ps        +30.956 ps        +30.956 ps
shift    TT      +2661.678 ps        +2661.678 ps        +20.158 ps        +20.158 ps
shift    FF      +2733.378 ps        +2733.378 ps        +11.371 ps        +11.371 ps
=======  ======  ==================  ==================  ================  ================

``make handoff-sdc-check-bad`` tightens the east decision egress budget of
the func SDC from 400 to 420 ps. The check failed on those outputs alone:

.. code-block:: text

   FAIL func     SS  setup endpoints of 36161: 65 differ by more than 1 ps, worst dec_data[10] -20.000 ps, first dec_data[0], dec_data[10], dec_data[11], dec_data[12]

5 Timing views
==============

The three views are written by ``write_timing_model`` in func mode. SS views
written from the SDC without its driving cells, with drivers on the data
inputs alone and with the SDC as it stands were equal byte for byte: the
command characterises each pin alone over its own range of transitions and
takes no notice of driving cells. The SDC's drivers therefore cannot be built
into the views. Each view's comment now states its conditions, and the
integrator's figures come from a wrapper that drives every input with the
SDC's BUFx4_ASAP7_75t_R and gives the budgets as numbers from the stated early
and late arrival. The hold of ``in_side[9]`` at -7 ps was not reproduced.
The table lists its hold slack in the wrapper with and without the driver.

=======  ==========  ==================  ==================  ==================  ==================
Corner   Sign-off    Before, driver      Before, no driver   After, driver       After, no driver
=======  ==========  ==================  ==================  ==================  ==================
SS       +65.10 ps   +75.36 ps           +49.63 ps           +75.73 ps           +50.58 ps
TT       +44.59 ps   +53.40 ps           +35.85 ps           +53.00 ps           +35.96 ps
FF       +30.14 ps   +37.38 ps           +26.15 ps           +36.56 ps           +25.64 ps
=======  ==========  ==================  ==================  ==================  ==================

The worst ports of each view with the driver, before (views from the router's
extraction) and after (views from the hand-off SPEF), are listed below. No
port has a negative slack at any corner.

=======  ==========================  ==========================  ==========================  ==========================
Corner   Worst setup, before         Worst hold, before          Worst setup, after          Worst hold, after
=======  ==========================  ==========================  ==========================  ==========================
SS       cand_ready +77.58 ps        in_side[8] +49.05 ps        cand_ready +79.39 ps        in_side[8] +56.70 ps
TT       cand_ready +214.55 ps       in_side[8] +30.79 ps        cand_ready +215.74 ps       scan_in[3] +34.97 ps
FF       cand_ready +282.44 ps       scan_in[3] +18.56 ps        cand_ready +282.78 ps       scan_in[3] +18.39 ps
=======  ==========================  ==========================  ==========================  ==========================

Against sign-off's flat timing, the after views read port hold from -26.7 ps
(``dec_data[1]``) to +11.2 ps (``in_side[15]``) at SS, and +8.9 and +6.8 ps at
most at TT and FF. The optimistic side is the hold of the ``in_side`` inputs.
The view takes the pin's net as one capacitance, while at sign-off the driver
sees it through its resistance. This was not analysed further.
``make handoff-views-check`` passed at all three corners.
``make handoff-views-check-bad`` sets the SS arrival of a copy of the SDC to
0, and the check failed with 1 setup and 155 hold ports below 0 ps at SS.

6 Not checked
=============

The budgets as plain numbers without ``-reference_pin`` were used only in the
view wrapper, not timed on the flat netlist. A session with several corners
loaded can take one corner's register only, which is up to 4.1 ps off at the
others (1.35 ps for the procedure's three-corner pick). The SDCs were read by
OpenSTA alone. The views cover func mode only, and their pulse-width,
transition and capacitance limits were not compared with sign-off's. Paths
through the fakeram macros rest on their typical-only views and are
estimates.
