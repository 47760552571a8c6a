===================================
R11 Standalone hand-off constraints
===================================

1. Run
======

``make views`` wrote the hand-off views of both levels of runs R09 and R10,
and ``make views-check`` timed them outside the checkout. The files are
those of commit 85bbb2d. The check copies each level's views into a fresh
folder under ``/tmp`` and, in one OpenROAD session a mode with only the
kit's files, reads the LEF, the Liberty of each corner, the netlist, the
SPEF of each corner and the mode's SDC, and times them.

2. Cause
========

The SDC handed over until now was the project's own constraint files. They
source a file of the sign-off installation for ``at_mean_arrival`` and refer
to ``constraints/`` by path, so an integrator could not read them alone.
``make views`` now writes each mode's constraints as signed off, with the
port driver, as one SDC in a session of its own, and every port delay is
resolved against a reference register::

  set_input_delay 350.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {g_lane[3].u_normalize.sum[18]$_DFF_P_/CLK}] [get_ports {req_data[0]}]

The first version was written by the layout tool's timer. In shift mode
that timer passes the clock through the clock gates whose test enable is
held at 1, and it took a gated register as the reference pin. OpenROAD sees
no rising clock edge at that pin, so every port delay of the mode was lost
when the file was read there. Timed from the slice's views in OpenSTA at SS,
the project's constraints left 2,272 endpoints unconstrained and that file
2,352, with no ``scan_in`` path timed. OpenROAD now writes the SDC, and it
picks an ungated register. On the layouts of R08, the standalone files timed
within 0.4 ps of the project's constraints at SS, with the same counts of
unconstrained endpoints, in all four cases of level and mode.

3. Result
=========

Both levels pass in both modes. The lines of the slice in functional mode
and the results were::

  views: agg_slice func  lef      agg_slice, 127.98 x 54.00 um, 152 signal pins
  views: agg_slice func  liberty  ff: agg_slice_ff/agg_slice, 152 pins as in the LEF
  views: agg_slice func  netlist  agg_slice linked, 7452 instances, 152 ports as in the LEF
  views: agg_slice func  ports    300 port delays, 1 reference pins clocked
  views: agg_slice func  setup    check_setup: 0 unconstrained endpoints
  views: agg_slice func  timing   3025 endpoints, worst setup slack 40.2 ps at SS, worst hold slack 12.4 ps at FF
  views: agg_slice func  result   PASS
  views: agg_slice shift result   PASS
  views: agg_engine func  timing   10214 endpoints, worst setup slack 132.4 ps at SS, worst hold slack 9.2 ps at FF
  views: agg_engine func  result   PASS
  views: agg_engine shift timing   10214 endpoints, worst setup slack 531.0 ps at SS, worst hold slack 10.4 ps at FF
  views: agg_engine shift result   PASS

The check failed, as it must, on four bad copies of the slice's views: one
without the fast SPEF, one whose SDC names a port that does not exist, one
holding the project's own SDC, and one holding the SDC written by the layout
tool's timer::

  views: agg_slice FAIL build/views_bad/missing/agg_slice_ff.spef is missing
  views: agg_slice func FAIL read_sdc: [WARNING STA-0366] port 'in_valid' not found.
  views: agg_slice func FAIL agg_slice_func.sdc does not stand alone: source constraints/agg_slice_common.sdc
  views: agg_slice shift FAIL reference pin s2_operand[34]$_SDFF_PP0_/CLK sees no rising edge of core_clk at ss

4. Not checked
==============

The slack of these sessions is OpenROAD's, with the SDC's reference
registers picked with both corners loaded, and is not sign-off's. In shift
mode the open timer passes no clock edge through the clock gates whose test
enable is held at 1, so 2,272 endpoints of the slice and 5,120 of the engine
are reported unconstrained, as with the project's own constraints. The
reset inputs of the engine are bounded by ``set_max_delay`` alone, and the
timer reports that they have no input delay. No commercial timer read the
views.
