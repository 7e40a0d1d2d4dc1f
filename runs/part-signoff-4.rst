.. ======================================================================
.. part-signoff-4.rst : slew on the scan enable tree, first pass
.. ======================================================================

====================================================
Partition run part-signoff-4: scan enable slew, PASS
====================================================

1. Result
=========

The partition was rebuilt from synthesis after the unread ``config_enable``
port was removed and the core was sized to place at 52%. The first whole
run on that layout failed the electrical check at SS in both modes, then
passed every check once the flow repaired the scan enable tree. The last
line of the final run reads as follows.

.. code-block:: text

   SIGNOFF PASS rqp_part: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

2. Cause and fix
================

The failing items named 15 input pins of buffers that repair had put on
the ``scan_en`` tree, the worst at 347.7 ps against the 320 ps limit.

.. code-block:: text

   fail slew/func/SS: 15 pins over; worst rebuffer92/A 0.3477 ns (at most 0.32)
   fail slew/shift/SS: 15 pins over; worst rebuffer92/A 0.3477 ns (at most 0.32)

Case analysis holds ``scan_en`` constant in both modes, so the flow's own
limit report and every repair skipped its nets, while sign-off judges
their slew because the enable switches between shift and capture. One
INVx1 drove 14 loads and 23 fF. The route stage now repairs limits again
after timing repair with 15% of the slew limit and 10% of the capacitance
limit in hand, and once more with the case on ``scan_en`` lifted. Three
cells were resized and one buffer added.

3. Figures
==========

The figures of the two runs are listed below, both at SS for setup and FF
for hold, over both modes.

=====================  ================  ================
Figure                 Before the fix    After the fix
=====================  ================  ================
Setup slack            +26.5 ps          +26.6 ps
Hold slack             +15.6 ps          +16.0 ps
Slew pins over limit   15                0
Cell area              4,166.8 um²       4,166.6 um²
Utilization (placed)   51.9%             51.9%
Power, full load       40.48 mW          41.24 mW
IR drop                stopped (window)  0.589% VSS of 0.6%
Verdict                FAIL              PASS
=====================  ================  ================

The power of the final run counts activity only over the steady window
that the bench prints, which accounts for the change. The SRAMs have no
layout in the kit, so DRC and LVS treat them as black boxes, and their
timing is a typical view with a 10% derate, so SRAM paths are estimates.
DRC ran on 36 of the die's 143 windows.
