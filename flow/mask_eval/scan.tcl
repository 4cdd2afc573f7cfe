# Mask evaluation scan flip-flops

source flow/common/platform.tcl
source flow/mask_eval/settings.tcl
set build $::env(BUILD_DIR)

read_lef $tech_lef
read_lef $cell_lef
read_db $build/power_grid.odb

# Swap every flip-flop for its scan twin
# The twin keeps the data, clock, reset and output nets and adds SCD and SCE,
# which the placement stage stitches once the flip-flops have places. The
# database swaps only masters with the same pins, so each twin is a new
# instance that takes over the name and the nets of the old one.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(\w+)_(\d+)$} [$master getName] -> kind size]} continue
  if {[dict exists $scan_twins $kind]} {
    set twin [$db findMaster sky130_fd_sc_hd__[dict get $scan_twins $kind]_$size]
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin scan_twin_$swapped]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { [$scan findITerm [[$iterm getMTerm] getName]] connect $net }
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  } elseif {[$master isSequential] && ![string match sdlclkp* $kind]} {
    incr plain
    puts "scan: [$inst getName] ([$master getName]) has no scan twin"
  }
}
puts "scan: $swapped flip-flops swapped, $plain left without a twin"
if {$plain > 0} { error "scan: every flip-flop needs a scan twin" }

# Connect the shift enable of every scan flip-flop
set enable [[$block findBTerm $scan_enable] getNet]
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm SCE] connect $enable
  }
}

# Save the scan netlist
write_db $build/scan.odb
write_def $build/scan.def
