.. ======================================================================
.. release-6.rst : release 1.4.1, both metal revisions signed off
.. ======================================================================

==================================================
Run release-6: release 1.4.1 from a clean clone
==================================================

1. Run
======

A clean clone of commit ``a572c2c`` ran one command::

   make signoff SIGNOFF_FLAGS=--record THREADS=5 TOP_THREADS=4 SIGNOFF_CORES=8

and then, in the same clone, ``make signoff-release`` and ``make
handoff`` with the same settings. The commit differs from release-5's
(``24ca4fe``) in the sign-off configurations of the two revisions and in
documents: ``[frozen].layers`` of ``signoff/rqp_top_rev02.toml`` and
``rqp_top_rev03.toml`` names V0, V7, M8, V8 and M9, and
``signoff/pending`` is empty. No layout, RTL, bench or script of the base
or of either revision changed.

The run built the partition and the base top from the clone's own files,
and revision 0x02 on the base, and revision 0x03 on revision 0x02. It held
each final DEF to its recorded checksum, all ``OK``:

* ``flow/rqp_top/base.sha256`` (the base and the partition), by the
  make target;
* ``eco/rev02/final.sha256``, by the make target;
* ``flow/rqp_part/release.sha256`` and ``eco/rev03/final.sha256``, by
  ``sha256sum --check`` in the clone after the build.

It ran a whole sign-off run with ``--record`` on each of the four
configurations, and then every own check. ``make signoff`` started at
22:53 UTC and ended with exit 0 at 01:15 UTC (142 minutes). ``make
signoff-release`` took 40 minutes and ``make handoff`` 14. The clone stood beside the folder
of the locked limits, so ``lock`` was judged in every run.

2. Verdicts
===========

The verdicts of the whole runs and of the release runs are listed below.

=================  ===============================  ===============================  ===================
Configuration      Whole run with ``--record``      ``signoff run --release``        release-5
=================  ===============================  ===============================  ===================
rqp_part           SIGNOFF PASS, 28 passed          SIGNOFF PASS, 29 passed          PASS, PASS
rqp_top (base)     SIGNOFF PASS, 29 passed          not run                          PASS
rqp_top-rev02      SIGNOFF PASS, 30 passed          not run                          OPEN (frozen)
rqp_top-rev03      SIGNOFF PASS, 30 passed          SIGNOFF PASS, 31 passed          OPEN, FAIL (frozen)
=================  ===============================  ===============================  ===================

Both revisions now pass ``frozen`` with 11 of 11 items, where release-5
had 11 of 12 with ``layer/M1`` open:

.. code-block:: text

   release-6, rqp_top-rev02:  PASS  frozen       11 of 11 items passed, 50 s
   release-6, rqp_top-rev03:  PASS  frozen       11 of 11 items passed, 53 s
   release-5, rqp_top-rev03:  OPEN  frozen       11 of 12 items passed, 55 s
           fail layer/M1: 12 changes: _01578_ (VIA12 new at 171.909 106.605), ...

The item left the check because M1 left the configuration's list. The
frozen check counts the vias on a layer as well as its wires, and each of
those VIA12 sits on a cell pin's M1. The M1 mask stays held by the layer
XOR, which the run passed on both revisions:

.. code-block:: text

   gds_layer_xor: 12 of 48 layers differ: 20/0 M2 drawing, 21/0 V1 drawing, ... 70/0 M7 drawing
   gds_layer_xor: M1 unchanged, pass

``goals`` passed 7 of 7 items on each revision: no cell added, removed,
resized or moved, and ``nets_rerouted`` within 80 and 12.

3. Figures
==========

Every figure of the four sign-off reports equals release-5's but the
RTL simulation's run time (``rtl_simulation_s``), and every own check's
result lines equal release-5's but their run times. The released figures
are therefore those of release-5, now measured by release-6:

=====================================  ==============================
Figure                                 release-6 (revision 0x03)
=====================================  ==============================
Top setup and hold slack               +25.0 ps, +9.6 ps
Flat setup (SS) and hold (FF)          +21.3 ps, +9.6 ps
Partition setup and hold               +21.9 ps, +10.9 ps
Top wire (um)                          202,826
Top power, whole block (mW)            175.55
Top cells after synthesis              7,426
Scan                                   40 chains, 22,141 flops
Clock-gated flops, partition and top   98.0%, 97.2%
SLVT share, partition and top          5.2%, 0.9%
Idle and quarter over full, block      5.5%, 31.1%
Same, the top's own cells              11.9%, 35.6%
IR drop, partition and top             0.274%, 1.126%
SRAM enabled without a request         0 of 6,358,316
Longest scale loop                     7 cycles, 681 tokens
Coverage, top (lines, branches)        99.5%, 99.6%
Mutants, top (all, control)            29 of 30, 18 of 20
Memory test on final netlists          passes, fault seen
=====================================  ==============================

The own checks' reports differ from release-5's only in run times and in
the SHA-256 of the SPEF files that flat timing names, while its results
are equal (``func SS setup WNS 21.3``, ``func FF hold WNS 9.6``).
``runs/signoff.csv`` was written again with the same values.

4. Hand-off
===========

``make handoff`` in the clone at ``a572c2c`` passed:

.. code-block:: text

   timing model SS: 1964 arcs checked, at most 10 ps optimistic and 25 ps pessimistic against flat timing, 0 faults pass
   hand-off constraints of rqp_top: 2 files, 0 faults, at most 1 ps from sign-off PASS
   scan description: 40 chains, 22141 of 22141 flops (22136 scan flops, 5 spare flops in use), 0 faults, build/handoff_work/rqp_top_scan.txt PASS
   spare cell check: 95 spares left and 48 in use in 11 islands, 217 inputs of spares left, 0 not tied or driven, 0 faults, list build/handoff_work/rqp_top_spares.csv pass
   handoff: 61 files in build/handoff, commit a572c2c2ce0b5ee7de5c5e5ca1ac63e183ff0eb5 PASS

Every sign-off report had a ``PASS`` verdict, so the manifest names no
open item. The manifest gave release-5 as the run of each file, because
the run names were the make file's defaults. The defaults now name
release-6. The set was made again at commit ``ba1d0aa``, in the same
clone and on the same build, in 19 minutes, and its manifest names
release-6 for every file that a run made:

.. code-block:: text

   handoff: 61 files in build/handoff, commit ba1d0aa599dc7d2b70c623a841a1e55714612d8e PASS

The top's timing models are within 7.9 ps pessimistic and 6.5 ps
optimistic of flat timing at SS (``scan_in[24]``), as in release-5.

5. Speed Study
==============

Run speed-1 (``runs/speed-1.rst``) ran beside this run, at four threads
in folders of its own, and used none of its files.
