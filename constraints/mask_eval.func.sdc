# Mask evaluation, functional mode

# Core clock
create_clock -name clk -period 9.62 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Shift enable held low
# Functional mode runs with scan_en low, so every scan input of the
# flip-flops and the test input of every clock gate stay deselected.
set_case_analysis 0 [get_ports scan_en]

source constraints/mask_eval.common.sdc

# Scan input and output
# The scan-data pins of the flip-flops keep their timing checks whatever
# scan_en holds, but with scan_en low no flip-flop loads from scan_in and no
# register at the top captures scan_out. Shift mode times both ports.
set_false_path -from [get_ports scan_in]
set_false_path -to [get_ports scan_out]
