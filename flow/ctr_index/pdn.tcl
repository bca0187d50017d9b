# Profile tables
set memory_master fakeram7_64x256
source flow/partition_pdn.tcl
