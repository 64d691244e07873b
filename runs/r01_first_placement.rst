r01: first placement of the complete RTL
========================================

The first netlist with every unit (65,916 cells, 16,132 flops, 20 macros,
header FIFO depth 4) was floorplanned, swapped to scan flops, placed with
16 stitched chains and timed at SS with both modes' constraints.

=========================  ===========================
Item                       Result
=========================  ===========================
Die                        186.1 x 155.5 um
Utilization                52.9% at the start, 60.3% placed
Placed cells               75,107
Global-route overflow      104 tracks
Placed WNS, func           core +57.9, lnk01 +182.2, lnk23 +195.4, pclk +869.7 ps
Placed WNS, shift          +577 ps
Hold                       at least +24 ps
=========================  ===========================

A trial clock tree with RVT buffers gave 337 to 359 ps of insertion on
core_clk, over the 350 ps target, and LVT buffers gave 259 to 274 ps, so the
clock tree is built from LVT buffers. On a first scratch layout the router
could not reach the macro pins (over 600 access faults) until the macros
were placed so that their M4 pins lie on M4 tracks and clear of the M5
tracks; the floorplan script now snaps them that way.

The cell count is 1.7 times the plan's 39,000. About 17,800 cells are
inverters, because every ASAP7 flop with a scan twin has only an inverted
output and registers keep their true value for the equivalence checks.
Synthesis at each header FIFO depth gave 65,732, 67,810, 70,795 and 71,838
cells at depths 3 to 6 (RTL of 23:40), so depth 3, the nearest to the
planned 50,000 placed cells, was taken.
