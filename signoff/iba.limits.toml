kind = "block"
kit = "asap7"
cells = 100000                      # twice the estimate of 50,000

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "mac*"
modes = ["func", "capture"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5                         # MAC abuts the block

[[timing.port]]
name = "lane*"
modes = ["func", "capture"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 20                        # pipeline across the channel

[limits]
ir_drop_pct = 2.4                   # 3% at 1.25 times peak power

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram7_256x256 = 4.5
fakeram7_256x32 = 1.2

[[goal]]
figure = "bench_four_port_cells_per_cycle"
min = 2.0

[[goal]]
figure = "bench_single_queue_cells_per_cycle"
min = 0.5

# Outline fixed at RTL freeze: 52% utilization, core 310.608 x 220.32 um
[[goal]]
figure = "die_area_um2"
max = 70746
