# Spodumene-MRE sign-off limits, fast grade: the core clock at 1.25 GHz (800 ps)
# Same port budgets, fabric and scan clocks, uncertainty, IR limit and die area as the 1.125 GHz grade.
# The port budgets stay in picoseconds, because the chip's floorplan and wires do not change.
# SRAM macro power is the 2 mW of the 1.125 GHz grade scaled with the clock.
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 2.23
macro_mw.fakeram_256x64 = 2.23
macro_mw.fakeram_256x128 = 2.23
macro_mw.fakeregfile_64x64 = 2.23

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["eg_*"]
modes = ["func"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]

[[timing.port]]
name = ["eqm_*"]
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = ["clk", "hclk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_copies_per_cycle"
min = 0.8

[[goal]]
figure = "bench_max_latency_cycles"
max = 16

[[goal]]
figure = "die_area_um2"
min = 49650
max = 49660
