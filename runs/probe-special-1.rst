.. ======================================================================
.. probe-special-1.rst : ERROR.special after a core reset alone
.. ======================================================================

==============================================
Run probe-special-1: ERROR.special and rst_n
==============================================

1. Finding
==========

ERROR.special crosses from the core as a toggle, as ERROR.zero does, but
its ``pclk`` side takes a change of the synchronized toggle even while
the handshake reset is asserted. After an odd number of special-input
events the toggle stands at 1. A core reset alone clears it one ``clk``
period after the core's own reset falls, and when that is more than one
``clk`` period before the next ``pclk`` rise, ``u_core_reset_sync`` and
``u_special_sync`` capture the two changes at the same rise.
``special_toggle_p`` then falls while ``special_toggle_last`` is still 1,
``special_seen`` pulses for one cycle and sets ``error_special``, which
only ``presetn`` clears. This breaks Obernai-RQP Interface, section 7.2
(registers kept on a core reset alone) and section 5.2 (a token without
an infinity or NaN never sets the bit). The design of release 1.2 has the
same logic. ERROR.zero is masked by the handshake reset (specification,
section 7.3) and is not affected.

2. Probe
========

A scratch run of the testbench, outside the repository, sent one or two
tokens with an infinity or NaN input (tokens 2 and 3 of the ``special``
case), cleared ERROR, and pulsed ``rst_n`` alone for 40 ns at 16 offsets
0.625 ns apart across one ``pclk`` period. It read ERROR after the
configuration pair was sent again. The same was done with one and two
zero-scale tokens for ERROR.zero. Verilator and the project's simulator
gave the same result:

================================  ===============  ===============
Case                              ERROR.special 1  ERROR.zero 1
================================  ===============  ===============
One event, then ``rst_n`` alone   13 of 16         0 of 16
Two events, then ``rst_n`` alone  0 of 16          0 of 16
================================  ===============  ===============

.. code-block:: text

   PROBE special x1 step 0   rst_n at pclk+0.610 ns  core reset 6.917 ns before a pclk rise
         toggle 1, cleared 0.888 ns after core reset  special_seen pulses 1  ERROR.special 1
   MISMATCH 2388.217 ns [probe special one event] special x1 step 0: ERROR 0x00000001 after rst_n alone

The three offsets that passed are those where the core reset fell within
one ``clk`` period of a ``pclk`` rise. The sign-off bench's twelve runs
miss the case, because the ``special`` run has no core reset and the
reset runs carry no infinity or NaN.

3. Fix, Not Made
================

The fix is the mask that ERROR.zero already has:
``special_seen = handshake_rst_p_n & (special_toggle_p ^ special_toggle_last)``.
In a copy of the RTL it cleared all 16 offsets, and the ``special``,
``zero`` and ``resets`` runs passed in the project's simulator; the other
runs, Verilator and the mutants were not run with it. In metal it is one
term in front of ``error_special``'s D pin, which the spares left after
release 1.3 can hold (99 of 143). It was found while the release run of
release 1.3 was under way and is left for the next metal revision
(ID[7:0] = 0x03), with a port-only bench step of one infinity or NaN
token followed by ``rst_n`` alone. Release 1.3 carries the fault.
