# Mask evaluation settings

# Floorplan
# The outline comes from the first synthesis at five masks: about 162,200 um2
# of cells, with every flip-flop counted at the size of its scan twin, at 60%
# and a core of about 2.13 to 1. It stays fixed from here on, so that the top
# and any later change of the partition keep the same outline.
set core_utilization 0.60
set core_rows 131
set core_sites 1650
set aspect_range {2.0 2.2}
set place_utilization_max 0.75

# Pins by edge, as port patterns
set pins_west {clk rst_n cand_start cand_data*}
set pins_east {mask_valid mask_hit*}
set pins_south {ring_*}
set pins_north {scan_*}
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Layers
set signal_layers {met1 met4}
set supply_pin_layer met4
set supply_layers {met1 met4}

# Scan
set scan_chains {{scan_in scan_out}}
set scan_twins {dfxtp sdfxtp dfrtp sdfrtp dfstp sdfstp}
set scan_enable scan_en

# Macros and keep-outs
set macro_orientation {}
set macro_halo 0
