r15: release 1.3, the 1.0 GHz grade
===================================

A fresh clone of commit 34c0d1a ran ``make signoff`` with eight threads on
2026-12-25, beside the project's own folder so that the lock check had its
locked copy to compare. The run built and signed off release 1.1, then the
ECO of release 1.2 on that layout, then the 1.0 GHz grade in
``build/grade``, and ran the project's checks on all three layouts.

All three sign-offs passed, every project check passed on all three layouts
with each bad case failing as it must, and the 1.1 and 1.2 final DEF files
are those of r13 byte for byte (SHA-256 ``ead56479...`` and
``735cdd68...``, ``make check-release-defs``). The grade's final DEF equals
the one built before the run in the project's own folder (``40c06119...``),
at four and at eight threads. The run took 126 minutes:

::

  SIGNOFF PASS pau: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS pau_eco1: 31 passed; not applicable: antenna, levels, faults
  signoff: release 1.3, the 1.0 GHz grade
  ...
  PASS  bench        19 of 19 items passed, 313 s
  PASS  frozen       4 of 4 items passed, 334 s
  PASS  slack        42 of 42 items passed, 335 s
  PASS  design       14 of 14 items passed, 336 s
  PASS  coverage     3 of 3 items passed, 466 s
  PASS  drc          3 of 3 items passed, 774 s
  PASS  mutants      2 of 2 items passed, 782 s
  PASS  power        6 of 6 items passed, 888 s
  PASS  ir           2 of 2 items passed, 1007 s
  PASS  clocks       19 of 19 items passed, 1974 s
  PASS  sdc          26 of 26 items passed, 1977 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pau_1ghz: 31 passed; not applicable: antenna, levels, faults
  signoff: pass

The lines of the grade's other passing checks are left out. Its frozen
check found the ports, pins, pin order and outline those of the 1.1 layout.
Its ``rtl`` check proved 50,885 of 50,887 compare points equal to the
patched RTL; the other two (``u_conflict.c2_down`` and ``c2_link[0]``) rest
on 20,000 random cycles without a difference, as the same two did on the
ECO in r13. The DRC deck found nothing in the 54 windows it ran and left
48,402 markers unjudged in 15 rules that stock blocks of the kit break too.
The mutants caught 28 of 30 and 19 of 20 in control logic, with the same
three survivors in release 1.0 logic as on 1.1 and 1.2.

The release bars were then run on the same build,
``signoff run signoff/pau_1ghz.toml --release --out build/signoff/grade_release``
(28 minutes). Every check passed again, with nothing left unrun. The
mutants, which count the design's own bench alone at a release, caught 27
of 30 and 19 of 20 in control logic (the fourth survivor is the
``scan_en`` test enable of a tracker gate, which the extra bench catches):

::

  PASS  mutants      2 of 2 items passed, 646 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pau_1ghz: 31 passed; not applicable: antenna, levels, faults

How the grade was reached
-------------------------

Run r14 timed the 1.1 and 1.2 layouts at 1.000 ns and found 470 endpoints
below 0 ps on each, in 19 to 27 cells of mostly RVT logic mapped for
1,111 ps. The first idea was the one that its paths called for: synthesize
the patched RTL at 1.000 ns (high effort, which kept its own build over the
medium one) and let the layout stages repair at the new period, with no
change of floorplan, macro positions or placement settings. It was judged
at placement and after the clock tree before routing:

* synthesis: 42,108 cells (46,250 for 1.1 at 1,111 ps), 12,634 um2, 627
  SLVT and 3,239 LVT cells, and an estimated miss of 4 ps on ``core_clk``;
* placement: 49,966 cells, 9,198 um2 without taps, LVT 7.4% and SLVT 4.6%;
  the placement estimate of global routing overflowed on 208 gcell edges
  (216 tracks), against 245 edges in 1.1. The congestion map
  (``build/grade/pnr/placed_congestion.png``) has its densest spot east of
  the centre above the east OLT column, where 1.1's lay north-west of the
  centre, and the channel between the two OLT columns stays busy in both;
* clock tree: 1,380 gate copies for groups of at most 12 registers and
  30 um of span (1,197 in 1.1 with the count alone), no gate driving a
  tree-builder buffer, worst gate output slew 45.6 ps, and setup +7.2 ps and
  hold +10.0 ps over both modes and corners on placement parasitics;
* routing: setup +16.8 ps and hold +10.1 ps on the router's extraction,
  no router violation; the ECO stage found nothing to repair in any mode
  or corner and passed the layout on unchanged.

Timing was met and routing was clean on this first layout, so no second
idea was needed. The same layout was built at four and at eight threads
with the same final DEF. Before the record run, the sign-off's timing and
layout checks ran on it under a trial configuration (setup +30.0 ps, hold
+6.9 ps, every layout and timing check passing; its goals were not judged,
because that run left the bench out), and the full sign-off with
``--record`` then gave SIGNOFF PASS (30 passed) and wrote the grade's rows
of ``runs/signoff.csv`` (commit 34c0d1a).

No register needed a faster flavour: the worst class after the fix has
+24.2 ps, and every register of the grade is RVT. Useful skew was not used.

Before and after
----------------

The grade against the 1.2 layout in its own 900 MHz sign-off. Slack is the
sign-off's (check ``slack``), power and drop the sign-off's (``power`` and
``ir``, TT, workload run), the cell figures from ``make check-cells`` and
the clock figures from ``make check-clocks`` (no derates, extracted
parasitics). Generated by ``scripts/release_table.py`` from the reports and
check logs of r15, whose 1.2 layout is r13's; the same table from r13's own
1.2 reports is identical.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 at 900 MHz (r13, r15)
     - Grade at 1.0 GHz (r15)
   * - setup func SS (ps)
     - +26.8
     - +30.0
   * - setup func TT (ps)
     - +217.8
     - +206.2
   * - setup func FF (ps)
     - +290.1
     - +296.2
   * - setup shift SS (ps)
     - +4834.8
     - +4811.8
   * - setup shift TT (ps)
     - +4879.5
     - +4867.2
   * - setup shift FF (ps)
     - +4904.8
     - +4896.8
   * - hold func SS (ps)
     - +28.4
     - +28.0
   * - hold func TT (ps)
     - +18.4
     - +15.5
   * - hold func FF (ps)
     - +7.1
     - +6.9
   * - hold shift SS (ps)
     - +23.0
     - +26.4
   * - hold shift TT (ps)
     - +14.8
     - +14.2
   * - hold shift FF (ps)
     - +6.8
     - +8.2
   * - power at TT, workload (mW)
     - 119.4
     - 127.9
   * - register files (mW)
     - 103.9
     - 110.4
   * - standard cells (mW)
     - 15.5
     - 17.5
   * - static drop VDD (%)
     - 1.91
     - 1.78
   * - static drop VSS (%)
     - 1.44
     - 1.54
   * - standard-cell area (um2)
     - 10,227.8
     - 10,145.6
   * - synthesized cells
     - 44,998
     - 42,088
   * - placed cells
     - 59,043
     - 56,676
   * - SLVT share of cells (%)
     - 0.6
     - 0.8
   * - LVT share of cells (%)
     - 3.3
     - 4.1
   * - SLVT / LVT share of registers (%)
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - hold-buffer share of cell area (%)
     - 2.81
     - 3.76
   * - core_clk func SS: insertion / skew (ps)
     - 293.9 / 36.4
     - 302.5 / 40.4
   * - lnk01_clk func SS: insertion / skew (ps)
     - 249.5 / 29.1
     - 216.0 / 20.8
   * - lnk23_clk func SS: insertion / skew (ps)
     - 260.5 / 21.9
     - 284.1 / 30.1
   * - pclk func SS: insertion / skew (ps)
     - 165.4 / 2.1
     - 167.4 / 1.9
   * - core_clk func TT: insertion / skew (ps)
     - 213.9 / 25.7
     - 222.6 / 32.7
   * - lnk01_clk func TT: insertion / skew (ps)
     - 179.7 / 20.3
     - 154.4 / 13.7
   * - lnk23_clk func TT: insertion / skew (ps)
     - 193.0 / 16.8
     - 211.7 / 21.0
   * - pclk func TT: insertion / skew (ps)
     - 122.0 / 1.2
     - 123.6 / 1.4
   * - core_clk func FF: insertion / skew (ps)
     - 169.2 / 20.6
     - 178.2 / 29.2
   * - lnk01_clk func FF: insertion / skew (ps)
     - 143.0 / 18.1
     - 121.2 / 12.2
   * - lnk23_clk func FF: insertion / skew (ps)
     - 154.3 / 14.5
     - 170.5 / 16.0
   * - pclk func FF: insertion / skew (ps)
     - 97.6 / 1.1
     - 99.1 / 1.2
   * - scan_clk shift SS: insertion / skew (ps)
     - 302.4 / 36.4
     - 319.0 / 40.4
   * - scan_clk shift TT: insertion / skew (ps)
     - 221.1 / 25.7
     - 236.1 / 32.7
   * - scan_clk shift FF: insertion / skew (ps)
     - 175.5 / 20.6
     - 189.4 / 30.2

Shift setup is set by the 10 ns ``scan_clk`` and is about 4.8 ns in both.
The worst reset recovery is +510.8 ps at SS in the grade (+614.6 ps in 1.2),
from ``core_rst_n`` to the link 2-3 core-side synchronizer.

Power rises 7.1% with the rate, less than the 11% of the plan, because the
grade's netlist has 4.8% fewer cells and the register files, whose Liberty
power is most of the total, rise by 6.3%. The VDD drop falls and the VSS
drop rises, as the hottest cells moved with the new placement.

Worst endpoints
---------------

Five worst setup endpoints in func at SS, and five worst hold endpoints in
func and in shift at FF, from ``scripts/path_table.tcl`` on the grade's final
layout with the sign-off's parasitics of each corner. The timer's figures
differ from the sign-off's by up to 0.8 ps. The class is the pair of banks at
both ends (``scripts/path_classes.py``).

.. list-table:: Setup, func, SS
   :header-rows: 1

   * - Slack (ps)
     - Endpoint
     - Class
   * - +24.2
     - ``u_wb_path.line_room[0]``
     - port ``wb_valid`` -> write-back room, 14 cells
   * - +25.2
     - ``u_snoop.l0_line[25]``
     - snoop FIFO read pointer -> ``l0_line``
   * - +25.6
     - ``u_snoop.l0_line[47]``
     - snoop FIFO read pointer -> ``l0_line``
   * - +29.4
     - ``u_snoop.l0_line[40]``
     - snoop FIFO read pointer -> ``l0_line``
   * - +32.8
     - ``u_rsp_path.cpl_tag_q[2]``
     - sequence compare (``present_seq`` -> ``cpl_tag_q``)

.. list-table:: Hold, func, FF
   :header-rows: 1

   * - Slack (ps)
     - Endpoint
     - Class
   * - +7.0
     - ``u_ingress_l1.flit_valid``
     - link input port ``l1_rx_valid`` -> ingress register
   * - +8.0
     - ``u_wbb_l1_hi.u_regfile`` (write data)
     - WB staging -> register-file pin
   * - +8.6
     - ``u_wbb_l1_lo.u_regfile`` (write data)
     - WB staging -> register-file pin
   * - +8.6
     - ``u_rob_l3_hi.u_regfile`` (write data)
     - ingress flit beat -> register-file pin
   * - +8.9
     - ``u_rob_l1_hi.u_regfile`` (write data)
     - ingress write data -> register-file pin

.. list-table:: Hold, shift, FF
   :header-rows: 1

   * - Slack (ps)
     - Endpoint
     - Class
   * - +7.7
     - ``u_ingress_l1.rob_write_data[122]``
     - link input port ``l1_rx_data`` -> ingress register
   * - +8.0
     - ``u_wbb_l1_hi.u_regfile`` (write data)
     - WB staging -> register-file pin
   * - +8.2
     - ``u_ingress_l2.rob_write_data[121]``
     - link input port ``l2_rx_data`` -> ingress register
   * - +8.2
     - ``u_ingress_l1.rob_write_data[111]``
     - link input port ``l1_rx_data`` -> ingress register
   * - +8.3
     - ``u_ingress_l2.rob_write_data[127]``
     - link input port ``l2_rx_data`` -> ingress register

Hold is bound where it was in 1.1: at link inputs, which count from the
mean port-register arrival with a 0 ps minimum, and at register-file pins,
whose views are typical only.

Worst port path of each edge
----------------------------

``scripts/port_paths.tcl`` with the sign-off's SS parasitics: the 1.2 layout
at its own constraints (r13) and at 1.000 ns (r14), and the grade.

.. list-table::
   :header-rows: 1

   * - Edge, direction
     - 1.2 at 900 MHz (ps)
     - 1.2 at 1.0 GHz (ps)
     - Grade (ps)
     - Grade's path
   * - south, input
     - +70.7
     - -40.3
     - +24.2
     - ``wb_valid`` -> ``u_wb_path.line_room[0]``
   * - south, output
     - +114.6
     - +3.6
     - +90.3
     - core reset synchronizer -> ``cpl_valid``
   * - west, input
     - +101.2
     - +101.2
     - +133.6
     - ``l1_txd_ready`` -> ``u_egress_l1.headers_waiting[3]``
   * - west, output
     - +212.7
     - +212.7
     - +134.2
     - link 0-1 port reset synchronizer -> ``l0_rx_ready``
   * - east, input
     - +82.1
     - +82.1
     - +105.1
     - ``l3_tx_ready`` -> ``u_egress_l3.tx_valid_reg``
   * - east, output
     - +165.0
     - +165.0
     - +131.7
     - ``u_egress_l2.tx_slot[3]`` -> ``l2_tx_slot[3]``
   * - north, input
     - +4,366.5
     - +4,366.5
     - +4,395.7
     - ``apb_paddr[11]`` -> ``u_regs.control_enable[0]``
   * - north, output
     - +4,509.3
     - +4,509.3
     - +4,603.5
     - APB reset synchronizer -> ``apb_pready``

Bench runs and their periods
----------------------------

The grade's design description gives each run but the workload a core
period ahead of the sign-off's own ``+period_ns=1``, and the bench takes
the first. Each run's log names its period:

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk (ns)
   * - ``workload``, seed 1
     - 1.000
   * - ``random_lines``, seed 2
     - 0.997
   * - ``conflicts``, seed 3
     - 1.003
   * - ``snoops``, seed 4
     - 0.997
   * - ``steering``, seed 5
     - 1.003
   * - ``backpressure``, seed 6
     - 0.997
   * - ``reset_core``, seed 7
     - 1.003
   * - ``reset_link``, seed 8
     - 0.997
   * - ``reset_apb``, seed 9
     - 1.003
   * - ``reset_minimum``, seed 10
     - 0.997
   * - ``mixed``, seed 11
     - 1.003
   * - ``mixed``, seed 12
     - 0.997
   * - extra bench ``pau_scan_enable_tb``, seeds 1 and 2
     - 0.997, 1.003

The link clocks stay at 1.000 ns, so the core edges slide past the link
edges by 3 ps a cycle in every run but the workload.

Project checks on the grade
---------------------------

``make grade-floorplan-check`` and ``make grade-checks`` in r15:

::

  check: starting_utilization ok (53.0% of the core less the keep-out, target 53%, from build/pnr/floorplan.txt)
  check: own_starting_utilization 51.9% from build/grade/pnr/floorplan.txt, reported and not judged, ...
  check: placed_utilization ok (59.6% of the core less the keep-out, cells 9392 um2, macros 5243 um2, limit 70%)
  check: 0 failures
  SCAN SHIFT PASS: 16 chains
  reset-x: periods from grade/design.json: core_clk 1.000 ns, lnk01_clk 1.000 ns, lnk23_clk 1.000 ns, pclk 10.000 ns
  RESET X PASS: 51 control outputs known on 930 judged edges
  clocks: every mode and corner met the targets
  cells: slvt_share ok (443 of 56676 cells SLVT, 0.8%, limit 28% (LVT 4.1%))
  cells: flavours of registers    15592 cells, SLVT      0 (0.0%), LVT      0 (0.0%)
  cells: flavours of other cells  41084 cells, SLVT    443 (1.1%), LVT   2343 (5.7%)
  cells: hold_buffer_area ok (4660 hold buffers, 381.3 um2, 3.76% of standard-cell area, limit under 10% ...)
  cells: start_utilization ok (build/synth/pau.v: ... 53.0%, plan 53% within 1 points)
  cells: own synthesis build/grade/synth/pau.v: ... 51.9% of the same area, -1.1 points from the start, not judged
  cells: every check passed

The reset check ran on the grade's layout netlist and on the patched RTL,
both at 1.000 ns. The clock tree stage of the grade reported
``cts: 0 clock gates drive a tree-builder buffer`` over 1,655 gates (275 of
the RTL and 1,380 copies); the same count on the 1.1 layout of this run
names the two gates traced in r12, ``u_snoop.u_l0_gate.u_icg_copy_800`` and
``u_wb_path.u_input_gate.u_icg_copy_1197``.

Shown to fail
-------------

* CI step ``grade-early`` with a grade constraint that matches nothing
  (``set_load 6`` on ``l4_*`` outputs added to a scratch copy of
  ``grade/pau_func.sdc``): ``FAIL sdc ... port 'l4_*' not found``, then
  ``SIGNOFF FAIL``; synthesis had only warned.
* The grade's floorplan check judged on the grade's own synthesis (before
  ``CHECK_START_FIGURES``): ``starting_utilization FAIL (51.9% ...)``.
* The cell check's bad case ``tests/cases/cells_start_bad``: fails on
  ``start_utilization`` alone.
* The reset check on the grade's netlist with the core reset synchronizer
  tied off, at 1.000 ns: ``RESET X FAIL: 13020 unknown control outputs over
  930 judged edges``.
* The check of the 1.1 and 1.2 layouts against r13 on a 1.1 DEF with one
  changed line: ``build/pnr/final.def: FAILED``.

What was not checked
--------------------

* The reset check holds each reset for 16 cycles of every clock, as the
  locked reset bench does, which is 16.0 ns at 1.000 ns and shorter than the
  17.8 ns minimum. It checks a shorter reset than the specification
  guarantees, not the minimum itself.
* Paths through the register files, their power and the drop rest on the
  macros' typical-only views (10% derate), as in 1.1 and 1.2.
* The link clocks stay at 1.000 ns in every bench run; only the core period
  moves.
* The early CI run reads the unstitched synthesized netlist, so taps, scan
  output budgets and whether an exception matches a path after layout are
  judged only by ``make signoff``.
* CI's two new steps took about 4 minutes; the whole of ``.ci/run`` took
  15 minutes 47 seconds on a clean clone of cc13447 while this run's
  sign-off ran beside it.
