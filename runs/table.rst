==========
Runs table
==========

Each run that decided something is listed in the following table, with the
commit whose files made it. Slack is in ps at SS for setup and at FF for
hold. Area is the cell area that the run reports, macros and slices included.
Overflow is the global router's, in gcell edges over capacity.

=====  =========  ==============  ===================  ========  =====  =======  ========  =====  ==========
Run    Commit     Level           Stage                WNS       TNS    Hold     Overflow  DRC    Area um2
=====  =========  ==============  ===================  ========  =====  =======  ========  =====  ==========
R01    a8a7f85    both            synthesis            --        --     --       --        --     2,983
R02    a8d73df    ``agg_slice``   detailed placement   +70.6     0      -1.1     --        --     3,222
R03    1484b3e    ``agg_engine``  detailed placement   +178.2    0      +6.2     --        --     54,098
R04    47ffc60    ``agg_slice``   GDS, signed off      +54.2     0      +10.3    0         0      3,283
R05    --         ``agg_engine``  GDS, first sign-off  +93.0     0      +9.0     --        0      54,235
R06    0c59720    both            flat timing, routed  +40.1     0      +7.6     --        --     --
R07    40ea897    ``agg_slice``   GDS, second budget   +51.2     0      +8.6     0         0      3,238
R08    0c59720    ``agg_slice``   GDS, signed off      +51.2     0      +8.6     0         0      3,238
R08    0c59720    ``agg_engine``  GDS, signed off      +100.0    0      +7.3     0         0      54,225
=====  =========  ==============  ===================  ========  =====  =======  ========  =====  ==========
