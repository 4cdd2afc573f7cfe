# Top-level settings

# Outline
# 1.3:1. The height holds the memory column and its margins, and the
# regions from west to east fill the width inside a 10 um margin.
set die_area {0 0 2980 2290}
set core_area {10 10 2970 2280}
set aspect_range {1.25 1.35}
set place_utilization_max 0.75

# Regions, west to east, in um
# The channels are the least widths. Width that the partitions leave is
# shared among the column and builder channels.
set ingress_width 160
set column_channel 120
set row_gap 70
set builder_channel 240
set partition_channel 100
set resolver_width 150

# Memory rows
# Top edges sit 0.8 um above a multiple of 6.9 um.
set memory_top_grid 6.9
set memory_top_offset 0.8

# Macros and keep-outs
set macro_orientation {sky130_sram_2kbyte_1rw1r_32x512_8 R270 mask_eval R0}
set macro_halo 5
set pin_band 15

# Pins by edge, as port patterns
set pins_west {prim*}
set pins_east {req_*}
set pins_south {clk rst_n ring_* scan_*}
set pins_north {}
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Layers
set signal_layers {met1 met4}
set supply_layers {met1 met5}

# Power grid
set strap_width 1.6
set met4_pitch 27.14

# Scan
set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]} {scan_in[4] scan_out[4]}}
set scan_twins {dfxtp sdfxtp dfrtp sdfrtp dfstp sdfstp}
set scan_enable scan_en

# Placement
set place_density 0.60
set pin_strip 60
