=====================================
R07 Slice port budgets, second set
=====================================

1. Run
======

Flat timing of the routed engine with the slices closed to the first budget
set (``make flat``, run R06) was read for the arrival of every ``req_`` and
``rsp_`` path at the slice boundary. For each path through a slice port, the
arrival at the last point on the driving side of the boundary was taken from
the timer and referred to the mean register clock arrival of
``at_mean_arrival``, late at SS for setup and early at FF for hold. For the
``rsp_`` paths, the part outside the slice was taken as what the boundary
arrival may be before the capture register misses. The reading first ran
by hand in sta with the flat script's set-up. It is now written as a script
(``make port-arrivals``, ``scripts/flat_reports.py`` over the tables of
``scripts/flat_timing.tcl``), which writes every slice port of every
instance beside its first and second budget. Its table on the layouts of
commit 0c59720, the layouts of run R06, is kept as
``runs/r07_port_arrivals.txt``. Those layouts were read from a copy kept in
``build/snap_r08`` before the slice was rebuilt, which is the path that the
table's header names.

2. Measured
===========

The measured figures are shown in the following table, in ns from the mean
register clock arrival, over all eight instances.

=========================  ==========  ==========  =====================
Figure                     SS          FF          First budget
=========================  ==========  ==========  =====================
``req_`` latest arrival    0.260       0.106       0.50 max
``req_`` earliest arrival  0.102       0.043       0.05 min
``rsp_`` outside, max      0.419       0.239       0.50 max
``rsp_`` outside, min      -0.210      -0.100      0.00 min
=========================  ==========  ==========  =====================

The script reads the same layouts as the hand reading, and gives the latest
``req_`` arrival as 0.246 ns at SS and the earliest as 0.041 ns at FF, against
0.260 and 0.043 ns by hand. The ``rsp_`` outside part is 0.385 ns at most at
SS and -0.036 ns at least at FF.

The engine launches ``req_`` as early as 43 ps after the mean arrival at FF,
7 ps earlier than the first minimum, while the slice had been closed for hold
against 50 ps. Flat hold at the request ports was still +13.8 ps, from the
slice's own hold margin. The latest ``req_`` arrival leaves 240 ps of the
first maximum unused.

3. Change
=========

The second set is listed in the following table. It is written into
``constraints/agg_slice_common.sdc`` and the port table of
``signoff/agg_slice.toml``, and stated in section 10.5 of the Mapocho-AGG
Engine Specification.

========  ============  ==============  ==============  =====================
Ports     Constraint    Max             Min             Reason
========  ============  ==============  ==============  =====================
``req_``  Input delay   0.50 to 0.35    0.05 to 0.03    Minimum below the
                                                        measured 0.043 ns;
                                                        maximum 90 ps above
                                                        the measured 0.26 ns
``rsp_``  Output delay  0.50            0.00            Unchanged
========  ============  ==============  ==============  =====================

``core_rst_n`` and the scan ports keep the first set.

The ``rsp_`` minimum of 0.00 ns was kept in the belief that the measured
outside minimum lay inside it. It does not. A minimum output delay below
zero asks for more hold at the port, so the outside minimum of -0.10 ns by
hand, and -0.036 ns by the script, is stricter than the budget by 36 to
100 ps. The slice was therefore closed for hold at ``rsp_`` against a looser
bound than the engine puts on it, and the boundary holds only because the
slice's own clock to output delay covers it. Flat timing shows the ``rsp_``
hold slack of every instance at +20 ps or more (run R06), so the single
revision stands and the gap is listed as a weakness. The script's table also
flags the ``core_rst_n`` minimum (0.039 ns against 0.05 ns), the functional
``scan_in`` bounds and the shift ``scan_in`` maximum (up to 4.53 ns against
4.0 ns). None of these boundaries fails in flat timing.

4. Result
=========

The slice was rebuilt from synthesis with the second set and signed off
again. The figures before and after are shown in the following table.

=============================  ===============  ==================
Figure                         First set (R04)  Second set
=============================  ===============  ==================
Verdict                        SIGNOFF PASS     SIGNOFF PASS
Worst setup slack, SS          +54.2 ps         +51.2 ps
Worst hold slack, FF           +10.3 ps         +8.6 ps
Placed cells                   7,447            7,362
Cell area                      999.4 um2        990.9 um2
Power at TT (estimate)         56.1 mW          56.1 mW
Static IR drop                 0.30%            0.26%
=============================  ===============  ==================

Flat timing with the second set is in run R06.

5. Not checked
==============

The ``rsp_`` budgets and the reset and scan ports were not revised, so the
flagged rows of the table above stand, with positive flat slack at every
flagged boundary.
