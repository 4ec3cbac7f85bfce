# A fill cell under a hold cell's name, which two classes claim
# fails: classes

set master [[ord::get_db] findMaster sg13g2_fill_1]
odb::dbInst_create [block] $master hold0
