===================================
Mapocho-AGG Interface Specification
===================================

1. Design
=========

``agg_engine`` takes contribution flits at its west edge and drives result
flits at its east edge, both on ``core_clk``, and is configured through the
ring at its north edge on ``ring_clk``. Each of its eight ``agg_slice``
instances takes requests on its west edge and drives results on its east
edge. Every input of one interface is sampled on the same rising edge of its
clock, and each output is driven from a register. The function behind the
ports is specified in the Mapocho-AGG Engine Specification, section 3.

Widths are given with S for ``SLOT_BITS``, which is ``$clog2(NUM_SLOTS)``, and
with R for ``ROW_BITS``, which is S + 4. With 32 slots S is 5 and R is 9.

The 48-slot derivative, ``agg_engine48`` with eight ``agg_slice48``
instances, has the same ports, registers and timing, with the widths given
in sections 2 and 3. Its function is specified in the Mapocho-AGG Engine
Specification, section 13.

2. Engine ports
===============

The ports of ``agg_engine`` are listed in the following table.

==================  ===  =====  ================  ============  =========================================================================
Port                Dir  Width  Edge              Clock         Description
==================  ===  =====  ================  ============  =========================================================================
``core_clk``        in   1      West, mid-column  Source        Core clock
``core_rst_n``      in   1      West, mid-column  None          Core reset, active low, asynchronous at the pin
``in_valid``        in   1      West, mid-column  ``core_clk``  A flit is offered
``in_ready``        out  1      West, mid-column  ``core_clk``  The flit is taken at an edge where ``in_valid`` and ``in_ready`` are high
``in_data``         in   512    West, at slice k  ``core_clk``  32 BF16 elements, bits 64k+63 to 64k for slice k
``in_last``         in   1      West, mid-column  ``core_clk``  Last flit of the packet
``in_slot``         in   S      West, mid-column  ``core_clk``  Slot
``in_parity``       in   1      West, mid-column  ``core_clk``  Round parity, which selects the copy
``in_rank``         in   4      West, mid-column  ``core_clk``  Sending rank
``in_group``        in   4      West, mid-column  ``core_clk``  Group of the slot
``out_valid``       out  1      East, mid-column  ``core_clk``  A result flit is driven, without backpressure
``out_data``        out  512    East, at slice k  ``core_clk``  32 BF16 sums, bits 64k+63 to 64k from slice k
``out_last``        out  1      East, mid-column  ``core_clk``  Last flit of the result
``out_slot``        out  S      East, mid-column  ``core_clk``  ``in_slot`` of the emitting packet
``out_parity``      out  1      East, mid-column  ``core_clk``  ``in_parity`` of the emitting packet
``out_group``       out  4      East, mid-column  ``core_clk``  ``in_group`` of the emitting packet
``ring_clk``        in   1      North             Source        Ring clock
``ring_rst_n``      in   1      North             None          Ring reset, active low, asynchronous at the pin
``ring_in_valid``   in   1      North             ``ring_clk``  A frame arrives from the previous node
``ring_in_data``    in   32     North             ``ring_clk``  Frame (section 4)
``ring_out_valid``  out  1      North             ``ring_clk``  A frame leaves for the next node
``ring_out_data``   out  32     North             ``ring_clk``  Frame (section 4)
``scan_en``         in   1      South             None          Scan enable, 1 in shift mode and 0 in functional mode
``scan_in``         in   9      South             Per chain     Chain k for k from 0 to 7 on ``core_clk``, chain 8 on ``ring_clk``
``scan_out``        out  9      South             Per chain     Chain outputs, as ``scan_in``
==================  ===  =====  ================  ============  =========================================================================

In ``agg_engine48`` S is 6, so ``in_slot`` and ``out_slot`` have 6 bits.
``in_slot[5]`` and ``out_slot[5]`` are its only new pins, at mid-column on
the west and east edges with the rest of their sideband, and every other
port has the width of the table.

Element i of a slice's 64 bits is bits 16i+15 to 16i of that slice's field,
so BF16 element j of the flit is ``in_data[16j+15:16j]``, in ``out_data`` the
same. The sideband (``in_last`` aside) must be constant over a packet, and the
head's values decide for the packet. What every output holds in each cycle,
with ``out_valid`` or ``ring_out_valid`` low as well, is given in section 7.1.

In the RTL the four chains of slice k run in series from ``scan_in[k]`` to
``scan_out[k]``, and ``scan_out`` reads 0 because the flops are stitched into
chains in layout. The chain order after stitching is given in the Mapocho-AGG
Engine Specification, section 6.1.

3. Slice ports
==============

The ports of ``agg_slice`` are listed in the following table.

==================  ===  =====  =============  ============  =============================================
Port                Dir  Width  Edge           Clock         Description
==================  ===  =====  =============  ============  =============================================
``core_clk``        in   1      South, centre  Source        Core clock
``core_rst_n``      in   1      West           ``core_clk``  Reset, active low, synchronous
``req_valid``       in   1      West           ``core_clk``  A request is sampled
``req_accumulate``  in   1      West           ``core_clk``  Accumulate onto the row, otherwise write it
``req_emit``        in   1      West           ``core_clk``  Also send the result
``req_row``         in   R      West           ``core_clk``  Row {copy, slot, flit index}
``req_data``        in   64     West           ``core_clk``  Four BF16 lanes, lane i in bits 16i+15 to 16i
``rsp_valid``       out  1      East           ``core_clk``  A result is driven
``rsp_data``        out  64     East           ``core_clk``  Four BF16 sums, lane i in bits 16i+15 to 16i
``scan_en``         in   1      South          None          Scan enable
``scan_in``         in   4      South          ``core_clk``  Four chains
``scan_out``        out  4      South          ``core_clk``  Four chains, 0 in the RTL
==================  ===  =====  =============  ============  =============================================

In ``agg_slice48`` R is 10, and ``req_row`` is {copy, slot[5:0], flit
index[2:0]}. Every other port has the width of the table.

The request fields are decoded as listed in the following table.
``req_accumulate``, ``req_emit``, ``req_row`` and ``req_data`` are ignored
while ``req_valid`` is low.

=============  ==================  ============  ========================================
``req_valid``  ``req_accumulate``  ``req_emit``  Operation
=============  ==================  ============  ========================================
0              Any                 Any           None
1              0                   0             Write the row with the input
1              1                   0             Accumulate the input onto the row
1              0                   1             Write the row and send the rounded input
1              1                   1             Accumulate and send the rounded sum
=============  ==================  ============  ========================================

A request without ``req_emit`` gives no ``rsp_valid``, but its sum still
reaches ``rsp_data`` (section 7.1).

In ``agg_slice48`` the rows whose slot[5:4] is 3 (slots 48 to 63) are held
by no macro, and a request for such a row enables no macro for a read or a
write. An accumulate onto such a row therefore gives an undefined sum, and a
write gives its input as for any other row. ``rsp_valid`` follows
``req_emit`` as for any other row, and no macro changes. The engine never
sends such a row (section 8.6).

4. Ring frames
==============

A frame is one 32-bit word, valid while ``ring_in_valid`` or
``ring_out_valid`` is high. Its fields are listed in the following table.

=====  =========  =======================================================
Bits   Field      Content
=====  =========  =======================================================
31:30  Operation  00 none, 01 write, 10 read, 11 response
29:26  Hop count  Decremented at each node, a write or read is taken at 0
25:24  Status     Responses only, 00 done, 01 busy, 10 core in reset
23:16  Address    Register address (section 5)
15:0   Data       Write data, or the read data of a response
=====  =========  =======================================================

The master sends writes and reads with status 00. Status 11 is not used. A
response carries the address of its access, and its data are the read data of
a read that is done and 0 otherwise.

A node handles each input slot as listed in the following table. A pending
answer is the done answer of a completed access, or the core-in-reset answer
of an abandoned one.

==============================  =================================================================================================
Input slot                      Output slot one ring cycle later
==============================  =================================================================================================
Idle                            The pending answer, if there is one, otherwise idle
Operation 00                    Discarded, and the slot carries the pending answer if there is one
Write or read, hop count not 0  The frame with the hop count decremented modulo 16
Write or read, hop count 0      Taken. A busy or core-in-reset answer in this slot, or else the slot is free for a pending answer
Response                        The frame with the hop count decremented modulo 16
==============================  =================================================================================================

A taken access is answered as listed in the following table, in the order of
the rows.

===================================  ================================
Node state when the access is taken  Answer
===================================  ================================
The node sees the core in reset      Core in reset, at once
The node is busy                     Busy, at once
Otherwise                            Done, once the access is applied
===================================  ================================

The node is one register stage, so every frame that it forwards or sends
leaves one ring cycle after the input slot that it occupies. Forwarded frames
keep their slots, and answers never delay or drop them. Accesses sent to one
node on consecutive ring cycles are answered in their own slots. The first is
taken and the others are answered busy, so of 16 writes sent back to back one
is answered done and 15 busy.

The time from taking an access to its done answer is not fixed, because it
includes two synchronizers in each direction and the wait for a core cycle
without a head in the T0 or T1 registers. The done answer is ready at a ring
edge more than 5 core periods plus 3 ring periods, and at most 8 core periods
plus 4 ring periods, after the edge that sampled the access. It leaves at that
edge if the output slot is free, and otherwise at the first later edge whose
slot is free. These bounds hold over the clock range of section 8.4. At the
func clocks the done answer leaves 5 to 7 ring cycles after the access was
sampled, when the output slot is free.

The node is busy from taking an access until its done answer has been sent
and it has seen the acknowledge of the crossing low. An access sampled after
the done answer has left, and more than 3 core periods plus 1 ring period
after the edge at which the done answer was ready, is taken. At the func
clocks this is less than two ring periods, so only an access in the slot
right behind a done answer that left as soon as it was ready is answered
busy. A master that sends its next access at once after a done answer must
therefore expect a busy answer, and it then repeats the access.

A response leaves the answering node with hop count 0, and each later node
decrements it. With the master placed before engine 0 on a ring of four
engines, the master reaches engine n with hop count n, and a response from
engine n reaches the master with hop count n - 3 modulo 16. A write or read
that no node takes returns to the master.

5. Registers
============

The registers have 8-bit addresses and 16-bit data, and are listed in the
following table. The reset values are those after a core reset, and a ring
reset leaves the registers as they are. Bits that the table does not name
read 0.

==============  ===============================  ==============  ======  ======================================================================================
Address         Register                         Access          Reset   Data
==============  ===============================  ==============  ======  ======================================================================================
0x00 + g        Mask of group g, g from 0 to 15  Read, write     0x0000  Bit r is set when rank r is a member
0x10            Slot clear                       Write           None    Bits 5:0 give the slot, ignored if not below ``NUM_SLOTS``, bits 15:6 ignored, reads 0
0x18            Closed drops                     Read, clear     0x0000  Packets dropped because their copy was closed
0x19            Duplicate drops                  Read, clear     0x0000  Packets dropped because their rank bit was set
0x1A            Not-a-member drops               Read, clear     0x0000  Packets dropped because their rank is not in the mask
0x1B            Length drops                     Read, clear     0x0000  Flits dropped because their index was 8 or more
0x1C            Slot-out-of-range drops          Read, clear     0x0000  Packets dropped because ``in_slot`` was not below ``NUM_SLOTS``
0x1F            Revision                         Read            0x0102  Release of the register map, major in bits 15:8 and minor in bits 7:0
0x20 + i        Counter 0x18 + i, i from 0 to 4  Read and clear  0x0000  The count of the counter, which the read clears
0x40 + s        Closed flags of slot s           Read            0x0000  Bit 0 copy 0 closed, bit 1 copy 1 closed, 0 for s not below ``NUM_SLOTS``
0x80 + 64c + s  Bitmap of copy c of slot s       Read            0x0000  Bit r set when rank r has contributed, 0 for s not below ``NUM_SLOTS``
Other           None                             None            None    A write has no effect and a read returns 0
==============  ===============================  ==============  ======  ======================================================================================

A slot clear opens both copies of the slot with empty bitmaps. Each drop
counter can be accessed at two addresses. At 0x18 + i a read leaves the
counter as it is and a write of any data clears it. At 0x20 + i a read returns
the count and clears the counter in the core cycle in which the access is
applied, which is a cycle with no head in the T0 or T1 registers (section
8.2). Such a read is a read-and-clear, and a write there has no effect. A
counter saturates at 0xFFFF, so a count of 0xFFFF means 65,535 or more. A
write to a read-only register has no effect, and a read at an unused address
(0x1D, 0x1E or 0x25 to 0x27, for example) clears nothing. Every access that
the node takes and passes to the core is answered done, whatever its address.

The revision register reads 0x0102 in this release. Only a done answer
identifies the release. A busy or core-in-reset answer carries data 0
(section 4), so a read of 0x1F answered that way must be sent again until it
is done. The values that the register reads in earlier releases are given in
the Mapocho-AGG Engine Specification, section 3.9.

6. Port timing
==============

The port delays of the engine are listed in the following table. They are
given against the rising edge of the port's clock, with the minimum delays at
0. Each port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

=============  =====  ============  ===========  ============
Ports          Mode   Clock         Input delay  Output delay
=============  =====  ============  ===========  ============
``in_``        func   ``core_clk``  0.50 ns      0.50 ns
``out_``       func   ``core_clk``  None         0.56 ns
``ring_in_``   func   ``ring_clk``  2.0 ns       None
``ring_out_``  func   ``ring_clk``  None         2.0 ns
``scan_``      shift  Per chain     4.0 ns       4.0 ns
=============  =====  ============  ===========  ============

The port budgets of the slice, and their single revision, are given in the
Mapocho-AGG Engine Specification, section 10.5.

The timing of transfers at the ports is listed in the following table, with t
the edge that samples the input.

========================================================  ==========================================================================================
Event at edge t                                           Timing
========================================================  ==========================================================================================
Flit transferred on ``in_``                               Its result flit, if any, is registered on ``out_`` at edge t+11
Request sampled on ``req_``                               Its result, if ``req_emit``, is registered on ``rsp_`` at edge t+6
Last flit of a packet of L flits, L below 4, transferred  ``in_ready`` is low at edges t+1 to t+4-L, the next flit is taken at t+5-L at the earliest
Frame sampled on ``ring_in_``                             Its output slot (section 4) is registered on ``ring_out_`` at edge t
========================================================  ==========================================================================================

A flit has a result flit when it is one of flits 0 to 7 of an emitting
packet. Apart from the short-packet hold ``in_ready`` is high, and there is no
other backpressure. A result flit follows its input flit by a fixed 11 cycles,
so gaps in ``in_valid`` within an emitting packet appear as gaps in
``out_valid`` within its result.

7. Outputs and resets
=====================

7.1 Output values
-----------------

Every output holds a stated value in every cycle, whether or not its valid is
high, and an output that is not listed as changing holds its last value. The
value of each engine output in the cycle after edge u is listed in the
following table, with t the edge that transfers a flit on ``in_``. The last
two columns give the value that each reset leaves, from the edge that raises
``in_ready`` after a core reset and from the second ring edge after
``ring_rst_n`` rises after a ring reset. The output keeps that value until an
event of the second column changes it. A reset of one domain leaves the
outputs of the other as the second column gives them, and with both resets
each output follows the column of its own domain.

.. list-table::
   :header-rows: 1
   :widths: 14 38 26 22

   * - Port
     - Between resets
     - After a core reset
     - After a ring reset
   * - ``in_ready``
     - High, except at the edges of the short-packet hold (section 6)
     - High from the edge that releases the internal reset, which is the
       18th core edge after ``core_rst_n`` rises between two edges
     - As between resets
   * - ``out_valid``
     - High after edge t+11 for each flit of an emitting packet with index
       0 to 7, low after every other edge
     - Low
     - As between resets
   * - ``out_data``
     - Changes only at an edge that sets ``out_valid``, and then reads the
       BF16 sums of the result flit
     - ``in_data`` as sampled at the 11th edge before the edge that raises
       ``in_ready``, with each NaN element replaced by 0x7FC0
     - As between resets
   * - ``out_last``, ``out_slot``, ``out_parity``, ``out_group``
     - Change only at edge t+11 after each transferred flit, emitting or
       not, dropped or not, and then read that flit's ``in_slot``,
       ``in_parity`` and ``in_group``, with ``out_last`` high for a flit
       with ``in_last`` high or a flit of index 7
     - 0
     - As between resets
   * - ``ring_out_valid``
     - High after the edge that samples a frame to forward, an access to
       refuse, or a free slot with an answer pending (section 4)
     - As between resets
     - Low
   * - ``ring_out_data``
     - Changes only at an edge that sets ``ring_out_valid``, and then reads
       that frame
     - As between resets
     - Left free
   * - ``scan_out``
     - Left free while ``scan_en`` is low, and the output of chain k in
       shift mode
     - Left free
     - Left free

During the internal core reset the clock gates of the data registers are
open, so the data registers from T0 to T11 take their inputs at every edge
and ``out_data`` follows ``in_data`` eleven edges late, passed through the
slices' adders with an operand of -0.0. The value after the reset is the last
value that this pass leaves. ``ring_out_data`` is left free while the ring
reset holds ``ring_out_valid`` low, up to the second ring edge after the
release, because its register has no reset and keeps taking the frames that
arrive. ``scan_out`` reads 0 in the RTL and the last flop of its chain in the
routed netlist, whose chain order the layout sets.

The value of each slice output in the cycle after edge u is listed in the
following table, with t the edge that samples a request with ``core_rst_n`` high. The last
column gives the value that a reset leaves, from the first edge that samples
``core_rst_n`` high, until an event of the second column changes it. R is the
result register, whose loads are given in the Mapocho-AGG Engine
Specification, section 4.4. The pins of the register-file macros are given in
section 5 of that document.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Output
     - Between resets
     - After a reset
   * - ``rsp_valid``
     - High after edge t+6 for a request with ``req_emit``, unless an edge
       from t+1 to t+6 samples ``core_rst_n`` low, and low after every other
       edge
     - Low
   * - ``rsp_data``
     - The BF16 rounding of R as it stood before edge u. It changes only at
       edge t+6 after each request, with or without ``req_emit``, and reads
       that request's rounded sum
     - The BF16 rounding of R as the reset leaves it. After a reset of five
       edges or more, with ``req_accumulate`` low at the sixth edge before
       the first edge that samples ``core_rst_n`` high, it is ``req_data``
       as sampled at that edge, with each NaN element replaced by 0x7FC0
   * - ``scan_out``
     - Left free while ``scan_en`` is low, as at the engine
     - Left free

7.2 During a reset
------------------

The behaviour of each port in reset is listed in the following table.

==================  ============================================================================================  =======================================================
Ports               During a core reset                                                                           During a ring reset
==================  ============================================================================================  =======================================================
``in_ready``        Low as soon as ``core_rst_n`` falls, without waiting for an edge                              Not affected
``in_`` inputs      Not taken                                                                                     Not affected
``out_valid``       Low from the second core edge after ``core_rst_n`` falls, and as between resets at the first  Not affected
``ring_in_``        Forwarded and taken as usual, accesses answered core in reset                                 Ignored
``ring_out_valid``  Not affected                                                                                  Low from the first ring edge after ``ring_rst_n`` falls
``req_``            Ignored at each edge that samples ``core_rst_n`` low                                          Not affected
``rsp_valid``       Low from the first edge that samples ``core_rst_n`` low                                       Not affected
==================  ============================================================================================  =======================================================

The internal core reset is asserted at the first core edge after
``core_rst_n`` falls and released at the 16th core edge after its synchronizer
releases. It therefore lasts at least 17 core cycles, which is its length for
a pulse that ends before the next core edge. ``in_ready`` rises on the edge
that releases the internal reset, which is the 18th core edge after
``core_rst_n`` rises at the earliest. The exact count depends on where the
release falls against the clock, so a testbench waits for ``in_ready``. The
first flit after a core reset is taken at the first edge with ``in_valid`` and
``in_ready`` high. It is dropped as not a member unless its group's mask has
been written since the reset. The slice takes a request at the first edge that
samples ``core_rst_n`` high.

The node sees the internal reset through a synchronizer. Its indication sets
at the third or fourth ring edge after the internal reset begins, and clears
at the third or fourth after it ends. An access sampled while the indication
is set is answered core in reset and must be sent again. The first access
after a core reset must therefore be sampled after the ring has seen the
release, and an access sampled from the edge that clears the indication is
taken and answered done.

After a ring reset the master sends no frame for four ring cycles after
``ring_rst_n`` rises, counting the first rising edge of ``ring_clk`` after the
release as edge 1. Frames sampled at edges 1 and 2 are ignored. Accesses
sampled at edges 3 and 4 are answered busy, because the synchronizers of the
crossing show the state of the core only from edge 5. An access sampled at
edge 5 or later is taken, unless the node still sees high the acknowledge of
an access from before the reset. The node then answers busy until it sees the
acknowledge low, so that a late acknowledge is not taken for the answer to a
new access. That acknowledge is low within 3 core periods of the first ring
edge after ``ring_rst_n`` falls, so such a busy answer can come only at edge
5, and only where 3 core periods are longer than 2 ring periods, as they are
near the end of the clock range of section 8.4. At the func clocks it never
comes, and every access sampled from edge 5 on is taken. An access that the
core copied before the reset and is still completing does not make the node
busy, and the new access waits in the crossing until the core has finished the
old one.

If ``ring_rst_n`` is low from time zero, so that no falling edge is seen,
``ring_out_valid`` is unknown in a four-state simulation until the second edge
of ``ring_clk``.

8. Requests that meet
=====================

8.1 Rows of the slices
----------------------

The outcome of two requests for one row is listed in the following table, by
the distance in cycles between the edges that sample them. The distance is the
same at the engine's ``in_`` port and at the slice's ``req_`` port.

=========  ==========================================================================================================
Distance   Outcome
=========  ==========================================================================================================
1 to 3     Cannot occur at the engine, because of the short-packet hold. At the slice the result is undefined
4          The later accumulate takes the earlier sum from R
5          The later accumulate takes the earlier sum from W, and the macro read on the edge of the write is not used
6 or more  The later accumulate reads the earlier sum from the macro
Any        A later write ignores the earlier sum and stores its input
=========  ==========================================================================================================

8.2 Slot state and registers
----------------------------

The outcomes where requests meet on the slot state or the registers are
listed in the following table. T0 to T2 are the edges of the engine pipeline
in the Mapocho-AGG Engine Specification, section 4.1.

==============================================  =======================================================================================================================
Requests                                        Outcome
==============================================  =======================================================================================================================
Two heads of one slot                           At least four cycles apart, so the later head sees the state that the earlier one wrote
Head and a late copy of the previous round      The late copy arrives before the round completes and is dropped as closed, given the sender properties
Ring access and a head                          Applied in a core cycle with no head in the T0 or T1 registers, after a wait of at most two cycles. A head sees all of the old state or all of the new
Slot clear and packets of that slot             Flits after a head keep the head's decision. Heads after the clear see both copies open and empty
Mask write and heads of that group              Heads after the write use the new mask. An open round may then stay open until a slot clear
Write at 0x18 + i and an increment on one edge  The counter reads 1
Read at 0x18 + i and an increment on one edge   The read returns the count before the increment, and the counter keeps the increment
Read-and-clear and an increment on one edge     The read returns the count before the increment, and the counter reads 1
Read-and-clear of a counter at 0xFFFF           The read returns 0xFFFF, and the counter reads 0, or 1 with an increment on the same edge
Write at 0x20 + i and an increment on one edge  The write has no effect, and the counter keeps the increment
Reissued read-and-clear                         Returns the counts made since the last applied read-and-clear or write at 0x18 + i, or since the last core reset
Drop of a head and length drops in one packet   Both are counted, the reason once and the length once for each flit from index 8
Two register accesses                           Cannot meet, because the master keeps one access outstanding for each engine
Results of two packets                          Leave in the order of their packets, without interleaving
==============================================  =======================================================================================================================

8.3 Ring frames
---------------

The outcomes where frames meet at one node are listed in the following table.

====================================================  ===========================================================================
Requests                                              Outcome
====================================================  ===========================================================================
Two accesses for one node on consecutive ring cycles  The first is taken, the second is answered busy in its own slot
A done answer and an access in the next slot          Answered busy if the answer left as soon as it was ready (section 4)
An access while the node sees the core in reset       Answered core in reset in its own slot, also while the node is busy
A pending answer and forwarded frames                 The forwarded frames keep their slots, and the answer waits for a free slot
Responses of different engines                        Reach the master in any order, each identified by its hop count
An access for another node and a pending answer       The access is forwarded, and the answer waits
====================================================  ===========================================================================

8.4 Resets and ring accesses
----------------------------

A ring access passes through the four phases of the handshake listed in the
following table. The crossing is idle before phase 1 and after phase 4.

=====  =======  ===========  =============================================================================
Phase  Request  Acknowledge  State of the access
=====  =======  ===========  =============================================================================
1      High     Low          Taken and not yet acknowledged, including the wait for a cycle without a head
2      High     High         Applied, acknowledge not yet seen by the ring side
3      Low      High         Read data copied by the ring side, done answer pending or sent
4      Low      Low          Ended on the core side, done answer possibly still waiting for a free slot
=====  =======  ===========  =============================================================================

The outcome of a reset in each phase is listed in the following table.

=====  ========================================================================================================  ======================================================================
Phase  Core reset alone                                                                                          Ring reset alone
=====  ========================================================================================================  ======================================================================
Idle   Accesses taken while the node sees the core in reset are answered core in reset                           Frames are ignored without an answer, and ``ring_out_valid`` is low
1      Not applied. The node drops the request and answers core in reset                                         Made if the core has copied the request, otherwise not made. No answer
2      Applied. Answered done if the ring side sees the acknowledge no later than the reset, else core in reset  Applied, no answer
3      Applied, answered done                                                                                    Applied. The done answer is lost unless the master has received it
4      No effect                                                                                                 Applied. The done answer is lost unless the master has received it
=====  ========================================================================================================  ======================================================================

A core-in-reset answer of phase 1 leaves in the first free output slot, and a
done answer of phase 2 carries the read data of the access. At the func clocks
the core copies a request within three core cycles of its rise, which is
before a ring reset can drop it, so an access of phase 1 is always made. A
write applied before a core reset is cleared with the rest of the core state.
With both resets asserted the access has the effect given for the core reset,
and no answer is sent.

A done answer that has left its node can still be lost. A ring reset stops
every node at once, and on the ring of four engines a response from engine n
passes 3 - n later nodes before it reaches the master, each of which drops it.
A done answer is therefore lost unless the master received it before
``ring_rst_n`` fell.

In all phases the core copies the correct address and data, because the
holding flops have no reset, so no access is corrupted. After a core reset
the request detector is armed only by a low request seen at least two core
cycles after the reset ends, so a request still held high is not taken again
and no access is made twice.

An access that a ring reset leaves without an answer was made at most once.
The master's ring port is reset with the ring, so the master then has no
access outstanding. It reissues each unanswered access that it needs, or
reads the register back. A reissued mask write, or a reissued read other than
a read-and-clear, has no further effect. A reissued counter clear also clears
the counts made since the first one, and a slot clear is reissued only under
the sender properties of the Mapocho-AGG Engine Specification, section 3.2.
An access answered core in reset has no lasting effect, and it is sent again
once the ring has seen the release (section 7).

A read-and-clear has the outcomes of the table above. What it does to its
counter, and whether its count reaches the master, is listed in the following
table. The counts made after the access are cleared by a core reset with the
rest of the core state.

=====  ===========================================================================  ===========================================================================
Phase  Core reset alone                                                             Ring reset alone
=====  ===========================================================================  ===========================================================================
1      Not applied, answered core in reset. The reset clears the counter            Counter cleared, because the core has copied the request at the func clocks. Count lost
2      Counter cleared. Count returned with a done answer, lost with core in reset  Counter cleared. Count lost
3      Counter cleared, count returned                                              Counter cleared. Count lost unless the master has received the done answer
4      Counter cleared, count returned                                              Counter cleared. Count lost unless the master has received the done answer
=====  ===========================================================================  ===========================================================================

When a ring reset loses the done answer of a read-and-clear, the counter has
been cleared and the count that it held never reaches the master. No later
access recovers that count. A reissued read-and-clear returns the counts made
since the last applied read-and-clear or write at 0x18 + i, or since the last
core reset, and the master cannot tell from it whether the lost access was
applied. The master therefore records a loss for that counter, and the sum
that it keeps is a lower bound.

The read-and-clear view gives exact totals as long as no ring reset falls on
a read-and-clear and no counter saturates. A ring reset during a
read-and-clear loses that access's count. The master keeps its totals exact,
or knows where they are not, by the following rules.

1. It reads each counter of every engine at least once every 65,535 core
   cycles (72.8 us at 900 MHz, 81.9 us at 800 MHz), counted between the
   cycles in which the read-and-clears are applied. A counter counts at most
   once a core cycle, so it cannot then pass 0xFFFF.
2. It keeps its record of the read-and-clears in flight, by engine and
   address, outside the ring reset. An entry is written before the access is
   sent and removed on its answer, so the entries left after a ring reset are
   the counters that may have lost counts. Without such a record the master
   must, after any ring reset, take every counter of each engine that had an
   access in flight as having lost counts.
3. It reads back, in each poll of an engine, a group mask that it has written
   non-zero. A core reset clears the counters with no answer to show it when
   no access is in flight, and it also sets every mask to 0. A mask that
   reads 0 therefore shows a core reset since the previous poll, and all five
   counters of that engine are taken as having lost counts.

The crossing is specified for a core period of at least 0.25 times and less
than 1.0 times the ring period. Both func clocks lie in that range, at 0.28
times at 900 MHz, where the 4.0 ns ring period is 3.6 core periods of
1.111 ns, and at 0.31 times at 800 MHz. Shift mode runs both clocks at 10 ns,
a ratio of 1, but it only shifts the scan chains and makes no ring access.
From a ratio of 1 upward, a ring reset during an access can let that access's
late acknowledge answer the next access with the old read data, and the next
access is then made late or not at all. At a ratio of exactly 1 this needs
core edges that fall together with the ring edges or just after them. Above 1,
the node can also see the end of a core reset after the fourth ring edge.

8.5 Resets and traffic
----------------------

The outcome of each reset against traffic is listed in the following table.

===========================  ==================================================================================================================
Reset                        Outcome
===========================  ==================================================================================================================
Core reset, engine           Flits and results in flight are lost, although a request already in a slice can still write its row (next row).
                             A result being sent stops without ``out_last``, and the receiver discards it
Core reset, slice            Results in flight are lost. The rows of the register file are kept or written as the Mapocho-AGG Engine
                             Specification, section 3.8, states
Core reset after a transfer  A flit taken at the last edge before the reset is lost, and no flit is taken at the next edge
Ring reset                   No effect on ``in_`` or ``out_``
===========================  ==================================================================================================================

8.6 Slots out of range
----------------------

In ``agg_engine48`` a 6-bit ``in_slot`` can name slots 48 to 63, which do
not exist. The outcomes are listed in the following table. The range check
comes first among the drop reasons of the Mapocho-AGG Engine Specification,
section 3.4. In ``agg_engine`` a 5-bit ``in_slot`` cannot exceed 31, so
0x1C stays 0.

=================================================  ===============================================================================================
Requests                                           Outcome
=================================================  ===============================================================================================
Head with ``in_slot`` from 48 to 63                Dropped, and 0x1C counts 1. No other counter moves, whatever the mask, the copy and the bitmap
Flits after such a head                            Dropped with it. Flits from index 8 are also counted at 0x1B
Result of such a packet                            None. ``out_valid`` stays low for its flits, and no request reaches the slices
Such a head and the slots that it would alias      Slots ``in_slot`` - 32 and ``in_slot`` - 48 (18 and 2 for slot 50) are neither read into the
                                                   decision nor changed, also when they hold the same rank's bit in the same copy, a closed
                                                   copy or the rest of the round
Head with ``in_slot`` 47                           Checked and taken as at any other slot
Slot clear of a slot from 48 to 63                 Ignored (section 5)
Closed flags and bitmaps of slots 48 to 63         Read 0 (section 5)
=================================================  ===============================================================================================
