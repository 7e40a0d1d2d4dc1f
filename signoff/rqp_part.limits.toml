# Obernai-RQP partition (rqp_part): limits from the specification

kind = "block"
kit  = "asap7"

# planned 25,000 cells; ceiling at twice that
cells = 50000

[limits]
# 3% per rail at 1.25x full-load power is 2.4% at full load, shared as 1.8% top and 0.6% partition
ir_drop_pct = 0.6

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[timing]
# crossings and asynchronous inputs: one core clock period
max_delay_ns = 0.8888

# core clock, 1.125 GHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8888
uncertainty_ns = [0.010, 0.027]

# scan shift, 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.027]

# outline at 52% utilization of the frozen RTL: 129.168 x 103.68 um, within 1%
[[goal]]
figure = "die_area_um2"
min    = 13260.0
max    = 13530.0
