# Eight thousand delay cells on one data net, about 14% of the final cell area
# fails: hold_buffers

# hang the delay cells on the scan enable, off the clock network
set net [scan_enable_net]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set i 0} {$i < 8000} {incr i} {
  set inst [odb::dbInst_create [block] $master case_delay$i]
  [$inst findITerm A] connect $net
}
