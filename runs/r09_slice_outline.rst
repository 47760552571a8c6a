========================================
R09 Slice outline from the placed design
========================================

1. Run
======

The slice was closed again alone on a new outline with ``make slice-views``
(8 threads, about 3 minutes from synthesis to views), followed by
``signoff run signoff/agg_slice.toml -j 6 --record``. The constraints are
the second budget set of run R07, unchanged. The layout is that of commit
d4f9cb7.

2. Cause
========

The slice of run R08 was 57.7% utilized when routed, against the target of
53%. Its core came from the flow's ``CORE_UTILIZATION`` of 53 applied to the
synthesized netlist. The scan flops, which are larger than the flops that
synthesis maps, are swapped in after the floorplan, and placement repair and
the hold buffers of the clock tree stage add cells after that, so the placed
design came out at 56.8% and the routed one at 57.7%. The floorplan check
then accepted anything from the floorplan setting up to 65%, so it could not
fail on this miss. The check now holds placed and routed utilization to 53%
plus or minus one point. On the layout of R08 it fails::

  FAIL  utilization      56.8% placed in a 119.4 x 47.5 um core (target 52% to 54%)
  FAIL  utilization      57.7% placed in a 119.4 x 47.5 um core (target 52% to 54%)

3. Fix
======

The outline is now set as a core and die area in ``flow/agg_slice/config.mk``,
derived from the placed design in section 7.1 of the Mapocho-AGG Engine
Specification. A first outline of 2,281 sites (123.174 um) by 184 rows put
the placed slice at 52.6% and the routed slice at 53.9%, one tenth of a
point inside the target. The core was widened by 13 sites to 2,294 sites
(123.876 x 49.68 um), which puts the two figures on either side of 53%.
The die is 127.98 x 54.0 um (6,911 um2), inside the locked window of 6,650
to 6,950 um2, and its height is 25 steps of the 2.16 um grid on which the
engine places the slices. The macros and pins were placed by the same
scripts as before, which find them by query. The macro pin channels grow
from 9.13 um to 10.25 um. The floorplan check on the new layout reads::

  PASS  utilization      52.3% placed in a 123.9 x 49.7 um core (target 52% to 54%)
  PASS  aspect           2.49 to 1 (target 2.25 to 2.75)
  PASS  utilization      53.4% placed in a 123.9 x 49.7 um core (target 52% to 54%)

4. Result
=========

The slice gave SIGNOFF PASS in both modes, with the die-area goal met::

  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       13 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS agg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures before and after are shown in the following table. Slack is
sign-off's, worst over both modes.

==========================  ==================  ==================
Figure                      R08 (0c59720)       R09 (d4f9cb7)
==========================  ==================  ==================
Die                         123.53 x 51.81 um   127.98 x 54.0 um
Die area                    6,400 um2           6,911 um2
Core                        119.4 x 47.5 um     123.9 x 49.7 um
Utilization, placed         56.8%               52.3%
Utilization, routed         57.7%               53.4%
Placed cells, routed        7,362               7,444
Hold buffers                --                  303
Setup slack, SS             +51.2 ps            +49.8 ps
Hold slack, FF              +8.6 ps             +12.4 ps
Clock skew                  19.9 ps             24.8 ps
Port skew                   6.3 ps              18.7 ps
Wire length                 70,084 um           68,867 um
Static IR drop              0.26%               0.30%
Power at TT (estimate)      56.1 mW             56.1 mW
==========================  ==================  ==================

Global routing ended with 7 gcell edges on M6 one track over, in the lower
half of the macro rows, where R08 had none. The detailed router cleared them
with no violation, and DRC passed. A trial with 10% of M6 held back in place
of 15% left one edge over, with the tightest area at 122% of what detailed
routing can fill, so the setting was kept and the overflow is listed as a
weakness. The slice is shown routed in the following picture.

.. image:: ../doc/images/agg_slice_routed.png
   :width: 100%
