r18: release 1.6, the reset fixes on both grades
================================================

A fresh clone of commit a708bd7 ran
``make signoff THREADS=8 RESET_SIGNOFF_FLAGS=--release`` on 2026-12-26,
beside the project's own folder so that the lock check had its locked copy
to compare. The clone's build folder held the layouts that the same inputs
had built in it just before (below), so the recipe found every layout up to
date, signed off both configurations of release 1.6 with the release bars,
ran the project's checks on both layouts and compared all seven final DEF
files with ``runs/release_defs.sha256``.

The run took 73 minutes and ended with ``signoff: pass``:

::

  signoff: release 1.6 eco3
  signoff: signoff run signoff/pau_eco3.toml --release --out build/signoff/eco3
  SIGNOFF PASS pau_eco3: 31 passed; not applicable: antenna, levels, faults
  signoff: make eco3-checks
  signoff: release 1.6 grade_eco3
  signoff: signoff run signoff/pau_1ghz_eco3.toml --release --out build/signoff/grade_eco3
  SIGNOFF PASS pau_1ghz_eco3: 31 passed; not applicable: antenna, levels, faults
  signoff: make grade_eco3-checks
  signoff: make check-release-defs (after every layout is built)
  build/pnr/final.def: OK
  build/eco/pnr/final.def: OK
  build/grade/pnr/final.def: OK
  build/eco2/pnr/final.def: OK
  build/grade_eco2/pnr/final.def: OK
  build/eco3/pnr/final.def: OK
  build/grade_eco3/pnr/final.def: OK
  signoff: pass
  real	73m14.050s

Both configurations passed with the release bars and nothing left unrun,
the record check comparing all 18 recorded figures of each. The five
earlier configurations were built but not signed off again
(``SIGNOFF_PARENTS`` at 0), since their layouts are byte for byte those
that r17 signed off. The project's checks passed on both new layouts, and
each bad case failed as it must.

Building the layouts
--------------------

The clone was first made at commit 4bbcb3f with an empty build folder.
``make THREADS=8 synth`` with the final, views, timing and picture targets
of ``eco3`` built 1.1, the 1.2 ECO, the 900 MHz 1.5 ECO and ``pau_eco3`` in
12 minutes 32 seconds. The same call for ``grade_eco3`` stopped at
``No rule to make target 'build/grade/pnr/final.v'``, because the grade's
netlist is made only by the grade's own final target, which ``make
signoff`` runs first; with ``grade-final`` added it built the grade, its
1.5 ECO and ``pau_1ghz_eco3`` in 10 minutes 6 seconds. The record run of the
grade ran on that build (below). The clone then moved to a708bd7, whose
new bench patch and pending list are inputs of the 1.2 sources, so the same
targets rebuilt every layout from the 1.2 ECO on, in 13 minutes 56 seconds.
Each time every final DEF came out as in ``runs/release_defs.sha256``, the
two new ones with the SHA-256 of the main folder's earlier build of the same
RTL, and the views and pictures equal the committed ones byte for byte.

::

  build/pnr/final.def: OK
  build/eco/pnr/final.def: OK
  build/grade/pnr/final.def: OK
  build/eco2/pnr/final.def: OK
  build/grade_eco2/pnr/final.def: OK
  00fcfd4ed0ac83ca...  build/eco3/pnr/final.def
  8b748746a6586361...  build/grade_eco3/pnr/final.def

The faults and the fixes
------------------------

Releases 1.1 to 1.5 carry three faults around resets
(``doc/integration.rst``, Known faults of releases 1.1 to 1.5), and
``eco/reset_rtl.patch`` mends each where it occurs (``doc/plan.rst``, Reset
fixes):

#. The core side's copy of each pair's reset fell at once with the pair's
   reset, and 783 ``core_clk`` registers a pair that only the core reset
   clears read it as data, the snoop contexts, the snoop take and the
   lookup decision among them. A reset falling shortly before a core edge
   could be captured two ways. The copy now comes from a synchronizer that
   samples the assertion as well as the release at ``core_clk``
   (``pau_reset_sync_pair``), and its output is timed to every load.
#. A snoop response queued at the other pair could leave after the reset
   pair had reopened and reused the snoop's id. Each pair's flush now waits,
   through a hold register in the snoop unit and its synchronizer to the
   pair's link clock, until no such response is queued.
#. A register reset made a CONTROL transfer edge when the toggle stood at 1,
   and one right after a write cancelled that write's transfer. The toggle
   and send word are now cleared with the core side of the handshake,
   through a ``pclk`` copy of the core reset, and a write starts its
   transfer at its own edge.

Fault 1: registers that read a pair's reset as data
---------------------------------------------------

``eco/reset_data_list.py`` was run on each synthesized netlist of the clone
(``build/synth``, ``build/eco2/synth``, ``build/grade_eco2/synth``,
``build/eco3/synth``, ``build/grade_eco3/synth``) with the synthesis
libraries, in about 3 minutes each. It lists the ``core_clk`` registers whose
next state reads a pair's reset while that reset does not reset them:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Pair 0-1
     - Pair 2-3
     - Core-side reset source
   * - 1.1, 900 MHz (``build/synth``)
     - 783
     - 783
     - ``u_reset_sync_coreXX.u_second_stage``, set by the pair reset
   * - 1.5, 900 MHz (``build/eco2/synth``)
     - 783
     - 783
     - the same
   * - 1.5, grade (``build/grade_eco2/synth``)
     - 783
     - 783
     - the same
   * - 1.6, 900 MHz (``build/eco3/synth``)
     - 0
     - 0
     - ``u_reset_sync_coreXX.u_first_stage``, sampled at ``core_clk``
   * - 1.6, grade (``build/grade_eco3/synth``)
     - 0
     - 0
     - the same

On 1.5 at 900 MHz the listed registers of pair 0-1 include every snoop
context's ``bound``, ``origin``, ``origin_reset_seen`` and ``state`` bits
(32 x 8), ``l0_valid`` and the snoop take, the C2 stage of the conflict unit,
the trackers' done and status bits and the write-back path's drop flags::

  core_clk: 783 listed
    u_conflict (9): c2_down~ c2_fresh~ c2_valid~ c2_valid_bits[0:1]~ c2_watch~ c2_watch_way~ wb_push_down~ wb_push_valid~
    u_order (19): c3_down c4_drop written_seq[0:11] allocate[0:3]~ c3_valid~
    u_snoop (125): l0_line[6:51]~ l0_opcode[0:2]~ l0_origin_id[0:7]~ l0_valid~ queue_count[6:11]~ queue_entry[0:59]~ t1_stale~
    u_snoop.g_context[0:31].u_context (32 x 8): bound~ origin[0:1]~ origin_reset_seen~ queue_link[1]~ state[0:2]~
    synchronizer inputs: u_reset_sync_core01.u_second_stage (reset by it, exhaustive)

On 1.6 the pair reset reaches the core side only through the first stage of
the new synchronizer::

  synchronizer inputs: u_reset_sync_core01.u_first_stage (reset by it, exhaustive)
  reset-data registers (core_clk): 0 (pair 01)
  reset-data registers (core_clk): 0 (pair 23)

The link sides list 440 registers a pair for information (the ingress flit
and snoop fields and the response queue entries); they load under enables
that read the pair's link reset, in the pair's own clock, and were not
judged.

The edit
--------

Each ECO stage resynthesized the patched sources at its grade's period
(``build/eco3/synth``, ``build/grade_eco3/synth``), and
``eco/derive_reset.py`` derived the cells of the 19 changed register inputs
and the eight new registers from them, taking each input from a net of the
same function in the parent's routed netlist, proved over its whole
support. From the build in r18:

::

  derive: new registers: u_flush_hold01_sync.first_stage u_flush_hold01_sync.q u_flush_hold23_sync.first_stage
          u_flush_hold23_sync.q u_reset_sync_apb_core.u_first_stage u_reset_sync_apb_core.u_second_stage
          u_snoop.flush_hold[0] u_snoop.flush_hold[1]
  derive: registers of the touched units found unchanged: 2829 by proof, 749 on random words only
  derive: 85 new logic cells, 191 inputs taken from the layout (179 by proof over their whole support, 0 wide ones by random words)
  derive: 122 cells added and 34 removed, 19 register inputs changed, in build/eco3/edit.txt.new

  derive: 111 new logic cells, 225 inputs taken from the layout (213 by proof over their whole support, 0 wide ones by random words)
  derive: 132 cells added and 21 removed, 19 register inputs changed, in build/grade_eco3/edit.txt.new

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - 
     - ``pau_eco3`` (on ``pau_eco2``)
     - ``pau_1ghz_eco3`` (on ``pau_1ghz_eco2``)
   * - Cells added / removed by the edit
     - 122 / 34 (8 flops)
     - 132 / 21 (8 flops)
   * - Fillers that gave way to the edit
     - 503
     - 546
   * - Nets rerouted by the edit
     - 372
     - 395
   * - Slew, capacitance and fanout violations after the edit
     - 11
     - 3
   * - Cells added by the repair
     - 23 (in place of 82 fillers)
     - 15 (in place of 52 fillers)
   * - Worst setup / hold of the stage, after repair (ps)
     - +15.9 / +10.1
     - +16.5 / +10.1
   * - Cells added, as the sign-off counts them (goal 160 at most)
     - 145
     - 147
   * - Unchanged cells moved (goal 0)
     - 0
     - 0

Each of the six new scan flops takes the nearest leaf of the tree that
clocks a register of the same unit (its sibling), within 9.3 um of the
leaf's buffer, and is stitched into the scan chain behind that sibling. The
two cells of the ``pclk`` copy of the core reset take the clock net of the
existing APB reset synchronizer and, like every reset synchronizer, are in
no chain. The stage legalized the new cells with every
other cell locked and stopped if any unchanged cell had moved. The pictures
are ``doc/images/pau_eco3_region.png`` and
``doc/images/pau_1ghz_eco3_region.png``, the added cells in red.

Timing at the changed registers
-------------------------------

From the ECO stage's extraction (``make eco3-timing`` and
``make grade_eco3-timing`` in r18), worst slack in ps of the paths from the
core side's pair reset synchronizers and to the changed and new registers,
setup in func at SS / hold in func at FF, on each parent and its edit. A
dash means that no such path is timed in that layout: the first stages had
no timed input before 1.6, the flush holds are new, and the reset inputs
carry no hold constraint.

.. list-table::
   :header-rows: 1

   * - Paths
     - ``pau_eco2``
     - ``pau_eco3``
     - ``pau_1ghz_eco2``
     - ``pau_1ghz_eco3``
   * - from ``u_reset_sync_core01.u_second_stage``
     - +120.5 / +57.0
     - +112.8 / +57.8
     - +82.6 / +58.0
     - +80.7 / +58.0
   * - from ``u_reset_sync_core23.u_second_stage``
     - +126.1 / +79.8
     - +123.0 / +80.4
     - +88.8 / +76.2
     - +87.2 / +82.1
   * - to ``u_reset_sync_core01.u_first_stage``
     - - / -
     - +604.1 / -
     - - / -
     - +657.3 / -
   * - to ``u_reset_sync_core23.u_first_stage``
     - - / -
     - +561.4 / -
     - - / -
     - +459.9 / -
   * - to ``u_regs.request_toggle*``
     - +9464.6 / +50.6
     - +4298.2 / +59.3
     - +9344.5 / +51.6
     - +4276.4 / +63.3
   * - to ``u_regs.send_pending*``
     - +4441.2 / +48.7
     - +4443.9 / +52.9
     - +4530.4 / +36.8
     - +4381.3 / +56.5
   * - to ``u_flush_lnk01.open_state*``
     - +522.1 / +50.7
     - +569.3 / +74.8
     - +449.2 / +50.6
     - +499.5 / +42.5
   * - to ``u_flush_lnk23.open_state*``
     - +701.8 / +38.1
     - +575.8 / +56.4
     - +495.2 / +46.6
     - +508.2 / +72.4
   * - to ``u_snoop.flush_hold*``
     - - / -
     - +291.6 / +93.2
     - - / -
     - +211.4 / +71.9
   * - worst of the layout
     - +15.9 / +10.1
     - +15.9 / +10.1
     - +16.9 / +10.1
     - +16.5 / +10.1

The pair resets' copies are register outputs timed to every load on both
layouts, with at least 80.7 ps of setup and 57.8 ps of hold left on the
edits. In 1.6 the listing finds no path from the pair's reset input to a
``core_clk`` register but through the first stage, where 1.5 reached 959
registers a pair through the second stage's asynchronous set.
The first stage's D is timed from ``core_rst_n`` and the pair's reset input
like any other input; the setup check of the sign-off in shift mode is set
by these paths now (+572.5 ps at SS on ``pau_eco3``), which in 1.5 were
untimed, where its worst was +4,834.8 ps.

Worst paths of each mode and corner
-----------------------------------

Worst slack of each check, mode and corner from the sign-off (check
``slack``), with power, drop and the project's cell and clock figures, each
new configuration beside its parent. The new columns come from the reports
and check logs of r18, the parents' from the table of r17, whose layouts r18
rebuilt byte for byte. Generated by ``scripts/release_table.py`` with
``--before-record runs/r17_rebind_release.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pau_eco2``
     - ``pau_eco3``
   * - setup func SS (ps)
     - +26.9
     - +26.9
   * - setup func TT (ps)
     - +217.8
     - +218.7
   * - setup func FF (ps)
     - +290.1
     - +290.3
   * - setup shift SS (ps)
     - +4834.8
     - +572.5
   * - setup shift TT (ps)
     - +4879.5
     - +716.9
   * - setup shift FF (ps)
     - +4904.8
     - +797.3
   * - hold func SS (ps)
     - +28.3
     - +28.4
   * - hold func TT (ps)
     - +18.4
     - +18.4
   * - hold func FF (ps)
     - +7.1
     - +7.0
   * - hold shift SS (ps)
     - +23.2
     - +22.6
   * - hold shift TT (ps)
     - +14.2
     - +14.8
   * - hold shift FF (ps)
     - +7.1
     - +6.5
   * - power at TT, workload (mW)
     - 119.4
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
     - 10,227.8
     - 10,240.9
   * - synthesized cells
     - 45,107
     - 46,664
   * - placed cells
     - 59,044
     - 59,155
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
     - 2.81
     - 2.80
   * - core_clk func SS: insertion / skew (ps)
     - 293.9 / 36.4
     - 293.9 / 56.8
   * - lnk01_clk func SS: insertion / skew (ps)
     - 249.5 / 29.0
     - 249.6 / 55.1
   * - lnk23_clk func SS: insertion / skew (ps)
     - 260.5 / 21.9
     - 260.8 / 22.1
   * - pclk func SS: insertion / skew (ps)
     - 165.4 / 2.1
     - 182.4 / 18.5
   * - core_clk func TT: insertion / skew (ps)
     - 213.9 / 25.7
     - 213.9 / 41.3
   * - lnk01_clk func TT: insertion / skew (ps)
     - 179.7 / 20.3
     - 179.7 / 38.8
   * - lnk23_clk func TT: insertion / skew (ps)
     - 193.0 / 16.8
     - 193.1 / 16.9
   * - pclk func TT: insertion / skew (ps)
     - 122.0 / 1.2
     - 134.7 / 13.9
   * - core_clk func FF: insertion / skew (ps)
     - 169.2 / 20.6
     - 169.3 / 32.6
   * - lnk01_clk func FF: insertion / skew (ps)
     - 143.0 / 18.1
     - 143.0 / 31.3
   * - lnk23_clk func FF: insertion / skew (ps)
     - 154.3 / 14.5
     - 154.4 / 14.6
   * - pclk func FF: insertion / skew (ps)
     - 97.6 / 1.1
     - 107.7 / 11.2
   * - scan_clk shift SS: insertion / skew (ps)
     - 302.4 / 36.4
     - 307.6 / 62.0
   * - scan_clk shift TT: insertion / skew (ps)
     - 221.1 / 25.7
     - 225.6 / 45.9
   * - scan_clk shift FF: insertion / skew (ps)
     - 175.5 / 20.6
     - 178.8 / 36.8

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pau_1ghz_eco2``
     - ``pau_1ghz_eco3``
   * - setup func SS (ps)
     - +30.1
     - +28.2
   * - setup func TT (ps)
     - +206.4
     - +206.2
   * - setup func FF (ps)
     - +294.9
     - +295.4
   * - setup shift SS (ps)
     - +4811.8
     - +472.1
   * - setup shift TT (ps)
     - +4867.2
     - +654.5
   * - setup shift FF (ps)
     - +4896.8
     - +753.2
   * - hold func SS (ps)
     - +28.0
     - +33.0
   * - hold func TT (ps)
     - +15.5
     - +19.0
   * - hold func FF (ps)
     - +6.9
     - +8.2
   * - hold shift SS (ps)
     - +26.7
     - +26.8
   * - hold shift TT (ps)
     - +14.8
     - +13.4
   * - hold shift FF (ps)
     - +7.6
     - +7.6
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
     - 10,145.6
     - 10,159.8
   * - synthesized cells
     - 42,134
     - 44,603
   * - placed cells
     - 56,676
     - 56,802
   * - SLVT share of cells (%)
     - 0.8
     - 0.8
   * - LVT share of cells (%)
     - 4.1
     - 4.2
   * - SLVT / LVT share of registers (%)
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - hold-buffer share of cell area (%)
     - 3.76
     - 3.76
   * - core_clk func SS: insertion / skew (ps)
     - 302.5 / 40.4
     - 302.5 / 40.4
   * - lnk01_clk func SS: insertion / skew (ps)
     - 216.0 / 20.8
     - 216.1 / 20.8
   * - lnk23_clk func SS: insertion / skew (ps)
     - 284.1 / 30.1
     - 284.1 / 30.1
   * - pclk func SS: insertion / skew (ps)
     - 167.4 / 1.9
     - 188.0 / 21.5
   * - core_clk func TT: insertion / skew (ps)
     - 222.6 / 32.7
     - 222.6 / 32.7
   * - lnk01_clk func TT: insertion / skew (ps)
     - 154.4 / 13.7
     - 154.5 / 13.7
   * - lnk23_clk func TT: insertion / skew (ps)
     - 211.7 / 21.0
     - 211.8 / 21.0
   * - pclk func TT: insertion / skew (ps)
     - 123.6 / 1.4
     - 138.5 / 15.8
   * - core_clk func FF: insertion / skew (ps)
     - 178.2 / 29.2
     - 178.2 / 29.2
   * - lnk01_clk func FF: insertion / skew (ps)
     - 121.2 / 12.2
     - 121.3 / 12.2
   * - lnk23_clk func FF: insertion / skew (ps)
     - 170.5 / 16.0
     - 170.5 / 16.0
   * - pclk func FF: insertion / skew (ps)
     - 99.1 / 1.2
     - 110.9 / 12.6
   * - scan_clk shift SS: insertion / skew (ps)
     - 319.0 / 40.4
     - 319.3 / 40.8
   * - scan_clk shift TT: insertion / skew (ps)
     - 236.1 / 32.7
     - 237.4 / 34.0
   * - scan_clk shift FF: insertion / skew (ps)
     - 189.4 / 30.2
     - 190.7 / 31.5

The new flops join leaves of existing trees, so skew rises where a leaf
buffer's new load sits farthest from it: ``core_clk`` and ``scan_clk`` at SS
on ``pau_eco3`` from 36.4 to 56.8 and 62.0 ps, ``lnk01_clk`` from 29.0 to
55.1 ps, and ``pclk``, whose tree gains the two cells of the core reset's
copy, from 2.1 to 18.5 ps, all inside the 80 ps target. On the grade ``core_clk`` keeps
40.4 ps, ``scan_clk`` goes from 40.4 to 40.8 ps and ``pclk`` from 1.9 to
21.5 ps.

Record runs
-----------

The figures of both configurations were recorded in runs of their own
(``signoff run ... --record``; the sign-off refuses ``--record`` with
``--release``). ``pau_eco3`` was recorded on the main folder's build of the
same layout, with the bench before ``control_latency_case`` was added, and
its rows were committed as 4bbcb3f. ``pau_1ghz_eco3`` was recorded on r18's
build, in 43 minutes, and its rows were committed as fa0a67b. Both gave
SIGNOFF PASS with 30 checks. The record check of each release run then
compared all 18 recorded figures.

::

  SIGNOFF PASS pau_1ghz_eco3: 30 passed; not applicable: antenna, levels, faults, record

Mutants
-------

At the release bars the own bench caught 29 of 30 mutants and 19 of 20 in control
logic in both configurations. Survivor 18 of the first draw (the test enable
of one tracker gate stuck at 0) shows only where ``scan_en`` makes the gated
banks load, and the extra testbench catches it, as in every release.
Survivor 101 of the control draw (``scan_mode`` inverted in the ``pclk``
copy of the core reset) differs at the ports only in a wait that the
interface does not bound (``eco/tb_notes.rst``, finding 49). Mutant 14 of
the first draw of ``pau_eco3`` (``send_pending`` inverted), which the bench
of the record run left, is caught by ``control_latency_case`` in
``reset_apb`` seed 9. Line and branch coverage are 1033 of 1035 and 400 of
401 in both, the misses being the default arm of the snoop context's state
case.

Shown to fail
-------------

* The reset cases on the 1.5 sources with the committed bench, run beside
  r18: r18's ``build/eco2/src`` with ``eco/reset_tb.patch`` of a708bd7
  applied, built as ``tb/run_bench.sh`` builds it, and
  ``pau_tb_sim +verilator+seed+1 +test=T +seed=S +period_ns=P``.
  ``reset_link`` (seed 8) fails with 4 errors, one for each trial of the
  reused id, and ``reset_apb`` (seed 9) with 14, at each of 1.111, 1.000,
  0.997 and 1.003 ns; every count of the new cases is above 0 there. The 14
  are trial 0 of ``register_reset_stream_case``, the five trials of
  ``register_reset_after_write_case`` and the eight writes of
  ``control_latency_case``, which the 1.5 crossing loses to the register
  reset that follows each. The 1.6 sources pass both runs in both release
  sign-offs of r18. At 1.111 ns::

    ERROR [11451.570 ns, core cycle 10308] l3_snp_rsp carries origin 1 id 0 (opcode 1) while snoop 802
      (link 1 id 0, line 00001b400000), sent at 11303.230 ns, is open and not yet answered by the agent
    ERROR [3258.863 ns, core cycle 2933] 21 of 46 requests whose headers left before the write-equivalent
      end of the register reset left on another link than 3, the first request 716 (tag c6, opcode 5,
      line 00000c000195), accepted at 3084.436 ns, on link 1 at 3097.280 ns
    ERROR [4196.547 ns, core cycle 3777] 14 of 14 requests accepted from the 25th core edge after writing
      0x0F01, whose headers left before the write-equivalent end of a register reset asserted 0.100 ns
      after that write, left on another link than 2, ...
    ERROR [8637.214 ns, core cycle 7774] 14 of 14 requests accepted from the 25th core edge after CONTROL
      write 0 of 00000f03, whose headers left before the ...

* ``control_latency_case`` on a copy of the 1.6 sources with
  ``send_pending`` read inverted: 5 of its 8 writes lost and BENCH FAIL at
  1.111 and 1.000 ns (``eco/tb_notes.rst``).
* The listing script on its cases (``tests/cases/reset_data``), run again
  beside r18: the four-cell netlist lists its one flop that reads
  ``lnk01_rst_n`` as data (``reset-data registers (core_clk): 1 (pair
  01)``), and the copy with a cell that no library holds stops with status
  2 (``cell u_unit.u_merge has master OR2x9_ASAP7_75t_R, whose function no
  library gives``).
* The project's bad cases on both new layouts in r18 (``make eco3-checks``,
  ``make grade_eco3-checks``) and the release DEF check's changed layout:

::

  check: the cut chain failed as it must
  check: the tied-off synchronizer failed as it must
  check: the bad clock tree failed as it must
  check: the bad layout failed as it must, on hold_buffer_area slvt_share start_utilization

Not checked
-----------

* Fault 1 needs a reset edge within tens of ps of a clock edge, and no
  simulation here has delays. The evidence is the listing of registers that
  read a pair's reset as data, and the timing of the new synchronizer's
  output; no gate-level simulation with delays was run.
* The listing decides 749 registers of the touched units on random words
  only, and judges the link sides' 440 registers a pair only for
  information.
* The edge counts of the 1.6 interface (``req_ready`` from the fourth
  ``core_clk`` edge, a response queued up to the second) were measured on a
  scratch bench with an edge-true model of the synchronizer flop, not on the
  committed bench, whose simulator lets both stages change on one edge
  (finding 45).
* Mutant 101 survives in both configurations (``eco/tb_notes.rst``); only
  the project's four-state reset check on a hand-made copy fails it.
* The protocol models do not model the flush hold or the core side's later
  view of a pair reset, and were not run for 1.6.
* Paths through the register files rest on typical-only views, as in every
  release.
