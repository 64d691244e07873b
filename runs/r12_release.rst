r12: release 1.1, signed off against the renewed limits
=======================================================

A fresh clone of commit 09d6d6b ran ``make signoff`` with eight threads on
2026-12-25, beside the project's own folder so that the lock check had its
locked copy to compare. Commit 09d6d6b differs from r11's commit 56eacd2 in
documents, run records, comments of the clock tree stage, the path table
script, the renewed locked limits, an empty ``signoff/pending`` and the
renewed ``runs/signoff.csv``. The renewed limits change two things: the
die-area window is now 25,814 to 25,820 um2, which holds the frozen 1.1
outline, and the register files carry only their Liberty views' power.

The first ``make signoff`` of the clone built the whole layout, but its
sign-off step was stopped by the kernel, which ran out of memory while
another job ran beside it (the crossings check's process was killed at
10.6 GB). The make was started again in the same clone. Every stage was up
to date by its content stamp, so it ran only the sign-off command and the
project's checks on the layout already built, and passed:

::

  PASS  lock         3 of 3 items passed, 3 s
  PASS  rebuilt      7 of 7 items passed, 40 s
  PASS  placement    4 of 4 items passed, 52 s
  PASS  design       14 of 14 items passed, 115 s
  PASS  crossings    12 of 12 items passed, 209 s
  PASS  bench        19 of 19 items passed, 250 s
  PASS  equiv        6 of 6 items passed, 267 s
  PASS  slack        42 of 42 items passed, 343 s
  PASS  coverage     3 of 3 items passed, 353 s
  PASS  lvs          7 of 7 items passed, 431 s
  PASS  routing      6 of 6 items passed, 663 s
  PASS  drc          3 of 3 items passed, 804 s
  PASS  mutants      2 of 2 items passed, 815 s
  PASS  power        6 of 6 items passed, 950 s
  PASS  ir           2 of 2 items passed, 1055 s
  PASS  clocks       19 of 19 items passed, 1848 s
  PASS  sdc          26 of 26 items passed, 1850 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pau: 30 passed; not applicable: frozen, antenna, levels, faults

Lines of the other passing checks (size, structure, grid, macros,
parasitics, electrical, corners, gatesim, rtl, constrained, exceptions) are
left out above. The project's checks that ``make signoff`` runs after the
command all passed, and each bad case failed as it must:

::

  check: 0 failures
  SCAN SHIFT PASS: 16 chains
  RESET X PASS: 51 control outputs known on 900 judged edges
  clocks: every mode and corner met the targets
  cells: every check passed
  check: the cut chain failed as it must
  check: the tied-off synchronizer failed as it must
  check: the bad clock tree failed as it must
  check: the bad layout failed as it must
  signoff: pass

The release bars were then run on the same build,
``signoff run signoff/pau.toml --release --out build/signoff/release``
(25 minutes). Every check passed again. At a release the mutants count the
design's own bench alone, without the extra testbench:

::

  PASS  coverage     3 of 3 items passed, 299 s
  PASS  mutants      2 of 2 items passed, 638 s
        all 90 % (at least 85), 27 of 30 caught
        control 95 % (at least 70), 19 of 20 caught
  SIGNOFF PASS pau: 30 passed; not applicable: frozen, antenna, levels, faults

The layout is r11's
-------------------

The final DEF of r12 is byte for byte that of r10 and r11 (SHA-256
``ead56479bd89d215...`` for all three ``build/pnr/final.def``), so no cell,
wire or pin moved. The GDS files differ only in the header's time stamp.
Every figure of the layout, the timing, the clocks and the cells is r11's
(``runs/r11_release_candidate.rst``). Setup in func is +57.0 ps at SS and
hold +7.1 ps at FF, as before.

What moved
----------

The power check now charges each register file with its Liberty view
alone, so only the power figures and the drop moved:

=============================  ===================  ===================
Figure                         r11                  r12
=============================  ===================  ===================
``power_mw`` (TT, workload)    171.4 mW             119.4 mW
``macro_power_mw``             155.9 mW             103.9 mW
Standard-cell power            15.5 mW              15.5 mW
IR drop, VDD                   2.34% (16.4 mV)      1.91% (13.4 mV)
IR drop, VSS                   1.82% (12.8 mV)      1.44% (10.1 mV)
=============================  ===================  ===================

The 52.0 mW that the old limits added (3 mW per 128x64 and 2 mW per 64x64
macro) is gone, and the standard cells are unchanged. The worst VDD drop now
lies at the clock buffer of register file ``u_wbb_l2_lo`` at (163.92,
29.97) um, and the worst VSS drop at that of ``u_olt_way0`` at (83.43,
81.54) um (``build/signoff/full/report.json``, check ``ir``).
``runs/signoff.csv`` was renewed with the record option on r11's build
under the renewed limits (commit 09d6d6b), and r12's record check passed
on it.

Worst endpoints
---------------

The five worst endpoints of func, timed again on r12's final database with
the sign-off's parasitics of the corner (``scripts/path_table.tcl``,
``PATHS_CHECK=setup`` at SS and ``hold`` at FF) and tabled by
``scripts/path_table.py``. The script's derates are not those of the
sign-off, so its worst figures lie within 1 ps of the sign-off's +57.0 and
+7.1 ps:

::

  setup, func, SS (ps)
  slack  class     start -> end
  56.1   register  u_rsp_path.present_seq[3] -> u_rsp_path.present_seq[10]
  61.1   register  u_rsp_path.present_seq[8] -> u_rsp_path.cpl_set_q[1]
  61.7   register  u_reqq_l3.write_pointer[0] -> u_snoop.queue_entry[4]
  62.1   register  u_rsp_path.present_seq[3] -> u_rsp_path.present_seq[23]
  62.6   register  u_reqq_l3.write_pointer[0] -> u_snoop.queue_entry[16]

  hold, func, FF (ps)
  slack  class          start -> end
  7.8    register file  u_ingress_l2.rob_write_data[11] -> u_rob_l2_lo.u_regfile
  8.1    register file  u_ingress_l3.flit_valid -> u_rob_l3_lo.u_regfile
  8.6    register file  u_wb_path.write_pointer[18] -> u_wbb_l3_lo.u_regfile
  8.6    register file  u_ingress_l0.rob_write_data[39] -> u_rob_l0_lo.u_regfile
  8.7    register       u_rsp_path.row_full[4] -> u_rsp_path.row_full[5]

The register suffixes (``$_DFF_P_``) are left out. Setup binds in the
response path's sequence compare and the snoop queue's entry choice, and
hold at the register-file write pins, which need about 50 ps of hold at
every corner.

The two gates with a buffer beneath
-----------------------------------

Of the 1,472 clock gates of the layout, two drive a buffer that the tree
builder put beneath them (``build/pnr/final.v`` and ``final.def``):

* ``u_snoop.u_l0_gate.u_icg_copy_800`` (ICGx1) at (75.44, 86.67) um drives
  ``clkbuf_0__016914__copy_800`` (BUFx12f, LVT) at (75.87, 86.40) um, which
  clocks eight registers in three groups: ``u_snoop.l0_context[0]`` to
  ``[4]`` near (68.5, 99.8) um, ``u_snoop.l0_line[43]`` at (91.42, 63.45)
  um and ``u_snoop.l0_origin_id[1]`` and ``[7]`` at (103.52, 72.4 and
  75.1) um.
* ``u_wb_path.u_input_gate.u_icg_copy_1197`` (ICGx1) at (30.67, 56.43) um
  drives ``clkbuf_0__016949__copy_1197`` (BUFx16f, LVT) at (31.10, 56.16)
  um, which clocks nine registers in two groups:
  ``u_wb_path.input_data[65]``, ``[67]``, ``[69]``, ``[74]`` and ``[82]``
  near (23.1, 29.9) um, and ``u_wb_path.input_beat``, ``input_drop`` and
  ``input_link[0]`` and ``[1]`` near (45.9, 89.6) um.

The cause lies in the clock tree stage (``flow/cts.tcl``). It halves a
gate's registers at the median of their wider spread until no part holds
more than 12, so a part is bounded in count but not in span. These two parts
are the remainders of such halving, and their groups lie 35 to 40 um and
about 65 um apart, a half-perimeter of about 73 and 86 um against about
10 um for a typical part. The stage puts each copy at the mean of its
registers, between the groups, and sizes it for its count (ICGx3 for 8 to 10
registers). The tree builder then drives such a net through a buffer of its
own: its leaves aim at a slew of 37.5 ps at the registers
(``build/pnr/logs/cts.log``, LPN-0154), which a gate cannot hold over that
much wire, so it names a root buffer after the gate's net (``clkbuf_0_`` and
the net name) and, with one buffer to drive, takes the gate down to ICGx1.
The log names neither net, so that last step is read from the database and
not from a message. The fault is the flow's: a part should be bounded in
span as well as in count. The fix, for a later release, since the layout of
1.1 stays as it is, is to halve a part further while its registers spread
over more than about 20 um.
