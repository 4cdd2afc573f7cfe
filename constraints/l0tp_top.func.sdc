# Kajaani-L0TP top, functional mode

# Core clock
create_clock -name clk -period 9.62 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ring clock, asynchronous to the core clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Test pins held low
# Functional mode runs with scan_en and scan_mode low. Every flip-flop then
# takes its functional input, every clock gate its enable, and every reset
# comes from its synchronizer.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/l0tp_top.common.sdc

# Primitive streams
set_input_delay {*}$core_outside -max 4.3 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 4.3 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# Request stream
set_input_delay {*}$core_outside -max 4.8 $request_inputs
set_input_delay {*}$core_outside -min 0.0 $request_inputs
set_output_delay {*}$core_outside -max 4.8 $request_outputs
set_output_delay {*}$core_outside -min 0.0 $request_outputs

# Configuration ring
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan ports
# No tester drives or reads the chains in functional mode. The ports keep a
# small budget, so that the long chain wires to and from the partitions stay
# timed at the core period.
set_input_delay {*}$core_outside -max 2.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 2.0 $ring_scan_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_scan_inputs
set_output_delay {*}$ring_outside -max 2.0 $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_scan_outputs
