=============================
Mapocho-AGG Integration Notes
=============================

1. Design
=========

``agg_engine`` is the reduction engine of one 16-port quadrant, and the chip
carries four of them. Each is handed over as a hardened block that contains
eight hardened ``agg_slice`` blocks in one column, and each slice contains
eight ``fakeregfile_128x64`` register-file macros. The chip places the four
engines, feeds them from bumps on M9, clocks them with ``core_clk`` and
``ring_clk``, joins their ring nodes into one configuration ring with the
ring master, and connects their scan ports to the tester. The function is
specified in the Mapocho-AGG Engine Specification and the ports in the
Mapocho-AGG Interface Specification. These notes state what the chip must
provide and what the engine's views assume.

Releases 2.0 and 2.1 are the 900 MHz grade of the same design, with a core
clock of 1.111 ns. Their RTL, register map, ports and revision (0x0102) are
those of release 1.4, and release 2.1 differs from 2.0 only in the engine's
layout, whose ingress hold cells stand on their own branches. Release 1.4 (commit ea06a37) stays the 800 MHz release, and each
is built from its own commit with its own limits and testbench.

The 48-slot derivative ``agg_engine48`` is built from the same RTL, and the
changes that it asks of the chip are given in section 11.

Figures that come from a layout or a sign-off run name that run, and the
runs are recorded in the runs table.

2. Outline and pins
===================

2.1 Outline
-----------

The slices stand in one column, all R0, with ``u_slice_0`` at the south. A
west strip of 22 um holds the ingress and dispatch registers beside each
slice and the register map near mid-column, and the slot state settles over
the middle channel. An east strip of 10 um holds the collector. The ``ring_clk``
flops stand in the channel above the last slice, under the ring pins. There
is a channel below the first slice, between each pair of slices and above the
last. Channels are set to 10 um and step on the 2.16 um grid of the slice
origins, and the core keeps a margin of 2.16 um to the die edge. The outlines
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Level
     - Die (width by height)
     - Run
   * - ``agg_slice``
     - 127.98 um by 54.0 um (6,911 um2)
     - Runs R09 and R14
   * - ``agg_engine``
     - 164.376 um by 533.52 um (87,698 um2)
     - Runs R10 and R14

The channels between slices are 10.8 um wide (run R10), against the limit
of 12 um. The slice is placed at 52.6% and routed at 53.6% utilization with
its spare cells (run R14), against the target of 53%.

2.2 Layers
----------

The layers of each level are listed in the following table. The LEF view of
each level blocks every layer that the level uses over its whole outline.

==============  ==============  ================  ==============  ==============
Level           Signal routing  Supply            Blocked in LEF  Free above
==============  ==============  ================  ==============  ==============
``agg_slice``   M2 to M6        M1, M2, M5, M6    M1 to M6        M7 and up
``agg_engine``  M2 to M7        M1, M2, M5 to M9  M1 to M9        Pad layer only
==============  ==============  ================  ==============  ==============

The engine uses M7 over the slices for its supply straps and the
``core_clk`` tree, and M8 and M9 for its supply mesh. No metal layer is free
above the engine, so the chip reaches it only through the edge pins and the
bump pins on M9.

2.3 Pins
--------

Signal pins are 0.024 um wide and 0.24 um deep from the die edge, on the
0.048 um track grid. They are on M4 on the west and east edges and on M5 on
the north and south edges. The engine's pins are listed by interface in the
following table. Their exact positions are those of the LEF view
(section 9).

.. list-table::
   :header-rows: 1
   :widths: 22 30 7 10 31

   * - Interface
     - Ports
     - Pins
     - Edge
     - Position
   * - Core clock and reset
     - ``core_clk``, ``core_rst_n``
     - 2
     - West
     - Mid-column, at the channel between ``u_slice_3`` and ``u_slice_4``
   * - Ingress control
     - ``in_valid``, ``in_ready``, ``in_last``, ``in_slot``,
       ``in_parity``, ``in_rank``, ``in_group``
     - 17
     - West
     - Mid-column, 0.432 um apart, with the core clock and reset
   * - Ingress data
     - ``in_data``
     - 512
     - West
     - Bits 64k to 64k+63 beside slice k, at the heights of its
       ``req_data`` pins
   * - Egress control
     - ``out_valid``, ``out_last``, ``out_slot``, ``out_parity``,
       ``out_group``
     - 12
     - East
     - Mid-column, 0.432 um apart
   * - Egress data
     - ``out_data``
     - 512
     - East
     - Bits 64k to 64k+63 beside slice k, at the heights of its
       ``rsp_data`` pins
   * - Ring clock and reset
     - ``ring_clk``, ``ring_rst_n``
     - 2
     - North
     - Middle of the edge, 1.0 um apart
   * - Ring input
     - ``ring_in_valid``, ``ring_in_data``
     - 33
     - North
     - Centred on the west half, 0.432 um apart
   * - Ring output
     - ``ring_out_valid``, ``ring_out_data``
     - 33
     - North
     - Centred on the east half, 0.432 um apart
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 19
     - South
     - Chain k in the k-th ninth of the edge, ``scan_en`` in the middle
   * - Supply
     - ``VDD``, ``VSS``
     - Bumps
     - Top
     - M9 bump pins (section 3.2)

The engine has 1,142 signal pins. Because the data pins of each slice lie at
its own height, the chip routes ``in_data`` and ``out_data`` as eight groups
of 64 bits spread over the height of the column.

2.4 Spare cells
---------------

Both levels carry groups of spare cells for a logic fix in the metal layers
alone. Each group holds two INVx1, one BUFx2, NAND2x1, NOR2x1, AOI21x1,
OAI21x1, XOR2x2, AO22x1 (a 2:1 multiplexer with one of the inverters) and
DFFHQNx1, and a TIELOx1 whose net holds every input of the group low. The
outputs are open. The groups are listed in the following table, from
run R14.

======  ======  ===========  ======================================
Level   Groups  Area         Largest distance from a logic cell
======  ======  ===========  ======================================
Slice   15      17.9 um2     19.2 um, against 25 um planned
Engine  49      58.6 um2     23.1 um, against 25 um planned
======  ======  ===========  ======================================

The spares are named ``spare_gNN_KIND_I`` with their group number, and the
tie cell ``spare_gNN_tielo``. The logic spares and the tie nets are
dont_touch, and the flops are not, because the clock tree builder stops on
a dont_touch flop. A spare flop's clock input is on the tie net, so no
spare is on a clock tree or a scan chain, and the views' checks and flat
timing count the 169 spare flops apart as registers without a clock. The
Mapocho-AGG Engine Specification, section 7.3, derives the reach of an ECO
wire from the core period, 25 um at 1.25 ns and about 23.7 um at 1.111 ns,
and section 7.4 gives the scripted metal-only change.
Release 1.3 is a new layout of both levels, and every spare of it is free.
Six of the engine's groups stand at the register map, so that a change of
release 1.2's size (16 gates) fits within reach twice (run R23), and the 16
bits of the revision register read tie cells of their own, a high and a low
tie beside the loads of each bit, so that a new value moves loads between
the two tie nets of a bit and needs no spare (run R21). The ports, pins and
outlines do not change, and both LEFs equal those of release 1.2. The
netlists, parasitics, Liberty views, SDCs and GDS differ.

3. Power
========

3.1 Grid
--------

The supply grid is listed in the following table. The engine reaches each
slice's M6 supply pins with its M7 straps.

======  =================  ========  ========  ==================================================
Level   Layer              Width     Pitch     Use
======  =================  ========  ========  ==================================================
Slice   M1, M2             0.018 um  Rows      Standard cell rails
Slice   M5                 0.120 um  2.16 um   Straps, also across the macros' M4 supply pins
Slice   M6                 0.288 um  4.32 um   Straps, the slice's supply pins
Engine  M1, M2, M5, M6     As slice  As slice  Rails and straps of the strips and channels
Engine  M7                 0.544 um  5.4 um    Two VDD and two VSS straps in every pitch, over
                                               the slices and the strips, and one more of each
                                               net over every slice
Engine  M8, M9             1.8 um    5.6 um    Mesh, VDD and VSS straps 1 um apart
======  =================  ========  ========  ==================================================

3.2 Bumps
---------

The bumps stand on a 30 um checkerboard centred on the die, with VDD where
the row and column indices add up to an even number and VSS elsewhere. The
bump at the south-west corner of the array is VDD. Each bump has a 16 um pad,
and it becomes a pin of its net on every M9 strap of that net under the pad.
The pitch is 30 um, the fallback of the Mapocho-AGG Engine Specification,
section 9, in place of the planned 40 um, and the 900 MHz grade keeps it.
The engine has 90 bumps on a 5 by 18 checkerboard, 45 of each net (run R10).

Sign-off's IR analysis takes every bump as its pad, with four source points
4 um apart on each M9 strap under it. The points are written from the routed
engine's bump pins into the engine's sign-off configuration, and
``make final-checks`` fails if they differ from the layout. The chip must put
a VDD or VSS bump at each of these positions with this pitch, or analyse the
engine's drop again with its own bump map.

At the typical corner and 0.7 V a VDD bump carries about 16.2 mA on average
at 900 MHz (run R26), against 14.5 mA at 800 MHz (run R10). The analysis
reports no current for each bump, so the figure is the engine's supply
current shared evenly among its VDD bumps.

3.3 IR drop and power
---------------------

The static IR drop limit of 3% is shared between the levels, because their
drops add. The drop of each level is listed in the following table against
its share, from sign-off's IR check.

.. list-table::
   :header-rows: 1
   :widths: 20 12 46 22

   * - Level
     - Share
     - Drop
     - Run
   * - ``agg_slice``
     - 0.5%
     - 0.26%
     - Run R14
   * - ``agg_engine``
     - 2.5%
     - 2.31%
     - Run R14
   * - Both
     - 3%
     - 2.57%
     - As above

The drops in the table were measured at 800 MHz. The engine's drop at each
rail at 900 MHz is given in the Mapocho-AGG Engine Specification, section 9
(run R26).

At 900 MHz the power at the typical corner is about 63 mW for a slice and
510 mW for the engine with its eight slices (run R26), against 56.0 mW and
455 mW at 800 MHz in release 1.4 (run R24). The power and the drops are
estimates (section 10.1).

4. Clocks
=========

4.1 Clocks and their entry
--------------------------

The clocks are listed in the following table, from the Mapocho-AGG Engine
Specification, section 6.1. Setup uncertainty is 40 ps and hold uncertainty
8 ps in both modes, with 5% OCV.

============  =============  ==========  =====  ======================
Clock         Pin            Functional  Shift  Relation
============  =============  ==========  =====  ======================
``core_clk``  West, middle   1.111 ns    10 ns  Source
``ring_clk``  North, middle  4.0 ns      10 ns  Asynchronous to core
============  =============  ==========  =====  ======================

``core_clk`` enters on the west edge at mid-column. A trunk takes it to the
centre of the eight slice clock pins, and a balanced tree of BUFx16f buffers
gives each pin, at the middle of a slice's south edge, the same wire length.
Its buffers stand in the channels, and its wires cross the slices on M7. Each
slice has its own tree from that pin. The engine's registers are balanced to
the common arrival inside the slices. ``ring_clk`` enters at the middle of
the north edge and clocks only the flops of the ring node and the ring side
of the crossing, at the north end.

4.2 Insertion delay
-------------------

The insertion delay is the mean clock arrival at a level's registers from its
clock pin, with no driver on the pin, as the timing views are written. It is
listed in the following table, from run R10 for the engine and run R09 for
the slice. Flat timing of the layouts with spare cells (run R16), with the
driver on the pin, reads the mean arrival at the engine's registers as
446.7 ps at SS and 240.4 ps at FF, and at each slice's registers as 180 ps
at SS and 94 ps at FF after its clock pin.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Clock
     - SS
     - FF
   * - ``core_clk``, engine
     - 414.0 ps
     - 228.3 ps
   * - ``ring_clk``, engine
     - 49.8 ps
     - 33.4 ps
   * - ``core_clk``, slice
     - 164.3 ps
     - 88.1 ps

4.3 Port budgets
----------------

The budgets of the engine's ports are listed in the following table, from the
Mapocho-AGG Interface Specification, section 6. Each is the part of the
period that lies outside the engine, and the minimum delays are 0.

=================  ======  ============  ===========  ============
Ports              Mode    Clock         Input delay  Output delay
=================  ======  ============  ===========  ============
``in_``            Both    ``core_clk``  0.50 ns      0.50 ns
``out_``           Both    ``core_clk``  None         0.56 ns
``ring_in_``       Both    ``ring_clk``  2.0 ns       None
``ring_out_``      Both    ``ring_clk``  None         2.0 ns
``scan_``          func    Per chain     0.10 ns      0.10 ns
``scan_``          shift   Per chain     4.0 ns       4.0 ns
=================  ======  ============  ===========  ============

The budgets count from the mean clock arrival at the engine's registers, not
from the clock pin. The chip's registers on these paths must therefore be
clocked at the pin arrival plus the insertion delay of section 4.2, and a
register clocked at the pin itself loses that delay from its budget. Each
port was timed with a ``BUFx4_ASAP7_75t_R`` driving it and a 10 fF load. A
chip net with a weaker driver or a heavier load is timed with the Liberty
views.

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously, so their paths
are bounded to 1.111 ns from the pin without a hold check, and the chip may
drive them from any domain.

The ring budgets give each engine 2.0 ns of the 4.0 ns period on each side,
so the budgets of two neighbours together leave nothing for the wire between
them or for skew. The chip closes each hop of the ring with the engines'
Liberty views, which give the delays of ``ring_out_`` and ``ring_in_`` inside
each engine in place of the budgets.

4.4 Asynchrony of the ring clock
--------------------------------

``ring_clk`` runs at 250 MHz and is asynchronous to ``core_clk``, so the chip
can take it from any source and with any phase. Accesses cross to the core
through a four-phase request and acknowledge, each synchronized by two
flops. The crossing paths are bounded inside the engine to one core period
without clock latency and have no hold check. No port path crosses between
the clocks, so the chip needs no exception at the engine's ports. The range
of clock periods for which the crossing is specified is given in the
Mapocho-AGG Interface Specification, section 8.4.

5. Resets
=========

5.1 Each domain alone
---------------------

Both reset pins are active low, asserted asynchronously and released through
a synchronizer of their own clock, so each clock must run for its reset to be
released. The effect of each reset alone is listed in the following table,
from the Mapocho-AGG Engine Specification, section 3.8.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Clears
     - Leaves running
   * - ``core_rst_n``
     - Slot state, masks, counters, pipelines and valid flops of the top
       and the slices. The internal reset lasts at least 17 core cycles.
       ``in_ready`` falls as soon as the pin falls. Flits and results in
       flight are lost, and a result being sent stops without ``out_last``.
     - The ring. The node answers core in reset to every access that it
       takes while it sees the core in reset.
   * - ``ring_rst_n``
     - The ring node. It ignores frames, drives ``ring_out_valid`` low from
       the first ring edge after the pin falls and drops its request to the
       core. An access that the core has copied completes without an answer.
     - The core, with its masks and slot state. ``in_`` and ``out_`` are not
       affected.

The ring is reset as a whole, so the chip asserts ``ring_rst_n`` of the four
engines and the ring master together.

5.2 First transfer after a reset
--------------------------------

The first transfer that each port accepts after a reset is listed in the
following table, from the Mapocho-AGG Interface Specification, section 7.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Port
     - Reset
     - First transfer
   * - ``in_``
     - Core
     - ``in_ready`` rises on the 18th core edge after ``core_rst_n`` rises
       at the earliest, and the first flit is taken at the next edge with
       ``in_valid`` high. The count depends on where the release falls
       against the clock, so the arbiter waits for ``in_ready``.
   * - ``ring_in_``
     - Ring
     - The master sends no frame for four ring cycles after the release,
       counting the first rising edge of ``ring_clk`` after it as edge 1.
       Frames sampled at edges 1 and 2 are ignored, and accesses sampled at
       edges 3 and 4 are answered busy. An access sampled at edge 5 or later
       is taken. While the acknowledge of an access from before the reset
       is still high, the node answers busy instead.
   * - ``ring_in_``
     - Core
     - An access is taken once the node has seen the release, at the third
       or fourth ring edge after the internal core reset ends. An access
       sampled earlier is answered core in reset and must be sent again.
   * - ``out_``
     - Core
     - ``out_valid`` is low from the second core edge after ``core_rst_n``
       falls. A result follows its flit by 11 core cycles, and ``out_`` has
       no backpressure.

After a core reset every mask is zero, so each packet is dropped as not a
member until the mask of its group has been written.

The outputs hold stated values between transfers and after each reset, as
the Mapocho-AGG Interface Specification, section 7.1, lists. ``out_data``
does not toggle while ``out_valid`` is low, and after a core reset it reads
the ``in_data`` that the reset passed through the pipeline, so an arbiter
that drives ``in_data`` low in reset sees 0 there. The result sideband
follows every transferred flit, dropped or not, 11 cycles later.

5.3 Order
---------

The two resets are independent, and either may be released first. The
engine testbench's runs ``core_reset`` and ``ring_reset`` each release one
reset while the other domain runs. At power-up the chip brings the engine up
as follows.

1. Both clocks run, and both resets are asserted.
2. Both resets are released, in either order.
3. The master waits four ring cycles after the ring release and sends every
   access answered core in reset again.
4. The master writes the mask of every group in use (section 6.3).
5. The ranks start every slot at parity 0 once ``in_ready`` is high.

6. Configuration ring
=====================

6.1 Ring of four engines
------------------------

The ring master and the four engines form one ring on ``ring_clk``, which
carries one 32-bit frame a ring cycle. The master drives ``ring_in_`` of
engine 0, each engine's ``ring_out_`` drives ``ring_in_`` of the next, and
``ring_out_`` of engine 3 returns to the master. Each node is one register
stage, so every frame that a node forwards or sends leaves it one ring cycle
after the input slot that it occupies. The fields of a frame are listed in
the following table, from the Mapocho-AGG Interface Specification, section 4.

=====  =========  =========================================================
Bits   Field      Content
=====  =========  =========================================================
31:30  Operation  00 none, 01 write, 10 read, 11 response
29:26  Hop count  Decremented at each node, a write or read is taken at 0
25:24  Status     Responses only, 00 done, 01 busy, 10 core in reset
23:16  Address    Register address
15:0   Data       Write data, or the read data of a done read
=====  =========  =========================================================

A node takes a write or read whose hop count is 0 and forwards every other
frame with the hop count decremented modulo 16. A response starts with hop
count 0 at the node that answers, so the master tells the engine from the hop
count that the response arrives with. The hop counts on a ring of four are
listed in the following table.

=========  ==================  =========================================
Engine     Hop count sent      Hop count of the response at the master
=========  ==================  =========================================
0          0                   13
1          1                   14
2          2                   15
3          3                   0
None       h from 4 to 15      The access returns unanswered with h - 4
=========  ==================  =========================================

6.2 Accesses
------------

The master keeps at most one access outstanding for each engine, so up to four
can be in flight on the ring, and two register accesses never meet in one
engine. Every access that a node takes is answered by exactly one response. A
busy or core-in-reset answer leaves in the output slot of the access. At the
functional clocks a done answer leaves 5 to 7 ring cycles after the access was
sampled, in the first output slot that no forwarded frame needs. A node is
busy until its done answer has left and it has seen the crossing's acknowledge
low, so an access sent right after a done answer can be answered busy and the
master repeats it. Responses of different engines reach the master in any
order.

6.3 Registers and sender rules
------------------------------

The registers that the chip uses are listed in the following table. The full
map is in the Mapocho-AGG Interface Specification, section 5.

==============  =================================  ============================================
Address         Register                           Use
==============  =================================  ============================================
0x00 + g        Mask of group g                    Written before the group's first round
0x10            Slot clear                         Before a slot changes group
0x18 to 0x1C    Drop counters                      Read, and cleared by any write
0x1F            Revision, from release 1.2         0x0102 in a done answer, from tie cells
0x20 to 0x24    Drop counters, read-and-clear      Polled, each read returns and clears a count
0x40 + s        Closed flags of slot s             Read
0x80 + 64c + s  Bitmap of copy c of slot s         Read
==============  =================================  ============================================

The rules by which the master keeps exact drop totals from the
read-and-clear view, against saturation, ring resets and core resets, are
given in the Mapocho-AGG Interface Specification, section 8.4.

The reopen rule of the slot state is correct only while the chip's senders
keep three properties, given in the Mapocho-AGG Engine Specification,
section 3.2:

1. A rank sends round r+1 of a slot only after it has received the result of
   round r.
2. The ingress arbiter keeps the packets of each rank in order.
3. A slot changes group only after a slot clear, which is sent once no
   contribution and no result of the slot is in flight and has been answered
   done. After a core reset the masks are written only once nothing sent
   before the reset is in flight. After a core reset or a slot clear the
   senders start at parity 0.

A mask may change only while none of its group's rounds is open. A lost
result is recovered by the senders' time-out of the Mapocho-AGG Engine
Specification, section 12.4.

6.4 Ring runs
-------------

``agg_engine_tb +test=ring`` runs one engine with back-to-back frames, busy
answers and forwarded responses. ``agg_ring_series_tb +test=series`` runs two
engines in series, in which each takes only its own writes and the master
places every answer by its hop count.

``agg_ring_four_tb +test=four`` runs the chip's ring of the master and four
engines in series, with a stream of one-member-group flits on every engine
whose results are checked flit by flit. Each engine is written and read back
by its hop count, and a frame with a hop count of 4 or more returns to the
master with the count reduced by 4. Two accesses sent back to back to one
engine give a busy answer in the slot of the second, which the master
repeats until it is done, and with an access outstanding at all four
engines every answer is placed by its hop count. Twenty ring resets land in
mid-access, after which the master reissues each unanswered access and
every register holds its written value. A core reset of each engine alone
gets core-in-reset answers from that engine and done answers from the
others, and leaves its masks and counters cleared. The first access is
taken at the fifth ring edge after a ring reset and at the third or fourth
after the internal core reset ends. The bench runs in CI at 1.111 ns with
ring phases of 537, 875 and 1,125 ps, whose nearest ring edges fall 3 ps
before, 1 ps before and 1 ps after a core edge. Only the functional clocks
were simulated.

7. Scan
=======

In shift mode ``scan_en`` is 1 and both clocks run at 10 ns (100 MHz). The
chains are listed in the following table. No chain mixes clocks.

.. list-table::
   :header-rows: 1
   :widths: 14 14 44 28

   * - Chain
     - Clock
     - Path
     - Flops
   * - 0 to 7
     - ``core_clk``
     - From ``scan_in[k]`` through the four chains of ``u_slice_k`` and then
       a share of the engine's ``core_clk`` flops to ``scan_out[k]``
     - 1,151 in the slice and 549 in the top (run R10)
   * - 8
     - ``ring_clk``
     - From ``scan_in[8]`` through the flops of the ring domain to
       ``scan_out[8]``
     - 84 (run R10)
   * - Slice chains 0 to 3
     - ``core_clk``
     - From the slice's ``scan_in[j]`` to its ``scan_out[j]``
     - 287 or 288 (run R09)

The engine's 4,392 scan flops on ``core_clk`` are shared among chains 0 to 7
by height, and each chain takes its share in order of location. Shared
equally they would give 549 a chain, and the floorplan and scan check fails
a chain more than 5% from the mean. A full load takes as many shift cycles as
the longest chain has flops, which is 1,700 (run R10). A chain may invert its data, and ``make dft`` writes the length
and inversion of every chain to ``build/dft/scan_engine/chains.txt``.

The chip must hold ``scan_en`` at 0 in functional mode. The functional
constraints and sign-off's equivalence and RTL checks assume it, and the
clock gates take their test enable from it. In functional mode the scan
ports carry nothing but keep the 0.10 ns bound of section 4.3, because every
scan flop checks its SI pin whatever ``scan_en`` holds. The two reset
synchronizers and ``in_ready`` have an asynchronous clear and no scan twin,
so these five flops are on no chain.

8. Slice constraint set
=======================

The slice is closed to its own port budgets, which count from the mean clock
arrival at its registers. They were revised once, from flat timing of the
routed engine with the first set (run R06). Read from the mean register
arrival, the latest ``req_`` arrival was 0.260 ns at SS and the earliest
0.043 ns at FF, and the part of the ``rsp_`` paths outside the slice needed
at most 0.419 ns at SS and at least -0.100 ns at FF (run R07). The two sets
are listed side by side in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 12 15 15 44

   * - Ports
     - Delay
     - First set, max and min
     - Second set, max and min
     - Reason
   * - ``req_``
     - Input
     - 0.50 ns, 0.05 ns
     - 0.35 ns, 0.03 ns
     - The engine launches 0.043 ns after the mean arrival at FF, below the
       first minimum. The new maximum keeps 90 ps above the 0.26 ns
       measured at SS.
   * - ``rsp_``
     - Output
     - 0.50 ns, 0.00 ns
     - 0.50 ns, 0.00 ns
     - Unchanged. The measured maximum of 0.42 ns lies inside it. The
       outside minimum of -0.036 ns asks 36 ps more hold than the budget,
       which the slice's clock to output delay covers in flat timing.
   * - ``core_rst_n``
     - Input
     - 0.50 ns, 0.05 ns
     - 0.50 ns, 0.05 ns
     - Not revised.
   * - ``scan_``, func
     - Both
     - Inputs 0.50 ns, 0.05 ns, outputs 0.50 ns, 0.00 ns
     - As the first set
     - Not revised.
   * - ``scan_``, shift
     - Both
     - 4.0 ns, 0.00 ns
     - As the first set
     - Not revised.

The slice's views carry the second set. Flat timing of the rebuilt levels
with the second set gives a worst boundary setup slack of +286.9 ps and a
worst boundary hold slack of +14.7 ps over the eight instances, both corners
and both modes, with every register clocked in both modes (run R16).

9. Hand-off views
=================

``make views`` builds both levels to GDS and writes their views to
``build/views/agg_slice_routed`` and ``build/views/agg_engine``. The files of
each folder are listed in the following table, with NAME the level's name.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``NAME.gds``
     - Layout. The engine's is merged with the slice's GDS.
   * - ``NAME.lef``
     - Abstract with pins, the M9 bump pins of the engine and a blockage
       over the outline on every layer used
   * - ``NAME_ss.lib``, ``NAME_tt.lib``, ``NAME_ff.lib``
     - Timing model of each corner, written in a session of its own without
       a driver on the ports
   * - ``NAME.v``
     - Routed netlist. The engine's instantiates ``agg_slice``.
   * - ``NAME_ss.spef``, ``NAME_tt.spef``, ``NAME_ff.spef``
     - Extracted parasitics of each corner
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - Constraints of each mode, written by the timer with every value
       resolved

The SDC of each mode stands alone. It sources no other file and names no
path of the project. Its port delays refer to the clock pin of a register at
the mean arrival (``-reference_pin``), so it is read with the netlist.
``make views-check`` times the views in a fresh session outside the project
tree (run R11). The kit has one set of extraction rules, so the three SPEF
files of a level hold the same parasitics. The register-file macros have no
layout in the kit, so the GDS holds them as empty cells.

10. Estimates and status
========================

10.1 Estimates
--------------

The Liberty view of ``fakeregfile_128x64`` is typical only, and the timing
derates it by 10%. Every path into or out of a macro rests on it, as does
the power, which counts each macro at its Liberty power plus the 2 mW that
the sign-off limits add. The IR drop rests on that power, and the analysis
takes each slice's current in at the middle of its supply pins. The power,
the IR drop and the timing inside the slices are therefore estimates.

10.2 Sign-off figures
---------------------

The sign-off figures of the rebuilt levels are listed in the following table.
Setup slack is at SS and hold slack at FF, worst over both modes.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level
     - Verdict
     - Setup slack
     - Hold slack
   * - ``agg_slice``
     - SIGNOFF PASS
     - +67.0 ps
     - +3.6 ps
   * - ``agg_engine``
     - SIGNOFF PASS
     - +121.5 ps
     - +3.2 ps

The figures are from run R30, release 2.1 at 1.111 ns, whose slice layout is
release 2.0's. Release 2.0 gave +35.8 ps and +5.1 ps at the engine (run
R28). Release 1.4 gave SIGNOFF PASS at both levels at
1.25 ns, with +76.1 ps and +218.7 ps of setup slack (run R24).

10.3 Runs and gaps
------------------

The checks that ``make signoff`` runs on the rebuilt layouts are listed in the
following table with the run that records them. The benches, the reference
model and both protocol models (``make model``) run on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Check
     - Command
     - Run
   * - Sign-off of the slice
     - ``make signoff-slice``
     - Run R30
   * - Sign-off of the engine
     - ``make signoff-engine``
     - Run R30
   * - Flat timing of both levels at SS and FF in both modes
     - ``make flat``
     - Run R30
   * - Scan shift through every chain, and no unknown control output after
       reset in a four-state simulation
     - ``make dft``
     - Run R30
   * - Floorplan and scan targets and the spare groups of both routed levels
     - ``make final-checks``
     - Run R30
   * - Views timed outside the project tree
     - ``make views-check``
     - Run R30

The following were not run:

* A ring of four engines in timing. The hops between engines are for the
  chip to close (section 4.3).
* Flat timing at TT, and timing with crosstalk.
* The paths of ``scan_en`` itself, which is held constant in both modes, so
  its change between shift and capture is not timed at the engine.
* IR drop with the chip's own bump map and package.
* DRC over the whole die. Sign-off's deck checks a sample of windows, and
  the macros are black boxes to DRC and LVS. LVS traces metal and vias to
  the cells' pins without extracting devices, and the kit has no antenna
  rules.
* Equivalence and the RTL check with ``scan_en`` at 1.

11. Derivative with 48 slots
============================

11.1 Design
-----------

``agg_engine48`` is the 48-slot derivative of the engine. It contains eight
``agg_slice48`` slices, each with twelve ``fakeregfile_128x64`` macros, 96
in the engine. Its function, register map, clocks, port budgets and pin
order are the product's, and ``in_slot`` and ``out_slot`` are one bit wider.
The function and sizes of the derivative are given in the Mapocho-AGG Engine
Specification, section 13.

It is built from the same checkout with ``SLOTS=48``. Its RTL and the
netlists of the build keep the module names ``agg_slice`` and
``agg_engine``, because the locked testbench instantiates them by those
names. ``make SLOTS=48 handoff``, which ``make SLOTS=48 views`` includes,
writes the hand-off views to ``build/handoff/agg_slice48`` and
``build/handoff/agg_engine48`` with the cells renamed to the level names, in
the file names and inside every view. The folders hold the files of
section 9 with NAME the level's name: GDS, LEF, Liberty at SS, TT and FF,
the routed netlist, SPEF at each corner and the SDC of each mode. The
engine's views instantiate ``agg_slice48``, so both products can sit in one
library. ``make SLOTS=48 views-check`` times these renamed views outside the
project tree.

11.2 Chip floorplan
-------------------

The derivative keeps the product's column and grows its slices to the east.
The engine's width is made of margins of 2.16 um, a west strip of
22.032 um, the slice of 174.204 um and an east strip of 10 um, rounded up to
whole sites (run R31). The changes to the chip floorplan are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Item
     - ``agg_engine``
     - ``agg_engine48``
   * - Footprint
     - 164.376 um by 533.52 um (section 2.1)
     - 210.6 um by 533.52 um (112,359 um2)
   * - West edge, ``in_`` pins, core clock and reset
     - As in section 2.3
     - Unchanged
   * - East edge and ``out_`` pins
     - As in section 2.3
     - 46.224 um further east, every pin at its product height
   * - New pins
     - None
     - ``in_slot[5]`` on the west edge, 0.432 um north of ``in_group[3]``,
       and ``out_slot[5]`` on the east edge, 0.432 um north of
       ``out_group[3]``
   * - Signal pins
     - 1,142, of which 17 ingress control and 12 egress control
     - 1,144, of which 18 ingress control and 13 egress control
   * - Ring pins
     - As in section 2.3
     - At their product positions, laid over the product's 164.376 um from
       the west edge, so the ring clock and reset are centred 82.188 um from
       the west edge and no longer at the middle of the edge
   * - Scan pins
     - As in section 2.3
     - At their product positions, chain k in the k-th ninth of the
       product's width and ``scan_en`` at 82.188 um
   * - Column height, slice pitch and channels
     - 533.52 um, 64.8 um and 10.8 um
     - Unchanged
   * - Bumps
     - 5 by 18 checkerboard at a 30 um pitch
     - The checkerboard extended over the wider die, at the positions of
       the derivative's own layout

The two new pins stand one pin pitch beyond the last pin of their
mid-column groups, so no product pin moves. The plan's estimate of about
214.2 um, with a shift of 49.8 um, assumed margins of 3.2 um. The built
engine keeps the product's margins, and the figures above replace that
estimate. The slice keeps 53% utilization on a die of 174.204 by 54.0 um,
and the wider fallback outline is not taken (run R31).

11.3 Power
----------

The 96 macros count at 2.25 mW each, 216 mW against the product's 144 mW.
The IR drop keeps the split of 0.5% for the slice and 2.5% for the engine.
The engine's M7 straps, its M8 and M9 mesh and its bumps cover the wider
die. The sign-off configuration of the derivative takes its bump sources
from its own routed layout, and ``make SLOTS=48 final-checks`` fails if they
differ from it. The chip must therefore put a VDD or VSS bump at each of
those positions, or analyse the engine's drop again with its own bump map.
The drop of each level and the power at the typical corner are given in the
Mapocho-AGG Engine Specification, section 13.6 (run R32). They are
estimates, as section 10.1 states.

11.4 Sign-off figures
---------------------

The derivative's first synthesis, floorplan and global route are recorded
in run R31, its first sign-off in run R32, and the ingress clock lead of its
engine in run R34. The sign-off figures of release 2.3 (run R35) are listed
in the following table. Setup slack is at SS and hold slack at FF, worst
over both modes.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Level
     - Setup slack
     - Hold slack
   * - ``agg_slice48``
     - +38.5 ps
     - +4.1 ps
   * - ``agg_engine48``
     - +128.2 ps
     - +7.5 ps

The checks of section 10.3 run on the derivative with ``SLOTS=48``, and
``make signoff`` runs them for both products. For the derivative it also
runs the range testbench on the synthesized netlists
(``make sim-range48-gates``), and for the product the second metal-only
change and the release 2.1 check. What section 10.3 lists as not run holds
for the derivative as well.
