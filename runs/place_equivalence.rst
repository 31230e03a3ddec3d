=======================================================
Run place_equivalence: stitched netlist against the RTL
=======================================================

1 Setup
=======

A copy of the RTL as it stood was synthesized on its own (60,973 cells,
18,052 registers, SHA-256 prefix ``64ed13f400ea``) and taken through the
flow at commit ``cfa906a``. The netlist written after the stitch stage
(``5_stitch.v``: scan flops swapped in, chains stitched, scan-enable tree
built, placement legalized) was then proved against the same RTL with the
project's equivalence target, with ``scan_en`` held at 0 and the scan outputs
left out.

2 Result
========

The proof passed. It held ``scan_en`` at 0, started from eight clock cycles
with ``rst_n`` low, and compared the 17 macros at their pins.

The swap of 18,052 flops to their scan twins, the tie that held the scan
inputs until stitching, the removal of the scan-output ties and the buffer
trees on the test pins therefore change no function in the func mode.

The floorplan check passed on the stitched placement (utilization 54.16%,
chains of 1,504 and 1,505 flops). WNS before the clock tree was -86.6 ps
(TNS -17,484.8 ps), again inside the tree selector.

3 Not checked
=============

The shift path of the chains is outside this proof and is left to the scan
shift simulation. The netlist after the setup repair (``6_detail``) was not
proved.
