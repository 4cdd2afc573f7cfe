# Kajaani-L0TP top, scan shift mode

# Shift clocks
# The tester shifts both domains at 25 MHz. Chains never mix domains, so the
# two clocks stay asynchronous.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

# Test pins held high
# Shift mode runs with scan_en and scan_mode high. Every flip-flop then takes
# its scan input, every clock gate is open, and the reset pins drive the reset
# trees directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/l0tp_top.common.sdc

# Scan chains
set_input_delay {*}$core_outside -max 10.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 10.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 10.0 $ring_scan_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_scan_inputs
set_output_delay {*}$ring_outside -max 10.0 $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_scan_outputs

# Functional ports
# The tester holds the stream, request and ring pins at the shift clock.
set_input_delay {*}$core_outside -max 10.0 [concat $stream_inputs $request_inputs]
set_input_delay {*}$core_outside -min 0.0 [concat $stream_inputs $request_inputs]
set_output_delay {*}$core_outside -max 10.0 [concat $stream_outputs $request_outputs]
set_output_delay {*}$core_outside -min 0.0 [concat $stream_outputs $request_outputs]
set_input_delay {*}$ring_outside -max 10.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 10.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs
