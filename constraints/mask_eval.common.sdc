# Mask evaluation ports and margins

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# The abstract views are written with this variable set, because the top
# drives the pins with its own cells.
set data_inputs [all_inputs -no_clocks]
if {![info exists ::no_port_drivers]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk]
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $data_inputs
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Candidate from the builder channel
set_input_delay {*}$outside -max 5.5 [get_ports {cand_data[*]}]
set_input_delay {*}$outside -max 3.5 [get_ports cand_start]
set_input_delay {*}$outside -min 0.0 [get_ports {cand_data[*] cand_start}]

# Core reset, registered at the top
set_input_delay {*}$outside -max 2.3 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Mask results to the resolver
set_output_delay {*}$outside -max 5.6 [get_ports mask_valid]
set_output_delay {*}$outside -max 3.5 [get_ports {mask_hit[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {mask_valid mask_hit[*]}]

# Configuration ring, station to station
set_input_delay {*}$outside -max 3.8 [get_ports {ring_in_data[*]}]
set_input_delay {*}$outside -max 3.0 [get_ports {ring_in_valid ring_in_last}]
set_input_delay {*}$outside -min 0.0 [get_ports {ring_in_data[*] ring_in_valid ring_in_last}]
set_output_delay {*}$outside -max 4.9 [get_ports {ring_out_data[*]}]
set_output_delay {*}$outside -max 6.1 [get_ports {ring_out_valid ring_out_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {ring_out_data[*] ring_out_valid ring_out_last}]

# Scan chain
# scan_en is constant in both modes, so its budget is not measured and stays
# at a quarter of the shift period.
set_input_delay {*}$outside -max 10.0 [get_ports scan_en]
set_input_delay {*}$outside -max 2.9 [get_ports scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 14.0 [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]
