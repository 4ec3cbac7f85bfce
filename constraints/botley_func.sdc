# Botley constraints, functional mode

# FCLK
create_clock -name FCLK -period 10.0 [get_ports FCLK]

# SCK
create_clock -name SCK -period 80.0 [get_ports SCK]

# test controls
# Both are held low in operation, which opens every stagger gate and selects SCK at the
# SPI clock multiplexer.
set_case_analysis 0 [get_ports TEST_MODE]
set_case_analysis 0 [get_ports SCAN_EN]

# SPI clock multiplexer
# Case analysis on TEST_MODE leaves FCLK in OpenSTA's clock network behind the
# multiplexer's test input, which puts two clocks on every SPI flip-flop, so that arc is
# cut where TEST_MODE already holds it off.
set_disable_timing -from A1 -to X [get_cells -hierarchical */u_sck_mux/u_cell]

source [file join [file dirname [info script]] botley_ports.sdc]

# reset
# RST_N is asynchronous in func mode. It reaches the two-flip-flop reset synchronizer and the SCK-domain
# registers that it clears directly, so it is bounded to one FCLK period without a hold check. Its input
# delay only gives it a clock, because the bound replaces the path's requirement.
set_input_delay -clock FCLK 0.0 [get_ports RST_N]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports RST_N]
set_false_path -hold -from [get_ports RST_N]

# SPI pins
# The host launches MOSI and SPI_CS_N on the falling SCK edge and samples MISO on the
# rising edge (mode 0).
set_input_delay -clock SCK -clock_fall -max 32.0 [get_ports {SPI_CS_N SPI_MOSI}]
set_input_delay -clock SCK -clock_fall -min 0.0 [get_ports {SPI_CS_N SPI_MOSI}]
set_output_delay -clock SCK -max 30.0 [get_ports SPI_MISO]
set_output_delay -clock SCK -min 0.0 [get_ports SPI_MISO]

# SCK and FCLK crossings
# The SPI handshake and status bits pass through synchronizers and are held stable until
# acknowledged, so each crossing only has to settle within one FCLK period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks SCK] -to [get_clocks FCLK]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks FCLK] -to [get_clocks SCK]
set_false_path -hold -from [get_clocks SCK] -to [get_clocks FCLK]
set_false_path -hold -from [get_clocks FCLK] -to [get_clocks SCK]

# SRAM readout
# A read enables its bank for exactly one cycle and holds the address, and the readout
# data register loads two cycles later (assertions in botley_allocator check both in every
# bench run), so the SRAM output has two FCLK periods.
set_multicycle_path 2 -setup -through [get_pins -hierarchical */u_macro/A_DOUT*]
set_multicycle_path 1 -hold -through [get_pins -hierarchical */u_macro/A_DOUT*]
