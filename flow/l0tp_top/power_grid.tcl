# Top-level power grid

source flow/l0tp_top/views.tcl
read_db $build_dir/1_floorplan.odb

# Connect the supplies
# The memories bring vccd1 and vssd1, the cells and the partitions VPWR and
# VGND or VDD and VSS.
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|VDD|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|VSS|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Find the memory supply bands
# Turned R270, each memory has four met4 bands along its north and south
# edges, parallel to met5. Their centres are read from the placed pin shapes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bands [dict create]
set band_spans [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [expr {$type eq "POWER" ? $power_net : $ground_net}]
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] eq "met4" && [$rect dx] > [$rect dy]} {
        set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
        dict set bands $centre $net
        dict lappend band_spans $centre [list [$rect xMin] [$rect xMax]]
      }
    }
  }
}
puts "power grid: [dict size $bands] memory supply bands"

# Pick the met5 pitch from the memory bands
# Every band gets a strap of its own after the grid generator, so it must lie
# on a regular ground strap or 3.2 um clear of the regular straps of both
# nets. One offset puts a ground strap on the lowest ground band, and the
# finest pitch from met5_pitch_min up that leaves every band so is taken.
set core_south [[$block getCoreArea] yMin]
set ground_band [lindex [lsort -integer [dict keys [dict filter $bands value $ground_net]]] 0]
set clearance [expr {round(2 * $strap_width * $dbu)}]
set strap_pitch 0
for {set pitch [expr {round($met5_pitch_min * $dbu)}]} {$pitch <= round(2 * $met5_pitch_min * $dbu)} {incr pitch 20} {
  set offset [expr {($ground_band - $core_south) % $pitch}]
  set clear 1
  foreach centre [dict keys $bands] {
    set phase [expr {($centre - $core_south - $offset) % $pitch}]
    if {$phase == 0 && [dict get $bands $centre] eq $ground_net} {
      continue
    }
    set half_phase [expr {$phase % ($pitch / 2)}]
    if {min($half_phase, $pitch / 2 - $half_phase) < $clearance} {
      set clear 0
      break
    }
  }
  if {$clear} {
    set strap_pitch $pitch
    set strap_offset $offset
    break
  }
}
if {$strap_pitch == 0} {
  error "power grid: no met5 pitch from $met5_pitch_min um clears the memory bands"
}
puts [format "power grid: met5 pitch %.2f um, offset %.2f um" [expr {$strap_pitch / double($dbu)}] \
  [expr {$strap_offset / double($dbu)}]]

# Lay the core grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch [expr {$strap_pitch / double($dbu)}] -offset [expr {$strap_offset / double($dbu)}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the partitions from met5
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells mask_eval -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid partitions -layers {met4 met5}

# Build the grid
pdngen

# Strap the memory bands
# pdngen keeps about 3.3 um between straps of different nets, while a
# memory's power and ground bands lie 1.8 um apart, so the band straps are
# drawn here. Each runs the width of the core, so it meets the met4 straps in
# every column channel. It gets a via wherever it crosses a met4 strap of its
# net and every 10 um along the memory bands under it.
set tech [[ord::get_db] getTech]
set met5 [$tech findLayer met5]
set via [$tech findVia M4M5_PR]
set via_reach [expr {[[$via getBBox] getDY] / 2}]
set half_width [expr {round($strap_width * $dbu / 2)}]
set core [$block getCoreArea]
foreach centre [lsort -integer [dict keys $bands]] {
  set net [$block findNet [dict get $bands $centre]]
  set crossings {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "met4" && [$box getDY] > [$box getDX]
          && [$box yMin] <= $centre - $via_reach && [$box yMax] >= $centre + $via_reach} {
        lappend crossings [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  foreach span [dict get $band_spans $centre] {
    lassign $span west east
    for {set x [expr {$west + 5 * $dbu}]} {$x <= $east - 5 * $dbu} {incr x [expr {10 * $dbu}]} {
      lappend crossings $x
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $met5 [$core xMin] [expr {$centre - $half_width}] [$core xMax] [expr {$centre + $half_width}] STRIPE
  foreach x $crossings {
    odb::dbSBox_create $wire $via $x $centre STRIPE
  }
  puts [format "power grid: %s strap at y %.2f um with %d vias" [$net getName] [expr {$centre / double($dbu)}] [llength $crossings]]
}

# Check the grid
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -floorplanning
}

# Write the grid
write_db $build_dir/2_power_grid.odb
write_def $build_dir/2_power_grid.def
