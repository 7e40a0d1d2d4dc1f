.. ============================================================================
.. README.rst
.. Table of layout runs
.. ============================================================================

====
Runs
====

Every layout run that decided something is listed below, with its record
where one exists. Timing is at SS (setup) and FF or SS as stated (hold), in
ps; placed figures use ideal clocks and estimated wires. Routed figures
are on extracted wires (part-route-1 on global routes), and where a
sign-off run judged the layout they are its own, over both modes and all
corners. Cell area counts standard cells and taps, without the SRAMs.
The record of part-cts-2 is part of part-signoff-1. Runs part-signoff-5
and after are on the make flow of OpenROAD-flow-scripts (record
make-flow-1). The power runs power-top-2 to power-top-5 have records of
their own. Runs release-1 to release-3 built both levels from a clean
clone with ``make signoff`` (records release-1 to release-3). The runs
tapeout-base-1 to -5 brought in the spares, the decaps and the top's late
clock branches (record tapeout-base-1); the WNS of runs 2 and 3 is the
flow's own, against budgets tighter than the constraints'. Runs eco-1 to
eco-7 made the functional change of release 1.3 in metal on the spares of
the rebuilt release 1.2 top (record eco-1); no cell was added or moved, so
their cell area is the base's, and their routing was incremental, with no
global-route overflow figure. Runs eco-4 to eco-7 were judged by sign-off's
logic and slack checks alone. Record synth-delta-1 explains the top's
synthesized cell count between release-2 and release-3. Run eco-timing-1
is the final report of release-4's variant eco made again after its fix
(record eco-timing-1). The WNS of eco-1 is the old summary's figure,
which gave the first path group rather than the worst. Run release-5
built the partition, the base top (``rqp_top``) and metal revisions 0x02
and 0x03 from a clean clone and signed off each (record release-5). Run
release-6 did the same for release 1.4.1, with the revisions' frozen
tables corrected, to the same DEFs (record release-6). Run
speed-1 is a study of the released function at a core period of 833.3
ps, taken to global route, with a control at the released 888.8 ps; its
figures are on wires estimated from the global routes (record speed-1).
Run scan-spares-1 put the spare flops of both levels on the scan chains,
judged by sign-off's timing groups alone (record scan-spares-1). Runs
part-a to part-f and top-a to top-k closed both levels at 833.3 ps, judged
by sign-off's slack and clock checks and flat timing (record grade-1).
Run release-7 built release 2.0 at 833.3 ps from a clean clone (record
release-7). Run top-a laid out the top of release 2.0.1 in the working
checkout, judged by sign-off's timing groups and flat timing, and run
release-8 built release 2.0.1 from a clean clone (record release-8).

==============  =========  ================  ========  =======  =========  ========  =====  ===============
Run             Level      Stage reached     WNS       TNS      Hold WNS   Overflow  DRC    Cell area (um²)
==============  =========  ================  ========  =======  =========  ========  =====  ===============
part-place-1    rqp_part   detailed place    +29.6     0        n/a        n/a       n/a    3,651
top-place-1     rqp_top    detailed place    +48.7     0        -21.9      0         n/a    n/a
part-route-1    rqp_part   detailed route    +22.3     0        +15.0      53        0      4,198
part-route-2    rqp_part   detailed route    +23.0     0        +16.5      5         0      4,214
part-route-3    rqp_part   detailed route    +20.2     0        +15.0      1         0      not kept
part-signoff-1  rqp_part   GDS, sign-off     +28.9     0        +14.2      0         0      4,210
part-cts-2      rqp_part   GDS, timing only  +36.6     0        +14.0      0         0      4,168
part-signoff-2  rqp_part   GDS, sign-off     +36.6     0        +14.0      0         0      4,168
part-signoff-3  rqp_part   GDS, sign-off     +24.5     0        +14.1      0         0      4,164
top-scan-1      rqp_top    clock tree        -3542.4   -6904.6  -7.0       n/a       n/a    n/a
top-cts-1       rqp_top    GDS               +23.6     0        -58.8      0         0      n/a
top-route-1     rqp_top    GDS               +16.6     0        -39.6      0         0      2,125
top-signoff-1   rqp_top    GDS, sign-off     +6.2      0        -42.5      0         0      2,033
top-signoff-2   rqp_top    GDS, sign-off     +1.9      0        -39.4      0         0      2,075
top-signoff-3   rqp_top    GDS, sign-off     +7.3      0        -43.8      0         0      2,108
top-signoff-4   rqp_top    GDS, sign-off     +33.9     0        +16.9      0         0      2,116
top-signoff-5   rqp_top    GDS, DRC, LVS     +33.9     0        +16.9      0         0      2,116
part-signoff-4  rqp_part   GDS, sign-off     +26.6     0        +16.0      0         0      4,167
top-signoff-6   rqp_top    GDS, sign-off     +33.9     0        +16.9      0         0      2,116
part-signoff-5  rqp_part   GDS, sign-off     +18.5     0        +10.6      0         0      4,100
top-signoff-7   rqp_top    GDS, sign-off     +5.7      0        +11.8      0         0      2,007
top-signoff-8   rqp_top    GDS, sign-off     +7.3      0        +12.7      0         0      2,004
release-1       rqp_part   GDS, sign-off     +18.5     0        +10.6      0         0      4,100
release-1       rqp_top    GDS, sign-off     +11.5     0        +11.8      0         0      1,914
release-2       rqp_part   GDS, sign-off     +18.5     0        +10.6      0         0      4,100
release-2       rqp_top    GDS, sign-off     +8.5      0        +13.9      0         0      1,956
tapeout-base-1  rqp_part   GDS, sign-off     +19.8     0        +12.7      0         0      4,128
tapeout-base-2  rqp_top    GDS, flow only    -9.9      -10.0    n/a        0         0      n/a
tapeout-base-3  rqp_top    GDS, flow only    -12.2     -17.2    n/a        0         0      n/a
tapeout-base-4  rqp_part   GDS, sign-off     +21.9     0        +10.9      0         0      4,139
tapeout-base-4  rqp_top    GDS, sign-off     +36.1     0        n/a        0         0      n/a
tapeout-base-5  rqp_top    GDS, sign-off     +31.9     0        +10.5      0         0      1,943
release-3       rqp_part   GDS, sign-off     +21.9     0        +10.9      0         0      4,139
release-3       rqp_top    GDS, sign-off     +31.9     0        +10.5      0         0      1,943
eco-1           rqp_top    GDS, flow only    +180.1    0        -120.6     n/a       0      1,943
eco-4           rqp_top    GDS, sign-off     -41.9     -41.9    n/a        n/a       0      1,943
eco-5           rqp_top    GDS, sign-off     +28.2     0        +12.2      n/a       0      1,943
eco-6           rqp_top    GDS, sign-off     +28.3     0        +9.6       n/a       0      1,943
eco-7           rqp_top    GDS, sign-off     +25.1     0        +9.6       n/a       0      1,943
eco-timing-1    rqp_top    final report      +25.0     0        +9.6       n/a       0      1,943
release-5       rqp_part   GDS, sign-off     +21.9     0        +10.9      0         0      4,139
release-5       rqp_top    GDS, sign-off     +31.9     0        +10.5      0         0      1,943
release-5       top 0x02   GDS, sign-off     +25.1     0        +9.6       n/a       0      1,943
release-5       top 0x03   GDS, sign-off     +25.0     0        +9.6       n/a       0      1,943
release-6       rqp_part   GDS, sign-off     +21.9     0        +10.9      0         0      4,139
release-6       rqp_top    GDS, sign-off     +31.9     0        +10.5      0         0      1,943
release-6       top 0x02   GDS, sign-off     +25.1     0        +9.6       n/a       0      1,943
release-6       top 0x03   GDS, sign-off     +25.0     0        +9.6       n/a       0      1,943
speed-1         rqp_part   GRT, 833.3 ps     -66.2     -308.2   +4.7       0         n/a    n/a
speed-1         rqp_top    GRT, 833.3 ps     -43.0     -56.4    +11.1      0         n/a    n/a
speed-1         rqp_part   GRT, 888.8 ps     -23.6     -23.6    +15.0      0         n/a    n/a
speed-1         rqp_top    GRT, 888.8 ps     +2.0      0        +11.0      0         n/a    n/a
scan-spares-1   rqp_part   GDS, timing only  +19.4     0        +9.1       n/a       n/a    n/a
scan-spares-1   rqp_top    GDS, timing only  +14.7     0        +7.4       n/a       n/a    n/a
part-a          rqp_part   GDS, 833.3 ps     +21.1     0        +3.6       n/a       n/a    n/a
part-f          rqp_part   GDS, 833.3 ps     +19.2     0        +13.2      n/a       n/a    n/a
top-b           rqp_top    GDS, 833.3 ps     +9.3      0        +6.9       n/a       n/a    n/a
top-f           rqp_top    GDS, 833.3 ps     -9.6      n/a      n/a        n/a       n/a    n/a
top-k           rqp_top    GDS, 833.3 ps     +21.1     0        +7.6       n/a       n/a    n/a
release-7       rqp_part   GDS, sign-off     +19.2     0        +13.2      0         0      4,185
release-7       rqp_top    GDS, sign-off     +21.1     0        +7.6       0         0      1,962
top-a           rqp_top    GDS, timing only  +14.8     0        +10.3      n/a       n/a    n/a
release-8       rqp_part   GDS, sign-off     +19.2     0        +13.2      0         0      4,185
release-8       rqp_top    GDS, sign-off     +14.8     0        +10.3      0         0      1,990
==============  =========  ================  ========  =======  =========  ========  =====  ===============
