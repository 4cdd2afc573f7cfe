# Elaboration for the reset crossing check

set top $::env(RESET_CROSSINGS_TOP)
set files $::env(RESET_CROSSINGS_FILES)
set libraries [expr {[info exists ::env(RESET_CROSSINGS_LIBS)] ? $::env(RESET_CROSSINGS_LIBS) : ""}]
set ties [expr {[info exists ::env(RESET_CROSSINGS_TIES)] ? $::env(RESET_CROSSINGS_TIES) : ""}]
set output $::env(RESET_CROSSINGS_OUTPUT)

# Read the cells and macros as black boxes, then the RTL
foreach library $libraries {
  yosys read_liberty -lib $library
}
yosys read_slang --top $top {*}$files
yosys hierarchy -top $top
yosys chformal -remove
yosys proc
yosys flatten

# Hold the test inputs at their functional value
foreach port $ties {
  yosys delete -port $top/$port
  yosys connect -set $port 0
  puts "reset_crossings: $port held at 0"
}

# Map memories to flip-flops and propagate the constants
yosys memory
yosys opt -fast -nodffe -nosdff
yosys opt_clean
yosys stat
yosys write_json $output
puts "reset_crossings: wrote $output"
