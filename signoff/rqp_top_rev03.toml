# ------------------------------------------------------------------
# rqp_top_rev03.toml  Sign-off configuration of metal revision 0x03
# ------------------------------------------------------------------
include = ["signoff/rqp_top.limits.toml", "signoff/rqp_top_common.toml"]
name    = "rqp_top-rev03"
design  = "build/eco/rev03/src/design.json"

# Release 1.4: ERROR.special masked during the handshake reset and ID
# revision 0x03, on the routed database of revision 0x02.
# The sources are the frozen ones with the revision's patches (eco/),
# and synth is the synthesis of its RTL.
[files]
synth = "build/rqp_top/rev03/synth/rqp_top.v"
def   = "build/rqp_top/results/asap7/rqp_top/rev03/6_final.def"
gds   = "build/rqp_top/results/asap7/rqp_top/rev03/6_final.gds"

# The change is routed on M2 to M7 and V1 to V6. The frozen check counts
# wires, vias and fill on a layer, so each V1 via that the change lands
# on a cell pin's M1 counts as a change of M1, and no change that wires a
# spare cell can keep M1 in that sense: M1 is left out of the list. The
# M1 mask is held instead by make check-masks-rev03 (a layer XOR of the
# two GDS files), which make signoff runs and which fails on any change
# of M1. V0, V7 and the M8 and M9 grid keep their masks against revision
# 0x02. Cells, their places, taps, decaps, fill and pins stay, so the
# base layers are still those of release 1.2.
[frozen]
start  = "build/rqp_top/results/asap7/rqp_top/rev02/6_final.def"
layers = ["V0", "V7", "M8", "V8", "M9"]
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
reason = "metal-only change of revision 0x03 on the spare cells left by revision 0x02; clock_tree is left out since spare flops may become sinks of its leaves"

# ------------------------------------------------------------------
# Targets of the change
# ------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Each pin that the patch moves leaves its old net and joins a new or
# existing one. The patch moves 13 pins: four spare gates leave the tie
# nets of islands i01, i02, i03 and i07 and join four new nets, and take
# their inputs from three base nets and from revision 0x02's net on
# prdata[0]'s D pin, which then loses that pin. That is 8 existing nets
# and 4 new ones, so 12 nets are routed again and no other may move.
[[goal]]
figure = "nets_rerouted"
max    = 12

# ------------------------------------------------------------------
# Crossings added by revision 0x02
# ------------------------------------------------------------------
# The zero-scale toggle of the RTL (u_regs.zero_toggle) stands on the
# spare flop that revision 0x02 gave it (build/rqp_top/rev02/place.json).
[[crossing]]
scheme = "synchroniser"
from   = ["spare_i05_dff_0"]
reason = "u_regs.zero_toggle, the zero-scale event toggle, built on spare flop spare_i05_dff_0 and read by u_regs.u_zero_sync on spares spare_i08_dff_1 and spare_i08_dff_0"

# ------------------------------------------------------------------
# Memory-test fault run
# ------------------------------------------------------------------
# The same bench with a macro model whose bit 37 is stuck at 1; the run
# passes only when the memory test reports every macro as failing.
[[extra_bench]]
top      = "rqp_tb"
files    = ["build/eco/rev03/src/tb/rqp_apb_master.sv", "build/eco/rev03/src/tb/rqp_array_model.sv", "build/eco/rev03/src/tb/rqp_stream_source.sv", "build/eco/rev03/src/tb/rqp_tb.sv", "build/eco/rev03/src/tb/models/fakeram_256x128_stuck.sv"]
plusargs = ["+test=bist_fault"]

# ------------------------------------------------------------------
# Reset and idle checks
# ------------------------------------------------------------------
# The same bench and runs with checkers bound into every SRAM macro,
# every clock gate and the partition ports: no macro enabled during a
# core reset or while the block is idle, no partition gate enabled while
# idle, no root gate of the top enabled while its branch has no work, no
# reorder-buffer macro enabled while its root gate is closed, and no
# partition ready during its reset or a memory test.
[[extra_bench]]
top      = "rqp_tb"
files    = ["build/eco/rev03/src/tb/rqp_apb_master.sv", "build/eco/rev03/src/tb/rqp_array_model.sv", "build/eco/rev03/src/tb/rqp_stream_source.sv", "build/eco/rev03/src/tb/rqp_tb.sv",
            "build/eco/rev03/src/tb/checkers/rqp_macro_quiet_checker.sv", "build/eco/rev03/src/tb/checkers/rqp_gate_quiet_checker.sv",
            "build/eco/rev03/src/tb/checkers/rqp_part_port_checker.sv", "build/eco/rev03/src/tb/checkers/rqp_root_gate_checker.sv",
            "build/eco/rev03/src/tb/checkers/rqp_rob_macro_checker.sv", "build/eco/rev03/src/tb/checkers/rqp_quiet_bind.sv"]
plusargs = ["+test=workload", "+test=quarter", "+test=idle", "+test=random +seed=1", "+test=special",
            "+test=resets +seed=2", "+test=apb", "+test=bist", "+test=stall +seed=3", "+test=single",
            "+test=order", "+test=zero"]
