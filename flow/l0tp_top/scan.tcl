# Top-level scan flip-flops

source flow/l0tp_top/views.tcl
read_db $build_dir/2_power_grid.odb

# Swap every flip-flop of the top for its scan twin
# The twin keeps the data, clock, reset and output nets and adds SCD and SCE.
# The database swaps only masters with the same pins, so each twin is a new
# instance that takes over the name, the nets and the supplies of the old one.
# The partitions bring their own chains.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(\w+)_(\d+)$} [$master getName] -> kind size]} {
    continue
  }
  if {[dict exists $scan_twins $kind]} {
    set twin [$db findMaster sky130_fd_sc_hd__[dict get $scan_twins $kind]_$size]
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin scan_twin_$swapped]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  } elseif {[$master isSequential] && ![string match *dlclkp* $kind]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
puts "scan: $swapped flip-flops swapped, [llength $plain] left without a twin"
if {[llength $plain]} {
  error "scan: no scan twin for [join [lrange $plain 0 4] {, }]"
}

# Connect the shift enable of every scan flip-flop
set enable [[$block findBTerm $scan_enable] getNet]
set enabled 0
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm SCE] connect $enable
    incr enabled
  }
}
puts "scan: $scan_enable reaches $enabled flip-flops"

# Connect the supplies of the new flip-flops
global_connect

# Write the scan netlist
write_db $build_dir/3_scan.odb
write_def $build_dir/3_scan.def
