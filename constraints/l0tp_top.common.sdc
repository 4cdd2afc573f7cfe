# Kajaani-L0TP top, parts shared by both modes

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Memory timing
# The memory has a typical view only, and the kit's cells slow about twofold
# from typical to the slow corner. Its delays are therefore doubled late, so
# that the read data, which leaves after the falling edge, closes its half
# cycle with twice the typical read delay. Early they keep the 10% derate.
set memory_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late -cell_delay 2.00 $memory_cells

# Transition limit
# The kit limits the memory address and mask pins to 0.04 ns, which no cell
# meets at the slow corner. Those pins are held to this design limit instead,
# and each has a strong driver beside it to stay well below it.
set_max_transition 0.5 [current_design]

# Primitive streams, from receivers beside the west edge
set stream_inputs [get_ports {prim*_tdata* prim*_tvalid prim*_tlast}]
set stream_outputs [get_ports prim*_tready]
set_load 0.010 $stream_outputs

# Request stream, to the serializer across the die
set request_inputs [get_ports req_tready]
set request_outputs [get_ports {req_tdata* req_tvalid req_tlast req_tuser}]
set_load 0.020 $request_outputs

# Configuration ring
set ring_inputs [get_ports {ring_in_data* ring_in_valid ring_in_last ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_data* ring_out_valid ring_out_last}]
set_load 0.010 $ring_outputs

# Test ports
# Chains 0 to 3 run on the core clock and chain 4 on the ring clock.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set ring_scan_inputs [get_ports {scan_in[4]}]
set ring_scan_outputs [get_ports {scan_out[4]}]
set test_inputs [get_ports {scan_en scan_mode scan_in*}]
set_load 0.010 [get_ports scan_out*]

# Port drivers
# The timing views are written with no_port_drivers set, because a driver in
# the view would be counted into every arc, and the chip drives the pins with
# cells of its own.
if {![info exists ::no_port_drivers]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk ring_clk}]
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {rst_n ring_rst_n}]
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $stream_inputs
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $request_inputs
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $ring_inputs
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $test_inputs
}

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Resets
# Each reset is asserted asynchronously and released through a synchronizer
# in its own domain, which alone samples the pin in functional mode. One core
# period bounds the wire to every register it reaches, and hold is not checked
# because the release is resampled.
set_max_delay 9.62 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring messages into the core
# The collector holds a message from its request until the acknowledge comes
# back, and the master loads it two core edges after the request reaches the
# first synchronizer stage. One core period bounds the message and the
# request wires, so the message settles before it is loaded.
set_max_delay 9.62 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Responses and handshakes out of the core
# The master holds a response from its request until the acknowledge, and
# the serializer loads it only after the request has passed its ring clock
# synchronizer. Acknowledge and idle are single synchronized levels. One core
# period bounds them all.
set_max_delay 9.62 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
