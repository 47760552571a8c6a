=================================================
R15 Global route overflow and the last violations
=================================================

1. Run
======

The overflow was read from the congestion reports of runs R09 and R10 and
of the trial layouts of run R14, each at global route, and the fixes were
judged there before detailed routing. The final layouts are those of run
R14, commit 0471e05.

2. Cause
========

At the slice all seven edges of run R09 were horizontal M6 edges one track
over, at the pin faces of the macros (x of 22, 42, 53, 73 and 85 um, y of 21
to 30 um), where M6 is the only horizontal layer above the macros' M4
obstruction. The report names the nets that leave the pin channels over the
macros, for example::

  violation type: Horizontal congestion
    srcs: net:_01201_ net:_01455_ net:_01456_ net:_01457_ net:_01458_ net:_01459_ net:_01470_ net:net278
    comment: capacity:7 usage:8 congestion:1
    bbox = (41.6100, 25.0800) - (42.1800, 25.6500) on Layer -

The cells in the lower half of each pin channel, where the lane buses turn
in, filled 54% to 66% of the rows there, while the upper halves held 17% to
40%. The placer's target density of 0.66 allowed that, so the nets of the
crowded lower channel all left it at one height. A trial of less M6 reserve
in run R09 had not removed the overflow.

3. Fix
======

The slice is placed at a target density of 0.60, which spreads the channel
mouths. With the spares in, global routing then gave 0 edges over on one
trial and 1 on the final layout, against 7. The spare groups of the banks
stand in the upper half of each channel, because groups at the lower end
raised the detailed route violations at the macro pins to 122.

The violations that detailed routing still leaves are at single macro pins
that lie 24 nm from the end of an M4 supply rail inside the macro, whose
via pad reaches the rail. A new stage after detailed routing destroys the
wires of the nets named in each violation and of the macro's pins within
1 um, and routes them again on their guides, then within 4 um if a
violation is left. On the final slice the first round cleared the three
violations::

  [WARNING DRT-9910] 3 violations are left after 10 rounds; this layout does not close.
  [INFO FLW-0940] Reroute round 1 within 1.0 um: 15 nets, first _01498_
  [INFO DRT-0199]   Number of violations = 0.

4. Results
==========

The overflow of each level before and after is listed in the following
table.

======  ===================  ===================  ====================
Level   R09, R10             R14                  Detailed route
======  ===================  ===================  ====================
Slice   7 edges on M6        1 edge on M6         0 violations
Engine  12 edges, M2 to M5   4 edges, M3 and M4   0 violations
======  ===================  ===================  ====================

5. Open
=======

One M6 edge stays over at the slice, at (22.2, 28.5) um on the pin face of
``g_macro[1]``, with seven nets on six tracks. At the engine four edges
stay over, at three places at the mouth of the channel between ``u_slice_3`` and
``u_slice_4`` beside the west pins of ``u_slice_4`` (23 to 29 um, 262 to
272 um), where the slot state spreads from the west strip into the
channel. Detailed routing clears all of them, and DRC passes. No fix was
tried at the engine, because its overflow fell by itself from 12 edges to 4
and the rebuilt engine needs a full sign-off.

.. image:: ../doc/images/agg_slice_routed.png
   :width: 100%

.. image:: ../doc/images/agg_engine_routed.png
   :width: 60%
