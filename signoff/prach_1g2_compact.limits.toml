# Solwezi-PRACH compact derivative, 1.2 GHz speed grade: the specification's limits for the flat
# hard macro "prach" on the compact derivative's outline, closed on the same layout as the
# 1.0 GHz grade ("prach_compact"). Only the functional clock differs.
# Slow corner SS (0.63 V, 100 C) for setup, every corner for hold; ASAP7's SS, TT and FF.
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 cells as placed; one lane synthesizes to about 70,000

[limits]
ir_drop_pct = 2                # static drop per rail

[routing]
top_layer = "M7"               # signals and clocks on M1 to M7
top_supply_layer = "M9"        # power on M8 and M9

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeregfile_128x64 = 2.0

[[timing.clock]]               # core clock, functional mode: 1.2 GHz speed grade
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]               # the same port in scan shift: 100 MHz
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]                # samples and configuration from the adjacent front end
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]                # reports to the controller across the die
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]                # the rest in functional mode: reset, scan pins held
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]                # every port in scan shift at 100 MHz
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[goal]]                       # nine SRAM macros at size: 8 x fakeram_256x64 and 1 x fakeregfile_128x64
figure = "macro_area_um2"
min = 5898

[[goal]]                       # throughput: one occasion (8 antennas, 4 roots, 3 cancel passes of 2 users)
figure = "bench_max_occasion_cycles"
max = 36000

[[goal]]                       # reports leave within 40,000 cycles of the occasion's last input beat
figure = "bench_max_report_latency_cycles"
max = 40000

[[goal]]                       # compact derivative: 3:2 at about 62% starting utilization, at least 13% below the 32,838 um2 die
figure = "die_area_um2"
max = 28500
