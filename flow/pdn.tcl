read_db $::env(BUILD)/2_floorplan.odb
source flow/common.tcl
source flow/floorplan_util.tcl

source flow/$::env(LEVEL)/pdn.tcl
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD)/3_pdn.odb
