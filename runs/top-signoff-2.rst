.. ======================================================================
.. top-signoff-2.rst : stronger mesh, pads, a partition port removed
.. ======================================================================

===========================================================
Top run top-signoff-2: M8 and M9 mesh, bump pads, new ports
===========================================================

1. Changes
==========

After run top-signoff-1 the M8 and M9 straps were widened to 2 um, the
largest width that the technology allows on either layer, with VDD and
VSS alternating every 3.125 um on both. Per net this takes the sheet
resistance of the mesh from 3.1 ohm (M8) and 6.3 ohm (M9) to 1.25 ohm on
each. Each bump is now fed at nine points, 2 um apart over its 16 um pad.
The 23 unread APB inputs are listed under ``[[allow]]``.

The narrower M8 pitch brought the top M8 strap to 0.45 um below the north
edge, where the M7 straps now end. The detailed route then left nine
end-of-line spacing markers between north pins on M7 and those strap
ends. The pin placement now treats a strap that ends within 1 um of a
pin's inner end as reaching the edge, and the route was clean again.

2. Result
=========

The partition's RTL dropped its ``config_enable`` port while this run was
going, and its views were rewritten from a new layout. The run timed the
top's layout, still wired to that port, against the new views, and read
its power from a bench built on the new RTL.

.. code-block:: text

   FAIL  macros       10 of 11 items passed
           fail model/rqp_part: 1 differences from the LEF: the model lacks
           config_enable
   ERROR power        error run: the bench does not build:
           %Error-PINNOTFOUND: ... Pin not found: 'config_enable'
   ERROR sdc          error run: openroad exited with -11
           sta::FindRegClkPins::matchPin(sta::Pin*)

The timer's crash followed the warning that the LEF pin
``config_enable`` is missing from the partition's Liberty view. The top
was synthesized again from the new RTL and laid out again on the new
views, 129.168 um wide in place of 126.144, which widened the die to
308.88 um and moved the bumps. Run top-signoff-3 checks that layout.

3. Figures
==========

The figures that the run could give are below.

=========================== ====================
Figure                      Value
=========================== ====================
Setup slack                 +1.9 ps
Hold slack                  -39.4 ps (rst_n, shift)
Cell area                   2,074.8 um2
=========================== ====================

Drop and power could not be judged on this run.
