Quillota-PAU design specification
=================================

Quillota-PAU (block and top module ``pau``) is the port-aggregation unit
between the coherent agent of a CXL-attached training accelerator and the
accelerator's four x4 CXL.cache links. The agent sends one stream of
requests on the south edge. The unit steers each request to a link by an XOR
fold of its line address, holds a request back while its line is already
outstanding on any link, numbers the requests of each link, buffers
write-back and response data in register-file macros, and returns response
lines and completions to the agent in the sequence order of each link.
Snoops that arrive from the links are looked up against the outstanding
lines, so that each snoop response leaves on the link that holds its line's
request, behind that request.

The block is one flat level in ASAP7 at a 900 MHz core clock, with about
50,000 placed cells and 20 macros. What the agent and the link controllers
see at the ports and registers is given in ``interface.rst``, which is the
reference for the testbench. This document gives how the unit does it, the
floorplan and clocking, and the derivation of its sizes and margins.

Figures marked *plan* are estimates made before the layout. The runs that
measure them are recorded in ``runs/``, and where a run has not yet been
made, this document says so.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 18 12 50

   * - Unit
     - Module
     - Clock
     - Contents
   * - Request intake
     - ``pau_intake``
     - core
     - two-entry skid buffer (C0), so that ``req_ready`` is a register
   * - Steering
     - ``pau_steer``
     - core
     - link hash selected by ``hash_sel`` (three bits from release 1.2), step
       past disabled links
   * - Conflict check
     - ``pau_conflict``
     - core
     - outstanding-line table (OLT, two macros), 256 valid flops, in-flight
       compare against C3 and C4, free-way choice, hold in C2
   * - Ordering
     - ``pau_order``
     - core
     - per-link allocation tail and release head, barrier handling
   * - Link tracker (x4)
     - ``pau_tracker``
     - core
     - 32 entries: agent tag, opcode, OLT set and way, done flag
   * - Write-back path
     - ``pau_wb_path``
     - core
     - write-back data register, queue of due write-backs with their link,
       WB buffer write side
   * - Response path
     - ``pau_rsp_path``
     - core
     - ROB read and beat assembly, round-robin onto ``rsp_*``, completions
       onto ``cpl_*``
   * - Link egress (x4)
     - ``pau_link_egress``
     - link
     - read sides of the request and snoop-response header FIFOs, WB buffer
       read side, ``lN_tx_*``, ``lN_snp_rsp_*``, ``lN_txd_*``
   * - Link ingress (x4)
     - ``pau_link_ingress``
     - link
     - ROB write side, write sides of the response and snoop header FIFOs
   * - Link flush (x2)
     - ``pau_link_flush``
     - link
     - flush handshake after a reset of the pair
   * - Snoop redirect
     - ``pau_snoop``
     - core
     - snoop arbiter, OLT snoop copy (two macros), 4x4 crossbar, 32 snoop
       contexts
   * - Registers
     - ``pau_regs``
     - pclk and core
     - APB3 slave (ID, CONTROL, STATUS) and the core copy of CONTROL
   * - Wrappers
     - ``pau_ram_128x64``, ``pau_ram_64x64``, ``pau_clock_gate``,
       ``pau_clock_mux``, ``pau_sync``, ``pau_reset_sync``,
       ``pau_async_fifo``
     -
     - macros, clock gate, scan clock mux, two-flop synchronizer, reset
       synchronizer, header FIFO

Links 0 and 1 run on ``lnk01_clk`` and links 2 and 3 on ``lnk23_clk``. Each
link has four header FIFOs (``pau_async_fifo``): request headers and snoop
responses out, response notices and snoops in. Their depth is the parameter
``HDR_FIFO_DEPTH``, set to 3 and legal from 3 to 6.

Request pipeline
----------------

A request spends one core cycle in each stage unless it is held in C2.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - C0
     - The request is taken into the skid buffer.
   * - C1
     - The link and the set index are computed. The OLT read of the set is
       clocked into both way macros at the edge that ends C1.
   * - C2
     - The read data (218 ps after the edge) are compared with the line's tag
       in both ways, qualified by the valid flops, and the line is compared
       with the requests in C3 and C4. A free way and a tracker slot of the
       target link are chosen. The request is admitted at the end of C2, or
       held.
   * - C3
     - The sequence number and slot are taken from the target link, and a
       barrier waits here. At the edge that ends C3 the valid flop, the OLT
       row and the snoop copy row are written together.
   * - C4
     - The header is written into the target link's request FIFO at the edge
       that ends C4. One spare stage is allowed for wire, so the header is in
       the FIFO at most 5 edges after acceptance.

A request is outstanding from the edge that sets its valid flop (the end of
C3) until its release to the agent, that is the transfer of its last
response beat or of its completion. The release clears the valid flop.

A request whose link pair is in reset when it enters C2, or at an edge
while it is held there, is marked down (``c2_down``) and keeps the mark after
the pair reopens. It is admitted as dropped whenever its hold ends, which can
be well after the flush, and so is a request that meets its link in reset in
C3. Its tracker slot is written already done (``alloc_down``) at the edge
that ends C3, the same edge that writes its OLT row, so it completes with
LINK_DOWN, and C4 writes no header (``c4_drop``). The row and valid flop are
written as for any request, so a dropped request holds its line against
later requests until its LINK_DOWN release, and C4 still moves the link's
written sequence past its slot.

A dropped request takes no rebind (release 1.5). The rebind register
(``r1_*`` in ``pau_snoop``), which holds the request that left C4 for the
rebind compare of the open snoop contexts, loads only
``c4_valid && !c4_drop``. A rebind tests only that the link is up in that
cycle, so in releases 1.1 to 1.4 a request admitted as dropped after its
pair had reopened bound an open context of its line, and the response left
on the reset link with no header before it. The lookup and the C4 compare of
the snoop side need no such change. The dropped request's slot is done from
the edge that writes its row, so a context that binds to it there is parked.
Its LINK_DOWN release comes before any answer and unbinds the context, so
the response leaves on its origin link.

Conflict check
--------------

The OLT has 128 sets of two ways, one macro for each way. A row holds the
tag (line address bits 51:13), the link and the 6-bit sequence number of the
request that holds the way. The set index folds the upper address bits into
bits 12:6 (see `Memories`_), so that streams at aligned bases spread over the
sets.

During C2 the table read shows every request admitted before the one in C4.
The other two need their own compare:

* The request in C3 has written neither its valid flop nor its row. Its line
  is compared, and its set and way count as taken, both for the free-way
  choice and for the full-set test.
* The request in C4 has set its valid flop, but its row was written on the
  same edge as the read, so the read data of that way are undefined. Its line
  is compared, and the table compare of that one way is masked.

A match on a table way, on C3 or on C4 holds the request in C2, watching the
valid flop of the way that matched. A set whose two ways are taken (by valid
flops or by C3) holds a request for a third line of the set, watching both
flops. A held request does not read the table again. When a watched flop
clears, it takes the lower free way and is admitted, provided its link has a
free tracker slot and its request FIFO has room. The held request holds every
request behind it, so the pipeline stays in order.

Stage registers sit behind clock gates, so that the hold drives a few gate
enables and not every register. The path from the table read through the
compare to those enables is the tightest in the block (see `Budgets`_), and
nothing else shares its cycle.

Steering uses core copies of ``hash_sel`` and ``link_enable`` that change
only between requests. A request for a line that is outstanding on another
link, because the steering changed, waits for it like any other conflict.

Ordering and barriers
---------------------

Each link numbers its requests with a 6-bit sequence number (wrap bit and
5-bit slot). Slots are allocated in C3 at the link's tail and released from
its head in order, so the agent sees each link's responses and completions in
request order. Write-backs and dataless requests take a slot too.

A barrier is never sent to a link. It waits in C3, and holds every request
behind it, until every link has released every request allocated before it.
It then completes on ``cpl_*``.

Responses and write-backs
-------------------------

The ROB of a link is a circular queue of 32 lines in two 128x64 macros (a
128-bit row over both, four rows a line, row ``slot*4 + beat``). The link
side writes the flits of a response into the rows of its slot and then pushes
the slot and status into the response header FIFO. The core side pops the
notice, marks the tracker entry done and counts the notice in the link's
``rsp_count``. The head slot is released as soon as it is done: a data slot
as two 256-bit beats on ``rsp_*`` from four ROB reads into the link's line
register, any other slot as one ``cpl_*`` transfer. The response path offers
a beat in every cycle while any link has a complete line at its head, and
takes the links round-robin.

Write-back data follow the write-back requests in order on ``wb_*``, two beats
a line. A core-side queue keeps the link of every accepted write-back whose
data are still due. The data go into that link's WB buffer, a circular queue
of 16 lines in two 64x64 macros, whose Gray-coded write pointer crosses to the
link side. The link side sends the four flits of the oldest line on
``lN_txd_*`` once its header has left on ``lN_tx_*``, and returns the read
pointer.

Snoop redirect
--------------

A snoop from link ``j`` carries the number of response notices that link ``j``
had pushed when the snoop arrived. The arbiter looks it up only when the core
side has popped that many notices of link ``j``, so that a snoop never passes
a response that arrived on its link before it. A lookup needs a free context
(32 in all). It reads the OLT snoop copy, which is written on the same edge
and with the same data as the OLT, compares the line with C3 and C4, and masks
the way that C4 wrote, as in the conflict check. The result is one of:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Lookup
     - Context
   * - Hit, response not yet in the ROB
     - bound to the request's link and sequence number, snoop offered to the
       agent on ``snp_*``
   * - Hit, response in the ROB (done), not released in this cycle
     - bound and parked, snoop offered after the slot is released
   * - Hit on a request released in the same cycle
     - unbound, snoop offered
   * - Miss
     - unbound, snoop offered

While a context is open, every OLT write of a request for its line binds it
again, to that request. The rebinding is taken from the request leaving C4,
which the rebind register (``r1_*``) holds for one cycle with its link and
sequence number, for the contexts that were open before that edge. A request whose write lands on or
before the lookup's closing edge is seen by the lookup itself, and every later
one rebinds. When the bound request is released before the agent has
answered, the binding ends and the context is unbound again (a parked snoop
is offered at that point). A release at or after the answer keeps the
binding and marks the bound header as gone, so the response then leaves on
the bound link at once. The message model's host can answer a request while
its own snoop of the line is open (run ``answers``), and ending the binding at
every release fails there (``fault_keep_answered``).

The agent's answer on ``snp_rsp_*`` is taken into its context at once. It
then waits as follows:

* A bound response waits until the bound request's header has left on
  ``lN_tx_*`` of the bound link, that is until
  ``(hdr_left_seq - seq) mod 64`` is between 1 and 32, and then leaves on
  that link's ``lN_snp_rsp_*``.
* An unbound response waits while a request for its line is accepted but not
  admitted (skid, C1, C2), because the agent sent that request first. The
  admission of that request binds the context. With no such request, the
  response leaves on the origin link.

A request accepted in the same cycle as the answer counts as before it. Each
link has its own snoop-response FIFO, so a response never waits behind
request headers, and one held response never delays another. A context is
freed when its response has been read out of the FIFO on the link side.

The unit relies on three rules that the agent and the link controllers must
keep:

* The agent answers a snoop of a modified line by sending the write-back
  first and answering after it, and it answers one snoop while the write-back
  of another still waits for ``req_ready``.
* After a link controller has answered a request for a line on link ``k``,
  the host sends snoops of that line only on link ``k`` until it receives
  another request for the line. The unit keeps the order of a response and a snoop
  of one link, and nothing in the unit can order a response still on its way
  on link ``k`` against a snoop arriving on link ``j``.
* The host keeps at most 32 snoops outstanding at the unit over all links, and
  holds a request only for a snoop that it has already sent. Every arriving
  snoop then finds a context.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 28 20 8 12 12 20

   * - Use
     - Macro
     - Count
     - Write clock
     - Read clock
     - Rows used
   * - OLT, one way a macro
     - ``fakeregfile_128x64``
     - 2
     - core
     - core
     - 128 sets
   * - OLT snoop copy
     - ``fakeregfile_128x64``
     - 2
     - core
     - core
     - 128 sets
   * - ROB, two a link
     - ``fakeregfile_128x64``
     - 8
     - link
     - core
     - 32 lines x 4 rows
   * - WB buffer, two a link
     - ``fakeregfile_64x64``
     - 8
     - core
     - link
     - 16 lines x 4 rows

The 128x64 macro is 8.36 x 33.6 um and the 64x64 macro 8.36 x 28.0 um, with
every pin on M4 along one long edge. Each macro sits behind a ``pau_ram_*``
wrapper with the project's own behavioural model. The platform provides typical
Liberty only, so every macro timing figure is an estimate and carries a 10%
derate. The design never relies on reading a row that is written on the same
edge, nor on held read data after a stall.

.. list-table:: OLT row
   :header-rows: 1

   * - Bits
     - Field
   * - 38:0
     - tag, line address bits 51:13
   * - 40:39
     - link
   * - 46:41
     - sequence number (wrap bit and slot)
   * - 63:47
     - 0

The set index of line address ``A`` (bits 51:6) is::

   set = A[12:6] ^ A[19:13]
       ^ {A[21], A[22], A[23], A[24], A[25], A[26], A[27]}
       ^ A[34:28] ^ A[41:35] ^ A[48:42] ^ {4'b0, A[51:49]} ^ {6'b0, A[20]}

The third term is reversed, so that four streams at adjacent 2 MB bases fall
into four different quarters of the sets. The tag with the set gives back
bits 12:6.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source and edge
     - Setup / hold uncertainty
   * - ``core_clk``
     - 1.111 ns
     - accelerator fabric, south
     - 27 / 8 ps
   * - ``lnk01_clk``
     - 1.000 ns
     - PHY PLL of links 0 and 1, west
     - 30 / 8 ps
   * - ``lnk23_clk``
     - 1.000 ns
     - PHY PLL of links 2 and 3, east
     - 30 / 8 ps
   * - ``pclk``
     - 10 ns
     - APB, north
     - 30 / 8 ps
   * - ``scan_clk``
     - 10 ns
     - tester, south beside ``core_clk``
     - 30 / 8 ps

The four functional clocks are asynchronous to each other. Every crossing is
one of: a header FIFO with Johnson-coded pointers (one bit changes a step for
every depth from 3 to 6), the WB buffer Gray pointers, the ROB data behind
the response notice, the pair-open flags, the flush holds (release 1.6), the
register handshake and the STATUS bits. Each crossing has
``set_max_delay -ignore_clock_latency`` of at most 1.0 ns with
``set_false_path -hold``, and there are no clock groups.

Each reset port is a crossing too, into every domain that it clears, through
the two-flop synchronizers of `Resets`_. From release 1.6 each pair's reset
reaches ``core_clk`` through a synchronizer that samples it on assertion as
well as on release, and ``core_rst_n`` reaches ``pclk`` through a synchronizer
of its own, which clears the register side of the CONTROL handshake. From
release 1.7 ``apb_rst_n`` reaches the registers through a sampling
synchronizer too (``u_reset_sync_apb_regs``), while its asynchronous
synchronizer only drops ``apb_pready``. Their paths from the reset ports have
the same ``set_max_delay`` of 1.0 ns, and the paths from the sampled copies to
their loads are timed as ``pclk`` and ``core_clk`` paths.

Resets
------

Each domain has an active-low reset port, asserted asynchronously and
released through ``pau_reset_sync`` (two flops with asynchronous clear).
The flops behind it reset synchronously, because ASAP7 scan flops have no
reset pin.

The core side reads each pair's reset as data as well (a link is up while
its pair is out of reset), in registers that only the core reset clears.
A reset that falls at no fixed time against ``core_clk`` would reach those
registers at different edges, so that one decision is taken two ways, such as
a snoop context that parks without a binding. From release 1.6 the core
side's copy of a pair's reset therefore comes from ``pau_reset_sync_pair``,
whose first stage samples ``core_rst_n & lnkXX_rst_n`` on its data pin and
whose stages only ``core_rst_n`` clears at once. The copy falls at the second
``core_clk`` edge after the pair's reset asserts and rises at the second edge
after it is released, so every core decision sees it at one edge, and its
paths to every load are timed. The link side and the port ANDs keep the
asynchronous assertion.

The CONTROL handshake has the same hazard on ``pclk``. Its request toggle and
send word outlive a register reset, and their next state reads the ready,
CONTROL, settle, pending and acknowledge registers, which the register reset
clears. From release 1.7 every register of the register side therefore takes
the register reset from a second ``pau_reset_sync_pair``, which samples
``apb_rst_n`` and which no other reset clears, so that all of them clear at the
third or fourth ``pclk`` edge after the assertion. ``apb_pready`` still falls
at once, through the asynchronous synchronizer. The pending send reads the
request toggle, which the ``pclk`` copy of the core reset clears, so that copy
sets the pending send as well.

A register that must take a value during reset either stays on the free clock or has the reset in its gate's enable, so that every reset
completes within its minimum length. Every gated bank of this RTL holds
payload that needs no reset, while the valid bits and state flags that
qualify it sit on the free clock and reset, so a gate that stays shut during
reset does no harm (see `Register bank clock gates`_). Every valid and ready
output is its register ANDed with the domain's reset, so no port completes a
transfer on the edge after a reset asserts. In ``scan_mode`` every internal
reset is held released.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum length
     - What it does alone
   * - ``core_rst_n``
     - 16 core cycles and 16 cycles of each link clock (17.8 ns in both
       grades)
     - Clears the core side, and through the combined resets both link
       pairs. The registers keep their values, and the core side asks for
       CONTROL again. ``req_ready`` stays low until CONTROL has arrived and
       both pairs have finished their flush handshake.
   * - ``lnk01_rst_n``, ``lnk23_rst_n``
     - 16 cycles of the link clock and 16 core cycles (17.8 ns in both
       grades)
     - Clears the pair's link side and the core-side halves of its FIFOs and
       pointers. The core side releases every request outstanding on those
       links with LINK_DOWN and frees its OLT entry, accepts and drops the
       write-back data still due for them, sends a bound snoop response on its
       origin link instead, and drops the response of a snoop whose origin
       link was reset. The other pair goes on.
   * - ``apb_rst_n``
     - 4 ``pclk`` cycles
     - Sets CONTROL to every link enabled and ``hash_sel`` 0. Traffic goes
       on, and the change reaches the core as a steering change.

The minimum lengths cover the two-flop release synchronizer of every domain
that a reset reaches, the two-stage pointer synchronizers of the header FIFOs
in both directions, and the shallowest gated pipeline behind them, with
margin. The minimum of 17.8 ns holds for the 1.0 GHz grade as well, where it
is more than 16 cycles of every clock, and it is the length that the
testbench applies. A reset shorter than its minimum is outside this
specification.

The ``reset_minimum`` bench run and the four-state reset check hold every
core and link reset for exactly 17.8 ns, and the register reset for exactly
40 ns, asserted in each quarter of the period of every clock. Both edges of
such a reset are kept at least 20 ps from every rising clock edge, because a
reset edge on a clock edge leaves their order to the simulator. The
four-state check also keeps its case of 16 cycles of each clock. After
a pair's reset the pair raises ``lnkXX_flush_req``, and it opens only after
its link controllers have acknowledged that they dropped every older
transaction.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``shift`` both ``scan_mode`` and
``scan_en`` are 1, and each of the four functional clock roots passes
``scan_clk`` through its ``pau_clock_mux``. The shift constraints create
``scan_clk`` alone, and every port is timed against it with 2 ns.

Every flop except the reset synchronizers' (DFFASRHQN, which has no scan
form) is a scan flop. The flops form 16 chains (``scan_in[15:0]`` to
``scan_out[15:0]``), each chain of one domain, shared between the domains by
flop count and cut by location. The pclk flops ride at the end of one core
chain behind a lockup latch, because pclk and core trees are not balanced
against each other. The two stages of every synchronizer are stitched next to
each other, and no chain ends on a first stage. Each ``scan_out`` is the last
output ANDed with ``scan_mode``, so it is 0 in ``func``. The chains are
stitched after the first global placement.

Register bank clock gates
-------------------------

A register bank that loads under one enable, holds at least 8 bits and is
idle in most cycles runs on its own ``pau_clock_gate`` and has no hold mux.
A bank is one table entry, one FIFO word, one row or one pipeline register
group. Release 1.0 had 9 gates (the C2 group and the egress header and data
registers of each link), and its synthesized netlist reloaded 13,259 of its
15,569 flops every cycle through an AO32 hold mux fed by an inverter on the
flop's output. The RTL now has 275 gates, with 11,726 of its 15,587 flops
behind them.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 48

   * - Bank
     - Bits
     - Gates
     - Enable
   * - Tracker slot fields (has-data, tag, set, way),
       ``u_order.g_link[*].u_tracker.g_slot[*]``
     - 19
     - 128
     - allocation of that slot on that link (registered C3 fields)
   * - Request, snoop-response and snoop header FIFO words
       (``u_reqq_l*``, ``u_srspq_l*``, ``u_snpq_l*``, ``entries``)
     - 55, 13, 63
     - 36
     - write of that word, on the FIFO's write clock
   * - Intake skid entries, ``u_intake.g_entry[*]``
     - 60
     - 2
     - intake ready and write pointer at that entry
   * - Snoop context fields (line, opcode, origin ID),
       ``u_snoop.g_context[*]``
     - 57
     - 32
     - lookup write of that context
   * - Snoop context binding (link, sequence number)
     - 8
     - 32
     - lookup write or rebind hit of that context
   * - Snoop lookup stages L0, L1, L2 and the dispatch skid register
     - 54 to 71
     - 4
     - snoop taken, L0 valid, L1 valid, dispatch load
   * - Egress snoop response register, ``u_egress_l*``
     - 13
     - 4
     - snoop response load
   * - Write-back staging rows, ``u_wb_path.stage_data``
     - 256
     - 8
     - input register valid for that link and beat
   * - Write-back input register
     - 260
     - 1
     - port accept
   * - Response rows, ``u_rsp_path.row_data``
     - 128
     - 16
     - registered landing of that row's read
   * - Response line fields, line release and completion release fields
     - 27, 15, 15
     - 3
     - first beat of a line, take of its last beat, take of a completion

These banks stay on the free clock:

* The ROB write data and its flit fields load on every cycle without
  ``flit_hold``, and the response data register loads on nearly every cycle
  at the line rate, so a gate there saves nothing and adds a tree level.
* The completion fields load after the completion arbiter and ``rsp_ready``.
  Gated, their enable became the latest core path of the synthesis estimate,
  so they keep their hold mux. The C2 compare result and the same-line stall
  come late in the cycle too, so no new gate takes them as its enable. The
  C2 group keeps the gate of release 1.0 (see `OLT read to hold`_).
* The agent snoop port register and the ingress snoop capture load whenever
  the port is empty, and a narrower enable would put a port's valid input on
  a gate enable.
* The C3 and C4 groups, the snoop lookup result and the release
  bookkeeping load on every edge with no enable, so they have no hold mux.
* The response notice FIFO words (7 bits), tracker status and flags,
  context state flags, pointers and valid bits are under 8 bits or take a
  synchronous reset.

A gate's clock pin comes ahead of its bank's flops in the tree by the gate's
own delay, so its enable must settle that much earlier than a data input.
Every enable above is a register or a short decode of registers. In the
synthesis of the frozen RTL the latest of them is the C2 group's, as in
release 1.0, and the others arrive between about 140 and 530 ps into the
1111 ps cycle.

Scan shift opens every gate through ``test_enable``, which is ``scan_en``,
so the chains shift through the gated flops as before. No stall or bypass of
the pipeline changed, so the protocol models are unaffected.

At the clock tree stage every gate is a leaf driver, so no buffer stands
between a gate and its flops and a gate takes the place of a leaf buffer.
Placement keeps the gates as written. The clock tree stage then halves each
gate's registers by place until no group holds more than 12, gives every
further group a copy of the gate, puts each gate at the middle of its group
and sizes it by the group's register count:

.. list-table::
   :header-rows: 1

   * - Registers
     - Gate
   * - 1 to 3
     - ``ICGx1``
   * - 4 to 7
     - ``ICGx2``
   * - 8 to 10
     - ``ICGx3``
   * - 11 and 12
     - ``ICGx4``

An ``ICGx1`` meets the 60 ps clock slew limit up to about 12 flops with no
wire at TT, so each size takes about 3.5 flops a drive unit and leaves the
rest for the wire. The tree builder may size a gate up further. Where it
takes one to a double-height cell (``ICGx8DC`` and its kin, 0.70 um2 against
0.32 um2 for ``ICGx5``), the stage takes it back to ``ICGx5``, because these
cells cost the release its area target in run r09.

The RTL was frozen only after a placed trial of it met the clock budget. The
insertion budget for ``core_clk`` in ``func`` is 336 ps at SS, so that
``shift``, which adds the scan clock feed, stays within 350 ps. The trial
(the outline derived from this RTL, clock trees timed by placement
parasitics without derates) went through these steps, the last one after
the freeze, on the placement of run r09:

.. list-table::
   :header-rows: 1

   * - Step
     - Gates
     - Gates with a buffer beneath
     - ``core_clk`` insertion and skew at SS
     - ``scan_clk`` insertion and skew at SS
   * - Tree builder's own copies alone (commit b5dbd51)
     - 797
     - 26
     - 332.6 ps, 37.0 ps
     - 332.3 ps, 39.5 ps
   * - Split per 16 registers, then the builder's copies (329a9c5)
     - 1,276
     - 3
     - 304.4 ps, 28.2 ps
     - 325.2 ps, 32.7 ps
   * - Split per 12 and sized, no builder copies, double-height gates
       taken back (97d2280)
     - 1,472
     - 2
     - 296.2 ps, 37.7 ps
     - 305.5 ps, 37.7 ps

The worst setup slack after the trees was +30.6 ps over both modes and
corners in the second step and +19.7 ps in the third, within 5% of the
period. The tree builder still put one buffer under two of the gates of the
last step. The split bounds each part of a gate's registers in count but not
in span, and those two parts hold groups of registers 35 to 65 um apart, a
load that the builder drives through a buffer of its own
(``runs/r12_release.rst``). Halving a part further while it spreads over
more than about 20 um is left to a later release, because the 1.1 layout was
signed off as it is.

2 MB page steering (release 1.2)
--------------------------------

The accelerator's runtime maps tensors in 2 MB pages and wants every line of
a page on one link, with consecutive pages spread over the links. None of the
folds of release 1.1 does this: the 4 KB fold spreads one 2 MB page over all
four links. Release 1.2 widens ``hash_sel`` to CONTROL bits 2:0. Values 0 to
3 keep their folds, and ``hash_sel`` 3 (``A[7:6]``) stays for bring-up and
the testbench. Value 4 takes the page number ``A[51:21]``: link bit 0 is the
XOR of its even bits (``A[21]``, ``A[23]`` up to ``A[51]``, 16 bits) and link
bit 1 the XOR of its odd bits (``A[22]`` up to ``A[50]``, 15 bits), so pages
0 to 3 go to links 0 to 3. Values 5 to 7 are reserved and select the same
fold. The remapping past disabled links, the set fold, the reset value (0),
the setting kept while every link is disabled and the snoop side, whose
``pau_steer`` uses only the set fold, do not change.

The third bit travels with the other CONTROL bits: ``control_hash`` on pclk,
``send_hash`` held for the crossing, ``hash_sel`` on the core side and
``kept_hash`` in the conflict check, each one flop wider. The handshake and
its crossing scheme are unchanged. A change of the hash in mid-traffic was
already legal, because the conflict check compares the line in the tables of
every link.

The change comes after the 1.1 layout was signed off, so it is made as an
ECO. ``rtl/`` and ``tb/`` stay at 1.1 and ``make`` still builds the 1.1
layout. ``eco/rtl.patch`` and ``eco/tb.patch`` are applied to copies of
them in ``build/eco/src``, and the patched RTL is synthesized as the 1.1 RTL
was. The edit is derived from that netlist and the 1.1 layout netlist by
``eco/derive_edit.py``. It simulates both on the same random values at
every register and port, takes the cells of the patched netlist whose
function the layout lacks, and proves each input that it takes from the
layout equal over the input's whole support. For the link choice it inserts
one level of selection: every net of the layout that carries the 1.1 link
choice (``hashed_link``) gets an AO22 that passes the 2 MB fold where
``steer_hash[2]`` is set. The edit holds

* the four flops ``control_hash[2]``, ``send_hash[2]``, ``hash_sel[2]`` and
  ``kept_hash[2]``, with their next-state cells,
* the two fold trees, which reuse the head address nets of the layout,
* ``steer_hash[2]`` and the selection level at the four nets of the old link
  choice,
* the read of CONTROL bit 2, which replaces the cell ahead of the port
  buffer of ``apb_prdata[2]``, and a port buffer for ``apb_pwdata[2]``.

``eco/layout.tcl`` applies it to the routed and filled 1.1 database. Each new
cell takes the place of abutting fillers of its exact width, nearest to the
mean of the cells it connects to. Each new flop is clocked from the nearest
leaf buffer of its sibling's tree, takes the sibling's scan enable and is
stitched into the sibling's chain right behind it. The new cells are
legalized with every other cell locked, and only the touched nets are
routed again. ``eco/finish.tcl`` repairs only a scene that misses its margin.
It repairs setup by moving cells of the failing paths to a faster threshold
flavour of the same footprint, so that no cell or wire moves, and hold by
buffers placed in fillers. It then fills the sites left empty and writes the
layout. The ECO's own targets are at most 80 added cells and no moved
unchanged cell.

1.0 GHz grade (release 1.3)
---------------------------

The accelerator's faster part runs its fabric at 1.0 GHz and takes the same
block in the same slot. The 1.0 GHz grade (configuration ``pau_1ghz``) is a
second layout of the release 1.2 function beside the 900 MHz layouts of 1.1
and 1.2, which do not change. Its RTL and testbench are those of release 1.2
(``rtl/`` with ``eco/rtl.patch`` and ``tb/`` with ``eco/tb.patch``), so the
grade changes only the implementation.

.. list-table::
   :header-rows: 1

   * - Item
     - 900 MHz (1.1, 1.2)
     - 1.0 GHz grade
   * - ``core_clk`` period
     - 1.111 ns
     - 1.000 ns
   * - ``core_clk`` setup / hold uncertainty
     - 27 / 8 ps
     - 27 / 8 ps
   * - ``lnk01_clk``, ``lnk23_clk``, ``pclk``, ``scan_clk``
     - 1.000, 1.000, 10, 10 ns
     - the same
   * - Port budgets
     - 400 ps core, 450 ps links, 5 ns APB, 2 ns shift
     - the same in ns
   * - Die
     - 175.770 x 146.880 um
     - the same, with 1.1's pins in 1.1's order
   * - Minimum reset length
     - 17.8 ns
     - 17.8 ns

Only ``core_clk`` gets faster, because the agent's port logic and the link
controllers do not. Inside the block a core-side port path keeps 600 ps
instead of 711 ps, less uncertainty and setup. The grade's constraints
(``grade/pau_func.sdc``) set the core period and read the 900 MHz
constraints, so the grade has no exception that they lack. The shift
constraints are shared.

The outline, ports and pins are held to 1.1's final layout by the sign-off's
frozen check. The clock arrival at the port registers is the grade's own,
and the integration notes give its table. The outline was fixed at the 1.1
RTL freeze from 53% starting utilization, so the grade's floorplan and cell
checks judge starting utilization on that freeze's synthesis and report the
grade's own synthesized utilization beside it.

Paths to close
~~~~~~~~~~~~~~

Timed at 1.0 ns (run r14), the 1.1 layout misses by 54.9 ps and the 1.2
layout by 85.1 ps, with 470 endpoints below 0 ps on each. The classes, their
worst paths and the fix planned for each:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Class (1.2 layout)
     - Worst
     - Fix
   * - Link choice behind the 2 MB fold (``u_intake`` to ``c2_link``,
       ``wb_push_link``), 8 endpoints
     - -85.1 ps
     - The ECO placed the fold as a level in front of the old choice (19
       cells, 12 RVT). Synthesis of the patched RTL at 1.0 ns merges the fold
       into the choice.
   * - Sequence compare in ``u_rsp_path`` (``present_seq``, ``read_row``), 375
       endpoints
     - -54.9 ps
     - 25 cells, already 8 SLVT. Synthesis at 1.0 ns for a shallower compare,
       then LVT and SLVT by the layout's repair.
   * - Snoop queue entry choice behind a request FIFO pointer, 179 endpoints
     - -49.4 ps
     - 27 cells. As above.
   * - Snoop context state to the T1 stage, 242 endpoints
     - -47.8 ps
     - 20 cells, 14 RVT. Faster flavours by the repair.
   * - Snoop FIFO read pointer to ``l0_line``, 142 endpoints
     - -38.1 ps
     - As above.
   * - ``wb_valid`` to ``line_room`` (port), 13 endpoints
     - -40.3 ps
     - 13 cells behind the 400 ps budget. Synthesis at 1.0 ns and repair;
       the write-back logic stays at the south edge.
   * - Smaller classes: C3 line to the intake pointer, release line to the
       context, gate enables of the snoop response FIFO, register-file write
       and read, 40 endpoints
     - -33.6 to -12.5 ps
     - Synthesis at 1.0 ns and repair.

LVT and SLVT registers are allowed where a path's report still calls for
them after these fixes, since launch flops take about 105 ps from clock to
output at SS. On the grade's layout (run r15) the synthesis at 1.0 ns and
the repair closed every class: the worst setup is +30.0 ps in func at SS,
at the ``wb_valid`` port path, and no register needed a faster flavour, so
every register stays RVT. The synthesis at 1.0 ns and high effort has
42,108 cells against 46,250 for 1.1 at medium effort and 1,111 ps, and its
worst paths are shallower (20 cells against 25 on the sequence compare, 18
against 19 on the link choice behind the fold). Useful skew is not a fix for these classes. The core tree
already spreads 36 to 40 ps of the 80 ps skew target and its insertion sits
about 40 ps below the 336 ps that keeps shift within 350 ps, and the
``present_seq`` paths start and end in one bank, so delaying a capture flop
takes the same time from the paths that it launches. Where useful skew is
ever used, it stays within those limits and off register loops.

The OLT read to hold path of `Budgets`_ comes to about 820 ps of 1,000 with
LVT and SLVT cells on the compare. On the grade's layout of r15 it has
+99.6 ps at SS, from ``u_olt_way1`` to a C2 gate enable: 240 ps of macro
read, 494 ps of compare and hold logic (12 cells, 10 of them LVT or SLVT) and
63 ps of enable setup.

Implementation
~~~~~~~~~~~~~~

The grade is synthesized from the patched sources at 1.0 ns, at the higher
effort, which also builds at the usual effort and keeps the faster result.
Its layout runs the block's stages with the grade's constraints, its own
settings (``grade/config.tcl``, read after ``flow/config.tcl``) and its own
build folder (``build/grade``). A setting that the grade shares with the
block takes the block's value unless the grade's file names it, so the 1.1
layout is unchanged.

The clock tree stage of the grade bounds the span of each clock gate's group
(width plus height of its registers' bounding box) at 30 um as well as its
count of 12. With the count alone, two gates of release 1.1 drove groups 35
to 65 um across and the tree builder put a buffer of its own beneath each.
The stage reports how many gates drive such a buffer, and the grade's must be
0.

Testbench
~~~~~~~~~

The sign-off runs every bench run at the first clock's period, which in the
grade equals the link period. Every core-to-link phase would then stay fixed
for a whole run, and no link cycle would ever hold two core edges, as it does
when the fabric PLL runs slightly faster than a PHY PLL. The grade's design
description therefore runs the crossing, reset and snoop runs at a core
period of 0.997 ns or 1.003 ns, given ahead of the sign-off's own period, so
that the phase moves 3 ps a cycle one way or the other. The workload run
stays at 1.000 ns, so that the throughput goals are measured at the grade's
rate. The four-state reset check runs the grade at 1.000 ns, where its
16-cycle case lasts 16.0 ns and its minimum-length cases 17.8 ns.

Reset fixes (releases 1.6 and 1.7)
----------------------------------

Release 1.6 changes three things around resets, in ``eco/reset_rtl.patch`` on
the sources of release 1.5, and lays them out as ECOs on both grades' 1.5
layouts (configurations ``pau_eco3`` and ``pau_1ghz_eco3``).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Releases 1.1 to 1.5
     - Release 1.6
   * - Core-side copy of a pair's reset (``rst_core01_n``, ``rst_core23_n``)
     - falls at once when the pair's reset asserts, at no fixed time against
       ``core_clk``
     - falls at the second ``core_clk`` edge after the assertion
       (``pau_reset_sync_pair``), as it rises after the release
   * - Flush request of a pair
     - falls once the controllers acknowledge
     - also waits until no response of a snoop from the pair's links that its
       reset closed is queued at the other pair
   * - CONTROL request toggle and send word
     - cleared by the register reset; a write starts its transfer at the next
       ``pclk`` edge
     - kept through the register reset and cleared with the core side of the
       handshake; a write starts its transfer at its own edge with the written
       value

The flush hold is one register a pair in ``pau_snoop``, set while a snoop
context is QUEUED and has seen its origin link's reset, and brought to the
pair's link clock by ``pau_sync``. Once the pair has reopened, its links may
use a closed snoop's id again, so the hold keeps a late response of that
snoop from reaching the host after the id's reuse. The pair's
``lnkXX_flush_req`` stays high meanwhile, which the flush handshake allows,
and ``req_ready`` stays 0 until the pair opens, so the wait is as long as the
other pair's controller holds ``lN_snp_rsp_ready`` at 0.

Keeping the toggle and the send word through a register reset means the
reset neither makes a transfer edge, which the core side would take at once,
nor cancels one that a write has begun. The register reset's own values
then go over as before, once the register side has settled. A write that
finds a transfer still running waits in ``send_pending`` as before, which the
50 core cycles between writes that the interface asks for rule out.

Release 1.7, in ``eco/control_rtl.patch`` on the sources of release 1.6 and
laid out as ECOs on both 1.6 layouts (``pau_eco4`` and ``pau_1ghz_eco4``),
gives the register side the sampled copy of the register reset described
under `Resets`_. In 1.6 the toggle and the send word outlive the register
reset, but the registers that decide a transfer take the reset at once, at
no fixed time against ``pclk``. A reset that falls within the capture window
of an edge can then clear the pending send and the acknowledge synchronizer
at that edge and the settle count one edge later, and in that split the
handshake starts a transfer of the reset values at the next edge. With one
sampled copy every register that the decision reads takes the reset at the
same edge. The patch also moves ``pau_reset_sync_pair`` into a file of its
own.

Floorplan
---------

The outline is derived from the first synthesis and frozen at RTL freeze:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (plan)
   * - Standard cells
     - 8,500 um2
   * - Macros, 12 x 281 um2 and 8 x 234 um2
     - 5,244 um2
   * - Core area less the keep-out at 53%
     - 25,940 um2
   * - Keep-out inside the core
     - 625 um2
   * - Core at 1.2:1
     - about 179 x 149 um

Release 1.0 froze the outline at its RTL freeze (commit ad91d96): a die of
184.842 x 154.44 um (28,547 um2) from 9,185.7 um2 of standard cells. The
register bank clock gates of release 1.1 took the synthesized cells from
65,604 to 46,250, so the outline was derived again at the RTL freeze of
1.1 (commit 16fa83a) by the same rule: 7,763.5 um2 of standard cells and
5,243.4 um2 of macros at 53% of the core less the keep-out and 1.2:1 give a
core of 173.61 x 144.72 um (3,215 sites by 536 rows) and a die of
175.77 x 146.88 um (25,817.1 um2). The east WB column stands under the
keep-out while the core has more than 520 rows, so the derived core holds
it with 16 rows to spare. The flow takes the core from ``frozen_core`` in
``flow/config.tcl``, so the die no longer follows the netlist's area, and
the floorplan check fails where the die differs from the frozen outline by
half a site or half a row.

The monitor keep-out is 25 x 25 um at the northeast corner, with no cells and
M1 to M5 blocked. Signals route on M2 to M7. M8 and M9 carry power only.

Each macro faces a channel of about 12 um that holds the registers of both its
ports. Each side band holds two macro columns with their pins toward the die
edge: the outer column the four WB macros of its link pair (4 x 28 = 112 um)
and the inner column the four ROB macros (4 x 33.6 = 134.4 um), the lower link
of the pair in the south half. The link logic sits between the edge and the
outer column, and the ROB read side faces the core. The west columns are in
R0 and the east columns in MY. On the east side the keep-out leaves about
122 um below it, so the WB column (112 um) is placed under it and the ROB
column stands west of its x range. Link 3's pins sit below the keep-out.

The four OLT macros stand south of the centre as two facing pairs (snoop copy
below, table above), way 0 in MY on the west and way 1 in R0 on the east,
with the C2 compare in the 12 um channel between them, north of the request
intake. The core pipeline, trackers and response assembly fill the centre. The
register and test logic sit at the north centre.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins (plan)
     - Budget
   * - South
     - request, write-back data, response, completion, snoop, snoop
       response, ``core_clk``, ``core_rst_n``, ``scan_clk``
     - 674
     - 400 ps in and out on ``core_clk``
   * - West
     - links 0 and 1, ``lnk01_*``
     - 804
     - 450 ps on ``lnk01_clk``
   * - East
     - links 2 and 3, ``lnk23_*``, below the keep-out
     - 804
     - 450 ps on ``lnk23_clk``
   * - North
     - APB, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 117
     - 5 ns on ``pclk``

A link has 400 pins (57 request header, 15 snoop response, 131 data out,
138 response in, 59 snoop). Side-edge pins are on M4 and south and north pins
on M5, both at a 0.048 um pitch. At two tracks a pin, the 804 pins of a side
edge take 77 um, which fits below the keep-out on the east, and the 674 south
pins take 65 um of the 179 um edge.

Port budgets are taken from the mean clock arrival at the port registers, with
a minimum of 0. Inputs are driven by ``BUFx4_ASAP7_75t_R``, and outputs see
2 fF on the south and north edges and 5 fF on the link edges. Every port has a
register next to it.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - M1, M2
     - rails on every row
   * - M5, M6
     - straps at 5.4 um pitch, M5 also across each macro to reach its M4
       supply pins
   * - M7
     - straps at 10.8 um pitch that join M6 to M8
   * - M8, M9
     - a strap of each net every 10 um (18 VDD and 19 VSS on M9), the
       block's supply pins

Sign-off feeds the grid at points 40 um apart along the M9 straps. Static IR
drop is judged with 3 mW on each 128x64 macro and 2 mW on each 64x64 macro,
52 mW in all (83 mA at 0.63 V), plus the cell power from the activity of the
workload run. The sign-off judges the drop against 3% of the 0.7 V nominal
supply on each rail (21 mV); run r08 measured 2.47% (17.3 mV). With 18 VDD
straps on M9 and four feed points on each (72 in all), the macros alone draw
about 1.2 mA a feed point. The densest spot is each side
band, where 4 ROB and 4 WB macros draw 20 mW within about 40 um of the edge.
The M8 and M9 straps pass over the keep-out, so the grid above the monitor
corner is complete.

Clock trees
-----------

Each of the four functional roots drives its own tree through its
``pau_clock_mux``. The core tree is the largest and reaches the centre, the
OLT channel and the ROB read sides. Each link tree reaches its band's link
logic, the WB read side and the ROB write side. The macro clock pins are
balanced with the registers of their channel.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - Skew within each domain
     - 80 ps
     - 27.3 ps (core_clk, func), 39.8 ps (scan_clk, shift)
   * - Insertion delay per domain
     - 350 ps
     - 310.7 ps (lnk23_clk, func), 332.1 ps (scan_clk, shift)

The figures are the worst over SS, TT and FF from ``make check-clocks`` on
run r06, which measures every register and register-file clock pin on the
extracted layout without derates.

In ``shift`` one clock drives all four trees, so a path between trees sees
their full difference, at FF as well as at SS. The chains are of one domain
each and the pclk end of its chain sits behind a lockup latch, so no chain
path crosses trees. The remaining paths between trees, at the crossings and
at the macro pins, are timed in ``shift`` at both corners with that
difference.
``scan_clk`` enters on the south beside ``core_clk``, so that it does not
lengthen the core tree.

The four trees differ in depth below their muxes (on run r04 about 85 ps
for pclk and 175 to 240 ps for the others at SS), so ``scan_clk`` cannot
reach the muxes on one shared net. The clock tree stage builds its feed after the trees: a
root buffer at the port, hub buffers beside the muxes and a leaf buffer in
front of each mux. It then times the shift arrivals at every clock sink,
feeds the tree that ends last straight from the root until that tree is one
so fed, and puts delay cells in front of each other tree until it ends no
later than the latest one. On r06 this gave one delay cell in front of the
core mux and two in front of the pclk mux.

Budgets
-------

OLT read to hold
~~~~~~~~~~~~~~~~

The path from the table read through the tag compare to the clock-gate
enables that hold the pipeline is one core cycle (1111 ps). At SS with RVT
cells:

.. list-table::
   :header-rows: 1

   * - Item
     - ps (plan)
   * - Macro read, with 10% derate
     - 240
   * - Wire to the compare
     - 15
   * - 39-bit compare, valid and C3/C4 merge
     - 430
   * - Hold fan-out to the gate enables
     - 160
   * - Setup of the enable latch
     - 36
   * - Setup uncertainty
     - 27
   * - Skew
     - 30
   * - OCV, 5%
     - 42
   * - Total
     - 980

That leaves 131 ps. LVT and SLVT cells on the compare bring it to about
270 ps, which gives 291 ps of margin. On the routed layout of run r04 the
path had +106.7 ps of slack at SS with 5% derates. It has not been reported
again on later layouts, where the sign-off's worst setup path lies
elsewhere.

Acceptance to egress
~~~~~~~~~~~~~~~~~~~~

A request taken at edge 0 is in C1 after edge 1, in C2 after edge 2, in C3
after edge 3, and its header is written into the FIFO at edge 4. The spare
wire stage allows edge 5, which meets the stated limit of 5 core cycles
without contention.

Header FIFO depth
~~~~~~~~~~~~~~~~~

A header FIFO frees an entry for its writer only after the read pointer has
crossed back, so a FIFO of depth ``D`` carries at most ``D / R`` entries a
cycle, where ``R`` is the round trip of one entry (the write, two
synchronizer stages to the reader, and two back to the writer), about 5
cycles.

.. list-table::
   :header-rows: 1

   * - Depth
     - Entries a cycle (plan)
     - Flops in 16 FIFOs
   * - 3
     - 0.6
     - about 2,230
   * - 4
     - 0.8
     - about 2,980
   * - 6
     - 1.0 (1.2, limited by the writer)
     - about 4,460

A link needs 0.25 headers a core cycle in each direction at one request a
cycle over four links, so depth 3 already carries the rate with a margin of
2.4. Each step of depth adds 138 bits a link (55 request, 13 snoop response,
7 notice and 63 snoop) and 12 pointer flops a FIFO (two bits in each of the
two pointers and in the two synchronizer stages of each), 744 flops over the
16 FIFOs. Depth 3 is chosen because it comes nearest the planned cell
count: synthesis of one RTL gave 65,732, 67,810, 70,795 and 71,838 cells at
depths 3 to 6. Every depth from 3 to 6 gives the full workload rate in the
testbench (request_rate 1.0000, response_line_rate 0.5000). Above 6,
the 32 contexts would no longer exceed the accepted requests whose headers
have not left (4 pending in skid, C1 and C2, 2 in C3 and C4, and ``4 x D`` in
the FIFOs, 30 at depth 6).

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure
   * - Requests
     - one a core cycle at the sustained workload (four streams of
       consecutive lines at adjacent 2 MB bases, 40% reads, 30% write-backs,
       30% dataless). Consecutive lines never meet in C2, and the folded set
       index spreads the four streams over four quarters of the sets.
   * - Response lines
     - 0.5 a core cycle, one 256-bit beat a cycle. Each ROB gives 128 bits a
       cycle, so two backlogged links keep ``rsp_*`` full.
   * - Link load
     - egress 0.27 data flits and ingress 0.50 flits a link cycle at the
       workload's 40% reads, against 1.
   * - ROB
     - 32 slots a link cover a round trip of 128 core cycles at 0.25
       requests a link a cycle.
   * - OLT
     - 256 lines against at most 128 outstanding (4 links x 32). Random lines
       find a full set for about 9% of requests at 64 outstanding, so
       random traffic is measured and reported, not held to one a cycle.
   * - Size
     - about 12,300 flops and 39,000 cells before the tree and repair (plan).
       Synthesis gives about 15,500 flops and 65,000 cells at depth 3. About
       16,500 of the cells are inverters: every ASAP7 flop with a scan twin
       has only an inverted output, and registers keep their true value for
       the equivalence checks. The 32 snoop contexts with their 46-bit line
       compares take about 16,000 cells. The locked cell ceiling is 100,000.

The testbench's workload run prints ``FIGURE request_rate`` and
``FIGURE response_line_rate`` over at least 4,000 cycles after the pipeline
fills. It has not yet been run.

Protocol models
---------------

The snoop, ordering and hold rules above were checked with two Murphi models
in ``model/`` before their RTL was written. ``make -C model`` builds and runs
them and fails if either fails. ``make -C model faults`` runs each model once
more for every rule with that rule removed, and fails unless every such run
finds an error, so each rule is shown to be needed.

.. list-table::
   :header-rows: 1
   :widths: 16 54 15 15

   * - Run
     - Size
     - States
     - Time
   * - ``messages``
     - 2 links, 2 lines, 2 contexts, 2 ROB slots a link, header FIFO depth
       1, one request credit a link, 2 outstanding agent requests and a
       barrier, 2 accepted unadmitted requests
     - 3.84 M
     - 116 s
   * - ``contexts_limit``
     - as ``messages`` with 1 context and at most 1 host snoop
     - 1.06 M
     - 24 s
   * - ``answers``
     - as ``messages`` with at most 1 host snoop and 1 context, and a host
       that chooses for each snoop whether to hold or answer the line's
       requests
     - 6.47 M
     - 160 s
   * - ``pipeline``
     - 2 sets of 2 ways (lines 0 to 2 in set 0, line 3 in set 1), 3 tracker
       entries, one snoop in flight, 1 context, reduced by symmetry over
       tracker entries
     - 0.66 M
     - 76 s
   * - ``pipeline_reset``
     - as ``pipeline`` with 2 tracker entries and a pair reset that can mark
       the request in C2 or C3
     - 1.22 M
     - 69 s
   * - ``answers2``
     - as ``answers`` with at most 2 host snoops and 2 contexts, reduced by
       symmetry over links, lines and contexts
     - 18.3 M
     - 1623 s

The figures of ``messages``, ``contexts_limit`` and ``answers`` are those of
one ``make -C model`` run with 4 threads on a shared 15-core machine. Those of
``pipeline`` and ``pipeline_reset`` come from ``make -C model pipeline
pipeline_reset pfault_rebind_dropped THREADS=3`` on commit 7ef7fc6, on the
same machine. Each run checks its invariants and that the system can drain to
an idle state from every reachable state.

An admission in the pipeline model may take any free tracker entry, and the
entries are declared as a scalarset, so the pipeline runs keep one state for
each set of states that differ only in the naming of the entries. No rule or
check tells two entries apart, and the reduction is exact.

``answers2`` is not part of ``make -C model`` because of its time; run it
with ``make -C model answers2``. Its figures come from one run with 8
threads: the search took 195 s and the drain check, which runs on one
thread, the rest, in 1.3 GB. Links, lines and contexts are declared as
scalarsets, and the run keeps one state for each set of states that differ
only in the naming of these. No rule or check of the model tells two links,
two lines or two contexts apart, and the model checker rejects any operation
that would, so the reduction loses no behaviour. It is exact, with no hash
compaction. ``make -C model faults2`` runs the same reduced size without the
binding kept after the answer, without the host's order for grants, and with
one context, and each run must fail. The first two fail on the directory
invariant, and the third in the drain check (13.4 M states, 901 s with 4
threads).

The message model has the agent, the unit (the pipeline collapsed into one
admission step) and a host with independent channels for each link. The agent
holds each line in I, S or M. A read returns S or M, a dataless request
upgrades S to M without data, and a write-back leaves M. Data are modelled
by whether each copy of a line is current, and a write by the owner makes
every other copy stale. The agent answers a snoop
with I, after sending the write-back of a modified line. The host answers in
any order, returns a request credit only when it answers, holds every request
of a line while its own snoop of that line is open, keeps at most one snoop
open a line, and takes a snoop response from link ``k`` only after the
headers that left link ``k`` before it. It checks that a line never has two
owners, that a valid copy is never stale, that a snoop response reaches the
host after every write-back that the agent sent before it, that the host's
directory covers the agent's copy, that a line has one admitted request, and that no message arrives in a state that does not
expect it.

The pipeline model is cycle accurate for C1 to C4, the rebind register
behind C4 (``r1_*``), the valid flops, both table copies, the in-flight
compares, the holds and releases. One snoop at a time is looked up in the
three stages of the RTL: the read of the table copy, the compare with both
ways and with C4 (not C3), and the decision, in which a hit on a request
released in that cycle or the one before is a miss. A read of a row written
on the same edge returns either the reader's own line or a tag that matches
nothing. A context takes rebinds from the cycle after its lookup result is
written. The model checks that no line is admitted twice, that every way is
held by exactly the request its flop says, and that table rows match their
requests. Its binding invariant asks every open context to be bound to the
request of its line that has left the rebind register and was not dropped,
and never to be unparked while bound to a dropped request. A request in C3,
C4 or the rebind register is not checked against the contexts, because the
send stage holds an unbound response while a request of its line is there.

In ``pipeline_reset`` the reset of a link pair can mark the request in C2, or
in C3, in any cycle. That request is admitted as dropped: on the edge that
writes its row it takes its tracker slot already done, and it holds its way
and its line until its release. The rebind register loads only a request
that was not dropped (``r1_valid`` takes ``c4_valid && !c4_drop``), and the
run passes. ``pfault_rebind_dropped`` lets it load every request, as the 1.2
sources do, and fails. A lookup that finds a dropped request in the table
copy or in C4 binds to it and parks, and the request's LINK_DOWN release
ends the binding, so the invariant allows a parked binding. A scratch copy of
the model whose invariant forbids every binding to a dropped request fails
with the fix (22717 states, one thread, on commit 7ef7fc6), on a context
parked on a dropped request that the lookup met in C4.

The runs with the pair reset use two tracker entries. A trial with three
(heuristic symmetry, 3 threads) explored 5.5 M states in 215 s and reached
its 280 s limit before the drain check ended. Two entries still let both ways of a set be taken while a third line
waits in C2 across the reset and is admitted as dropped when one of them is
released.

What the models found:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Rule
     - Failing case without it (fault run)
   * - Binding ends at release
     - Read of L answered M on link 0, then a snoop of L on link 0 is parked
       behind it. After the release the agent writes back L and answers. A
       binding kept to the released read lets the answer leave before the
       write-back, and the host completes the snoop from stale memory
       (``fault_unbind``).
   * - Lookup in the release cycle is a miss
     - The lookup hits a request released on the same edge and opens a
       context bound and parked on a request that no longer exists
       (``pfault_same_cycle``).
   * - Mask the way written on the read edge
     - A snoop of line B is read on the edge where the row of line A (same
       set) is written. The undefined data show B, A's flop is set, and the
       context is bound to A's request (``pfault_mask``).
   * - Rebind on the OLT write
     - A request and a snoop of one line, admitted and looked up in the same
       cycle: a rebind at admission misses the context, which is not yet
       open, and the lookup did not see C2 (``pfault_rebind_admit``).
   * - A dropped request takes no rebind
     - A request of L, marked down in C2 by a pair reset, is admitted as
       dropped at the end of the compare cycle of a snoop of L. The compare
       does not see C2, and the context opens unbound. Two edges after its
       row is written the request reaches the rebind register and binds the
       context, unparked, to a request that never sends a header
       (``pfault_rebind_dropped``).
   * - Host snoops on the answering link
     - Read of L answered S on link 0, snoop of L sent on link 1, looked up
       before link 0's notice is popped, answered I by the agent, and the
       release then installs S: two owners (``fault_host_link``).
   * - Host limit of outstanding snoops
     - With one context and two host snoops, the context is held by a
       response waiting for a request of its line that sits behind a barrier,
       the barrier waits for a request that the host holds for its open
       snoop, and that snoop waits for the context (``fault_one_context``).
   * - Binding kept after the answer
     - Read of L admitted on link 0, snoop of L sent on link 1 while the
       host answers the read S, the snoop bound to the read and answered I.
       If the release ends the binding, the response leaves on link 1, the
       host clears its entry while the agent holds S (``fault_keep_answered``).
   * - Host reads a grant as covered only for a request that reached it
       before the snoop
     - The agent answers a snoop unbound, then sends a read that the host
       answers S on another link while the snoop is open. The response
       arrives on the origin link and a host that clears its entry loses the
       agent's copy (``fault_host_grant``).

The runs also show each earlier rule to be needed: the wait for
``rsp_count`` (``fault_rsp_count``) and parking (``fault_park``) end with two
owners; the hold for unadmitted requests (``fault_hold_unbound``), rebinding
(``fault_rebind``) and the wait for the header (``fault_header``) end with a
response ahead of a write-back; holding a bound response for unadmitted
requests (``fault_hold_bound``) and a snoop response queued behind request
headers (``fault_shared_egress``) deadlock; and the same-line hold
(``fault_same_line``), the C3 and C4 compares (``pfault_c3_compare``,
``pfault_c4_compare``) and counting C3 as taken (``pfault_c3_occupies``) are
each needed to keep one request a line and one request a way.

The deadlock that the host limit prevents needs 33 open host snoops to
modified lines in the full unit, which is beyond the model's size, so that
rule rests on reasoning backed by the small case. The models leave out:

* resets other than the mark that a pair reset leaves on the request in C2
  or C3 (every other request and context is taken to belong to other pairs,
  and the pair to be up again when the dropped request reaches the rebind
  register, which is the case that binds), the LINK_DOWN completion of
  outstanding requests, the unbinding on a link in reset, the flush
  handshake and register writes,
* in the pipeline model, the agent's answers (a release always ends the
  binding), the send stage, headers, the written sequence and the egress, for
  which the binding invariant stands in,
* flit timing, the write-back data channel (data travel with the header) and
  the snoop-response FIFO as a queue,
* steering, which is replaced by a free choice of link for each request,
* in the message model, the pipeline timing, and in the pipeline model,
  barriers, links, per-link release order and more than one snoop in flight,
* sizes above those in the table, in particular 6-bit sequence numbers (the
  model uses 2 bits with the same compare) and deeper FIFOs.

Each counterexample is replayed on the RTL by a directed case of the
testbench, in the ``snoops`` run for the snoop rules, in the ``conflicts``
run for the pipeline rules and, from the release 1.5 bench on, in the
``reset_link`` run for the dropped request. ``reset_link`` also holds one
case of the egress rule of a pair reset, which the models leave out. A case
places its stimulus on the race cycle and checks the outcome that the rule
protects. The testbench counts the race cycle from the ports and prints the
count as a ``COVER`` line, and a count of 0 fails the run.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Rule
     - Count
     - Race cycle counted
   * - Counting C3 as taken
     - ``c3_way_race``
     - Two lines of one empty set are accepted on consecutive edges into an
       empty pipeline, so the second is in C2 while the first is in C3.
   * - Lookup in the release cycle is a miss
     - ``release_lookup_race``
     - The request of the snoop's line is released on the edge that reads
       the snoop copy, or on the next edge.
   * - Mask the way written on the read edge
     - ``written_row_race``
     - The row of another line of the snoop's set is written on the edge that
       reads the snoop copy, over a row that still holds the snoop's line.
   * - Rebind on the OLT write
     - ``admit_lookup_race``
     - A request of the snoop's line, in C2 during the lookup's compare
       cycle, is admitted at its end.
   * - Hold for unadmitted requests, and rebinding
     - ``unadmitted_lookup_race``
     - The snoop is looked up while a write-back of its line waits in C2
       behind a full set, after the read of the line was released.
   * - Binding ends at release
     - ``unbind_answer_race``
     - The agent answers one edge after the release of the request that the
       snoop was bound to, with a write-back of the line accepted between the
       release and the answer.
   * - A dropped request takes no rebind
     - ``dropped_rebind_race``
     - A read marked down in C2 by its pair's reset is admitted as dropped
       after the pair reopens, and its row is written with its slot done. It
       then passes C4 and reaches the rebind register while a context of its
       line from the other pair is open and unparked, answered and bound to
       no request. Without the fix the register binds that context to the
       read, as in the ``pfault_rebind_dropped`` counterexample.
   * - A lookup that meets a dropped request in C4 parks
     - ``dropped_c4_race``
     - The snoop reads the snoop copy on the edge on which the dropped read
       is in C4, so the compare against C4 finds it.
   * - A lookup that meets a dropped request in the table copy parks
     - ``dropped_table_race``
     - The snoop reads the snoop copy 1 to 4 edges after that edge and
       before the read's LINK_DOWN release.
   * - A response queued before its origin pair's reset leaves on that
       link
     - ``queued_response_reset``
     - The response is offered on the read's link, which holds its ready at
       0, when the origin pair's reset is asserted (interface, Reset of a
       link pair).

A request accepted into an empty pipeline with nothing to hold it in C2
spends one cycle in each stage, so it is admitted 2 edges and its row is
written 3 edges after its acceptance. The interface does not fix the timing
of the snoop side, so the testbench takes it from the RTL. A snoop that waits
for nothing reads the snoop copy 3 core edges after the first core edge that
follows its write into the snoop FIFO, and is offered on ``snp_*`` 4 edges
after that read while the port is idle and no other snoop is in the unit. A
change of that timing shows as a count of 0.

The ``reset_link`` cases find the dropped read's C4 edge from the ports, 4
core edges after the first completion of the two requests that hold its set.
The rebind case must fail without the fix (the 1.2 sources, from which the
grade is also built) and pass with it. In the lookup cases the snoop must
be offered only after the read's LINK_DOWN release, and every response must
leave on its origin link, with and without the fix.

The counts are the same at 1.111, 0.997 and 1.003 ns: ``c3_way_race`` 4,
``release_lookup_race`` 4, ``written_row_race`` 1 and ``admit_lookup_race`` 2
in ``conflicts``, and ``unadmitted_lookup_race`` 2 and ``unbind_answer_race``
1 in ``snoops``. Moving each case's stimulus by one edge on a scratch copy of
the testbench took its count to 0 and failed its run.

In ``reset_link`` at seed 8 the counts are ``dropped_rebind_race`` 2,
``dropped_c4_race`` 2, ``dropped_table_race`` 4 and ``queued_response_reset``
2 at 1.111, 0.997 and 1.003 ns, without and with the fix. Without the fix
the run fails on four errors, two in each trial of the rebind case, and with
the fix it passes. These figures come from runs of the bench patch before
its fold cases were merged, whose ``reset_link`` part is the same, built as
the sign-off builds its RTL bench. The committed patch is run in run r17.
The one-edge shift of the stimulus was not run for the ``reset_link``
cases.

The bench host keeps the two host rules and checks them in every run. A line
that a link answered is snooped only on that link until the next request of
the line reaches a link, and no link offers a snoop while 32 are outstanding
at the unit. A third check fails a run when a link holds a request for a
snoop of its line that it has not sent. Each check failed once on a scratch
host that breaks its rule.
