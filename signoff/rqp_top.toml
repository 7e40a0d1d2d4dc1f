# ------------------------------------------------------------------
# rqp_top.toml  Sign-off configuration of the top
# ------------------------------------------------------------------
include = ["signoff/rqp_top.limits.toml", "signoff/rqp_top_common.toml"]
design  = "design.json"

[files]
synth = "build/rqp_top/results/asap7/rqp_top/base/1_2_yosys.v"
def   = "build/rqp_top/results/asap7/rqp_top/base/6_final.def"
gds   = "build/rqp_top/results/asap7/rqp_top/base/6_final.gds"

# ------------------------------------------------------------------
# Memory-test fault run
# ------------------------------------------------------------------
# The same bench with a macro model whose bit 37 is stuck at 1; the run
# passes only when the memory test reports every macro as failing.
[[extra_bench]]
top      = "rqp_tb"
files    = ["tb/rqp_apb_master.sv", "tb/rqp_array_model.sv", "tb/rqp_stream_source.sv", "tb/rqp_tb.sv", "tb/models/fakeram_256x128_stuck.sv"]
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
files    = ["tb/rqp_apb_master.sv", "tb/rqp_array_model.sv", "tb/rqp_stream_source.sv", "tb/rqp_tb.sv",
            "tb/checkers/rqp_macro_quiet_checker.sv", "tb/checkers/rqp_gate_quiet_checker.sv",
            "tb/checkers/rqp_part_port_checker.sv", "tb/checkers/rqp_root_gate_checker.sv",
            "tb/checkers/rqp_rob_macro_checker.sv", "tb/checkers/rqp_quiet_bind.sv"]
plusargs = ["+test=workload", "+test=quarter", "+test=idle", "+test=random +seed=1", "+test=special",
            "+test=resets +seed=2", "+test=apb", "+test=bist", "+test=stall +seed=3", "+test=single",
            "+test=order", "+test=zero"]

# ------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------
# The 1.2 GHz grade: the core clock of the functional mode is 833.3 ps.
# The locked limits allow up to 888.8 ps (1.125 GHz), so the same run
# signs off the specification's clock and the grade.
[[goal]]
figure = "period_ns"
max    = 0.8334
