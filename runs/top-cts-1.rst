.. ======================================================================
.. top-cts-1.rst : SRAM clocks on a register leaf
.. ======================================================================

=====================================================
Top run top-cts-1: SRAM clock pins on a register leaf
=====================================================

1. Result
=========

This was the first run of the top on the views of the routed partition.
The tree builder balanced the top's registers against the partitions'
insertion delay (197 to 258 ps at SS), with the partition pins at 112 ps
and the registers up to 370 ps. The two SRAM clock pins were then hung on
the nearest leaf net of the free-running register tree. Functional timing
closed at both corners, and shift-mode hold failed on one path.

The failing path read as follows (SS, shift mode, after routing).

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_core_reset.stage$_DFF_P_
        5   38.1  133.3   61.7  400.4 ^ clkbuf_leaf_16_clk/Y (BUFx4_ASAP7_75t_L)
                 137.6   13.8  414.2 ^ u_core_reset.stage$_DFF_P_/CLK
                              -58.8   slack (VIOLATED)

2. Cause and fix
================

``u_rob0`` took the leaf ``clkbuf_leaf_16_clk`` 67.8 um from its clock
pin. The SRAM's pin and the long wire to it put 38 fF on a BUFx4, so the
registers of that leaf, the core reset synchronizer among them, saw a
slew of 138 ps and a clock about 35 ps later than the other leaves.

Each SRAM now gets a clock buffer of its own, of the leaf buffer's size,
driven from the same net as the nearest leaf buffer and placed at the
SRAM's clock pin. The SRAM then sees the registers' latency, and no
register leaf carries its load.

3. Figures
==========

The figures are the router's own, on extracted parasitics after routing.

=========================== ============ ============
Figure                      Before       After
=========================== ============ ============
Setup WNS, func, SS         +23.6 ps     +16.6 ps
Hold WNS, func, FF          +16.9 ps     +9.4 ps
Hold WNS, shift, SS         -58.8 ps     -39.6 ps
Hold WNS, shift, FF         -38.1 ps     -29.4 ps
Slew at the synchronizer    137.6 ps     27.3 ps
=========================== ============ ============

The remaining miss is the same path. Its cause lies in the constraints,
as the record of run top-route-1 describes, and no repair of the flow
closes it. No sign-off check was run on this layout.
