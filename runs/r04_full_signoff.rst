r04: first whole sign-off
=========================

The RTL of commit 7b48c1c (header FIFO depth 3) was synthesized and taken
to GDS with the flow of commit 5c57e78, whose clock script drives the
leaves that carry register-file clock pins from the root buffer. The
sign-off command then ran every check on that layout, with the
configuration of commit 8b99a1f. The functional constraints of commit
f4a8bc7, which hold scan_in at 0, were read by the sign-off; the layout
itself was placed with the earlier lines that gave scan_in an input delay.

::

  PASS  slack        42 of 42 items passed
  PASS  clocks, electrical, sdc, constrained, exceptions, corners, parasitics
  PASS  placement, macros, grid, routing, lvs, drc, power, ir
  PASS  design, bench, coverage, mutants, gatesim, size, equiv, rtl, goals
  FAIL  structure    18 constant outputs not listed: apb_prdata[13], ...
  FAIL  crossings    27647 crossings with no [[crossing]] entry
  ERROR record       runs/signoff.csv has no row for pau
  SIGNOFF FAIL pau (not signed off): 26 passed; failed: structure, crossings, record

================================  ===================================
Figure                            Result
================================  ===================================
Setup slack, SS                   +44.4 ps func, +653.1 ps shift
Hold slack                        +10.5 ps (FF), +22.0 (TT), +37.4 (SS)
Placed cells                      82,843 (64,642 synthesized)
Die                               184.84 x 154.44 um
Utilization                       53.0% at the start, 62.2% final
Router violations, DRC            0, 0 (51,091 markers in stock rules)
Power, IR drop                    183.3 mW, 2.47% (17.3 mV)
Coverage                          99.8% of lines, 99.8% of branches
Mutants                           29 of 30, 18 of 20 in control logic
Hold buffers                      8,442, 6.09% of cell area
SLVT share                        1.4% of cells
================================  ===================================

The two list failures were the first time the crossing search ran on the
design: every reset, pointer, toggle and status crossing and every header
FIFO word was then entered in ``signoff/pau.toml`` with its scheme and
reason, and the read-data bits that no register drives were listed as
constant outputs (commit b951e4d). The record file is written by a run with
``--record`` (run r05).

The project's own checks on this layout (``make checks``): the scan shift
through all 16 chains and the four-state reset simulation pass, and the
cell shares pass. The clock check passes in func at every corner (core_clk
skew 38.5 ps and insertion 289.1 ps at SS, worst insertion 321.4 ps on
lnk23_clk) and fails in shift:

::

  shift  SS  scan_clk  15628  304.4  433.8  129.3!  433.8!  FAIL
  shift  TT  scan_clk  15628  213.8  300.7   86.9!  300.7   FAIL
  shift  FF  scan_clk  15628  162.6  225.8   63.2   225.8   ok
  behind u_clock_mux_lnk01: 1395 sinks, 415.8 to 433.8 (SS)
  behind u_clock_mux_core: 12799 sinks, 304.4 to 342.9 (SS)

scan_clk enters on the south edge beside core_clk, as the plan asks, but
its route to the lnk01 clock mux at the west edge arrives about 90 ps after
the core mux. Balancing the scan_clk feed to the four muxes is the next
layout change; the miss stands in ``signoff/pending``.

The path that the plan budgets most tightly, from a table read through the
tag compare to the stall of the next request, was reported on this layout
at SS with the sign-off's SS parasitics and 5% derates on every cell (the
macro's typical view was not given its further 5% here):

::

  294.1  294.1   clock network delay (propagated)
  239.8  533.9 v u_conflict.u_olt_way1.u_regfile/rdata_out[31]
   ... 13 cells of compare, valid merge and stall ...
  0.8   1198.6 v u_intake.read_pointer$_DFFE_PP_/D (SDFHx4_ASAP7_75t_R)
        1305.2   data required time
         106.7   slack (MET)
