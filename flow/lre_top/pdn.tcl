# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $::env(LRE_FLOW)/lre_top/bumps.tcl

# CORE GRID
# M1 to M6 feed the spine's cells and stop at the lanes. M7 runs over the
# whole die and joins each lane's M6 supply pins. In the placed top the worst
# drop lay under the spine's clock gates, where a cell's current climbs from
# its rail to M5 through one via stack (V2 to V4, about 46 ohm) at each strap
# it crosses: M5 straps every 2.7 um double those stacks, and M7 every 5.4 um
# halves the run along M6, for 12% of M5's and 14% of M7's tracks. M8 and M9 carry power only,
# so each is two thirds power: 2 um straps (the layers' widest) of alternate
# nets every 3 um. Every 16 um bump pad then covers two or three straps of its
# own net, and the straps spread each bump's current over the whole die.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays break the cut spacing above M6 (V6 cuts stood
# 34 nm apart against 45 in run top-9), so the cuts get an explicit pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANE GRID
# Over the lanes M7 carries no signals, so it is made five times heavier than
# over the spine: 0.544 um straps of each net every 2.7 um, down to every M6
# pin of the lane. The halo reaches the core edge below and above the lanes,
# so that no strip of core grid is left there for pdngen to repair.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells lre_lane -halo {0 1.3 0 1.3}
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.8 -pitch 2.7 -offset 0.5
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid lanes -layers {M7 M8}

# STAGING MACROS
define_pdn_grid -name staging -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid staging -layers {M4 M5}
