Testbench changes of releases 1.2 and 1.5
=========================================

The testbench of the 1.2 function is the 1.1 bench in ``tb/`` with patches.
Release 1.2 adds ``eco/tb.patch``, which checks the 2 MB page fold. Release
1.5 adds ``eco/rebind_tb.patch`` after it, which moves the bench host's snoop
hand-off to the next edge, adds the cases of the dropped-request rebind fix
and extends the fold passes. Because ``tb/`` stays at release 1.1, ``make
eco-sources`` applies ``eco/tb.patch`` to the copy in ``build/eco/src`` after
``eco/rtl.patch``. ``make rebind-sources`` copies that tree to
``build/eco2/src`` and applies ``eco/rebind_rtl.patch`` and then
``eco/rebind_tb.patch`` with ``patch -p1``.

Release 1.2 widens ``hash_sel`` to CONTROL bits 2:0. Values 0 to 3 keep
their folds, and value 4 selects the 2 MB page fold of the page number
``A[51:21]``: link bit 0 is the XOR of ``A[21]``, ``A[23]`` up to ``A[51]``
and link bit 1 the XOR of ``A[22]``, ``A[24]`` up to ``A[50]``. Values 5 to 7
are reserved and steer as 4.

The page fold
-------------

The reference hash in ``pau_tb_pkg.sv`` takes the three bits of
``hash_sel``, and the copy of CONTROL that the scoreboard steers by keeps
bit 2. The register check at the start of the steering run expects 0x0F07
after writing ones. The steering run and both mixed runs gain the fold
passes described below. Every other run keeps its 1.2 meaning, since none of
them writes bit 2.

The steering run gains five passes of the page fold after its 1.1 cases.
Each pass writes one CONTROL value, reads it back, and sends:

* one line at each page number with a single bit of ``A[51:21]`` set, at a
  random page offset ``A[20:6]`` (31 lines);
* lines at 48 random page numbers over the whole field;
* 18 lines across each of pages 0 to 3 and two random pages, at offset 0,
  offset 0x7FFF, one random offset and each offset bit alone.

Opcodes rotate over read (0x1), write-back (0xA) and dataless (0x5).

.. list-table::
   :header-rows: 1

   * - CONTROL
     - ``hash_sel``
     - Disabled link
   * - 0x0F04
     - 4
     - none
   * - 0x0D04
     - 4
     - 1
   * - 0x0E05
     - 5
     - 0
   * - 0x0B06
     - 6
     - 2
   * - 0x0707
     - 7
     - 3

The scoreboard checks every header against the reference fold. Once a pass
has settled, the run also checks from the headers alone that a single-bit
page reaches link 1 (even page bit) or link 2 (odd page bit), that pages 0
to 3 reach links 0 to 3, each after the remapping to the next enabled link,
and that every line of a page reaches the link of the page's line at
offset 0. These checks do not use the reference fold, so a reference that
split a page or moved a page bit would not hide the same fault in the RTL.

After the fold passes, a last phase sends 300 requests, one every two core
cycles, over a pool of 256 lines at random page numbers with 1% snoops, and
changes CONTROL from 0x0F04 to 0x0F00 after 150 cycles and back to 0x0F04
200 cycles later. The run prints how many of these requests went to another
link than the previous request for the same line. With the 1.2 bench this
was 28 at seed 5. The 1.5 fold passes draw more random values ahead of this
phase, so the 1.5 figure is in the run record.

Fold passes
-----------

The steering run, between its five passes and its last phase, and both
mixed runs, after their eight steps, run the fold passes. The 1.5 bench
builds them as a plan of 230 steps, which one call of the step task runs in
turn. CONTROL is written and read back, followed by 30 idle core cycles,
only where the value of a step differs from that of the step before.

The first 100 steps are those of release 1.2, in the same order and with the
same random draws. They take every ``hash_sel`` value from 4 to 7 under five
masks, every link enabled (0xF) and each link disabled alone (0xE, 0xD, 0xB,
0x7). Under each of these 20 CONTROL values they take five steps: one
without a reset, then one with a reset of each domain in the order core,
links 0-1, links 2-3 and APB.

The 130 steps of release 1.5 follow, mask by mask, over the five masks above
and then the ten masks with two or three links disabled (0xC, 0xA, 0x9, 0x6,
0x5, 0x3, 0x8, 0x4, 0x2, 0x1). Under each narrow mask, one step without a
reset is taken for each ``hash_sel`` value from 4 to 7, which gives 40
steps. Under every mask, the six pairs of domains are then reset together,
which gives 90 steps: core and links 0-1, core and links 2-3, links 0-1 and
links 2-3, core and APB, links 0-1 and APB, links 2-3 and APB. These steps
use ``hash_sel`` = 4 + (p + seed) mod 4, where p is the position of the mask
in the order above (0 to 14). The three fold runs therefore take different
values under each mask, and every value meets every pair 3 or 4 times in a
run.

Every step sends eight check lines whose links the headers alone must show.
Under the page fold these are lines of pages 0 to 3 and of pages with one
random bit set (two even and two odd bits), each at a random page offset.
After a reset that includes APB they are lines of random pages, whose links
come from the 1.1 reference hash 0 with every link enabled. Each line is
drawn again until the other likely setting would send it to another link.
That setting is ``hash_sel`` 0 under the same mask for the page fold, and
the CONTROL value held before the reset after an APB reset. A unit that
steers by that setting after the release therefore moves every check line.
Under a narrow mask each link number is remapped upward, modulo 4, to the
next enabled link. With three links disabled every setting gives the one
enabled link, so the redraw cannot find a line that tells the settings apart.

A reset step, and a step without a reset under a narrow mask, first sends
16 requests, to pages 0 to 3 and to 12 random pages. The lowest enabled link
that the resets clear holds its answers from the start of this burst until
the release, while the other links answer as usual. A core reset clears
every link and an APB reset none. Where the resets of a step clear no
enabled link (an APB reset alone, or links 0-1 and APB under 0xC), the
lowest enabled link holds.
The step waits until the burst has been accepted and two requests are open
on those links, for 150 cycles at most, and then queues the check lines
behind a hold of the agent. Under a narrow mask without a reset the check
lines are released and steered while the burst is still open, and the hold
of the answers is lifted 20 cycles later.

A reset is asserted at a random phase of its clock, for 17.8 ns plus 0 to
4 ns (core and link pairs) or 40 ns plus 0 to 19 ns (APB). In a step with
two resets, the second is asserted 0 to 8 ns after the first, in steps of
0.1 ns, and then at a random phase of its own clock. The APB reset goes
first when it is one of the two, because it is the longest, and otherwise
the order is drawn. The step fails the run if the second reset is asserted
after the first has ended, so the two resets of every such step overlap.

The check lines go out once both pairs are open. After a reset that includes
APB they also wait until its steering window has closed, 24 + 19 core cycles
after ``apb_pready`` rises. CONTROL is read while they go out, and the link
of each check line is checked once its header has left. The scoreboard
checks every request against the reference, as in every run.

The step expects CONTROL after each reset as the specification gives it.
After two resets, the APB reset decides the value whenever it is one of
them.

.. list-table::
   :header-rows: 1

   * - Reset
     - CONTROL read after the release
     - Steering of the check lines
   * - ``core_rst_n``
     - the value held before the reset, because the registers keep their
       values and the core side asks for CONTROL again
     - the held value, from the first request accepted after the reset
   * - ``lnk01_rst_n``, ``lnk23_rst_n``
     - the value held before the reset, because neither the registers nor
       the core side are reset
     - the held value
   * - ``apb_rst_n``
     - 0x0000_0F00
     - ``hash_sel`` 0 with every link enabled

Coverage
--------

At the end of the fold passes each run prints three tables of steps per bin,
each with its ``COVER`` line. The run fails with one error for each bin that
was not hit.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - COVER line
     - Bins
     - A step counts when
   * - ``COVER fold: 100 of 100 bins hit``
     - ``hash_sel`` 4 to 7, the five 1.2 masks, and no reset or a reset of
       each domain
     - always without a reset. With a reset, a request was headed and not
       yet answered on a link that the reset clears (any link for the core
       and APB resets) when the reset task started.
   * - ``COVER fold narrow masks: 40 of 40 bins hit``
     - ``hash_sel`` 4 to 7 and the ten narrow masks, without a reset
     - requests were open when the check lines were queued
   * - ``COVER fold resets together: 114 of 114 bins hit``
     - the 15 masks and the six pairs (90), and ``hash_sel`` 4 to 7 and the
       six pairs (24)
     - requests were open on the watched links when the check lines were
       queued

The specification allows every bin of these crosses. Every mask in them
enables a link, so requests are accepted and steered before and after each
reset, and resets may be asserted alone or together, in any phase, with
traffic going on. These settings are left out:

* ``hash_sel`` 0 to 3, the 1.1 values, which the 1.1 reset runs hold
  across their resets (0x0602 and 0x0903 in ``reset_core``, 0x0B01 and
  0x0700 to 0x0702 in ``reset_apb``, 0x0C02 and 0x0301 in
  ``reset_minimum``).
* ``link_enable`` 0. With no link enabled the specification holds
  ``req_ready`` at 0, so no request is steered under it before or after a
  core or pair reset. The steering run covers it with ``hash_sel`` 1.

The crosses count the value held at the reset. After an APB reset every bin
reads 0x0F00, as the specification requires, so a cross on the value after
the release would have a single APB bin.

Seeds
-----

The fold passes run at three seeds in each configuration, because the run
lists hold the steering run at seed 5 and the mixed runs at seeds 11 and 12.
The 1.5 lists (``eco/rebind_design.json`` and ``eco/rebind_1ghz_design.json``)
hold the same twelve runs as the 1.2 lists, as committed. The seeds that the
sweep of the mixed run keeps are to take the
places of the mixed runs in both 1.5 lists.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Period in ``eco/design.json`` (ns)
     - Period in ``grade/design.json`` (ns)
   * - steering
     - 5
     - 1.111
     - 1.003
   * - mixed
     - 11
     - 1.111
     - 1.003
   * - mixed
     - 12
     - 1.111
     - 0.997

Running it
----------

You run the twelve runs of the 1.2 bench on the 1.2 sources with ``make
eco-bench``, and those of the 1.5 bench on the sources with the fix with
``make rebind-bench``. To repeat one run after a build, use::

   build/eco2/tb/obj/pau_tb_sim +verilator+seed+1 +test=reset_link +seed=8 +period_ns=1.111

Add ``+port_trace`` to print every transfer at the ports (see `Snoop
hand-off of the bench host`_). To run the 1.5 bench on the sources without
the fix, copy ``build/eco/src``, apply ``eco/rebind_tb.patch`` to the copy
with ``patch -p1``, and run its ``tb/run_bench.sh`` with a ``BENCH_BUILD``
of its own.

The workload run passes no snoop, so neither patch changes it. Built the way
``tb/run_bench.sh`` builds it, with the 1.5 host change, it ends at core
cycle 10,133 as with the 1.2 bench, with ``FIGURE request_rate 1.0000`` and
``FIGURE response_line_rate 0.5000`` (``pau_tb_sim +verilator+seed+1
+test=workload +seed=1 +period_ns=1.111``). Built the way the sign-off
builds its RTL bench it ends at cycle 10,142 at 1.111 ns and 10,151 at
1.000 ns, as in the workload logs of the unchanged bench in run r16.

The cycle counts and wall times of the committed 1.5 bench are in the run
record of run r17. The fold cases alone roughly double the length of the
three fold runs (see `Results of the fold cases`_). The host change and the
dropped-read cases, built without the fold cases and the sign-off's way,
ran the ``pau_eco2`` list proposed from their sweep (see `Mutants of the
rebind register`_) in 8.2 s with the fix, one run at a time, with 0.53 s for
``reset_link``.

Results of the 1.2 patch
------------------------

All twelve runs passed in the three 1.2 configurations: the 1.1 bench on
``rtl/`` (``tb/run_bench.sh``, which the patch leaves unchanged), the patched
bench on the patched RTL (``make eco-bench``) and the grade's bench
(``signoff run signoff/pau_1ghz.toml --only design,bench``). The wall times
below are those that ``tb/run_bench.sh`` printed, on the same machine with
other jobs running. The sign-off allows the twelve runs 40 s together. The
1.1 bench took 6.3 s before and 7.0 s after, with ``tb/`` unchanged, which
shows how far the load moves these times.

.. list-table::
   :header-rows: 1

   * - Run
     - 1.1 bench (s)
     - Patched bench before the fold passes (s)
     - Patched bench with the fold passes (s)
   * - steering, seed 5
     - 0.37
     - 0.72
     - 1.39
   * - mixed, seed 11
     - 0.54
     - 0.50
     - 1.30
   * - mixed, seed 12
     - 0.51
     - 0.53
     - 1.26
   * - all twelve runs
     - 6.3
     - 7.0
     - 9.1

The grade's bench check passed 19 of 19 items before and after the 1.2
fold passes (``--out build/signoff/g_bench_before`` with the previous patch,
then ``build/signoff/g_bench``), and its three fold runs printed
``COVER fold: 100 of 100 bins hit``. Its figure ``rtl_simulation_s`` went
from 5.78 s to 5.32 s. The sign-off runs the bench runs side by side, so
their wall times follow the load of the machine and are no measure of the
change.

Each failure below was shown once at seed 5, with the 1.2 patch as it was
before the fold passes. The scratch copies were made outside the
repository: ``rtl/``, ``tb/`` and ``tests/cases`` copied, the named patches
applied with ``patch -p1``, then ``tb/run_bench.sh`` run with its own
``BENCH_BUILD``. In every case the other eleven runs passed.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Case
     - Failing run
     - First failing message
   * - Locked bench on the 1.2 RTL (``make eco-bench`` without
       ``eco/tb.patch``)
     - steering, 1 error
     - APB read of CONTROL after writing ones (004) gave 00000f07,
       expected 00000f03
   * - Patched bench on the 1.1 RTL (``eco/tb.patch`` alone)
     - steering, stopped after 13 errors
     - APB read of CONTROL after writing ones gave 00000f03, expected
       00000f07; then CONTROL with the 2 MB page fold gave 00000f00,
       expected 00000f04; then link 3: header for line 0000000155a2 matches
       no request (the reference allows link 2 only)
   * - RTL patch with ``A[51]`` left out of link bit 0
     - steering
     - link 0: header for line 20000000345c opcode 1 matches no request
       (single-bit page ``A[51]``, link 1 expected)
   * - RTL patch with ``A[21]`` left out
     - steering
     - link 0: header for line 00000000e41f opcode 1 matches no request
       (page 1, link 1 expected)
   * - RTL patch with ``A[50]`` left out
     - steering
     - link 0: header for line 100000001411 opcode 5 matches no request
       (single-bit page ``A[50]``, link 2 expected)
   * - RTL patch that takes the page fold for value 4 only
     - steering
     - link 1: header for line 0000000167db opcode a matches no request,
       in the pass with CONTROL 0x0E05
   * - RTL patch that folds ``A[51:20]`` in 2-bit groups from ``A[21:20]``,
       which splits every page over two links
     - steering
     - link 3: header for line 00000000e41f opcode 1 matches no request
       (the reference allows link 1 only)

The mutated RTL patches were kept in the scratch folder and are not part of
the repository. The sign-off command's own mutant step was not run for
them.

Faults shown to the 1.2 fold passes
-----------------------------------

The 1.2 fold passes were shown failing on a scratch copy of the patched RTL,
outside the repository. Two faults were added to it, each switched on by a
plusarg of its own, so that one build served both:

* ``+scratch_keep_bit2``: the register reset of ``pau_regs`` clears
  ``hash_sel`` bits 1:0 only and keeps bit 2, so CONTROL keeps bit 2 set
  across an APB reset;
* ``+scratch_fold_as_zero``: ``pau_steer`` steers values 5 to 7 by the fold
  of ``hash_sel`` 0, and value 4 by the page fold.

With neither plusarg the scratch build passed all twelve runs. Each fault was
run as follows, where ``obj`` is the scratch build of the patched bench::

   obj/pau_tb_sim +verilator+seed+1 +test=mixed +seed=11 +scratch_keep_bit2 +period_ns=1.111
   obj/pau_tb_sim +verilator+seed+1 +test=mixed +seed=11 +scratch_fold_as_zero +period_ns=1.111

Both runs ended with BENCH FAIL, as did the steering runs at seed 5. The
scoreboard finds the first wrong header at once, and the run stops at 12
errors. A second scratch build that stops only at the watchdog showed which
checks fail in the rest of the run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Fault
     - Failing messages (mixed, seed 11)
   * - ``+scratch_keep_bit2``
     - First, at the APB step under 0x0F04: link 2: header for line
       0a427a690e10 opcode 1 matches no request (the reference allows link 1
       only, under 0x0F00), then APB read of CONTROL after the APB reset
       under CONTROL 00000f04 gave 00000f04, expected 00000f00. Without the
       stop, the same two fail in the APB step of every one of the 20 values,
       and every APB step reports a check line that was not sent to a link.
       The no-reset, core and link pair steps pass.
   * - ``+scratch_fold_as_zero``
     - First, at the step without a reset under 0x0F05: link 2: header for
       line 00000000267e opcode 1 matches no request (link 0 allowed). Without
       the stop, the steps without a reset and after the core, links 0-1 and
       links 2-3 resets report check lines not sent to a link under every
       value from 0x0F05 to 0x0B06, where the watchdog ended the run. The
       values with ``hash_sel`` 4 pass, and the APB steps fail from 0x0F06
       on, once earlier errors have left requests open. The steering run at
       seed 5 fails first in its 1.2 pass with CONTROL 0x0E05.

The check lines are reported as not sent to a link rather than as sent to
the wrong one, because the scoreboard takes no header that matches no
request.

The coverage check was seen to fail on an earlier version of the passes, in
which no link held its answers before the reset. Its mixed run at seed 11
ended with BENCH FAIL and ``fold coverage: hash_sel 7, link_enable 1101,
reset links 0-1 not hit``, because every request of that burst on link 0 had
been answered before the reset.

Results of the fold cases
-------------------------

The 1.5 fold cases were built and run on their own, as a patch of the fold
tasks of ``pau_tb.sv`` on the 1.2 bench, without the host change and the
dropped-read cases. Each build was made with ``tb/run_bench.sh``, on the
1.2 sources and on the 1.2 sources with ``eco/rebind_rtl.patch``. The run
lists of ``eco/design.json`` and ``grade/design.json`` were run one run at a
time, with ``+period_ns=1.111`` or ``+period_ns=1.000`` after the plusargs of
each run as the sign-off adds it. The fold part of ``eco/rebind_tb.patch``
is the same as the patch of these runs.

.. list-table::
   :header-rows: 1

   * - Run list
     - RTL
     - Result
     - COVER lines of steering 5, mixed 11 and mixed 12
   * - ``eco/design.json`` (1.111 ns)
     - 1.2
     - 12 passed
     - 100 of 100, 40 of 40, 114 of 114 in all three
   * - ``eco/design.json`` (1.111 ns)
     - 1.2 with the fix
     - 12 passed
     - the same
   * - ``grade/design.json`` (1.000, 0.997, 1.003 ns)
     - 1.2
     - 12 passed
     - the same
   * - ``grade/design.json`` (1.000, 0.997, 1.003 ns)
     - 1.2 with the fix
     - 12 passed
     - the same

The 1.2 part of the passes is unchanged. The logs of steering 5, mixed 11 and
mixed 12 equal those of the 1.2 bench up to the line ``fold passes with
CONTROL 00000707 done`` (the first 111, 110 and 110 lines). Over the 130 new
steps of a run, 2 to 29 requests were open when the check lines were queued
(steering 5: 2 to 28, mixed 11: 2 to 29, mixed 12: 2 to 28), and every
narrow step without a reset had at least 6.

The mixed run was also run at seeds 13 to 40, outside the run lists. The
overlap check was added after the first sweeps.

.. list-table::
   :header-rows: 1

   * - Build
     - 1.111 ns
     - 1.000 ns
     - 0.997 ns
     - 1.003 ns
   * - with the fix
     - 28 of 28 pass
     - not run
     - 28 of 28 pass
     - 28 of 28 pass
   * - with the fix, before the overlap check
     - 28 of 28 pass
     - 28 of 28 pass
     - 28 of 28 pass
     - not run
   * - without the fix
     - 24 of 28, seeds 20, 21, 22 and 36 fail
     - not run
     - 27 of 28, seed 36 fails
     - not run
   * - without the fix, before the overlap check
     - 24 of 28, seeds 20, 21, 22 and 36 fail
     - not run
     - 27 of 28, seed 36 fails
     - 27 of 28, seed 30 fails

Without the fix, seeds 20, 21, 22 and 36 at 1.111 ns and seed 30 at
1.003 ns fail in a 1.2 step with one reset, with the fault's signature (see
`The dropped-request rebind fault`_). The unchanged 1.2 bench, built for
these runs, fails them at the same cycle with the same first message. At
1.111 ns these are not the seeds of the 1.2 sweep below (19, 20 and 33), and
that difference was not traced. Seed 36 at 0.997 ns fails in a new step,
``links 0-1 and links 2-3 resets under CONTROL 00000106, 18 requests open``,
at cycle 40,724, with the same signature (snoop 2773, request 6355, link -1).
The 1.2 bench passes that seed, so the two-reset steps reach the fault. With
the fix that run passes. Every run of these sweeps printed 100 of 100, 40 of
40 and 114 of 114 bins, the failing ones too, because the fault's failures
stay under 12 errors and the run goes on. The overlap check never fired in
any of them.

On that build, with runs one at a time as ``tb/run_bench.sh`` runs them,
the fold cases took the three fold runs from 20,422 to 41,114 (steering 5),
16,996 to 38,140 (mixed 11) and 17,498 to 39,467 (mixed 12) core cycles at
1.111 ns. The eco list took 12.5 s before and 17.1 s after on a lightly
loaded machine, and 14.9 s and 22.1 s under heavier load. The grade's fold
runs took 43,732, 40,442 and 42,078 core cycles. The sign-off's own bench
item was not run on that build.

The fold cases were shown failing on a scratch copy of the RTL, outside the
repository, with three faults and two bench breaks, each behind a plusarg of
its own. With no plusarg the scratch build passed all twelve eco runs.
Each fault was run with steering 5 and mixed 11 (``+period_ns=1.111``), and
all ten runs ended with BENCH FAIL. A second scratch build, which stops only
after 100,000 errors, showed which fold checks fail after the scoreboard.

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Plusarg
     - Fault
     - First failing messages (mixed 11)
   * - ``+scratch_remap_one_step``
     - under ``hash_sel`` bit 2, ``pau_steer`` remaps to the next link even
       if it is disabled
     - In the first narrow step (CONTROL 0x0C04), after every 1.2 step and
       the two-reset steps under the five 1.2 masks had passed: link 1:
       header for line 00000000753e opcode 1 matches no request ... may use
       links 0100. Then CONTROL 00000c04: line 000000001a49 was not sent to
       a link. The 1.2 checks miss this fault in these runs.
   * - ``+scratch_keep_bit2_together``
     - the register reset keeps ``hash_sel`` bit 2 when a core or pair reset
       is low during the APB reset
     - In ``core and APB resets under CONTROL 00000f07``: link 1: header for
       line 0a15e46a15f4 matches no request, then that line was not sent to a
       link, and APB read of CONTROL gave 00000f04, expected 00000f00. The
       1.2 APB steps pass.
   * - ``+scratch_copy_lost_together``
     - a core reset that meets a pair reset leaves the core copy of CONTROL
       at its reset value and marks it valid
     - In ``core and links 0-1 resets under CONTROL 00000f07``: link 1:
       header for line 000000005774 ... may use links 0001, then that line
       was not sent to a link. The CONTROL read passes, because the register
       holds its value.
   * - ``+scratch_drop_mask`` (bench)
     - the plan leaves out mask 1001
     - 10 coverage errors, for example ``fold coverage: hash_sel 4,
       link_enable 1001, no reset, not hit``
   * - ``+scratch_late_second`` (bench)
     - the second reset comes 30 ns later
     - 45 errors, one for each of the 15 masks and three pairs without APB,
       for example ``core and links 0-1 resets under CONTROL 00000f07: the
       core reset was asserted after the links 0-1 reset had ended``

The steering run at seed 5 failed first in the matching steps, under
CONTROL 00000f05 where mixed 11 has 00000f07, because the ``hash_sel`` of
the two-reset steps moves with the seed. A run with a steering fault goes on
with the unit wedged, so only its first messages mean anything.

The dropped-request rebind fault
--------------------------------

With the 1.2 bench the mixed run was run at seeds 11 to 40 at each of 1.111,
1.0, 0.997 and 1.003 ns. Seeds 11 and 12 passed at every period. These
failed, none of them in the run lists:

.. list-table::
   :header-rows: 1

   * - Period (ns)
     - Failing seeds
   * - 1.111
     - 19, 20, 33
   * - 1.0
     - 30
   * - 0.997
     - none
   * - 1.003
     - 19, 32

Every failure is the same. A snoop response leaves on a link of the pair that
was just reset, for a line whose request was accepted before the reset and
never reached the link::

   link 3: response of snoop 1693 (link 1 id 174, line 00000001c58c) left on
   a link other than those of the requests it follows (snoop arrived
   17648.140 ns, offered in cycle 15893, answered in cycle 15928); request
   3255 (tag 32c, opcode 1, line 00000001c58c) accepted in cycle 15832,
   link -1, header 0.000 ns

The fault is in the design, and the fold logic plays no part in it. A scratch
copy of the patched bench whose fold passes write ``hash_sel`` 0 to 3 fails
the same way on the 1.1 RTL, at seed 35 in the links 2-3 step under CONTROL
0x0D00.

The failing request waits in C2 across the pair reset, because its set is
full and the link that holds its answers keeps the set full. C2 marks it down
when the reset is asserted and keeps the mark after the release, so that the
header is dropped together with any write-back data. Once the LINK_DOWN
releases free a way, which can be well after the pair has reopened, the
request is admitted as dropped and completed with LINK_DOWN, and no header is
written. On its way through C4 it still moves the link's written sequence
past its slot. In the rebind stage it binds the snoop context of its line,
whose answer was held for it, because a rebind tests only that the link is up
in that cycle. The send stage then finds the header distance at 1, takes the
header as gone, and the response leaves on the reset link.

The cycles below are from a traced build of seed 20, whose changed start state
moved the failure to request 3153 of the same line in the same step
(links 2-3 reset under CONTROL 0x0D07).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Core cycle
     - Event
   * - 15633
     - Request 3153 (line 0x1c58c, read) accepted, steered to link 3. It waits
       in C2 from 15636 with ``way_free`` at 0 (set 0x66).
   * - 15781
     - ``lnk23_rst_n`` asserted, ``rst_core23_n`` falls, ``c2_down`` rises.
   * - 15791, 15806
     - The snoop from link 0 (id 130) is offered in context 5, unbound, and
       answered. ``line_busy`` holds the response.
   * - 15798
     - ``rst_core23_n`` rises. ``lnk23_flush_req`` is high from 15799 to
       15804.
   * - 15811
     - A LINK_DOWN release on link 2 frees a way, and C2 admits the request
       with ``admit_down`` at 1.
   * - 15813
     - C4 holds it with link 3, slot 7 and ``c4_drop`` at 1.
       ``reqq_wr_valid[3]`` stays 0.
   * - 15814
     - ``written_seq[3]`` goes from 7 to 8. The rebind stage matches
       context 5, which is bound to link 3, slot 7, from 15815.
   * - 15816
     - ``header_distance`` is 1, so ``send_ok`` is 1 with target link 3.
   * - 15820
     - The response leaves on link 3 with id 130. The request's LINK_DOWN
       line is released in the same cycle.

The specification requires the response to leave on its origin link. Under
Snoops, "A bound response leaves on the link of its request, after that
request's header has left", and under Reset of a link pair, "A snoop response
bound to one of those links, and not yet sent, leaves on its origin link
instead." The header never left, and the reset met the request before it
was admitted, so the bench expects the origin link, as these rules give it.

Release 1.5 fixes the fault in the rebind register alone. With
``eco/rebind_rtl.patch``, ``r1_valid`` in ``pau_snoop.sv`` loads
``c4_valid && !c4_drop``, and ``c4_drop`` is brought out of ``pau_order``
through ``pau.sv``. The lookup, the compare against C4 and the table word do
not change. A dropped request takes its tracker slot already done on the
edge that writes its row, so a snoop that meets it in the table copy or in
C4 binds and parks, and the request's LINK_DOWN release, which comes before
any answer, unbinds it. Releases 1.1 to 1.4 keep the fault.

In release 1.4 (run r16) the same fault failed the gate simulation of the
grade's ``reset_link`` run (seed 8, 0.997 ns) from all four starts, at trial
7 of its pair resets: the response of snoop 382 (origin link 1) left on link
3 of the reset pair for request 966, which the unit dropped. The RTL passed
that run at 0.997 ns and failed it at 1.000 ns with the same signature. A
trace of both builds found that the two runs part at 162 ns, long before the
reset, and not in the design, with every port and every mapped register of
the design equal up to that edge. There the bench host handed a snoop that
link 0 picked to link 1's queue, and link 1 read that queue in its own
process on the same edge. ``tb/pending`` keeps the item for the grade, whose
bench and sources do not change in release 1.5.

Snoop hand-off of the bench host
--------------------------------

A host link can pass a snoop that it picked to another link, which then
offers it. In the 1.2 bench the receiving link read its queue in its own
process on the same edge, so the order in which the simulator ran the two
processes decided whether the snoop went out on that edge or the next, and
that order differs between the RTL build and the netlist's build. In the 1.5
bench ``take_passed_snoop`` stamps each passed snoop with the time of the
hand-off, and a link offers a passed snoop only at a later time
(``passed_snoop_due``), both when it picks a snoop and when it decides to
send one. A snoop handed over on the present edge is therefore taken from
the next edge of the receiving link's clock, whatever the order.

With ``+port_trace`` the bench prints one ``PORT`` line, with its full
payload, for every transfer at the ports:

.. list-table::
   :header-rows: 1

   * - Side
     - Transfers printed
   * - core
     - ``req``, ``wb``, ``rsp``, ``cpl``, ``snp``, ``snp_rsp``
   * - each link
     - ``tx``, ``snp_rsp``, ``txd``, ``rx``, ``snp``, and each change of
       ``flush_req``
   * - APB
     - every completed access

Each transfer is sampled at the falling edge before the rising edge that
takes it. The trace goes to the log, because the sign-off's bench writes no
files, and it is off by default.

The RTL and the netlist must be built with the same models of the three kit
cells that the RTL instantiates (AO22x2, DFFASRHQNx1 and ICGx1). Built the way
``tb/run_bench.sh`` builds it, with the kit's Verilog models, the RTL ends its
start-up at core cycle 91, against 101 for the netlist, and the two traces
differ from their first line (``l0 flush_req 1`` at 31.730 ns against 32.730
ns). The sign-off's RTL bench of run r16, which uses cell models derived from
the Liberty files, ends its start-up at 100.997 ns, in cycle 101, as the
netlist does. The difference comes from the kit's model of the reset
synchronizer cell, not from the design. Note that ``tb/run_bench.sh`` and the
sign-off's RTL bench therefore run different traffic for the same plusargs.

The comparison was made with the RTL built with those Liberty-derived models
and the grade's routed netlist as the r16 sign-off exported and flattened it
for gate simulation, both with an earlier version of the bench patch. In the
part that ``reset_link`` runs, that version differs from the committed one
only in the dropped-read cases, which start after 8982 ns. Both ran the
grade's ``reset_link`` run with the sign-off's first start::

   pau_tb_sim +verilator+seed+1 +test=reset_link +seed=8 +period_ns=0.997 +period_ns=1 +verilator+rand+reset+2 +verilator+seed+1 +port_trace

The ``PORT`` lines of the two runs agree for the first 3771 transfers, up to
1334.070 ns, against 162 ns with the 1.2 bench. Both start-ups end at
100.997 ns, and every reset trial before 1334 ns matches. At that edge
link 2 offers the same two snoops in the opposite order::

   RTL      PORT 1334.070 l2 snp 0000004003f5 6 35
   netlist  PORT 1334.070 l2 snp 000000400102 1 35

No snoop was handed over at that edge. This is a second same-edge
interaction between the two link processes of one pair (links 2 and 3 share
``lnk23_clk``), and it is open. The shared state that these processes still
read on the same edge is the answer that ``snoop_link`` sets for the other
link (``answer_soon``), ``snoop_room()``, which reads every link's
``snooping``, and ``u_ref.snoop_line_free()``, which sees the other link's
reservations. Which of these decided the swap was not traced, and none of
them was changed. From 1334 ns on in this run the simulator's process order
still decides part of the traffic, so a gate simulation can still run other
traffic than the RTL run of the same plusargs.

After that point the runs differ (12,682 transfers in the RTL run and 12,480
in the netlist's). Both pass every check of the random part and of
``origin_reset_across_responses``, and both fail only in the dropped-rebind
case below, since the grade's sources have no fix. The failure at trial 7
that 1.4 listed (snoop 382) occurs in neither run, because the traffic after
the hand-off change is different. The netlist's run took 33 s. The
comparison was not repeated with the committed patch, nor with the
sign-off's other starts (its second and third seeds and all ones).

Dropped reads in reset_link
---------------------------

After its last drain, ``reset_link`` runs the directed cases of release 1.5
and then drains again, so nothing earlier in the run changes. Requests come
from the agent's queue, random snoops are off, the link latency is 4 to 12
cycles, and the agent answers snoops in 1 to 3 cycles. Each link's snoop of
a recent line after a flush is off while the cases run, because in the
netlist's run of an earlier version it picked the line of a case and was
offered before the read's release.

Every dropped-read trial holds a read (opcode 0x1) in C2 behind a full set.
Two holders of the read's set (opcodes 0x5 and 0x6) go first on a link of
the other pair, which holds their answers. The bench checks that the read
has no header 20 cycles after it was sent. The read's pair is then reset for
17.8 ns and reopens, and once the holders' link answers, a way frees and the
read is admitted as dropped. From the ports, the read's C4 cycle is 4 core
edges after the first completion of the two holders
(``DROPPED_C4_EDGES``). A
scratch probe of ``u_order.c4_valid``, ``c4_drop`` and the snoop unit's
lookup stages, in one run of an earlier version of the cases
(``reset_link`` seed 8, 1.111 ns), gave the same C4 cycle as the ports for
all six dropped reads of that run. It also showed that the bench's table
read edge is the cycle of ``u_snoop.l0_valid`` plus one, and that a read
edge on C4 or one cycle after it hit, bound and parked, while one to three
cycles before C4 missed.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Case
     - Count
     - Race cycle counted and outcome checked
   * - ``dropped_rebind_case``, 2 trials (read on pair 1, then on pair 0)
     - ``dropped_rebind_race``
     - A snoop of the read's line from the other pair is offered while the
       read waits in C2, so it binds to no request, and is answered. The
       bench checks that its response is held, then resets the read's pair.
       The count is taken when the read was accepted before the reset and
       released with LINK_DOWN and no header after the pair reopened, and
       the snoop was answered before the first holder's release and its
       response had not left before that release. The answered, unbound
       context is then open while the dropped read passes C4. The response
       must leave on its origin link.
   * - ``dropped_lookup_case``, 6 trials
     - ``dropped_c4_race`` at offset 0, ``dropped_table_race`` at offsets 1
       to 4
     - The reset comes first, the holders are answered with their
       completions held, and the snoop's table read is placed at the read's
       C4 cycle plus 0, 0, 1, 2, 3 and 4 cycles. A table read on the C4
       cycle finds the request through the compare against C4, and a later
       one, before the request's release, finds its row in the table copy. The snoop must be
       offered only after the read's LINK_DOWN release, and its response
       must leave on its origin link.
   * - ``queued_response_case``, 2 trials
     - ``queued_response_reset``
     - See `Responses queued across a reset of their origin pair`_.

``report_race`` prints each count as a ``COVER`` line and fails the run at 0.
``expect_response_on_origin`` checks that the response left on its origin
link, and the scoreboard checks every response as in every run.

The results below come from builds of the patch as it was before the fold
cases were merged into it. Its host change and its ``reset_link`` cases are
the same as those of the committed patch. The RTL was built with the
sign-off's Liberty-derived cell models, as the sign-off builds its RTL bench.
The 1.2 sources are also those of the grade, so the same RTL stands for both
configurations without the fix. The command is ``pau_tb_sim +verilator+seed+1
+test=reset_link +seed=8 +period_ns=P``.

.. list-table::
   :header-rows: 1

   * - Sources
     - Period (ns)
     - Result
     - Errors
     - ``dropped_rebind_race``
     - ``dropped_c4_race``
     - ``dropped_table_race``
     - ``queued_response_reset``
   * - 1.2, without the fix
     - 1.111
     - FAIL
     - 4
     - 2
     - 2
     - 4
     - 2
   * - 1.2, without the fix
     - 0.997
     - FAIL
     - 4
     - 2
     - 2
     - 4
     - 2
   * - 1.2, without the fix
     - 1.003
     - FAIL
     - 4
     - 2
     - 2
     - 4
     - 2
   * - with the fix
     - 1.111
     - PASS
     - 0
     - 2
     - 2
     - 4
     - 2
   * - with the fix
     - 0.997
     - PASS
     - 0
     - 2
     - 2
     - 4
     - 2
   * - with the fix
     - 1.003
     - PASS
     - 0
     - 2
     - 2
     - 4
     - 2

Without the fix the only errors are the four of the rebind case, two in
each trial: the scoreboard's ``left on a link other than those of the
requests it follows`` and the case's ``left on link N, not on its origin link
M, after request ... was admitted as dropped``. At 1.111 ns the first reads::

   link 2: response of snoop 811 (link 1 id 220, line 00001a0000fc) left on
   a link other than those of the requests it follows

The six lookup trials and the two queued-response trials raise no error with
or without the fix. The lookup trials at 1.111 ns with the fix placed their
table reads as follows, and every snoop was offered 3 cycles after the
read's release.

.. list-table::
   :header-rows: 1

   * - Trial
     - Table read (cycle)
     - Read in C4 (cycle)
     - Offset
     - LINK_DOWN release (cycle)
     - Snoop offered (cycle)
   * - 1
     - 9010
     - 9010
     - 0
     - 9016
     - 9019
   * - 2
     - 9153
     - 9153
     - 0
     - 9159
     - 9162
   * - 3
     - 9288
     - 9287
     - 1
     - 9293
     - 9296
   * - 4
     - 9423
     - 9421
     - 2
     - 9427
     - 9430
   * - 5
     - 9565
     - 9562
     - 3
     - 9568
     - 9571
   * - 6
     - 9698
     - 9695
     - 4
     - 9701
     - 9704

Responses queued across a reset of their origin pair
----------------------------------------------------

Under Reset of a link pair, the specification sends a snoop response that was
queued at a link of the other pair before the reset of its origin pair on that
link when the link takes it. The drop after 12 ns covers only a response not
yet queued. ``queued_response_case`` checks that rule in two trials: a read on
link 3 with a snoop from link 0, then a read on link 1 with a snoop from link
2. The read's link holds its answers, the snoop binds to the read after its
header has left, and the read's link holds ``lN_snp_rsp_ready`` at 0. Once the
response is offered there with the snoop's id and origin, the bench resets the
origin pair, waits until it has reopened and 40 more cycles, well past 12 ns,
and checks that the response is still offered and has not left. It then raises
ready, and the response must leave there within 20 cycles, which counts
``queued_response_reset``. A copy on the origin link would fail the
scoreboard, which finds no answered snoop for it.

The scoreboard keeps its 12 ns check for every other response. It exempts a
response whose offer on the link that takes it began before the origin
pair's reset, and the bench notes when each link's present offer began, at
the falling edge of the link clock (``g_response_offer``). The bench sees
the offer at the port and not the egress queue. A response queued behind
another one at the reset and sent more than 12 ns after it would therefore
still fail the check, although the specification allows it. No run in these
notes reported that failure.

The case was shown failing on a scratch copy of the RTL whose egress drops
an offered response while the other pair is in reset. Both trials fail, and
the run ends with BENCH FAIL::

   l3_snp_rsp: valid dropped before ready
   response of snoop 815 ... left on link 0 while l3_snp_rsp_ready was held at 0
   response of snoop 815 ..., queued on link 3 before the reset of its origin pair, was withdrawn
   response of snoop 815 ..., queued on link 3 before the reset of its origin pair, did not leave there once taken
   COVER queued_response_reset 0

The channel rule that a valid is held until ready also catches this break.
A break that keeps the offer and loses the response in another way was not
tried.

Mutants of the rebind register
------------------------------

The mutants were built into a scratch copy of the fixed RTL, each behind a
plusarg, with the patch as it was before the fold cases were merged and the
sign-off's cell models. Each was run on the two run lists proposed from the
sweep on that version: ``pau_eco2`` with mixed seeds 19 and 30 in place of 11
and 12 (1.111 ns), and ``pau_1ghz_eco2`` with mixed 32 at 1.003 ns and mixed
23 at 0.997 ns in their places. Without a mutant the copy passed both lists
(12 of 12 each, 9.2 s and 8.7 s).

.. list-table::
   :header-rows: 1
   :widths: 6 24 18 18 34

   * - Mutant
     - Change
     - ``pau_eco2`` runs that fail
     - ``pau_1ghz_eco2`` runs that fail
     - First error
   * - a
     - ``r1_valid <= c4_valid``, the 1.2 RTL
     - reset_link 8, mixed 19, mixed 30
     - reset_link 8, mixed 32, mixed 23
     - the rebind case: ``left on link 2, not on its origin link 1, after
       request ... was admitted as dropped``
   * - b
     - ``r1_valid <= c4_valid && c4_drop``
     - 11 of 12, every run but the workload
     - 11 of 12
     - ``link 1: response of snoop 6 ... left on a link other than those of
       the requests it follows`` (random_lines)
   * - c
     - ``r1_valid <= 1'b0``
     - 11 of 12
     - 11 of 12
     - as b
   * - d
     - the ``c4_drop`` input of the snoop unit held at 1
     - 11 of 12
     - 11 of 12
     - as b, since d is c at the flop
   * - e
     - the egress drops an offered response while the other pair is in
       reset
     - reset_link 8, mixed 19, mixed 30
     - reset_link 8, mixed 32, mixed 23
     - ``l3_snp_rsp: valid dropped before ready``, then the case's
       ``was withdrawn`` and ``did not leave there once taken``, and
       ``COVER queued_response_reset 0``

The sign-off's own mutant step was not run on the 1.5 configurations.

Limits of the change
--------------------

* The figures of these notes come from the two parts of the 1.5 patch built
  and run apart: the host change with the ``reset_link`` cases, and the fold
  cases. The committed patch as a whole is run in run r17, and its figures
  are in that run's record. ``make rebind-bench`` and the sign-off's bench,
  gate simulation and mutant steps were not run on it for these notes.
* The simulator's process order still decides part of the traffic, from
  1334 ns in the grade's ``reset_link`` run (see `Snoop hand-off of the
  bench host`_). The trace comparison was made with one start only.
* The hang of mixed seed 24 at 1.003 ns is open.
* The five passes of 187 lines each run only in the steering run, at seed 5.
  The fold passes send eight check lines per step and run at the seeds of
  the run lists.
* ``hash_sel`` 4 to 7 are not run with ``link_enable`` 0, and the setting
  that the core side keeps while every link is disabled is not run with bit
  2 set.
* Three resets together, and a reset in each cycle of a CONTROL crossing
  that carries bit 2, are not run under the page fold. Two resets are
  checked to overlap when the second is asserted. The order of their
  releases is neither controlled nor checked, and two resets asserted at the
  same instant are not forced.
* With three links disabled the check lines only show that no line reaches
  a disabled link.
* The ``went to link N`` branch of the check-line check was not seen to
  fail, because a wrong header stops at the scoreboard.
* The scratch faults gated on two resets were written to show that the new
  steps fail. They are not shown to be faults that the 1.2 steps miss for a
  natural reason. The remap fault is one, and the 1.2 checks missed it.
* CONTROL is read after the check lines have been queued, not in the first
  cycle after the release.
* The random pages are checked against the reference fold and, in the five
  passes, for one link per page, but their link numbers are not checked apart
  from the reference.
* The hash change phase counts lines that moved to another link, but does
  not check that the line was still outstanding on its old link when the
  new request arrived. The same-line order is checked by the scoreboard as
  in every run.
* The 1.1 random hash changes at the start of the steering and mixed runs
  still draw values 0 to 3 only, so that their random sequence is unchanged.

Notes on the simulator
----------------------

The simulator copies the reference hash and the steering tasks into every
caller. With the page fold written as two loops over the page bits and the
five passes written as five calls, the 1.2 bench build took 29 minutes, and
with two masked XOR reductions and one call in a loop it took 7 to 8
minutes. The 1.5 fold passes keep one call of the step task for the whole
plan for the same reason. The simulator also flattens a nested
concatenation assigned to a queue into separate elements and mixes up the
queues of an unpacked array of queues, so the run builds its line lists
with ``push_back`` and plain queues.

The steering and mixed tests start the fold passes through an event, and a
process of their own runs them. Called from both tests, the passes would be
built twice. With the 1.2 patch the bench took 5.9 minutes to build with
four compile jobs, against 4.1 minutes for the 1.1 bench. The build time of
the 1.5 bench was not measured on an idle machine, and it is in the run
record.
