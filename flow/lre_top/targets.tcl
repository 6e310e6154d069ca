# FLOORPLAN TARGETS
# The top has no utilization target of its own. The range only holds the
# die to the size where the spine's cells still fit.
set utilization_range {0.55 0.90}
set max_layer M7
set supply_layer M9
set pin_sides {
  log_* south
  xbus_in_* south
  clk south
  rst_n south
  xbus_out_* north
  dram_* north
  * west
}

# OUTLINE
# The cell areas that the outline is drawn for: the placed lane of run lane-8
# (cells and taps) and the top's own cells after the tree in run top-9, the
# upper figure.
set lane_master lre_lane
set lane_cells_um2 3749
set lane_macros_um2 8146
set lane_utilization_range {0.535 0.545}
set spine_cells_um2 18682
set aspect_range {1.20 1.30}
set max_die_area 146000
set max_channel 12.0
set max_spine_utilization 0.50

# MACROS
set macro_count 8
set macro_orientations {
  u_lane0 R0
  u_lane1 R0
  u_lane2 MY
  u_lane3 MY
  * R0
}
set soft_channels 2

# SCAN
set chains 8
set scan_first 32
set scan_port_in scan_in
set scan_port_out scan_out
