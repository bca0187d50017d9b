# ctr_bank, scan shift (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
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
# The register file has only a typical view, so its own arcs carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Shift mode
# The chains shift while scan_en is high.
set_case_analysis 1 [get_ports scan_en]
# Test mode is on throughout scan.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, 4,000 ps outside
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset from the top's reset pipeline
set_input_delay {*}$outside -max 4000 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Updates from the crossbar
set inputs [get_ports {upd_valid upd_entry upd_bytes upd_pkts}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [get_ports upd_credit]
set_output_delay {*}$outside -min 0 [get_ports upd_credit]

# Read-and-clear
set inputs [get_ports {rc_valid rc_sub rc_entry}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {rc_done rc_bytes rc_pkts swept}]
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan chains
set_input_delay {*}$outside -max 4000 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 4000 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
