.. ======================================================================
.. part-route-3.rst : M3 overflow at u_coef1, fill stopped
.. ======================================================================

===============================================
Partition run part-route-3: M6 without derating
===============================================

1. Result
=========

With M6 not derated, global routing left a single gcell edge one track
over its adjusted capacity, now on M3 (capacity 12, usage 13) at
(86.64, 88.92) to (87.21, 89.49) um. That gcell lies just west of
``u_coef1``'s halo, where its pin edge meets the MAC lanes, and carries
the fanout of the read word. The detailed route ended with no violation.

The finishing stage then stopped at fill, because the list of fillers
held the LVT cells alone and the rows also carry RVT cells, whose
threshold layers need a filler of their own kind.

2. Cause and fix
================

The 25 % derating on M2 to M5 left no spare track at the mouth of the
coefficient SRAM's pin edge. The detailed router closes this layout in
five passes, so a reserve of 20 % is enough there, and M2 to M5 were
derated by 20 % in the next run. The fill list got the FILLER and
FILLERxp5 cells of all three thresholds.

3. Figures
==========

Setup and hold are on extracted wires after the repair rounds. The cell
area of this run was not kept.

==================== ============ ============
Figure               part-route-2 part-route-3
==================== ============ ============
Setup WNS            +23.0 ps     +20.2 ps
Setup TNS            0            0
Hold WNS             +16.5 ps     +15.0 ps
Global overflow      5            1
Routing violations   0            0
Cell area            4,214 um2    not kept
==================== ============ ============

No sign-off check was run on this layout, and no GDS was written.
