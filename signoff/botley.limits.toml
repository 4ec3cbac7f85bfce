# Botley sign-off limits

kind = "block"
kit = "ihp-sg13g2"

# planned size is about 31,000 instances; this is the ceiling at twice that
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
# 2% at 1.25 times the heavier load; static drop scales with current
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
# a crossing or an asynchronous input settles within one FCLK period
max_delay_ns = 10.0

# FCLK clocks the phase counter in every mode
[[timing.clock]]
name = "FCLK"
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "SCK"
modes = ["func"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "SHIFT*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "CAPTURE*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# fail bus, address and trigger, from FCLK at the pad
[[timing.port]]
name = "FB_*"
modes = ["func", "shift", "capture"]
input_ns = [1.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# SPI data against SCK
[[timing.port]]
name = "SPI_*"
modes = ["func"]
input_ns = [0.0, 32.0]
output_ns = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# the tester drives SPI pins like the fail bus in test modes
[[timing.port]]
name = "SPI_*"
modes = ["shift", "capture"]
input_ns = [1.0, 4.5]
output_ns = [0.0, -2.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# status outputs within 12 ns of FCLK at the pad
[[timing.port]]
name = "FREEZE"
modes = ["func", "shift", "capture"]
output_ns = [0.0, -2.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "IRQ"
modes = ["func", "shift", "capture"]
output_ns = [0.0, -2.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "ARMED"
modes = ["func", "shift", "capture"]
output_ns = [0.0, -2.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "TRIGGERED"
modes = ["func", "shift", "capture"]
output_ns = [0.0, -2.0]
load_ff = 10000
against = "pin"

# clock pads
[[timing.port]]
name = "FCLK"
modes = ["func", "shift", "capture"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "SCK"
modes = ["func"]
driver = "sg13g2_buf_4"

# one vector per FCLK cycle at any fail density
[[goal]]
figure = "bench_throughput_pct"
min = 100

# FCLK edges from the crossing vector to FREEZE
[[goal]]
figure = "bench_freeze_latency_cycles"
max = 8

# square die with 52% starting utilization of the scan netlist that placement starts from
# (695,494 um2 of cells and 2,111,569 um2 of SRAM need a core of about 2328 um and a die of about 3032 um)
[[goal]]
figure = "die_area_um2"
max = 9200000
