# ------------------------------------------------------------------
# rqp_top.toml  Sign-off configuration of the top level
# ------------------------------------------------------------------
include = "signoff/rqp_top.limits.toml"
design  = "design.json"

[files]
synth = "build/rqp_top/synth/rqp_top.v"
def   = "build/rqp_top/final/rqp_top.def"
gds   = "build/rqp_top/final/rqp_top.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rqp_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rqp_top.shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The partition is hardened. Its abstract and timing views come from
# its routed layout, one corner a session.
[[macro]]
name = "rqp_part"
lef  = "build/rqp_part/views/rqp_part.lef"
gds  = "build/rqp_part/final/rqp_part.gds"
lib  = { slow = "build/rqp_part/views/rqp_part_ss.lib", typical = "build/rqp_part/views/rqp_part_tt.lib", fast = "build/rqp_part/views/rqp_part_ff.lib" }

# ------------------------------------------------------------------
# Power and drop
# ------------------------------------------------------------------
# Every SRAM counts as accessed in every cycle, at the specification's
# figure for that case. The grid is fed only at the bumps, 6 x 4 at a
# 50 um pitch, each on the centre line of its own net's M9 strap (the
# floorplan step lists them beside its database).
[power]
macro_mw.fakeram_256x128 = 4.5
sources.VDD = [
    ["M9", 27.800, 33.672],
    ["M9", 27.800, 133.672],
    ["M9", 77.800, 83.672],
    ["M9", 77.800, 183.672],
    ["M9", 127.800, 33.672],
    ["M9", 127.800, 133.672],
    ["M9", 177.800, 83.672],
    ["M9", 177.800, 183.672],
    ["M9", 227.800, 33.672],
    ["M9", 227.800, 133.672],
    ["M9", 277.800, 83.672],
    ["M9", 277.800, 183.672],
]
sources.VSS = [
    ["M9", 24.600, 83.672],
    ["M9", 24.600, 183.672],
    ["M9", 74.600, 33.672],
    ["M9", 74.600, 133.672],
    ["M9", 124.600, 83.672],
    ["M9", 124.600, 183.672],
    ["M9", 174.600, 33.672],
    ["M9", 174.600, 133.672],
    ["M9", 224.600, 83.672],
    ["M9", 224.600, 183.672],
    ["M9", 274.600, 33.672],
    ["M9", 274.600, 133.672],
]

# ------------------------------------------------------------------
# Logic added after synthesis
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps the top's flops for scan flops after the floorplan and stitches its eight chains to scan_in[39:32] and scan_out[39:32] after global placement, in place of the ties of the RTL"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where the pclk flops join a chain of clk flops, so that each domain captures the shifted bit whatever the skew between the two trees"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------
# Resets, asynchronous at the pins, each into a two-stage synchronizer
# of its own clock.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asynchronous at the pin, synchronized by u_core_reset into clk"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func"]
reason = "APB reset, asynchronous at the pin, synchronized by u_apb_reset into pclk"

# Each domain sees the other's reset through a synchronizer, which
# returns both sides of every handshake to idle.
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.prst_n", "rst_core_n"]
reason = "each domain's synchronized reset, seen by the other domain to reset its side of the handshakes"

# Request and acknowledge of the configuration and memory-test
# handshakes, the sticky special-input toggle, and the core status bits,
# each from a flop of its own domain.
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.config_req", "u_regs.config_ack", "u_regs.bist_req", "u_regs.bist_ack",
          "u_regs.special_toggle", "u_regs.status_c"]
reason = "one-bit handshake levels, a toggle and status levels, each from a flop and into a two-stage synchronizer"

# Data held by the handshakes.
[[crossing]]
scheme = "qualified"
from   = ["u_regs.config_data"]
reason = "CTRL and HIDDEN values, held in pclk while the configuration request is up, and taken by the core only with the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.bist_result"]
reason = "the refused flag of a memory-test start, held with the acknowledge and read in pclk at the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.fail_bits"]
reason = "memory-test fail bits, static while the test is done, sampled in pclk at the edge of the synchronized done bit"

# ------------------------------------------------------------------
# Memory-test fault run
# ------------------------------------------------------------------
# The same bench with a macro model whose bit 37 is stuck at 1; the run
# passes only when the memory test reports every macro as failing.
[[extra_bench]]
top      = "rqp_tb"
files    = ["tb/rqp_apb_master.sv", "tb/rqp_array_model.sv", "tb/rqp_stream_source.sv", "tb/rqp_tb.sv", "tb/models/fakeram_256x128_stuck.sv"]
plusargs = ["+test=bist_fault"]
