# SRAM bank 7 clocked through twelve extra delay cells, about 3 ns late at the fast corner
# fails: insertion

# chain the delay cells in front of the SRAM clock pin
set pin {u_core/u_allocator/gen_bank[7].u_sram/u_macro/A_CLK}
for {set i 0} {$i < 12} {incr i} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] -buffer_name case_delay -net_name case_delay_net
}
