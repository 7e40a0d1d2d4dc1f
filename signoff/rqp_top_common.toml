# ------------------------------------------------------------------
# rqp_top_common.toml  Top-level settings shared by every layout
# ------------------------------------------------------------------
# The top and each later metal revision include these settings. Each
# configuration names its own design description, layout and benches.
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
# its routed layout, one corner a session; part_views and part_gds can
# name another copy of them.
[[macro]]
name = "rqp_part"
lef  = "$part_views/rqp_part.lef"
gds  = "$part_gds"
lib  = { slow = "$part_views/rqp_part_ss.lib", typical = "$part_views/rqp_part_tt.lib", fast = "$part_views/rqp_part_ff.lib" }

# ------------------------------------------------------------------
# Power and drop
# ------------------------------------------------------------------
# Every SRAM counts as accessed in every cycle, at the specification's
# figure for that case. The grid is fed only at the bumps, 6 x 4 at a
# 50 um pitch. Each bump lands on its own net's M9 strap over a pad of
# 16 um, fed at points 2 um apart on the strap's centre line (the
# floorplan step lists them beside its database).
# The power runs set the workload to each of the bench runs workload,
# quarter and idle in turn, and count activity between two times that the
# bench prints. Each partition counts with its own sign-off run's power.
[vars]
workload   = "workload"
part_views = "build/rqp_part/views"
part_gds   = "build/rqp_part/final/rqp_part.gds"

[power]
workload = "test=$workload"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"
macro_mw.fakeram_256x128 = 4.5
sources.VDD = [
    ["M9", 31.002, 25.672], ["M9", 31.002, 27.672], ["M9", 31.002, 29.672], ["M9", 31.002, 31.672], ["M9", 31.002, 33.672], ["M9", 31.002, 35.672], ["M9", 31.002, 37.672], ["M9", 31.002, 39.672], ["M9", 31.002, 41.672],
    ["M9", 31.002, 125.672], ["M9", 31.002, 127.672], ["M9", 31.002, 129.672], ["M9", 31.002, 131.672], ["M9", 31.002, 133.672], ["M9", 31.002, 135.672], ["M9", 31.002, 137.672], ["M9", 31.002, 139.672], ["M9", 31.002, 141.672],
    ["M9", 81.002, 75.672], ["M9", 81.002, 77.672], ["M9", 81.002, 79.672], ["M9", 81.002, 81.672], ["M9", 81.002, 83.672], ["M9", 81.002, 85.672], ["M9", 81.002, 87.672], ["M9", 81.002, 89.672], ["M9", 81.002, 91.672],
    ["M9", 81.002, 175.672], ["M9", 81.002, 177.672], ["M9", 81.002, 179.672], ["M9", 81.002, 181.672], ["M9", 81.002, 183.672], ["M9", 81.002, 185.672], ["M9", 81.002, 187.672], ["M9", 81.002, 189.672], ["M9", 81.002, 191.672],
    ["M9", 131.002, 25.672], ["M9", 131.002, 27.672], ["M9", 131.002, 29.672], ["M9", 131.002, 31.672], ["M9", 131.002, 33.672], ["M9", 131.002, 35.672], ["M9", 131.002, 37.672], ["M9", 131.002, 39.672], ["M9", 131.002, 41.672],
    ["M9", 131.002, 125.672], ["M9", 131.002, 127.672], ["M9", 131.002, 129.672], ["M9", 131.002, 131.672], ["M9", 131.002, 133.672], ["M9", 131.002, 135.672], ["M9", 131.002, 137.672], ["M9", 131.002, 139.672], ["M9", 131.002, 141.672],
    ["M9", 181.002, 75.672], ["M9", 181.002, 77.672], ["M9", 181.002, 79.672], ["M9", 181.002, 81.672], ["M9", 181.002, 83.672], ["M9", 181.002, 85.672], ["M9", 181.002, 87.672], ["M9", 181.002, 89.672], ["M9", 181.002, 91.672],
    ["M9", 181.002, 175.672], ["M9", 181.002, 177.672], ["M9", 181.002, 179.672], ["M9", 181.002, 181.672], ["M9", 181.002, 183.672], ["M9", 181.002, 185.672], ["M9", 181.002, 187.672], ["M9", 181.002, 189.672], ["M9", 181.002, 191.672],
    ["M9", 231.002, 25.672], ["M9", 231.002, 27.672], ["M9", 231.002, 29.672], ["M9", 231.002, 31.672], ["M9", 231.002, 33.672], ["M9", 231.002, 35.672], ["M9", 231.002, 37.672], ["M9", 231.002, 39.672], ["M9", 231.002, 41.672],
    ["M9", 231.002, 125.672], ["M9", 231.002, 127.672], ["M9", 231.002, 129.672], ["M9", 231.002, 131.672], ["M9", 231.002, 133.672], ["M9", 231.002, 135.672], ["M9", 231.002, 137.672], ["M9", 231.002, 139.672], ["M9", 231.002, 141.672],
    ["M9", 281.002, 75.672], ["M9", 281.002, 77.672], ["M9", 281.002, 79.672], ["M9", 281.002, 81.672], ["M9", 281.002, 83.672], ["M9", 281.002, 85.672], ["M9", 281.002, 87.672], ["M9", 281.002, 89.672], ["M9", 281.002, 91.672],
    ["M9", 281.002, 175.672], ["M9", 281.002, 177.672], ["M9", 281.002, 179.672], ["M9", 281.002, 181.672], ["M9", 281.002, 183.672], ["M9", 281.002, 185.672], ["M9", 281.002, 187.672], ["M9", 281.002, 189.672], ["M9", 281.002, 191.672],
]
sources.VSS = [
    ["M9", 27.877, 75.672], ["M9", 27.877, 77.672], ["M9", 27.877, 79.672], ["M9", 27.877, 81.672], ["M9", 27.877, 83.672], ["M9", 27.877, 85.672], ["M9", 27.877, 87.672], ["M9", 27.877, 89.672], ["M9", 27.877, 91.672],
    ["M9", 27.877, 175.672], ["M9", 27.877, 177.672], ["M9", 27.877, 179.672], ["M9", 27.877, 181.672], ["M9", 27.877, 183.672], ["M9", 27.877, 185.672], ["M9", 27.877, 187.672], ["M9", 27.877, 189.672], ["M9", 27.877, 191.672],
    ["M9", 77.877, 25.672], ["M9", 77.877, 27.672], ["M9", 77.877, 29.672], ["M9", 77.877, 31.672], ["M9", 77.877, 33.672], ["M9", 77.877, 35.672], ["M9", 77.877, 37.672], ["M9", 77.877, 39.672], ["M9", 77.877, 41.672],
    ["M9", 77.877, 125.672], ["M9", 77.877, 127.672], ["M9", 77.877, 129.672], ["M9", 77.877, 131.672], ["M9", 77.877, 133.672], ["M9", 77.877, 135.672], ["M9", 77.877, 137.672], ["M9", 77.877, 139.672], ["M9", 77.877, 141.672],
    ["M9", 127.877, 75.672], ["M9", 127.877, 77.672], ["M9", 127.877, 79.672], ["M9", 127.877, 81.672], ["M9", 127.877, 83.672], ["M9", 127.877, 85.672], ["M9", 127.877, 87.672], ["M9", 127.877, 89.672], ["M9", 127.877, 91.672],
    ["M9", 127.877, 175.672], ["M9", 127.877, 177.672], ["M9", 127.877, 179.672], ["M9", 127.877, 181.672], ["M9", 127.877, 183.672], ["M9", 127.877, 185.672], ["M9", 127.877, 187.672], ["M9", 127.877, 189.672], ["M9", 127.877, 191.672],
    ["M9", 177.877, 25.672], ["M9", 177.877, 27.672], ["M9", 177.877, 29.672], ["M9", 177.877, 31.672], ["M9", 177.877, 33.672], ["M9", 177.877, 35.672], ["M9", 177.877, 37.672], ["M9", 177.877, 39.672], ["M9", 177.877, 41.672],
    ["M9", 177.877, 125.672], ["M9", 177.877, 127.672], ["M9", 177.877, 129.672], ["M9", 177.877, 131.672], ["M9", 177.877, 133.672], ["M9", 177.877, 135.672], ["M9", 177.877, 137.672], ["M9", 177.877, 139.672], ["M9", 177.877, 141.672],
    ["M9", 227.877, 75.672], ["M9", 227.877, 77.672], ["M9", 227.877, 79.672], ["M9", 227.877, 81.672], ["M9", 227.877, 83.672], ["M9", 227.877, 85.672], ["M9", 227.877, 87.672], ["M9", 227.877, 89.672], ["M9", 227.877, 91.672],
    ["M9", 227.877, 175.672], ["M9", 227.877, 177.672], ["M9", 227.877, 179.672], ["M9", 227.877, 181.672], ["M9", 227.877, 183.672], ["M9", 227.877, 185.672], ["M9", 227.877, 187.672], ["M9", 227.877, 189.672], ["M9", 227.877, 191.672],
    ["M9", 277.877, 25.672], ["M9", 277.877, 27.672], ["M9", 277.877, 29.672], ["M9", 277.877, 31.672], ["M9", 277.877, 33.672], ["M9", 277.877, 35.672], ["M9", 277.877, 37.672], ["M9", 277.877, 39.672], ["M9", 277.877, 41.672],
    ["M9", 277.877, 125.672], ["M9", 277.877, 127.672], ["M9", 277.877, 129.672], ["M9", 277.877, 131.672], ["M9", 277.877, 133.672], ["M9", 277.877, 135.672], ["M9", 277.877, 137.672], ["M9", 277.877, 139.672], ["M9", 277.877, 141.672],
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

[[allow]]
what   = "unread_input"
names  = ["pprot", "pstrb[2]", "pstrb[3]", "pwdata[14]", "pwdata[15]",
          "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]",
          "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]",
          "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]",
          "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "APB inputs that the register map does not read: pprot is ignored, and no register has a field above bit 13, so byte strobes 2 and 3 and write data bits 14 to 31 select nothing"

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
# handshakes, the sticky special-input and zero-scale toggles, and the
# core status bits, each from a flop of its own domain.
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.config_req", "u_regs.config_ack", "u_regs.bist_req", "u_regs.bist_ack",
          "u_regs.special_toggle", "u_regs.zero_toggle", "u_regs.status_c"]
reason = "one-bit handshake levels, two event toggles and status levels, each from a flop and into a two-stage synchronizer"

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
