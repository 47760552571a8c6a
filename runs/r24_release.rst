==========================
R24 Release 1.4 sign-off
==========================

1. Run
======

Release 1.4 specifies every output of both levels in every cycle and after
each reset, and the benches judge it. The RTL, the constraints and the
layout scripts are those of release 1.3, so the layouts must be those of
run R23.

``make signoff`` ran on a fresh clone of commit ea06a37, with
``build/`` empty and the locked limits beside the clone, on 8 threads of a
15-core machine. It took 38 min 1 s and ended with::

  SIGNOFF PASS agg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS agg_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  base: release 1.1 rebuilt from cb82a4c, routed DEFs equal run R17's
  eco-second: release 1.2's patch fits twice within reach of the register map
  signoff: every step passed

Before it, release 1.3 was rebuilt on the same machine with ``make
signoff`` on a fresh clone of commit 97388c2. That run took 37 min 1 s,
gave SIGNOFF PASS at both levels with every figure of run R23 (setup
+76.1 ps and +218.7 ps, hold +7.0 ps and +4.4 ps), and its routed DEFs are
the reference of section 7.

2. Rules added
==============

The rules that the specification now states, and the checks that judge
them, are listed in the following table. Interface refers to the
Mapocho-AGG Interface Specification and Engine to the Mapocho-AGG Engine
Specification.

=====================================================  ==================  ================================================
Rule                                                   Stated in           Judged by
=====================================================  ==================  ================================================
``rsp_data`` is the BF16 rounding of R, in every       Interface 7.1       Slice bench, every cycle of every run
cycle, and changes only at t+6 or in a reset
``rsp_data`` after a reset of five edges or more       Interface 7.1       Slice bench, runs ``reset`` and ``reset_lengths``
Loads of the gated data registers, at requests and     Engine 4.4          Slice bench, model of S0 to R
at every edge of a reset
Macro read and write pins in every cycle               Engine 5            Macro model records, slice bench matches
``out_data`` changes only at an edge that sets         Interface 7.1       Engine bench, every cycle of every run
``out_valid``
``out_data`` in and after a core reset                 Interface 7.1       Engine bench, every core reset
``out_last`` and the ``out_`` sideband at t+11 of      Interface 7.1       Engine bench, every cycle of every run
every flit, 0 after a core reset
``in_ready`` rises at the 18th edge after the release  Interface 7.1       Engine bench, every core reset
``ring_out_data`` changes only at an edge that sets    Interface 7.1       Engine bench, ring master, every ring cycle
``ring_out_valid``, free in a ring reset
``scan_out`` free while ``scan_en`` is low             Interface 7.1       Not judged (free)
=====================================================  ==================  ================================================

The stimulus changed with the rules: the request and flit fields are random
in every cycle without a request or transfer, ``in_data`` is random in
every cycle of a core reset, and the slice has a new run
(``+test=reset_lengths``) with resets of every length from 1 to 8 edges and
of 9 to 24, at rest, in mid-traffic and right behind another reset. The
engine's ``ring_reset`` run adds a ring reset at rest and both resets
together, at rest and in mid-traffic.

3. The change to the benches
============================

Every check, run and assertion of release 1.3's benches stays. ``git diff
--stat 97388c2 ea06a37 -- tb designs`` adds 942 lines, and
with white space ignored (``git diff -w``) it removes none. The eight lines
that it removes without ``-w`` are the port list of the engine bench's
driver, realigned around its new ports with the same connections. The slice
design file gains the run ``+test=reset_lengths``.

4. Mutants
==========

The draws of record of sign-off are listed in the following table, before
(the rebuild of release 1.3 in section 1) and after (this run).

===========  ===============  ===============  ===============  ===============
Draw         Slice, 1.3       Slice, 1.4       Engine, 1.3      Engine, 1.4
===========  ===============  ===============  ===============  ===============
All          30 of 30         30 of 30         29 of 30         30 of 30
Control      16 of 20         20 of 20         20 of 20         20 of 20
===========  ===============  ===============  ===============  ===============

The former survivors, the tests that catch them now and the run that
sign-off names first are listed in the following table.

======  ======  ================================================  =================================================  ==================
Level   Number  Change                                            Caught by                                          Run
======  ======  ================================================  =================================================  ==================
Slice   90      Reset inverted in the enable of R's gate          ``rsp_data`` in the first cycle after a reset       ``reset_lengths``
Slice   95      S2's gate open at every edge                      R after a reset of three edges                      ``reset_lengths``
Slice   99      Every gate open outside reset                     ``rsp_data`` held while no request passes           ``vectors``
Slice   104     S4's gate open at every edge                      R after a one-edge reset behind an earlier reset    ``reset_lengths``
Engine  10      Reset inverted in the enable of the T2 data gate  ``out_data`` in and after a core reset              ``mask_change``
======  ======  ================================================  =================================================  ==================

5. Probe draw
=============

One more draw of each level, with ``--seed 5``, ran outside the sign-off of
record (``signoff run ... --only mutants --seed 5``). Its first pass, on the
benches before the arithmetic cases below, left three survivors at each
level. Each was answered as the following table lists.

======  ======  ============================================================  ============================================================
Level   Number  Change                                                        Answer
======  ======  ============================================================  ============================================================
Slice   1, 10   Subnormal limit constant of the adder's shift, exponents      Caught: ``corners`` cancels to a subnormal sum from every
                20 and 8                                                      exponent of the larger operand, 1 to 23, in every lane
Slice   12      Bit 3 of the augend's fraction stuck at 0 in its NaN test     Survives: the augend is -0.0 or an adder result, whose only
                (lane 2)                                                      NaN is 0x7FC00000, so no reachable augend has that fraction
Engine  19      Sticky threshold of bit 8 of the alignment moved from 10      Caught: ``arith`` adds 43 cases in which a bit kept as guard
                to 8                                                          or round bit must not set the sticky bit
Engine  6       ``limit[2]`` of the adder compares the exponent with 29, not  Survives: redundant, since a nonzero sum has its leading one
                25                                                            at bit 2 or above and a zero sum gives 0 with any shift
Engine  8       Test enable of ``u_slice_7``'s S4 gate stuck at 1             Survives at the engine: its reset lasts 17 edges or more, so
                                                                              S4's extra loads never reach R. The slice bench catches the
                                                                              same change (mutant 104 of its draw) with short resets
======  ======  ============================================================  ============================================================

On the final benches of commit ea06a37 the probe reads 29 of 30 and 20 of
20 at the slice, where mutant 99 of that draw (W's gate enable with the
reset inverted) was proved equivalent and replaced, and 28 of 30 and 20 of
20 at the engine, where three were proved equivalent and replaced: an
alignment limit and two of the slot-out-of-range counter, which never
counts with 32 slots and a 5-bit ``in_slot``.

6. Bench run times
==================

The simulated time of all runs of each bench, as sign-off reports it
(``rtl_simulation_s``), is listed in the following table. Both stay far
below the 40 s that sign-off allows for a level.

=======  ====================  ====================
Level    Release 1.3           Release 1.4
=======  ====================  ====================
Slice    0.45 s, 5 runs        1.37 s, 6 runs
Engine   2.77 s, 12 runs       3.04 s, 12 runs
=======  ====================  ====================

7. Bench gaps
=============

The same-edge increment of a read-and-clear at saturation is tested in the
engine's ``length`` run. A plain read of the length counter in mid-packet
at a fixed phase of the two clocks shows the core edge at which an access
is applied, and the read-and-clear of the saturated counter is sent at the
same phase, on the edge of a length drop. It must return 0xFFFF and leave
the counter at exactly 1 plus the later drops. A copy of the RTL whose clear
at saturation dropped the same-edge increment failed this test and passed
the range check that stood before.

The handshake phase of each reset is still inferred from its timing. The
phases are the levels of the crossing's internal request and acknowledge,
which reach no port: the acknowledge's rise, the request's fall and the
acknowledge's fall leave no trace on ``ring_in_``, ``ring_out_``, ``in_``
or ``out_``, and a ring reset suppresses the done answer. The bench may not
reach inside the design, so it judges each trial's outcome (done answer
received, write applied or not) against the phase that the reset's offset
from the take gives.

8. Layouts
==========

The routed DEFs of this run and of the rebuild of release 1.3 have these
SHA-256 sums::

  bfbfeeb8a567a39ceed591ca57396bc9bdc451528f0b0ed49b40b7fc9c3ba028  agg_slice 6_final.def, release 1.4
  bfbfeeb8a567a39ceed591ca57396bc9bdc451528f0b0ed49b40b7fc9c3ba028  agg_slice 6_final.def, release 1.3 rebuilt
  96974e58e1f61175b62798d0ee63e833dfbb092e2a5e7f3309a343fa20b1f6b9  agg_engine 6_final.def, release 1.4
  96974e58e1f61175b62798d0ee63e833dfbb092e2a5e7f3309a343fa20b1f6b9  agg_engine 6_final.def, release 1.3 rebuilt

The figures of both levels are those of run R23, apart from the engine's
TT power (455.1 to 455.3 mW), whose activity comes from the changed
workload run, with random ingress fields in idle cycles. The project's own
checks passed on these layouts as in run R23: the floorplan, scan and spare
targets, scan shift through every chain and the four-state reset check,
flat timing at SS and FF in both modes (slice pins spread by 2.9 ps at SS)
and the view check of both levels in both modes. The layout pictures in
``doc/images`` are those of release 1.3, since the layouts are unchanged.

9. Failed or unchecked
======================

- Three probe mutants survive, with the reasons of section 5.
- The handshake phase of a reset is inferred from timing (section 7).
- ``scan_out`` is left free while ``scan_en`` is low and is not judged
  there.
- Power and IR drop rest on the register file's typical-only view, so
  both are estimates.
