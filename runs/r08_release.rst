r08: frozen outline, shorter arbiter, leaner hold repair, release 1.0
=====================================================================

A fresh clone of commit f05a692 ran ``make signoff`` with eight threads in
39 minutes on 2026-12-24:
synthesis, the layout to GDS through the new ECO stage, the hand-off views,
the sign-off command and the project's own checks. The clone stood beside
the project's own folder, so the lock check had its locked copy to compare.
Against r07 it carries the frozen outline, the round-robin arbiter with a
wide-OR mask update, hold repair that pads only ends that miss the margin,
a clock buffer for each register-file clock pin, the ECO stage, the committed
views under ``views/`` and the bench checks of the snoop dispatch wait and the
derived write-back data bound. The same folder then ran the sign-off command
with ``--release``.

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      7 of 7 items passed, 39 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 61 s
  PASS  size         2 of 2 items passed, 68 s
  PASS  structure    7 of 7 items passed, 84 s
  PASS  design       14 of 14 items passed, 122 s
  PASS  grid         7 of 7 items passed, 244 s
  PASS  bench        19 of 19 items passed, 248 s
  PASS  equiv        6 of 6 items passed, 298 s
  PASS  macros       11 of 11 items passed, 306 s
  PASS  parasitics   3 of 3 items passed, 318 s
  PASS  electrical   13 of 13 items passed, 324 s
  PASS  slack        42 of 42 items passed, 331 s
  PASS  corners      11 of 11 items passed, 336 s
  PASS  coverage     3 of 3 items passed, 363 s
  PASS  crossings    12 of 12 items passed, 389 s
  PASS  lvs          7 of 7 items passed, 466 s
  PASS  rtl          6 of 6 items passed, 657 s
  PASS  routing      6 of 6 items passed, 704 s
  PASS  gatesim      24 of 24 items passed, 728 s
  PASS  drc          3 of 3 items passed, 770 s
  PASS  mutants      2 of 2 items passed, 787 s
  PASS  power        6 of 6 items passed, 797 s
  PASS  ir           2 of 2 items passed, 919 s
  PASS  constrained  19 of 19 items passed, 1864 s
  PASS  exceptions   3 of 3 items passed, 1864 s
  PASS  clocks       19 of 19 items passed, 1864 s
  PASS  sdc          26 of 26 items passed, 1866 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pau: 30 passed; not applicable: frozen, antenna, levels, faults

Excerpt of ``build/signoff/full/report.json`` (figures rounded):

::

  {
    "verdict": "PASS",
    "version": "1.6d",
    "figures": {
      "setup_slack_func_SS_ns": 0.0488,
      "hold_slack_func_FF_ns": 0.0079,
      "hold_slack_func_TT_ns": 0.0208,
      "hold_slack_func_SS_ns": 0.0368,
      "setup_slack_shift_SS_ns": 0.3782,
      "hold_slack_shift_FF_ns": 0.0079,
      "clock_skew_ns": 0.0442,
      "clock_latency_ns": 0.2847,
      "clock_slew_ps": 34.078,
      "power_mw": 182.9731,
      "ir_drop_pct": 2.4719,
      "lines_percent": 99.8043,
      "branches_percent": 99.7613,
      "mutants_percent": 100,
      "control_mutants_percent": 100,
      "synth_cells": 65584,
      "placed_cells": 79546,
      "cell_area_um2": 11535.0982,
      "die_area_um2": 28546.9985,
      "utilisation_pct": 61.029,
      "drc_violations": 0,
      "drc_stock_markers": 52734,
      "router_violations": 0
    }
  }

The release run (``signoff run signoff/pau.toml --release``, in the same
folder on the same build, 29 minutes) gave the same verdict, with nothing
open and nothing left unrun:

::

  SIGNOFF PASS pau: 30 passed; not applicable: frozen, antenna, levels, faults
  report.json: "verdict": "PASS", "release": true, "not_run": []

The project's checks that ``make signoff`` runs after the command:

::

  check: 0 failures
  SCAN SHIFT PASS: 16 chains
  RESET X PASS: 51 control outputs known on 900 judged edges
  func   SS  core_clk    12799     263.2     312.5    49.3      312.5   ok
  func   SS  lnk01_clk    1395     243.5     279.8    36.3      279.8   ok
  func   SS  lnk23_clk    1395     273.4     294.5    21.1      294.5   ok
  func   SS  pclk           39     162.7     164.9     2.2      164.9   ok
  shift  SS  scan_clk    15628     276.8     326.0    49.3      326.0   ok
  shift  TT  scan_clk    15628     203.4     239.5    36.1      239.5   ok
  shift  FF  scan_clk    15628     161.9     191.7    29.8      191.7   ok
  cells: composition registers       15588 cells   5699.6 um2  19.6%
  cells: composition inverters       20987 cells   1006.5 um2  26.4%
  cells: composition logic           33268 cells   3949.7 um2  41.8%
  cells: composition other_buffers    2308 cells    243.4 um2   2.9%
  cells: composition hold_buffers     4113 cells    340.7 um2   5.2%
  cells: composition clock_tree        966 cells    126.3 um2   1.2%
  cells: composition port_buffers     2316 cells    168.8 um2   2.9%
  cells: slvt_share ok (447 of 79546 cells SLVT, 0.6%, limit 28% (LVT 3.2%))
  cells: hold_buffer_area ok (4113 hold buffers, 340.7 um2, 2.95% of standard-cell area, limit under 10% (BUFx4_ASAP7_75t_R 1401, BUFx2_ASAP7_75t_R 2712))
  cells: start_utilization ok (synthesized cells 9222.9 um2 and macros 5243.4 um2 over 27246.6 um2 (core 27818.8 less keep-out 572.2), 53.1%, plan 53% within 1 points)
  signoff: pass

The bad cases of the scan, reset, clock and cell checks failed as they must.
The floorplan check's bad case is not part of ``make signoff``; it runs in
CI.

Setup: where the margin went
----------------------------

From r04 to r07 the worst func setup slack at SS fell from +44.4 to
+20.4 ps. Both layouts came from the same synthesized netlist (64,642
cells), so the loss lies in placement, repair or the clock trees. The worst
paths of both layouts were timed again with the sign-off's SS parasitics
(``scripts/path_table.tcl``) and compared endpoint by endpoint
(``scripts/path_table.py``):

::

  slack r04 -> r07  launch  capture  cells   cell count  endpoint
   61.5 ->  20.4    +4.8    +6.5     +48.5   +4          u_snoop.u_send_arbiter.above_last[31]
   65.8 ->  53.0    +9.8   +12.8     +18.4   +1          u_wb_path.line_room[0]
   82.6 ->  69.7   -12.8    -7.0     +17.4    0          u_egress_l3.headers_waiting[4]

The clocks moved 1.7 ps in the path's favour at the worst endpoint. Its
cells took 48.5 ps more, with four more cells on a 31-cell path. Twenty of
those cells are a chain of OR gates that carries "a grant below this
position" from bit to bit of the round-robin's mask, so every placement
change along the chain shows in the slack. The dispatch arbiter's mask had
the same chain (+29.0 ps in r07). Neither the clock stage nor the scan clock
feed's delay cells were the cause.

Because the grant is the lowest of the picked requests, a position lies
above it exactly when a picked request lies below the position, so each mask
bit is now an OR of the picked requests below it (commit b6c7642).
``scripts/round_robin_equiv.sh`` proves the new arbiter equal to the frozen
one, state for state, at widths 32 and 4, and fails when a mask bit takes the
plain requests.

================================================  ========  ========  ========
Func setup at SS (ps)                             r04       r07       r08
================================================  ========  ========  ========
``u_send_arbiter.above_last[31]``                 +61.5     +20.4     +93.0
``u_dispatch_arbiter.above_last[31]``             not read  +29.1     +139.4
Worst endpoint                                    +44.4     +20.4     +48.8
================================================  ========  ========  ========

The worst path of r08 runs from a snoop context's state through the dispatch
grant to ``u_snoop.snp_addr[43]`` (24 cells). The synthesized netlist grew by
942 cells to 65,584, mostly the wide ORs.

Slack in both modes
-------------------

One clock drives all four trees in shift, so crossing-side flops and macro
pins see the whole difference between trees there. The sign-off's slack
check, worst figures in ps:

======  ======  ========  ========  =========================================
Mode    Corner  Setup     Hold      Worst hold end
======  ======  ========  ========  =========================================
func    SS      +48.8     +36.8
func    TT      +237.6    +20.8
func    FF      +302.4    +7.9      ``u_rob_l3_lo`` write data pin
shift   SS      +378.2    +32.3
shift   TT      +587.2    +20.8
shift   FF      +704.2    +7.9      ``u_rob_l3_lo`` write data pin
======  ======  ========  ========  =========================================

The worst shift setup at each corner is the 1 ns bound from the reset ports
to the reset synchronizers; the scan_clk paths themselves have +4.83 ns at
SS. The worst hold in shift is the same macro pin as in func,
at the same slack, because the ROB's write data and its write clock share
the link tree in both modes.

Hold buffers
------------

The cell check counts the hold buffers of the final routed database. Each
was bound to the scene with the least hold slack through it and sorted by
the worst path through it (``scripts/hold_buffers.tcl`` and
``hold_buffers.py``, on the sign-off's parasitics of each corner):

==========================  ======================  ======================
Class                       r07 func FF / shift FF  r08 func FF / shift FF
==========================  ======================  ======================
Scan input                  916 / 65                199 / 16
Macro pin                   2,043 / 0               1,203 / 0
Input port                  2,404 / 1,361           1 / 2,666
Output port                 0 / 348                 0 / 0
Crossing side               0 / 60                  0 / 27
Register to register        22 / 0                  1 / 0
Total                       7,219 (5.09%)           4,113 (2.95%)
==========================  ======================  ======================

No buffer was bound at SS or TT. In r07 the ends of most buffers had about
30 ps more hold slack at FF than the 10 ps margin asked for: the repair
keeps slack in hand beyond its margin unless told otherwise. The clock tree,
routing and ECO repairs now pad only the ends that miss the margin (commit
2c1a002), and the count fell by 43%. What remains has structural causes
that stay:

* Input ports take 0 ps of hold from the mean clock arrival at the port
  registers, in func from their own domain and in shift from scan_clk over
  all registers. In r08 the shift reference binds them; in the layout before
  the macro clock buffers the func one did, so the two lie within a few ps.
* The register files have one typical view, so their write pins ask the same
  hold at FF as at TT while the registers that feed them are fast.
* Scan inputs stitched to neighbouring flops on a short wire need a buffer
  where the capturing flop's clock comes later than the launching one's by
  more than the clock-to-output leaves over the hold time. This was reasoned
  from the paths and not traced flop by flop.

The same flow on the netlist of r08 without the repair option gave 6,892
buffers (4.83%), and with it, before the macro clock buffers, 3,933.

Clock slew at the register-file leaves
--------------------------------------

A sign-off of an intermediate layout (the frozen outline and the new
arbiter, with the r07 clock stage) failed the clock check at TT:

::

  fail slew/func/TT: 71.759 ps (at most 60), u_ingress_l2.flit_valid$_DFFE_PP_/CLK; 15 of 15588 pins over

The leaf of ``u_ingress_l2.flit_valid`` also carried the write clock of
``u_rob_l2_lo`` and the read clock of ``u_wbb_l2_hi``. A macro clock pin
loads 25 fF, and that one stood about 35 um from the leaf's registers. Each
macro clock pin now has a buffer of its own that copies the leaf buffer of
the nearest register on its clock and takes that buffer's input net (commits
929d658 and 8400ec3), so the pin stays level with the registers. A
first try that fed the new buffer from the leaf net put the pins a buffer
late, and the clock stage's shift estimate spread from 55.4 to 87.5 ps; it
was not routed. In r08 the worst clock-pin slew at TT is 49.7 ps, at a clock
gate.

ECO stage
---------

``flow/eco.tcl`` runs between routing and the final stage in every
``make signoff``. On the r08 layout it made no edit:

::

  eco: before the ECO, worst setup 31.2 ps (margin 0.0), worst hold 10.1 ps (margin 5.0), 0 limit violations
  eco: No edit: every scene meets its margins and no limit is broken, so route.odb was copied unchanged.

To see it mend a shortfall, the same routed layout was run with the ECO's
hold margin raised to 12 ps (``make eco ECO_HOLD_MARGIN=12``), which the
layout missed at FF by 1.9 ps on the ECO's own extraction:

::

  eco: repairing hold to 12 ps
  eco: 64 cells added, 3 resized, 0 removed, 0 shifted unchanged
  eco: rerouting 133 touched nets
  eco: mode   corner  setup before  setup after  hold before  hold after
  eco: func   SS              31.2         31.2         38.2        38.2
  eco: func   TT             232.1        232.1         21.7        22.6
  eco: func   FF             297.9        297.9         10.1        12.1
  eco: shift  SS             366.5        366.5         38.2        38.2
  eco: shift  TT             580.5        580.5         21.7        22.6
  eco: shift  FF             698.3        698.3         10.1        12.1

The mended layout went through the final stage (79,610 cells, 4,177 hold
buffers) and the sign-off's slack, electrical and routing checks, which
passed with hold at FF +8.5 ps against +7.9 ps before. The ECO reads hold
about 2 ps above the sign-off at the worst ends, which its 5 ps margin
covers. Its setup reads 31.2 ps where the sign-off reads 48.8 ps.

DRC
---

The sign-off's deck ran 258 rules on 61 of the die's 304 windows, and counted 0
violations. Its markers in the 16 rules that stock blocks of the kit break
too are not judged:

::

  V7.M8.AUX.2     15404
  V5.M6.AUX.2      9528
  V4.M5.AUX.2      7956
  V6.M7.AUX.2      5441
  M1.S.2           4026
  LIG.S.4-5        3918
  V2.M3.AUX.2      3591
  M4.S.5           1894
  M5.S.5            550
  LIG.LISD.S.7      236
  GATE.S.1           77
  V0.S.1             63
  M4.S.3             22
  M4.S.4             18
  V1.S.4              7
  LIG.SDT.S.8         3
  total           52734

GATE, LIG, V0 and M1 shapes exist only inside the kit's cells. The via
rules' markers are squares of one cut (0.018 to 0.032 um); where they lie was
not traced.

Views
-----

The committed LEF and timing models (``views/``) were compared by the
rebuilt check with those that ``make views`` built in this run and passed
(7 of 7). Read once against the layout and constraints of r07, whose pins
and constraints r08 keeps:

* the LEF has 2,401 pins (1,198 inputs, 1,201 outputs, VDD and VSS) whose
  names, directions and shapes equal the DEF's; south 674, west 804, east
  804, north 117;
* it blocks M1 to M9 over the outline, except that M1 to M5 and the implant
  layers leave the 25 x 25 um keep-out corner open (checked on r08's LEF);
* each model has 2,399 pins; func has core_clk, lnk01_clk, lnk23_clk and
  pclk, and shift has scan_clk alone;
* func arcs by edge: south 331 setup and 330 hold checks and 341
  clock-to-output arcs on core_clk, west and east 398 and 397 checks and 405
  outputs on their link clocks, north 22 and 21 checks and 16 outputs on
  pclk; the reset ports have setup arcs and no hold, as the constraints ask;
* the writer leaves out path exceptions with ``-through`` or ``-to`` in
  the func models (the crossings between clocks); whether a port arc changes
  because of that was not checked.

What was not checked
--------------------

The timing model session of shift at FF, which reads the SDC without input
drivers, reads -1.6 ps of hold at four inputs (``l2_snp_addr[18]``, ``[33]``,
``[34]`` and ``[39]``) to their port registers; the sign-off, with the
inputs driven by a BUFx4, reads +7.9 ps at worst. The model carries these
ports' hold needs to the chip, and ``doc/integration.rst`` says what the
chip must give them.

The register files' timing, power and IR drop rest on their typical view.
The write-back data bound is reached exactly (10 link clock edges) in every
bench run, so it has no margin against a change of the data path. The
snoop wait bound of 33 from readiness is derived and not checked; the bench
checks its port form. The message model's drain check with two open host
snoops did not finish.

Rebuild after the flow tidy-up
------------------------------

Commit 8015993 set only V9 in the ECO stage (the platform's setRC.tcl gives
V1 to V8) and read the hold repair options once in ``flow/config.tcl``. A
clean clone of it ran ``make final gds views`` with eight threads: the final
DEF, the netlist and the seven committed views are byte for byte those of
r08, the ECO stage again made no edit, and the GDS differs only in the date
stamps of its structures.
