.. ======================================================================
.. part-route-2.rst : port buffers, M6 at 10 %, overflow 5
.. ======================================================================

=====================================================
Partition run part-route-2: port buffers, M6 derating
=====================================================

1. Result
=========

With 261 input and 64 output buffers on the ports, repair rounds on
extracted wires after detailed routing, and M6 derated by 10 %, global
routing left 5 gcell edges one track over their adjusted capacity, all
on M6. The congestion report placed them at both vertical edges of
``u_coef1``, as in these two of its entries.

============================================== ======== =====
Gcell (um)                                     Capacity Usage
============================================== ======== =====
(88.92, 93.48) to (89.49, 94.05), west edge    8        9
(105.45, 96.33) to (106.02, 96.90), east edge  1        2
============================================== ======== =====

2. Cause and fix
================

M6 crosses ``u_coef1`` between the reserved bands, and at the macro's
edges the straps leave one or two tracks in a gcell, so any derating on
M6 removes the last track there. M6 kept its full capacity in the next run,
because the bands and straps are already obstructions in the database.

3. Figures
==========

Setup and hold are on extracted wires after the repair rounds, cell area
as in part-route-1.

==================== ============ ============
Figure               part-route-1 part-route-2
==================== ============ ============
Setup WNS            +22.3 ps     +23.0 ps
Setup TNS            0            0
Hold WNS             +15.0 ps     +16.5 ps
Global overflow      53           5
Routing violations   0            0
Cell area            4,198 um2    4,214 um2
==================== ============ ============

No sign-off check was run on this layout.
