# ppe_cluster: Greenfinch-PPE top level, with four engines and the table access.
# Figures from the Greenfinch-PPE statement of work.

kind = "block"
kit = "asap7"

# Twice the estimate of 10,000 cells of the top's own, because synthesis settings alone move the count by half.
cells = 20000

[limits]
# Static drop of 3% on each rail, shared out as 1.5% in the top and 1.5% in each partition.
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Core clock: 900 MHz in the functional mode.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# AHB-Lite fabric clock: 250 MHz, asynchronous to the core clock.
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.033]

# Scan shift at 100 MHz on both clock inputs.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Port budgets: each interface's external delay applies to its ports in both directions.
[[timing.port]]
name = "hdr_in_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "hdr_out_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "tbl_req_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "tbl_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Throughput: one header every six core cycles, offered at full rate (FIGURE cycles_per_header).
[[goal]]
figure = "bench_cycles_per_header"
max = 6.0

# Reply latency: pins to the slot's fetch address register within 5 cycles (FIGURE reply_wake_cycles).
[[goal]]
figure = "bench_reply_wake_cycles"
max = 5

# Outline at RTL freeze: the 3:2 bounding box of the L, 286.74 x 191.16 um, set by the partitions' outlines and channels of at most 12 um.
[[goal]]
figure = "die_area_um2"
max = 54814
