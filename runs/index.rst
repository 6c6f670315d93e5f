.. ----------------------------------------------------------------------------
.. index.rst              Table of runs
.. ----------------------------------------------------------------------------

=============
FMUX runs
=============

Every run that decided something is listed below, with the stage it
reached. WNS and TNS are setup slack at the slow corner in func mode, hold
is the worst hold slack at the fast corner, overflow is the global-route
overflow and DRC the router's count. A dash means the stage did not produce
the figure. From r08 on, WNS and hold are signoff's, on extracted
parasitics; hold in shift and capture is in the run's record.

===== ============================ ======= ========= ========= ======= ======== ===== =========== ================================
Run   Stage reached                Commit  WNS (ns)  TNS (ns)  Hold    Overflow DRC   Area (um2)  Record
===== ============================ ======= ========= ========= ======= ======== ===== =========== ================================
r01   synthesis, CHANNELS = 4      95f7565 -         -         -       -        -     3,472,560   r01_first_synthesis.rst
r02   synthesis, CHANNELS = 3      95f7565 -         -         -       -        -     2,605,829   r02_channel_count.rst
r03   synthesis, shared, C = 4     1da6849 -         -         -       -        -     3,046,235   r02_channel_count.rst
r04   synthesis, shared, C = 3     1da6849 -         -         -       -        -     2,335,010   r02_channel_count.rst
r05   placement, C = 3             ff02d96 +0.76     0         -0.15   0        -     2,085,914   r05_placement.rst
r06   placement, stitched, C = 3   9cadb98 +0.64     0         -0.12   0        -     2,098,236   r05_placement.rst
r07   GDS, unstitched trial        4c4a05a +0.82     0         +0.02   0        0     2,130,694   r07_backend_trial.rst
r08   whole sign-off run           37fef95 +0.362    0         +0.003  0        0     2,165,668   r08_first_signoff.rst
===== ============================ ======= ========= ========= ======= ======== ===== =========== ================================
