========================================
R27 Release 2.0, the 900 MHz grade
========================================

1. Run
======

``make signoff`` ran on a fresh clone of commit 28811ca, with ``build/``
empty and the locked limits of the 900 MHz grade beside the clone, on 8
threads of a 15-core machine. It took 44 min 59 s (2,699 s) and ended::

  SIGNOFF PASS agg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL agg_engine (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults
  signoff: failed in signoff-engine

Under ``--release`` nothing may stay open, so the engine's bench items of
run R26, which ``tb/pending`` lists, fail there. Every other step passed:
the floorplan, scan and spare checks of both routed levels, the room for a
second register map change, scan shift and the four-state reset check,
flat timing, and the view check. Both routed DEFs equal those of run R26's
layouts in the main checkout byte for byte (SHA-256 of the slice's
``e7753d1905ec38f4``..., of the engine's ``a4eae82e61bb4b17``...), and the
record check reproduced every figure of run R26.

2. Project checks
=================

The project's own figures on the release layouts are listed in the
following table, beside release 1.4's (runs R23 and R24).

====================================  ==================================  ==================================
Figure                                Release 2.0, 1.111 ns               Release 1.4, 1.25 ns
====================================  ==================================  ==================================
Worst boundary slack, flat            setup +153.8 ps, hold +8.5 ps       setup +256.0 ps, hold +10.1 ps
Whole design, flat, SS func           setup +35.7 ps                      --
Clock spread between slices (SS)      3.8 ps pins, 4.0 ps register means  2.9 ps pins, 3.2 ps register means
Engine hold cells                     1,699, of which 732 ingress         1,899, of which 895 ingress
Slice hold cells                      157                                 154
Hold cells on 100 worst setup paths   38 paths                            0 paths
T0 ``in_data`` arrival at FF          -28.7 to -1.9 ps from the mean      latest +13.2 ps at SS
Largest hold optimism below 15 ps     slice 8.1 ps, engine 9.3 ps         --
Spares, slice                         14 groups, 1.73%, 23.3 um           1.8%, 19.2 um
Spares, engine                        47 groups, 1.87%, 22.8 um           1.90%, 23.1 um
Second register map change            twice, longest wires 17.0, 22.3 um  twice, 21.5 and 24.3 um
====================================  ==================================  ==================================

The check of the worst setup paths fails. Its listing, worst first, begins::

  worst_setup_paths:     35.8 ps u_ingress.g_slice[0].u_gate.u_icg/ENA              hold7186 hold7187
  worst_setup_paths:     46.9 ps u_ingress.g_slice[7].u_gate.u_icg/ENA              hold7186 hold7187
  worst_setup_paths:     50.9 ps u_ingress.flit_rank[2]$_DFFE_PP_/D                 hold7186 hold7187 hold7184 hold9994
  worst_setup_paths: 100 paths of core_clk from 35.8 to 277.1 ps, 38 through hold cells
  worst_setup_paths: FAIL, 38 of the worst paths pass hold cells

At 1.111 ns the ingress paths, which keep their 500 ps input delay, moved
into the 100 worst. The engine's worst setup path is one of them.
``in_valid`` passes the two hold cells ``hold7186`` and ``hold7187``
(HB3xp67 and BUFx2, 116.2 ps at SS), which every path from ``in_valid``
shares, on its way to the enable of slice 0's ingress clock gate, and keeps
+35.8 ps. The 38 paths end at the ingress clock gates and the T0 sideband,
valid and count registers, and two at T0 ``in_data`` registers (+275.1 ps
and worse). Their hold cells hold the 0 ns minimum input delay at FF. The
target of none is missed and stays listed.

This paragraph was corrected after the release, in run R28. It first quoted
the last lines of the make target's output, which began at the path of
+235.1 ps, and read that path as the worst through hold cells.

The hold correlation (``make hold-correlation``) shows the engine's shift
mode 9.3 ps more optimistic in the flow than in sign-off below 15 ps, over
the flow's 9 ps margin. That is the gap that the hold ECO of run R26 closes
on the extracted layout.

3. Failed or unchecked
======================

The engine is not signed off: its mutants and coverage at 1.111 ns are
not measured, and its bench fails one check of the ``length`` run (run R26).
The bench of four engines in series fails its own start check at 1.111 ns
at each of its three ring phases (537, 874 and 1,126 ps)::

  MISS at 32.000 ns: start: bench error: ring phase 537 ps puts ring edge 600 on a core edge

It refuses a phase that puts one of its first 1,111 ring edges on a core
edge. The ring period of 4,000 ps and the core period of 1,111 ps share no
factor, so every phase does, where at 1,250 ps most phases pass. The bench
is locked, so it stays a listed miss, run by ``make sim-ring-four`` and
taken out of ``make test``. The bench of two engines passes at 1.111 ns.
``make setup-classes SETUP_VIEW=signoff`` crashed the timer with a
segmentation fault on the slice's sign-off layout, so the path classes of
the routed levels were not tabled. The slice's port budgets were kept
without a revision, since every flat boundary slack is positive.
