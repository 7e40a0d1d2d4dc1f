.. ======================================================================
.. power-part.rst : partition power of the three workloads
.. ======================================================================

=========================================================
Partition run power-part: power of the three workloads
=========================================================

1. Result
=========

The sign-off command's power check ran three times on the partition's
final layout (DEF with SHA-256 prefix ``65529da47f97``), once for each
workload of the testbench. Each run simulated the bench on the final
netlist in all four partitions, counted the activity of ``u_part0`` over
the steady part of the run, and took parasitics extracted from the
layout at the typical corner in mode ``func``. All three passed, with
every pin annotated and ``clk`` at 0.888 ns.

.. code-block:: text

   PASS  power        3 of 3 items passed, 250 s
           note: activity is counted from 1332.4 to 22982.8 ns of the run's 23868.2
   figures: power_mw=41.238
   PASS  power        3 of 3 items passed, 227 s
           note: activity is counted from 1172.6 to 30263.5 ns of the run's 30618.2
   figures: power_mw=33.839
   PASS  power        3 of 3 items passed, 229 s
           note: activity is counted from 3202.6 to 7398.2 ns of the run's 8638.22
   figures: power_mw=31.109

The windows and figures of the three runs are listed below. The
standard-cell power is ``power_mw`` less ``macro_power_mw``. The macro
figure holds the four SRAMs' Liberty power and the 4.5 mW that the
configuration adds to each of them in every workload.

============  ======================  =========  =========  ==============  ===========================
Workload      Window (ns)             Total mW   Macro mW   Std. cell mW    Run folder
============  ======================  =========  =========  ==============  ===========================
Full load     1,332.4 to 22,982.8     41.238     30.701     10.537          ``build/power/part_workload``
Quarter rate  1,172.6 to 30,263.5     33.839     30.653     3.186           ``build/power/part_quarter``
Idle          3,202.6 to 7,398.2      31.109     30.632     0.477           ``build/power/part_idle``
============  ======================  =========  =========  ==============  ===========================

``scripts/power_ratios.py`` gave the ratios below from the three
reports.

==================  ========  =====  ======
Ratio               Measured  Limit  Result
==================  ========  =====  ======
Idle / full load    4.5%      15%    pass
Quarter / full      30.2%     40%    pass
==================  ========  =====  ======

2. Windows
==========

The full-load window runs from the first to the last activation beat
accepted, so it holds six 8,192-channel tokens and the load of the
second coefficient set during token 0. The quarter-rate window does the
same over eight 2,048-channel tokens at one beat every 8 cycles. The
idle window is the bench's own idle stretch of 4,725 cycles after two
tokens, with register reads and writes and no stream beat. The edges
were taken from a run of the RTL bench in the simulator and written into
the configuration as numbers for each run. In the sign-off command's own
run of the bench the same events come two cycles earlier (token 0 starts
at cycle 1,499 against 1,501, and the idle stretch at 3,200.8 ns), so
each edge may lie up to two cycles after its event.

The configuration now names the windows by the figures
``power_from_ns`` and ``power_to_ns``, which each of the three bench runs
must print. The bench does not print them yet, so ``make power-part``
and the power and drop checks of a whole sign-off run fail until it
does.

3. Remarks
==========

An earlier full-load run on the layout before the last rebuild gave
41.243 mW total and 10.542 mW of standard cells. It was repeated on the
layout of the other two runs, so that the three figures come from the
same netlist.

The split of the standard-cell figures, summed from each run's
``power/instances.tsv`` over every instance but the four SRAMs, is given
below.

============  ===========  ============  ==========
Workload      Internal mW  Switching mW  Leakage mW
============  ===========  ============  ==========
Full load     6.436        4.072         0.029
Quarter rate  1.921        1.236         0.030
Idle          0.253        0.180         0.043
============  ===========  ============  ==========

The four SRAMs' Liberty internal power is 12.1 mW in every run, idle
included, where no SRAM is enabled, so the macro figure does not follow
the enables.

Glitch power is not counted, because the activity comes from a
simulation without cell delays. The SRAM figures rest on the macro's
Liberty and the configured 4.5 mW, so the totals are estimates. The
standard-cell figures do not depend on them.
