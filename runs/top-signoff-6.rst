.. ======================================================================
.. top-signoff-6.rst : first whole sign-off run of the top
.. ======================================================================

==============================================
Top run top-signoff-6: whole sign-off, PASS
==============================================

1. Result
=========

The top was rebuilt from synthesis to GDS on the views and layout of the
partition that passed part-signoff-4, and one whole sign-off run was made
on it with ``--record``. Its last line reads as follows.

.. code-block:: text

   SIGNOFF PASS rqp_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

The run took 18.6 minutes with six cores, of which DRC took 17.5. The
levels check found the partition's passing run on the same GDS and RTL, so
each partition counts with the 41.24 mW of that run.

2. Figures
==========

The main figures of the run are listed below, over both modes, at SS for
setup and FF for hold.

=========================  =============================================
Figure                     Value
=========================  =============================================
Setup slack                +33.9 ps
Hold slack                 +16.9 ps
Clock latency and skew     353 ps and 126 ps
Port skew                  84.8 ps
IR drop                    1.58% VSS and 1.15% VDD (limit 1.8%)
Power at full load         182.3 mW, of which 180.3 mW in macros and
                           partitions
Cells                      7,625 after synthesis, 16,119 placed; 84,108
                           at both levels
Mutants caught             96.7% of all, 90.0% of control
Coverage                   99.3% of lines, 99.4% of branches
=========================  =============================================

3. What was not judged
======================

The SRAMs have no layout in the kit, so DRC and LVS take them as black
boxes, and their timing view is typical only, so SRAM paths and the drop
are estimates. DRC ran on 137 of the die's 682 windows. The shift mode
was not searched for crossings. Seven compare points of the RTL check rest
on random cycles rather than a proof. Three mutants survive, each of them
explained in the testbench's notes.
