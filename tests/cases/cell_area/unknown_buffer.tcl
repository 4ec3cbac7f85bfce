# A buffer under a name that no class knows
# fails: classes

set master [[ord::get_db] findMaster sg13g2_buf_1]
odb::dbInst_create [block] $master spare_buffer0
