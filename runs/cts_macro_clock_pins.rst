==================================================
Run cts_macro_clock_pins: macro clocks on the tree
==================================================

1 Setup
=======

The placed database of run place_free_scan_tree (67,329 cells, SS setup
+6.0 ps with ideal clocks) was taken through the clock tree
stage three times. Each time the 17 macro clock pins were taken off ``clk``
before the tree was built and joined to it afterwards, so that the tree
builder could not give them a tree of their own. The three runs differ only in
where each pin was joined.

2 Result
========

Joined straight to the leaf net of the nearest register, a macro took that
register's latency, and some nearest registers sat on early branches: bank
s0_q0 was clocked 53 ps before the mean register and bank s0_q1 59 ps after
it (both read on the falling edge in that run). Hold repair then added about
4,100 buffers, most of them on scan paths.

Joined to the leaf net of the nearest register that captures its read data,
every macro came late, 26 to 97 ps after the mean. The extra wire from the leaf
buffer out to the pin on the macro's edge, and the 25 fF of the pin, slowed
the whole leaf net, and hold repair added about 6,600 buffers.

Given a buffer of its own, of the leaf buffer's size, on the branch net that
feeds that leaf buffer and placed at the pin, each macro sees about the latency
of its read registers. The table compares the three runs at SS (late rising
arrival against the mean register, after repair).

=================================  ==============  ==============  ==============
Figure                             Nearest         Read register,  Read register,
                                   register        leaf net        own buffer
=================================  ==============  ==============  ==============
Macro arrival from mean (ps)       -53 to +59      +26 to +97      -4 to +42
Hold buffers, tree stage           4,162           about 6,600     3,216
Setup, SS (ps)                     +2.1            +1.7            +4.2
Hold, FF (ps)                      +9.6            +9.3            +9.5
=================================  ==============  ==============  ==============

The latest macro is current buffer 0 (fakeram_256x128), whose clock pin lies
84 um up the channel from the south band. The tree itself spans 272 to 298 ps
of insertion at SS, 26.7 ps of skew by the builder's estimate and 69.5 ps by
the timer with the 5% derates.

3 Decision
==========

The clock tree stage gives each macro its own buffer beside the leaf buffer of
its nearest read register. A register behind a clock gate is passed over, so
that no macro is gated.

4 Not checked
=============

The trunk along the south band with branches up each channel is not built by
hand: the tree builder's own topology, bounded to 30 ps of skew, is used. The
macro arrivals were read at SS only, and the macro clock pin slew was not
reported on its own.
