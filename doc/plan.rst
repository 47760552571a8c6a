================================
Mapocho-AGG Engine Specification
================================

1. Design
=========

Mapocho-AGG is the in-network reduction engine of one 16-port quadrant of the
collective switch, and the chip carries four of them. It takes BF16
contributions as a stream of 512-bit flits, adds the contributions of a group
in FP32 slot by slot, and sends the sum on in BF16 once the last member of the
group has contributed. It is built in ASAP7 for 900 MHz as release 2.0.
Release 1.4 is the 800 MHz grade of the same design, with the same RTL and
register map (section 10.8). This specification follows the Mapocho-AGG
Implementation Plan, and it settles the points that the plan leaves open
(section 12.4).

The engine ``agg_engine`` is a column of eight identical hardened slices
``agg_slice`` (instances ``u_slice_0`` to ``u_slice_7``), with the logic of the
top along their west and east sides. Each slice owns 64 bits of each flit,
which are four BF16 lanes, and keeps its 128-bit FP32 segment of each row in
eight ``fakeregfile_128x64`` macros. The top keeps the slot state and the
group masks in flops, contains the node of the configuration ring, and carries
requests to the slices and results away from them. The engine takes one flit
per core cycle, which is 461 Gb/s at 900 MHz and 410 Gb/s at 800 MHz. A
derivative with 48 slots, ``agg_engine48`` with eight ``agg_slice48`` slices
of twelve macros each, is built from the same RTL (section 13).

The names in the following table are fixed, because the sign-off limits use
them.

================  =====================================================
Item              Names
================  =====================================================
Levels            ``agg_slice``, ``agg_engine``
Clocks            ``core_clk``, ``ring_clk``
Modes             ``func``, ``shift``
Sizing parameter  ``NUM_SLOTS`` in ``agg_pkg``
Bench figures     ``FIGURE flits_per_cycle``, ``FIGURE latency_cycles``
================  =====================================================

The sizes of the design are listed in the following table. All widths
follow from ``NUM_SLOTS``.

=================  ======  ================================================
Parameter          Value   Derivation
=================  ======  ================================================
``NUM_SLOTS``      32      Planned size, 24 to 32 keep eight macros a slice
``SLOT_BITS`` (S)  5       ``$clog2(NUM_SLOTS)``
``ROW_BITS``       9       S + 4, for the row {copy, slot, flit index}
Ranks, groups      16, 16  One bit each in a bitmap or mask
Slices             8       64 bits each, 512 bits a flit
Flits in a packet  1 to 8  Further flits are dropped (section 3.6)
=================  ======  ================================================

2. Interfaces
=============

The engine has one interface on each edge, as listed in the following table.
Their ports, registers, timing and reset behaviour are specified in the
Mapocho-AGG Interface Specification.

=========  ===========================  =====  ============  ======================================================
Interface  Ports                        Edge   Clock         Use
=========  ===========================  =====  ============  ======================================================
Ingress    ``in_``                      West   ``core_clk``  Contribution flits and their sideband, valid and ready
Egress     ``out_``                     East   ``core_clk``  Result flits, without backpressure
Ring       ``ring_in_``, ``ring_out_``  North  ``ring_clk``  Configuration frames
Scan       ``scan_``                    South  Both          Nine scan chains in shift mode
=========  ===========================  =====  ============  ======================================================

Each slice takes its requests (``req_``) on its west edge and drives its
results (``rsp_``) on its east edge. Its clock and scan ports are on its south
edge.

3. Function
===========

3.1 Slot state
--------------

For each slot and each of its two copies the top keeps a 16-bit arrival
bitmap and a closed flag. It also keeps a 16-bit membership mask for each of
the 16 groups. Bit r of a bitmap or mask stands for rank r, and ``in_parity``
selects the copy.

The first flit of a packet (the head) decides the operation for all flits of
the packet. A head that is not dropped (section 3.4) sets its rank bit in the
bitmap. If the bitmap was empty the packet writes its rows, otherwise it
accumulates onto them. If the new bitmap equals the mask of ``in_group`` the
packet also emits, and its sums go out as the result. The copy is then closed,
and if the other copy is closed it is reopened with an empty bitmap.

Each flit addresses the row {copy, slot, flit index} in the slices, and the
head has flit index 0. After a core reset both copies of each slot are open and
empty and all masks are zero, so contributions are dropped until a mask is
written.

3.2 Sender properties
---------------------

The reopen rule is correct only while the senders keep the following three
properties. They are requirements on the ranks, the ingress arbiter and the
ring master.

1. A rank sends round r+1 of a slot only after it has received the result of
   round r.
2. The ingress arbiter keeps the packets of each rank in order.
3. A slot is given to another group only after a slot clear of that slot has
   completed, which is when its done response has been received. The clear is
   sent once no contribution and no result of that slot is in flight, and
   before the first packet of the new group. After a core reset the masks are
   written only once no contribution and no result of their slots sent before
   the reset is in flight. After a core reset or a slot clear the senders start
   at parity 0.

With these properties a late copy of round r-1 reaches the engine before the
same rank's contribution to round r, and so before round r can complete. Its
copy is still closed at that point, and the late copy is dropped. Without the
slot clear, a slot handed over after an odd number of rounds would keep copy 0
closed, and the new group's packets at parity 0 would be dropped without end.
A lost result is recovered by the senders as given in section 12.4.

3.3 Mask changes
----------------

The mask of a group may be written only while none of its rounds is open. A
round that is open when its mask changes may never complete, because a rank
outside the new mask is dropped as not a member and a rank already counted is
dropped as a duplicate. Such a round stays open until its slot is cleared.

3.4 Drop rules
--------------

A head is checked against the reasons in the following table, in order. The
first reason that holds drops the packet and increments the counter of that
reason once for the packet. The counters are 16 bits wide and saturate, and
their addresses are given in the Mapocho-AGG Interface Specification,
section 5. Each counter is seen at two addresses. At the first a read leaves
the counter as it is and a write clears it. The second, added in release 1.2,
is a read-and-clear view, in which a read returns the count and clears the
counter and a write has no effect.

========  ===========================================  =================
Priority  Reason                                       Counter
========  ===========================================  =================
1         ``in_slot`` is not below ``NUM_SLOTS``       Slot out of range
2         Rank bit is not in the mask of ``in_group``  Not a member
3         Copy is closed                               Closed
4         Rank bit is already set in the bitmap        Duplicate
========  ===========================================  =================

A dropped packet sends no request to the slices and leaves the slot state
unchanged. Duplicates and closed copies make retransmissions idempotent.

3.5 Arithmetic
--------------

Each slice widens its four BF16 lanes to FP32 exactly, by appending 16 zero
bits. An accumulate adds the widened input to the stored FP32 row and writes
the sum back. A write adds the widened input to -0.0 (0x80000000) in the same
adder. Because x + (-0.0) equals x for every x other than a NaN, signed zeros
included, a write stores the input unchanged except that a NaN becomes
canonical. The sums are taken in arrival order, and the reference model
follows the same order.

The adder implements IEEE 754 binary32 addition with round to nearest even,
with the following choices:

* Subnormal inputs and results are kept, without flushing to zero.
* Every NaN result is the canonical quiet NaN 0x7FC00000, which is also the
  result of adding infinities of opposite sign.
* Overflow gives infinity.

An emitting packet rounds each FP32 sum to BF16, to nearest even on the upper
16 bits. A NaN becomes 0x7FC0, and rounding may overflow to infinity. For a
group of one member the result is therefore the input, except that a NaN
becomes 0x7FC0.

The contributions of one round must have the same length. Rows beyond the
length of the round's write are not defined in the sum.

3.6 Packet length and out_last
------------------------------

A packet has one to eight flits and its last flit carries ``in_last``. Packets
of fewer than four flits are followed by a pause. After the last flit of a
packet of L flits, with L below four, ``in_ready`` is low for 4 - L cycles.
Two flits for one row, and two heads, are then at least four cycles apart,
gaps in ``in_valid`` included. Packets of L flits below four therefore run at
L/4 flit per cycle.

Flits with index 8 and above are dropped whatever the head's decision, and
the length counter counts each of them. A result is sent for flits 0 to 7 of
an emitting packet. ``out_last`` is set on the result flit whose input had
``in_last`` or on flit index 7, whichever comes first. A result therefore has
at most eight flits and ends with ``out_last``, also when its packet was too
long.

3.7 Configuration ring
----------------------

The ring master and the four engines of the chip form one ring on
``ring_clk``, which carries one 32-bit frame per cycle. A frame holds an
operation (write, read or response), a hop count, a status (done, busy or core
in reset), a register address and data. The field layout and codes are given
in the Mapocho-AGG Interface Specification, section 4.

A node takes a write or read whose hop count is 0. It forwards any other write
or read, and all responses, with the hop count decremented modulo 16, and it
discards a frame that carries no operation. Each taken access is answered by
exactly one response. A response starts at the answering node with hop count
0 and the later nodes decrement it like any forwarded frame, so the master
derives the answering node from the hop count it receives. The response
carries the address of the access and, for a read that is done, the read
data.

The master keeps at most one access outstanding for each engine. A node is
busy from taking an access until its done answer has been sent and it has
seen the acknowledge of the crossing low, and an access taken while the node
is busy is answered busy. An access taken while the node sees the core in
reset is answered core in reset. A busy or core-in-reset answer leaves in the
output slot of the frame that it answers. A done answer leaves in the first output slot after
completion that no forwarded frame or other answer needs.

The register file applies each access in a core cycle in which neither the
T0 registers nor the T1 registers hold a head. The edge that ends that cycle
applies a mask write or slot clear, and no head is read into the T1 registers
or has its state written at T2 on that edge. A head therefore sees all of the
old state or all of the new. A read returns the value of that cycle, and a
read-and-clear clears its counter on the same edge.

3.8 Reset of one clock domain
-----------------------------

Each reset is asserted asynchronously at its pin and released through a
synchronizer in its domain.

A core reset alone clears the slot state (both copies of each slot open and
empty), the masks, the counters, the pipelines and the valid flops, in the top
and in the slices. The internal reset is asserted at the first core edge
after the synchronizer output falls, and the stretcher releases it at the 16th
core edge after the synchronizer releases. It therefore lasts at least 17 core
cycles, which is its length for a pulse at the pin that ends before the next
core edge, and the ring side always sees it. ``in_ready`` is cleared
asynchronously as soon as ``core_rst_n`` falls and rises on the edge that
releases the internal reset. Flits and results in flight are lost, and
the rows of the register file are kept or written as the next paragraph
states. The ring keeps running. The node answers core in reset to each
access that it takes while it sees the core in reset, and abandons with the
same answer an access whose acknowledge it has not seen. The core side accepts a new request only after it has seen the
request low, so an access is not replayed.

A core reset clears no row of the register file. A slice request sampled at
edge t writes its whole row, with its sum in all four lanes, at edge t+6 if
the slice samples ``core_rst_n`` high at edges t+1 to t+5. This write is
made also when edge t+6 is the first edge that samples ``core_rst_n`` low,
and only the request's result is then lost. A request for which any of the
edges t+1 to t+5 samples ``core_rst_n`` low writes nothing, and neither does
a request that the slice samples in reset. Every other row keeps its
contents. After the reset each row therefore holds what the requests sampled
at least six edges before the first reset edge left in it, and an accumulate
at the first edge after the reset reads it from the macro. The edges are
those of the slice, whose ``core_rst_n`` in the engine is the registered copy
of section 6.3.

A ring reset alone stops the ring node. The node ignores frames, drives
``ring_out_valid`` low and drops its request to the core. The core keeps
running with its masks and slot state. An access that the core has already
copied is completed without a response, and no other is made. The ring is
reset as a whole, and the master waits four ring cycles after the release
before it sends a frame. An access that the reset left without an answer was
made at most once, and the master reissues it if it is needed. A
read-and-clear is the exception, because the count that it cleared travels
only in its answer, and no later access recovers a count whose answer was
lost.

The outcome of each reset against each phase of a ring access is given in the
Mapocho-AGG Interface Specification, section 8.4.

3.9 Register map releases
-------------------------

The register map has changed once since the base silicon, as listed in the
following table. The function of the slices and of the rest of the engine is
the same in all three releases.

========  ==========  ==================================================================
Release   0x1F reads  Register map
========  ==========  ==================================================================
1.0       0x0000      Masks, slot clear, drop counters, closed flags and bitmaps
1.1       0x0000      As release 1.0
1.2       0x0102      Release 1.1 with the revision register and the read-and-clear view
========  ==========  ==================================================================

On releases 1.0 and 1.1 address 0x1F is unused and reads 0x0000, so software
takes a done answer of 0x0000 there to mean the base register map. Only a
done answer identifies the release, as the Mapocho-AGG Interface
Specification, section 5, states. From release 1.2 the revision register
gives the major release in bits 15:8 and the minor release in bits 7:0. The
read-and-clear view is at 0x20 to 0x24, which are unused addresses on the
base map, so on releases 1.0 and 1.1 a read there returns 0 and clears
nothing.

4. Pipelines
============

4.1 Engine pipeline
-------------------

The engine pipeline is listed in the following table, with edges counted from
the edge that captures a flit at the west pins.

=========  ==========  ==============================================================================================
Edge       Unit        Action
=========  ==========  ==============================================================================================
T0         Ingress     Flit data registered beside each slice, control and sideband at mid-column, flit index counted
T1         Slot state  Head reads the bitmap and closed flag of its copy and the mask of its group
T2         Slot state  Decision registered and state written, for a head only
T3         Dispatch    Request registered beside the west edge of each slice, drop counters incremented
T4 to T10  Slice       Slice edges S0 to S6
T11        Collector   Result registered beside the east edge of each slice, driving ``out_``
=========  ==========  ==============================================================================================

Flits after the head reuse the head's decision. ``out_valid``, ``out_last``
and the result sideband travel with the request through registers of the top
from T3 to T11. A head writes the state at T2, and the next head reads it at
T1 at least three edges later, so the slot state needs no forwarding.

4.2 Slice pipeline
------------------

The slice pipeline is listed in the following table.

====  ==========================================================================================================================================
Edge  Action
====  ==========================================================================================================================================
S0    Request registered at the west edge
S1    Read address sampled by the two macros of the selected bank, for an accumulate only, and input widened and registered
S2    Operand registered, -0.0 in all lanes for a write and from R, W or the bank's read data for an accumulate
S3    Adder stage 1 (exponent compare, swap, alignment shift, sticky bit)
S4    Adder stage 2 (add, leading-zero count)
S5    Adder stage 3 (normalize, round to FP32) into the result register R, which holds valid, row, emit and sum
S6    Macro write sampled from R, W registered with the valid flag, row and sum just written, ``rsp_`` registered with the BF16 sum when R emits
====  ==========================================================================================================================================

4.3 Forwarding
--------------

Two requests for one row are at least four cycles apart. For an accumulate,
the operand comes from the source given in the following table, by the
distance to the previous request for the same row. R is checked before W. The
two never hold the same row at once (section 12.4), so the order cannot be
observed.

=========  ========================================================  ================
Distance   Earlier sum at the later request's S2 edge                Operand
=========  ========================================================  ================
1 to 3     Cannot occur at the engine, undefined at the slice        None
4          In R                                                      R
5          In W, written to the macro on the edge of the later read  W
6 or more  In the macro                                              Bank's read data
=========  ========================================================  ================

At distance 5 the macro reads and writes the same row on one edge, and the
read data are not used. A write takes no forwarded data, since its operand is
-0.0.

4.4 Data registers
------------------

The data registers of both levels are clocked through gates (section 6.4),
so each takes a new value only at the edges listed in the following table.
At the other edges it holds. A stage holds a flit or a request from the edge
that registers it to the next edge, and the control and row registers of the
slice are not gated.

==========================  ======  ============================================================  ===========================================
Register                    Level   Takes                                                         At an edge where
==========================  ======  ============================================================  ===========================================
T0 data                     Engine  ``in_data`` of the slice's field                              A flit is transferred
T1 data, T2 data            Engine  The register before it                                        That register holds a flit
T3 data, ``req_data``       Engine  T2 data                                                       T2 holds a flit that becomes a request
Collector, ``out_data``     Engine  The slice's ``rsp_data``                                      The slice's ``rsp_valid`` is high
S0 data and row, controls   Slice   ``req_data``, ``req_row``, ``req_accumulate``, ``req_emit``   Every edge
S1 input                    Slice   S0 data, widened                                              S0 holds a request
S2 operand and addend       Slice   Operand as in section 4.3, S1 input as addend                 S1 holds a request
S3, S4                      Slice   The adder stage of the register before it                     That register holds a request
R                           Slice   S4, normalized and rounded to FP32                            S4 holds a request
W                           Slice   R                                                             R holds a request
==========================  ======  ============================================================  ===========================================

Every gated register also takes its input at each edge of a reset (the
internal core reset in the engine, an edge that samples ``core_rst_n`` low in
the slice), as if a request were passing, while the valid flags are cleared.
At such an edge S2 takes -0.0 as its operand where the S1 copy of
``req_accumulate`` is low. Where it is high the operand is left free, because
it then comes from the forwarding paths or from read data of a row that no
request named. S3, S4 and R each stand for an operand and addend pair that S2
took, and R holds the FP32 sum of its pair. In the engine the T3 copies of
``req_accumulate`` are low in the internal core reset, so a reset passes
``in_data`` through the adders with -0.0. The values that the outputs show
in each cycle follow from these loads, and are listed in the Mapocho-AGG
Interface Specification, section 7.1.

5. Memories
===========

Each slice holds 512 rows of 128 bits, which are two copies of 32 slots of
eight flits, with four FP32 lanes in a row. They are stored in eight
``fakeregfile_128x64`` macros (1R1W, 128 words of 64 bits, 8.36 um by
33.6 um, all pins on the west edge on M4), which form four banks of two. The
mapping is listed in the following table.

============  ===========================================================================
Item          Mapping
============  ===========================================================================
Bank b        ``req_row[ROW_BITS-1 -: 2]``, which is {copy, slot[4]} for 32 slots
Address       ``req_row[6:0]``
Macro 2b      Lanes 0 and 1 of bank b, lane 0 in bits 31:0 and lane 1 in bits 63:32
Macro 2b+1    Lanes 2 and 3 of bank b, lane 2 in bits 31:0 and lane 3 in bits 63:32
Read enable   Both macros of the addressed bank, for an accumulate only
Write enable  Both macros of the bank of R's row while R is valid, with the mask all ones
Clocks        ``rclk`` and ``wclk`` both on ``core_clk``
============  ===========================================================================

The pins of the macros at the wrapper hold the values listed in the following
table in the cycle after edge u, with t the edge at which the slice samples a
request with ``core_rst_n`` high. The last column gives the value from the
first edge that samples ``core_rst_n`` high after a reset, until an event of
the second column changes it.

=================================  =======================================================================  ====================
Pin group                          Between resets                                                           After a reset
=================================  =======================================================================  ====================
Read enable of bank b              High after edge t for an accumulate of a row of bank b                   Low
Read address                       ``req_row[6:0]`` as sampled at edge u                                    As between resets
Write enable of bank b             High after edge t+5 for any request of bank b, with no reset in between  Low
Write address                      ``req_row[6:0]`` as sampled at edge u-5                                  As between resets
Write data of macros 2b and 2b+1   Lanes 0 and 1, or 2 and 3, of R (section 4.4)                            R as the reset leaves it
Write mask                         All ones                                                                 All ones
=================================  =======================================================================  ====================

The read address, write address and write data therefore change while the
enables are low, and the write data of every bank change at each load of R.
The macro ignores them then, and they follow the request pipeline so that no
gate or flop is spent on holding them.

The macro is used through the wrapper ``agg_regfile``. The kit ships no
simulation model with these pins, so the project keeps its own, with the pins
of the LEF view. It writes on ``wclk`` while ``wen_in`` is high, registers its
read data on ``rclk`` while ``ren_in`` is high and holds them otherwise. When a
row is read on the edge that writes it, the model returns the bitwise inverse
of the old word, so a missing forward shows in any simulator.

The Liberty view of the macro is typical only. The figures that rest on it
are estimates, and sign-off derates the macro by 10%. ``NUM_SLOTS`` from 24
to 32 keeps eight macros in a slice. More slots would need more macros than
the 64 of the engine, so the design is planned at 32 slots. The derivative
of section 13 takes 48 slots with twelve macros a slice.

6. Clocks, resets and modes
===========================

6.1 Clocks and modes
--------------------

The clocks of each mode are listed in the following table. ``core_clk`` and
``ring_clk`` are asynchronous to each other.

=========  ============  ============  ===========
Mode       ``core_clk``  ``ring_clk``  ``scan_en``
=========  ============  ============  ===========
``func``   1.111 ns      4.0 ns        0
``shift``  10 ns         10 ns         1
=========  ============  ============  ===========

In shift mode the engine has nine chains. Chain k, for k from 0 to 7, runs on
``core_clk`` from ``scan_in[k]`` through the four chains of slice k and then
through one eighth of the core flops of the top to ``scan_out[k]``. The slice
is entered first, so its inputs are driven in layout as in the RTL. The core
flops of the top are sorted by height and cut into eight equal shares, chain k
taking the k-th share from the south, so the middle chains cover the short
stretch of column that holds the slot state and the outer chains a longer
one. A synchronizer's two stages stay together in one share. Chain 8 runs on
``ring_clk`` through the flops of the ring domain. No chain mixes clocks.

The chain lengths of run R10 are listed in the following table. The longest
chain sets the shift time, and the eight core chains must lie within 5% of
their mean.

========  ============  ===================================  ============
Chain     Clock         Flops                                Shift cycles
========  ============  ===================================  ============
0 to 7    ``core_clk``  1,151 in slice k and 549 in the top  1,700 each
8         ``ring_clk``  84 in the top                        84
========  ============  ===================================  ============

6.2 Ring crossing
-----------------

Ring accesses cross to the core through a four-phase request and acknowledge
pair, each synchronized by ``agg_sync``. The ring side holds the operation,
address and write data in flops without reset, stable while the request is
high. The core side copies them in the first cycle in which it sees the
synchronized request and acts on its copy. It waits for a cycle with no head
in the T0 or T1 registers (section 3.7), puts the read data in flops without
reset, raises the acknowledge, and lowers it once it sees the request low. The
ring side copies the read data in the first cycle in which it sees the
synchronized acknowledge and then lowers the request. After a core reset the
request detector of the core is armed only by a low request seen at least
two core cycles after the reset ends, because its synchronizer reads 0 until
then. A request held high across the reset is therefore not taken again.

Inside the core the crossing drives the register file with ``reg_valid`` (a
one-cycle pulse), ``reg_write``, ``reg_addr[7:0]`` and ``reg_wdata[15:0]``.
The register file answers with a one-cycle ``reg_done`` and
``reg_rdata[15:0]``. The number of cycles between the two is not fixed,
because the register file waits for a cycle without a head in the T0 or T1
registers. Heads are at least four cycles apart, so that wait is at most two
cycles.

6.3 Resets
----------

Both reset pins are active low. Each goes through ``agg_reset_sync`` in its
clock domain, which asserts asynchronously and releases synchronously, and the
core reset then goes through the stretcher ``agg_reset_stretch``. The slices
receive the internal core reset through a registered copy for each slice.

The flops use synchronous reset, because ASAP7 has no scan flop with an
asynchronous reset. The reset synchronizers and ``in_ready`` are the
exceptions. ``in_ready`` is cleared asynchronously by the output of the core
reset synchronizer, so that no flit is taken on the edge after the reset
asserts. Data flops that need no reset have none.

6.4 Clock gates
---------------

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``agg_clock_gate``, with the
test enable on ``scan_en``. They gate data registers only, which are the
following:

* In the slice, the widened input, the operand, the adder stages and W.
* In the top, the T0 to T3 data registers and the data of the collector.

Valid and control flops are not gated. The enable of each gate includes the
synchronized reset, so that no gated flop misses a reset.

7. Floorplan
============

7.1 Slice
---------

The slice is routed on M1 to M6, and its data flow from west to east. Its
outline is sized from the placed design at 53% utilization, as derived in the
following table. The synthesized netlist alone would give too small a core,
because the scan flops are swapped in after the floorplan and the placement
and clock tree stages add repair and hold buffers. The placed and routed
figures are those of run R09.

=======================  ====================  ==================================================
Quantity                 Value                 Derivation
=======================  ====================  ==================================================
Macro area               2,247 um2             8 macros of 8.36 um by 33.6 um
Cell area, placed        973 um2               5,696 synthesized cells with scan flops and repair
Cell area, routed        1,039 um2             With the hold buffers of the clock tree stage
Core area                6,154 um2             Placed 3,220 um2 at 52.3%, routed 3,286 um2 at 53.4%
Core                     123.876 x 49.68 um    2,294 sites of 0.054 um by 184 rows of 0.27 um
Aspect ratio             2.49 to 1             123.876 um over 49.68 um
Die                      127.98 x 54.0 um      Margins of 2.052 um and 2.16 um on the site and row grid
Die area                 6,911 um2             Inside the locked window of 6,650 to 7,300 um2
=======================  ====================  ==================================================

The core sits midway between the placed and the routed utilization, so both
stay within one point of 53%, which the floorplan check of the project holds
at every build. The die height of 54.0 um is 25 steps of the 2.16 um grid on
which the engine places the slices (section 7.2).

The eight macros stand along the north edge in four face-to-face pairs. In each
pair the west macro is MY and the east macro R0, so the pins of both face the
one channel between them. The adders sit below the macros, the request
registers along the west edge and the result registers along the east edge.
The pins are placed by interface, as listed in the following table.

========================  =============
Pins                      Edge
========================  =============
``req_``, ``core_rst_n``  West
``rsp_``                  East
``core_clk``              South, centre
``scan_``                 South
========================  =============

7.2 Engine
----------

The engine stacks the eight slices in one column, all R0, with ``u_slice_0``
at the south. The slices stand at a pitch of 64.8 um, which is 30 steps of
the 2.16 um grid on which the rows meet the M4 and M5 tracks, so the channels
between slices are 10.8 um wide against the limit of 12 um. The die is
164.376 um by 533.52 um (run R09). A west strip of about 20 um holds the T0 to T3 registers of each
slice at the height of that slice, the slot state and dispatch at mid-column,
and the ring node at the north end. An east strip of about 10 um holds the
collector. The engine is routed on M1 to M7, with M8 and M9 for power.

The pins are placed by interface, as listed in the following table. The
``in_data`` and ``out_data`` pins for slice k lie at the height of slice k, so
the data run straight across the column. Only the 12 control bits of the
request (``req_valid``, ``req_accumulate``, ``req_emit``, ``req_row``) fan out
from mid-column, to a T3 register beside each slice up to about 280 um away.

==========================================================  =======================
Pins                                                        Edge
==========================================================  =======================
``in_data`` bits of slice k                                 West, at slice k
``in_`` control and sideband, ``core_clk``, ``core_rst_n``  West, mid-column
``out_data`` bits of slice k                                East, at slice k
``out_`` control and sideband                               East, mid-column
``ring_``                                                   North, at the ring node
``scan_``                                                   South
==========================================================  =======================

7.3 Spare cells
---------------

Both levels carry groups of spare cells, so that a logic fix after tape-out
can be made in the metal layers alone. Each group holds the functions and
sizes that the netlists use most, listed in the following table, with one
tie cell that holds every spare input low. The kit has no 2:1 multiplexer
cell, so an AO22 with one of the inverters stands for one.

========================  ======  ================================
Cell                      Count   Use
========================  ======  ================================
``INVx1``                 2       Inversion, multiplexer select
``BUFx2``                 1       Buffer
``NAND2x1``               1       NAND, AND with an inverter
``NOR2x1``                1       NOR, OR with an inverter
``AOI21x1``, ``OAI21x1``  1 each  Complex gates
``XOR2x2``                1       Compare, parity
``AO22x1``                1       2:1 multiplexer with an inverter
``DFFHQNx1``              1       Register
``TIELOx1``               1       Tie of every spare input
========================  ======  ================================

A group is 4.43 um of one row, 1.20 um2. The largest distance from a logic
cell to its nearest group is derived from what an ECO wire can carry in one
core period. An x1 spare at SS adds 6.4 ps for each fF that it drives, and a
wire on M2 to M4 has about 0.17 fF and 0.04 kOhm for each um (the platform's
extraction values). A wire of L um then takes about 1.09 L + 0.0034 L^2 ps.
A fix that leads a signal to a spare and back takes two such wires, and
these must stay within 5% of the period. L is therefore at most 25 um at
1.25 ns (62.5 ps) and about 23.7 um at 1.111 ns (55.6 ps), Manhattan, from
the centre of the cell to the centre of the group. The spare placement and
the spare check keep the 25 um of release 1.4, at which the two wires take
58.8 ps, 5.3% of the 1.111 ns period. Buffers that synthesis and layout add
along long wires are not logic cells for this purpose, because no fix is
made on them. Note that the smallest setup slack of the slice, about 45 ps,
is below this detour, so a fix on the slice's most critical paths also needs
the drive of its own cells raised.

The groups are placed after global placement by a script that finds the
logic of each unit by its register names and follows the data flow, as
listed in the following table. A group starts at the mean of an equal share
of its unit's registers along the given axis and is set beside the register
nearest that mean. In the engine the places then settle on the register
clusters over eight rounds. The groups of the slice's macro banks take the
cells that share a net with the macro pair and stand beside its upper half,
at the far end of the pin channel. A synthesized cell that the placer sets
apart from its unit, in a channel between slices say, then gets a group of
its own while any lies beyond the 25 um, up to a stated number. In the
engine each group is then held at the nearest free row place within 12 um
of where it was set, clear of the slices, the tap cells and the cells held
before it, and the legalizer moves the logic around it, because the rows of
the north strip are full and legalizing moved groups by up to 57 um. The
engine's stray groups are placed on the legal places alone, because global
placement leaves some cells over the slices, and until every cell is within
23.5 um, because the repair and legalizing that follow move cells by up to
1.2 um.

======  ==========================================  ========  ==============
Level   Site                                        Groups    Axis
======  ==========================================  ========  ==============
Slice   Each of the four FP32 lanes                 4         West to east
Slice   Pin channel of each macro pair              4         --
Slice   Request registers on the west edge          2         South to north
Slice   Operand and forwarding registers            1         West to east
Slice   Row and valid controls                      1         --
Slice   Response registers on the east edge         2         South to north
Slice   Stray logic                                 up to 4   --
Engine  Ingress strip, with the dispatch registers  9         South to north
Engine  Collector strip                             14        South to north
Engine  Result controls across the mid channel      2         West to east
Engine  Slot state at mid-column                    5         South to north
Engine  Ring node                                   1         --
Engine  Register map                                6         West to east
Engine  Stray logic                                 up to 14  --
======  ==========================================  ========  ==============

The number of groups follows from the cell area and the distance. At
1.20 um2 a group, 1 to 2% of the slice's 1,000 um2 of standard cells is 8 to
16 groups, and of the engine's 3,400 um2 it is 29 to 57. The slice's logic
lies in a strip of about 124 um by 16 um below the macros and in four pin
channels, and a group every 25 to 30 um along the strip with one for each
channel keeps every cell within 25 um, which gives the 14 groups above. The
engine's strips are 530 um long. With 16 groups each, which stand about
33 um apart, a cell beside the strip is at most about 17 um along it and
8 um across from its group, but most of the stray groups still fell in the
channels beside the strips. The strips therefore hold 9 and 14 groups, and
the stray pass sets the others where the cells are, 12 at the placement of
run R21, so the engine keeps the 49 groups of release 1.1.

The register map has six groups of its own. Release 1.2's change used 16
spares there (3 INV, 3 NAND2, 4 NOR2, 3 AOI21 and 3 OAI21 cells), which were
every NAND2, NOR2, AOI21 and OAI21 within reach. Nine groups now stand
within 25 um of a register map cell, and a change of release 1.2's size
fits twice. ``make eco-second`` lays release 1.2's patch on the placed
engine, each of its nets replaced by the net that carries the same function,
and assigns it to the free spares and then to those that the first
assignment leaves, both within 25 um.

Every spare is named ``spare_gNN_`` with the number of its group, and its tie
cell ``spare_gNN_tielo``. The tie cell's net feeds every input of the group,
and no output is connected. The logic spares and the tie net are
dont_touch. The spare flops are left free of it, because the clock tree
builder stops on a dont_touch flop, and their clock input is on the tie net,
so they are on no clock tree, no scan chain and no hold repair path. The
spare check of the project lists the groups and their cells, the largest
distance from a logic cell to its nearest group and the share of area, and
fails on a missing group, a group without a cell of the mix, a floating
spare input, a spare on a design net or a distance beyond 25 um. The figures
of the routed layouts of runs R14 (slice) and R21 (engine) are listed in the
following table. The share is that of the standard cell area, which grows
by the clock tree and hold buffers after placement, so the engine's share
is 2.17% at placement.

======  ======  ==========  =========  ==================  ==================
Level   Groups  Stray       Area       Share of the cells  Largest distance
======  ======  ==========  =========  ==================  ==================
Slice   15      1           17.9 um2   1.8%                19.2 um
Engine  49      12          58.6 um2   1.9%                23.5 um
======  ======  ==========  =========  ==================  ==================

7.4 Metal-only changes
----------------------

A change after tape-out keeps every cell of the base layers, fill included,
in its place, and is made by rewiring spare cells in the metal layers. The
RTL is changed and synthesized as usual, and the new netlist is compared
with the routed base netlist by register name, on random input patterns and
patterns copied near those on which the two differ. Base nets are then
given a new function one at a time, each chosen so that no register or
output that is right goes wrong, as many changed ones as possible come
right, and the logic added is smallest. A new function is the old value of
the net joined by one gate to another net, a small cone copied from the new
netlist, or a sum of products over register outputs of the base. The
rewired base must equal the new netlist on patterns of another seed, and
the search is repeated with the patterns on which it failed, up to six
times. The old driver of a rewired net keeps a net of its own, or is left
unconnected where its value is no longer read, and stays placed.

The patch is then mapped onto the logic types of the mix, without the flop,
so the clock tree does not change. Each gate takes the nearest free spare
of its type whose pins reach the nearest pin of every net that the gate
joins within the 25 um of section 7.3. Where that type is used up within
reach, a NAND2 may stand on an OAI21 with both A inputs joined or an AOI21
with B left low, a NOR2 on an AOI21 with both A inputs joined, an inverter
on a NAND2, NOR2 or AOI21 with its inputs joined, and a buffer on an AO22
with both A inputs joined. A gate without a spare or stand-in within reach
stops the change. Inputs that a spare leaves unused stay on its group's tie
net.

The revision register needs no spare. Each of its 16 bits has a
``TIEHIx1`` and a ``TIELOx1`` cell of its own behind ``agg_revision`` and reads
the one that the value picks. Both cells and their nets are dont_touch from
synthesis on, so that the floorplan's dead logic removal and tie fanout
repair keep them, and after global placement each pair is held side by side
beside the loads of the tie that the bit reads. The tie that a bit does not
read must stand within 5 um of each of its loads. The patch search first
compares which tie each bit reads in the base and in the new netlist, and
moves every load of a changed bit to the net of its other tie. No other
function of the patch may read or drive a tie net. The spare check holds
each pair to the distance and states the value that the ties give.

The slice stays within one point of 53% with its spares, at 52.6% placed and
53.6% routed, so its outline is unchanged.

The base of a metal-only change on release 1.3 is this release's routed
engine. ``make eco-patch`` and ``make eco`` read it from the engine's own
build (``ECO_BASE_RESULTS``), so a later change first rebuilds release 1.3
from its commit in a tree of its own, as release 1.2 rebuilt release 1.1
with ``make base``, and points ``ECO_BASE_RESULTS`` and
``ECO_BASE_SLICE_VIEWS`` there.

8. Clock structure
==================

``core_clk`` enters at mid-column on the west edge. A trunk takes it to the
centre of the eight slice clock pins, and a balanced binary tree on M7 above
the slices, with repeaters in the channels, gives each pin the same wire
length. Its branches are about 130 um to the centre of each half of the
column, 65 um to each pair of slices and 32 um to each slice pin, at a slice
pitch of 64.8 um. Each slice has its own tree from its pin at the centre of its
south edge.

The flops of the top are balanced to the common arrival inside the slices,
which includes the insertion delay of the slice. Sign-off holds the registers
on the engine's port paths near the mean arrival (for ASAP7, 5% of the period
or 30 ps), and the balance keeps the registers on both sides of each slice
port at one arrival. Flat timing with parasitics at both corners checks this
balance and reports the spread of arrivals between slices, which must stay
below 15 ps.

``ring_clk`` enters at the north edge beside the ring node and clocks only the
flops of the ring domain there.

9. Power
========

The power grid of each level is listed in the following table.

======  ==============  ========  ========  ==================================================
Level   Layers          Width     Pitch     Structure
======  ==============  ========  ========  ==================================================
Slice   M1, M2          0.018 um  Rows      Stock rails
Slice   M5              0.120 um  2.16 um   Straps, over the M4 supply pins of the macros
Slice   M6              0.288 um  4.32 um   Straps, exported as the slice's supply pins
Engine  M1, M2, M5, M6  As slice  As slice  Rails and straps of the strips and channels
Engine  M7              0.544 um  5.4 um    Two VDD and two VSS straps a pitch, and one strap
                                            of each net over every slice
Engine  M8, M9          1.8 um    5.6 um    Mesh of wide straps
Engine  M9              16 um     30 um     VDD and VSS bumps in a checkerboard
======  ==============  ========  ========  ==================================================

Sign-off's IR analysis feeds each slice's supply current into every M6
supply strip of the slice at its middle, and these middles lie on one line
down the column, the slices' middle line. The drop therefore gathers in the
slices' 0.288 um M6 strips between that line and the nearest M7 strap, and
the M7 straps are placed from the line. Their places are listed in the
following table.

=================================  ====================  ====================
Straps                             VDD                   VSS
=================================  ====================  ====================
Every 5.4 um, strips and channels  1.5 and 2.25 um west  0.75 and 1.5 um east
Every 5.4 um, over the slices      1.5 and 2.25 um west  1.5 and 2.25 um east
Once over each slice               On the line           0.75 um west
=================================  ====================  ====================

In the channels the line stays free for the clock wires to the slices' clock
pins. The M8 and M9 mesh and the bumps are those of release 1.4. The bumps
were planned on a 40 um checkerboard, with a 30 um pitch as the fallback if
the early IR run on the placed engine read above the engine's share, and
both grades use the 30 um pitch. Each bump is given to sign-off as its pad,
with a source point on every M9 strap under it.

The static IR drop limit of 3% per rail is split as 0.5% for the slice and
2.5% for the engine, because their drops add. Each macro is counted at
2.25 mW, which is the 2 mW of the Mapocho-AGG Requirements at 800 MHz scaled
to 900 MHz. The engine's drop is listed in the following table. With release
1.4's grid the VDD drop at 900 MHz lies above the engine's share, so the M7
straps were placed as above.

====  ======================  ======================  ==============
Rail  Release 1.4 grid,       Release 1.4 grid,       900 MHz grid
      800 MHz (run R24)       900 MHz (run R26)       (run R26)
====  ======================  ======================  ==============
VDD   2.30%                   2.58%                   1.51%
VSS   1.72%                   1.93%                   2.03%
====  ======================  ======================  ==============

The expected power at the typical corner at 900 MHz is about 63 mW for a
slice and 510 mW for the engine with its eight slices. Sign-off's power check
at TT reads 62.8 mW and 510 mW with release 1.4's grid (run R26), against
56.0 mW and 455 mW at 800 MHz in release 1.4 (run R24). The power and the
drops rest on the typical-only view of the macro, so they are estimates.

10. Budgets
===========

10.1 Summary
------------

The budgets are listed in the following table and derived in the sections
after it.

===================  ===========================================================================  =======
Item                 Budget                                                                       Section
===================  ===========================================================================  =======
Core clock           1.111 ns, setup uncertainty 40 ps, hold uncertainty 8 ps, 5% OCV             10.2
Corners              Setup at SS 0.63 V 100 C, hold at SS and FF                                  10.2
Latency              Slice 6 cycles of 7, engine 11 cycles of 14                                  10.2
Accumulator loop     Four cycles, adder of at most three stages                                   10.3
Macro read           218 ps clock to output, 240 ps with the 10% derate, 0.831 ns left            10.4
Macro pins           Setup 50 ps, hold 50 ps                                                      10.4
Slice ports, first   Inputs 0.50 ns max and 0.05 ns min, outputs 0.50 ns max and 0.00 ns min      10.5
Slice ports, second  Inputs 0.35 ns max and 0.03 ns min, outputs 0.50 ns max and 0.00 ns min      10.5
Slice ports, inside  0.721 ns for ``req_`` and 0.571 ns for ``rsp_`` with the second set          10.5
Cells                Slice 5,700 and top 13,000 at trial synthesis, settings 12,000 and 26,000    10.6
Size check           1.5 times the locked setting, 18,000 and 39,000                              10.6
SLVT                 At most 32% of the cells at each level                                       10.6
Utilization          Slice 53% of the placed design, die 6,650 to 7,300 um2                       7.1
Ingress hold cells   None on the 100 worst setup paths, setup at least +100 ps at SS              10.7.4
Speed grades         900 MHz in releases 2.0 and 2.1, 800 MHz in release 1.4                      10.8
===================  ===========================================================================  =======

The engine's port delays are given in the Mapocho-AGG Interface
Specification, section 6, the IR drop split in section 9 and the clock spread
in section 8.

10.2 Clock and latency
----------------------

The uncertainties, OCV and corners are those of the Mapocho-AGG
Requirements. The core clock is 1.111 ns in the 900 MHz grade, in place of
the 1.25 ns of the requirements, which release 1.4 keeps (section 10.8). A
slice request registered at S0 on edge t gives its result at S6 on edge t+6,
which is 6 cycles against the limit of 7. A flit captured at T0 gives its
result at T11, which is 11 cycles against the limit of 14. The workload runs
of the benches measure both latencies, and their figures are recorded in the
runs table.

10.3 Accumulator loop
---------------------

Another rank's packet can address the same rows four cycles behind, so the
sum of a flit must reach the operand register of a flit four cycles behind
it. A flit registered at S0 on edge t reaches S2 on edge t+2 and R on edge
t+5. The flit four cycles behind registers its operand at S2 on edge t+6, one
edge after R. The loop from S2 through the adder into R and back to S2 is
therefore four registers long, and the adder can have at most three stages
(S3 to S5). A fourth stage would load R on the same edge as the later operand,
and the loop could not close.

10.4 Macro read path
--------------------

The typical Liberty view gives 218 ps from clock to read data, which the 10%
derate makes 240 ps. The read address is sampled at S1, and the read data pass
through the bank multiplexer and the forwarding select into the operand
register at S2. These leave 1.111 - 0.24 - 0.04 = 0.831 ns for the two
multiplexers and the setup of the operand register (0.97 ns at 1.25 ns). The
macro needs 50 ps of setup and 50 ps of hold on its inputs, which are the S1
read address and the S6 write from R. These figures are estimates.

10.5 Slice port budgets
-----------------------

Both sides of each slice port are registers next to the pin. The T3 register
beside the west edge drives ``req_`` into S0, and S6 drives ``rsp_`` into the
T11 collector register beside the east edge. Because these registers sit at
the height of their slice, the port paths are alike for all eight slices, and
one set of port delays serves them all although the end slices sit half a
column from the dispatch point. The long fan-out from mid-column falls inside
the top, between T2 and T3.

The first budget set is listed in the following table.

========  ============  =======  =======
Ports     Constraint    Max      Min
========  ============  =======  =======
``req_``  Input delay   0.50 ns  0.05 ns
``rsp_``  Output delay  0.50 ns  0.00 ns
========  ============  =======  =======

With 0.50 ns outside the slice, each port path keeps 1.111 - 0.50 - 0.04 =
0.571 ns inside it (0.71 ns at 1.25 ns). The ``req_`` pins feed the S0 flops
and the ``rsp_`` flops drive their pins without logic between, and the
outside part of each path is as short, so the first set leaves slack on both
sides. The minimum input delay of 0.05 ns is the least delay that the top
must give from its clock to the ``req_`` pins at FF. The minimum output delay
of 0.00 ns leaves the hold of the collector register to the top. Flat timing
with parasitics checks both sides within the 15 ps spread of section 8. The
budgets are revised once, from flat timing of the routed levels.

Flat timing of the routed engine with the first set (run R07) measured, from
the mean register clock arrival, the latest ``req_`` arrival at 0.26 ns at SS
and the earliest at 0.043 ns at FF. The outside part of the ``rsp_`` paths
needed at most 0.42 ns at SS and at least -0.10 ns at FF. The second set,
which the slice is closed to, is listed in the following table.

========  ============  ================  ================  ==============================
Ports     Constraint    Max               Min               Reason
========  ============  ================  ================  ==============================
``req_``  Input delay   0.50 to 0.35 ns   0.05 to 0.03 ns   The top launches 0.043 ns
                                                            after the mean arrival at FF,
                                                            below the first minimum. The
                                                            maximum keeps 90 ps above the
                                                            0.26 ns measured at SS.
``rsp_``  Output delay  0.50 ns           0.00 ns           Unchanged. The measured 0.42
                                                            ns lies inside the maximum.
========  ============  ================  ================  ==============================

The port delays are absolute, so the 900 MHz grade keeps the second set. At
1.111 ns it leaves 1.111 - 0.35 - 0.04 = 0.721 ns inside the slice for
``req_`` and 1.111 - 0.50 - 0.04 = 0.571 ns for ``rsp_``. Trial placement of
the slice at 1.111 ns left +593.7 ps on the ``req_`` ports and +348.8 ps on
the ``rsp_`` ports (run R25).

``core_rst_n`` and the scan ports keep their first budgets. The minimum
output delay of ``rsp_`` does not cover the top: its outside part needs at
least -0.036 ns at FF, which asks 36 ps more hold at the port than the 0.00
ns that the slice is closed to. The slice's clock to output delay covers the
difference, and flat timing holds every ``rsp_`` boundary at +20 ps or more.
The table of every port against both sets is written by ``make
port-arrivals`` (run R07).

10.6 Cells, SLVT and size
-------------------------

The first estimates were 23,000 cells for a slice and 17,000 for the logic of
the top, which make 201,000 placed cells in the engine. Trial synthesis with
the full function at 32 slots gave about 5,700 cells for the slice and 13,000
for the top, so the planned size is corrected to these, and the locked
planned-size settings are 12,000 and 26,000. The synthesis settings alone move
the count by about half, and the size check of sign-off allows 1.5 times the
setting, which is 18,000 and 39,000. Nothing in the design changed for this
correction. SLVT cells may be at most 32% of the cells at each level, which a
script of the project measures.

The sizes of the slice and the engine are listed in the following table. The
slice outline is derived in section 7.1, and the figures are those of run R09.

=====================  ====================  ==================================================
Quantity               Value                 Derivation
=====================  ====================  ==================================================
Slice cells            5,696 synthesized     About 8,700 placed with scan, repair and taps
Engine cells           13,124 synthesized    The top's own logic, slices apart
Slice die              127.98 x 54.0 um      Section 7.1
Engine column height   507.6 um              8 slices of 54.0 um and 7 channels of 10.8 um
Engine core            160.1 x 529.2 um      22 um west strip, 128 um slice, 10 um east strip
Engine die             164.376 x 533.52 um   Margins of about 2 um, 0.0877 mm2
=====================  ====================  ==================================================

10.7 Hold budget
----------------

The ``in_`` ports have a minimum input delay of 0 ns, counted from the mean
register clock arrival (Mapocho-AGG Interface Specification, section 6). It
is the chip's hold budget for the ingress, and the clock to output delay of
the arbiter's register covers the chip's skew between that register and the
engine's mean. What the engine adds to this budget is listed in the
following table, for the capture registers of ``in_data`` at FF.

=============================  ===============  ============================================
Share                          Size at FF       Handling
=============================  ===============  ============================================
Derate on both clock paths     About 0.1 x the  Fixed by the sign-off method, which gives no
                               mean, 23 ps      common path credit against a reference pin
Hold uncertainty, hold time    8 ps and 5 to    Fixed by the requirements and the cell
                               7 ps
Capture register clocked late  Up to +10 ps     Removed: section 10.7.2
Flow margin                    25 ps            Removed: section 10.7.1
=============================  ===============  ============================================

The input buffer and its wires give about 13 ps against these, so an ingress
bit needs about 30 ps of hold delay when its register is clocked at the
mean, and about 20 ps when it is clocked 10 ps before it. One HB delay cell
gives 13 to 40 ps, so one cell for each bit is the aim.

10.7.1 Flow margin
~~~~~~~~~~~~~~~~~~

The hold margin of the flow covers only the error of its own timing against
sign-off's. It was measured on the layout of release 1.2 at FF, endpoint by
endpoint, as the flow's slack at global routing (the stage of the last hold
repair, both corners loaded, global route parasitics) less sign-off's
slack on the extracted layout, with the functional constraints alone. The
spread by class is listed in the following table, in ps (``make
hold-correlation``).

======  ===============  =========  ====  ====  ======  =====
Level   Class            Endpoints  Mean  SD    Min     Max
======  ===============  =========  ====  ====  ======  =====
Engine  Ingress          532        +1.3  5.3   -13.7   +10.4
Engine  Slice boundary   1160       -3.1  8.3   -29.1   +17.3
Engine  Scan             5993       +0.3  2.3   -30.3   +86.5
Engine  Register paths   3025       +0.8  3.9   -11.7   +35.2
Slice   Slice boundary   141        -3.7  3.9   -9.0    +4.5
Slice   Register file    640        +0.7  6.1   -13.9   +27.0
Slice   Scan             1155       +0.6  3.6   -14.0   +15.4
Slice   Register paths   1081       -0.2  5.3   -22.4   +17.9
======  ===============  =========  ====  ====  ======  =====

A positive difference is optimism of the flow. The large ones lie on
endpoints with 40 ps of slack or more, which no repair touches. Over the
endpoints whose flow slack is below 15 ps, which the repair pads or leaves
just above its margin, the largest optimism is 1.6 ps at the engine and
5.3 ps at the slice. No ingress endpoint was among them, because release
1.2 padded every one to 25 ps, so the engine was measured again on a layout
of the new flow (run R22). There the largest optimism below 15 ps is
12.7 ps, at the ``req_`` pins of the slices, and 8.3 ps on the other
classes, at a scan input (the ingress reads at most 5.5 ps). With a margin
of 5 ps one scan input missed by 1.4 ps at sign-off. The margins are
therefore 9 ps at the engine, with 4 ps more hold uncertainty at the
slices' clock pins in the layout constraints, so that the paths into the
slices are repaired to 13 ps, and 8 ps at the slice, where the new layout
reads at most 5.9 ps, in place of 25 ps on the ingress ports and 10 ps at
the slice. The flow picked a reference register for the port delays that
sign-off puts 0.8 ps from its own mean. The flow's constraints now count
the minimum delays from the register nearest the fast corner's mean and the
maximum delays from the one nearest the slow corner's, as sign-off picks
them, so that the margin needs no share for a different reference.

10.7.2 Port register arrivals
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``in_data`` capture registers of slice k sit behind the clock gate
``u_ingress.g_slice[k].u_gate``, whose cell delay the tree builder makes up
for only coarsely, so the latest of them arrived up to 10 ps after the mean
at sign-off and up to 20 ps in some builds of the flow. After the tree is
built, each of these gates is fed from further up its branch, one stage at
a time, until the latest register behind it is clocked at least 5 ps before
the mean at the fast corner. A stage above the leaf's own input is taken
only where its driver stands within 40 um, and a stage that moves the mean
of all registers by more than 4 ps is taken back, because the gate's pin
and wire then load a net that clocks much of the engine (a trial without
these bounds moved the mean by 33 ps). Pads of ``BUFx2_ASAP7_75t_R`` in
front take back what the last stage gave beyond the lead, and a second pass
takes up what gates that share a tap cost each other. The registers must
stay within sign-off's window for port registers, which for ASAP7 is the
larger of 5% of the period and 30 ps (55.6 ps at 1.111 ns), at every
corner. The next stage, the T1 data registers, then needs hold delay where
the lead exceeds its own slack, which the class table of the release record
counts.

The ungated capture registers of the sideband and ``in_valid`` stay where
the tree puts them in the product. They launch the slot state's decision
paths, the engine's longest, and a clock buffer of their own, fed from
further up, led them at FF but clocked them later at SS in a trial (run
R22). The 48-slot engine leads them, as section 13.4 states.

10.7.3 Repair order
~~~~~~~~~~~~~~~~~~~

Both levels repair setup and then hold, at the clock tree and again at
global routing, in that order. Setup repair works only on endpoints below a
stated margin (120 ps at the engine, 60 ps at the slice, the targets plus
what the flow's setup lies below sign-off's). At the slice it changes only
the cells of those paths. At the engine, held so, it left +35.4 ps on the
longest path, and with its full set of moves +211.1 ps for 0.07% more power
at TT (run R22), so the engine keeps them. Hold repair pads only the
endpoints below the hold margin. Its cells are then held, so that no later
setup repair sizes a hold cell up into a fast buffer, which in release 1.2
called for a second round of hold cells on ``in_valid``. Hold repair never
takes an endpoint's setup slack below zero. At the engine the paths of the
``in_`` ports are padded on their own branches around these repairs
(section 10.7.4).

10.7.4 Ingress branches
~~~~~~~~~~~~~~~~~~~~~~~

The general hold repair pads a path at the first driver where its cell
fits. A port's net has one load, its port buffer, so in release 2.0 two
cells on ``in_valid``'s net delayed every branch behind the buffer,
among them the clock gate enables, which need no padding (bare hold slack
+83 to +144 ps at FF) and have the least setup slack of the ingress. The
sideband registers were padded after their enable multiplexer, so the
``in_valid`` path passed the data bit's cells too. The engine's worst setup
path was then +35.8 ps, and 38 of its 100 worst passed hold cells (run R29).

From release 2.1 every hold path into an endpoint of the ``in_`` ports that
misses the margin is padded in front of one input pin of that path. Of the
pins whose setup slack lies within 10 ps of the best pin's, the one nearest
the port is taken. At the clock tree and at global routing the pads first
meet 0 ps ahead of setup repair, then the margin after it, and again after
hold repair, each time in place of the hold cells that those repairs put on
these paths in the stage. The routed hold ECO then sizes them again on the
extracted wires, because the global route estimate clocks the ingress
registers up to 29 ps later than extraction does. The targets of release
2.1 are listed in the following table, with the project's script that
measures each.

==============================  ===============================================  ===========================
Target                          Limit                                            Measured by
==============================  ===============================================  ===========================
Worst setup paths of the        None of the 100 worst at SS passes a hold cell   ``make worst-setup-paths``
engine
Setup slack of the engine       At least +100 ps at SS in sign-off               Sign-off's ``slack`` check
Hold slack                      Met at FF in both modes at both levels, with     Sign-off's ``slack`` check
                                the margins of section 10.7.1
Hold cells of the engine        At most 1,699 in all and 732 at the ingress,     ``make hold-classes``
                                release 2.0's, and 530 at the ingress
Slice layout                    Release 2.0's routed DEF, byte for byte          ``make signoff``
==============================  ===============================================  ===========================

10.8 Speed grades
-----------------

Release 2.0 is the 900 MHz grade of the design. Release 1.4 (commit ea06a37)
stays the 800 MHz grade, and each release is built from its own commit with
its own limits. The 900 MHz grade shortens the core period of both levels
from 1.25 ns to 1.111 ns and keeps every other target, the RTL, the register
map and the revision (0x0102). Trial placement of both levels at 1.111 ns
with release 1.4's RTL met timing at placement, with +63.4 ps at the slice
and +118.5 ps at the engine (run R25), so the grade needed no change of RTL.
Its RTL is frozen at commit 8729bb5. Release 2.1 is the same grade, with
release 2.0's RTL, constraints, limits and slice layout, and a new engine
layout whose ingress hold cells stand on their own branches (section
10.7.4).

The budgets of both grades are listed in the following table. The macro read
path and the time inside the slice on each port path lose the 0.139 ns that
the period loses, and the power follows the clock. The accumulator loop
counts cycles, and the port delays and the IR drop split are absolute, so
both grades share them.

=========================  =============================================  ================================================
Budget                     800 MHz, release 1.4                           900 MHz, release 2.0
=========================  =============================================  ================================================
Core clock                 1.25 ns                                        1.111 ns
Macro read path            1.25 - 0.24 - 0.04 = 0.97 ns                   1.111 - 0.24 - 0.04 = 0.831 ns
Accumulator loop           Four registers, adder of at most three stages  Four registers, adder of at most three stages
``req_`` budget            0.35 ns max, 0.03 ns min                       0.35 ns max, 0.03 ns min
``req_`` inside the slice  1.25 - 0.35 - 0.04 = 0.86 ns                   1.111 - 0.35 - 0.04 = 0.721 ns
``rsp_`` budget            0.50 ns max, 0.00 ns min                       0.50 ns max, 0.00 ns min
``rsp_`` inside the slice  1.25 - 0.50 - 0.04 = 0.71 ns                   1.111 - 0.50 - 0.04 = 0.571 ns
IR drop split              Slice 0.5%, engine 2.5%                        Slice 0.5%, engine 2.5%
Macro power                2 mW a macro                                   2.25 mW a macro
Power at TT                56.0 mW a slice, 455 mW the engine (run R24)   About 63 mW a slice, 510 mW the engine (run R26)
Slice die                  6,650 to 6,950 um2                             6,650 to 7,300 um2
=========================  =============================================  ================================================

11. Verification and sign-off
=============================

The specification and a Python reference model come before the RTL. Two Murphi
models check the slot protocol. One follows the messages between the ranks and
the engine, and the other follows the slot state and the forwarding of the
slice cycle by cycle. Their results are given in section 12. The slice has its
own testbench, and the engine's testbench is written from the specification by
another author. The workload run of the
engine prints ``FIGURE flits_per_cycle`` and ``FIGURE latency_cycles``, and
that of the slice prints ``FIGURE latency_cycles``. Throughput must be one flit
per cycle with packets of four to eight flits.

The monitors of both benches judge every output in every cycle against the
Mapocho-AGG Interface Specification, section 7.1, whether or not its valid is
high, including the first cycle after each reset. The slice bench follows the
data registers of section 4.4 in a model of its own, and the macro model
records its pins at every edge, so that the bench also judges the read and
write pins of section 5 while their enables are low. Values that the
specification leaves free are not judged.

Runs that depend on the phase of ``ring_clk`` against ``core_clk`` take it
from the edge times as simulated. The simulator's 1 ps step rounds each half
period, so a core period of 1.111 ns is simulated at 1.112 ns, whose phase
against the 4 ns ring clock repeats every 139 ring edges (every 5 at
1.25 ns).

Sign-off runs at each level. The project's scripts cover scan shift
through each chain, a four-state simulation in which no control output is
unknown after reset, flat timing across both levels at both corners with the
worst boundary slack of each instance, and the utilization, SLVT share,
channel width, pin sides and macro orientation. The runs and their figures are
recorded in the runs table.

12. Model checking results
==========================

12.1 Runs
---------

Both Murphi models are checked by rumur with deadlock detection on stuck
states, and the C that it generates is compiled with ``-O2 -mcx16``. The
command ``make model`` first runs the 53 tests of the reference model, which
pass in about 4 s. They are the 27 tests of the product, its 18 engine tests
again at 48 slots and 8 tests of the slot range of section 13.2. Each
Murphi model then runs with a limit of five minutes. The results
on a host of 15 threads are listed in the following table. A pass means that
no error was found, that every cover was hit and that the liveness property
holds.

==============  ======  =========  ===========  ==========  ======
Model           Result  States     Rules fired  Wall time   Memory
==============  ======  =========  ===========  ==========  ======
Message model   Pass    518,089    2,771,700    6 to 8 s    30 MB
Pipeline model  Pass    3,989,444  15,792,400   54 to 60 s  262 MB
==============  ======  =========  ===========  ==========  ======

The pipeline model spends about half of its time in the liveness check, which
runs on one thread, so it stays within the limit on any host with two or more
cores. ``make model`` was seen to fail with rumur missing from the path, with a
fault planted in the message model and with the limit cut to 5 s.

12.2 Message model
------------------

The message model holds ranks 0 and 1 and one slot with both copies. A first
group {0, 1} runs one to three rounds, and after a handover a second group
({1} or {0, 1}, chosen at the start) runs three rounds. Each rank sends
through its own link of depth 3, which keeps order but can lose any packet,
and retransmits without limit. The ranks are not ordered against each other.
Results can be lost. Core resets, time-outs and result losses are events with
a budget of two each. The engine acts on each packet at once, and packets
carry round tags instead of sums.

The model checks that no copy holds contributions of two rounds, that a
result holds every member of its round, that each rank receives only the
result that it waits for, that the two copies are never closed at once, and
that every planned round can complete.

The model leaves out the pipeline timing, which is in the pipeline model,
slots out of range and length errors. Masks change only by a core reset and
the rewrite after it, so a mask change in an open round (section 3.3) is not
covered. The ring is reliable and carries one access at a time, without busy
answers, ring reset or replay. A link holds at most three packets, so at most
three late copies of a rank are in flight.

12.3 Pipeline model
-------------------

The pipeline model moves one core edge for each rule through T0 to T3 and the
slice edges S0 to S6, with R, W and the macro. Packets have one to eight
flits with gaps anywhere, ``in_ready`` follows the short-packet hold, and a
slot clear or a mask write can arrive from the ring in any cycle. The model
checks that heads are at least four cycles apart, that the slot state after
each head matches a serial order of the heads and the ring writes, that every
accumulate reads the latest sum of its row, and that the pipeline drains and
each ring access completes.

The model has one slot and one group of two ranks, and a mask write toggles
rank 1 only. It has no core reset, counters, ring reads, length errors,
``out_`` or ``rsp_`` path or data values. The timing of the ring crossing is
not modelled. A first version, which kept every row and every flit, passed 170
million states and did not finish in 15 minutes. It was replaced by the
following reduction.

* One row is observed for each start state, and 16 start states cover every
  copy and flit index.
* T3 and the slice keep only requests of the observed row. T0 to T2 keep only
  heads and flits of the observed row. No other row can match the observed
  row in a forwarding compare or in the macro's same-row conflict, and only
  heads touch the slot state.
* Data are replaced by versions. Each request counts the later requests of
  its row that have entered S0, and an accumulate must read the version just
  before its own.

12.4 Decisions
--------------

The following points, which the Mapocho-AGG Implementation Plan (sections 3,
4 and 6) leaves open, were decided while the models were written.

1. A lost result is not recovered by retransmission. The round's copy closed
   when it emitted, so the retransmitted contribution, already counted, is
   dropped as closed, and the engine cannot send a result again. The senders
   recover by a time-out. They stop, wait until no contribution and no result
   of the slot is in flight, clear the slot, and restart at parity 0 with the
   lowest round for which some member has no result. A member that already
   holds that result receives it again and discards it. A time-out without a
   loss is safe by the same steps (case M5).
2. Before a slot clear, for a handover or for a restart, no contribution and
   no result of the slot is in flight (cases M2 and M4).
3. After a core reset the masks are zero, so late packets from before the
   reset are dropped as not a member. The masks are written only once no
   contribution and no result of their slots is in flight, and the senders
   then start at parity 0 without a slot clear (case M3).
4. A ring write or slot clear is applied in a core cycle with no head in the
   T0 or T1 registers, which is a cycle with no head about to be read at T1
   or written at T2 (case P3). Register reads wait for the same cycle. The
   wait is at most two cycles, which the pipeline model asserts.
5. The T2 write of a bitmap is the T1 copy with the rank bit set. The T1
   registers also hold the closed flag of the other copy, which the reopen
   test uses at T2. The pipeline model reads that flag from the state at T2
   instead, which gives the same result because neither a head nor a ring
   write can change it between T1 and T2.
6. Under the four-cycle rule R and W never hold the same row at once, so the
   priority of the younger source cannot be observed, and no testbench can
   cover it. The pipeline model passes with the priority swapped (3,989,444
   states).

The pipeline model also passes with mask writes applied on any edge and only
slot clears held (3,927,820 states), because a head uses its T1 copy of the
mask. The RTL holds both.

12.5 Counterexamples
--------------------

Each case was found by planting the fault of its row in a copy of a model
from which the covers had been removed, so that an assertion, an invariant or
the liveness check alone caught it. The cases are listed in the following
table, stated at the engine ports and registers with BF16 values in
hexadecimal. Group 1 has mask 0x0003 and group 2 mask 0x0002 wherever the
case uses them.

.. list-table::
   :header-rows: 1
   :widths: 5 20 20 55

   * - Case
     - Fault
     - Caught by
     - Case at the ports
   * - M1
     - Handover without the slot clear
     - Liveness, 485,675 states
     - Ranks 0 and 1 send round 0 of group 1 on slot 5 at parity 0, and one
       result leaves. Rank 1 then sends for group 2 at parity 0 three times.
       Each packet is dropped as closed, 0x18 reads 3 and 0x45 reads 1. After
       a slot clear of slot 5 the same packet is a write that emits. The same
       holds after three rounds.
   * - M2
     - Slot clear while a packet of the old group is in flight
     - "A result for a rank that waits for none", 4,792 states
     - Rank 0 sends 1.0 and rank 1 sends 2.0 for group 1 on slot 5 at parity
       0 (result 0x4040). Slot 5 is cleared, and a late copy of rank 0's
       packet is then a write. Rank 1 sends 3.0 for group 2 at parity 0,
       which accumulates without a result (bitmap 0x0003 against mask
       0x0002), and a repeat is a duplicate (0x19 reads 1). Group 2's round
       never completes.
   * - M3
     - Masks written after a core reset while packets are in flight
     - "A second result before the first was taken", 2,914 states
     - Round 0 of group 1 on slot 5 as in M2, then a core reset. A late copy
       of rank 0's packet is dropped as not a member (0x1A reads 1). After the
       mask is written, another late copy of rank 0's packet (1.0) is a
       write. Rank 1 starts round 1 at parity 0 with 3.0, and the result is
       0x4080, which mixes two rounds. Rank 0's packet of round 1 is then
       dropped as closed (0x18 reads 1).
   * - M4
     - Senders restarted while a result is in flight
     - Same assertion as M3, about 10,000 states
     - A result of round 0 that left before a core reset is still on its way
       when the ranks restart round 0, so they receive two results of round
       0.
   * - M5
     - Lost result without the time-out
     - Liveness, 95,270 states
     - Round 0 of group 1 on slot 5 as in M2, with the result lost on the
       way to rank 1. Rank 0 sends 3.0 for round 1 at parity 1, which is a
       write. Both retransmissions of round 0 by rank 1 are dropped as closed
       (0x18 reads 2), and round 1 never completes. With the recovery of
       section 12.4, round 0 gives 0x4040 again, and round 1 with 3.0 and
       4.0 gives 0x40E0.
   * - M6
     - Other copy not reopened
     - "Never both copies closed", 7,077 states
     - None. The case shows that the model checks the copy flip.
   * - P1
     - No forwarding from W
     - "An accumulate reads a stale sum", 785,872 states
     - Rank 0 sends four flits for group 1 on slot 3 at parity 0 on cycles 0,
       2, 3 and 4. Rank 1 sends four flits from cycle 5. Flit 0 meets at
       distance 5 and must take its operand from W, because the macro read
       on that edge returns the inverted word. The other flits meet at
       distance 4. Every result lane is the sum of the two inputs.
   * - P2
     - No forwarding from R
     - Same assertion as P1, 374,330 states
     - Rank 0 sends four flits on cycles 0 to 3 and rank 1 four flits from
       cycle 4, so every row meets at distance 4.
   * - P3
     - Ring write held for a head in the T1 or T2 registers instead of the
       T0 or T1 registers
     - "A head and a ring write on one edge match neither serial order",
       38,540 states
     - Rank 1 sends a one-flit packet for group 1 on slot 3 at parity 1, a
       write with bitmap 0x0002. A slot clear of slot 3 is pending when rank
       0's head at parity 1 is captured at T0, and the fault applies the
       clear on the edge that reads the head into T1. The head accumulates
       and emits, and at T2 writes bitmap 0x0003 and closes copy 1 over the
       clear. From the ring a testbench sweeps the clear over about sixteen
       core cycles around the head and accepts two outcomes only: no result
       with 0xC3 reading 0x0001 and 0x43 reading 0 (clear first), or one
       result of the sum with 0xC3 and 0x43 reading 0 (head first).
   * - P4
     - Short-packet hold one cycle short
     - "Heads are at least four cycles apart", 573 states, and without that
       invariant the stale-sum assertion, 576,430 states
     - Rank 1 sends a three-flit packet on cycles 0 to 2, and rank 0 sends
       its packet for the same slot and parity as early as ``in_ready``
       allows. ``in_ready`` is low on cycle 3 only, and the sums are right.
       The same holds for two-flit packets (low for two cycles) and one-flit
       packets (low for three cycles), with and without gaps.

12.6 Weak points
----------------

The observed-row reduction rests on the argument of section 12.3 and was not
checked by the tool. The liveness property is the form that rumur supports,
which is that a complete state can be reached from every state. A hang in a
state that still has a reset or a time-out left in its budget is therefore
hidden, but it is found in the states where the budget is spent, as cases M1
and M5 show. The pipeline model accepts both serial orders only when a ring
write lands on a head's T1 edge. On a T2 edge its state write gives the ring
priority, so a conflict there would not be flagged, although under decision 4
neither can occur.

The reference model works per flit in arrival order and has no cycle timing,
so the engine testbench takes latency, ``in_ready`` and the ring from this
specification. Its FP32 cross-check depends on the host's arithmetic keeping
subnormals, which its fixed cases check independently.

13. Derivative with 48 slots
============================

13.1 Design
-----------

The derivative keeps 48 slots in flight, the top of the range that the
Mapocho-AGG Requirements accept, for chips that run more reductions at once.
It is built from the same RTL and checkout as the product, in the 900 MHz
grade, with the same function, pipelines, clocks, modes, port budgets and
targets. The slot fields are one bit wider, and each slice holds twelve
macros in a wider outline. The product does not change (section 13.8).

The names in the following table are fixed, because the derivative's
sign-off limits use them.

==============  ==============================================================================
Item            Names
==============  ==============================================================================
Levels          ``agg_slice48`` (instances ``u_slice_0`` to ``u_slice_7``), ``agg_engine48``
Clocks          ``core_clk`` (1.111 ns), ``ring_clk`` (4.0 ns)
Modes           ``func``, ``shift``
Port prefixes   As the product (section 2)
Sizing define   ``AGG_NUM_SLOTS``, which sets ``NUM_SLOTS`` in ``agg_pkg`` to 48
Bench figures   ``FIGURE flits_per_cycle``, ``FIGURE latency_cycles``
==============  ==============================================================================

The level names are those of the derivative's hand-off views, so that both
products can sit in one library. The RTL and the netlists of the build keep
the module names ``agg_slice`` and ``agg_engine``, because the locked
testbench instantiates the design by those names. The views are renamed to
the level names when they are handed off (Mapocho-AGG Integration Notes,
section 11.1).

Every difference in the RTL is derived from ``NUM_SLOTS``. The slice has
``SLOT_BANKS`` = (``NUM_SLOTS`` + 15) / 16 banks for each copy, and a
generate on the bank count selects the bank decode and the read multiplexer
(section 13.3), so the product elaborates to the same logic as before.

The sizes that change are listed in the following table.

====================  =======  ==========  ===================================================
Quantity              Product  Derivative  Derivation
====================  =======  ==========  ===================================================
``NUM_SLOTS``         32       48          Set by ``AGG_NUM_SLOTS``
``SLOT_BITS`` (S)     5        6           ``$clog2(NUM_SLOTS)``
``ROW_BITS``          9        10          S + 4, for the row {copy, slot, flit index}
Slot state flops      1,088    1,632       Slots by 2 copies by 17 bits (bitmap and closed flag)
Slot state read, T1   32 to 1  48 to 1     Read tables padded with zeros to 2^S entries
Rows in a slice       512      768         2 copies by the slots by 8 flits, 128 bits each
Banks in a slice      4        6           Two macros a bank, 16 slots of one copy
Macros in a slice     8        12          Two for each bank
Macros in the engine  64       96          Eight slices
Bank multiplexer      4 to 1   6 to 1      One input for each bank
====================  =======  ==========  ===================================================

13.2 Ports and slot range
-------------------------

``in_slot`` and ``out_slot`` have 6 bits, and ``req_row`` has 10 bits,
{copy, slot[5:0], flit index[2:0]}. ``in_slot[5]`` and ``out_slot[5]`` are
new pins at mid-column, each placed after the last pin of its sideband
group (section 13.5). Every other port keeps its width. The register map is
laid out for 64 slots and serves 48 at the same addresses.

A head whose ``in_slot`` is 48 to 63 is dropped and counted as out of range
(0x1C) only. The range check comes first in the order of section 3.4, ahead
of the member, closed and duplicate checks, so no other counter moves. The
T1 read tables are padded to 64 entries with zeros, so slots 48 to 63 never
alias a used slot. The state of a slot that a truncated index would reach
(slot 18 or slot 2 for slot 50) is never read into a decision. In the
product a 5-bit slot cannot exceed 31 and the range check is constant, so
the derivative is the first build in which it is live. Its tests send heads
at slot 47 and at slots 48, 50, 51 and 63. The latter are sent while the
slots that a truncated index would reach hold state that would decide the
head, such as the same rank's bit in the same copy, a closed copy or every
other member of the round (section 13.8).

13.3 Memories
-------------

Each slice holds 768 rows of 128 bits, which are two copies of 48 slots of
eight flits. Twelve ``fakeregfile_128x64`` macros form six banks of two. The
bank code is {copy, slot[5:4]}, which is ``req_row[9:7]``, and the address
within the bank is ``req_row[6:0]``, which is {slot[3:0], flit index}.
slot[5:4] takes the values 0 to 2, so codes 3 and 7 are unused. The bank
codes are listed in the following table.

=========  ====  ========  ====  ==========
Bank code  Copy  Slots     Bank  Macros
=========  ====  ========  ====  ==========
0          0     0 to 15   0     0 and 1
1          0     16 to 31  1     2 and 3
2          0     32 to 47  2     4 and 5
3          0     48 to 63  None  None
4          1     0 to 15   3     6 and 7
5          1     16 to 31  4     8 and 9
6          1     32 to 47  5     10 and 11
7          1     48 to 63  None  None
=========  ====  ========  ====  ==========

Macro 2b holds lanes 0 and 1 of bank b and macro 2b+1 lanes 2 and 3, as in
section 5. A row whose slot[5:4] is 3 reaches no macro. Its read data are
undefined and its write is dropped. The engine never sends such a row,
because it drops every head at slots 48 to 63. The bank multiplexer in front
of the operand register becomes 6 to 1, and the rest of section 5 stands,
including the typical-only Liberty view and its 10% derate.

13.4 Pipelines and timing
-------------------------

The pipelines of section 4 stand, with latencies of 6 cycles at the slice
and 11 at the engine, and the accumulator loop of section 10.3 is unchanged.
The macro read takes 240 ps of derated clock to output. The
1.111 - 0.24 - 0.04 = 0.831 ns that the cycle leaves must hold the wire from
the bank to the operand register, the 6 to 1 multiplexer and the forwarding
select. The operand and forwarding logic is therefore placed under the middle
of the macro row, which puts the farthest bank about 85 um away. In the top,
T1 reads the 1,632 slot state flops through a 48 to 1 multiplexer.

Placed timing at SS, with ideal clocks, scan flops, clock gates, OCV and
the 40 ps setup uncertainty, met both paths with margin (run R31). The
slacks are listed in the following table.

================  ===================================================================  =========
Level             Path                                                                 Slack
================  ===================================================================  =========
``agg_slice48``   Macro read through the 6 to 1 multiplexer into the operand register  +78.2 ps
``agg_slice48``   Worst path of the level, in the adder                                +43.4 ps
``agg_engine48``  T1 read of the slot state through the 48 to 1 multiplexer            +135.6 ps
================  ===================================================================  =========

No RTL timing fix was needed. The fallback that was held in reserve for a
read that missed at SS, a register on the macro's read data, is not taken.
It would have loaded the operand at S3 and R at S6, needed W delayed by one
cycle as a third forwarding source, and raised the latency to 7 cycles at
the slice and 12 at the engine.

The deeper clock tree over the slot state puts the 29 ungated capture
registers of the ``in_`` ports (``flit_*``, ``next_index``, ``hold_count``
and ``in_ready``) one buffer further from the pin than in the product, 14
ps after the mean at FF. The bare hold of ``in_last`` into ``next_index``
then reads -21 ps, and a pad of the 30 ps that it needs at FF costs about 77
ps at SS, which put those paths among the engine's 100 worst (run R33). The
48-slot engine therefore gives these registers a clock buffer of their own
(``ENGINE_UNGATED_LEAD``), whose input climbs the tree as in section 10.7.2
until they are clocked 20 ps ahead of the mean at FF. The lead roughly
doubles at SS, so it is bounded above by the window of 55.6 ps for port
registers (about 27 ps at FF) and below by the 16 ps that leaves
``next_index`` without a pad. The branches of ``in_last`` then need no hold
cell, and the engine's worst setup slack rises from +115.9 to +128.2 ps
(run R34).

13.5 Floorplan
--------------

The derivative keeps the product's column. The slice die is 54.0 um high at
a pitch of 64.8 um, the channels between slices are 10.8 um wide, the engine
die is 533.52 um high and every product pin of the engine stays at its
product height. The slice grows to the east. Its twelve macros stand along
the north edge as six face-to-face pairs, the west macro MY and the east
macro R0, as in section 7.1. The slice outline of run R31 is derived in the
following table.

=====================  ==================  ==========================================================
Quantity               Value               Derivation
=====================  ==================  ==========================================================
Macro area             3,371 um2           12 macros of 8.36 by 33.6 um
Cell area, placed      1,063 um2           5,867 synthesized cells with scan flops and repair
Core                   170.10 x 49.68 um   3,150 sites of 0.054 um by 184 rows of 0.27 um
Core area              8,451 um2           Placed at 52.4%, routed at 52.8%
Aspect ratio           3.42 to 1           170.10 um over 49.68 um
Die                    174.204 x 54.0 um   The product's margins of 2.052 um and 2.16 um
Die area               9,407 um2           Inside the locked window of 9,000 to 10,400 um2
Pin channel of a pair  7.63 um             170.10 / 6, less two macros of 8.36 um and two halos of
                                           2 um, against 10.25 um in the product
=====================  ==================  ==========================================================

The Mapocho-AGG Implementation Plan sized the core at about 171.7 um from
an estimate of 1,150 um2 of placed cells. The placed cells took 1,063 um2,
and at a core of 171.72 um the placed design filled 52.0%, under the 52 to
54% that the floorplan check of the project holds at placement. The core was
therefore narrowed to 170.10 um, and the figures above replace the estimates
of the plan.

The 2.5 to 1 aspect of the Mapocho-AGG Requirements belongs to the product,
and the derivative's outline follows from the column that it must fit. At
the fixed height the pin channel is the core width over six, less two
macros and two halos, so only a wider slice widens it.

Each macro has 210 signal pins on M4 (64 read data, 64 write data, 64 write
mask, 14 address, and 4 enables and clocks). A pair brings 420 into its
channel, of which the 128 mask pins are tied, so 292 carry signals. The
vertical tracks of a channel are its width over the track pitch of the kit's
technology LEF (0.048 um on M5, 0.036 um on M3), rounded down. The M5 straps,
a VDD and VSS pair of 0.120 um every 2.16 um, keep the kit's 0.072 um spacing
to wide metal, so each pair blocks 10 of the 45 M5 tracks in its 2.16 um. The
tracks are listed in the following table against the pins (run R31).

=================================  ===============  =================
Tracks                             7.63 um channel  10.25 um, product
=================================  ===============  =================
M5 at 0.048 um                     158              213
M5 less the straps                 About 123        About 165
M3 at 0.036 um                     211              284
M3 and M5 less the straps          About 334        About 449
Signal pins of a pair              292              292
=================================  ===============  =================

The first global route decided the outline. At 170.10 um it left 5 gcell
edges over capacity, none of them vertical, so the pin channels route, and
detailed routing ended with no violation (run R31). The slice therefore
stays at 53% utilization. The wider fallback at about 49% with the
product's 10.25 um channels is not taken.

The engine's width is the sum of its margins, the west strip, the slice and
the east strip, rounded up to whole sites of 0.054 um. The parts are listed
in the following table.

===========  ===================  ===========================================================
Quantity     Value                Derivation
===========  ===================  ===========================================================
Margins      2.16 um              As in the product, on each side
West strip   22.032 um            As in the product
Slice        174.204 um           The slice die above
East strip   10 um                As in the product
Engine die   210.6 x 533.52 um    2 x 2.16 + 22.032 + 174.204 + 10 = 210.556 um, rounded up
                                  to 3,900 sites, against 164.376 um in the product
===========  ===================  ===========================================================

The east edge and the ``out_`` pins therefore move 46.224 um east, the width
that the slice gains. The west edge, the ``in_`` pins, the core clock and
reset, the ring pins and the scan pins stay where the chip has them. The
engine lays its ring pins (north) and scan pins (south) over the product's
164.376 um from the west edge (``ENGINE_PIN_SPAN`` in the layout settings),
so they keep their product positions. ``in_slot[5]`` and ``out_slot[5]``
stand one pin pitch (0.432 um) beyond the last pin of their mid-column
groups, ``in_group[3]`` on the west and ``out_group[3]`` on the east, so no
product pin moves. The plan's estimate of about 214.2 um and a shift of
49.8 um assumed margins of 3.2 um, and the built figures above replace it.
The chip's floorplan must give each engine 210.6 by 533.52 um, as the
Mapocho-AGG Integration Notes, section 11.2, state.

The routed 48-slot engine is shown in the following picture, with its
cells and wires coloured by unit (run R35).

.. image:: images/agg_engine48_routed.png
   :width: 60%
   :alt: agg_engine48 routed, cells and wires by unit

The spare groups follow section 7.3. The slice has a group at the pin
channel of each of its six macro pairs, and one group in place of two at
each of the request and response registers (``SPARE_PORT_GROUPS``), to keep
the spares within the 1 to 2% of the cell area of section 7.3. The groups are
listed in the following table against the product's.

======  ======================================  ========  ==========
Level   Site                                    Product   Derivative
======  ======================================  ========  ==========
Slice   Each of the four FP32 lanes             4         4
Slice   Pin channel of each macro pair          4         6
Slice   Request registers on the west edge      2         1
Slice   Operand and forwarding registers        1         1
Slice   Row and valid controls                  1         1
Slice   Response registers on the east edge     2         1
Slice   Stray logic                             up to 4   up to 4
Engine  Planned sites of section 7.3            37        37
Engine  Stray logic                             up to 14  up to 18
======  ======================================  ========  ==========

13.6 Power and IR drop
----------------------

The 96 macros count at 2.25 mW each, 216 mW against the product's 144 mW.
The plan estimated the power at the typical corner at about 75 mW for a
slice and about 610 mW for the engine. IR drop keeps the split of 0.5% for
the slice and 2.5% for the engine. The engine's M7 straps over the slices,
its M8 and M9 mesh and its bump checkerboard extend over the wider die, and
the bump sources of the derivative's sign-off configuration are written from
its routed layout. Two changes of the slice's grid serve the derivative
alone. The macro grid has no halo below the macros, so that the core's M5
straps reach the rails of the row under the macro row, and the M6 straps
stand at 2.16 um in place of 4.32 um. Sign-off feeds each slice from one
node on its middle line over those straps, and with the product's pitch the
slices' 46% larger current left the engine's VSS drop at 2.98% (run R32).
Sign-off's figures are listed in the following table (runs R33 and R35).
Like the product's, they rest on the typical-only macro view, so they are
estimates.

================  ===========  ================  ==================
Level             Share        IR drop, worst    Power at TT
                               rail
================  ===========  ================  ==================
``agg_slice48``   0.5%         0.48% (VDD)       92.0 mW
``agg_engine48``  2.5%         2.12% (VSS)       744.0 mW
================  ===========  ================  ==================

13.7 Budgets and sizes
----------------------

The derivative's limits are those of the 900 MHz grade, with the differences
listed in the following table beside the product's last release.

=====================  ============================================  ================================================
Item                   Product, release 2.1 (run R30)                Derivative
=====================  ============================================  ================================================
Cells at synthesis     5,732 in the slice, 13,237 in the top         5,867 and 15,753 (run R31), against estimates of
                                                                     about 6,300 and 16,000
Cells settings         12,000 and 26,000                             13,000 and 32,000, twice the estimates
Size check             18,000 and 39,000                             19,500 and 48,000, 1.5 times the settings
Slice outline          Section 7.1                                   Section 13.5, locked at 9,000 to 10,400 um2
Engine die             164.376 x 533.52 um                           210.6 x 533.52 um
Macro power            144 mW                                        216 mW
Power and IR drop      Section 9                                     Section 13.6
=====================  ============================================  ================================================

The other targets are the product's. Latency is at most 7 cycles at the
slice and 14 at the engine, throughput is 1.0 flit per cycle (461 Gb/s at
900 MHz), channels are at most 12 um wide and SLVT cells at most 32% of
each level. The slice routes on M1 to M6, and the engine on M1 to M7 with M8
and M9 for power.

The slice ports start from the product's second budget set (section 10.5),
to which the derivative's slice is closed. Flat timing of the derivative may
revise them once, with each port's budget before and after and the reason.
Each instance's worst boundary slack must be non-negative at SS and FF in
both modes under the one constraint set. Flat timing of run R35 gives a
worst boundary setup slack of +265.1 ps and a worst boundary hold slack of
+11.9 ps over the eight instances, and a spread of clock arrivals between
slices of 1.7 ps against the 15 ps of section 8. No boundary misses, so
the budgets are not revised. The routed engine carries 1,815 hold cells in
all, 528 of them at the ingress, against 1,505 and 529 in the product.

13.8 Verification
-----------------

The locked engine, series and four-engine testbenches run unchanged with the
48-slot package (``make sim48``). The locked slice testbench cannot serve 48
slots, because it fixes eight macros and a two-bit bank field, so the
derivative's slice has a testbench of its own, ``tb/agg_slice48_tb.sv``,
written from this specification and run by the slice's sign-off. It judges
every response and the pins of all twelve macros at every edge, and its runs
cover forwarding at distances of four to seven cycles in every used bank,
requests to the rows of slots 48 to 63, resets in mid-traffic, random
traffic and the workload with its ``FIGURE latency_cycles``.

The range testbench ``tb/agg_range_tb.sv`` sends the heads of section 13.2
and checks the counters, the state of every slot involved and the result
flits. It runs in both simulators on the RTL (``make sim-range48``) and on
the synthesized netlists of both levels (``make sim-range48-gates``).
``make sim-range48-bad`` runs it on three copies of the slot state, in each
of which one of the member, closed and duplicate checks has lost its range
gate, and each copy must fail with the miss of its own counter. The range
testbench is also an extra bench of ``agg_engine48``'s sign-off, so it
counts toward coverage and mutants outside a release run. The reference
model runs every engine test again at 48 slots, with eight tests of the slot
range (section 12.1).

``make release-21`` checks that the product's synthesized slice and engine
netlists and routed DEFs equal those of release 2.1 byte for byte, against
the hashes of run R30. It passed on the rebuilt product after every script
change of the derivative.

Mutants, coverage, scan shift, the four-state reset check, flat timing per
instance, the spare groups, the hand-off views and the floorplan and scan
checks (``make final-checks SLOTS=48``) apply to the derivative as to the
product, and ``make signoff`` runs them for both products. The derivative's
first synthesis, floorplan and global route are recorded in run R31 and its
sign-off in run R32.
