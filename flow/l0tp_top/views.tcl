# Top-level views

source flow/common/platform.tcl
source flow/l0tp_top/settings.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/l0tp_top"}]
file mkdir $build_dir

# Copy the memory and partition LEFs with antenna gate area
# Neither the kit's LEF nor the partition's abstract has antenna values, so
# the router would not protect nets into them. Each input pin gets the gate
# area of a small cell.
proc copy_with_gate_area {source_lef target_lef} {
  set source [open $source_lef]
  set text [read $source]
  close $source
  set text [regsub -all {(DIRECTION INPUT ;)} $text "\\1\n      ANTENNAGATEAREA 0.06 ;"]
  set target [open $target_lef w]
  puts -nonewline $target $text
  close $target
}
set memory_lef $build_dir/$sram_cell.lef
copy_with_gate_area $sram_lef $memory_lef
set partition_lef $build_dir/mask_eval.lef
copy_with_gate_area $::env(MASK_EVAL_LEF) $partition_lef

# Copy the memory Liberty without its pin transition limit
# The 0.04 ns limit on address and mask pins is met by no cell at the slow
# corner and stops the repair. The SDC holds these pins to its own limit.
set memory_lib $build_dir/[file tail $sram_lib]
set source [open $sram_lib]
set text [read $source]
close $source
set text [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text ""]
set target [open $memory_lib w]
puts -nonewline $target $text
close $target

# Read technology, cells and macros
read_lef $tech_lef
read_lef $cell_lef
read_lef $memory_lef
read_lef $partition_lef

# Read the slow corner
read_liberty $cell_lib($slow_corner)
read_liberty $memory_lib
if {[info exists ::env(MASK_EVAL_LIB)]} {
  read_liberty $::env(MASK_EVAL_LIB)
}
