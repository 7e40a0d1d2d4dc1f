.. ======================================================================
.. top-signoff-4.rst : M7 pitch, early reset clock, partial pass
.. ======================================================================

==================================================================
Top run top-signoff-4: timing, layout and logic groups all passing
==================================================================

1. Changes
==========

Two changes followed run top-signoff-3, each checked by a sign-off run of
the timing, layout and logic groups.

The M7 straps went from a pitch of 10.8 to 5.4 um, for the VSS drop in
the partitions. The first run on that layout failed only on the hold
check of ``rst_n`` in shift mode, now by 68.4 ps, because the tree had
put the first synchronizer stage on a leaf at 436 ps against a mean
arrival near 345 ps. That run read its drop without the partitions'
power (17.4 mW in all), because the partition's own sign-off run lagged
its latest layout and then stopped on a setting of its power window.

.. code-block:: text

   fail hold/shift/SS: -0.068447 ns (at least 0), rst_n to
   u_core_reset.stage$_DFF_P_/D; 1 of 6394 endpoints miss

Both stages of ``u_core_reset`` now take their clock from a buffer of
their own on the net four levels above the first stage's leaf, which
clocks them at 286 ps at SS. ``rst_n`` is asynchronous at the pin, so the
earlier edge costs only the hold buffers behind the second stage, and the
functional bound on the port, which ignores clock latency, does not move.
The clock check of the port registers passed with the new edge. The
configuration now also counts each partition at 40.5 mW, the full-load
power of its own last sign-off run that gave one, so the drop keeps its
load when that run lags.

2. Result
=========

All 19 checks of the three groups passed, and the run ended with
SIGNOFF PARTIAL, the groups function, decks, levels and project being
left out. The drop read as follows.

.. code-block:: text

   PASS  ir           2 of 2 items passed
           drop/VDD: 1.1276 % (at most 1.8), 7.89 mV at u_part0 (64.584, 165.328)
           drop/VSS: 1.5567 % (at most 1.8), 10.9 mV at u_part2 (64.584, 54.584)

3. Figures
==========

The figures are those of the sign-off reports, before and after the two
changes.

=========================== =============== ===============
Figure                      top-signoff-3   top-signoff-4
=========================== =============== ===============
Setup slack                 +7.3 ps         +33.9 ps
Hold slack                  -43.8 ps        +16.9 ps
Setup slack, shift, SS      n/a             +280.6 ps
Static drop, VDD            1.52%           1.13%
Static drop, VSS            2.25%           1.56%
Power at full load          179.39 mW       179.39 mW
Clock latency, skew         n/a             353 ps, 126 ps
Port skew                   n/a             84.8 ps
Cell area                   2,107.9 um2     2,115.8 um2
Wire length                 199,610 um      201,010 um
=========================== =============== ===============

The drop and power rest on the partitions counted at 40.5 mW each and on
the SRAMs' typical views, so both are estimates. The groups function,
decks, levels and project were not run in these runs.
