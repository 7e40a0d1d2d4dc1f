.. ======================================================================
.. eco-timing-1.rst : final timing of the change flow against sign-off
.. ======================================================================

=============================================================
Run eco-timing-1: the change flow's final timing and sign-off
=============================================================

1. Finding
==========

In eco-4 sign-off's slack check found a setup miss of -41.9 ps at SS into
the toggle's spare flop, and the flow's final report of the variant did
not show it. On the layout of release-4 the two still disagreed: the
flow's summary (``6_final_timing.txt``) gave SS setup +178.3 ps and FF
setup +420.2 ps, where sign-off gave +25.1 ps and +188.2 ps. The layout
of release-4 was timed again in the router with each set-up of the two
sides in turn, and three causes were found.

The summary took the slack of the first path group that the timer
printed, not the worst of all groups. The ``set_max_delay`` bounds of the
clock crossings and of ``rst_n`` form the group ``path delay``, which is
printed ahead of ``clk``, so the summary showed that group's slack. The
same log of release-4 held the true worst:

.. code-block:: text

   ss         setup       178.3 ps          6_final_timing.txt, group "path delay"
   worst slack max 18.7                     6_report.log
   u_part3/quant_ready (rqp_part)  701.0  682.3   18.7 (MET)      group clk

To show the effect on a miss like eco-4's, the wire into the toggle
(``spare_i08_inv_0/Y`` to ``spare_i05_dff_0/D``) was given 100 ps more
delay in a scratch session. The clock group then failed, and the old
summary still passed:

.. code-block:: text

   spare_i05_dff_0/D (DFFHQNx1_ASAP7_75t_L) 1085.1 1129.7  -44.7 (VIOLATED)
   ss         setup       178.3 ps                          old summary
   func   ss   setup       -44.7 ps  spare_i05_dff_0/D      new summary

The router's extraction is not the sign-off extraction. Over the 14,863
nets that both files hold, the router's SPEF has 34.83 pF of wire
capacitance and sign-off's 32.59 pF, a median of 12.6% more per net, with
resistance within 2%. The router's extraction options (``-cc_model``,
``-context_depth`` and its older versions) came no closer than 4% per
net. On the router's wires the flow's worst setup path at SS was
``u_part3/quant_ready`` at +18.7 ps, which sign-off times at +31.4 ps,
and its own worst, ``u_act_in.u_port.in_ready``, came 6.1 ps below
sign-off's. The same session on sign-off's SPEF gave +25.0 ps at
``in_ready``. An extraction of the change's DEF by OpenROAD, with the cut
resistances that sign-off sets, is identical to sign-off's SPEF.

The router's timer counts the inputs of a gate that one net drives as
switching together, and the sign-off timer does not. On the worst shift
path at SS this added 4.7 ps at ``_09951_`` (AO33x2), and the path read
+187.5 ps against sign-off's +192.9 ps. ``set_joint_inputs 0`` removes it.

Two other suspects were ruled out. The clocks reach every patched flop:
``spare_i05_dff_0`` is clocked from ``clkbuf_free_0`` with a propagated
clock on both sides, and its setup slack from ``u_scale.scale_q[2]``
(+56.2 ps in the flow against +66.2 ps) differs only by the wires. The flow times as many endpoints as sign-off
(6,428 setup and 6,377 hold in the functional mode, 6,425 and 6,376 in
shift), so no clock gate leaves its flops untimed. The corner's Liberty
is the same on both sides, and the SPEF reaches all four scenes.

2. Fix
======

* ``stage_reports`` (``flow/rqp_top/modes.tcl``) takes the worst slack
  over all path groups, and writes mode, corner, check, slack and
  endpoint on each line. The detailed reports list their paths by slack.
* The change flow extracts its DEF as sign-off does
  (``flow/rqp_top/final_rc.tcl`` on OpenROAD, rule ``eco_rc.spef`` in
  ``flow/eco.mk``) and hands the file to the final report as
  ``FINAL_SPEF``.
* ``post_final.tcl`` reads those wires before the constraints and again
  after them, as sign-off does, sets the router's timer to time inputs
  one by one (``signoff_timing`` in ``tools/router_hooks.tcl``), and reads
  the constraints without the 50 ps output margins that the repair stages
  keep for flat timing.
* ``scripts/eco_timing_compare.py`` compares the summary with sign-off's
  ``report.json``, and ``make check-eco-timing`` runs it with a tolerance
  of 3 ps and the same endpoint required. It is part of
  ``signoff-checks``.

The final DEF and netlist are written before the hook runs, and did not
change: the report stage run again on release-4's database wrote the
same ``6_final.def`` and ``6_final.v``, byte for byte, and on the base's
database the DEF matched ``flow/rqp_top/base.sha256``.

3. Results
==========

The report stage was run again on copies of release-4's databases of the
variant eco and of the base, and ``signoff run --only
corners,parasitics,slack`` timed the same DEFs. The table below gives the
worst path of each mode, corner and check on the variant eco, first as
the old summary gave it and as the old reports held it, then as the new
report gives it, beside sign-off. Slacks are in ps.

======  ======  =====  ==========  ===========  ==========  ==========  ==========================================
Mode    Corner  Check  Old         Old worst    New         Sign-off    Endpoint (new and sign-off)
                       summary     in reports   report
======  ======  =====  ==========  ===========  ==========  ==========  ==========================================
func    SS      setup  +178.3      +18.7 (1)    +25.0       +25.1       ``u_act_in.u_port.in_ready$_SDFF_PP0_/D``
func    SS      hold   +31.4       +31.4        +31.4       +31.4       ``u_core_reset.rst_n_out$_DFF_P_/SI``
func    FF      setup  +420.2      +186.8       +190.4      +188.2      ``u_root_coef.u_icg/ENA``
func    FF      hold   +9.8        +9.8         +9.6        +9.6        ``u_core_reset.rst_n_out$_DFF_P_/SI``
shift   SS      setup  +178.3      +178.3       +192.9      +192.9      ``u_regs.config_ack$_SDFFE_PP0P_/D``
shift   SS      hold   +31.4       +31.4        +31.4       +31.4       ``u_core_reset.rst_n_out$_DFF_P_/SI``
shift   FF      setup  +549.3      +549.3       +555.7      +555.8      ``u_regs.config_ack$_SDFFE_PP0P_/D``
shift   FF      hold   +9.8        +9.8         +9.6        +9.6        ``u_core_reset.rst_n_out$_DFF_P_/SI``
======  ======  =====  ==========  ===========  ==========  ==========  ==========================================

(1) At ``u_part3/quant_ready``, a different endpoint.

On the base of release 1.2 the new report and sign-off agree on every row
to 0.1 ps, with SS setup at ``u_part3/quant_ready`` (+31.9 ps) and FF
hold at ``u_core_reset.rst_n_out`` (+10.5 ps), which are release-3's
sign-off figures.

FF setup on the variant eco stays 2.2 ps apart. Its path starts at the
port ``coef_valid``, whose budget counts from a reference register that
the sign-off helper picks nearest the mean clock arrival. Sign-off times
each corner in a session of its own and picks ``u_act_in.u_west.out_data[5]``
at SS and ``u_scale.result_sig[1]`` at FF. The flow's report holds both
corners in one session, where the helper picks one register for both.

Paths below the worst can still differ. Into the toggle
(``spare_i05_dff_0/D`` from ``u_scale.scale_q[2]``) the new report gives
+74.3 ps at SS and sign-off +66.2 ps. Both read the same wires and the
same AOI22x1 delay, but the sign-off timer gives ``spare_i08_aoi22_0/Y``
a falling slew of 64.7 ps, the worst over all its inputs, and the router
35.1 ps, so the next inverter is 7.5 ps faster in the router.

4. Not Done
===========

The eco-4 layout was not kept, so its miss was shown again only by the
delayed wire of section 1, not on its own layout. The final report still
times both corners in one session, which leaves the FF port paths up to
a few ps from sign-off's, and the router's slews at gates with several
inputs can be lower than the sign-off timer's (section 3). Timing the
final report in the open timer, one mode and corner a session, would
remove both and was not tried. Until then sign-off's slack check stays
the judge of a changed layout, and ``check-eco-timing`` only holds the
worst paths. The partition's ``stage_reports``
(``flow/rqp_part/reports.tcl``) takes the first path group in the same
way; the partition has the one group ``clk``, so its figures are right,
and it was left unchanged with the partition's frozen layout. The GDS
step and a whole ``make signoff`` were not run.
