.. ============================================================================
.. README.rst
.. Table of layout runs
.. ============================================================================

====
Runs
====

Every layout run that decided something is listed below, with its record
where one exists. Timing is at SS (setup) and FF or SS as stated (hold), in
ps; placed figures use ideal clocks and estimated wires.

==============  =========  ================  ========  =======  =========  ========  =====  ===============
Run             Level      Stage reached     WNS       TNS      Hold WNS   Overflow  DRC    Cell area (um²)
==============  =========  ================  ========  =======  =========  ========  =====  ===============
part-place-1    rqp_part   detailed place    +29.6     0        n/a        n/a       n/a    3,651
top-place-1     rqp_top    detailed place    +48.7     0        -21.9      0         n/a    n/a
==============  =========  ================  ========  =======  =========  ========  =====  ===============
