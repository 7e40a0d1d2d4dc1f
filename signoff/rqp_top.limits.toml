# Obernai-RQP top (rqp_top): limits from the specification

kind = "block"
kit  = "asap7"

# planned 13,000 own cells; ceiling at twice that
cells = 26000

[limits]
# 3% per rail at 1.25x full-load power is 2.4% at full load, shared as 1.8% top and 0.6% partition
ir_drop_pct = 1.8

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
# crossings and asynchronous inputs: one core clock period
max_delay_ns = 0.8888

# core clock, 1.125 GHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8888
uncertainty_ns = [0.010, 0.027]

# APB clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.027]

# scan shift, 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.027]

# activation stream from the DMA fabric
[[timing.port]]
name      = "act_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# coefficient stream from the DMA fabric
[[timing.port]]
name      = "coef_*"
modes     = ["func"]
input_ns  = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# INT4 output to the abutting array
[[timing.port]]
name      = "out_*"
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# scales to the abutting array
[[timing.port]]
name      = "scale_*"
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# APB4, against pclk
[[timing.port]]
name      = "p*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# core reset: asynchronous at the pin and synchronized inside, so its
# bound of one period ignores clock latency and its budget counts from
# the clock pin, not from the registers' mean arrival
[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
against   = "pin"

# clocks and scan ports in functional mode
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# every port in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# sustained throughput: a token of 8,192 channels in 8d/LANES cycles
[[goal]]
figure = "token_cycles_ratio"
value  = "bench_token_cycles * bench_lanes / 65536.0"
max    = 1.0

# outline of the four partitions 2 x 2 around the spine: 308.88 x 217.344 um, within 1%
[[goal]]
figure = "die_area_um2"
max    = 67800.0
