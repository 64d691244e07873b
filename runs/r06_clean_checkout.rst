r06: make signoff from a clean checkout, with the balanced scan clock feed
=========================================================================

A fresh clone of commit a3559b1 ran ``make signoff`` with eight threads:
synthesis, the layout to GDS, the hand-off views, the sign-off command and
the project's own checks, in 48 minutes. The layout flow now rebuilds the
scan_clk feed at the clock tree stage (``flow/scan_clock.tcl``, commit
ea54652), and the RTL is that of commit ad91d96, which renamed one internal
signal of the link egress and changed no logic.

Scan clock feed
---------------

On r04 scan_clk reached the core and lnk23 muxes straight from its port
buffer and the lnk01 and pclk muxes through a second BUFx2 with a 135 ps
edge, so the lnk01 registers ended 90 ps after the core registers in
shift. The new feed puts a BUFx16f root at the port and hub and leaf
buffers beside the muxes. The tree that ends last is fed from the root, and
delay cells go ahead of each tree that ends early, chosen by timing shift
arrivals at all 15,628 clock sinks. On this layout the lnk01, lnk23 and core
trees are fed from the root (one delay cell ahead of the core mux) and the
pclk tree through three hubs, a leaf and two delay cells.

.. list-table::
   :header-rows: 1

   * - Shift, ``make check-clocks``
     - r04
     - r06
   * - scan_clk skew, SS
     - 129.3 ps
     - 39.8 ps
   * - scan_clk insertion, SS
     - 433.8 ps
     - 332.1 ps
   * - scan_clk skew, TT and FF
     - 86.9 and 63.2 ps
     - 35.1 and 33.1 ps
   * - worst functional insertion, SS
     - 321.4 ps (lnk23_clk)
     - 310.7 ps (lnk23_clk)

Sign-off
--------

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  ERROR rtl          0 of 1 items passed, 23 s
  ERROR structure    0 of 1 items passed, 23 s
  ERROR crossings    0 of 1 items passed, 23 s
  N/A   antenna      the kit has no antenna rules
  ERROR equiv        0 of 1 items passed, 34 s
  PASS  size         2 of 2 items passed, 34 s
  PASS  placement    4 of 4 items passed, 48 s
  PASS  design       14 of 14 items passed, 72 s
  PASS  grid         7 of 7 items passed, 82 s
  PASS  bench        19 of 19 items passed, 114 s
  PASS  macros       11 of 11 items passed, 119 s
  PASS  coverage     3 of 3 items passed, 120 s
  PASS  lvs          7 of 7 items passed, 244 s
  ERROR power        0 of 1 items passed, 313 s
  ERROR ir           0 of 1 items passed, 313 s
  PASS  electrical   13 of 13 items passed, 361 s
  FAIL  parasitics   0 of 3 items passed, 366 s
  PASS  corners      11 of 11 items passed, 368 s
  PASS  slack        42 of 42 items passed, 368 s
  ERROR gatesim      12 of 13 items passed, 543 s
  PASS  drc          3 of 3 items passed, 666 s
  PASS  routing      6 of 6 items passed, 706 s
  PASS  mutants      2 of 2 items passed, 950 s
  PASS  exceptions   3 of 3 items passed, 2447 s
  PASS  clocks       19 of 19 items passed, 2448 s
  PASS  constrained  19 of 19 items passed, 2448 s
  PASS  sdc          26 of 26 items passed, 2451 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  FAIL  record       15 of 17 items passed, 0 s
  SIGNOFF FAIL pau (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every failure but ``record`` came from one fault. The hub buffers of the new
feed and their output nets had the same names (``scan_clk_feed_hub_1`` to
``_3``), which the netlist reader of the sign-off command refuses, so every
check that reads the final netlist stopped, and the parasitic check found
those three nets without parasitics. Commit 7b997c9 gives the feed's nets
names of their own and makes the final stage stop on any instance that
shares its name with a net. ``record`` failed because setup slack moved from
the recorded +44.4 ps to +20.4 ps, beyond the recorded tolerance, and no
power figure was measured. The lock check had nothing to compare in the
clone's folder.

The checks that ran on the layout passed: setup +20.4 ps (func, SS, from a
snoop context's state to the send arbiter) and +549.8 ps (shift), hold
+12.1 ps at FF, +24.5 at TT and +43.1 at SS, with DRC, LVS, routing, clocks
and the constraint checks clean. The project's checks (floorplan, scan shift
through all 16 chains, four-state reset in RTL and netlist, clock targets in
both modes at every corner, cell shares) and their bad cases passed:

::

  shift  SS  scan_clk  15628  292.4  332.1  39.8  332.1  ok
  cells: slvt_share ok (1071 of 81325 cells SLVT, 1.3%, limit 28% (LVT 3.3%))
  cells: hold_buffer_area ok (7219 hold buffers, 597.2 um2, 5.09% of standard-cell area, limit under 10%)
  cells: start_utilization ok (... 53.0%, plan 53% within 1 points)
  cells: layout utilization 62.3% (cells 11724.5 um2, macros 5243.4 um2), cell area +27.6%

The layout is the same, cell for cell, as the one built stage by stage in
the working tree from the same commits (the same clock figures to 0.1 ps and
81,325 cells). Setup slack fell from +44.4 ps on r04 to +20.4 ps, and the
worst path moved from the table-read path to the snoop send arbiter. The
layout differs from r04 from placement on, since placement now reads the
functional constraints that hold scan_in at 0, and again from the clock tree
stage on. Which of the two cost the 24 ps was not traced.
