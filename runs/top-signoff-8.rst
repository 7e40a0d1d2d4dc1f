.. ======================================================================
.. top-signoff-8.rst : final top on the make flow, flat timing met
.. ======================================================================

=================================================
Top run top-signoff-8: flat timing met, PASS
=================================================

1. Result
=========

The first make-flow top (run top-signoff-7) passed sign-off, but flat
timing across the hierarchy missed by 1.2 ps at SS on ``out_data[127]``.
Flat timing counts the port budgets from a mean arrival that includes the
partitions' flops, which comes earlier than the top's own registers, so an
output path that meets at the top alone can miss there. The flow already
held the partitions' scan outputs to a margin for this reason; it now holds
every core output and every scan output to the same 50 ps while it
repairs. A first try with the core outputs alone moved the miss to
``scan_out[34]`` (-15.0 ps), a chain of the top, and with every scan output
held as well flat timing met. The whole run on that layout, at commit
``c9e93d7``, reads as follows.

.. code-block:: text

   SIGNOFF PASS rqp_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

2. Figures
==========

The figures of the two runs are listed below, at SS for setup and FF for
hold over both modes. Flat timing is the project's own script on the
sign-off parasitics of each level.

==========================  ================  ================
Figure                      top-signoff-7     top-signoff-8
==========================  ================  ================
Setup slack                 +5.7 ps           +7.3 ps
Hold slack                  +11.8 ps          +12.7 ps
Flat setup, func SS         -1.2 ps           +18.4 ps
Flat hold, FF               +6.7 ps           +6.6 ps
IR drop (share 1.8%)        1.13%             1.13%
Power, full load            175.6 mW          175.6 mW
Cells placed                14,446            14,383
Wire length                 198,211 um        198,022 um
Port skew                   109.6 ps          108.3 ps
==========================  ================  ================

The run took 16.3 minutes with eight cores. DRC ran on 137 of the die's
682 windows, and the SRAMs are black boxes with a typical-only view, so
SRAM paths, power and drop are estimates.
