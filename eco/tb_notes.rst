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
0x0F07 after writing ones. Every other run is unchanged and keeps its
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

A last phase sends 300 requests, one every two core cycles, over a pool of
256 lines at random page numbers with 1% snoops, and changes CONTROL from
0x0F04 to 0x0F00 after 150 cycles and back to 0x0F04 200 cycles later. The
run prints how many of these requests went to another link than the
previous request for the same line (36 at seed 5).

Running it
----------

You run the twelve bench runs on the patched RTL with ``make eco-bench``.
To repeat the steering run alone after a build, use::

   build/eco/tb/obj/pau_tb_sim +verilator+seed+1 +test=steering +seed=5 +period_ns=1.111

The steering run goes from 5,059 to 10,220 core cycles (11.35 us of
simulated time). Its wall time went from 0.39 s to 0.82 s in the runs
below, against the 40 s that sign-off allows a run.

Results
-------

``make eco-bench`` with the patch gives 12 passed, 0 failed.

Each failure below was shown once at seed 5. The scratch copies were made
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

Limits of the change
--------------------

* Only seed 5 at the nominal clock period was run with the new cases.
* Values 5 to 7 are run only with one link disabled, and value 4 is the
  only one run with every link enabled.
* No reset meets a CONTROL value with bit 2 set. The reset runs, the
  register reset back to 0 from 4, a reset in each cycle of a crossing that
  carries bit 2, and the kept setting while every link is disabled were not
  extended, so these rely on the crossing being unchanged apart from its
  width.
* The random pages are checked against the reference fold and for one link
  per page, but their link numbers are not checked apart from the reference.
* The hash change phase counts lines that moved to another link, but does
  not check that the line was still outstanding on its old link when the
  new request arrived. The same-line order is checked by the scoreboard as
  in every run.
* The 1.1 random hash changes at the start of the steering run still draw
  values 0 to 3 only, so that their random sequence is unchanged.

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
