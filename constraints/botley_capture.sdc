# Botley constraints, capture mode

# FCLK
create_clock -name FCLK -period 10.0 [get_ports FCLK]

# test controls
# Capture mode: every stagger gate passes the same FCLK pulse in four, and the SPI
# flip-flops take group 3's clock through the SPI clock multiplexer.
set_case_analysis 1 [get_ports TEST_MODE]

# capture clock
# All four stagger gates pass the FCLK pulse that starts on edge 4k + 1, so their
# outputs carry one common clock, FCLK divided by four.
create_generated_clock -name CAPTURE -source [get_ports FCLK] -edges {1 2 9} \
  [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_lgcp_1" *] -filter "direction == output"]

source [file join [file dirname [info script]] botley_ports.sdc]

# scan enable
# SCAN_EN is taken by shift_mode and quiet on the FCLK root at the end of a rotation. The tester changes it
# with the fail bus timing, so both registers take the same value at that edge.
set_input_delay -clock FCLK -max 4.5 [get_ports SCAN_EN]
set_input_delay -clock FCLK -min 1.0 [get_ports SCAN_EN]

# The scan-enable register changes only on the first edge of a rotation in which every group
# rests, so the next group edge comes 40 ns later at the earliest (scripts/scan_enable_check.sh
# asserts it). This holds because shift_mode and quiet take SCAN_EN together, which its input
# delays above time. The paths get four FCLK periods, counted from the launch.
set_multicycle_path 4 -setup -start -from [get_cells u_core/u_clock/scan_shift_delayed*]
set_multicycle_path 3 -hold -start -from [get_cells u_core/u_clock/scan_shift_delayed*]

# reset
# The tester releases RST_N 1.0 to 4.5 ns after a rising FCLK edge, like the fail bus, and here it clears
# every register directly. The FCLK root registers must release on the next edge, so they keep the normal
# recovery and removal checks against FCLK.
set_input_delay -clock FCLK -max 4.5 [get_ports RST_N]
set_input_delay -clock FCLK -min 1.0 [get_ports RST_N]

# The group clocks are stopped while RST_N is low and every group rests on the first four FCLK edges after
# the release (scripts/scan_enable_check.sh asserts both), so a group register has four FCLK periods to see
# the release and no group edge comes near it.
set_multicycle_path 4 -setup -start -from [get_ports RST_N] -to [get_clocks CAPTURE]
set_false_path -hold -from [get_ports RST_N] -to [get_clocks CAPTURE]

# SPI pins, driven and sampled like the fail bus
set_input_delay -clock FCLK -max 4.5 [get_ports {SPI_CS_N SPI_MOSI}]
set_input_delay -clock FCLK -min 1.0 [get_ports {SPI_CS_N SPI_MOSI}]
set_output_delay -clock FCLK -max -2.0 [get_ports SPI_MISO]
set_output_delay -clock FCLK -min 0.0 [get_ports SPI_MISO]

# SCK reaches only the multiplexer input that TEST_MODE holds off, and takes the fail
# bus delays so that every input has a clock.
set_input_delay -clock FCLK -max 4.5 [get_ports SCK]
set_input_delay -clock FCLK -min 1.0 [get_ports SCK]
