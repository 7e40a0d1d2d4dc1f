.. ======================================================================
.. power-top.rst : top power of the three workloads
.. ======================================================================

===============================================
Top run power-top: power of the three workloads
===============================================

1. Result
=========

The sign-off command's power check ran three times on the top's final
layout of run top-signoff-6, once for each workload of the testbench, with
the workload and its steady window chosen by ``-D workload=...`` and the
window figures that the bench prints. A first attempt stopped at once
because the top's configuration had no ``[vars]`` table yet; the table was
added and the three runs made again. Each run counts the four partitions at
the power of their own passing sign-off run, so the partitions appear among
the macros, and the standard-cell figure below is the top's own cells.

The figures are listed below.

============  =========  =========  ==============  ===========================
Workload      Total mW   Macro mW   Std. cell mW    Run folder
============  =========  =========  ==============  ===========================
Full load     182.294    180.282    2.012           ``build/power/top_workload``
Quarter rate  181.219    180.272    0.948           ``build/power/top_quarter``
Idle          180.784    180.268    0.516           ``build/power/top_idle``
============  =========  =========  ==============  ===========================

2. Ratios
=========

The whole block's standard-cell power adds four copies of the partition's
figure of the same workload (run power-part, instance ``u_part0``) to the
top's own. ``make power-block`` gives the ratios below, and ``make
power-top`` the top's own cells alone.

=====================  =================  ==================  =====
Ratio                  Whole block        Top's own cells     Limit
=====================  =================  ==================  =====
Idle / full load       5.5% (2.42 mW)     25.7%               15%
Quarter / full load    31.0% (13.69 mW)   47.1%               40%
=====================  =================  ==================  =====

The whole block meets both limits. The top's own cells alone do not. Of
their 0.516 mW in idle, 0.355 mW is in clock cells, which run in idle too:
the tree that feeds the free-running spine flops, the clock pins of the
branch gates, the two SRAMs and the partitions' clock pins.

An earlier version of this record gave 0.284 mW of the idle figure as the
leakage of the top's own cells. That figure is the run's
``leakage_power_mw``, which also counts the leakage in the views of the
partitions and SRAMs. The run's per-instance table
(``power/instances.tsv``) gives 0.026 mW of leakage for the top's own
cells, of which 0.020 mW is in 1,113 SLVT cells, and 0.003 mW in total for
the 2,779 hold buffers in idle. The miss is therefore clock power in branches
without work, not leakage. The table splits the top's own cells as follows
(mW).

=======================  ======  ========  ==========
Class                    Idle    Quarter   Full load
=======================  ======  ========  ==========
Clock-tree leaf buffers  0.172   0.305     0.505
Clock-tree trunk         0.145   0.163     0.197
SRAM clock buffers       0.032   0.032     0.032
Flops                    0.134   0.208     0.455
Clock gates              0.005   0.049     0.102
Hold buffers             0.003   0.032     0.144
Other buffers, logic     0.025   0.158     0.576
Total                    0.516   0.948     2.012
=======================  ======  ========  ==========

The miss of the top's own cells is listed in ``signoff/pending``.

The partitions' power is that of ``u_part0`` taken four times, and the
SRAMs count at 4.5 mW each in every workload for the drop analysis, so the
macro figures do not follow the workload.
