# Botley ports, drivers and derates

# board drivers and loads
# The 10 pF board load sits on the outputs only. On an input it would be charged by the
# modelled buf_4 driver and give a 12 ns edge at the pad, where the fail bus budget
# counts 0.8 ns for the pad.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Every port is timed against its clock at the pin, so the delays below take no reference
# pin, before or after the clock tree.

# fail bus, from FCLK at the pad
set_input_delay -clock FCLK -max 4.5 [get_ports FB_*]
set_input_delay -clock FCLK -min 1.0 [get_ports FB_*]

# status outputs, within 12 ns of FCLK at the pad
set_output_delay -clock FCLK -max -2.0 [get_ports {FREEZE IRQ ARMED TRIGGERED}]
set_output_delay -clock FCLK -min 0.0 [get_ports {FREEZE IRQ ARMED TRIGGERED}]

# margins
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
