.. ============================================================================
.. integration.rst
.. Engine integration of the Obernai-RQP block
.. ============================================================================

=============================
Obernai-RQP Integration Notes
=============================

1. Design
=========

Obernai-RQP is placed directly west of the 64 x 64 INT4 array of its matrix
engine and abuts it on its east edge. It takes activation tokens from the DMA
fabric on its west edge, coefficient sets and APB on its north edge, and
hands each token to the array as INT4 beats with one BF16 scale. Ports,
formats, registers and the outcome of each conflict are specified in
Obernai-RQP Interface, and sizes, clocks and the floorplan in Obernai-RQP
Specification.

2. Array Side
=============

The array receives two streams, which the block never makes wait on each
other.

* The output stream carries each token as ``d / 32`` beats in channel order,
  with ``out_last`` on the last beat. The rotated value of a channel is
  approximately ``q * s``, where ``s`` is the token's scale.
* The scale stream carries one BF16 scale for each token, in token order. The
  array pairs the n-th scale with the n-th token, counted by ``out_last``.

The array may take a token's scale before or after its beats, and may stall
either stream for any time. A stalled scale stream stops admission after four
open tokens, and a stalled output stream fills the block and then stops the
activation stream, so the array sees no lost or repeated data in either case.
The array's paths from and to these ports must fit the external delays given in
Obernai-RQP Specification, section 8.

The array's logic that counts beats and pairs scales must be reset with the
block's core reset ``rst_n``, because a core reset discards all tokens in
flight, including one that is partly sent.

3. Programming Sequence
=======================

After both resets, the block is disabled with ``d = 4096`` and holds no
coefficient set. It is brought into operation as follows.

#. Poll STATUS until ``applied`` is 1, which shows that the core has taken
   the reset values.
#. Send a coefficient set of 1,024 beats on the coefficient port. STATUS.set
   rises when it completes.
#. Write HIDDEN with the hidden size of the layer, while CTRL.enable is 0.
#. Write 1 to CTRL.enable and poll STATUS until ``applied`` is 1.
#. Stream tokens on the activation port.

A new coefficient set may be sent at any time during traffic. It applies from
the first token whose first beat is accepted after the set's last beat, and
the coefficient port holds the following set back until a token has claimed
it.

The hidden size changes between layers as follows.

#. Write 0 to CTRL.enable.
#. Poll STATUS until ``idle`` is 1. The core is then disabled and each
   admitted token has left, scales included.
#. Write HIDDEN with the new size.
#. Write 1 to CTRL.enable and poll STATUS until ``applied`` is 1.

A HIDDEN write while CTRL.enable is 1 is refused with ``pslverr``. A write
made before ``idle`` is accepted, but the core takes the new size only once it
has drained, which needs the activation stream to stop.

4. Memory Test
==============

The memory test runs March C- on all 18 macros and discards all coefficient
sets. It is run as follows.

#. Write 0 to CTRL.enable, stop the coefficient stream, and let the array
   take all beats and scales.
#. Poll STATUS until ``idle`` is 1.
#. Clear ERROR.refused and write 1 to BIST_CTRL.start.
#. Poll STATUS and ERROR until STATUS.busy or ERROR.refused is 1. A refused
   start means that the block was not empty, and the sequence starts again
   from step 2. STATUS.done may still show an earlier test until the start
   has been taken, which is why it is not polled first. The test keeps
   STATUS.busy at 1 for the length given in Obernai-RQP Interface,
   section 6.
#. Poll STATUS until ``done`` is 1, then read ``pass`` and BIST_FAIL.
#. Send a whole coefficient set, then write 1 to CTRL.enable.

A coefficient set that was partly sent before the test is lost, and the
coefficient port counts the next beat as beat 0 of a new set, so the DMA must
send the set again from its start.

5. Reset Sequence
=================

Both resets are asynchronous at the pins and are held low for at least 8
``clk`` periods and 4 ``pclk`` periods, whichever is longer, with both clocks
running. They may be released in any order. After both have ended, software
follows the programming sequence from its first step.

After ``rst_n`` alone, the registers keep their values and are sent to the
core again, but all coefficient sets and tokens in flight are lost. The
DMA sends a whole set again before tokens resume. After ``presetn`` alone,
the registers return to their reset values and are sent to the core, which
takes them as given in Obernai-RQP Interface, section 5.3. Software then
writes HIDDEN and CTRL again.

6. Delivered Views
==================

The views below are delivered for the top and for the partition, and are
built by the repository's Makefile.

==========  ======================================================================
View        Content
==========  ======================================================================
GDS         Layout with the four partitions and the reorder-buffer macros merged
LEF         Abstract with pins, obstructions on M1 to M7 except the reserved M6
            bands, and M8 and M9 power pins
Liberty     Timing models at the SS and FF corners
Netlist     Scan-inserted gate-level Verilog
SPEF        Parasitics of the routed design
SDC         Constraints for the modes ``func`` and ``shift``
==========  ======================================================================

The macro has a typical timing view only, so each timing arc of the Liberty
models that passes through a macro is an estimate. The power reports of the
three workloads come with the views.

7. Pins and Tracks
==================

7.1 Pin Sides
-------------

The pins lie on the edges below. The top's pins leave through the channel
mouths and the spine, because the partitions fill the rest of each edge.

=====  ====================================================  ==========================
Edge   Ports                                                 Opening
=====  ====================================================  ==========================
West   ``act_data``, ``act_valid``, ``act_ready``            10 um west channel mouth
East   ``out_*``, ``scale_*``                                10 um east channel mouth
North  ``clk``, ``rst_n``, APB4, ``coef_*``                  50 um spine
South  ``scan_en``, ``scan_in``, ``scan_out``                50 um spine
=====  ====================================================  ==========================

The east pins face the array and are ordered as the output pipeline leaves
them. Their exact positions are in the LEF abstract.

7.2 Reserved M6 Tracks
----------------------

A third of the M6 tracks is kept free for the array's operand buses to the
neighbouring engine. The tracks form horizontal bands over each partition
and continue across the spine at the same heights, so each band crosses the
whole block on one track without a jog. The block has no wire, strap or pin
in the bands, and the LEF abstract leaves them open. The band heights are
given in the floorplan document.

7.3 Power
---------

M8 and M9 carry the block's power mesh, which the engine feeds from bumps on
a 50 um pitch over the whole block. The static IR-drop share of the block is
given in Obernai-RQP Specification, section 9.3, and rests on bumps over the
whole block at that pitch.
