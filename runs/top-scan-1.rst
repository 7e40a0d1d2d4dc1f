.. ======================================================================
.. top-scan-1.rst : first top chains, pclk chain timed on clk
.. ======================================================================

==========================================================
Top run top-scan-1: a chain of its own for the pclk flops
==========================================================

1. Result
=========

The first stitch of the top's own chains gave the 109 ``pclk`` flops a
chain of their own on ``scan_in[39]`` and ``scan_out[39]``, and the 2,254
``clk`` flops seven chains of 322. The run went through the clock tree on
the abstract of the placed partition. Functional timing closed, but
shift-mode setup failed by more than 3 ns at both ends of chain 39.

The worst paths read as follows (SS, shift mode).

.. code-block:: text

   Startpoint: scan_in[39] (input port clocked by clk)
   Endpoint: u_regs.u_config_ack_sync.meta$_SDFF_PP0_ (clocked by pclk)
                        4000.0 4312.7 ^ input external delay
                         888.8  888.8   max_delay
                               -3542.4   slack (VIOLATED)

   Startpoint: u_regs.hidden_value[10]$_SDFFE_PP0P_ (clocked by pclk)
   Endpoint: scan_out[39] (output port clocked by clk)
                               -3362.2   slack (VIOLATED)

2. Cause and fix
================

The constraints time every scan port against ``clk``, 4 ns each way in
shift mode. A ``pclk`` flop behind such a port is a crossing between the
two clocks, which the constraints bound to one core period, so no path
through ``scan_in[39]`` or ``scan_out[39]`` could meet it.

The ``pclk`` flops now sit in the middle of the northmost ``clk`` chain,
between two lockup latches (DLLx1). Each latch is clocked like the flop
before it and holds the shifted bit while that clock is low, so either
domain captures it whatever the skew between the trees. Every chain then
begins and ends on a ``clk`` flop, and the crossings inside chain 39 are
short paths under the same one-period bound. The second stage of each
synchronizer follows its first stage in the chain, so that no chain ends
on a first stage.

3. Figures
==========

The figures are the router's own after the clock tree and its repair, on
estimated wires, with the placed partition's views.

========================== ============ ============
Figure                     Before       After
========================== ============ ============
Setup WNS, func, SS        +19.6 ps     +22.2 ps
Setup WNS, shift, SS       -3542.4 ps   +295.1 ps
Setup TNS, all scenes      -6904.6 ps   0 ps
Hold WNS, shift, FF        -7.0 ps      -2.9 ps
Chains (flops)             7 x 322,     7 x 296,
                           1 x 109      1 x 291
========================== ============ ============

The shift simulation of the project's own checks then passed through all
40 chains of the routed netlist, 22,135 scan flops in all. No sign-off
check was run on this layout.
