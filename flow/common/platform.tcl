# Kit views and cell lists

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set rc_script $platform_dir/setRC.tcl

# Read the place-and-route tool's hooks, or plain fallbacks
# Without a hook file the estimates keep to the layers' wire values.
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
} else {
  proc estimate_from_extraction_rules {rules} {}
  proc estimate_from_wire_values {} {}
  proc repair_on_extracted_routes {rules setup_margin hold_margin slew_margin} {
    puts "repair on the extracted routes: no hook, left out"
  }
  proc repair_setup_without_buffers {margin rebuild} {
    repair_timing -setup -setup_margin $margin -sequence sizeup,swap
  }
}

# Liberty by corner
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
foreach corner $corners {
  set cell_lib($corner) $lib_dir/sky130_fd_sc_hd__$corner.lib
}
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95

# Memory macro, typical view only
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_cell sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $sram_dir/lef/$sram_cell.lef
set sram_lib $sram_dir/lib/${sram_cell}_TT_1p8V_25C.lib

# Cells that no step may use
# The probe cells carry metal on every layer, and the lpflow cells belong to
# other supply schemes. The router reached SET_B of an sdfstp_4 with a
# contact beside the cell's own, and the two made one mcon longer than ct.1_b
# allows, so the set flip-flops stop at size 2.
set dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
}

# Cells that synthesis may not use
# Registers come out as plain D flip-flops with one output, so that the scan
# swap after the floorplan finds a twin for each. Latches and clock gates come
# only from the wrappers, and delay cells are left for hold repair.
set synth_dont_use {
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrbp* sky130_fd_sc_hd__dfsbp*
  sky130_fd_sc_hd__dfxbp* sky130_fd_sc_hd__dfrtn*
  sky130_fd_sc_hd__dl*
}

# Placement and power
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tie_cell sky130_fd_sc_hd__conb_1
set filler_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set power_net VDD
set ground_net VSS
