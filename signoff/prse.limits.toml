kind = "block"
kit = "asap7"
cells = 104000                  # twice the 52,000 planned placed cells: a ceiling for synthesis

[limits]
ir_drop_pct = 2.4               # 3% of 0.7 V at 1.25 times the workload power is 2.4% at the workload power

[power.macro_mw]                # per instance, estimates from the specification
fakeram7_2048x39 = 3.5
fakeram_256x128 = 2.5
fakeram7_256x32 = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.941            # every crossing and asynchronous input settles within one core period

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941               # 1.0625 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# PORTS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["re_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["est_*", "tap_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# GOALS
[[goal]]
figure = "lane_rate_ratio"      # measured tones per cycle against lanes/24
value = "bench_tones_per_kcycle * 24 / (1000 * bench_lanes)"
min = 0.999

[[goal]]
figure = "die_area_um2"         # 54% utilization at 1.2:1 of the frozen RTL's routed cells and macros: about 234.9 x 281.9 um
min = 65500
max = 66900
