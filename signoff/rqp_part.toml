# ------------------------------------------------------------------
# rqp_part.toml  Sign-off configuration of the partition
# ------------------------------------------------------------------
include = "signoff/rqp_part.limits.toml"
design  = "designs/rqp_part.json"

[files]
synth = "build/rqp_part/results/asap7/rqp_part/base/1_2_yosys.v"
def   = "build/rqp_part/results/asap7/rqp_part/base/6_final.def"
gds   = "build/rqp_part/results/asap7/rqp_part/base/6_final.gds"

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
# Every partition port faces a top register in the spine corridor, so
# each side of the transfer gets 150 ps (see the constraints document).
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.150]
output_ns = [0.0, 0.150]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 12

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rqp_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rqp_part.shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ------------------------------------------------------------------
# Power and drop
# ------------------------------------------------------------------
# The power runs set the workload to each of the bench runs workload,
# quarter and idle in turn.
[vars]
workload = "workload"

# Activity is counted over the steady part of the run only, between two
# times that the bench prints. The drop limit is judged with every SRAM
# accessed in every cycle, at the figure that the specification gives
# for that case.
[power]
workload = "test=$workload"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"
macro_mw.fakeram_256x128 = 4.5

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["max_data[15]"]
reason = "the local maximum is an absolute value, sent as BF16 with its sign bit 0 (Obernai-RQP Interface, sections 3.4 and 9.1)"

# ------------------------------------------------------------------
# Logic added after synthesis
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches the chains after global placement"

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
files    = ["rtl/rqp_act_in.sv", "rtl/rqp_apb_regs.sv", "rtl/rqp_coef_in.sv", "rtl/rqp_mbist.sv",
            "rtl/rqp_reset_sync.sv", "rtl/rqp_rob.sv", "rtl/rqp_scale.sv", "rtl/rqp_skid.sv", "rtl/rqp_sync.sv",
            "rtl/rqp_top.sv",
            "tb/rqp_apb_master.sv", "tb/rqp_array_model.sv", "tb/rqp_stream_source.sv", "tb/rqp_tb.sv",
            "tb/checkers/rqp_macro_quiet_checker.sv", "tb/checkers/rqp_gate_quiet_checker.sv",
            "tb/checkers/rqp_part_port_checker.sv", "tb/checkers/rqp_root_gate_checker.sv",
            "tb/checkers/rqp_rob_macro_checker.sv", "tb/checkers/rqp_quiet_bind.sv"]
plusargs = ["+test=workload", "+test=quarter", "+test=idle", "+test=random +seed=1", "+test=special",
            "+test=resets +seed=2", "+test=apb", "+test=bist", "+test=stall +seed=3", "+test=single",
            "+test=order"]

# ------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------
# The 1.2 GHz grade: the core clock of the functional mode is 833.3 ps.
# The locked limits allow up to 888.8 ps (1.125 GHz), so the same run
# signs off the specification's clock and the grade.
[[goal]]
figure = "period_ns"
max    = 0.8334
