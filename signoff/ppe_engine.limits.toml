# ppe_engine: packet engine partition, placed four times in the cluster.
# Figures from the Greenfinch-PPE statement of work.

kind = "block"
kit = "asap7"

# Twice the estimate of 21,000 cells, because synthesis settings alone move the count by half.
cells = 42000

[limits]
# Static drop of 3% on each rail, shared out as 1.5% in the partition and 1.5% in the top.
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 2.5

# Core clock: 900 MHz in the functional mode.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# Scan shift at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Outline at RTL freeze: the frozen cell area at 52% utilization of the area beside the macros, 70.56 x 62.64 um.
[[goal]]
figure = "die_area_um2"
max = 4420
