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
the figure.

===== ============================ ======= ========= ========= ======= ======== ===== =========== ================================
Run   Stage reached                Commit  WNS (ns)  TNS (ns)  Hold    Overflow DRC   Area (um2)  Record
===== ============================ ======= ========= ========= ======= ======== ===== =========== ================================
r01   synthesis, CHANNELS = 4      95f7565 -         -         -       -        -     3,472,560   r01_first_synthesis.rst
===== ============================ ======= ========= ========= ======= ======== ===== =========== ================================
