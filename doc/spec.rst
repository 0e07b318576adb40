Sprat-EAT specification
=======================

Sprat-EAT is the equivariant attention tile of a molecular dynamics
accelerator. It receives destination atoms with their neighbor edges, computes
an attention-weighted sum over each destination's neighbors, and returns one
256-bit update for every destination. The tile runs at 800 MHz in ASAP7. It is
built as two levels: the lane partition ``eat_lane``, hardened once and placed
four times, and the top ``eat_tile``, which holds the node memory, the
crossbar, the stream interfaces and the APB control block.

This document is the plan of the tile: what it computes, bit for bit, how the
lanes and the top are organized, what each reset does and every error case.
The ports and registers are specified in :doc:`interface`, the floorplans in
:doc:`floorplan_lane` and :doc:`floorplan_tile`, and the findings of the plan's
review in :doc:`design_review`.

Operation
---------

The tile holds up to 1,024 atoms. Before a layer starts, you load each atom's
key row and value row into the node memory over the fill stream. You then send
destinations on the edge stream. Each destination is a header with the
destination index and its 16-element query, followed by its edges (source
index and distance). The tile sends every whole destination to one of its four
lanes, and each lane computes the destination in two passes.

Pass 1 reads the key row of every source, forms the dot product of query and
key, weights it by the cosine cutoff of the edge's distance and keeps the
running maximum of these scores. Pass 2 replays the edges. It reads the value
row of every source, exponentiates the score against the maximum, adds the
exponential to a running sum, interpolates eight radial filters from the
lane's radial table and accumulates each of the 16 value channels scaled by
its filter and the exponential. The reciprocal of the sum then normalizes the
16 channels, which leave rounded to BF16 on the update stream.

A layer's fill must be complete before its first destination enters, and the
next layer's fill must wait until the layer's last update has left. The tile
does not order fills against destinations itself, and the idle bit
``STATUS.idle`` tells software when the tile is empty (see `Hazards`_).

Number formats
--------------

FP32 is IEEE 754 binary32. BF16 is the upper half of a binary32 word (sign,
8 exponent bits, 7 fraction bits). The arithmetic below is exact to the bit,
and the reference model in ``model/eat_model.py`` implements it.

Every operation follows one rule:

* An operand whose exponent field is 0 (zero or subnormal) is read as a zero
  of its sign.
* The result is computed exactly, then rounded to 24 significant bits (8 for a
  BF16 result) to nearest, ties to even, with an unbounded exponent.
* A rounded magnitude below 2\ :sup:`-126` gives a zero of the result's sign.
  A rounded magnitude of 2\ :sup:`128` or more gives an infinity of that sign.
* A NaN operand, infinity minus infinity and zero times infinity give the
  canonical NaN ``0x7FC00000`` (BF16 ``0x7FC0``). The sign of a NaN operand is
  not kept.
* An exact zero sum is +0, except that (-0) + (-0) is -0. The sign of a
  product is the exclusive OR of the operands' signs.

So the tile never produces a subnormal number and never reads one.

Stream formats
--------------

Edge stream
~~~~~~~~~~~

Each beat is 64 bits. A destination is five header beats followed by exactly
as many edge beats as the header's count. ``edge_first`` is high on its first
header beat and low on every other beat, and ``edge_last`` is high on its
final beat.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - content
   * - header 0
     - [9:0]
     - destination index
   * - header 0
     - [24:16]
     - edge count, 0 to 256
   * - header 1 to 4
     - [16k+15:16k]
     - query element 4(b-1)+k as BF16, for beat b and k = 0 to 3
   * - edge
     - [9:0]
     - source atom index
   * - edge
     - [63:32]
     - distance, FP32

Bits not listed are ignored. A destination with a count of 0 has
``edge_last`` on header beat 4.

Fill stream
~~~~~~~~~~~

Each beat writes one 256-bit row. ``fill_atom`` gives the atom and
``fill_is_value`` selects the value row (1) or the key row (0). The row lands
in bank ``fill_atom[2:0]`` at address ``2*fill_atom[9:3] + fill_is_value``.
A key row holds 16 BF16 elements, element i in bits [16i+15:16i]. A value row
holds 16 BF16 channels in the same places: channels 0 to 3 are the four scalar
channels, and channels 4 to 15 are the four vector channels, vector v with its
x, y and z components in channels 4+3v, 5+3v and 6+3v.

Update stream
~~~~~~~~~~~~~

Each update is one beat: ``upd_index`` is the destination index and
``upd_data`` holds the 16 result channels as BF16, channel c in bits
[16c+15:16c], in the value row's channel order.

Computation of one destination
------------------------------

Let the destination have n edges, in the order in which they arrived, with
source j, key row k\ :sub:`j`, value row v\ :sub:`j` and distance
d\ :sub:`j`. Let q be the query. The lane's configuration gives
``BIN_SHIFT`` (a signed integer b from -16 to 15), ``CUTOFF_SCALE`` (an
unsigned 16-bit integer C) and the radial table, whose row r holds the BF16
gains g\ :sub:`r,0..7` and slopes s\ :sub:`r,0..7`. Each step below is
one of the tile's units. "By the rule" means the rounding rule above.

Dot product
~~~~~~~~~~~

The products p\ :sub:`i` = q\ :sub:`i` x k\ :sub:`j,i`, i = 0 to 15, are
FP32 by the rule, so they are exact unless they overflow or underflow. They
are summed by the rule in a fixed balanced tree:

.. code-block:: text

   a[i] = p[2i]   + p[2i+1]     i = 0..7
   b[i] = a[2i]   + a[2i+1]     i = 0..3
   c[i] = b[2i]   + b[2i+1]     i = 0..1
   dot  = c[0]    + c[1]

Any number of multiply columns that is a power of two gives this same tree.

Position, bin and fraction
~~~~~~~~~~~~~~~~~~~~~~~~~~

The position is an unsigned fixed-point number with 16 fraction bits, kept in
23 bits:

* pos = floor(d x 2\ :sup:`b+16`), computed on the exact value of d,
  and limited to 2\ :sup:`23`-1.
* A NaN or +infinity distance gives pos = 2\ :sup:`23`-1. A distance of zero,
  a subnormal, a negative distance and -infinity give pos = 0.

If pos is 64 x 2\ :sup:`16` or more (the distance is beyond the table), the
bin is 63 and the fraction is 1.0. Otherwise the bin is pos[21:16] and the
fraction is pos[15:0] x 2\ :sup:`-16`. The fraction as FP32 is exact.

Cosine cutoff
~~~~~~~~~~~~~

u = floor(pos x C / 2\ :sup:`16`). The cutoff radius is therefore
2\ :sup:`32` / C position units, or 2\ :sup:`16` / C bins, and the reset value
of C, ``0x0400``, puts it at the end of the table. If u is 2\ :sup:`16` or
more, the cutoff factor is 0. Otherwise, with idx = u[15:10] and f = u[9:0]:

.. code-block:: text

   F[i]  = floor(65536 * 0.5 * (1 + cos(pi * i / 64)) + 0.5)   i = 0..64, F[64] = 0
   fc    = F[idx] + ((F[idx+1] - F[idx]) * f >> 10)            arithmetic shift, rounds down
   cut   = fc * 2^-16                                           exact in FP32

F is evaluated in IEEE double precision. ``model/gen_tables.py`` writes the
lane's form of it, ``rtl/eat_fp_cosine_segment.v``, which holds for each
segment the base and the drop already shifted into place, so that the
interpolation needs no subtraction and no normalizing shift after it. The
unit tests check that table against F itself (``tests/units/eat_cosine_table.v``).

Score and maximum
~~~~~~~~~~~~~~~~~

The score of edge j is s\ :sub:`j` = dot x cut by the rule. It is written to
the score buffer. The maximum starts at -infinity and takes each score in edge
order: m becomes s when s is NaN, or when m is not NaN and s > m. Zeros of
either sign compare equal, so a zero of the other sign does not replace the
maximum, and a NaN, once taken, stays.

Exponential
~~~~~~~~~~~

For each edge in pass 2, x = s - m and t = x x L by the rule, with
L = ``0x3FB8AA3B`` (log\ :sub:`2` e rounded to FP32). The weight
e = 2\ :sup:`t` is then:

* NaN when t is NaN, +0 when t is -infinity, +infinity when t is +infinity.
* Otherwise, with n = floor(t), the fraction fq = floor((t - n) x 2\ :sup:`16`),
  idx = fq[15:10] and g = fq[9:0]:

  .. code-block:: text

     E[i]  = floor(2^23 * 2^(i/64) + 0.5)      i = 0..64, E[64] = 2^24
     mant  = E[idx] + ((E[idx+1] - E[idx]) * g >> 10)
     e     = mant * 2^(n - 23)

  mant lies in [2\ :sup:`23`, 2\ :sup:`24`), so e is normal unless n + 127 is
  0 or less (e = +0) or 255 or more (e = +infinity). A t of zero of either
  sign gives exactly 1.0.

The sum starts at +0 and adds each e in edge order by the rule. The table E
lies in ``rtl/eat_exp_table.v`` and its steps E[i+1] - E[i] in
``rtl/eat_fp_exp_step.v``, both generated like F.

Radial filter and scales
~~~~~~~~~~~~~~~~~~~~~~~~

For the edge's bin r and fraction fr (FP32), each of the eight filters is

.. code-block:: text

   filter[k] = g[r][k] + (s[r][k] * fr)      k = 0..7, each operation by the rule
   scale[k]  = e * filter[k]                 by the rule

The product is rounded before the addition, so a filter is rounded twice.

Channel accumulation
~~~~~~~~~~~~~~~~~~~~

Channel c uses filter k(c) = c for c = 0 to 3 and k(c) = 4 + (c-4)/3 (integer
division) for c = 4 to 15. Each of the 16 accumulators starts at +0 and, in
edge order, adds scale[k(c)] x v\ :sub:`j,c`, the product rounded by the rule
before the addition.

Normalization and result
~~~~~~~~~~~~~~~~~~~~~~~~

The reciprocal r = 1 / sum is rounded by the rule (a zero sum gives an
infinity of its sign, an infinite sum a zero). For a destination with at least
one edge the sum lies between 1 and 256 or is NaN, because the edge that set
the maximum has a weight of exactly 1. Each channel y\ :sub:`c` is rounded
twice: the product acc\ :sub:`c` x r is rounded to FP32 by the rule, and that
FP32 value is rounded to BF16 by the rule and placed in the update. A NaN gives ``0x7FC0``. A destination with no edges
skips both passes and gives an update of 256 zero bits.

The lane
--------

A lane holds two destinations at once, each in a context of its own with its
query, running maximum, sum, edge count and an edge buffer
(``u_edge_buf0`` for context 0 and ``u_edge_buf1`` for context 1, 256 x 64
each). Context c keeps its scores in half c of the score buffer
(``u_score_buf``, 256 x 32, rows 128c to 128c+127). A destination of more
than 128 edges uses both halves, so the other context waits until it has
finished.

The query of the loading context is written one word at a time from header
beats 1 to 4. A write of a query word in a cycle without a header beat, or with
the closing beat of a header that ends early, cannot be seen at the ports. The
word's own header beat arrives later and rewrites it before any edge, and a
destination whose header ends early is dropped while its context is still
free.

Edge slots
~~~~~~~~~~

The multiply array has ``COLUMNS`` columns (a parameter, 2 or 4). The lane is
built with 2, the value whose cell count lay nearest the first plan's 27,000
cells (see :doc:`design_review`, changes A2 and A5). Cycles per edge scale
inversely with the columns, so the throughput goal is 4.5 cycles per tile
edge at two columns, where four would give 2.25. The planned sizes were
corrected at RTL freeze to what the RTL synthesizes to at two columns, about
65,000 cells a lane and 28,000 at the top, and the outlines are derived from
those (:doc:`floorplan_lane`, Outline).
Each column holds a multiplier of a 24-bit by 8-bit significand and an FP32
adder. An edge slot is 16/``COLUMNS`` cycles, in which the array takes the 16
products of one edge. In pass 1 the columns form the 16 products of query and
key and the adder tree above. In pass 2 they form scale x value and add it to
the accumulators.

The array's stage valid bits follow its active-slot bit, which the core reset
clears, through seven registers. They are therefore clear after the first
seven cycles of a core reset of the minimum length (64 ``clk`` cycles) even
without a reset of their own. What they start in those cycles is held in reset
as well (the dot product tree and the scheduler) or is rewritten by the first
slot of the next destination (the accumulators).

The scheduler hands out edge slots from both contexts. The older context's
pass 2 has priority once its first scale is ready. While the older context
turns from pass 1 to pass 2 (its last score through the adder tree, the
cutoff, the maximum, the exponential and the first scales), the younger one
runs pass 1 in the free slots. A context's pass 2 starts only after the older
context's pass 2 has issued its last slot, so a lane finishes its
destinations in the order in which they arrived.

Row reads and the row queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler issues the read of each slot's row (the key in pass 1, the
value in pass 2) ahead of the array, through the request port. A row returns
exactly 6 cycles after its request leaves the lane's request register when no
other requester wins the bank, and later otherwise. Rows return in request
order. The lane writes each returned row into a row queue of four entries and
issues a request only when the queue has room for every row in flight, so it
never refuses a returned row. It starts with four request credits, one for
each entry of its request queue in the top.

Weight unit
~~~~~~~~~~~

In pass 2, the weight unit reads the edge's score and distance, computes x,
t, e, the bin and fraction and the eight scales. It has ``COLUMNS``/2
multiply-adders (gain + slope x fraction, as two rounded operations) and
``COLUMNS``/2 multipliers (e x filter), so it forms eight scales in each edge
slot and keeps pace with the array. It also adds e to the context's sum.

A context's sum is written when the last weight of its destination, which is
also a weight that the array has taken, leaves the adder. The two flags that
mark this in the adder's pipeline can disagree only in the first three cycles
of a core reset, for a destination that the reset aborts. Every later
destination in that context writes its own sum before the tail reads it, and
the tail ignores the sum of a destination with no edges.

Tail
~~~~

The array holds one set of 16 accumulators, used by the context in pass 2.
When a context's last pass-2 slot has left the array, the accumulators and the
context's sum move into the tail, and the context is free for the next
destination. The younger context's first pass-2 slot waits until the tail can
take the older one's result.
The tail computes the reciprocal with a sequential divider of its own, the 16
normalizing products with a multiplier of its own and the BF16 rounding, and
hands the update to the result port. It runs while the contexts go on.

The divider takes exactly 25 cycles from the capture of the sum to the packed
reciprocal, whatever the sum, and nothing restarts it while it runs. Each flag
that classifies the sum (zero, infinity, NaN) is therefore read an odd number
of cycles after its capture, and a flag that alternated in every cycle after
the capture would give the same reciprocal. The tail's channel counter is read
only while the tail multiplies, and every destination passes through the idle
state and the divide before that, so the counter starts at 0 whichever of
those states clears it.

Configuration
~~~~~~~~~~~~~

The lane holds ``BIN_SHIFT``, ``CUTOFF_SCALE``, a status register and the
radial table (``u_radial_table``, 64 x 256). A table row is written from a
256-bit staging register: table words 0 to 6 of a row go to the staging
register, and word 7 writes the whole row, because the macro has no write
mask. Table reads return the word from the macro. The lane refuses every table
access and every write to ``BIN_SHIFT`` and ``CUTOFF_SCALE`` while it holds a
destination, from the first beat of a destination at the lane until its
result has left on the result port, so a destination never sees the table or
the configuration change. A refused access changes nothing and ends with an
error.

The top
-------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - dispatcher
     - checks the framing and sends each whole destination to a lane that
       holds an edge credit, in round-robin order
   * - fill path
     - registers the fill stream and writes the row into its bank
   * - crossbar
     - per bank, a round-robin arbiter over the four lanes and the fill path
       and the bank input register; per lane, a four-entry request queue, an
       8:1 return multiplexer and the return registers
   * - egress
     - a two-entry result buffer per lane and a round-robin choice of lane
       onto the update stream
   * - APB block
     - the APB slave in the ``pclk`` domain and the register block in the
       ``clk`` domain, joined by a request and acknowledge handshake
   * - reset and test
     - reset synchronizers, the core reset pipeline to the lanes, scan ports

Dispatcher
~~~~~~~~~~

Between destinations, the dispatcher takes a beat from the stream only when a
lane holds an edge credit that no waiting first beat has claimed, and holds
``edge_ready`` low while none does. It also holds ``edge_ready`` low while the
previous destination's closing beat (below) is still to be sent, so that a
first beat can start its destination at once. Inside a destination that
starts outside a destination it takes every beat. A first header beat that
arrives while a destination is open waits in the input register while the
ended destination's closing beat is sent, even when a credit is free, and then
until a credit is free, so ``edge_ready`` can be low during the new
destination's header beats. The dispatcher chooses the next lane in
round-robin order (0, 1, 2, 3) among the lanes with a credit, takes that
lane's credit and forwards the header and the edges to it as they arrive. The
first destination after a core reset goes to lane 0. After the destination's last beat it sends the lane one more beat, the
closing beat, which carries ``edge_last`` and says whether the lane keeps the
destination (``edge_data[0]`` = 1) or drops it (0).

A destination is dropped, with no update, when:

* ``edge_last`` comes on header beat 0 to 3 (a short header),
* the count is above 256, or
* the number of edge beats differs from the count.

A drop sets ``STATUS.frame_error`` and increments ``FRAME_ERRORS``. The
dispatcher forwards at most 256 edges, so an edge buffer never wraps. A lane
discards a dropped destination at its closing beat and returns the edge
credit, so any number of drops leaves the credits intact.

A destination starts only on a beat with ``edge_first`` high. The two markers
resolve every framing fault as follows:

* A beat with ``edge_first`` high while a destination is still open (no
  ``edge_last`` yet) ends the open destination, which is dropped as above, and
  starts the new one.
* A beat with ``edge_first`` low outside a destination, that is after
  ``edge_last`` or after a core reset, is taken and discarded. Each run of
  such beats, up to the next ``edge_first``, counts as one framing error at
  its first beat. An ``edge_last`` inside the run does not end it.

After a core reset the dispatcher therefore waits for ``edge_first``. The
remainder of a destination that the reset cut off is discarded and counted as
one framing error, and a destination that starts after the reset is processed
normally, wherever the reset fell.

Bank access
~~~~~~~~~~~

A read takes exactly 6 cycles from the lane's request register to the row in
the lane's return register when no other requester wins the bank:

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - path ending there
   * - 0
     - lane request port register
     -
   * - 1
     - top request register (the request queue) in the crossbar column
     - lane edge to crossbar wire
   * - 2
     - bank input register next to the bank pins
     - arbitration and address multiplexer
   * - 3
     - the SRAM's input latch
     - bank input register to pins
   * - 4
     - per-lane return register
     - SRAM access, bank-to-crossbar wire, 8:1 multiplexer
   * - 5
     - return repeater register at the lane's edge
     - crossbar to lane wire
   * - 6
     - lane return port register
     - repeater to lane

Only the head of each request queue arbitrates. A head that loses waits, and
its latency counts from the grant. The queue returns a request credit to its
lane when its head is granted. The fill path arbitrates like a fifth lane. A
granted fill writes its bank in the cycle after the grant, and the fill
stream takes the next beat at once.

Egress
~~~~~~

Each lane has a two-entry result buffer in the top and starts with two result
credits. The egress offers the oldest entry of one lane at a time on the
update stream, chosen in round-robin order among lanes with an entry, and
holds the offer until ``upd_ready`` takes it. It returns a result credit to
the lane when the entry leaves.

Clocks and resets
-----------------

``clk`` is the core clock (1.25 ns). ``pclk`` (10 ns) clocks only the APB
slave and is asynchronous to ``clk``. ``rst_n`` and ``presetn`` are active-low
asynchronous inputs, each synchronized in its own domain by two flops that
have no reset. Every other flop has a synchronous reset or none, because no
ASAP7 scan flop has an asynchronous reset. The lanes receive the core reset
through a pipeline of registers, so a lane enters and leaves reset a few
cycles after the top.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 64 ``clk`` cycles
     - aborts all work in flight and drops every destination, request,
       result and fill that has not left the tile; clears the counters,
       ``STATUS`` bits held in the core and the lane registers; keeps the
       contents of every SRAM (banks and radial tables). ``edge_ready`` and
       ``fill_ready`` are low and ``upd_valid`` is low while the core is in
       reset. An APB access open when ``rst_n`` falls ends with
       ``apb_slverr``, unless the core performed it before entering reset, in
       which case it ends normally. ``STATUS.core_reset`` is set.
   * - ``presetn`` alone
     - 4 ``pclk`` cycles
     - resets the APB slave. An open access is abandoned without a
       response (it may already have been performed), and the core keeps
       running.
   * - both
     - both of the above
     - everything above

The minimum length of ``rst_n`` covers the core's synchronizer, the reset
pipeline to the lanes and two ``pclk`` cycles, so the APB side always sees a
core reset. The minimum length of ``presetn`` lets the core side see the APB
reset and realign the handshake before the APB side leaves reset.

APB handshake
~~~~~~~~~~~~~

The APB slave captures the address, write data and direction of an access,
toggles its request and holds all three stable until the access ends. The
register block sees the request toggle through a two-flop synchronizer,
performs the access once, holds the read data and the error flag, and toggles
its acknowledge, which the APB slave sees through its own two-flop
synchronizer. The APB slave then raises ``apb_ready`` for one cycle.

Resets realign the toggles without performing an access:

* While the core is in reset, the register block's acknowledge toggle copies
  the synchronized request toggle, so no request is pending when the reset
  ends.
* The APB slave sees the core's reset state through a synchronizer. An access
  that is open or that starts while it sees the core in reset ends at once
  with ``apb_slverr``. It starts a new request only when the acknowledge it
  sees equals its request and the core is out of reset.
* While the APB slave is in reset its request toggle is cleared, and the
  register block, which sees the APB reset state through a synchronizer,
  copies the request toggle as above.

``STATUS.core_reset`` lives in the ``pclk`` domain, so it survives the core
reset that sets it.

Hazards
-------

Fill and read of one row
~~~~~~~~~~~~~~~~~~~~~~~~

A fill and a lane read of the same bank arbitrate like any two requesters. If
the fill wins, the read returns the new row; if the read wins, the old one.
Either order can happen, so software must keep the fill rule of `Operation`_:
a destination that reads a source before and after that source's fill would
weight the new value by the old key.

Table write during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~

A table write while the lane holds a destination ends with ``apb_slverr`` and
changes nothing. A destination uses the table as it stands when its first
header beat reaches the lane.

Error cases
-----------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - short header, count above 256, count unequal to the edges received,
       or a new ``edge_first`` before ``edge_last``
     - destination dropped without an update, ``STATUS.frame_error`` set,
       ``FRAME_ERRORS`` incremented
   * - beats with ``edge_first`` low outside a destination
     - beats discarded, ``STATUS.frame_error`` set, ``FRAME_ERRORS``
       incremented once for each run of them
   * - APB access to an unmapped address or with ``apb_addr[1:0]`` not 0
     - ``apb_slverr``, nothing changes, read data 0
   * - APB write to a read-only register
     - ``apb_slverr``, nothing changes
   * - table access or configuration write while the lane is busy
     - ``apb_slverr``, nothing changes
   * - APB access while the core is in reset, or open when it enters reset
     - ``apb_slverr``, except that an access the core performed before
       entering reset ends normally, with its write done or its read data
       from before the reset
   * - NaN or infinity in a result
     - delivered as computed; the lane's ``LANE_STATUS.nonfinite`` is set
       and ``STATUS.nonfinite`` shows the OR of the lanes
   * - beat or fill while the core is in reset
     - not accepted (ready is low)

Scan
----

The design has full scan in 29 chains of at most 2,000 flops each: six in
each lane (``scan_in[6l+5:6l]`` and ``scan_out[6l+5:6l]`` for lane l), four
for the top's ``clk`` domain (bits 24 to 27) and one for its ``pclk`` domain
(bit 28). The first synthesis counted about 8,100 flops in a lane at two
columns and 10,000 at four, so six chains hold either column count. No chain
mixes clocks, and the synchronizers' first stages are on no chain. Clock gates
take ``scan_en`` on their test enable. Scan flops replace the plain flops by
script before placement, and the chains are stitched by location after
placement.

RTL freeze
----------

The RTL is frozen at commit 4a5f88b, the source of both levels' first full
sign-off runs. After it, an RTL change needs a reason from a report, a review
or a failing test, and the change and its reason are recorded with it.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - dbc2ee2
     - The sign of the weight (``eat_exp2``, ``eat_weight_unit``) and the sign
       and top exponent bit of the bin fraction (``eat_weight_bin``) are wires
       at zero instead of registers.
     - The lane sign-off's RTL comparison (commit 75cec8d) found 9 differences
       in cycle 0 of its random runs, in registers fed by those bits. They only
       ever hold zero, so synthesis removes them, while the random runs start
       the RTL's copies at random.
   * - 0413083
     - The weight unit's ``aged`` count, which lets the scheduler issue the
       value read of edge e while e is below it, counts the first weight read
       of each edge instead of every weight read (``eat_lane_weight``).
     - A lane hung with ``busy`` set after its results were held for a few
       thousand cycles in pass 2. Each weight read repeated after a dropped
       weight counted again, the 9-bit count wrapped, and a value read below
       the wrapped count was never issued. The backpressure run's release
       sweep fails without the change.
   * - 67bd6a8
     - Between destinations the dispatcher takes a beat only when it can
       start its destination as it reaches the main register
       (``eat_tile_dispatcher``).
     - A first beat taken in the cycle after a last beat waited in the input
       register through the closing cycle, and ``edge_ready`` fell inside the
       new destination. The framing run's back-to-back destinations fail
       without the change.
