r16: release 1.4, the bench release
====================================

A fresh clone of commit 88223e7 ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on 2026-12-25, beside the
project's own folder so that the lock check had its locked copy to compare.
The run built release 1.1, the ECO of release 1.2 on it and the 1.0 GHz
grade, applied the release bars to all three sign-offs, and ran the project's
checks on all three layouts. The layouts are those of r13 and r15, and only
the testbench, the 1.2 bench patch and the models differ from release 1.3.
The run took 94 minutes:

::

  SIGNOFF PASS pau: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS pau_eco1: 31 passed; not applicable: antenna, levels, faults
  signoff: release 1.3, the 1.0 GHz grade
  ...
  FAIL  gatesim      23 of 24 items passed, 695 s
          fail final/test=reset_link,seed=8,period_ns=0.997: fails from seed1,
          seed2, seed3, ones: BENCH FAIL ... [open: design fault, ...]
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL pau_1ghz (not signed off): 30 passed; failed: gatesim; not
  applicable: antenna, levels, faults
  signoff: make check-release-defs
  build/pnr/final.def: OK
  build/eco/pnr/final.def: OK
  signoff: FAIL
  real	93m36.255s

``pau`` and ``pau_eco1`` passed with the release bars, with nothing left
unrun. The grade passed every check but one item of the gate simulation: its
``reset_link`` run fails on the routed netlist from all four starts, on the
dropped-request rebind fault of the locked RTL (``eco/tb_notes.rst``,
finding 38 of ``doc/design_review.rst``). The item stands in
``tb/pending``, and a release run fails an open item, so the grade is not
signed off with the release bars. Its other 30 checks passed, the record
check included. The project's checks passed on all three layouts, and each
bad case failed as it must. The final DEF files are those of r13 for 1.1 and
1.2 (``ead56479...``, ``735cdd68...``, ``make check-release-defs``) and of
r15 for the grade (``40c06119...``).

Why the grade's netlist meets the fault at 0.997 ns and its RTL does not was
traced after the run. The two simulations part at 162 ns, long before the
reset, at an edge where the bench host hands a snoop that link 0 picked to
link 1's queue and link 1 reads the queue in its own process on the same
edge. The simulator orders the two processes differently in the two builds,
so the snoop is offered one link cycle apart and the traffic differs from
there. Every port and every mapped register of the design agreed up to that
edge. The RTL fails the same run at 1.000 ns with the same signature, so the
fault is the design's, and the hand-off is a fault of the bench (finding 39).

An earlier clone of the same commit was given
``SIGNOFF_FLAGS="--release --record"``. The sign-off refused both flags
together for ``pau`` and ``pau_eco1`` (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``), and that
run was stopped while the grade was being laid out. The figures were then
recorded in runs of their own on the same commit,
``signoff run signoff/NAME.toml --only bench --record`` for each
configuration: the bench rates came out as recorded in r15 (1.0000, 0.5000,
and 0.5928, or 0.5923 for the grade), so ``runs/signoff.csv`` did not change.
The layout figures of the record are those of unchanged layouts, and the
record check of each release run compared all of them with the file.

Former mutant survivors
-----------------------

The mutant draw is the same in all three configurations. Release 1.3 left
mutants 16, 28 and 109 surviving the own bench and the extra testbench, and
mutant 18 surviving the own bench, which is what counts at a release.

.. list-table::
   :header-rows: 1
   :widths: 8 28 32 32

   * - Mutant
     - Change
     - Stimulus that no run made
     - Case, and result in r16
   * - 16
     - the intake's barrier opcode test stuck at 1 (``pau_intake.sv:113``)
     - a barrier waiting in the intake while a snoop of the line that its
       address field names waits to be sent
     - ``random_lines``: barriers naming a snooped line behind a held read;
       the snoop's response must leave meanwhile (Barriers, and Ordering and
       conflicts). Caught in all three configurations
   * - 28
     - one bit of context 25's rebind compare inverted
       (``pau_snoop_context.sv:82``)
     - a rebind of context 25; no run used more than 30 contexts with
       rebinding requests
     - ``random_lines``: snoops of 32 idle lines fill every context, and a
       request of each line is admitted on another link while the agent
       holds its answers (Snoops). Caught in all three configurations
   * - 109
     - ``link_up[origin]`` stuck at 1 in context 6's origin test
       (``pau_snoop_context.sv:87``)
     - a reset of a context's origin pair in the cycle after its response is
       chosen
     - ``reset_link``: eight answered snoops bound to reads on the other
       pair, whose origin pair is reset at 16 phases after the headers
       leave (Reset of a link pair). The run reaches the cycle, but the
       extra response leaves within the 12 ns that the interface allows, so
       the mutant survives. No proof was run
   * - 18
     - the test enable of one tracker gate stuck at 0
       (``pau_clock_gate.sv:12``)
     - ``scan_en`` at 1 in functional operation, in the own bench
     - ``reset_core``: ``scan_en`` over one ``core_clk`` edge with every
       tracker slot taken, then a reset of every domain and traffic
       (Clocks). Survives at a release; the extra testbench catches it

A first version of the ``scan_en`` case judged that every outstanding read
returned with the last request's tag, as the interface then said. It caught
mutant 18, but failed the gate simulation of the 1.1 routed netlist from all
four starts, because there ``scan_en`` also selects the scan input of every
register and the pulse shifts every chain:

::

  FAIL  gatesim      23 of 24 items passed, 637 s
          fail final/test=reset_core,seed=7: fails from seed1, seed2, seed3, ones: BENCH FAIL
  ERROR [5079.153 ns, core cycle 3479] l0_rx: ready is 1 while its logic is in reset or closed
  ERROR [5079.153 ns, core cycle 3479] l0_tx: valid is 1 while its logic is in reset or closed

The interface now says what the pulse does to the laid-out block, and the
case judges the reset after it and the traffic that follows. Its gate
simulation passed (24 of 24).

.. list-table::
   :header-rows: 1

   * - Configuration
     - r15, own bench (release)
     - r15, with the extra testbench
     - r16, own bench (release)
   * - ``pau``
     - 27 of 30, 19 of 20 (r12)
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - ``pau_eco1``
     - 27 of 30, 19 of 20 (r13)
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - ``pau_1ghz``
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20

With the extra testbench, which does not count at a release, the same bench
caught 30 of 30 and 19 of 20 in each configuration in the function checks
run on 88223e7's bench before r16 (``--only design,bench,coverage,gatesim,mutants``).

Bench runs
----------

Each run's simulated time and wall time from the sign-off's bench check of
r16; the limit is 40 s for all twelve together.

.. list-table::
   :header-rows: 1

   * - Run
     - ``pau``
     - ``pau_eco1``
     - ``pau_1ghz``
   * - workload, seed 1
     - 11us, 0.64 s
     - 11us, 0.66 s
     - 10us, 0.53 s
   * - random_lines, seed 2
     - 10us, 0.48 s
     - 10us, 0.78 s
     - 9us, 0.39 s
   * - conflicts, seed 3
     - 16us, 0.73 s
     - 16us, 1.13 s
     - 15us, 0.68 s
   * - snoops, seed 4
     - 11us, 0.48 s
     - 11us, 0.65 s
     - 10us, 0.43 s
   * - steering, seed 5
     - 6us, 0.31 s
     - 23us, 1.14 s
     - 22us, 0.98 s
   * - backpressure, seed 6
     - 12us, 0.73 s
     - 12us, 0.86 s
     - 11us, 0.47 s
   * - reset_core, seed 7
     - 5us, 0.18 s
     - 5us, 0.30 s
     - 5us, 0.17 s
   * - reset_link, seed 8
     - 10us, 0.42 s
     - 10us, 0.56 s
     - 9us, 0.40 s
   * - reset_apb, seed 9
     - 3us, 0.23 s
     - 3us, 0.21 s
     - 3us, 0.11 s
   * - reset_minimum, seed 10
     - 16us, 0.86 s
     - 16us, 1.11 s
     - 16us, 0.68 s
   * - mixed, seed 11
     - 8us, 0.35 s
     - 19us, 1.51 s
     - 18us, 0.81 s
   * - mixed, seed 12
     - 8us, 0.38 s
     - 20us, 1.53 s
     - 18us, 0.83 s
   * - all twelve
     - 5.80 s
     - 10.43 s
     - 6.49 s

Race counts and bounds
----------------------

Each count is the number of race cycles that the run's replay met; a count
of 0 fails the run. The fold bins are those of the 1.2 bench's coverage
table (``hash_sel`` 4 to 7, five link masks, five reset cases).

.. list-table::
   :header-rows: 1

   * - Count
     - Run
     - ``pau``
     - ``pau_eco1``
     - ``pau_1ghz``
   * - ``c3_way_race``
     - conflicts, seed 3
     - 4
     - 4
     - 4
   * - ``release_lookup_race``
     - conflicts, seed 3
     - 4
     - 4
     - 4
   * - ``written_row_race``
     - conflicts, seed 3
     - 1
     - 1
     - 1
   * - ``admit_lookup_race``
     - conflicts, seed 3
     - 2
     - 2
     - 2
   * - ``unadmitted_lookup_race``
     - snoops, seed 4
     - 2
     - 2
     - 2
   * - ``unbind_answer_race``
     - snoops, seed 4
     - 1
     - 1
     - 1
   * - fold bins
     - steering, seed 5
     - -
     - 100 of 100
     - 100 of 100
   * - fold bins
     - mixed, seed 11
     - -
     - 100 of 100
     - 100 of 100
   * - fold bins
     - mixed, seed 12
     - -
     - 100 of 100
     - 100 of 100

Each cell gives the worst write-back data offer in link edges (limit 10)
with the number of offers that reached 10 in brackets, the worst snoop wait
in snoops taken past a ready snoop (limit 33), and the most snoops that the
bench host kept outstanding at the unit (limit 32).

.. list-table::
   :header-rows: 1

   * - Run
     - ``pau``
     - ``pau_eco1``
     - ``pau_1ghz``
   * - workload, seed 1
     - 10 (78), 0, 0
     - 10 (78), 0, 0
     - 9 (0), 0, 0
   * - random_lines, seed 2
     - 10 (51), 0, 32
     - 10 (51), 0, 32
     - 9 (0), 0, 32
   * - conflicts, seed 3
     - 10 (4), 0, 1
     - 10 (4), 0, 1
     - 10 (1), 0, 1
   * - snoops, seed 4
     - 10 (12), 11, 32
     - 10 (12), 11, 32
     - 9 (0), 11, 32
   * - steering, seed 5
     - 10 (12), 1, 5
     - 10 (12), 1, 7
     - 9 (0), 1, 6
   * - backpressure, seed 6
     - 10 (13), 32, 32
     - 10 (13), 32, 32
     - 9 (0), 31, 32
   * - reset_core, seed 7
     - 10 (14), 1, 11
     - 10 (14), 1, 11
     - 9 (0), 2, 13
   * - reset_link, seed 8
     - 10 (29), 2, 32
     - 10 (29), 2, 32
     - 9 (0), 2, 32
   * - reset_apb, seed 9
     - 10 (12), 2, 13
     - 10 (12), 2, 13
     - 9 (0), 2, 13
   * - reset_minimum, seed 10
     - 10 (19), 1, 13
     - 10 (19), 1, 13
     - 9 (0), 2, 12
   * - mixed, seed 11
     - 10 (8), 3, 16
     - 10 (10), 3, 16
     - 9 (0), 3, 16
   * - mixed, seed 12
     - 10 (2), 2, 18
     - 10 (3), 2, 18
     - 9 (0), 3, 16

Coverage
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines, r15
     - Branches, r15
     - Lines, r16
     - Branches, r16
   * - ``pau``
     - 1,016 of 1,018 (99.8%)
     - 389 of 390 (99.7%)
     - 1,016 of 1,018 (99.8%)
     - 389 of 390 (99.7%)
   * - ``pau_eco1``
     - 1,021 of 1,023 (99.8%)
     - 391 of 392 (99.7%)
     - 1,021 of 1,023 (99.8%)
     - 391 of 392 (99.7%)
   * - ``pau_1ghz``
     - 1,021 of 1,023 (99.8%)
     - 391 of 392 (99.7%)
     - 1,021 of 1,023 (99.8%)
     - 391 of 392 (99.7%)

The figures are those of the own bench alone, as the sign-off's coverage
check reports them.

The one line pair and branch that no run reaches is the ``default`` arm of
the snoop context's state case (``pau_snoop_context.sv:135`` and ``:136``).
The state register has seven named states, and no input leads from reset to
an unused code. It is the same before and after.

Shown to fail
-------------

* Each race count at 0, and its run failing, on a scratch copy of the bench
  with the case's stimulus one edge early or late, or with the second line
  one cycle later, or with the set not filled.
* The host-rule checks on a scratch host that snoops on another link after an
  answer, keeps 32 snoops outstanding and offers one more, and holds a
  request for a snoop not yet sent; the snoop wait check with its limit
  lowered to 30 in ``backpressure``.
* The fold checks on scratch copies of the patched RTL: a CONTROL reset
  value that keeps bit 2 (the read after the APB reset gave ``00000f04``),
  and values 5 to 7 steering as 0 (headers on links that match no request);
  the coverage table on an early version of the fold passes that missed a
  bin.
* The four-state reset check on netlists whose core reset synchronizer is
  tied off, in this run on all three layouts: ``48 of the resets held for
  the 17.8 ns minimum failed`` on each, and the check failed as it must.
* The ``reset_minimum`` run on a scratch copy of the RTL whose core
  synchronizer is tied off after the first release: the first new case
  failed (``req: ready is 1 while its logic is in reset or closed``).
* The answers2 reduction with one rule removed (``make -C model faults2``):
  all three runs failed.
* The retagging ``scan_en`` case above, in gate simulation.

Not checked
-----------

* No proof was run for mutant 109, and the sign-off's own prover did not try
  the survivors (it cannot model the design's loops and memories).
* The fold with two or three links disabled under ``hash_sel`` 4 to 7, and
  resets together under the fold.
* The fix of the dropped-request rebind fault was tried only on scratch
  copies of the RTL; ``rtl/`` is locked in this release.
* The bench's same-edge snoop hand-off (finding 39) was traced on the grade's
  ``reset_link`` run alone.
* The models run outside ``make signoff`` and CI; ``answers2`` ran once on
  commit d1c8d90.
