=====================================================
R31 48-slot derivative: first synthesis and floorplan
=====================================================

1. First synthesis
==================

The derivative was synthesized from the shared RTL with ``AGG_NUM_SLOTS``
at 48 (``make SLOTS=48 slice-synth engine-synth``). The counts are listed
in the following table against the estimates of specification section 13
and the product's release 2.1.

==================================  ==============  =============  =============
Level                               Product (R30)   Estimate       Derivative
==================================  ==============  =============  =============
Slice cells                         5,732           about 6,300    5,867
Slice area with macros, um2         2,987           --             4,104
Engine cells, own logic             13,237          about 16,000   15,753
Engine slot state flops             1,088           1,632          1,632
==================================  ==============  =============  =============

The slice gains 135 cells for the six-bank decode and the 6 to 1
multiplexer, and its standard cell area is unchanged at about 733 um2. The
engine gains 2,516 cells, most of them the 544 slot state flops and the
48 to 1 read at T1. Both counts lie below the locked settings of 13,000
and 32,000.

The product's synthesized netlists of the same RTL are byte for byte those
of release 2.1 (sha256 ``f929bff7``... for the slice and ``e11e70dd``...
for the engine), so the switch on ``NUM_SLOTS`` leaves the product as it
was.

2. Pin channels
===============

Each macro has 210 signal pins on M4, so a face-to-face pair brings 420 pins
into its channel, of which 128 are write masks tied high. At 53%
utilization the plan gave a core of about 171.7 um and channels of 7.9 um.
The vertical tracks across a channel are listed in the following table,
from the kit's pitches of 0.048 um on M5 and 0.036 um on M3, with the M5
straps taking 10 of every 45 M5 tracks.

=================  ==========  ==========  ===========  ============
Channel            M5 tracks   M5 free     M3 tracks    Signal pins
=================  ==========  ==========  ===========  ============
7.63 um, chosen    158         123         211          292
7.90 um, plan      164         127         219          292
10.25 um, product  213         165         284          292
=================  ==========  ==========  ===========  ============

3. First global route
=====================

The slice was taken through placement, clock tree and global routing at
the plan's width (core 171.72 um, channels 7.90 um, commit of this record's
scripts with that outline). The global route is compared with the product's
in the following table.

=============================  ==============  ==============  ==============
Figure                         Product         171.72 um core  170.10 um core
=============================  ==============  ==============  ==============
Overflowing gcell edges        2               15              5
Vertical edges over capacity   0               0               0
Tightest area                  108%            112%            109%
Die above 100%                 3.5%            3.6%            3.7%
M3, M5 usage                   15.4%, 9.6%     15.2%, 10.6%    15.0%, 10.9%
M4, M6 usage                   28.7%, 32.3%    31.5%, 38.7%    32.3%, 38.9%
Detailed route violations      0               0               0
=============================  ==============  ==============  ==============

No vertical gcell edge is over capacity, so the pin channels route at
53%. Every gcell of the congestion report at 171.72 um is horizontal. Twelve
of its 24 lie under the macro row, between y = 11.4 and 17.1 um, where the
lane buses run east and west across the wider slice. The other twelve lie
at the pin edges of pairs 1, 2 and 4, where a gcell over a macro has 7
horizontal tracks, all on M6. Detailed routing cleared all of them with no
violation at either width.

The slice therefore stays at 53% and the wider fallback of about 49% is not
taken. At 171.72 um the placed design filled 52.0% of the core and the
routed one 52.4%, below the floorplan check's 52 to 54% at placement,
because the cells took 1,063 um2 against the plan's 1,150 um2. The core
was narrowed to 3,150 sites, 170.10 um, for 53% of the routed design's
4,470 um2: 52.4% placed and 52.8% routed. The channels are then 7.63 um,
the die 174.204 by 54.0 um (9,407 um2, inside the locked 9,000 to
10,400 um2) and the aspect 3.42 to 1 at the core.

4. Placed timing
================

Placed timing at SS with scan flops, clock gates, OCV and the 40 ps
uncertainty, with ideal clocks, is listed in the following table in ps.

====================  ================================  =============
Level                 Worst setup endpoint              Slack
====================  ================================  =============
``agg_slice48``       adder lane 2, align stage         +43.4
``agg_slice48``       operand register from the 6 to 1  +78.2
                      read
``agg_engine48``      scan_in[7] to ``u_slice_7``       +98.1
``agg_engine48``      T1 read of the slot state         +135.6
====================  ================================  =============

Both long paths of the derivative meet at placement with margin, so no
RTL timing fix was made and the registered-read fallback of specification
section 13.4 is not taken. The latencies stay at 6 and 11 cycles.

A first engine placement on the 171.72 um slice, with the ring and scan pins
spread over the wider die, read -36.0 ps on ``scan_in[6]`` to ``u_slice_6``
in the functional mode. The ring and scan pins were then held to the
product's width (``ENGINE_PIN_SPAN``), as the specification requires, and
the path met.

5. Result
=========

The routed slice reads +29.2 ps setup and +4.1 ps hold in the flow, with no
router violation. The routed engine reads +142.8 ps and +5.7 ps, 7 gcell
edges over at global routing and no router violation, on a die of 210.6 by
533.52 um. Sign-off of both levels is recorded in run R32.
