Design review
=============

The plan in ``plan.rst`` was reviewed twice by readers who had only the
requirements and the plan, and who worked concrete cases through it. The
first review gave the twelve findings in the first table, and the second
review the six cases in the second table. The plan was fixed before the RTL
was written. The protocol models in ``model/`` then found the rules in the
third table, which are part of the plan too.

A model run named below passes when the rule is in, and its fault run, with
the rule removed, finds the failing case. ``make -C model`` runs the first and
``make -C model faults`` the second. Bench runs are the testbench runs of
``tests/cases/bench_runs.txt``. Bench results are those of the twelve runs
at commit 0805c9c and of the sign-off's bench check in run r04, where all
runs pass. The replays of the model races and the host checks named in the
cover column are part of the bench from release 1.4 (run r16).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - A write-back of line L enters the pipeline just before a snoop of L
       is looked up. The snoop misses, the agent answers I, and the answer
       leaves before the write-back's header, so the host reads stale memory.
     - serious
     - Every admitted request of the line rebinds an open context, and an
       unbound answer waits while a request of its line is accepted but not
       admitted.
     - models ``messages``, ``fault_hold_unbound``, ``fault_rebind``; bench
       ``snoops`` replays the order and counts the race
       (``unadmitted_lookup_race``)
   * - 2
     - Two lines of one empty set accepted on consecutive edges both see
       both ways free and both take way 0, so the first line loses its entry.
     - serious
     - The request in C3 counts as holding its set and way, for the free-way
       choice and the full-set test.
     - models ``pipeline``, ``pfault_c3_occupies``; bench ``conflicts``
       replays the order and counts the race (``c3_way_race``)
   * - 3
     - At 50% reads the workload fills ``rsp_*`` to exactly 100%, so one idle
       beat fails the line-rate limit.
     - serious
     - Two workload phases, 40% reads for the request rate and read-heavy
       with full ROBs for the line rate. The response path offers a beat in
       every cycle while a complete line waits. A wider ``rsp_data`` was not
       taken, because the stated rate is one line in two cycles.
     - bench ``workload`` passes: request_rate 1.0000,
       response_line_rate 0.5000
   * - 4
     - A snoop response queued behind request headers in one FIFO waits for
       host credits that the host returns only after that snoop completes.
     - serious
     - A snoop-response FIFO and port for each link. A bound response
       leaves once its request's header has left.
     - models ``messages``, ``fault_shared_egress``; bench ``backpressure``
       passes
   * - 5
     - With 32 outstanding requests a 5-bit slot cannot tell a header that
       has left from one that has not, so a response waits forever or passes
       a stalled header.
     - moderate
     - The OLT row holds the 6-bit sequence number, compared with a 6-bit
       count of headers that have left.
     - model ``messages`` (same compare on 2 bits); bench ``snoops`` passes
   * - 6
     - A reset asserts mid-cycle with a ready output at 1, and the agent
       completes a transfer on the next edge that the unit then forgets.
     - serious
     - Every valid and ready output is its register ANDed with the domain's
       asynchronously asserted reset.
     - bench ``reset_core``, ``reset_link``, ``reset_apb``,
       ``reset_minimum`` passes
   * - 7
     - A core reset alone clears the core copy of CONTROL, so requests go to
       disabled links or ``req_ready`` stays low.
     - serious
     - The core side asks for CONTROL again after its reset and keeps
       ``req_ready`` low until it arrives.
     - bench ``reset_core`` passes
   * - 8
     - A link pair's reset completes a write-back with LINK_DOWN while its
       data are still due, and the data then land in the next write-back.
     - serious
     - The agent sends the data of every accepted write-back. A core-side
       queue keeps each one's link, and data for a reset link are taken and
       dropped.
     - bench ``reset_link`` passes
   * - 9
     - A snoop response queued for a link is lost in that link's reset, or
       the response of a snoop whose origin link was reset leaves on a live
       link.
     - serious
     - A context lives until its response has left. A reset of the bound
       link sends it on the origin link, and a reset of the origin link drops
       it.
     - bench ``reset_link`` passes
   * - 10
     - With the set taken from bits 12:6 alone, three streams at 2 MB-aligned
       bases share every set, and the third holds C2 for a whole lifetime.
     - serious
     - The set index folds bits 51:13 into bits 12:6. Random traffic is
       measured and reported, not held to one a cycle. An overflow table was
       not added, because the table size is fixed.
     - bench ``workload`` and ``random_lines`` pass (random_request_rate 0.59, reported)
   * - 11
     - The one-cycle path from the table read to the hold was budgeted at
       570 ps, but SS figures give about 980 of 1111 ps.
     - moderate
     - Budget re-derived at SS, stage registers behind clock gates, LVT and
       SLVT allowed on the path, nothing else in that cycle.
     - run r04: the worst path from a table read, through the tag compare
       and the hold, to the intake's read pointer has +106.7 ps of slack at
       SS with 5% derates (the macro's 239.8 ps clock-to-output without its
       further 5%), and sign-off setup passes on every path
   * - 12
     - ``scan_clk`` entering on the north adds 100 to 125 ps to the core
       tree in shift, and the trees then differ by about 320 ps.
     - moderate
     - ``scan_clk`` enters on the south beside ``core_clk``.
     - run r04, ``make check-clocks``: in shift at SS the trees reached
       304 to 343 ps (core), 327 to 328 (pclk), 342 to 368 (lnk23) and 416
       to 434 ps (lnk01), a 129 ps spread against the 80 ps target; the
       clock tree stage now balances the ``scan_clk`` feed to the muxes
       (``flow/scan_clock.tcl``), and on run r06 the shift skew is 39.8 ps
       and the insertion 332.1 ps at SS (35.1 and 33.1 ps of skew at TT and
       FF), which meets both targets

The first review also corrected the east ROB column to 134.4 um, so the WB
column (112 um) is the one placed under the keep-out.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - A link returns a read's response and then snoops the same line, and
       the snoop reaches the agent before the response, so the agent answers
       I and then installs the line while the host believes it gone.
     - serious
     - A snoop carries the link's count of response notices and is looked up
       only after the core side has taken that many. A snoop that hits a
       request whose response is in the ROB waits in its context until the
       release.
     - models ``messages``, ``fault_rsp_count``, ``fault_park``; bench
       ``snoops`` passes
   * - 2
     - An answer bound to a write-back that the host holds also waits for a
       later read of the line, which waits behind the write-back in C2, and
       nothing moves.
     - serious
     - The wait for unadmitted requests applies only while the context is
       unbound.
     - models ``messages``, ``fault_hold_bound``; bench ``snoops`` passes
   * - 3
     - A core reset alone clears the trackers, while the link controllers
       keep their transactions. New requests take slots 0 to 7 again, and an
       old response for slot 3 then completes a new request with another
       line's data.
     - serious
     - A flush handshake (``lnkXX_flush_req``, ``lnkXX_flush_ack``) after
       every reset of a pair's link side, core reset included. The pair
       opens, and ``req_ready`` rises, only after the link controllers
       acknowledge that they dropped every older transaction.
     - bench ``reset_core`` and ``reset_link`` pass; not modelled
   * - 4
     - Folding the upper address bits in 7-bit groups puts bits 21 and 22 on
       set bits 1 and 2, so line i of stream s at adjacent 2 MB bases uses
       set i XOR 2s. Four such streams put four lines into one set, the
       third waits for a release, and the rate falls to about a quarter.
     - serious
     - Bits 21 and 22 are folded onto set bits 6 and 5, so the four streams
       fall into four different quarters of the sets, and the workload uses
       adjacent 2 MB bases.
     - bench ``workload`` passes (request_rate 1.0000)
   * - 5
     - With 16 contexts, held answers could take every context while the
       snoop that would free them waits for one.
     - serious
     - 32 contexts, more than the accepted requests whose headers have not
       left (30 at depth 6). The models amend the bound (third table).
     - models ``messages``, ``fault_one_context``, ``contexts_limit``
   * - 6
     - Snoop ids are unique only on their origin link, so a response
       redirected to another link cannot be matched by its host.
     - serious
     - ``lN_snp_rsp_origin`` carries the origin link with the id.
     - bench ``snoops`` passes

Found by the protocol models
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - M1
     - A snoop parked behind a read answered M is offered after the release.
       The agent writes the line back and answers, and an answer still bound
       to the released read leaves before the write-back.
     - serious
     - The binding ends when the bound request is released before the
       agent's answer, and the context is unbound again. A release at or
       after the answer keeps the binding, and the answer leaves at once on
       the bound link.
     - models ``messages``, ``answers``, ``answers2``, ``fault_unbind``,
       ``fault_keep_answered``; bench ``snoops`` replays the order and counts
       the race (``unbind_answer_race``)
   * - M2
     - A lookup hits a request released on the same edge, and the context is
       bound and parked on a request that no longer exists.
     - serious
     - A hit on a request released in the lookup cycle counts as a miss.
     - models ``pipeline``, ``pfault_same_cycle``; bench ``conflicts``
       replays the order and counts the race (``release_lookup_race``)
   * - M3
     - The row that C4 wrote on the read edge reads undefined and can match
       another line, binding a snoop to the wrong request.
     - serious
     - The table compare of the way that C4 wrote is masked, for snoops and
       for requests, and the C4 compare stands in for it.
     - models ``pipeline``, ``pfault_mask``; bench ``conflicts`` replays the
       order and counts the race (``written_row_race``)
   * - M4
     - A rebind taken at admission misses a context that opens on the same
       edge, while the lookup did not see the request in C2.
     - serious
     - Rebind on the OLT write at the end of C3, which carries the link and
       sequence number.
     - models ``pipeline``, ``pfault_rebind_admit``; bench ``conflicts``
       replays the order and counts the race (``admit_lookup_race``)
   * - M5
     - A host answers a read on one link and snoops the line on another. The
       snoop overtakes the response, the agent answers I, and then installs
       the line: two owners.
     - serious
     - A rule for the host: after answering a request for a line on a
       link, snoop that line only on that link until the next request for
       it arrives. No unit-side fix exists that does not deadlock
       against a host that holds requests.
     - models ``messages``, ``fault_host_link``; the bench host checks the
       rule in every run
   * - M6
     - The 32 contexts can all sit at the agent with snoops of modified
       lines, whose write-backs wait for ``req_ready``, which waits for a
       request that the host holds for a 33rd snoop that has no context.
     - serious
     - A rule for the host: at most 32 snoops outstanding at the unit, and
       a request held only for a snoop already sent.
     - models ``contexts_limit``, ``fault_one_context`` at the small size,
       ``fault_one_context2`` with two host snoops; the bench host checks
       both parts in every run, and ``backpressure`` holds 32 snoops of
       modified lines

Closure at hand-off
-------------------

The items below were raised once the first full pass was signed off (run
r07). Run r08 is the clean-checkout sign-off of the result.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Item
     - Cover
     - Result
   * - Frozen outline
     - ``frozen_core`` in ``flow/config.tcl``; the floorplan check's rule
       ``outline_frozen``, which the bad floorplan case breaks; the locked
       goal on ``die_area_um2``
     - die 184.842 x 154.44 um in r08, goal met; the check fails on a die
       half a site or half a row off
   * - Setup margin lost between r04 and r07
     - path tables of the sign-off's SS parasitics (``scripts/path_table.tcl``
       and ``path_table.py``), ``runs/r08_release.rst``
     - the 41 ps went into the cells of a 31-cell arbiter path, 20 of them a
       chain of OR gates; the round-robin mask is now a wide OR (proved equal
       by ``scripts/round_robin_equiv.sh``), and that endpoint has +93.0 ps
       in r08 against +20.4 in r07
   * - Shift-mode setup and hold at SS, TT and FF
     - the sign-off's slack check, both modes, three corners
     - met in r08; figures in the README and the run record
   * - Hold buffers by scene and class
     - ``scripts/hold_buffers.tcl`` and ``hold_buffers.py`` on the sign-off's
       parasitics
     - the hold repair kept about 30 ps beyond its margin at most ends; it
       now pads only ends that miss it, and the count fell from 7,219
       (5.09%) to 4,113 (2.95%)
   * - DRC statement
     - the sign-off's drc check
     - the README names the 16 rules whose markers the check does not judge,
       with their counts
   * - ECO stage
     - ``flow/eco.tcl``, ``make eco``, run in every ``make signoff``
     - no edit on the r08 layout; with the hold margin raised to 12 ps it
       added 64 buffers and resized 3, and rerouted 133 nets with no
       violation
   * - Snoop dispatch wait
     - ``interface.rst`` (Snoops), bench check in the ``snoops`` run
     - at most 31 other snoops pass a ready context; the check fails on the
       one mutant that survived in r07, and all 30 mutants are now caught
   * - Write-back data offer
     - ``interface.rst`` (Write-back data flits), bench ``g_data_offer``
     - derived bound 10 link clock edges; every bench run reaches it and a
       bench set to 9 fails
   * - Snoop binding kept after the answer
     - models ``answers``, ``fault_keep_answered``, ``fault_host_grant``
     - covered by the message model; the host rule it needs is stated in
       ``interface.rst``
   * - Clock slew at the register-file leaves
     - the sign-off's clock check at TT
     - a run before r08 failed the 60 ps limit at 15 pins (71.8 ps); each
       macro clock pin now has a buffer of its own beside its leaf buffer

Review of release 1.1
---------------------

Release 1.1 puts the idle register banks behind clock gates and derives the
outline again (see the plan's section on register bank clock gates). One
reader, given the requirements and the whole plan, worked cases through the
change. No functional fault was found in replacing a hold mux by a gate on
the same load condition. The table gives each finding with its cover, and
the result in the runs named there.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 27 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 13
     - An ICGx1 reaches the 60 ps clock slew limit at about 12 flops, so a
       gate kept at x1 needs a buffer beneath it for nearly every bank. That
       adds 30 to 44 ps at SS, which takes the shift tree from 326.0 to
       about 366 ps against 350, or the skew past 80 ps if left unbalanced.
     - serious
     - Every gate is a leaf driver. The clock tree stage copies each gate
       per group of at most 12 of its registers and sizes every copy, so no
       buffer stands between a gate and its flops. The core_clk insertion
       budget in func is 336 ps at SS, and the trial was placed and clocked
       before the freeze.
     - ``make check-clocks`` on the trial at commit 329a9c5 (core_clk
       304.4 ps, shift 325.2 ps at SS by placement parasitics) and on the
       routed layouts of runs r09 to r11; the sign-off's clocks check
   * - 14
     - The expected saving counted the output inverter of every removed hold
       mux, but registers keep their polarity, so an inverter that drives
       the register's own loads stays.
     - serious
     - The area target is 10%, and the cell, area and outline figures come
       from the synthesis of the gated RTL.
     - cell composition before and after in ``runs/r11_release_candidate.rst``
   * - 15
     - The locked die-area window holds the 1.0 outline, so the goals check
       fails at any 1.1 outline.
     - serious
     - The new outline stands open in ``signoff/pending`` with its figure
       until the window is renewed from the frozen outline. Release 1.1 is
       declared only after that.
     - the sign-off's goals check in runs r09 to r11
   * - 16
     - The outline estimate did not follow the floorplan script's rule.
     - minor
     - The figures are quoted from the rule, with the east WB column's 520
       rows as the test of the smallest outline.
     - ``make check-floorplan`` on the frozen outline (536 rows) and its bad
       case
   * - 17
     - The gate inventory counted 13 gates where the RTL had 9, and the plan
       said that gates drive only payload registers, which the rule of a
       reset in the enable contradicts.
     - minor
     - Counts corrected, the banks left on the free clock listed with their
       reasons, and the reset paragraph rewritten.
     - the plan's list of gated and ungated banks; the locked bench's reset
       runs on the gated RTL, all passing

Review of release 1.2
---------------------

Release 1.2 adds the 2 MB page fold to the steering hash as an ECO on the
signed-off 1.1 layout (see the plan's section on 2 MB page steering). One
reader, given the requirements and the plan of the change, worked cases
through it. Run r13 is the ``make signoff`` of a clean clone that builds
1.1, applies the ECO and signs off both configurations.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 27 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 18
     - The first fold took the group ``A[21:20]``, which holds the page
       offset bit ``A[20]``, so line 0x0000_0000 went to link 0 and
       0x0010_0000, in the same page, to link 1. A test built from the same
       fold would have passed.
     - serious
     - The fold takes the page number ``A[51:21]``: bit 0 from its even
       bits, bit 1 from its odd bits. The test checks that every line of a
       page reaches one link without using the reference fold.
     - the patched steering run (lines across one page), passing in r13; a
       patch whose fold starts at ``A[20]`` failed it (``eco/tb_notes.rst``)
   * - 19
     - A new meaning of ``hash_sel`` 3 would have emptied locked cases that
       write CONTROL 0x0F03 to put traffic on one link, such as the full
       reorder buffer of the snoop run, which would still pass.
     - serious
     - ``hash_sel`` 3 stays. It widens to three bits and 4 selects the new
       fold, so every locked case keeps its meaning.
     - the locked bench on the ECO design, where only the read-back of
       CONTROL after writing ones fails (0x0F07 for 0x0F03), in the sign-off
       of ``signoff/pau_eco1.toml`` without ``eco/tb.patch``; the patched
       bench passing in r13
   * - 20
     - ``flow/eco.tcl`` reads and writes the base build, so the edit would
       be lost or the 1.1 ``final.odb`` would go stale, and with every
       filler locked a repair buffer would find no site.
     - serious
     - The ECO has its own scripts in ``eco/`` and its own build folder
       ``build/eco``, starts from the filled 1.1 database, frees only the
       fillers where it places cells, and fills again.
     - r13: both configurations signed off from one clean clone, and the
       1.1 layout rebuilt unchanged beside the ECO
   * - 21
     - The planned test varied only ``A[24:21]`` (consecutive pages) and
       ``A[17:6]`` (random traffic), so a patch that dropped the upper fold
       inputs would pass.
     - moderate
     - The steering run sends each bit of ``A[51:21]`` alone and random page
       numbers over the whole field, each checked against the reference
       fold.
     - the patched steering run in r13; patches without ``A[51]``,
       ``A[50]`` or ``A[21]`` failed it (``eco/tb_notes.rst``)
   * - 22
     - Slack by endpoint would hide the change, because the worst path to
       ``c2_link`` runs through the line fold before and after, and the edit
       loads the head address nets that also feed the set fold.
     - minor
     - The record gives slack through each leg of the link choice to
       ``c2_link``, ``c2_down``, ``wb_push_link`` and ``wb_push_down``, and
       at the table read address and the C2 line and set registers, before
       and after.
     - ``make eco-timing`` in r13 (``runs/r13_eco1.rst``)

Review of release 1.3
---------------------

Release 1.3 adds the 1.0 GHz grade, a second layout of the release 1.2
function in the same outline (see the plan's section on the 1.0 GHz grade).
One reader, given the requirements and the plan, read it against the bench,
constraints, checks and run records. The reader found no break in the timing,
drop or area budgets. Run r15 is the ``make signoff`` of a clean clone that
builds 1.1, the 1.2 ECO and the grade and signs off all three.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 27 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 23
     - The sign-off runs every bench run at the first clock's period, which
       in the grade equals the link period, so every core-to-link phase
       stays fixed for a whole run and no link cycle holds two core edges.
       Each synchronizer then shows one latency a run.
     - serious
     - ``grade/design.json`` gives every run but the workload a core period
       of 0.997 or 1.003 ns ahead of the sign-off's own, so the phase moves
       3 ps a cycle either way. The workload run stays at 1.000 ns for the
       throughput goals. The extra scan-enable bench runs at 0.997 and
       1.003 ns as well.
     - the grade's bench runs in the sign-off of r15, each log naming its
       core period (list in ``runs/r15_grade_release.rst``)
   * - 24
     - The specification gave 16 cycles of every clock as the minimum reset,
       which is 16.0 ns at 1.0 GHz, while the locked bench applies 17.8 ns,
       and the reset check ran the core at 1.111 ns.
     - minor
     - The minimum is 17.8 ns for every reset in both grades. The reset
       check takes its clock periods from the design file, so it runs the
       grade at 1.000 ns.
     - the locked bench's reset runs on the grade in r15; ``make
       grade-checks`` (four-state reset of the grade's layout netlist at
       1.000 ns, and its bad case)
   * - 25
     - The cell check held starting utilization to 53% within one point on
       the level's own synthesis. The grade's synthesis at 1.0 ns gives
       51.9% in the outline that 1.1 fixed, so the check would fail a
       rightly frozen outline.
     - minor
     - The grade's floorplan and cell checks judge starting utilization on
       the synthesis of the 1.1 freeze (53.0%) and report the grade's own
       beside it.
     - ``make grade-floorplan-check`` and ``make grade-checks`` in r15; the
       floorplan check judged on the grade's own record failed once (51.9%);
       the bad case ``tests/cases/cells_start_bad``
   * - 26
     - Useful skew cannot close the main path classes. The core tree spreads
       36 ps of the 80 ps skew target and sits about 42 ps below the
       insertion budget, ``c2_link`` missed by 84 ps, and the
       ``present_seq`` paths start and end in one bank.
     - minor
     - Useful skew is dropped as a fix. Each class is closed by synthesis at
       1.0 ns and by the repair's flavours and sizes.
     - r14 (classes and their paths at 1.0 GHz); the clock check of r15 in
       every mode and corner, and the worst paths with their classes in
       ``runs/r15_grade_release.rst``
   * - 27
     - The grade keeps the pins but not the clock arrival at the port
       registers, which moves by several ps with a new layout and comes out
       of the agent's budget or hold.
     - minor
     - The integration notes give the grade's own table of mean arrival at
       the port registers for each clock and corner. The plan claims the
       same slot, footprint, pins and function, not the same arrival.
     - the grade's table in ``integration.rst``, from the sign-off of r15
   * - 28
     - Lock and design checks time nothing, so a grade constraint that
       matches nothing, or an endpoint left unconstrained at 1.0 ns, would
       first show in ``make signoff``.
     - minor
     - CI runs the sign-off's early checks on the grade's synthesized
       netlist (step ``grade-early``).
     - CI; one run with a constraint on ``l4_*`` ports, which do not exist,
       failed the step (``runs/r15_grade_release.rst``)

Bench gaps of release 1.4
-------------------------

Release 1.4 changes only the testbench, the 1.2 bench patch and the models.
The layouts of 1.1, 1.2 and 1.3 stay as they were signed off. The rows below
are the gaps that the earlier releases left open in the bench and the models,
and the faults that the new cases found. Run r16 is the ``make signoff`` of a
clean clone with the release bars on all three configurations.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 27 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 29
     - No run leaves a barrier in the intake while a snoop of the line that
       its address field names waits to be sent, and no run rebinds every
       snoop context, so a barrier taken for a request of that line and one
       bit of a context's rebind compare went unseen (mutants 16 and 28).
     - moderate
     - ``random_lines`` sends barriers naming a snooped line behind a held
       read, and fills all 32 contexts with snoops that later requests of
       their lines rebind on another link.
     - bench ``random_lines``; mutants 16 and 28 caught in all three
       configurations in r16
   * - 30
     - The interface said that ``scan_en`` at 1 in functional operation
       makes the clock-gated banks load, which holds for the RTL alone. In
       the laid-out block ``scan_en`` also selects the scan input of every
       register, so a case that judged the bank load failed the gate
       simulation of the 1.1 routed netlist from all four starts (the other two
       routed netlists have the same scan wiring and were not run with it).
     - moderate
     - The interface now says that the pulse loses the unit's state there
       and that only the reset after it is defined. ``reset_core`` pulses
       ``scan_en`` over one ``core_clk`` edge with every tracker slot taken,
       resets every domain before the next edge of any clock, and judges the
       traffic after it. The bank load stays in the extra testbench.
     - bench ``reset_core`` and gate simulation of r16; mutant 18 (test
       enable of one tracker gate) is caught by the extra testbench only, so
       29 of 30 at a release
   * - 31
     - A snoop context whose origin pair is reset one cycle after it sends
       keeps its response when ``link_up[origin]`` is taken as 1 (mutant
       109). The response then leaves on the other pair within the 12 ns
       that the interface allows for the drop, so no check of the interface
       tells the two apart.
     - minor
     - ``reset_link`` resets the origin pair of eight answered snoops at 16
       phases after their headers leave, which reaches that cycle.
     - bench ``reset_link``; mutant 109 survives, with no proof run
   * - 32
     - The races that the models found (rows 1, 2 and M1 to M4) had no case
       on the RTL, and the bench runs that passed never showed that they met
       the race.
     - serious
     - Each model's failing order is replayed in ``conflicts`` (rows 2, M2,
       M3, M4) or ``snoops`` (rows 1, M1), timed onto the race cycle, and a
       count of the race cycle from the ports fails the run at 0.
     - bench ``conflicts`` and ``snoops`` with their ``COVER`` counts; each
       count shown at 0, and its run failing, with the stimulus moved one
       edge
   * - 33
     - The bench host broke both host snoop rules: nine runs snooped an
       answered line on another link (M5), and ``backpressure`` kept up to 43
       snoops outstanding (M6).
     - serious
     - The bench host keeps both rules and checks them in every run: a line
       answered on a link is snooped only there until its next request, and
       no snoop is offered while 32 are outstanding.
     - every bench run; each check shown failing on a scratch host that
       breaks its rule
   * - 34
     - The 1.2 fold was run under no reset, with values 5 to 7 only with one
       link disabled, and at one seed.
     - moderate
     - The 1.2 bench resets each domain under ``hash_sel`` 4 to 7 and every
       single-link mask with traffic in flight, at seeds 5, 11 and 12, and
       fails a run that misses one of its 100 coverage bins.
     - ``eco/tb_notes.rst``; bench ``steering`` and ``mixed`` of
       ``pau_eco1`` and ``pau_1ghz``; a reset value that keeps bit 2 and a
       fold that steers 5 to 7 as 0 each failed
   * - 35
     - No check held a reset for exactly its minimum, and the four-state
       check ran ``core_clk`` at 1.112 ns, because the simulator rounded each
       half period of 1.111 ns up.
     - moderate
     - ``reset_minimum`` and the four-state check hold every core and link
       reset for exactly 17.8 ns, and the register reset for 40 ns, in each
       quarter of every clock's period. The check's clocks run at the design's
       periods.
     - bench ``reset_minimum``; ``make checks``, ``eco-checks`` and
       ``grade-checks`` in r16, whose tied-off synchronizer fails 48 of the
       minimum-length cases
   * - 36
     - The message model's drain check with two open host snoops had not
       finished.
     - minor
     - ``make -C model answers2`` reduces by symmetry over links, lines and
       contexts, and finishes (18.3 M states, 1,623 s).
     - ``answers2`` passes; ``faults2`` fails in all three runs
   * - 37
     - The 33-snoop wait bound was derived only, and the write-back data
       offer bound (10 link edges) had no figure.
     - minor
     - Every run counts the snoops taken past a ready snoop and fails at 34,
       and prints the worst data offer and the offers that reach 10 edges.
       ``backpressure`` holds 32 snoops of modified lines with one parked
       behind a held read.
     - ``BOUND`` lines of every run in r16
   * - 38
     - A request held in C2 across a pair reset is later admitted as
       dropped, with LINK_DOWN and no header, and still rebinds its line's
       snoop context. The response then leaves on the reset link with no
       header before it, against the rules of Snoops and of Reset of a link
       pair. The 1.2 bench's ``mixed`` run shows it at seeds outside its
       run list.
     - serious
     - Closed by release 1.5. The rebind register loads only a request with
       ``c4_drop`` at 0 (row 40). Releases 1.1 to 1.4 keep the fault, and
       the integration notes list it.
     - found at ``mixed`` seeds 19, 20 and 33 (1.111 ns), 30 (1.0 ns), and 19
       and 32 (1.003 ns); in 1.5 the directed rebind case of ``reset_link``,
       which fails without the fix (four errors at 1.111, 0.997 and
       1.003 ns) and passes with it, and the SIGNOFF PASS of ``pau_eco2`` and
       ``pau_1ghz_eco2`` with the release bars in run r17
   * - 39
     - The bench host hands a snoop that one link picked to another link's
       queue, and that link reads the queue in its own process on the same
       edge. The order of the two processes is the simulator's, and it
       differs between the RTL build and the routed netlist's build, so a
       gate simulation can run other traffic than the RTL run of the same
       plusargs.
     - moderate
     - Partly closed by release 1.5. The bench host hands the snoop over on
       the next edge. The two builds of the grade's ``reset_link`` run now
       drive the same port traffic up to 1,334 ns, where link 2 sends two
       snoops in the other order. A second same-edge read between the two
       link processes of a pair causes that, and it was not traced. Open.
     - a trace of the grade's ``reset_link`` run on the RTL and on the routed
       netlist, which part at 162 ns with the design's ports and registers
       equal; in 1.5 the port traces under ``+port_trace`` of the same run
       (seed 8, 0.997 ns, one start), which agree for 3,771 transfers up to
       1,334.070 ns, on a bench that differs from the released one only in
       cases that start after 8,982 ns (``eco/tb_notes.rst``)

Review of release 1.5
---------------------

Release 1.5 fixes the fault of row 38 as an ECO on both routed layouts of
the release 1.2 function, the 1.2 ECO and the 1.0 GHz grade (see the plan's
Request pipeline). One reader, given the requirements and the whole plan,
read the plan of the change against the RTL of the snoop unit, its contexts,
the tracker and the egress, the pipeline model, the bench host and the
traced fault. Run r17 is the ``make signoff`` of a clean clone that builds
1.1, the 1.2 ECO, the grade and both new ECOs and signs off all five
configurations. Every cover that names r17 was met there.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 27 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 40
     - The plan also gated the snoop lookup and the C4 compare on a drop bit
       of the table word (bit 47). A dropped request's tracker slot is done
       from the edge that writes its row, so a snoop that meets it in the
       table copy or in C4 is bound and parked, and the request's LINK_DOWN
       release, which comes before any answer, unbinds it. Those two gates
       would have offered such a snoop before the release, against the
       interface's rule that it waits for the release, and rewired four
       frozen macro pins for nothing.
     - moderate
     - Only the rebind register changes, and ``r1_valid`` loads
       ``c4_valid && !c4_drop``. The lookup, the C4 compare, the table word
       and the macros stay as they are, and the ceiling of added cells falls
       from 40 to 20 in each configuration.
     - the directed rebind case of ``reset_link``, which fails without the
       fix and passes with it; the lookup and C4 cases of ``reset_link``
       (``dropped_table_race`` 4, ``dropped_c4_race`` 2), which see the
       context parked until the LINK_DOWN release and the response on its
       origin link, with and without the fix; run r17 (2 and 1 cells added)
   * - 41
     - The pipeline model's invariant asked every open context to be bound
       to a written request of its line. With the pair reset and the dropped
       admission added, the present rebind keeps it and the fix breaks it,
       so the model would have given the opposite verdicts.
     - moderate
     - The invariant is that an open context is bound to the newest written
       request of its line that was not dropped, and never to a dropped one.
     - the pipeline model's run with the present rebind
       (``pfault_rebind_dropped``: counterexample in 8,482 states) and its
       run with the fix (``pipeline_reset``: pass, 1,222,070 states in
       69 s), on commit 7ef7fc6
   * - 42
     - Moving the host's snoop hand-off to the next edge (row 39) changes the
       traffic of every ``mixed`` run from its first handed-off snoop, so the
       seeds that failed in 1.4 need not reach the fault any more. Seed 30
       failed at 1.000 ns, where the grade runs only the workload.
     - moderate
     - After the host change the sweep of seeds 11 to 40 at the four core
       periods is repeated on the sources without the fix. Only the seeds
       that fail there are kept, within the twelve runs and 40 s of each
       configuration, each must pass with the fix, and the grade runs them at
       0.997 or 1.003 ns.
     - the sweep's table in the record of run r17 (eight seed and period
       pairs fail without the fix, none with it); the two mixed runs of
       each list take four of them, and an extra testbench of each
       configuration the rest, which the sign-off's bench and gate
       simulation steps do not run (open)
   * - 43
     - A response bound to a read on link 3 is queued there, and its origin
       link 0 is then reset while link 3 holds ``l3_snp_rsp_ready`` at 0. The
       response leaves when link 3 takes it, after the 12 ns within which
       the interface had it dropped. An offered response cannot be withdrawn
       under the handshake rules, and dropping one still in the queue needs
       the other pair's reset in every egress, with new flops on the link
       clocks, tree leaves, scan and a crossing, so no cell-only edit can
       pass the case.
     - serious
     - The interface states the rule for every release. A response queued
       at a link before its origin pair's reset is sent on that link when
       the link takes it, and the 12 ns rule covers responses not yet
       queued. The link controller holds that link's ready, so it bounds
       the time. The integration notes say so. The design does not change.
     - the egress case of ``reset_link``, written to that rule
       (``queued_response_reset`` 2 in each list), which a scratch egress
       that drops an offered response fails

Findings of release 1.6
-----------------------

Release 1.6 mends three faults around resets as an ECO on both 1.5 layouts
(see the plan's Reset fixes). The findings below came from a directed bench
that timed the interface's reset figures at the ports of the 1.5 and 1.6
RTL, with a flop model whose two stages change on separate edges (a scratch
bench, not in the repository), from writing the bench cases, and from
building the edit. Run r18 is the ``make signoff`` of a clean clone that
builds every parent and both new ECOs and signs off the two 1.6
configurations.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 27 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 44
     - With the core side taking a pair's reset at the second ``core_clk``
       edge, an answered response whose origin is in the reset pair can
       still be passed to a link of the other pair up to 2.2 ns after the
       assertion. Held there by that link's ready, it leaves later than the
       12 ns within which the interface had a response not yet queued
       dropped (up to 29 ns in the directed bench, where the link held its
       ready until 25 ns).
     - moderate
     - The interface counts a response as queued up to the second
       ``core_clk`` edge after the assertion in release 1.6. The flush hold
       covers such a response too, so the pair stays closed until it has
       left and no id is reused under it.
     - the interface's Reset of a link pair; the ``reused_snoop_id`` case of
       ``reset_link``
   * - 45
     - In the bench's simulation the kit's model of the synchronizer flop
       lets both stages of a reset synchronizer change on the same edge, so
       every reset release, and in 1.6 the core side's pair reset, is seen
       one edge early. The directed bench with separate edges gave the
       interface's counts (``req_ready`` 0 from the 4th edge after a pair
       reset in 1.6 and the 2nd in 1.5, against the 7th stated;
       ``snp_rsp_ready`` from the 4th after ``core_rst_n`` rises, against
       the 9th; ``apb_pready`` from the 4th ``pclk`` edge, as stated).
     - minor
     - None. The bench's reset timing is one edge early against the
       silicon, and no bench check rests on the exact edge.
     - open
   * - 46
     - The ``workload`` run draws its request classes at random, while the
       interface now promises the rate for a fixed order that repeats every
       ten requests and calls a random draw measured, not promised.
     - minor
     - None yet: the run's figure stands for the random draw.
     - open
   * - 47
     - The derivation of the edit matched nets on random words where a
       net's support was too wide to enumerate. The CONTROL write decode,
       which is 0 on every random word, matched unrelated nets, and the
       first edit missed setup by 280 ps on the grade.
     - serious
     - A layout net is taken only where its function is proved; the
       registers of the touched units are compared by proof up to 24
       inputs, which found the ``send_pending`` change that random words
       miss.
     - the sign-off's ``equiv`` and ``rtl`` checks of both configurations
       in r18
   * - 48
     - The first bench of 1.6 left mutant 14 of ``pau_eco3`` (``send_pending``
       read inverted) alive. With the crossing kept busy, a write that waits
       still reaches the core side within the 24 core periods allowed, so
       the steering rule alone cannot tell it apart, and only a register
       reset during the wait loses the write.
     - moderate
     - ``control_latency_case`` in ``reset_apb`` writes CONTROL on each
       phase of a transfer in flight, each write followed by a register
       reset, and checks the steering in each window.
     - the sign-off's mutant check of both configurations in r18
   * - 49
     - Mutant 101 (``scan_mode`` inverted in the ``pclk`` copy of the core
       reset) leaves a core reset without effect on the register side of
       the CONTROL handshake. The core side resynchronizes its acknowledge
       and asks for CONTROL again after its reset, so the ports show the
       specified values either way, one ``pclk`` cycle apart in one step of
       ``reset_core``.
     - minor
     - None in the bench, since the difference lies in a wait that the
       interface does not bound. The project's four-state reset check on
       the RTL fails the mutant.
     - open

Findings of release 1.7
-----------------------

Release 1.7 mends the CONTROL handshake's decision at a register reset as an
ECO on both 1.6 layouts (see the plan's Reset fixes). The findings below
came from reading the 1.6 register side against the rule that every
decision which outlives a reset must see that reset at one edge, and from
the listing of ``eco/reset_hold_list.py`` on the synthesized netlists.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 27 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 50
     - In 1.6 the request toggle and the send word outlive a register reset,
       while the settle count, the pending send, the acknowledge
       synchronizer, the ready register and CONTROL take it at once from an
       asynchronously asserted reset. A reset that falls in the capture
       window of a ``pclk`` edge can clear the pending send at that edge
       and the settle count one edge later, and the handshake then sends
       the reset values at the next edge, so requests are steered by them
       about 20 ns after the assertion instead of at the reset's
       write-equivalent.
     - serious
     - The register side takes the register reset from a second
       ``pau_reset_sync_pair`` that samples ``apb_rst_n`` on ``pclk``; the
       asynchronous synchronizer only drops ``apb_pready``.
     - ``make control-list``: eight ``pclk`` registers outlive
       ``apb_rst_n`` in the 1.6 netlists, none in 1.7
   * - 51
     - The same pattern with the core reset: the pending send is not
       cleared by the core reset, and reads the request toggle, which the
       asynchronously asserted ``pclk`` copy of the core reset clears. The
       split can drop a pending transfer, which the core side asks for
       again after its reset, so the ports show no difference.
     - minor
     - The ``pclk`` copy of the core reset sets the pending send too.
     - ``make control-list``: one register outlives ``core_rst_n`` in 1.6,
       none in 1.7
   * - 52
     - With the register side on the sampled copy, it goes on for two or
       three ``pclk`` edges after ``apb_rst_n`` falls, so a CONTROL write
       that starts at the 1st or 2nd edge after the fall can still start a
       transfer of its value before the reset values.
     - minor
     - The interface says so (Reset of the registers); the steering ends at
       the written value as before.
     - open: no directed case starts a write at the 1st or 2nd ``pclk``
       edge after the fall
