# Kajaani-L0TP top level: goals of release 1.2
# The layout adds at most 11,100 cells to the synthesized netlist, half of
# what it added in release 1.1, and gives no margin away.
[[goal]]
figure = "layout_added_cells"
value = "placed_cells - synth_cells"
max = 11100

[[goal]]
figure = "setup_slack_ns"
min = 0.20

[[goal]]
figure = "hold_slack_ns"
min = 0.10

# The top's own power on the sustained workload at the typical corner, an
# estimate: release 1.1's layout spent 61.81 mW in its clock network,
# registers and logic on the same workload, beside the memories and
# partitions
[[goal]]
figure = "top_own_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 61.81

# Skew of the top's clock at its registers and memories, as sign-off reads
# it: release 1.2 aims at 0.4 ns, against the design's limit of 0.7 ns. The
# skew through both levels, with the partitions' registers, is the project's
# flat clock check (make check-clock-tree), recorded in the run records.
[[goal]]
figure = "clock_skew_ns"
max = 0.40
