.. ======================================================================
.. part-route-1.rst : first partition route, M6 overflow
.. ======================================================================

=============================================
Partition run part-route-1: first full route
=============================================

1. Result
=========

The first pass from the placed partition through the clock tree, global
route, repair and detailed route closed timing at both corners and in
both modes, and the detailed route ended with no violation. Global
routing did not close: 47 gcell edges stayed over their adjusted
capacity by 53 tracks, every one of them on M6.

The global route's congestion table read as follows.

====== ========== ======== ========= ===============
Layer  Resource   Demand   Usage     Overflow
====== ========== ======== ========= ===============
M5     320,040    59,345   18.5 %    0
M6     123,640    33,245   26.9 %    53
====== ========== ======== ========= ===============

2. Cause and fix
================

Every routing layer was derated by 25 %. On M6 the reserved bands of the
array's operand buses already remove a third of the tracks as
obstructions, and the power straps take more, so the derating counted
the same loss twice. M6 got its own adjustment of 10 % in the next run,
and M2 to M5 kept 25 %.

The same run also showed the partition's ports wired straight to logic
(57 outputs had no buffer and no slew limit, the slowest at 208 ps). The
sign-off electrical check asks for a buffer at each switching port, so
the next run buffers every switching port with BUFx4 ahead of the clock
tree.

3. Figures
==========

The figures are the router's own, at SS for setup and FF for hold, on
global routes. Cell area counts standard cells and taps, without the four
SRAMs.

==================== ==========
Figure               Value
==================== ==========
Setup WNS            +22.3 ps
Setup TNS            0
Hold WNS             +15.0 ps
Global overflow      53
Routing violations   0
Cell area            4,198 um2
==================== ==========

No sign-off check was run on this layout.
