Ports and registers
===================

This page gives what you see at the tile's ports and registers, and at the
ports of the lane partition. The formats of the stream beats and the
arithmetic are in :doc:`spec`.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - side
     - function
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, asynchronous
   * - ``edge_valid``, ``edge_ready``
     - in, out
     - 1, 1
     - west
     - edge stream handshake
   * - ``edge_data``
     - in
     - 64
     - west
     - header or edge beat
   * - ``edge_first``
     - in
     - 1
     - west
     - first header beat of a destination
   * - ``edge_last``
     - in
     - 1
     - west
     - final beat of a destination
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1, 1
     - west
     - node fill handshake
   * - ``fill_atom``
     - in
     - 10
     - west
     - atom of the row
   * - ``fill_is_value``
     - in
     - 1
     - west
     - 1 for the value row, 0 for the key row
   * - ``fill_data``
     - in
     - 256
     - west
     - row contents
   * - ``upd_valid``, ``upd_ready``
     - out, in
     - 1, 1
     - east
     - update handshake
   * - ``upd_index``
     - out
     - 10
     - east
     - destination index
   * - ``upd_data``
     - out
     - 256
     - east
     - 16 BF16 channels
   * - ``pclk``
     - in
     - 1
     - south
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - south
     - APB reset, active low, asynchronous
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - south
     - APB control
   * - ``apb_addr``
     - in
     - 16
     - south
     - byte address
   * - ``apb_wdata``, ``apb_rdata``
     - in, out
     - 32, 32
     - south
     - APB data
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1, 1
     - south
     - APB completion and error
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 29, 29
     - south
     - scan chain ends

The three streams are plain valid and ready: a beat moves on a rising edge of
``clk`` on which both are high. A valid, once raised, is expected to stay high
with its data unchanged until the beat moves. The tile keeps that rule on
``upd_valid``.

Registers
---------

The APB interface follows APB3: an access is a setup cycle with ``apb_sel``
high and ``apb_enable`` low, then access cycles with both high until
``apb_ready`` is high. ``apb_rdata`` and ``apb_slverr`` are valid in that last
cycle. An access with no reset in progress ends within 16 ``pclk`` cycles, or
more if a lane's table read must wait for its macro. Addresses are byte
addresses, and ``apb_addr[1:0]`` must be 0.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x45415401``
     - identification
   * - ``0x0004``
     - ``STATUS``
     - see below
     - ``0x00000001``
     - tile status
   * - ``0x0008``
     - ``FRAME_ERRORS``
     - RO
     - 0
     - destinations dropped for framing, and runs of beats discarded outside
       a destination
   * - ``0x000C``
     - ``UPDATE_COUNT``
     - RO
     - 0
     - updates delivered on the update stream
   * - ``0x0010``
     - ``EDGE_COUNT``
     - RO
     - 0
     - edge beats of destinations, dropped destinations included, and not
       beats discarded outside a destination
   * - ``0x0014``
     - ``FILL_COUNT``
     - RO
     - 0
     - fill beats taken
   * - ``0x0018``
     - ``CONFLICT_COUNT``
     - RO
     - 0
     - cycles in which a request queue head lost its bank to another
       requester

The counters are 32 bits wide, wrap around, run on ``clk`` and clear on a core
reset.

.. list-table:: ``STATUS``
   :header-rows: 1

   * - bits
     - name
     - access
     - meaning
   * - 0
     - ``idle``
     - RO
     - no destination in the dispatcher or a lane, no result in the egress,
       no request in the crossbar and no fill in the fill path
   * - 1
     - ``frame_error``
     - W1C
     - a destination was dropped, or beats were discarded, for framing; held
       in the core, cleared by ``rst_n`` and kept by ``presetn``
   * - 2
     - ``core_reset``
     - W1C
     - the core was reset; held in the ``pclk`` domain, set by a core reset
       that the APB side sees while it is out of its own reset, so after
       power-up only if ``presetn`` rises before ``rst_n``
   * - 3
     - ``nonfinite``
     - RO
     - OR of the lanes' ``LANE_STATUS.nonfinite``
   * - 7:4
     - ``lane_busy``
     - RO
     - bit 4+l is lane l's busy output
   * - 31:8
     -
     - RO
     - 0

A write to ``STATUS`` clears each W1C bit written as 1 and ignores the other
bits, without an error.

Lane registers
~~~~~~~~~~~~~~

Lane l (0 to 3) occupies ``0x1000*(l+1)`` to ``0x1000*(l+1)+0xFFF``. The lane
sees the word address ``apb_addr[11:2]`` on its ``cfg_addr`` port.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - ``0x000`` to ``0x7FC``
     - table words
     - RW, not while busy
     - kept
     - word w = ``offset/4``: row ``w[8:3]``, word ``w[2:0]``
   * - ``0x800``
     - ``BIN_SHIFT``
     - RW, write not while busy
     - 0
     - bits 4:0, signed, -16 to 15
   * - ``0x804``
     - ``CUTOFF_SCALE``
     - RW, write not while busy
     - ``0x0400``
     - bits 15:0; bits 31:16 read 0 and are ignored on writes
   * - ``0x808``
     - ``LANE_STATUS``
     - see below
     - 0
     - bit 0 ``busy`` (RO), bit 1 ``nonfinite`` (W1C)
   * - ``0x80C``
     - ``RESULT_COUNT``
     - RO
     - 0
     - results the lane has produced

A table row holds the eight gains in words 0 to 3 and the eight slopes in
words 4 to 7, each word two BF16 values with the lower-numbered one in bits
15:0. Gain k is row bits [16k+15:16k] and slope k is row bits
[128+16k+15:128+16k]. Writes of words 0 to 6 go to the lane's staging
register; a write of word 7 stores the staging register and the written word
as the whole row. The staging register keeps its words through a core reset.
A read returns the stored word of the row. ``nonfinite`` is set when the lane
produces a result with a NaN or an infinity in any channel. A write to
``LANE_STATUS`` clears ``nonfinite`` when bit 1 is 1 and ignores the other
bits, without an error. Reads of ``BIN_SHIFT`` return the five bits with bits
31:5 at 0.

Address decoding
~~~~~~~~~~~~~~~~

Every address not listed above, and every address with ``apb_addr[1:0]`` not
0, ends with ``apb_slverr`` and read data 0. A write to a read-only register
ends with ``apb_slverr``. A table access or a write of ``BIN_SHIFT`` or
``CUTOFF_SCALE`` while the lane is busy ends with ``apb_slverr`` and changes
nothing. Read data is 0 whenever ``apb_slverr`` is high.

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - event
     - what you see
   * - ``rst_n`` falls
     - within 4 ``clk`` cycles ``edge_ready``, ``fill_ready`` and
       ``upd_valid`` are low, and they stay low while ``rst_n`` is low. Beats
       accepted before then belong to work that the reset aborts.
   * - ``rst_n`` rises
     - within 16 ``clk`` cycles ``edge_ready`` and ``fill_ready`` are high
       again (``edge_ready`` when a lane holds an edge credit). An APB access
       that starts 4 or more ``pclk`` cycles after ``rst_n`` rises completes
       normally; one that starts earlier may end with ``apb_slverr``.
   * - ``presetn`` low
     - ``apb_ready`` and ``apb_slverr`` are low. An access open when
       ``presetn`` falls is abandoned without a response. It may still be
       performed, because the request can cross to the core before the
       synchronized reset reaches the slave; a table row is then either
       unchanged or whole. The streams go on.
   * - ``presetn`` rises
     - an access that starts in the first ``pclk`` cycle after it rises, or
       later, completes normally, after extra wait states while the slave
       leaves reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two or more lanes read one bank in the same cycle
     - round-robin grant among the requesters; each read returns the correct
       row, the losers later. Each bank's arbiter keeps its last grant
       through idle cycles, so the round-robin order continues across them
   * - a fill and a read of one bank and one row
     - the grant order decides: the read returns the old row if it was
       granted first, the new row otherwise. The order is free, so software
       must finish a layer's fill before its first destination
   * - results of four lanes at the egress
     - order between lanes is free (round-robin); each lane's results leave
       in the order its destinations arrived; every destination that is not
       dropped gives exactly one update
   * - two destinations with the same index
     - each gives its own update; their order is free if they went to
       different lanes
   * - an APB access during either reset
     - see `Resets at the ports`_
   * - a table or configuration write during traffic
     - refused with ``apb_slverr`` while the lane is busy; accepted when it is
       idle, and then used by every destination that reaches the lane later
   * - a fill while destinations are in flight
     - performed; which reads see it is free (see above)
   * - a W1C clear of ``STATUS.frame_error`` or ``LANE_STATUS.nonfinite`` in
       the same cycle as a new event that sets it
     - the bit stays set

Lane ports
----------

Every lane port except ``clk``, ``rst_n`` and the scan ports is registered
just inside the lane, and the top registers the other end, so each path
across the lane boundary is a register, a wire and a register. Each valid is
a one-cycle pulse that moves one item, and each credit is a one-cycle pulse
that returns one free entry.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset from the top's reset pipeline, active low, synchronous
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 6, 6
     - scan
   * - ``edge_valid``, ``edge_data``, ``edge_last``
     - in
     - 1, 64, 1
     - beats from the dispatcher
   * - ``edge_credit``
     - out
     - 1
     - an edge buffer has become free
   * - ``req_valid``, ``req_atom``, ``req_is_value``
     - out
     - 1, 10, 1
     - row read request
   * - ``req_credit``
     - in
     - 1
     - a request queue entry has become free
   * - ``rsp_valid``, ``rsp_data``
     - in
     - 1, 256
     - returned row, in request order
   * - ``res_valid``, ``res_index``, ``res_data``
     - out
     - 1, 10, 256
     - result of a destination
   * - ``res_credit``
     - in
     - 1
     - a result buffer entry has become free
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 10, 32
     - configuration access
   * - ``cfg_rvalid``, ``cfg_error``, ``cfg_rdata``
     - out
     - 1, 1, 32
     - end of a configuration access
   * - ``busy``
     - out
     - 1
     - the lane holds a destination
   * - ``error``
     - out
     - 1
     - ``LANE_STATUS.nonfinite``

Edge port
~~~~~~~~~

The dispatcher starts with two edge credits for each lane, one for each edge
buffer, and spends one on the first beat of a destination. It then sends the
destination's beats in order, at most one a cycle: header beats 0 to 4, the
edges (at most 256) and the closing beat, which has ``edge_last`` high and
``edge_data[0]`` at 1 to keep the destination or 0 to drop it. A dropped
destination can stop after any number of header or edge beats. The lane
pulses ``edge_credit`` when the buffer is free again: when a dropped
destination's closing beat arrives, or when a kept destination has left its
context.

Request and return ports
~~~~~~~~~~~~~~~~~~~~~~~~

The lane starts with four request credits and spends one on each
``req_valid``. The top pulses ``req_credit`` when the request's queue head is
granted. Rows return on ``rsp_valid`` in request order, 6 cycles after the
request when no other requester wins the bank. The lane accepts every
returned row.

Result port
~~~~~~~~~~~

The lane starts with two result credits and spends one on each
``res_valid``. The top pulses ``res_credit`` when the result leaves on the
update stream.

Configuration port
~~~~~~~~~~~~~~~~~~

The top sends one access at a time as a ``cfg_valid`` pulse, and the lane
ends it with one ``cfg_rvalid`` pulse carrying ``cfg_error`` and
``cfg_rdata``. ``cfg_addr`` is the word address within the lane's window.
