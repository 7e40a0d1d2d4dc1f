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
their 0.516 mW in idle, 0.355 mW is in clock cells and 0.284 mW is leakage,
which is the same in every workload (the power reports split the total by
cell class and by kind, so the two overlap). The leakage comes from 16,119
placed cells, of which 2,573 are hold buffers, and the clock power from the
tree that feeds the spine logic and the partitions' clock pins, which runs
in idle too. Root clock gates for the partitions and a threshold swap of
cells with slack would move these figures, and neither is built. The miss
of the top's own cells is listed in ``signoff/pending``.

The partitions' power is that of ``u_part0`` taken four times, and the
SRAMs count at 4.5 mW each in every workload for the drop analysis, so the
macro figures do not follow the workload.
