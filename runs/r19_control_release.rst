r19: release 1.7, the CONTROL handshake fix on both grades
===========================================================

A fresh clone of commit dd41af0 built every layout from an empty build
folder on 2026-12-26, beside the project's own folder so that the lock check
had its locked copy to compare. The clone then moved to 926b562, whose
commits after dd41af0 change only documents, run records,
``runs/signoff.csv`` and ``runs/release_defs.sha256``, and ran
``make signoff THREADS=8 CONTROL_SIGNOFF_FLAGS=--release``. The recipe found
every layout up to date, signed off both configurations of release 1.7 with
the release bars, ran the project's checks on both layouts and compared all
nine final DEF files with ``runs/release_defs.sha256``.

The run took 76 minutes and ended with ``signoff: pass``:

::

  signoff: release 1.7 eco4
  signoff: signoff run signoff/pau_eco4.toml --release --out build/signoff/eco4
  SIGNOFF PASS pau_eco4: 31 passed; not applicable: antenna, levels, faults
  signoff: make eco4-checks
  signoff: release 1.7 grade_eco4
  signoff: signoff run signoff/pau_1ghz_eco4.toml --release --out build/signoff/grade_eco4
  SIGNOFF PASS pau_1ghz_eco4: 31 passed; not applicable: antenna, levels, faults
  signoff: make grade_eco4-checks
  signoff: make check-release-defs (after every layout is built)
  build/pnr/final.def: OK
  build/eco/pnr/final.def: OK
  build/grade/pnr/final.def: OK
  build/eco2/pnr/final.def: OK
  build/grade_eco2/pnr/final.def: OK
  build/eco3/pnr/final.def: OK
  build/grade_eco3/pnr/final.def: OK
  build/eco4/pnr/final.def: OK
  build/grade_eco4/pnr/final.def: OK
  signoff: pass
  real	76m7.190s

Both configurations passed with the release bars and nothing left unrun,
the record check comparing all 18 recorded figures of each. The seven
earlier configurations were built but not signed off again
(``SIGNOFF_PARENTS`` at 0), since their layouts are byte for byte those
that the earlier release runs signed off (r17 and r18 the last). The project's checks passed on both new
layouts, and each bad case failed as it must. A CI run (``.ci/run`` with an
empty HOME, on a clean clone of 926b562) went beside the release run and
passed 15 of 15 steps in 48 minutes.

Building the layouts
--------------------

``make THREADS=4 synth final eco-final grade-final eco2-final
grade_eco2-final eco3-final grade_eco3-final`` followed by the final, views,
timing and picture targets of ``eco4`` and ``grade_eco4`` built all nine
layouts in 34 minutes 26 seconds. The seven earlier final DEF files match
``runs/release_defs.sha256``, and the two new ones have the SHA-256 of the
main folder's earlier build of the same inputs::

  build/pnr/final.def: OK
  build/eco/pnr/final.def: OK
  build/grade/pnr/final.def: OK
  build/eco2/pnr/final.def: OK
  build/grade_eco2/pnr/final.def: OK
  build/eco3/pnr/final.def: OK
  build/grade_eco3/pnr/final.def: OK
  4f7daa57a0f34cf6...  build/eco4/pnr/final.def
  103cd8eaa27768dc...  build/grade_eco4/pnr/final.def

The views and pictures equal the committed ones byte for byte. The finish
stage and the derivation script gained settings for this release
(``eco/finish.tcl``, ``eco/derive_reset.py``); the earlier layouts, which
use them with their defaults, came out unchanged. The two list scripts were
changed after r19 to share their reading and search code (36662c7); the
changed scripts gave the same four lists on the working build.

The fault and the fix
---------------------

Release 1.6 keeps the CONTROL request toggle and send word through a
register reset, but the registers that decide a transfer (the settle count,
the pending send, the acknowledge synchronizer, the ready register and
CONTROL) take the register reset at once from the asynchronous synchronizer
``u_reset_sync_apb``. A reset falling within the capture window of a
``pclk`` edge can clear some of them at that edge and the settle count one
edge later, and the handshake then sends the reset values at the second
edge of the reset. ``eco/control_rtl.patch`` gives every register of the
register side a copy of the register reset from a second
``pau_reset_sync_pair`` (``u_reset_sync_apb_regs``), which samples
``apb_rst_n`` on its data pin, so they all take the reset at one edge; the
asynchronous synchronizer now only drops ``apb_pready``. The same pattern
stood at a core reset, where the pending send read the request toggle that
the asynchronous ``pclk`` copy of the core reset clears; that copy now sets
the pending send as well. The patch also moves ``pau_reset_sync_pair`` into
``rtl/pau_reset_sync_pair.sv``.

The list of outliving registers
-------------------------------

``make control-list`` ran ``eco/reset_hold_list.py`` on the synthesized
netlists of both 1.6 and both 1.7 configurations in the clone, in 14
minutes 39 seconds. For each reset port the script takes the registers that
any of its asynchronous sources clears and lists the registers of the same
clock that it does not clear and whose next state reads one of them:

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``apb_rst_n``
     - ``core_rst_n``
     - ``lnk01_rst_n``, ``lnk23_rst_n``
   * - 1.6, 900 MHz (``build/eco3/synth``)
     - 8
     - 1
     - 0, 0
   * - 1.6, grade (``build/grade_eco3/synth``)
     - 8
     - 1
     - 0, 0
   * - 1.7, 900 MHz (``build/eco4/synth``)
     - 0
     - 0
     - 0, 0
   * - 1.7, grade (``build/grade_eco4/synth``)
     - 0
     - 0
     - 0, 0

On 1.6 at 900 MHz::

  Reset apb_rst_n
    cleared: 33 (2 by asynchronous pins, 30 exhaustive, 1 with the other sources unknown, 0 on random words only)
    pclk: 8 listed, from 33 cleared register outputs
      u_regs (8): request_toggle send_enable[0:3] send_hash[0:2]
      u_regs.request_toggle reads 6 cleared, nearest u_regs.send_pending, u_regs.u_sync_acknowledge.q[1], u_regs.apb_settle_count[1]
  Reset core_rst_n
    pclk: 1 listed, from 10 cleared register outputs
      u_regs (1): send_pending

On 1.7 the register reset reaches only the two synchronizers::

  Reset apb_rst_n
    cleared: 3 (2 by asynchronous pins, 1 exhaustive, 0 with the other sources unknown, 0 on random words only)
    pclk: 0 listed, from 3 cleared register outputs
      synchronizer stages reached, not listed: u_reset_sync_apb_regs.u_second_stage

After r19 the rule also checks that each 1.6 list holds every line of
``tests/cases/reset_hold/listed_1.6.txt`` (the two unit lines above and the
four totals), and the list scripts were changed to share their code; on the
working build the changed rule passed with the same four lists, and it
fails with a 1.7 netlist in the place of a 1.6 one (``eco4 lacks '    u_regs
(8): request_toggle send_enable[0:3] send_hash[0:2]'`` and three more
lines). ``make control-list-cases`` shows the list on its two cases: the one flop of
``tests/cases/reset_hold/outlives.v`` that outlives an asynchronously
asserted reset is listed and the run exits 1, and ``sampled.v``, the same
flops behind a sampling synchronizer, lists none. For information the
script also lists, on ``core_clk`` and the link clocks, the registers
without reset that read registers the core or a pair reset clears (1,734 on
``core_clk`` and 578 on each link clock, the same in 1.6 and 1.7); these
were not judged.

Directed register-reset cases
-----------------------------

The directed cases of 1.6 stay in ``reset_apb`` (``eco/reset_tb.patch``)
and pass on 1.7 in both release sign-offs (seed 9 at 1.111 ns for
``pau_eco4`` and at 1.003 ns for ``pau_1ghz_eco4``), with every count above
0. From the bench log of ``pau_eco4``::

  [3337.744 ns, cycle 3004] register reset 3135.000 ns after 0x0903 written 2 times: apb_pready rose
    3201.300 ns, write-equivalent 3221.300 ns, 48 of 81 requests headed before it, ... 0 errors
  COVER register_reset_stream 2
  [4306.536 ns, cycle 3876] register reset 0.100 ns after the access phase of 0x0F01 ended at 4101.300 ns:
    write-equivalent 4191.300 ns, 18 requests accepted from the 25th core edge after the write and headed
    before it: ... 0 errors
  COVER register_reset_after_write 5
  COVER control_write_latency 8
  BENCH PASS

The edit
--------

Each ECO stage resynthesized the patched sources at its grade's period, and
``eco/derive_control.py`` (the reset fixes' derivation with its own cell
prefix) derived the cells of the 31 changed register inputs of ``u_regs``
and the two new flops:

::

  derive: new registers: u_reset_sync_apb_regs.u_first_stage u_reset_sync_apb_regs.u_second_stage
  derive: registers of the touched units found unchanged: 73 by proof, 7 on random words only
  derive: 40 new logic cells, 51 inputs taken from the layout (42 by proof over their whole support, 0 wide ones by random words)
  derive: 42 cells added and 58 removed, 31 register inputs changed, in build/eco4/edit.txt.new

  derive: 47 new logic cells, 59 inputs taken from the layout (42 by proof over their whole support, 0 wide ones by random words)
  derive: 50 cells added and 69 removed, 31 register inputs changed, in build/grade_eco4/edit.txt.new

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - 
     - ``pau_eco4`` (on ``pau_eco3``)
     - ``pau_1ghz_eco4`` (on ``pau_1ghz_eco3``)
   * - Cells added / removed by the edit
     - 42 / 58 (2 flops)
     - 50 / 69 (2 flops)
   * - Fillers that gave way to the edit
     - 166
     - 189
   * - Nets rerouted by the edit
     - 164
     - 193
   * - Slew, capacitance and fanout violations after the edit
     - 23
     - 34
   * - Cells added by the repair
     - 13 (in place of 51 fillers)
     - 10 (in place of 35 fillers)
   * - Edit cells resized by the repair
     - 1 (an inverter, placed again)
     - 1 (an inverter, placed again)
   * - Worst setup / hold of the stage, after repair (ps)
     - +15.9 / +0.7
     - +16.5 / +8.0
   * - Cells added, as the sign-off counts them (goal 80 at most)
     - 55
     - 60
   * - Unchanged cells moved (goal 0)
     - 0
     - 0

The removed cells include the hold buffers of the old next-state cones, so
the new write path from ``apb_pwdata`` to CONTROL missed hold in shift at
FF by 0.6 ps on the 900 MHz edit. The 1.6 layouts keep many ends of the
parent between 0 and 10 ps there, which the sign-off passed, so the finish
stage of 1.7 repairs only the ends that miss, aims them 10 ps past, and
holds every cell that the edit did not add (``ECO_FINISH_HOLD_MARGIN``,
``ECO_FINISH_HOLD_OPTIONS``, ``ECO_FINISH_KEEP_CELLS`` in
``eco/control.mk``). The first finish run of each edit, in the working
build with the stage's usual margin of 10 ps, stopped with ``eco: the repair
resized hold11288, which this stage does not place again`` (900 MHz, whose
hold repair had found 90 ends under 10 ps and added 56 buffers) and
``... resized control_062846 ...`` (grade). The design repair had sized one
new inverter of each edit to SLVT, and on the 900 MHz layout the hold repair
had also sized one of the parent's hold buffers. A cell of the edit that the
repair resizes now goes to fillers with the repair's buffers, and the
parent's cells are held through the hold repair. The two new flops take the clock net
of the register reset's synchronizer and, like every reset synchronizer,
are in no chain.

Timing at the changed registers
-------------------------------

From the ECO stage's extraction (``make eco4-timing`` and
``make grade_eco4-timing``), worst slack in ps, setup in func at SS / hold
in func at FF, on the edits. The reset input carries no hold constraint.

.. list-table::
   :header-rows: 1

   * - Paths
     - ``pau_eco4``
     - ``pau_1ghz_eco4``
   * - from ``u_reset_sync_apb_regs.u_second_stage``
     - +9299.6 / +158.8
     - +9373.6 / +128.0
   * - to ``u_reset_sync_apb_regs.u_first_stage``
     - +729.2 / -
     - +733.6 / -
   * - to ``u_regs.request_toggle*``
     - +4277.6 / +61.2
     - +4226.0 / +63.2
   * - to ``u_regs.send_pending*``
     - +4398.1 / +63.3
     - +4372.4 / +66.7
   * - to ``u_regs.apb_ready_q*``
     - +9500.0 / +158.8
     - +9574.0 / +128.0
   * - to ``u_regs.control_hash*``
     - +4375.9 / +36.3
     - +4294.1 / +38.7
   * - to ``u_regs.apb_settle_count*``
     - +9354.3 / +45.4
     - +9406.1 / +55.1
   * - worst of the layout
     - +15.9 / +10.1
     - +16.5 / +10.1

Worst paths of each mode and corner
-----------------------------------

Worst slack of each check, mode and corner from the sign-off (check
``slack``), with power, drop and the project's cell and clock figures, each
new configuration beside its parent. The new columns come from the record
runs and the project's checks of the working build, whose layouts r19
rebuilt byte for byte, the parents' from the table of r18. Generated by
``scripts/release_table.py`` with ``--before-record
runs/r18_reset_release.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pau_eco3``
     - ``pau_eco4``
   * - setup func SS (ps)
     - +26.9
     - +26.8
   * - setup func TT (ps)
     - +218.7
     - +218.7
   * - setup func FF (ps)
     - +290.3
     - +290.2
   * - setup shift SS (ps)
     - +572.5
     - +572.7
   * - setup shift TT (ps)
     - +716.9
     - +717.0
   * - setup shift FF (ps)
     - +797.3
     - +797.4
   * - hold func SS (ps)
     - +28.4
     - +28.2
   * - hold func TT (ps)
     - +18.4
     - +18.3
   * - hold func FF (ps)
     - +7.0
     - +7.0
   * - hold shift SS (ps)
     - +22.6
     - +18.2
   * - hold shift TT (ps)
     - +14.8
     - +4.8
   * - hold shift FF (ps)
     - +6.5
     - +1.0
   * - power at TT, workload (mW)
     - 119.5
     - 119.5
   * - register files (mW)
     - 103.9
     - 103.9
   * - standard cells (mW)
     - 15.5
     - 15.5
   * - static drop VDD (%)
     - 1.91
     - 1.91
   * - static drop VSS (%)
     - 1.44
     - 1.44
   * - standard-cell area (um2)
     - 10,240.9
     - 10,241.6
   * - synthesized cells
     - 46,664
     - 46,316
   * - placed cells
     - 59,155
     - 59,152
   * - SLVT share of cells (%)
     - 0.6
     - 0.6
   * - LVT share of cells (%)
     - 3.3
     - 3.3
   * - SLVT / LVT share of registers (%)
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - hold-buffer share of cell area (%)
     - 2.80
     - 2.79
   * - core_clk func SS: insertion / skew (ps)
     - 293.9 / 56.8
     - 293.9 / 56.8
   * - lnk01_clk func SS: insertion / skew (ps)
     - 249.6 / 55.1
     - 249.6 / 55.1
   * - lnk23_clk func SS: insertion / skew (ps)
     - 260.8 / 22.1
     - 260.8 / 22.1
   * - pclk func SS: insertion / skew (ps)
     - 182.4 / 18.5
     - 195.4 / 30.7
   * - core_clk func TT: insertion / skew (ps)
     - 213.9 / 41.3
     - 213.9 / 41.3
   * - lnk01_clk func TT: insertion / skew (ps)
     - 179.7 / 38.8
     - 179.7 / 38.8
   * - lnk23_clk func TT: insertion / skew (ps)
     - 193.1 / 16.9
     - 193.1 / 16.9
   * - pclk func TT: insertion / skew (ps)
     - 134.7 / 13.9
     - 144.4 / 23.1
   * - core_clk func FF: insertion / skew (ps)
     - 169.3 / 32.6
     - 169.3 / 32.6
   * - lnk01_clk func FF: insertion / skew (ps)
     - 143.0 / 31.3
     - 143.1 / 31.3
   * - lnk23_clk func FF: insertion / skew (ps)
     - 154.4 / 14.6
     - 154.4 / 14.6
   * - pclk func FF: insertion / skew (ps)
     - 107.7 / 11.2
     - 115.9 / 19.0
   * - scan_clk shift SS: insertion / skew (ps)
     - 307.6 / 62.0
     - 320.6 / 74.9
   * - scan_clk shift TT: insertion / skew (ps)
     - 225.6 / 45.9
     - 235.3 / 55.6
   * - scan_clk shift FF: insertion / skew (ps)
     - 178.8 / 36.8
     - 187.0 / 45.1

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pau_1ghz_eco3``
     - ``pau_1ghz_eco4``
   * - setup func SS (ps)
     - +28.2
     - +28.2
   * - setup func TT (ps)
     - +206.2
     - +205.6
   * - setup func FF (ps)
     - +295.4
     - +296.0
   * - setup shift SS (ps)
     - +472.1
     - +473.1
   * - setup shift TT (ps)
     - +654.5
     - +655.0
   * - setup shift FF (ps)
     - +753.2
     - +753.6
   * - hold func SS (ps)
     - +33.0
     - +33.0
   * - hold func TT (ps)
     - +19.0
     - +18.5
   * - hold func FF (ps)
     - +8.2
     - +8.2
   * - hold shift SS (ps)
     - +26.8
     - +27.1
   * - hold shift TT (ps)
     - +13.4
     - +13.0
   * - hold shift FF (ps)
     - +7.6
     - +2.0
   * - power at TT, workload (mW)
     - 127.9
     - 127.9
   * - register files (mW)
     - 110.4
     - 110.4
   * - standard cells (mW)
     - 17.5
     - 17.5
   * - static drop VDD (%)
     - 1.78
     - 1.78
   * - static drop VSS (%)
     - 1.54
     - 1.54
   * - standard-cell area (um2)
     - 10,159.8
     - 10,159.9
   * - synthesized cells
     - 44,603
     - 46,612
   * - placed cells
     - 56,802
     - 56,793
   * - SLVT share of cells (%)
     - 0.8
     - 0.8
   * - LVT share of cells (%)
     - 4.2
     - 4.2
   * - SLVT / LVT share of registers (%)
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - hold-buffer share of cell area (%)
     - 3.76
     - 3.74
   * - core_clk func SS: insertion / skew (ps)
     - 302.5 / 40.4
     - 302.5 / 40.4
   * - lnk01_clk func SS: insertion / skew (ps)
     - 216.1 / 20.8
     - 216.1 / 20.8
   * - lnk23_clk func SS: insertion / skew (ps)
     - 284.1 / 30.1
     - 284.1 / 30.1
   * - pclk func SS: insertion / skew (ps)
     - 188.0 / 21.5
     - 191.5 / 24.5
   * - core_clk func TT: insertion / skew (ps)
     - 222.6 / 32.7
     - 222.6 / 32.7
   * - lnk01_clk func TT: insertion / skew (ps)
     - 154.5 / 13.7
     - 154.5 / 13.7
   * - lnk23_clk func TT: insertion / skew (ps)
     - 211.8 / 21.0
     - 211.8 / 21.0
   * - pclk func TT: insertion / skew (ps)
     - 138.5 / 15.8
     - 141.0 / 18.0
   * - core_clk func FF: insertion / skew (ps)
     - 178.2 / 29.2
     - 178.2 / 29.1
   * - lnk01_clk func FF: insertion / skew (ps)
     - 121.3 / 12.2
     - 121.3 / 12.2
   * - lnk23_clk func FF: insertion / skew (ps)
     - 170.5 / 16.0
     - 170.5 / 16.0
   * - pclk func FF: insertion / skew (ps)
     - 110.9 / 12.6
     - 113.0 / 14.5
   * - scan_clk shift SS: insertion / skew (ps)
     - 319.3 / 40.8
     - 322.8 / 44.2
   * - scan_clk shift TT: insertion / skew (ps)
     - 237.4 / 34.0
     - 239.9 / 36.4
   * - scan_clk shift FF: insertion / skew (ps)
     - 190.7 / 31.5
     - 192.8 / 33.6

The two new flops join the ``pclk`` leaf of ``u_reset_sync_apb``, the
farthest from its buffer, so the ``pclk`` skew at SS rises from 18.5 to
30.7 ps on ``pau_eco4`` and from 21.5 to 24.5 ps on the grade, and the ``scan_clk``
skew, which counts them in shift, from 62.0 to 74.9 ps and from 40.8 to 44.2 ps, all
inside the 80 ps target. Hold in shift falls at the edited write path, to
+1.0 ps at FF on ``pau_eco4`` and +2.0 ps on the grade.

Record runs
-----------

The figures of both configurations were recorded in runs of their own on
the working build (``signoff run ... --record``), which gave SIGNOFF PASS
with 30 checks each, in 37 minutes 38 seconds for ``pau_eco4`` (rows
committed as 8ba3ce2) and 34 minutes 24 seconds for ``pau_1ghz_eco4`` (committed as 926b562).

::

  SIGNOFF PASS pau_eco4: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS pau_1ghz_eco4: 30 passed; not applicable: antenna, levels, faults, record

Mutants
-------

At the release bars the own bench caught 29 of 30 mutants and 19 of 20 in
control logic in both release sign-offs. Survivor 18 of the first draw (the
test enable of one tracker gate stuck at 0) shows only where ``scan_en``
makes the gated banks load, and the extra testbench catches it, as in every
release. Survivor 101 of the control draw (``scan_mode`` inverted in the
``pclk`` copy of the core reset) is the one of 1.6 (finding 49). The record run of ``pau_1ghz_eco4`` gave the same figures and the same survivor. Line and branch coverage are 1033 of 1035 and 400 of 401 in both, the misses being the default arm of the snoop context's state case.

Shown to fail
-------------

* The list on the 1.6 netlists holds the eight registers of the handshake,
  and its bad case ``outlives.v`` exits 1 (above).
* The project's bad cases on both new layouts (``make eco4-checks``,
  ``make grade_eco4-checks``):

::

  check: the cut chain failed as it must
  check: the tied-off synchronizer failed as it must
  check: the bad clock tree failed as it must
  check: the bad layout failed as it must, on hold_buffer_area slvt_share start_utilization

Not checked
-----------

* The fault needs a reset edge within tens of ps of a ``pclk`` edge, and no
  simulation here has delays. The evidence is the list of outliving
  registers and the timing of the new synchronizer's output; no gate-level
  simulation with delays was run, and no directed case starts a CONTROL
  write at the 1st or 2nd ``pclk`` edge after ``apb_rst_n`` falls
  (finding 52).
* The list judges ``pclk`` only; the registers without reset that it lists
  on the other clocks were not judged.
* The protocol models were not run for 1.7.
* Paths through the register files rest on typical-only views, as in every
  release.
