# ctr_index, functional mode (ps, fF)

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The profile RAM has only a typical view, so its own arcs carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Functional mode
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional mode.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
# Timing views are written without drivers, since write_timing_model would add them to every arc.
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets: 650 ps in the top and 350 ps here, 270 ps for the pipelines' inputs
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset from the top's reset pipeline
set_input_delay {*}$outside -max 650 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Pipelines, on the top's west pins
# The top's budget is 650 ps at its own pins, and its port buffers and wires to this
# partition's pins took 63 to 83 ps more on top of that (the top's run on the index's run 11
# views), so this partition counts 730 ps.
set inputs [get_ports {pipe*_valid pipe*_meta pipe*_len pipe*_prof}]
set_input_delay {*}$outside -max 730 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 650 [get_ports pipe*_ready]
set_output_delay {*}$outside -min 0 [get_ports pipe*_ready]

# Lanes and group credits
set outputs [get_ports {lane_group lane_valid lane_index lane_drop lane_len}]
set_output_delay {*}$outside -max 650 $outputs
set_output_delay {*}$outside -min 0 $outputs
set inputs [get_ports {credit_release credit_stall credit_open}]
set_input_delay {*}$outside -max 650 $inputs
set_input_delay {*}$outside -min 0 $inputs

# Profile staging
set inputs [get_ports {tbl_valid tbl_op tbl_word tbl_strb tbl_wdata tbl_pipe tbl_entry}]
set_input_delay {*}$outside -max 650 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {tbl_ready tbl_done tbl_rdata swept}]
set_output_delay {*}$outside -max 650 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan chains
set_input_delay {*}$outside -max 650 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 650 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
