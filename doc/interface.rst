Quillota-PAU interface
======================

Quillota-PAU (block ``pau``) joins the coherent agent of an accelerator to
four CXL.cache links. You send requests for 64-byte lines on one channel,
and the unit steers each request to a link, holds it back while its line is
already outstanding, and returns response lines and completions to you in
per-link sequence order. Snoops from the links come to you through the unit,
and your answers go back on the link that holds the snooped line's request.
APB registers select the steering hash and the enabled links.

This document gives what you see at the ports and registers. It is the
reference for the agent, the link controllers and the testbench.

Clocks
------

Every port belongs to one clock, and every transfer is taken on the rising
edge of that clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Ports
   * - ``core_clk``
     - 900 MHz (1.111 ns)
     - request, write-back data, response, completion, snoop, snoop response
   * - ``lnk01_clk``
     - 1.0 GHz
     - links 0 and 1, ``lnk01_flush_*``
   * - ``lnk23_clk``
     - 1.0 GHz
     - links 2 and 3, ``lnk23_flush_*``
   * - ``pclk``
     - 100 MHz
     - APB
   * - ``scan_clk``
     - 100 MHz
     - scan shift, and every port in scan mode

The four functional clocks are asynchronous to each other. Hold
``scan_mode`` at 0 in functional operation.

Where this document names the Nth edge of a clock after an event, it counts
rising edges of that clock, and the first rising edge after the event is
the 1st.

``scan_en`` must be 0 in functional operation too. In the laid-out block it
selects the scan input of every register, so one rising edge of a clock with
``scan_en`` at 1 shifts every scan chain of that clock and the state of the
unit is lost. Reset every domain after such an edge, before further traffic.
An RTL simulation has no scan chains and shows another effect: every
clock-gated register bank loads at every edge while ``scan_en`` is 1, so every
tracker slot of every link takes the tag, set, way and read class of the
request in the unit's admission stage. Neither effect is part of the function.

With ``scan_mode`` at 1 and ``scan_en`` at 0, every clock domain runs on
``scan_clk`` whatever the levels of the four functional clocks, and the ports
work as in functional operation with ``scan_clk`` as their clock. Keep every
reset released while ``scan_mode`` is 1. Change ``scan_mode`` only while
``scan_clk`` and the functional clocks are at 0, and reset the unit after
leaving scan mode.

Handshake rules
---------------

Every channel below is a valid/ready channel. A transfer takes place on a
rising edge at which both valid and ready are 1. These rules hold for you and
for the unit alike:

* Once valid is 1, it stays 1 and the payload stays unchanged until the
  transfer. A valid is never dropped before its ready, unless the logic on
  either side of the channel is reset.
* Valid never waits for ready. Ready may rise and fall at any time.
* A channel that carries several beats (``rsp_*``, ``wb_*``, ``lN_txd_*``
  and ``lN_rx_*``) marks the last beat of a unit of data with its
  ``_last`` signal where it has one.
* No valid or ready output of the unit is 1 while the logic behind the port
  is in reset, so no port transfers anything in reset (see `Resets`_).

Every output of the unit comes from a register, apart from the AND with the
asynchronous reset described under `Resets`_.

Ports
-----

Widths are in bits. ``N`` is the link number, 0 to 3. Links 0 and 1 use
``lnk01_clk`` and links 2 and 3 use ``lnk23_clk``.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - core reset, active low
   * - ``lnk01_clk``, ``lnk23_clk``
     - in
     - 1
     - 
     - link pair clocks
   * - ``lnk01_rst_n``, ``lnk23_rst_n``
     - in
     - 1
     - link pair clock
     - link pair resets, active low
   * - ``lnk01_flush_req``, ``lnk23_flush_req``
     - out
     - 1
     - link pair clock
     - the pair asks its link controllers to drop old transactions
   * - ``lnk01_flush_ack``, ``lnk23_flush_ack``
     - in
     - 1
     - link pair clock
     - the link controllers have dropped them
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock
   * - ``apb_rst_n``
     - in
     - 1
     - pclk
     - register reset, active low
   * - ``scan_clk``
     - in
     - 1
     - 
     - scan shift clock
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - 
     - 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - scan chain outputs, 0 while ``scan_mode`` is 0

Request
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - core_clk
     - you offer a request
   * - ``req_ready``
     - out
     - 1
     - core_clk
     - the unit takes it
   * - ``req_addr``
     - in
     - 46
     - core_clk
     - line address, physical address bits 51:6
   * - ``req_opcode``
     - in
     - 4
     - core_clk
     - opcode, see `Requests`_
   * - ``req_tag``
     - in
     - 10
     - core_clk
     - your tag, returned with the response or completion

Write-back data
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``wb_valid``
     - in
     - 1
     - core_clk
     - you offer a beat of write-back data
   * - ``wb_ready``
     - out
     - 1
     - core_clk
     - the unit takes it
   * - ``wb_data``
     - in
     - 256
     - core_clk
     - half a line, two beats a line

Response and completion
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rsp_valid``
     - out
     - 1
     - core_clk
     - a beat of a response line
   * - ``rsp_ready``
     - in
     - 1
     - core_clk
     - you take it
   * - ``rsp_tag``
     - out
     - 10
     - core_clk
     - tag of the read
   * - ``rsp_status``
     - out
     - 2
     - core_clk
     - status, see `Status codes`_
   * - ``rsp_data``
     - out
     - 256
     - core_clk
     - half a line
   * - ``rsp_last``
     - out
     - 1
     - core_clk
     - 1 on the second beat
   * - ``cpl_valid``
     - out
     - 1
     - core_clk
     - a completion
   * - ``cpl_ready``
     - in
     - 1
     - core_clk
     - you take it
   * - ``cpl_tag``
     - out
     - 10
     - core_clk
     - tag of the dataless request, write-back or barrier
   * - ``cpl_status``
     - out
     - 2
     - core_clk
     - status

Snoop and snoop response
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``snp_valid``
     - out
     - 1
     - core_clk
     - a snoop for you
   * - ``snp_ready``
     - in
     - 1
     - core_clk
     - you take it
   * - ``snp_addr``
     - out
     - 46
     - core_clk
     - line address, bits 51:6
   * - ``snp_opcode``
     - out
     - 3
     - core_clk
     - snoop opcode as the link sent it
   * - ``snp_id``
     - out
     - 5
     - core_clk
     - snoop context, 0 to 31
   * - ``snp_rsp_valid``
     - in
     - 1
     - core_clk
     - your answer to a snoop
   * - ``snp_rsp_ready``
     - out
     - 1
     - core_clk
     - 1 whenever the core side is out of reset
   * - ``snp_rsp_id``
     - in
     - 5
     - core_clk
     - the ``snp_id`` of the snoop you answer
   * - ``snp_rsp_opcode``
     - in
     - 3
     - core_clk
     - response opcode, passed to the link

Link egress, per link
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``lN_tx_valid``
     - out
     - 1
     - link
     - a request header
   * - ``lN_tx_ready``
     - in
     - 1
     - link
     - the link controller takes it
   * - ``lN_tx_addr``
     - out
     - 46
     - link
     - line address
   * - ``lN_tx_opcode``
     - out
     - 4
     - link
     - the request's opcode
   * - ``lN_tx_slot``
     - out
     - 5
     - link
     - slot of the request, to be returned with its response
   * - ``lN_txd_valid``
     - out
     - 1
     - link
     - a flit of write-back data
   * - ``lN_txd_ready``
     - in
     - 1
     - link
     - the link controller takes it
   * - ``lN_txd_data``
     - out
     - 128
     - link
     - a quarter line
   * - ``lN_txd_last``
     - out
     - 1
     - link
     - 1 on the fourth flit of a line
   * - ``lN_snp_rsp_valid``
     - out
     - 1
     - link
     - a snoop response
   * - ``lN_snp_rsp_ready``
     - in
     - 1
     - link
     - the link controller takes it
   * - ``lN_snp_rsp_id``
     - out
     - 8
     - link
     - the snoop's id on its origin link
   * - ``lN_snp_rsp_opcode``
     - out
     - 3
     - link
     - your ``snp_rsp_opcode``
   * - ``lN_snp_rsp_origin``
     - out
     - 2
     - link
     - the link the snoop came from

Link ingress, per link
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``lN_rx_valid``
     - in
     - 1
     - link
     - a flit of a response
   * - ``lN_rx_ready``
     - out
     - 1
     - link
     - the unit takes it
   * - ``lN_rx_slot``
     - in
     - 5
     - link
     - slot of the request answered
   * - ``lN_rx_status``
     - in
     - 2
     - link
     - status, the same on every flit of a response
   * - ``lN_rx_data``
     - in
     - 128
     - link
     - a quarter line (ignored for other than reads)
   * - ``lN_rx_last``
     - in
     - 1
     - link
     - 1 on the last flit of a response
   * - ``lN_snp_valid``
     - in
     - 1
     - link
     - a snoop from the link
   * - ``lN_snp_ready``
     - out
     - 1
     - link
     - the unit takes it
   * - ``lN_snp_addr``
     - in
     - 46
     - link
     - line address
   * - ``lN_snp_opcode``
     - in
     - 3
     - link
     - snoop opcode, passed to you
   * - ``lN_snp_id``
     - in
     - 8
     - link
     - the link's id for the snoop

APB
~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - 1 whenever the registers are out of reset
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - 1 for an address not in the register map

Requests
--------

A request names one 64-byte line by ``req_addr`` (physical address bits
51:6). Keep every ``req_tag`` unique among your requests that have not yet
had their response or completion. The unit does not look at the tag.

.. list-table::
   :header-rows: 1

   * - ``req_opcode``
     - Class
     - What follows
   * - ``4'b00xx``
     - read
     - a response line of two beats on ``rsp_*``
   * - ``4'b01xx``
     - dataless
     - one completion on ``cpl_*``
   * - ``4'b1000`` to ``4'b1110``
     - write-back
     - you send two beats on ``wb_*``, and get one completion on ``cpl_*``
   * - ``4'b1111``
     - barrier
     - one completion on ``cpl_*``, see `Barriers`_

The opcode is passed unchanged to ``lN_tx_opcode``. A barrier is never sent to
a link, and its address is ignored.

Steering
~~~~~~~~

The unit sends each request, apart from barriers, to one link, chosen from the
line address ``A`` (bits 51:6) by the hash that ``hash_sel`` selects:

.. list-table::
   :header-rows: 1

   * - ``hash_sel``
     - Link before remapping
   * - 0
     - XOR of the 2-bit groups ``A[7:6]``, ``A[9:8]``, up to ``A[51:50]``
       (consecutive lines rotate over the links)
   * - 1
     - XOR of the groups ``A[9:8]`` up to ``A[51:50]`` (granules of four lines)
   * - 2
     - XOR of the groups ``A[13:12]`` up to ``A[51:50]`` (4 KB pages)
   * - 3
     - ``A[7:6]``
   * - 4 (from release 1.2)
     - fold of the 2 MB page number ``A[51:21]``: link bit 0 is the XOR of
       ``A[21]``, ``A[23]``, up to ``A[51]``, and link bit 1 the XOR of
       ``A[22]``, ``A[24]``, up to ``A[50]`` (every line of a 2 MB page goes
       to one link, and pages 0 to 3 go to links 0 to 3)
   * - 5 to 7 (from release 1.2)
     - reserved, steered as 4

If the chosen link is disabled in ``link_enable``, the next enabled link
upward, modulo 4, is taken. With no link enabled, ``req_ready`` stays 0.

In release 1.1, ``hash_sel`` is two bits wide and only the values 0 to 3
exist. From release 1.2 it is three bits wide. A value of 4 to 7 changes only
the link choice. The set index, the remapping past disabled links and the
snoop side are the same for every value.

Write-back data
~~~~~~~~~~~~~~~

For every write-back that the unit has accepted, you send two beats on
``wb_*`` after the request's transfer, in the order of the write-backs. Send
them even if the write-back has already completed with LINK_DOWN, because the
unit counts them. Beat 0 carries line bytes 0 to 31 (``wb_data[7:0]`` is byte
0) and beat 1 bytes 32 to 63. The unit may hold ``wb_ready`` at 0 while its
write-back buffers are full.

Responses and completions
~~~~~~~~~~~~~~~~~~~~~~~~~

A read gets a line of two beats on ``rsp_*``. Both beats carry the read's tag
and status, beat 0 carries bytes 0 to 31 and beat 1, with ``rsp_last`` at 1,
bytes 32 to 63. Once beat 0 has been transferred, ``rsp_valid`` stays 1 until
beat 1 has been transferred, and no other line comes between them. The data
are the four flits that the link returned for the read, flit 0 in
``rsp_data[127:0]`` of beat 0 and flit 3 in ``rsp_data[255:128]`` of beat 1.
On a LINK_DOWN line every data bit is 0.

Dataless requests, write-backs and barriers get one completion on ``cpl_*``
with their tag and status.

A request is outstanding from its acceptance until its last beat or its
completion has been transferred to you. That transfer is its release.

Status codes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - the link answered normally
   * - 1
     - ERROR
     - the link answered with an error
   * - 2
     - LINK_DOWN
     - the request's link pair was reset before it was answered
   * - 3
     - reserved
     - passed through as the link sent it

Statuses 0, 1 and 3 are the ``lN_rx_status`` that the link returned. Status 2
is made by the unit alone, and link controllers never send it.

Link side
---------

Request headers
~~~~~~~~~~~~~~~

Each link receives the headers of its requests on ``lN_tx_*`` in the order in
which you sent them. ``lN_tx_slot`` counts up by one, modulo 32, with each
header of the link, starting at 0 after a core reset. A reset of the link pair
alone does not restart the count, and requests completed with LINK_DOWN keep
the slots that they took, so the first header after such a reset can carry any
slot and the count goes on from there. A link has at
most 32 requests between header and release, so a slot is taken again only
after the request that last held it has been released to you.

The link controller answers every header once, with the header's slot on
``lN_rx_slot``, in any order against its other headers. A read is answered by
four flits, flit 0 first, with ``lN_rx_last`` at 1 on the fourth. Every other
request is answered by one flit with ``lN_rx_last`` at 1, whose data are
ignored. The flits of one response are consecutive, with no flit of another
response between them, but there may be idle cycles between them.

Write-back data flits
~~~~~~~~~~~~~~~~~~~~~

The data of a write-back leave on ``lN_txd_*`` as four flits, flit 0 (line
bytes 0 to 15) first and ``lN_txd_last`` at 1 on the fourth. Lines leave in the
order of the link's write-back headers, and the first flit of a line never
leaves before its header. Headers of other requests may leave between them.
A link controller may answer a write-back before its data have arrived.

A line is due once its header has left on ``lN_tx_*``, its second beat has
been transferred on ``wb_*``, and every earlier line of the link has left.
While a line is due, ``lN_txd_valid`` is 0 at no more than 10 consecutive
rising edges of the link clock, before the first flit and between flits alike.
The bound follows from the path of the second beat at the nominal clocks. In
the 5 core cycles after its transfer, the unit stages the beat, finishes the
line's four row writes into the write-back buffer (one row a cycle) and
registers the Gray-coded write pointer. These 5.56 ns contain at most 6 rising
edges of the link clock. The pointer then passes a two-flop synchronizer, and
the buffer read and the data register take one link cycle each, which adds 4
edges. When the header leaves after the line is already in the buffer, or a
flit waits only for the one before it, the wait is shorter.

Snoops
~~~~~~

A link controller sends snoops on ``lN_snp_*`` with an 8-bit id that is unique
among its open snoops. A snoop is open from its transfer until its response
arrives on any link, or until a reset of its link. Keep at most one snoop open
for each line over all four links.

Each snoop that the unit takes is offered to you on ``snp_*`` with a context
number in ``snp_id``. The unit has 32 contexts. While none is free, snoops
wait in a queue of each link, and ``lN_snp_ready`` falls when that queue is
full. A context is open from the offer until its response
has left on a link, and ``snp_id`` is never offered again while open. Answer
every snoop that you take, once, with its ``snp_id`` in ``snp_rsp_id``. The
unit takes your answer at once, and ``snp_rsp_ready`` is 1 whenever the core
side is out of reset, from the 9th ``core_clk`` edge after ``core_rst_n``
rises.

The order in which you are offered snoops that are ready at the same time is
free, but the wait of each is bounded. A snoop is ready once the unit has
looked it up, or, if it found its line's response already in the unit, once
that request has been released (see the end of this section). The unit chooses
among the ready contexts in turn, and while a snoop is ready no other context
is chosen twice ahead of it. That allows at most 31 other snoops. Two more,
chosen before it was ready, can still wait in the ``snp_*`` output register and
the skid register behind it. You therefore take at most 33 other snoops between
the cycle in which a snoop becomes ready and its own transfer.

You can check this at the ports. Take a snoop whose line had no outstanding
request, and whose link pair was not reset, from its transfer on ``lN_snp_*``
until it was offered to you. The unit takes and looks up the snoops of one link
in order, so that snoop is ready at the latest when a snoop that arrived after
it on the same link is offered. Count the snoops offered to you from that
offer, which counts, up to its own, which does not. They all have different
``snp_id`` values, and there are at most 31 of them.

The response leaves as ``lN_snp_rsp_*`` with the snoop's own id, its origin
link and your opcode, on one link chosen as follows:

* The snoop is bound to the request for its line that is outstanding when the
  unit looks the snoop up, if there is one. Because a line has one admitted
  request at a time (see `Ordering and conflicts`_), there is at most one.
* While the context is open, each later request for the line that the unit
  admits binds the context again. A request that is released with LINK_DOWN
  without sending a header does not, and a context that the lookup bound to
  such a request is unbound by its release.
* While the context is bound to no request, your answer is held as long as a
  request for the line that you sent before the answer, or in the same cycle,
  has not been admitted. Until the response has left, it is also held while a
  request for the line that you sent after the answer has been accepted and
  not yet admitted. That request then binds it.
* A bound response leaves on the link of its request, after that request's
  header has left. An unbound response leaves on the snoop's own link.

Snoop responses never wait behind request headers, and one held response
never delays another.

From the ports you can tell the outcome as follows. Take the requests for the
snooped line that you sent no later than your answer and that had not been
released when the snoop arrived at the unit. A request that is released with
LINK_DOWN without sending a header is not one of them. If there are none, or
all of them had been released before your answer, the response leaves on the
origin link. Otherwise it leaves after the header of the oldest of them, on
the link of one of them. In every case the response may instead leave on the
link of a request for the line that you sent after your answer and that was
admitted before the response left, after that request's header.

The unit can keep these rules only if the link controllers and the agent
keep three of their own:

* After a link controller has answered a request for a line on link ``k``,
  the host sends snoops of that line only on link ``k`` until it receives
  another request for the line. Nothing in the unit can order a response that
  is still in flight on one link against a snoop that arrives on another.
* The four link controllers together keep at most 32 snoops outstanding at the
  unit (sent, with no response yet), and hold a request of a line only for a
  snoop that they have already sent. A snoop then always finds a free context,
  and no context waits for a request that waits for a context.
* You answer a snoop of a modified line by sending its write-back first and
  the snoop response after it, and you can answer one snoop while a
  write-back for another waits for ``req_ready``.

A link controller may answer a request for a line while its own snoop of that
line is open. The snoop response then shows that your answer covers that
grant in one case only: the request had reached the controller before it sent
the snoop, the response arrives on another link than the grant, and no
request for the line has reached any link controller since the grant. In
every other case the controller must assume that you may still hold what it
granted, because the response to a snoop that you answered before sending the
request can leave on the origin link.

Snoops and responses of one link keep their order. If a link returns the
last flit of a response before it sends a snoop for the same line, you see
that request released before the snoop is offered to you. A snoop that finds
its line's response already in the unit, from any link, also waits for that
release. Against responses of other lines and other links the order is free.

Ordering and conflicts
----------------------

The unit takes requests in order and admits them in order. A request that
must wait holds every request behind it, so ``req_ready`` falls when the
pipeline is full.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests meet on
     - Outcome
   * - one line, on any links, any opcodes
     - The later request is sent to its link only after the earlier one has
       been released to you. Releases for one line come in the order of the requests.
   * - one set, two lines
     - Both are admitted. A set holds two lines.
   * - one set, three lines
     - The third waits until one of the first two has been released, then
       goes on. Requests behind it wait too.
   * - one link
     - Releases come in the order of the requests. The last beat or completion of a request
       is never transferred before that of an older request of the same link,
       though the two may share a cycle.
   * - different links
     - The order of releases is free.
   * - one slot
     - A slot is used again only after its previous request was released.
   * - a barrier
     - See `Barriers`_.
   * - ``rsp_*`` and ``cpl_*`` of different links
     - Free.
   * - a snoop and a request
     - See `Snoops`_. A barrier holds no snoop.
   * - a change of ``hash_sel`` or ``link_enable``
     - See `Changing the steering`_.

The set of a line is a 7-bit XOR fold of ``A``. In the third term ``A[21]``
lands on set bit 6 and ``A[27]`` on set bit 0:

.. code-block:: text

   set = A[12:6] ^ A[19:13]
       ^ {A[21], A[22], A[23], A[24], A[25], A[26], A[27]}
       ^ A[34:28] ^ A[41:35] ^ A[48:42] ^ {4'b0, A[51:49]} ^ {6'b0, A[20]}

Four streams at adjacent 2 MB bases fall into four different quarters of the
sets.

Barriers
~~~~~~~~

A barrier completes on ``cpl_*``, with status 0 (OK), after every request
that you sent before it has been released. No request sent after it is sent
to a link until every request sent before it has been released. The order of
the barrier's completion against the releases of later requests is free.

Changing the steering
~~~~~~~~~~~~~~~~~~~~~

A write to CONTROL takes effect between two requests. A request that the unit
accepts at the 25th ``core_clk`` edge after the end of the write's access
phase, or later, uses the new setting. A request whose header had left before
the write used the old one. A request is steered when it leaves the intake,
which can be well after its acceptance while the pipeline is stalled, so each
request in between uses one or the other. Once a request has used the new
setting, every later one does. This holds when the previous write is at least
50 core cycles older. A register reset counts here as a write whose access
phase ends two ``pclk`` cycles after ``apb_pready`` rises, because the
register side lets the synchronizers of both sides settle for two ``pclk``
edges before it sends its reset values.

A request for a line that is still outstanding on another link, because the
steering changed, waits for it like any request for an outstanding line.
Requests already sent to a link that becomes disabled are answered and
released as usual. With no link enabled, ``req_ready`` stays 0 until a write
enables one, and requests already accepted complete as usual.

Registers
---------

The registers sit on APB3 on ``pclk``. ``apb_pready`` is 1 whenever the
registers are out of reset, so an access takes two cycles. An address outside
the map returns ``apb_pslverr`` at 1 and ``apb_prdata`` at 0, for reads and
writes. Writes to read-only registers are ignored without error.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - read-only
     - 0x5041_5501
     - identification
   * - 0x004
     - CONTROL
     - read/write
     - 0x0000_0F00
     - [2:0] ``hash_sel`` ([1:0] in release 1.1, where bit 2 reads 0),
       [11:8] ``link_enable`` (bit ``N`` enables link ``N``), other bits
       read 0
   * - 0x008
     - STATUS
     - read-only
     - 
     - [0] request intake open (0 while no link is enabled), [1] link pair
       0-1 open, [2] link pair 2-3 open, [3] core copy of CONTROL present,
       other bits 0

STATUS bits are sampled from the core and link sides through synchronizers,
so a read shows the state of up to 4 ``pclk`` cycles before the end of its
access phase. With traffic stopped and a link enabled, STATUS reads 0xF.

Resets
------

Each reset port is active low, asserted asynchronously and released
synchronously inside the unit. The unit holds every valid and ready output of
a port at 0 from the moment the logic behind that port enters reset, and
during the release, so no port transfers anything in reset. The link ports
stay closed until the flush handshake below has completed.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum length
     - What it does
   * - ``core_rst_n``
     - 17.8 ns in both grades, which is at least 16 ``core_clk`` cycles and
       16 cycles of each link clock
     - Clears the core side and both link pairs. Requests, write-back data
       due, snoops and snoop responses of before the reset are dropped, and
       nothing more is returned for them. The registers keep their values, and
       the core side asks for CONTROL again. ``req_ready`` stays 0 until
       CONTROL has arrived and both link pairs have been flushed.
   * - ``lnk01_rst_n``, ``lnk23_rst_n``
     - 17.8 ns in both grades, which is at least 16 cycles of the link
       clock and 16 ``core_clk`` cycles
     - Clears the pair's link side and the core side's queues for its two
       links. See `Reset of a link pair`_.
   * - ``apb_rst_n``
     - 4 ``pclk`` cycles (40 ns)
     - Sets the registers to their reset values. Traffic goes on, and the
       steering changes as after a write to CONTROL.

A reset shorter than its minimum is outside this specification. Resets may be
asserted alone or together, in any phase of any clock.

Reset of the core side
~~~~~~~~~~~~~~~~~~~~~~

``req_ready``, ``wb_ready``, ``rsp_valid``, ``cpl_valid``, ``snp_valid`` and
``snp_rsp_ready`` are 0 while ``core_rst_n`` is 0 and stay 0 until the core
side is out of reset. Treat the agent's side as reset too: forget every request,
write-back and snoop of before the reset. After it, the first request that the
unit accepts is steered by the CONTROL value written last, even if that was
written before or during the reset.

A core reset also resets both link pairs, so both pairs go through the flush
handshake.

Reset of a link pair
~~~~~~~~~~~~~~~~~~~~

While a pair's reset is asserted, every valid and ready output of its two links
is 0. The core side then deals with the pair's two links as follows:

* Every request outstanding on them is released with LINK_DOWN, reads as a
  line of zeros on ``rsp_*``, the rest on ``cpl_*``, in sequence order for
  each link. A request whose response the link had already returned in full
  before the reset may be released with that response instead. A request for
  those links that you sent before the pair reopened is either released with
  LINK_DOWN without a header or sent to its link after the flush.
* Write-back data still due for write-backs of those links is accepted on
  ``wb_*`` and dropped.
* A snoop response bound to one of those links, and not yet sent, leaves on
  its origin link, or after the header of a request for the line that the
  unit admits after the reset, on that request's link (see `Snoops`_). One
  that left on such a link within 12 ns before the reset may be sent again,
  because the link controller drops it in the flush. It is then sent like a
  response not yet sent.
* A snoop response whose origin link is one of those links, and that has not
  left 12 ns after the assertion, is dropped, unless it was already queued at
  a link of the other pair when the reset was asserted. From release 1.6 the
  core side takes a pair's reset at the second ``core_clk`` edge after the
  assertion, so this exception also covers a response queued up to that
  edge.
* A snoop response that was queued at a link of the other pair before the
  reset of its origin pair is sent on that link when the link takes it. A
  response is queued at a link once the unit has passed it to that link's
  egress, which offers the responses on ``lN_snp_rsp_*`` in the order in which
  they were queued. While the link holds ``lN_snp_rsp_ready`` at 0, such a
  response can therefore leave later than 12 ns after the assertion. This
  holds in every release, and from release 1.6 the pair stays closed until
  such responses have left (see `Flush handshake`_).
* A snoop from those links that reached the unit before the reset is either
  dropped or still offered to you, and the order between the two outcomes is
  free. A snoop offered to you stays offered. Answer it as usual, and its
  response is dropped.

``req_ready`` is 0 from the 7th ``core_clk`` edge after the assertion until
the pair has been flushed. The order between these LINK_DOWN releases and the
releases of requests sent after the reset is free. Requests on the other
pair go on as usual.

Flush handshake
~~~~~~~~~~~~~~~

After a pair's reset (or a core reset) has been released, the pair raises
``lnkXX_flush_req``. The link controllers of both links must then drop every
transaction of before the reset (headers not yet answered, data, snoops not
yet answered), raise ``lnkXX_flush_ack``, and hold it until
``lnkXX_flush_req`` falls. The unit lowers ``lnkXX_flush_req`` only after it
has seen the acknowledge, unless the pair is reset again. From release 1.6 it
also waits until every response of a snoop from the pair's links that was
queued at a link of the other pair up to the second ``core_clk`` edge after
the assertion has left on that link, so that no such response leaves after a
link of the pair may have used its id again. The pair is open from then until
its next reset, and only an open pair asserts its valid and ready outputs.
After the flush, the link controllers answer only headers that arrive after
it.

While the pair's reset or ``core_rst_n`` is asserted, ``lnkXX_flush_req`` is
0, from the moment of the assertion, also when the reset meets a handshake in
progress.

Reset of the registers
~~~~~~~~~~~~~~~~~~~~~~

``apb_pready`` is 0 while ``apb_rst_n`` is 0, and 1 from the 4th ``pclk``
edge after ``apb_rst_n`` rises, so an access that you start before then
waits. The steering changes to the reset values as after a write to CONTROL
(see `Changing the steering`_).

A CONTROL write that you start while ``apb_pready`` is 0 completes when
``apb_pready`` rises, and the steering then ends at the written value.
Whether requests use the reset values before that is free. The same holds
for a write whose access phase is under way when ``apb_rst_n`` falls, and
from release 1.6 its value may also reach the core side before the reset
values do. From release 1.7 the registers take the reset at the 3rd or 4th
``pclk`` edge after ``apb_rst_n`` falls, so this also holds for a write that
you start at the 1st or 2nd edge after the fall.

Throughput
----------

The unit accepts one request in every core cycle at the sustained workload,
in both grades. The workload is four streams of consecutive lines at adjacent
2 MB-aligned bases, with ``hash_sel`` at 0, all links enabled and no
backpressure. Its requests are 40% reads, 30% write-backs and 30% dataless,
in a fixed order of classes that repeats every ten requests (R W D R W D R D
W R, where R is a read, W a write-back and D a dataless request). Every link
answers each header within 60 core cycles, counted from the header's transfer
on ``lN_tx_*`` to the last flit of its answer on ``lN_rx_*``, in any order.
With the classes drawn at random, bursts of write-backs can outrun the
write-back path, so the request rate of a random draw is measured, not
promised.

The unit delivers one line every two core cycles on ``rsp_*`` (a beat in
every cycle) whenever two or more links have a complete line at the head of
their sequences and you keep ``rsp_ready`` at 1. A line counts here once its
last flit arrived 20 ns before and it was at the head in the cycle before.
With complete lines at the head of one link only and ``rsp_ready`` at 1,
``rsp_valid`` is 1 in at least every other cycle, because each link's buffer
reads half a beat a cycle.

Traffic to random lines finds a full set now and then, so its request rate is
below one a cycle. It is measured, not promised.
