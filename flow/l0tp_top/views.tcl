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

# Copy the cell LEF with the contact inside the set flip-flops' SET_B pin
# In sky130_fd_sc_hd__sdfstp_1, _2 and _4 an mcon at 6.64 to 6.81 um by 1.445
# to 1.615 um joins the pin's li1 to its met1, but the kit's LEF leaves it out
# of the pin. The router twice put a contact of its own right beside it, and
# the two made one mcon 0.295 um long, where ct.1_b allows 0.17 um. The copy
# names the contact as part of the pin's li1 port. It lies in a folder of its
# own, since the GDS merge reads every LEF beside the DEF as well.
set source [open $cell_lef]
set text [read $source]
close $source
set contact "RECT 6.640000 1.445000 7.065000 1.765000 ;"
set patched 0
foreach size {1 2 4} {
  set start [string first "MACRO sky130_fd_sc_hd__sdfstp_$size\n" $text]
  set pin [string first "PIN SET_B" $text $start]
  set rect [string first $contact $text $pin]
  if {$start < 0 || $pin < 0 || $rect < 0 || $rect > [string first "END SET_B" $text $pin]} {
    error "views: no li1 port of SET_B in sky130_fd_sc_hd__sdfstp_$size of $cell_lef"
  }
  set end [expr {$rect + [string length $contact]}]
  set text [string replace $text $end $end "\n      LAYER mcon ;\n        RECT 6.640000 1.445000 6.810000 1.615000 ;\n"]
  incr patched
}
file mkdir $build_dir/cells
set cell_lef $build_dir/cells/[file tail $cell_lef]
set target [open $cell_lef w]
puts -nonewline $target $text
close $target
puts "views: $patched set flip-flops name the contact of SET_B in $cell_lef"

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
