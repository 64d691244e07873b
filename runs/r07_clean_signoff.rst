r07: make signoff from a clean checkout, SIGNOFF PASS
=====================================================

A fresh clone of commit 44c6526 ran ``make signoff`` with eight threads in
46 minutes: synthesis, the layout to GDS, the hand-off views, the sign-off
command and the project's own checks. Against r06 it carries the feed's own
net names (commit 7b997c9), the bench tests for write-back data behind a
held ready and for same-set pairs (commit 9fa069e) and the figures recorded
from the same layout in the working tree (commit 654a6c7). The RTL is that
of commit ad91d96.

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 43 s
  PASS  structure    7 of 7 items passed, 53 s
  PASS  placement    4 of 4 items passed, 62 s
  PASS  design       14 of 14 items passed, 101 s
  PASS  grid         7 of 7 items passed, 217 s
  PASS  bench        19 of 19 items passed, 242 s
  PASS  crossings    12 of 12 items passed, 245 s
  PASS  macros       11 of 11 items passed, 255 s
  PASS  coverage     3 of 3 items passed, 313 s
  PASS  parasitics   3 of 3 items passed, 357 s
  PASS  electrical   13 of 13 items passed, 358 s
  PASS  equiv        6 of 6 items passed, 360 s
  PASS  slack        42 of 42 items passed, 362 s
  PASS  corners      11 of 11 items passed, 363 s
  PASS  lvs          7 of 7 items passed, 517 s
  PASS  routing      6 of 6 items passed, 693 s
  PASS  rtl          6 of 6 items passed, 738 s
  PASS  gatesim      24 of 24 items passed, 748 s
  PASS  power        6 of 6 items passed, 833 s
  PASS  drc          3 of 3 items passed, 860 s
  PASS  ir           2 of 2 items passed, 1001 s
  PASS  mutants      2 of 2 items passed, 1139 s
  PASS  exceptions   3 of 3 items passed, 2320 s
  PASS  clocks       19 of 19 items passed, 2320 s
  PASS  constrained  19 of 19 items passed, 2321 s
  PASS  sdc          26 of 26 items passed, 2324 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pau: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had no locked copy to compare in the clone's folder. Run
alone in the project's own folder at the same commit
(``signoff run signoff/pau.toml --only lock``), it passed with its 2 items.

Excerpt of ``build/signoff/full/report.json`` (figures rounded):

::

  {
    "verdict": "PASS",
    "version": "1.6d",
    "figures": {
      "setup_slack_func_SS_ns": 0.0204,
      "setup_slack_shift_SS_ns": 0.5498,
      "hold_slack_func_FF_ns": 0.0121,
      "hold_slack_func_TT_ns": 0.0245,
      "hold_slack_func_SS_ns": 0.0431,
      "clock_skew_ns": 0.0412,
      "clock_latency_ns": 0.3062,
      "power_mw": 183.2741,
      "ir_drop_pct": 2.4721,
      "lines_percent": 99.8051,
      "branches_percent": 99.7602,
      "mutants_percent": 96.6667,
      "control_mutants_percent": 100.0,
      "synth_cells": 64642,
      "placed_cells": 81325,
      "cell_area_um2": 11724.5216,
      "drc_violations": 0,
      "router_violations": 0
    }
  }

The project's checks that ``make signoff`` runs after the command all
passed, and each bad case failed as it must:

::

  check: 0 failures                                   (floorplan, placed DEF)
  SCAN SHIFT PASS: 16 chains
  RESET X PASS: 51 control outputs known on 900 judged edges   (RTL and netlist)
  func   SS  core_clk    12799  263.4  290.7  27.3  290.7  ok
  func   SS  lnk23_clk    1395  284.6  310.7  26.1  310.7  ok
  shift  SS  scan_clk    15628  292.4  332.1  39.8  332.1  ok
  shift  TT  scan_clk    15628  212.3  247.4  35.1  247.4  ok
  shift  FF  scan_clk    15628  166.7  199.8  33.1  199.8  ok
  cells: slvt_share ok (1071 of 81325 cells SLVT, 1.3%, limit 28%)
  cells: hold_buffer_area ok (7219 hold buffers, 597.2 um2, 5.09% of standard-cell area)
  cells: start_utilization ok (53.0%, plan 53% within 1 points)
  signoff: pass

The layout equals that of r06 cell for cell. The worst setup path runs from
a snoop context's state register to the send arbiter (+20.4 ps at SS), the
worst hold path from the link 2 ingress to the link 2 egress data register's
scan input (+12.1 ps at FF). The one surviving mutant changes the order in
which the snoop dispatch arbiter takes waiting contexts, which the
specification leaves free. Nothing was skipped or waived. The macro views
are typical only, so the register files' timing, power and IR drop are
estimates.
