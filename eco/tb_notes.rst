Release 1.2 testbench change
============================

Release 1.2 widens ``hash_sel`` to CONTROL bits 2:0. Values 0 to 3 keep
their folds, and value 4 selects the 2 MB page fold of the page number
``A[51:21]``: link bit 0 is the XOR of ``A[21]``, ``A[23]`` up to ``A[51]``
and link bit 1 the XOR of ``A[22]``, ``A[24]`` up to ``A[50]``. Values 5 to 7
are reserved and steer as 4. Because ``tb/`` stays at release 1.1, the
testbench change is a patch, ``eco/tb.patch``, that ``make eco-sources``
applies to the copy in ``build/eco/src`` after ``eco/rtl.patch``.

What the patch changes
----------------------

The reference hash in ``pau_tb_pkg.sv`` takes the three bits of
``hash_sel``, and the copy of CONTROL that the scoreboard steers by keeps
bit 2. The register check at the start of the steering run now expects
0x0F07 after writing ones. The steering run and both mixed runs gain the
fold passes described below. Every other run is unchanged and keeps its
meaning, since none of them writes bit 2.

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
link than the previous request for the same line (28 at seed 5, and 36
before the fold passes moved the random sequence).

Fold passes
-----------

The steering run, between its five passes and its last phase, and both
mixed runs, after their eight steps, run the fold passes. They take every
``hash_sel`` value from 4 to 7 under five masks, every link enabled (0xF)
and each link disabled alone (0xE, 0xD, 0xB, 0x7). For each of these 20
CONTROL values the passes write CONTROL, read it back, wait 30 core cycles
and take five steps: one without a reset, then one with a reset of each
domain in the order core, links 0-1, links 2-3 and APB.

Every step sends eight check lines whose links the headers alone must show.
Under the page fold these are lines of pages 0 to 3 and of pages with one
random bit set (two even and two odd bits), each at a random page offset.
After the APB reset they are lines of random pages, whose links come from
the 1.1 reference hash 0 with every link enabled. Each line is drawn again
until the other likely setting would send it to another link. That setting
is ``hash_sel`` 0 under the same mask for the page fold, and the CONTROL
value held before the reset for the APB reset. A unit that steers by that
setting after the release therefore moves every check line.

A reset step first sends 16 requests, to pages 0 to 3 and to 12 random pages.
The lowest enabled link that the reset clears holds its answers from the
start of this burst until the release, while the other links answer as usual.
For the core and APB resets every link counts. The step waits until the
burst has been accepted and two requests are open on those links,
for 150 cycles at most, and then queues the check lines behind a hold of the
agent. It asserts the reset at a random phase of its clock, for 17.8 ns plus
0 to 4 ns (core and link pairs) or 40 ns plus 0 to 19 ns (APB). The check
lines go out once both pairs are open. After the APB reset they also wait
until its steering window has closed, 24 + 19 core cycles after
``apb_pready`` rises. CONTROL is read while they go out, and the link of
each check line is checked once its header has left. The scoreboard checks every request
against the reference, as in every run.

The step expects CONTROL after each reset as the specification gives it:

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

At the end of the fold passes each run prints a table of passes per bin and
the line ``COVER fold: 100 of 100 bins hit``. A bin is the ``hash_sel``
value and the mask held when the step starts, by reset domain, where
``none`` is the step without a reset. A reset step counts only if at least
one request was headed on a link that the reset clears (any link for the
core and APB resets) and not yet answered when the reset task started, with
one such link holding its answers. The run fails with
one error for each bin that was not hit. In the three fold runs of both
1.2 configurations every reset step found 2 to 25 such requests.

The specification allows all 100 bins of the cross. Every mask in it
enables a link, so requests are accepted and steered before and after
each reset, and every reset may be asserted alone, in any phase, with traffic
going on. These bins are left out:

* ``hash_sel`` 0 to 3, the 1.1 values, which the 1.1 reset runs hold
  across their resets (0x0602 and 0x0903 in ``reset_core``, 0x0B01 and
  0x0700 to 0x0702 in ``reset_apb``, 0x0C02 and 0x0301 in
  ``reset_minimum``).
* ``link_enable`` 0. With no link enabled the specification holds
  ``req_ready`` at 0, so no request is steered under it before or after a
  core or pair reset. The steering run covers it with ``hash_sel`` 1.
* Masks with two or three links disabled. The specification allows them
  and remaps the same way for every value, but the fold passes do not run
  them. The random CONTROL writes of the steering and mixed runs use them
  with values 0 to 3.

The cross counts the value held at the reset. After the APB reset every bin
reads 0x0F00, as the specification requires, so a cross on the value after
the release would have a single APB bin.

Seeds
-----

The fold passes run at three seeds in each configuration. The run lists of
``eco/design.json`` and ``grade/design.json`` are unchanged, because the
patch adds the passes to the mixed test, and the bench keeps its twelve runs.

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

You run the twelve bench runs on the patched RTL with ``make eco-bench``.
To repeat the steering run alone after a build, use::

   build/eco/tb/obj/pau_tb_sim +verilator+seed+1 +test=steering +seed=5 +period_ns=1.111

The patch takes the steering run from 5,059 to 20,247 core cycles at seed 5
(10,220 before the fold passes), and each mixed run from 6,805 to 17,022
(seed 11) and 17,433 (seed 12) core cycles. The log of the workload run is
the same line for line as with the 1.1 bench, with the same FIGURE lines and
the same end at cycle 10,133.

Results
-------

All twelve runs pass in the three configurations: the 1.1 bench on
``rtl/`` (``tb/run_bench.sh``, which the patch leaves unchanged), the patched
bench on the patched RTL (``make eco-bench``) and the grade's bench
(``signoff run signoff/pau_1ghz.toml --only design,bench``). The wall times
below are those that ``tb/run_bench.sh`` prints, on the same machine with
other jobs running. The sign-off allows the twelve runs 40 s together. The
1.1 bench took 6.3 s before and 7.0 s after, with ``tb/`` unchanged, which
shows how far the load moves these times.

.. list-table::
   :header-rows: 1

   * - Run
     - 1.1 bench (s)
     - Patched bench before (s)
     - Patched bench after (s)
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

The grade's bench check passed 19 of 19 items before and after the change
(``--out build/signoff/g_bench_before`` with the previous patch, then
``build/signoff/g_bench``), and its three fold runs print
``COVER fold: 100 of 100 bins hit``. Its figure ``rtl_simulation_s`` went
from 5.78 s to 5.32 s. The sign-off runs the bench runs side by side, so
their wall times follow the load of the machine (the unchanged conflicts run
took 0.97 s before and 0.49 s after) and are no measure of the change. The
steering and mixed runs took 0.71, 0.34 and 0.44 s before and 0.87, 0.83
and 0.76 s after there.

Each failure below was shown once at seed 5, with the patch as it was
before the fold passes. The scratch copies were made
outside the repository: ``rtl/``, ``tb/`` and ``tests/cases`` copied, the
named patches applied with ``patch -p1``, then ``tb/run_bench.sh`` run with
its own ``BENCH_BUILD``. In every case the other eleven runs passed.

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
the repository. The sign-off command's own mutant step was not run here.

Faults shown to the fold passes
-------------------------------

The fold passes were shown failing on a scratch copy of the patched RTL,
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

Both runs end with BENCH FAIL, as do the steering runs at seed 5. The
scoreboard finds the first wrong header at once, and the run stops at 12
errors. A second scratch build that stops only at the watchdog shows which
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

Finding at other seeds
----------------------

The mixed run was run at seeds 11 to 40 at each of 1.111, 1.0, 0.997 and
1.003 ns. Seeds 11 and 12 pass at every period. These fail, none of them in
the run lists:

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

A fix would carry the drop flag of C4 into the rebind stage and into a spare
bit of the table row, and bind a context only to a request that was not
dropped. A scratch copy of the patched RTL with that change passed the mixed
run at seeds 11 to 40 at all four periods, and the twelve runs. The same
change on the 1.1 RTL removed the failure of the scratch bench above at
seed 35. Because ``rtl/`` is locked, the fault stays open.

The same fault fails a run in the sign-off. With the bench host that keeps
the host snoop rules, the grade's ``reset_link`` run (seed 8, 0.997 ns) fails
in the gate simulation of the grade's routed netlist from all four starts,
at trial 7 of its pair resets: the response of snoop 382 (origin link 1)
leaves on link 3 of the reset pair for request 966, which the unit dropped.
The RTL passes that run at 0.997 ns and fails it at 1.000 ns with the same
signature. A trace of both builds found that the two runs part at 162 ns,
long before the reset, and not in the design: every port and every mapped
register of the design agree up to that edge. There the bench host hands a
snoop that link 0 picked to link 1's queue, and link 1 reads that queue in
its own process on the same edge, so whether the snoop is offered on that
edge or the next depends on the order in which the simulator runs the two
processes, which differs between the two builds. The traffic then differs,
and the netlist's run reaches the fault. The hand-off is a fault of the
bench, and deferring it to the next edge would remove it. It stays in this
release, so a gate simulation can run other traffic than the RTL run of the
same plusargs. ``tb/pending`` lists the item.

Limits of the change
--------------------

* The five passes of 187 lines each run only in the steering run, at seed 5.
  The fold passes send eight check lines per step and run at seeds 5, 11
  and 12.
* ``hash_sel`` 4 to 7 are not run with ``link_enable`` 0 or with two or three
  links disabled (see `Coverage`_).
* The resets of the fold passes are applied one at a time, at their minimum
  length plus up to 4 ns (19 ns for APB). Resets together, and a reset in each
  cycle of a CONTROL crossing that carries bit 2, are not run under the page
  fold. The register reset back to 0 from a value with bit 2 set is run, in
  every APB step.
* CONTROL is read after the check lines have been queued, not in the first
  cycle after the release.
* The setting that the core side keeps while every link is disabled is not
  run with bit 2 set.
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
five passes written as five calls, the bench build took 29 minutes. With two
masked XOR reductions and one call in a loop it takes 7 to 8 minutes, against
about 5 minutes for the 1.1 bench. The simulator also flattens a nested
concatenation assigned to a queue into separate elements and mixes up the
queues of an unpacked array of queues, so the run builds its line lists
with ``push_back`` and plain queues.

The steering and mixed tests start the fold passes through an event, and a
process of their own runs them. Called from both tests, the passes would be
built twice. The patched bench took 5.9 minutes to build with the passes,
against 5.3 minutes before them and 4.1 minutes for the 1.1 bench, with four
compile jobs.
