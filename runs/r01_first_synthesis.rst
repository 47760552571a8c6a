=====================================
R01 First synthesis and slot count
=====================================

1. Run
======

Both levels were synthesized once at the slow corner with ``NUM_SLOTS`` at
32, registers kept and instantiated clock gates kept. The slice was
synthesized alone with its eight macros. The engine was synthesized with the
slice as a hardened block seen through its placed timing view. The RTL is
that of commit ``a8a7f85``.

2. Result
=========

The counts are shown in the following table against the estimates of the
Mapocho-AGG Implementation Plan, section 9.

==============================  =========  ==========  ==========  =========
Level                           Estimate   Cells       Registers   Gates
==============================  =========  ==========  ==========  =========
``agg_slice``                   23,000     5,704       1,151       6
``agg_engine``, own logic       17,000     12,936      4,481       40
Whole engine, eight slices      201,000    58,568      13,689      88
==============================  =========  ==========  ==========  =========

The slice has 2,983 um2 of cell area, of which 2,201 um2 are its macros and
782 um2 are standard cells. The slice is about a quarter of the estimate.
Its logic is four FP32 adders of three stages, one BF16 rounding each, the
operand multiplexers and about 1,150 flops, and the estimate had counted
about four times that. The engine's own logic is 76% of its estimate.

3. Decision
===========

``NUM_SLOTS`` stays at 32. Each slice holds 2 copies by ``NUM_SLOTS`` slots by
8 flits of 128 bits, and eight macros of 128 rows hold exactly 512 rows, so
any count above 32 needs more than 64 macros. The count that comes nearest
the planned size while keeping 64 macros is therefore the largest one, 32.
The design was neither padded nor cut to approach the estimate. The slice
floorplan is sized from the real area at 53% utilization (run R02), and the
locked size settings of 46,000 and 34,000 cells remain upper bounds that
both levels meet.
