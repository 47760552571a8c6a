==========
Runs table
==========

Each run that decided something is listed in the following table, with the
commit whose files made it. Slack is in ps at SS for setup and at FF for
hold. Cells are standard cells placed, without macros.

=====  =========  ==============  ===================  ========  =====  =======  ========  =====  ==========
Run    Commit     Level           Stage                WNS       TNS    Hold     Overflow  DRC    Area um2
=====  =========  ==============  ===================  ========  =====  =======  ========  =====  ==========
R01    a8a7f85    both            synthesis            --        --     --       --        --     2,983
R02    a8d73df    ``agg_slice``   detailed placement   +70.6     0      -1.1     --        --     3,222
=====  =========  ==============  ===================  ========  =====  =======  ========  =====  ==========
