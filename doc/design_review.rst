=========================
Mapocho-AGG Design Review
=========================

1. Review
=========

The Mapocho-AGG Implementation Plan was reviewed before design work by
reviewers who had no part in it and were given only the Mapocho-AGG
Requirements and the plan. They worked concrete cases through it and reported
the faults that they could show, each with its failing case. Findings R1 to
R13 are those of the Mapocho-AGG Plan Review. A second reading of the plan
gave R14 to R16. Each of these held, and its fix is in the Mapocho-AGG Engine
Specification, whose sections the table names.

Findings R17 to R21 were found while the layouts were closed against the
targets of the Mapocho-AGG Requirements and prepared for hand-off, and
R22 to R25 while the block was prepared for changes after tape-out. Their
fixes are in the flow scripts and the project's own checks, and the
Mapocho-AGG Integration Notes state the figures that result.

Findings R26 to R34 are those of a review of the register map change for
release 1.2, which adds the revision register and the read-and-clear view of
the drop counters. It was held by a reviewer who had no part in the change
and was given only the Mapocho-AGG Requirements and the written change. The
RTL did not change. The fixes are in the Mapocho-AGG Interface Specification,
in the sections that the rows name, and a row that names the Engine
Specification means the Mapocho-AGG Engine Specification. Where no run covers
a case, the row says so and why.

Findings R35 to R40 are those of a review of the hold budget of release 1.3
(Mapocho-AGG Engine Specification, section 10.7), held before the flow
changed by a reviewer who had no part in it and was given only the
Mapocho-AGG Requirements and that section. The fixes are in the flow
scripts and the layout constraints, and the rows name the runs that cover
them.

Findings R41 to R45 are those of the review of the 48-slot derivative in
the Mapocho-AGG Plan Review, where they are numbered R14 to R18. The review
was given the Mapocho-AGG Requirements and the derivative's section of the
Mapocho-AGG Implementation Plan alone. The fixes are in the Mapocho-AGG
Engine Specification, section 13, and the Mapocho-AGG Integration Notes,
section 11, and a section that these rows name alone is one of the Engine
Specification. The rows name the runs that cover them. Run R31 records the
derivative's first synthesis, floorplan and global route, and run R32 its
sign-off.

Each finding has the severity given when it was found. The table names what
covers it: testbench runs by their ``+test`` name, the reference model and
the Murphi models of ``make model`` by test or case, make targets, sign-off
checks and run records. A run record is always named as a run (run R08), to
keep it apart from the findings, and its figures are in the runs table.

2. Findings
===========

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The master writes the 16 masks of one engine on 16 consecutive ring
       cycles. The first write holds the crossing for six to eight ring
       cycles, so the frames behind it are lost or overwrite the held data,
       and 13 masks stay zero. Writes had no response, so the master could
       not tell.
     - Serious
     - Every access, writes included, is answered by a response with a
       status. Nodes do not take responses, the master keeps one access
       outstanding for each engine, and a busy node answers busy
       (section 3.7).
     - ``agg_engine_tb +test=ring``, with back-to-back frames to one node and
       all 16 masks written, checking each response.
   * - R2
     - Group 1 leaves slot 5 with copy 0 closed, and group 2 starts at parity
       0 and is dropped as closed without end. A delayed retransmission of group
       1 can also reach copy 0 after group 2 has reopened it and be taken as
       the write of a new round, so a later sum holds stale data.
     - Serious
     - Sender property 3. A slot changes group only through a slot clear
       sent while no packet of the slot is in flight, and the senders then
       start at parity 0 (section 3.2).
     - The Murphi message model of ``make model``, with a second group and
       slot clear (cases M1 and M2). ``agg_engine_tb +test=handover``, with
       a late copy before and after the clear.
   * - R3
     - A ring reset clears the held address and data while the core's
       synchronized request is high, so the core writes 0x0000 to mask 0. A
       core reset clears the read data after the ring has seen the
       acknowledge, so 0x0000 returns as good data. A short core reset clears
       the core's request synchronizer while the ring holds the request, so a
       slot clear is replayed after traffic resumes.
     - Serious
     - The holding flops have no reset, and each side copies them on the
       first synchronized request or acknowledge. The internal core reset
       lasts at least 16 core cycles, and the core's request detector is
       armed only after it has seen the request low (sections 3.8 and 6.2).
     - ``agg_engine_tb +test=handshake_reset``, with each reset alone in each
       phase of an access, including a write that waits for a head.
       ``agg_engine_tb +test=core_reset`` and ``+test=ring_reset``, with an
       access in the first cycle after each reset.
   * - R4
     - Round 4 of slot 3 is open on copy 0 with copy 1 closed, and a core
       reset opens both copies. A late copy of round 3 is taken on copy 1 as
       a write. Round 4 completes without reopening copy 1, and round 5 emits
       the sum of one rank's round 5 and another's round 3.
     - Serious
     - Sender property 3 also covers reuse after a core reset or a slot
       clear (section 3.2).
     - The Murphi message model of ``make model``, with core reset and slot
       clear as events (case M3). Its counterexample as
       ``agg_engine_tb +test=core_reset``.
   * - R5
     - The engine draws about 230 mW on 0.103 mm2, about 4 W/mm2 over the
       macro rows. Scaled from a measured case of the kit (1.6 W/mm2 with
       50 um bumps), a 40 um bump checkerboard gives about 4.7% with point
       sources and 2.3% with pad sources, above the engine's 2.0% of the
       first split.
     - Serious
     - The split is 0.5% for the slice and 2.5% for the engine. Bumps are
       given as pads with a source point on every M9 strap under them, the
       M8 and M9 straps are wide, and IR drop is run early on the placed
       engine, with a 30 um pitch as the fallback (section 9).
     - The sign-off IR check at both levels, runs R05 and R08. The first
       routed sign-off failed it at 2.92% (run R05), and the doubled M7
       straps brought the drop under the share. The bumps stand at the
       30 um pitch from that run on. The drop was first run on the routed
       engine, not on the placed one.
   * - R6
     - A vertical M7 spine from mid-column reaches slice 0 about 272 um
       further than slice 4, which is about 150 ps at SS, and the top's port
       registers inherit that spread.
     - Serious
     - A trunk to the centre of the slice clock pins and a balanced binary
       tree on M7 with repeaters in the channels. The top's flops are
       balanced to the common arrival, and the spread between slices must
       stay below 15 ps (section 8).
     - The sign-off clock check at the engine, runs R05 and R08. The spread
       of arrivals between slices from ``make flat`` at both corners, run
       R06.
   * - R7
     - The mask of group 3 shrinks from {0, 1, 2} to {0, 1} while copy 0 of
       slot 5 holds {0, 1}. Rank 2 is dropped as not a member and repeats are
       duplicates, so the round never completes.
     - Moderate
     - A mask may change only while none of the group's rounds is open, and
       such a round stays open until a slot clear (section 3.3).
     - ``agg_engine_tb +test=mask_change``, which shrinks a mask mid-round,
       sees the round stay open and then clears the slot.
   * - R8
     - With 48 slots ``in_slot`` and ``req_row`` are a bit short and the
       closed flags overlap the bitmaps. With 24 slots ``in_slot`` = 27 reads
       state out of range.
     - Moderate
     - Widths follow ``$clog2(NUM_SLOTS)``, the register map is laid out for
       64 slots, and a slot not below ``NUM_SLOTS`` is dropped and counted.
       Eight macros a slice allow at most 32 slots (sections 1, 3.4 and 5).
     - ``agg_engine_tb +test=length``, which checks that the slot-out-of-range
       counter stays 0, because a 5-bit ``in_slot`` cannot be out of range at
       32 slots. ``test_register_map`` of the reference model at 24 slots
       (``make model``). An elaboration of the RTL at 24 and 48 slots
       (``make sizes`` in ``make test``).
   * - R9
     - ``core_rst_n`` falls just after an edge, a synchronously reset
       ``in_ready`` is still high on the next edge, and the arbiter counts a
       transfer that the reset discards. Frames sent to a ring node in reset
       are lost.
     - Moderate
     - ``in_ready`` is cleared asynchronously by the core reset. The ring is
       reset as a whole, nodes ignore frames and drive ``ring_out_valid`` low
       in reset, and the master waits four ring cycles after the release
       (sections 3.8 and 6.3).
     - ``agg_engine_tb +test=core_reset`` and ``+test=ring_reset``, with the
       reset one cycle after a transfer, no flit taken, and the first flit
       after the release taken.
   * - R10
     - Two 3-flit packets for one slot, the first with a gap in
       ``in_valid``, put flit 2 of the second packet three cycles behind
       flit 2 of the first. The second reads stale data and overwrites the
       first's sum.
     - Moderate
     - After the last flit of a packet of L flits, L below four, ``in_ready``
       is low for 4 - L cycles (section 3.6).
     - ``agg_engine_tb +test=short_packets``, with 2-flit and 3-flit packets
       with gaps back to back on one slot. ``agg_slice_tb +test=forwarding``
       at distances 4, 5 and 6. The Murphi pipeline model of ``make model``
       (case P4).
   * - R11
     - An input of 0xFFC1 or 0x7F81 in a group of one comes out as 0x7FC0,
       which contradicts "unchanged".
     - Minor
     - The input is returned unchanged except that a NaN becomes the
       canonical quiet NaN (section 3.5).
     - ``agg_engine_tb +test=nan``, ``agg_slice_tb +test=corners`` and
       ``test_write_returns_input`` of the reference model, over every BF16
       input (``make model``).
   * - R12
     - A clock gate enabled by valid is closed during reset, so a gated
       ``out_valid`` is not clocked and stays unknown after reset.
     - Minor
     - Only data registers are gated, and each gate's enable includes the
       synchronized reset (section 6.4).
     - The four-state simulation after reset of ``make dft``
       (``xcheck-slice``, ``xcheck-engine``) on the RTL and the routed
       netlists, with no control output unknown, run R08.
       ``agg_slice_tb +test=reset``.
   * - R13
     - The plan gave 46,000 and 34,000 cells as limits, while the size check
       of sign-off allows 1.5 times the locked planned-size setting.
     - Minor
     - The plan states the estimates, the locked settings and the factor of
       the size check (section 10.6).
     - The sign-off size check at both levels, run R08, with the counts of
       run R01 against the estimates.
   * - R14
     - A slot is handed to another group after an odd number of rounds.
       Copy 0 is closed, the new group's senders start at parity 0, and each
       packet is dropped as closed, so the slot hangs.
     - Serious
     - A completed slot clear, with its done response received, is required
       before any handover. It is sent once no packet of the old group is in
       flight and before the new group's first packet (section 3.2).
     - ``agg_engine_tb +test=handover``, handing over after one round with
       the clear and after three rounds. The Murphi message model of
       ``make model`` (case M1) and ``test_handover`` of the reference
       model.
   * - R15
     - Ring responses do not identify the answering engine. With accesses
       outstanding at several engines, two responses for one address cannot
       be told apart.
     - Moderate
     - A response starts with hop count 0 at the answering node, and each
       later node decrements it modulo 16, so the master derives the node
       from the hop count (section 3.7).
     - ``agg_engine_tb +test=ring``. A response entering with hop count h
       leaves with h - 1 modulo 16, the node's own response leaves with hop
       count 0, and a write or read with hop count 1 passes with hop count 0
       and is not taken. ``agg_ring_series_tb +test=series``, with two
       engines in series: each takes only its own writes, the master places
       every answer by its hop count, and with one engine in core reset the
       two answers for one address are told apart.
   * - R16
     - An emitting packet of more than eight flits leaves its result without
       ``out_last``, and the egress joins it to the next result.
     - Moderate
     - ``out_last`` is set on the result flit whose input had ``in_last`` or
       on flit index 7, whichever comes first (section 3.6).
     - ``agg_engine_tb +test=length``. A nine-flit emitting packet of a
       one-member group, followed by another group's result, gives a first
       result of eight flits with ``out_last`` on flit 7, a length count of
       1, and an intact next result. ``test_long_packet`` of the reference
       model (``make model``).
   * - R17
     - The slice was routed at 57.7% utilization against the target of 53%
       (run R08). Its outline had been sized from the synthesized netlist
       (run R02), before the scan flops were swapped in and repair added
       cells, and the floorplan check accepted any placed utilization up to
       65%.
     - Moderate
     - The outline is sized from the placed design, with a core of 123.876
       by 49.68 um in a die of 127.98 by 54.0 um (6,911 um2). The floorplan
       check holds the placed and the routed utilization to 53% within one
       point.
     - Run R09. The floorplan check of the placed slice in CI
       (``slice-check`` in ``make test``) and of the routed slice in
       ``make final-checks``.
   * - R18
     - The engine's chains 0 to 7 held 1,484 to 2,325 flops (run R08),
       because each took the engine flops nearest its slice and the slot
       state and dispatch crowd mid-column. The longest chain set the shift
       time, 37% above the 1,700 flops of a balanced stitch.
     - Minor
     - The engine's ``core_clk`` flops are shared among chains 0 to 7 by
       height, and each chain threads its share by location, so that every
       chain lies within 5% of their mean.
     - The floorplan and scan check, which fails a chain more than 5% from
       the mean. The scan shift of ``make dft`` through every chain. Run
       R10.
   * - R19
     - The SDC handed over with the views sourced a file of the installed
       sign-off command and referred to ``constraints/`` by path, so it
       could not be read outside the project tree.
     - Moderate
     - ``make views`` writes a standalone SDC for each level and mode
       (``agg_slice_func.sdc``, ``agg_slice_shift.sdc``,
       ``agg_engine_func.sdc``, ``agg_engine_shift.sdc``) from the timer,
       with every value resolved. A check times the views in a fresh session
       outside the project tree.
     - ``make views-check``. Run R11.
   * - R20
     - The slice was closed for hold at ``rsp_`` against a minimum output
       delay of 0.00 ns, while the engine's side of those paths needs
       -0.036 ns at FF (run R12), which asks 36 ps more hold at the port.
     - Minor
     - None in the budgets, which are revised once (run R07). The slice's
       clock to output delay covers the gap, and flat timing holds every
       ``rsp_`` boundary at +20 ps or more.
     - ``make port-arrivals``, which flags the row. ``make flat``, which
       fails on a negative boundary slack. Run R12.
   * - R21
     - On the column of the larger slice, 37 ``in_data`` paths missed hold
       at FF in sign-off by up to 4.9 ps, while the flow read +6.5 ps. With
       both corners loaded, the flow's reference register for the port
       delays arrived at FF 11.7 ps after the fast corner's mean.
     - Moderate
     - The clock tree stage reads a layout-only constraint file that asks
       25 ps more hold of the ingress inputs. Sign-off's constraints are
       unchanged.
     - The sign-off slack check of the engine, run R10.
   * - R22
     - Neither level had spare cells, so a logic fix after tape-out would
       have needed new base layers.
     - Moderate
     - Groups of ten spare cells and a tie cell stand along the data flow
       of both levels, with every logic cell within 25 um of a group
       (specification, section 7.3).
     - ``make final-checks`` and ``make slice-check``, ``engine-check``
       (the spare check), ``make spares-check-bad``. Run R14.
   * - R23
     - Flat timing in shift mode clocked no register behind a clock gate,
       because the open timer drops the gate's rising arc once ``scan_en``
       is held at 1. 1,082 boundary registers and every ``scan_out`` path
       were untimed, and the flat check and the view check passed
       regardless.
     - Serious
     - Both checks read the clock gate libraries without the arc
       conditions and fail on any untimed register or unconstrained
       endpoint in either mode.
     - ``make flat``, ``make views-check``, ``make flat-bad``,
       ``make views-check-bad``. Run R16.
   * - R24
     - The integration notes describe the chip's ring of four engines with
       the master before engine 0, but only two engines in series were
       simulated.
     - Moderate
     - A bench of the master and four engines in series runs in CI.
     - ``agg_ring_four_tb +test=four`` (``make sim-ring-four``), seen to
       fail with a ring node that keeps the hop count of responses
       (``make sim-ring-four-bad``).
   * - R25
     - The placed and routed engine pictures were one file, which showed
       the supply straps and slice outlines but none of the engine's own
       cells, so the floorplan could not be judged from them.
     - Minor
     - The pictures of both levels draw every cell in the colour of its
       unit, with the slice outlines, channels, macros and spares, and the
       routed pictures are drawn from the routed layouts.
     - ``make engine-picture``, ``engine-routed-picture``,
       ``slice-picture``, ``slice-routed-picture``, ``make picture-bad``.
       Run R14.
   * - R26
     - The only recipe for exact totals read a counter at 0x18 + i and then
       cleared it by a write. The write is applied about 16 core cycles after
       the read, the round trip of the ring crossing, so with an oversize
       packet adding a length drop every cycle about 16 drops are cleared
       unread on each use, with no reset at all. After a ring reset the
       reissued write loses the drops up to its own apply cycle as well.
     - Serious
     - The recipe is removed. The read-and-clear view gives exact totals as
       long as no ring reset falls on a read-and-clear and no counter
       saturates, and a ring reset during one loses that access's count
       (section 8.4).
     - ``agg_engine_tb +test=ring``, in which the counts returned by
       read-and-clears in traffic and the count left add up to every drop
       sent, also for a read-and-clear applied in mid-packet against a length
       drop on every cycle. ``agg_engine_tb +test=handshake_reset``, with a
       ring reset in each phase of a read-and-clear, which leaves the counter
       at 0 whether or not the done answer arrives and returns the full count
       when it does.
   * - R27
     - 0x1B holds 0xFFFE and three length drops arrive before the
       read-and-clear, which returns 0xFFFF and leaves 0. The master adds
       65,535 of 65,537 with no sign of the loss. A counter counts at most
       once a core cycle, so any counter can saturate within 65,535 core
       cycles, and no polling interval was given.
     - Moderate
     - 0xFFFF means 65,535 or more, and the master reads each counter at
       least once every 65,535 core cycles, 81.9 us at 800 MHz (sections 5
       and 8.4).
     - ``agg_engine_tb +test=length`` saturates the length counter and reads
       it at 0x23, alone (0xFFFF, after which 0x1B reads 0) and in a second
       saturating packet, whose later drops stay counted. Not covered: the polling interval and
       the loss record, which belong to the chip's ring master and not to
       this block.
   * - R28
     - A read-and-clear of 0x20 at engine 0 holds a count of 0x0123. Its done
       answer leaves node 0, node 1 forwards it, and ``ring_rst_n`` then
       falls. Node 2 drops it, so the count is lost, while the text said that
       an answer that had left would arrive.
     - Moderate
     - A done answer is lost unless the master received it before
       ``ring_rst_n`` fell. On the ring of four a response from engine n
       passes 3 - n later nodes, and each drops it in a ring reset
       (section 8.4).
     - ``agg_ring_four_tb +test=four`` (``make sim-ring-four``), in which
       twenty ring resets land one ring cycle later each time on writes at
       all four engines and on their answers on the way, every node's
       ``ring_out_valid`` is checked low in the reset, and each unanswered
       write is reissued and read back. Not covered: a ring reset on a
       read-and-clear's answer on the ring of four, because the bench reads
       the view only without resets.
   * - R29
     - Read-and-clears of 0x21 at engine 2 and of 0x23 at engine 0 are in
       flight when a ring reset falls. The master is reset with the ring and
       forgets them, so it reports totals short by both counts as exact.
     - Moderate
     - The master keeps its record of read-and-clears in flight outside the
       ring reset, or else, after any ring reset, takes every counter of each
       engine that had an access in flight as having lost counts
       (section 8.4).
     - Not covered: the record is kept by the chip's ring master, which is
       not part of this block. The bench master of ``agg_ring_four_tb
       +test=four`` keeps its accesses across a ring reset and reissues each
       unanswered one, but it keeps no drop totals.
   * - R30
     - 0x19 counts 40 duplicate drops after the last poll, and a core reset
       then falls while no access is in flight, so no core-in-reset answer is
       seen. The next read-and-clear returns 3, and the total is short by 40
       with no loss recorded.
     - Moderate
     - Each poll reads back a group mask that the master wrote non-zero.
       Masks read 0 after a core reset, and the master then takes all five
       counters of that engine as having lost counts (section 8.4).
     - ``agg_engine_tb +test=core_reset``, in which the masks read 0 after a
       core reset in mid-traffic, and the first access after a later reset is
       a read-and-clear of a counter that the reset cleared, which returns 0.
       ``agg_ring_four_tb +test=four``, in which a core reset of one engine
       clears its masks and counters and leaves the other engines' registers
       as they were. Not covered: the detection by the master, which is the
       chip's ring master.
   * - R31
     - A read-and-clear for engine 3 is still in node 1 when a ring reset
       falls, so it is never taken and the counter keeps 500. The reissue
       returns 500 and the later drops, not only the counts made since the
       first access.
     - Minor
     - A reissued read-and-clear returns the counts made since the last
       applied read-and-clear or write at 0x18 + i, or since the last core
       reset (sections 8.2 and 8.4).
     - ``agg_engine_tb +test=handshake_reset``, in which a ring reset with no
       access leaves the length counter's count, and each read-and-clear after
       one cut by a ring reset returns only the drops made since. Not covered:
       a read-and-clear still on the ring before its node when the reset
       falls, which ``agg_engine_tb +test=ring_reset`` covers only for a mask
       write sent during the reset.
   * - R32
     - The interface gave two rules for one case. Section 8.4 said that a
       reissued read has no further effect, which a read-and-clear breaks,
       sections 5 and 8.2 lacked rows for 0x1F, for 0x20 to 0x24 and for a
       read-and-clear meeting an increment, and the phase 1 outcome of a ring
       reset lacked the qualifier that it holds at the func clocks.
     - Minor
     - Section 8.4 excepts the read-and-clear from the reissue rule, sections
       5 and 8.2 hold the rows, and the phase 1 outcome keeps the qualifier.
     - A reading of sections 5, 8.2 and 8.4 against each other.
       ``agg_engine_tb +test=ring`` for a read-and-clear against a length
       drop on one edge, and ``test_read_and_clear_meets_increment`` of the
       reference model (``make model``).
   * - R33
     - Software reads 0x1F in the slot right behind a done answer, or during
       a core reset. The busy or core-in-reset answer carries data 0, and
       software that checks only the data takes release 1.2 for base
       silicon.
     - Minor
     - Only a done answer identifies the release. A busy or core-in-reset
       answer at 0x1F carries data 0 and must be retried (section 5, and
       Engine Specification, section 3.9).
     - ``agg_engine_tb +test=ring`` and ``agg_ring_four_tb +test=four`` read
       0x0102 at 0x1F in done answers, and both bench masters fail a busy or
       core-in-reset answer that carries data. Not covered: a read of 0x1F
       itself answered busy or core in reset.
   * - R34
     - The change defined the apply cycle as a core cycle with no head at T1
       or T2, while the interface says no head in the T0 or T1 registers. A
       checker built from each can place the apply cycle one stage apart, and
       with it the increments that fall before a read-and-clear's clear.
     - Minor
     - The documents use the interface's wording, a core cycle with no head
       in the T0 or T1 registers (sections 5 and 8.2, and Engine
       Specification, section 3.7).
     - The Murphi pipeline model of ``make model``, whose case P3 shows that
       an access held for a head in the T1 or T2 registers instead is caught.
       ``agg_engine_tb +test=ring``, in which read-and-clears among heads in
       traffic account for every drop.
   * - R35
     - The margin of 5 ps rests on endpoints whose flow slack was below 15 ps
       in release 1.2. No ingress endpoint was among them, because every one
       was padded to 25 ps, and the ingress class reads the flow up to
       10.4 ps above sign-off. A bit padded to +5.6 ps in the flow can then
       read -4.8 ps at sign-off.
     - Serious
     - The correlation was measured again on layouts of the new flow (run
       R22). Over the endpoints below 15 ps the largest optimism is 12.7 ps,
       at the ``req_`` pins of the slices, and 8.3 ps elsewhere, at a scan
       input, with at most 5.5 ps at the ingress. The engine's margin is
       9 ps, and the slices' clock pins take 4 ps more hold uncertainty in
       the layout constraints, so that those paths are repaired to 13 ps
       (Engine Specification, section 10.7.1).
     - ``make hold-correlation`` on run R22's layout. Sign-off hold at FF in
       both modes (run R23).
   * - R36
     - The lead moves each ingress clock gate's clock pin with its
       registers, 28 to 46 ps at SS, which comes off the gating setup check
       of ``in_valid`` at the eight enable pins. A hold cell placed on
       ``in_valid`` ahead of its fan-out adds about 55 ps at SS to that
       check for nothing.
     - Moderate
     - The flow repairs setup before hold at both stages, and hold repair
       pads only the endpoints that miss. The enable pins' setup slack and
       the hold cells on ``in_valid`` are listed in the release record.
     - Sign-off setup at SS (run R23), and the class table of run R23 with
       the hold cells whose input net feeds a load of less than 100 ps of
       setup slack.
   * - R37
     - Hold repair runs last and keeps only zero setup slack. An endpoint at
       130 ps of setup slack in the flow, above the setup margin, can take a
       40 ps HB cell (about 74 ps at SS) and end at 56 ps, and no later step
       checks it. A held hold cell cannot be sized or removed by a later
       setup repair.
     - Serious
     - The release record counts the hold cells on the engine's 100 worst
       setup paths at SS from sign-off's parasitics (``make
       worst-setup-paths``), which fails on any. In a trial whose setup
       repair was held to failing paths, five of those paths, at +284 to
       +289 ps, passed ``in_valid`` hold cells. With the engine's setup
       repair at its full set of moves the 100 worst paths lie at +211 ps
       or more and pass none (run R22). A held hold cell is never sized;
       the check stands for the case where one blocks a path.
     - ``make worst-setup-paths`` on run R23's layout.
   * - R38
     - The plan bounds only the latest register of each gate group. With
       whole pads, the group's spread and the factor of 1.85 from FF to SS,
       a 5 ps lead can put the earliest register 33 ps before the mean at
       SS, outside a window of 30 ps.
     - Moderate
     - The window that sign-off applies is the larger of the two, 5% of the
       period (62.5 ps), which its clocks check reports. The section states
       it, and the clock tree report lists each group's arrival.
     - Sign-off's clocks check at SS, TT and FF, and the arrival table of
       run R23.
   * - R39
     - The pads only take lead back. A group clocked 20 ps after the mean,
       with a stage of 15 ps, ends at +5 ps and needs 41 ps of hold delay,
       more than one HB cell.
     - Minor
     - Each group is moved up one stage at a time until its latest register
       is clocked 5 ps ahead of the mean or the next driver is out of
       reach, and a second pass takes up what groups that share a tap cost
       each other.
     - The clock tree report of run R22, which lists each group's arrival
       before and after.
   * - R40
     - In shift mode the hop from the last ``in_data`` register of a gate
       group to the next ungated flop on its chain takes the whole lead, and
       the margin was measured in the functional mode.
     - Minor
     - The layout constraints leave ``scan_en`` free, so the shift paths are
       timed and repaired with the functional ones at both stages. The
       correlation covers the shift mode for the scan class.
     - Sign-off hold at FF in shift mode (run R23), ``make dft`` with the
       scan shift through every chain.
   * - R41
     - The planned slice is 175.8 um wide against the product's 127.98 um,
       and the engine grows to about 214.2 um. With the west edge kept, the
       east edge and its ``out_`` pins move about 49.8 um east, and
       ``in_slot[5]`` and ``out_slot[5]`` are new pins, so the derivative
       does not drop into the product's place with the chip's wiring
       unchanged.
     - Serious
     - The west edge, the ingress, ring and scan pins and the column height
       stay, and the ring and scan pins keep their product positions. The
       built engine is 210.6 by 533.52 um with the product's 2.16 um
       margins, and its east edge and ``out_`` pins move 46.224 um east. The
       two new pins stand one pin pitch beyond their mid-column groups, so
       no product pin moves. These are stated as changes to the chip
       floorplan (section 13.5, and Integration Notes, section 11.2).
     - ``make final-checks SLOTS=48`` on the routed engine (pin sides,
       channels and the column). The derivative's section of the
       integration notes beside the product's. Runs R31 and R32.
   * - R42
     - In the product a 5-bit slot cannot reach 32, so the range check is
       constant and no test has exercised it. In the derivative a head for
       slot 50 indexes a 48-entry table. If the decision reads that state
       before the range check, the RTL gives unknowns and synthesis may
       alias slot 50 to slot 18, which moves the duplicate counter beside
       the range counter.
     - Moderate
     - The range check has priority over the member, closed and duplicate
       checks, and no other counter moves. The read tables are padded to 64
       entries with zeros. The specification states that the derivative is
       the first build in which the check is live (sections 3.4 and 13.2,
       and Interface Specification, section 8.6).
     - ``make sim-range48`` in both simulators on the RTL and
       ``make sim-range48-gates`` on the synthesized netlists, with heads at
       slots 47, 48, 50, 51 and 63 while the slots that a truncated index
       would reach hold the same rank's bit, a closed copy or the rest of
       the round. ``make sim-range48-bad``, in which each of three copies of
       the slot state with a check that has lost its range gate must fail
       with the miss of its counter. The three targets pass. Coverage, to
       which the range testbench counts as an extra bench of
       ``agg_engine48``'s sign-off.
   * - R43
     - At the fixed height a pair's pin channel is the core width over six,
       less two macros and two halos. A taller slice at the same width
       leaves it at 7.9 um, or narrows it to 6.7 um at 53% utilization. The
       product's 10.25 um needs a core 185.8 um wide (die 10,256 um2),
       above the first die area window of 10,000 um2.
     - Moderate
     - Each pair's 292 signal pins are counted against the tracks of its
       channel, and the first global route decided the outline. The slice
       keeps 53% with a core of 170.10 um and channels of 7.63 um (about
       123 free M5 and 211 M3 tracks). Global routing left 5 gcell edges
       over capacity, none vertical, and detailed routing no violation. The
       wider fallback at about 49% is not taken. The die of 9,407 um2 lies
       inside the locked 9,000 to 10,400 um2 (section 13.5).
     - Run R31, with the global route at the planned and the chosen width.
       The floorplan check holding 53% (``make final-checks SLOTS=48``).
   * - R44
     - A timing fix of the 48 to 1 slot state read in the shared module, or
       the six-bank decode in place of ``req_row[8:7]``, changes the
       product's synthesized engine or slice, so release 2.1 no longer
       describes what make builds.
     - Moderate
     - Every RTL change for the derivative is derived from ``NUM_SLOTS``,
       such as the generate on the bank count. The product's synthesized
       netlists and routed DEFs must equal release 2.1's byte for byte
       (sections 13.1 and 13.8).
     - ``make release-21`` against the hashes of run R30, which passed on
       the rebuilt product after every script change of the derivative.
   * - R45
     - The plan ruled out a register after the macro as breaking the
       accumulator loop. With the read data registered, the operand is taken
       at S3 and R loaded at S6. An accumulate four cycles behind takes R one
       edge after it is loaded and one five behind takes W, so the loop
       closes. One six behind reads on the write edge and needs W delayed by
       one cycle. The cost is one source and one cycle, 7 of 7 at the slice
       and 12 of 14 at the engine.
     - Minor
     - The specification stated this pipeline as the fallback for a 6 to 1
       read that missed at SS. Placed timing met the read at +78.2 ps and
       the T1 read at +135.6 ps, so the fallback is not taken, and the
       latencies stay 6 and 11 cycles (section 13.4).
     - The placed timing of run R31. The derivative's own slice testbench,
       with forwarding at four to seven cycles in every used bank
       (``+test=forwarding``) and its latency figure (section 13.8).
