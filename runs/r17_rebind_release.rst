r17: release 1.5, the rebind fix on both grades
===============================================

A fresh clone of commit 85f2d6c ran
``make signoff THREADS=8 REBIND_SIGNOFF_FLAGS=--release`` on 2026-12-25,
beside the project's own folder so that the lock check had its locked copy
to compare, with an empty build folder. The run built release 1.1, the ECO of
release 1.2, the 1.0 GHz grade and the two ECOs of release 1.5, signed off
all five configurations, with the release bars on the two of 1.5, ran the
project's checks on every layout and compared every final DEF with
``runs/release_defs.sha256``.

The run took 152 minutes and ended with ``signoff: pass``:

::

  SIGNOFF PASS pau: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS pau_eco1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF OPEN pau_1ghz (not signed off): 30 passed; open: gatesim; not applicable: antenna, levels, faults
  signoff: signoff run signoff/pau_eco2.toml --release --out build/signoff/eco2
  SIGNOFF PASS pau_eco2: 31 passed; not applicable: antenna, levels, faults
  signoff: signoff run signoff/pau_1ghz_eco2.toml --release --out build/signoff/grade_eco2
  SIGNOFF PASS pau_1ghz_eco2: 31 passed; not applicable: antenna, levels, faults
  signoff: make check-release-defs (after every layout is built)
  build/pnr/final.def: OK
  build/eco/pnr/final.def: OK
  build/grade/pnr/final.def: OK
  signoff: pass
  real	151m49.316s

Both configurations of release 1.5 passed with the release bars and nothing
left unrun, the record check comparing all 18 recorded figures of each.
``pau`` and ``pau_eco1`` passed as before, and ``pau_1ghz`` is open on its
one ``tb/pending`` item, the ``reset_link`` gate simulation that meets the
fault on the unfixed grade. The three parents' final DEF files are those of
r13 and r15, and the two new ones are those built before the run
(``85aa2afe...`` and ``519c6893...``, now in ``runs/release_defs.sha256``).
The project's checks passed on all five layouts, and each bad case failed
as it must.

At the release bars the own bench caught 29 of 30 mutants and 19 of 20 in
control logic in both new configurations (18 and 109 survive, as in 1.4).
Line and branch coverage are those of 1.2 before the change, 1021 of 1023
and 391 of 392, the miss being the default arm of the snoop context's state
case; the new gate's line is covered.

The fault and the fix
---------------------

A request held in C2 across a reset of its link pair is admitted as dropped
after the pair reopens. It completes with LINK_DOWN and writes no header,
but in releases 1.1 to 1.4 the rebind register (``r1_*``) loads it like any
other request, so an answered snoop context of its line rebinds to it and
the response leaves on the reset link (finding 38). The fix loads the
register only with ``c4_valid && !c4_drop`` (``eco/rebind_rtl.patch``).
``c4_drop`` already stood in the order unit for the header write, so the
netlist gains no flop and no macro pin.

The edit
--------

Each ECO stage resynthesized the patched sources at its grade's period
(``build/eco2/synth``, ``build/grade_eco2/synth``), and
``eco/derive_rebind.py`` walked back from the patched next state of
``u_snoop.r1_valid`` until each net had a net of the same function in the
parent's routed netlist, proved over its whole support:

::

  derive: u_snoop.r1_valid takes _044231_ in the layout and _043159_ in the patched netlist
  derive: 1 new logic cells, 3 inputs taken from the layout (3 by proof over their whole support, 0 wide ones by random words)
  derive: old next-state cells removed: _074564_
  derive: 2 cells added and 1 removed in build/eco2/edit.txt.new

  derive: u_snoop.r1_valid takes _40637_ in the layout and _40773_ in the patched netlist
  derive: 1 new logic cells, 3 inputs taken from the layout (3 by proof over their whole support, 0 wide ones by random words)
  derive: old next-state cells removed: _66821_
  derive: 1 cells added and 1 removed in build/grade_eco2/edit.txt.new

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - 
     - ``pau_eco2`` (on 1.2)
     - ``pau_1ghz_eco2`` (on the grade)
   * - Removed
     - ``_074564_`` (NOR2 of ``c4_valid``'s QN and the core reset)
     - ``_66821_`` (AND2 of ``c4_valid`` and the core reset)
   * - Added
     - ``rebind_072362`` (AND3x1, R), ``rebind_inv_014558`` (INVx1, R) on
       ``c4_valid``'s QN
     - ``rebind_67003`` (AND3x1, R)
   * - Inputs of the AND3
     - ``c4_valid`` (through the inverter), ``c4_drop``'s QN, core reset
     - ``c4_valid``, ``c4_drop``'s QN, core reset
   * - Fillers that gave way
     - 5
     - 3
   * - Nets rerouted
     - 8 by the edit (9 counted by the sign-off, with the removed net)
     - 6
   * - Repair
     - none: every scene met 10 ps of setup and hold margin
     - none

The stage legalized the new cells with every other cell locked and stopped
if any unchanged cell had moved. Both final DEF files were built at 4 and
at 8 threads before the run with the same SHA-256, and r17 built them again
at 8 (below). The pictures are ``doc/images/pau_eco2_region.png`` and
``doc/images/pau_1ghz_eco2_region.png``, the added cells in red.

Timing at the rebind register
-----------------------------

From the ECO stage's extraction (``make eco2-timing`` and
``make grade_eco2-timing`` in r17), worst slack in ps of the paths ending
at ``u_snoop.r1_valid``, setup and hold, on the parent and on the edit:

.. list-table::
   :header-rows: 1

   * - Scene
     - Check
     - ``pau_eco2`` parent
     - ``pau_eco2`` edit
     - ``pau_1ghz_eco2`` parent
     - ``pau_1ghz_eco2`` edit
   * - func_slow
     - setup
     - +588.0
     - +683.2
     - +594.7
     - +601.4
   * - func_slow
     - hold
     - +127.3
     - +162.0
     - +161.5
     - +147.8
   * - func_fast
     - setup
     - +834.8
     - +900.4
     - +788.5
     - +797.6
   * - func_fast
     - hold
     - +56.3
     - +74.3
     - +68.8
     - +64.6
   * - shift_slow
     - setup
     - +9714.8
     - +9569.2
     - +9696.7
     - +9598.4
   * - shift_slow
     - hold
     - +128.3
     - +162.0
     - +161.5
     - +147.8
   * - shift_fast
     - setup
     - +9843.4
     - +9786.4
     - +9835.7
     - +9794.6
   * - shift_fast
     - hold
     - +56.7
     - +74.3
     - +68.8
     - +64.6

The ECO stage times both layouts with the same scripts and extraction, so the
difference is the edit. The worst setup path to ``r1_valid`` starts at the
core reset synchronizer on both layouts. The removed gates took the reset
through repair buffers (``net5844`` and ``net6240``), and the AND3 takes it
from the nets that the equivalence search found first (``_016857_`` and
``_16858_``), which is where setup at ``r1_valid`` moves; the paths were not
traced further. Hold at the fast corner falls by 4.2 ps on the grade, with
64.6 ps left.

Worst paths of each mode and corner
-----------------------------------

Worst slack of each check, mode and corner from the sign-off (check
``slack``), with power, drop and the project's cell and clock figures, each
new configuration beside its parent in the same run. Generated by
``scripts/release_table.py`` from the reports and check logs of r17.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pau_eco1``
     - ``pau_eco2``
   * - setup func SS (ps)
     - +26.8
     - +26.9
   * - setup func TT (ps)
     - +217.8
     - +217.8
   * - setup func FF (ps)
     - +290.1
     - +290.1
   * - setup shift SS (ps)
     - +4834.8
     - +4834.8
   * - setup shift TT (ps)
     - +4879.5
     - +4879.5
   * - setup shift FF (ps)
     - +4904.8
     - +4904.8
   * - hold func SS (ps)
     - +28.4
     - +28.3
   * - hold func TT (ps)
     - +18.4
     - +18.4
   * - hold func FF (ps)
     - +7.1
     - +7.1
   * - hold shift SS (ps)
     - +23.0
     - +23.2
   * - hold shift TT (ps)
     - +14.8
     - +14.2
   * - hold shift FF (ps)
     - +6.8
     - +7.1
   * - power at TT, workload (mW)
     - 119.4
     - 119.4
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
     - 10,227.8
   * - synthesized cells
     - 44,998
     - 45,107
   * - placed cells
     - 59,043
     - 59,044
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
     - 2.81
   * - core_clk func SS: insertion / skew (ps)
     - 293.9 / 36.4
     - 293.9 / 36.4
   * - lnk01_clk func SS: insertion / skew (ps)
     - 249.5 / 29.1
     - 249.5 / 29.0
   * - lnk23_clk func SS: insertion / skew (ps)
     - 260.5 / 21.9
     - 260.5 / 21.9
   * - pclk func SS: insertion / skew (ps)
     - 165.4 / 2.1
     - 165.4 / 2.1
   * - core_clk func TT: insertion / skew (ps)
     - 213.9 / 25.7
     - 213.9 / 25.7
   * - lnk01_clk func TT: insertion / skew (ps)
     - 179.7 / 20.3
     - 179.7 / 20.3
   * - lnk23_clk func TT: insertion / skew (ps)
     - 193.0 / 16.8
     - 193.0 / 16.8
   * - pclk func TT: insertion / skew (ps)
     - 122.0 / 1.2
     - 122.0 / 1.2
   * - core_clk func FF: insertion / skew (ps)
     - 169.2 / 20.6
     - 169.2 / 20.6
   * - lnk01_clk func FF: insertion / skew (ps)
     - 143.0 / 18.1
     - 143.0 / 18.1
   * - lnk23_clk func FF: insertion / skew (ps)
     - 154.3 / 14.5
     - 154.3 / 14.5
   * - pclk func FF: insertion / skew (ps)
     - 97.6 / 1.1
     - 97.6 / 1.1
   * - scan_clk shift SS: insertion / skew (ps)
     - 302.4 / 36.4
     - 302.4 / 36.4
   * - scan_clk shift TT: insertion / skew (ps)
     - 221.1 / 25.7
     - 221.1 / 25.7
   * - scan_clk shift FF: insertion / skew (ps)
     - 175.5 / 20.6
     - 175.5 / 20.6

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pau_1ghz``
     - ``pau_1ghz_eco2``
   * - setup func SS (ps)
     - +30.0
     - +30.1
   * - setup func TT (ps)
     - +206.2
     - +206.4
   * - setup func FF (ps)
     - +296.2
     - +294.9
   * - setup shift SS (ps)
     - +4811.8
     - +4811.8
   * - setup shift TT (ps)
     - +4867.2
     - +4867.2
   * - setup shift FF (ps)
     - +4896.8
     - +4896.8
   * - hold func SS (ps)
     - +28.0
     - +28.0
   * - hold func TT (ps)
     - +15.5
     - +15.5
   * - hold func FF (ps)
     - +6.9
     - +6.9
   * - hold shift SS (ps)
     - +26.4
     - +26.7
   * - hold shift TT (ps)
     - +14.2
     - +14.8
   * - hold shift FF (ps)
     - +8.2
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
     - 10,145.6
   * - synthesized cells
     - 42,088
     - 42,134
   * - placed cells
     - 56,676
     - 56,676
   * - SLVT share of cells (%)
     - 0.8
     - 0.8
   * - LVT share of cells (%)
     - 4.1
     - 4.1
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
     - 216.0 / 20.8
   * - lnk23_clk func SS: insertion / skew (ps)
     - 284.1 / 30.1
     - 284.1 / 30.1
   * - pclk func SS: insertion / skew (ps)
     - 167.4 / 1.9
     - 167.4 / 1.9
   * - core_clk func TT: insertion / skew (ps)
     - 222.6 / 32.7
     - 222.6 / 32.7
   * - lnk01_clk func TT: insertion / skew (ps)
     - 154.4 / 13.7
     - 154.4 / 13.7
   * - lnk23_clk func TT: insertion / skew (ps)
     - 211.7 / 21.0
     - 211.7 / 21.0
   * - pclk func TT: insertion / skew (ps)
     - 123.6 / 1.4
     - 123.6 / 1.4
   * - core_clk func FF: insertion / skew (ps)
     - 178.2 / 29.2
     - 178.2 / 29.2
   * - lnk01_clk func FF: insertion / skew (ps)
     - 121.2 / 12.2
     - 121.2 / 12.2
   * - lnk23_clk func FF: insertion / skew (ps)
     - 170.5 / 16.0
     - 170.5 / 16.0
   * - pclk func FF: insertion / skew (ps)
     - 99.1 / 1.2
     - 99.1 / 1.2
   * - scan_clk shift SS: insertion / skew (ps)
     - 319.0 / 40.4
     - 319.0 / 40.4
   * - scan_clk shift TT: insertion / skew (ps)
     - 236.1 / 32.7
     - 236.1 / 32.7
   * - scan_clk shift FF: insertion / skew (ps)
     - 189.4 / 30.2
     - 189.4 / 30.2


Record runs
-----------

Before r17 the figures of both new configurations were recorded in runs of
their own on the main folder's build of the same inputs
(``signoff run signoff/pau_eco2.toml --record``, then the same for
``signoff/pau_1ghz_eco2.toml``; the sign-off refuses ``--record`` with
``--release``). Both gave SIGNOFF PASS with 30 checks passed, in 25 and 27
minutes, and were run one after the other, because two sign-offs beside the
engineers' own builds had run the machine out of memory earlier the same
day (two first-look runs were killed by the kernel and repeated). The rows
were committed as 85f2d6c, which r17 ran.

::

  SIGNOFF PASS pau_eco2: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS pau_1ghz_eco2: 30 passed; not applicable: antenna, levels, faults, record

Shown to fail
-------------

* The directed case of ``reset_link`` (seed 8) on the sources without the
  fix, with the committed bench and the sign-off's cell models: 4 errors and
  BENCH FAIL at 1.111, 0.997 and 1.003 ns, the two trials' responses leaving
  on the reset link. With the fix: BENCH PASS, counts
  ``dropped_rebind_race`` 2, ``dropped_c4_race`` 2, ``dropped_table_race`` 4,
  ``queued_response_reset`` 2.
* The pipeline model: ``make -C model pfault_rebind_dropped`` (today's
  rebind) fails on the binding invariant in 8,482 states at three threads;
  ``pipeline_reset`` (the fix) passes, 1,222,070 states in 69 s
  (``doc/plan.rst``). A repeat at two threads on commit 1c95c95 gave the same
  verdicts, the failure in 5,687 states and the pass in 79 s.
* The egress case on a scratch RTL whose egress drops an offered response
  while the other pair is in reset: ``reset_link`` and both mixed runs fail
  in each list (``l3_snp_rsp: valid dropped before ready``).
* The mixed sweep, seeds 11 to 40 at 1.111, 1.000, 0.997 and 1.003 ns, on the
  sources without the fix: 8 of 120 runs fail, each with one error of the
  fault's signature (1.111 ns: 19, 22, 30; 1.000 ns: 11, 16; 0.997 ns: 23,
  32; 1.003 ns: 32). With the fix all 120 pass. The lists run 19 and 30
  (``pau_eco2``), 32 at 1.003 ns and 23 at 0.997 ns (``pau_1ghz_eco2``), and
  an extra testbench of each configuration the rest.
* Four mutants of the new gate on a scratch copy of the fixed RTL:
  ``r1_valid <= c4_valid`` fails 3 of 12 runs in each list, and
  ``c4_valid && c4_drop``, ``1'b0`` and ``c4_drop`` held at 1 fail 11 of 12.
* The project's bad cases on both new layouts (a cut scan chain, a tied-off
  reset synchronizer, a bad clock tree, the cell case) and the release DEF
  check's changed layout, in r17 (below).

The project's checks on the new layouts in r17 (``make eco2-checks``,
``make grade_eco2-checks``): scan shift through all 16 chains, the four-state
reset at each grade's period, the clock targets and the cell shares passed,
and each bad case failed:

::

  check: the cut chain failed as it must
  check: the tied-off synchronizer failed as it must
  check: the bad clock tree failed as it must
  check: the bad layout failed as it must, on hold_buffer_area slvt_share start_utilization

Not checked
-----------

* The sign-off's mutant draw holds no mutant on the new gate; the four above
  were run by the project on a scratch copy, not by the sign-off.
* The kept seeds outside the two lists run only in the extra testbench, which
  the sign-off's bench and gate simulation steps do not run and which does
  not count at a release.
* The RTL and the routed grade netlist were compared port by port on the
  grade's ``reset_link`` run from one start, on a bench that differs from the
  released one after 8,982 ns; they agree up to 1,334 ns.
* The egress rule's late response can carry the id of a snoop that the reset
  closed after the origin link has used that id again; nothing checks the
  host's side of it.
* Paths through the register files rest on typical-only views, as in every
  release.
