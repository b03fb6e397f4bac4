# Circle-FFT low-degree extension engine, 1.2 GHz speed grade: the specification's limits with the core clock at 833 ps, in release 1.2's outline
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling, twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3.0

[power]
macro_mw.fakeram7_256x256 = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["core_clk", "apb_pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["func", "shift"]
uncertainty_ns = [0.008, 0.027]

# Port budgets by interface
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["apb_*", "irq_done"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Test ports, and every port in shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput, 40,000 cycles per 2^11-row column divided by the unit count
[[goal]]
figure = "column_cycles_times_units"
value = "bench_column_cycles * bench_units"
max = 40000

# Release 1.2's outline, so that the grade takes the same place on the chip (45,719.8 um2, 195.534 x 233.82 um),
# within less than one site column and one row
[[goal]]
figure = "die_area_um2"
min = 45710
max = 45730

[[goal]]
figure = "die_width_um"
min = 195.50
max = 195.57

[[goal]]
figure = "die_height_um"
min = 233.79
max = 233.85
