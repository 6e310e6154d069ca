# FLOORPLAN TARGETS
set utilization_range {0.53 0.55}
set max_layer M6
set supply_layer M6
set pin_sides {* east}

# MACROS
set macro_count 13
set macro_orientations {
  *u_pagebuf*g_macro?0?* MY
  *u_pagebuf*g_macro?1?* R0
  *u_pagebuf*g_macro?2?* MY
  *u_pagebuf*g_macro?3?* R0
  *u_queue*g_macro?0?* MY
  *u_queue*g_macro?1?* R0
  *u_queue*g_macro?2?* MY
  *u_queue*g_macro?3?* R0
  *u_check*u_table* R0
}
set soft_channels 6

# SCAN
set chains 8
set scan_first 0
set scan_port_in scan_in
set scan_port_out scan_out
