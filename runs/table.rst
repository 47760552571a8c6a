==========
Runs table
==========

Each run that decided something is listed in the following table, with the
commit whose files made it. Slack is in ps at SS for setup and at FF for
hold. Area is the cell area that the run reports, macros and slices included.
Overflow is the global router's, in gcell edges over capacity. Run R05 ran
on the scripts of commit cf14317 with the first chain order and one M7
strap, as its record states, and run R21 on release 1.2's flow with the
revision ties and spare groups of release 1.3 applied. The first R22 row
ran on release 1.2's netlist. Overflow counts gcell edges over the share of
tracks that the flow gives global routing, all with free tracks. Trials t2
to t4 of run R29 ran on states of the scripts between its two commits, and
their figures are in its record. Runs R31 and R32 ran on the derivative's
scripts as they stood before the commit named, which holds them. Trial t1 of
run R34 ran with a lead of 25 ps and the buffer named like its net, as its
record states.

===  =======  ================  ===================  ======  ===  =====  ========  ===  ========
Run  Commit   Level             Stage                WNS     TNS  Hold   Overflow  DRC  Area um2
===  =======  ================  ===================  ======  ===  =====  ========  ===  ========
R01  a8a7f85  both              synthesis            --      --   --     --        --   2,983
R02  a8d73df  ``agg_slice``     detailed placement   +70.6   0    -1.1   --        --   3,222
R03  1484b3e  ``agg_engine``    detailed placement   +178.2  0    +6.2   --        --   54,098
R04  47ffc60  ``agg_slice``     GDS, signed off      +54.2   0    +10.3  0         0    3,283
R05  cf14317  ``agg_engine``    GDS, first sign-off  +93.0   0    +9.0   --        0    54,235
R06  0c59720  both              flat timing, routed  +40.1   0    +7.6   --        --   --
R07  40ea897  ``agg_slice``     GDS, second budget   +51.2   0    +8.6   0         0    3,238
R08  0c59720  ``agg_slice``     GDS, signed off      +51.2   0    +8.6   0         0    3,238
R08  0c59720  ``agg_engine``    GDS, signed off      +100.0  0    +7.3   0         0    54,225
R09  d4f9cb7  ``agg_slice``     GDS, signed off      +49.8   0    +12.4  7         0    3,249
R10  85bbb2d  ``agg_engine``    GDS, signed off      +135.1  0    +8.9   12        0    58,491
R11  85bbb2d  both              hand-off views       --      --   --     --        --   --
R12  85bbb2d  both              flat timing, routed  +43.2   0    +9.2   --        --   --
R13  12ca0c6  ``agg_slice``     release, signed off  +49.8   0    +12.4  7         0    3,249
R13  12ca0c6  ``agg_engine``    release, signed off  +135.1  0    +8.9   12        0    58,491
R14  0471e05  ``agg_slice``     GDS, spares          +44.9   0    +7.3   1         0    3,300
R14  0471e05  ``agg_engine``    GDS, spares          +37.1   0    +8.7   4         0    58,677
R15  0471e05  both              overflow, reroute    --      --   --     1, 4      0    --
R16  0471e05  both              flat timing, shift   +22.3   0    +7.5   --        --   --
R17  cb82a4c  ``agg_slice``     release, signed off  +44.9   0    +7.3   1         0    3,300
R17  cb82a4c  ``agg_engine``    release, signed off  +37.1   0    +8.7   4         0    58,677
R18  cb82a4c  ``agg_engine``    hold reading at FF   --      --   +8.7   --        --   --
R19  cb82a4c  ``agg_engine``    base rebuilt         +37.1   0    +8.7   4         0    58,677
R19  e456e42  ``agg_slice``     release, signed off  +44.9   0    +7.3   1         0    3,300
R19  e456e42  ``agg_engine``    metal-only ECO       +37.1   0    +8.7   --        0    58,677
R20  6031e33  ``agg_slice``     release, signed off  +44.9   0    +7.3   1         0    3,300
R20  6031e33  ``agg_engine``    release, signed off  +37.1   0    +8.7   --        0    58,677
R21  d218061  ``agg_engine``    detailed placement   +139.5  0    +6.7   --        --   58,284
R21  d218061  ``agg_engine``    GDS, flow report     +25.1   0    -0.6   1         0    58,707
R22  044d3d0  ``agg_engine``    GDS, hold trial      +143.7  0    +4.7   --        --   --
R22  66bc172  ``agg_engine``    GDS, hold trial      +218.7  0    +4.4   63        --   58,675
R23  97388c2  ``agg_slice``     release, signed off  +76.1   0    +7.0   2         0    3,267
R23  97388c2  ``agg_engine``    release, signed off  +218.7  0    +4.4   63        0    58,675
R24  97388c2  ``agg_slice``     release 1.3 rebuilt  +76.1   0    +7.0   2         0    3,267
R24  97388c2  ``agg_engine``    release 1.3 rebuilt  +218.7  0    +4.4   63        0    58,675
R24  ea06a37  ``agg_slice``     release, signed off  +76.1   0    +7.0   2         0    3,267
R24  ea06a37  ``agg_engine``    release, signed off  +218.7  0    +4.4   63        0    58,675
R25  8729bb5  ``agg_slice``     detailed placement   +63.4   0    +5.8   --        --   3,244
R25  8729bb5  ``agg_engine``    detailed placement   +118.5  0    +5.3   --        --   58,266
R25  eb1b49f  ``agg_slice``     GDS, flow report     +62.6   0    +3.7   --        0    --
R26  eb1b49f  ``agg_slice``     grade, signed off    +67.0   0    +3.6   --        0    --
R26  5c1bc6d  ``agg_engine``    GDS, flow report     +111.9  0    --     --        0    --
R26  07f068d  ``agg_engine``    GDS, sign-off        +146.5  0    +3.4   --        0    --
R26  0ab39d7  ``agg_engine``    GDS, flow report     +51.2   0    -0.7   1         0    --
R26  7d56e35  ``agg_engine``    GDS, hold ECO        +35.8   0    +5.1   1         0    --
R27  28811ca  ``agg_slice``     release, signed off  +67.0   0    +3.6   --        0    --
R27  28811ca  ``agg_engine``    release, open        +35.8   0    +5.1   1         0    --
R28  e47c05f  ``agg_slice``     release, signed off  +67.0   0    +3.6   --        0    --
R28  e47c05f  ``agg_engine``    release, signed off  +35.8   0    +5.1   1         0    --
R29  49eac29  ``agg_engine``    GDS, trial t1        +135.5  0    +7.0   --        --   --
R29  276925c  ``agg_engine``    GDS, trial t5        +121.5  0    +3.2   1         0    58,578
R30  276925c  ``agg_engine``    release, failed      +121.5  0    +3.2   1         0    58,578
R30  5842316  ``agg_slice``     release, signed off  +67.0   0    +3.6   --        0    --
R30  5842316  ``agg_engine``    release, signed off  +121.5  0    +3.2   1         0    58,578
R31  fae63d3  ``agg_slice48``   synthesis            --      --   --     --        --   4,104
R31  fae63d3  ``agg_slice48``   GDS, 171.72 um core  +35.0   0    +5.2   15        0    --
R31  fae63d3  ``agg_slice48``   GDS, 170.10 um core  +29.2   0    +4.1   5         0    --
R32  4f193e9  ``agg_engine48``  sign-off, run 2      +150.8  0    +7.3   7         0    --
R32  57a89b2  ``agg_slice48``   signed off, run 4    +39.4   0    +5.0   --        0    --
R32  06913d9  ``agg_slice48``   signed off, run 6    +38.5   0    +4.1   3         0    --
R32  2dfac94  ``agg_engine48``  sign-off, run 8      +116.0  0    +7.9   --        0    --
R33  80179ae  ``agg_slice``     release, signed off  +67.0   0    +3.6   --        0    --
R33  80179ae  ``agg_engine``    release, signed off  +121.5  0    +3.2   1         0    58,578
R33  80179ae  ``agg_slice48``   release, signed off  +38.5   0    +4.1   3         0    --
R33  80179ae  ``agg_engine48``  release, signed off  +115.9  0    +7.9   --        0    --
R34  17dcb0c  ``agg_engine48``  GDS, trial t1        +125.5  0    +5.7   --        --   --
R34  17dcb0c  ``agg_engine48``  GDS, trial t2        +128.2  0    +7.5   --        --   --
R35  6c20c02  ``agg_slice``     release, signed off  +67.0   0    +3.6   --        0    --
R35  6c20c02  ``agg_engine``    release, signed off  +121.5  0    +3.2   --        0    --
R35  6c20c02  ``agg_slice48``   release, signed off  +38.5   0    +4.1   --        0    --
R35  6c20c02  ``agg_engine48``  release, signed off  +128.2  0    +7.5   --        0    --
===  =======  ================  ===================  ======  ===  =====  ========  ===  ========
