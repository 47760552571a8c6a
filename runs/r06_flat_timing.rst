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
u_slice_0        +897.9     +80.6     +632.7     +78.9      +657.8      +89.8
u_slice_1        +872.3     +94.9     +728.0     +45.4      +646.6      +97.8
u_slice_2        +869.8     +85.8     +697.9     +53.5      +658.9      +87.2
u_slice_3        +792.1     +92.8     +701.7     +50.6      +593.4     +126.9
u_slice_4        +842.7    +106.1     +695.9     +58.5      +538.9     +119.4
u_slice_5        +840.9     +98.0     +736.9    +119.3      +322.2     +114.3
u_slice_6        +867.0     +81.2     +728.7    +112.6      +490.4     +102.4
u_slice_7        +889.2     +83.9     +724.5    +121.9      +531.4     +137.2
============  =========  ========  =========  ========  ==========  =========

============  =========  ========  =========  ========  ==========  =========
FF, func      req setup  req hold  rsp setup  rsp hold  scan setup  scan hold
============  =========  ========  =========  ========  ==========  =========
u_slice_0       +1068.2     +19.3     +920.9     +34.0      +945.3      +24.1
u_slice_1       +1061.2     +22.2     +968.5     +20.6      +946.5      +22.5
u_slice_2       +1066.9     +15.8     +942.3     +32.7      +928.2      +15.3
u_slice_3       +1025.9     +17.1     +944.1     +32.8      +861.3      +33.0
u_slice_4       +1055.1     +20.2     +940.1     +39.1      +833.6      +31.2
u_slice_5       +1051.5     +25.8     +976.5     +51.3      +726.7      +33.7
u_slice_6       +1061.1     +20.0     +970.9     +50.3      +787.8      +25.5
u_slice_7       +1065.0     +20.4     +970.7     +51.6      +796.5      +58.1
============  =========  ========  =========  ========  ==========  =========

The worst request hold is +15.8 ps at FF, into ``u_slice_2``, and the worst
hold of any boundary path +15.3 ps, on a scan input of the same instance.
The worst boundary setup is +322.2 ps at SS, on the scan entry of
``u_slice_5``, where the functional budget of ``scan_in`` outside the engine
is 100 ps. In shift mode every instance is positive as well. The worst over
the eight instances is shown in the following table, in ps.

=========  =========  ========  =========  ========  ==========  =========
Shift      req setup  req hold  rsp setup  rsp hold  scan setup  scan hold
=========  =========  ========  =========  ========  ==========  =========
SS           +9605.3     +80.6    +9382.7    +284.9     +5181.6      +87.1
FF           +9806.0     +15.8    +9670.9    +136.9     +5583.4      +15.3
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
Engine's own paths, setup        +172.5      +581.9      +474.9      +932.5
Engine's own paths, hold         +26.8       +30.1       +6.7        +9.9
Whole design, setup WNS          +40.1       +581.9      +422.7      +932.5
Whole design, hold WNS           +26.8       +30.1       +6.7        +9.9
Setup and hold TNS               0           0           0           0
===============================  ==========  ==========  ==========  ==========

The first run, on the layouts of the first budget set, passed as well. Its
worst request hold was +13.8 ps at FF, its worst boundary setup +128.5 ps at
SS (a scan output), the slice's inside setup +49.0 ps at SS, and the clock
spread between slices 3.4 ps.

3. Clock arrival
================

The slice clock pin is a hierarchical pin with no timing node, so its
arrival is read at the two clock buffers that the slice's ``core_clk`` port
drives. The late arrival of the rising edge is shown in the following table,
in ps, at those buffers and as the mean over each slice's 1,151 registers.

============  ==========  ============  ==========  ============
Instance      SS pin      SS registers  FF pin      FF registers
============  ==========  ============  ==========  ============
u_slice_0     280.2       456.5         163.7       256.0
u_slice_1     277.1       453.2         161.8       253.9
u_slice_2     280.3       456.6         163.8       256.0
u_slice_3     277.1       453.3         161.9       254.0
u_slice_4     280.5       456.9         164.3       256.6
u_slice_5     277.2       453.4         162.0       254.1
u_slice_6     279.7       456.0         163.6       255.9
u_slice_7     277.3       453.5         162.0       254.1
engine        --          441.6         --          234.7
============  ==========  ============  ==========  ============

Between the slices the arrivals spread by 3.5 ps at the pins and 3.7 ps in
the register means at SS, and by 2.5 and 2.7 ps at FF, in both modes,
against the limit of 15 ps. The even slices are reached about 3 ps after the
odd ones. Over all slice registers the late arrival ranges over 26.6 ps at
SS and 13.3 ps at FF, which is mostly the skew inside each slice. The
engine's registers stand 13 ps before the slices' mean at SS and 20 ps
before it at FF.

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
