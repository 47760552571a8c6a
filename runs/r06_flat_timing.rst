=====================================
R06 Flat timing of engine and slices
=====================================

1. Run
======

``make -j4 flat`` times the routed engine with its eight routed slices as
one flat design, each slice read from its own netlist and parasitics. The
engine's own constraints (``constraints/agg_engine_func.sdc`` and
``constraints/agg_engine_shift.sdc``) are read unchanged, with no setting for
any one instance, and clocks are propagated. Each corner and mode is timed
in a session of its own by ``scripts/flat_timing.tcl`` in the timer (sta),
so a session holds one corner's libraries and parasitics and one mode's
constraints. The four sessions take 1 min 38 s with ``-j4``
(about 1.6 GB each) and 5 min 41 s one after another.

The inputs are shown in the following table. The kit has one set of
extraction rules, so the SS and FF slice files hold the same wires, and the
engine's one SPEF serves both corners.

===============  ===================================================  ==========================
Input            File                                                 Corners
===============  ===================================================  ==========================
Slice netlist    ``build/views/agg_slice_routed/agg_slice.v``         both
Slice SPEF       ``build/views/agg_slice_routed/agg_slice_ss.spef``   SS, read once per instance
                 ``build/views/agg_slice_routed/agg_slice_ff.spef``   FF, read once per instance
Engine netlist   ``6_final.v`` of the routed engine                   both
Engine SPEF      ``6_final.spef`` of the routed engine                both
Cells            RVT and LVT NLDM views of the corner                 SS or FF
Macro            ``fakeregfile_128x64`` typical view, derated 10%     both
===============  ===================================================  ==========================

The slice's parasitics are read with ``read_spef -path u_slice_K`` for each
copy. The script stops before timing if a file is missing or empty, if a
cell other than a tap cell has no timing view, if a slice instance is not
linked to the slice netlist, if a SPEF names another design, or if any
driver with a load is left without parasitics. A boundary net then carries
both parts: ``u_slice_3/req_data[5]`` reads 1.069 fF of wire, the sum of
0.556 fF in the engine's SPEF and 0.513 fF in the slice's.

2. Boundary slack
=================

This record holds the run on the final layouts, with the slices closed to
their second budget set (run R07). The first run, with the first set, is
summed up at the end of this section.

A request path runs from an engine register through the slice's ``req_``
ports to a slice register, and a response path from a slice register
through its ``rsp_`` ports to an engine register. The remaining ports
(``core_rst_n``, ``scan_in``, ``scan_out``) are listed apart. The worst
slack of each instance in functional mode is shown in the following tables,
in ps.

============  =========  ========  =========  ========  ==========  =========
SS, func      req setup  req hold  rsp setup  rsp hold  scan setup  scan hold
============  =========  ========  =========  ========  ==========  =========
u_slice_0        +905.6     +68.8     +626.6     +65.7      +621.2      +89.7
u_slice_1        +848.6    +106.3     +705.3     +62.8      +623.9     +120.3
u_slice_2        +871.7     +78.4     +705.8     +46.2      +632.6     +112.9
u_slice_3        +817.7     +82.2     +708.6     +43.0      +561.4     +124.2
u_slice_4        +862.7     +89.4     +727.2     +65.3      +517.7     +125.2
u_slice_5        +885.7     +76.0     +699.4     +47.1      +338.9     +124.8
u_slice_6        +873.1     +76.0     +693.9     +59.5      +510.6     +117.8
u_slice_7        +866.3     +93.1     +689.6     +53.1      +521.6     +130.5
============  =========  ========  =========  ========  ==========  =========

============  =========  ========  =========  ========  ==========  =========
FF, func      req setup  req hold  rsp setup  rsp hold  scan setup  scan hold
============  =========  ========  =========  ========  ==========  =========
u_slice_0       +1070.2     +17.8     +919.0     +25.3      +924.8      +23.9
u_slice_1       +1053.8     +35.5     +957.5     +24.0      +929.0      +39.1
u_slice_2       +1062.9     +18.9     +951.1     +23.6      +896.9      +35.2
u_slice_3       +1030.7     +14.4     +953.0     +21.6      +845.4      +58.4
u_slice_4       +1059.9     +16.3     +966.1     +32.6      +818.9      +33.3
u_slice_5       +1060.8     +14.8     +951.8     +20.4      +731.3      +41.7
u_slice_6       +1057.5     +17.6     +948.7     +27.1      +794.4      +36.1
u_slice_7       +1049.4     +26.1     +948.4     +20.0      +787.1      +54.8
============  =========  ========  =========  ========  ==========  =========

The worst request hold is +14.4 ps at FF, into ``u_slice_3``, and the worst
hold of any boundary path is the same. The worst boundary setup is +338.9 ps
at SS, on the scan entry of ``u_slice_5``, where the functional budget of
``scan_in`` outside the engine is 100 ps. In shift mode every instance is
positive as well. The worst over the eight instances is shown in the
following table, in ps.

=========  =========  ========  =========  ========  ==========  =========
Shift      req setup  req hold  rsp setup  rsp hold  scan setup  scan hold
=========  =========  ========  =========  ========  ==========  =========
SS           +9616.3     +68.8    +9376.6    +299.8     +5192.1      +88.8
FF           +9799.4     +17.6    +9669.0    +147.0     +5585.5      +22.9
=========  =========  ========  =========  ========  ==========  =========

The other figures are shown in the following table, in ps. Inside a slice
the worst paths are the same in every copy to 0.1 ps. Alone, the slice read
+51.2 ps of setup at SS and +8.6 ps of hold at FF (run R07), so flat timing
takes 11.1 ps of its setup, and its hold reads 0.4 ps better.

===============================  ==========  ==========  ==========  ==========
Figure                           SS func     SS shift    FF func     FF shift
===============================  ==========  ==========  ==========  ==========
Inside a slice, setup            +40.1       +9391.6     +594.0      +9675.3
Inside a slice, hold             +28.8       +50.7       +9.0        +15.9
Engine's own paths, setup        +99.5       +575.6      +411.6      +928.2
Engine's own paths, hold         +33.3       +39.5       +7.6        +11.6
Whole design, setup WNS          +40.1       +575.6      +393.0      +928.2
Whole design, hold WNS           +28.8       +39.5       +7.6        +11.6
Setup and hold TNS               0           0           0           0
===============================  ==========  ==========  ==========  ==========

The first run, on the layouts of the first budget set, passed as well. Its
worst request hold was +13.8 ps at FF, its worst boundary setup +128.5 ps at
SS (a scan output), the slice's inside setup +49.0 ps at SS, and the clock
spread between slices 3.4 ps. A run on the layout before the last change
of the M7 straps (run R05) differed from the figures above by a few ps.

3. Clock arrival
================

The slice clock pin is a hierarchical pin with no timing node, so its
arrival is read at the two clock buffers that the slice's ``core_clk`` port
drives. The late arrival of the rising edge is shown in the following table,
in ps, at those buffers and as the mean over each slice's 1,151 registers.

============  ==========  ============  ==========  ============
Instance      SS pin      SS registers  FF pin      FF registers
============  ==========  ============  ==========  ============
u_slice_0     281.3       457.6         164.4       256.7
u_slice_1     278.7       454.9         162.9       255.0
u_slice_2     281.2       457.5         164.4       256.6
u_slice_3     278.8       454.9         162.9       255.0
u_slice_4     282.0       458.3         165.1       257.4
u_slice_5     278.2       454.4         162.3       254.4
u_slice_6     281.8       458.1         164.9       257.2
u_slice_7     278.4       454.6         162.4       254.5
engine        --          451.2         --          242.2
============  ==========  ============  ==========  ============

Between the slices the arrivals spread by 3.7 ps at the pins and 3.9 ps in
the register means at SS, and by 2.8 and 3.0 ps at FF, in both modes,
against the limit of 15 ps. The even slices are reached about 3 ps after the
odd ones. Over all slice registers the late arrival ranges over 26.8 ps at
SS and 13.5 ps at FF, which is mostly the skew inside each slice. The
engine's registers stand 5 ps before the slices' mean at SS and 14 ps before
it at FF.

4. Failing runs
===============

The script was run on three bad inputs, each under ``build/flat/bad/``, and
each stopped the make target::

  Error: flat_timing.tcl, 116 flat_timing: .../6_final.spef holds the parasitics
         of 'agg_engine', not of agg_slice
  Error: flat_timing.tcl, 23 flat_timing: build/flat/bad/agg_engine_missing.v is
         missing or empty
  Error: flat_timing.tcl, 137 flat_timing: 32096 loaded drivers have no parasitics,
         first u_slice_0/_06290_/Y

The last used a slice SPEF cut after half of its nets. Before the engine was
routed, the script was developed on the placed engine (``3_place.v``) with
parasitics estimated from placement and the platform's layer values. That
engine has no clock tree, so the slices' clock pins were reached up to
1,246 ps apart, and the run failed on negative boundary slack in all four
sessions (``boundary SS func: FAIL ... u_slice_0 req hold -1339.7 ps``).
Those figures describe no real layout and are not used above.

5. Not checked
==============

In shift mode the timer passes no rising edge through a clock gate whose
test enable is held at 1, so 944 of the 1,151 registers of each slice and
2,560 of the engine's 4,395 get no clock. Of the registers next to the
slice ports, 1,080 are untimed in that mode, mostly the 64 request data
registers of each slice's dispatch and the 64 collector data registers. The
functional runs time the same registers on the same clock tree, SI pins
included, and shift setup has 10 ns, so only shift hold at those registers
rests on the functional figures. The make target fails on negative or
missing boundary slack, but not on the clock spread, which is only
reported. The TT corner, crosstalk and the engine's sign-off were not run.
Every path into or out of a macro rests on its typical-only view, so the
figures inside the slices are estimates. The script was run in sta only,
not in openroad.
