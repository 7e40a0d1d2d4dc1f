.. ======================================================================
.. power-top.rst : top power of the three workloads, not run
.. ======================================================================

=================================================
Top run power-top: power of the three workloads
=================================================

1. Result
=========

``make power-top`` was started once the top's final DEF existed. Each of
its three sign-off runs stopped while reading the configuration, before
any check, so no power figure and no ratio was measured at the top.

.. code-block:: text

   SIGNOFF ERROR: -D workload: [vars] has no such entry
   SIGNOFF ERROR: -D workload: [vars] has no such entry
   SIGNOFF ERROR: -D workload: [vars] has no such entry
   power ratios: full     cannot read build/power/top_workload/report.json: [Errno 2] No such file or directory: 'build/power/top_workload/report.json' FAIL
   power ratio check: 0 of 3 runs read, 4 faults FAIL

2. Cause
========

``signoff/rqp_top.toml`` has no ``[vars]`` table, so the workload cannot
be chosen on the command line. The top's configuration needs the same
entries as the partition's: the variable ``workload``, and ``[power]``
with ``workload = "test=$workload"`` and the window figures
``power_from_ns`` and ``power_to_ns``. Each partition copy then counts
with the partition's power of its own run, so the partition's report of
the same workload must be the one that the top's ``rqp_part`` macro
reads. The power ratio check of the top stays failed until these
entries exist and the three runs are repeated.
