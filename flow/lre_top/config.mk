export LRE_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export LRE_FLOW = $(LRE_ROOT)/flow

# DESIGN
export DESIGN_NAME = lre_top
export DESIGN_NICKNAME = lre_top
export PLATFORM = asap7
export LRE_RTL ?= $(LRE_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(LRE_RTL)/pkg/*.sv)) \
                       $(sort $(wildcard $(LRE_RTL)/common/*.sv)) \
                       $(sort $(wildcard $(LRE_RTL)/top/*.sv))
export SDC_FILE = $(LRE_FLOW)/lre_top/func.sdc
export LRE_SCAN_FREE = 1

# LANE VIEWS
# The lane is a hardened block, read by its abstract and by one Liberty view a
# corner (LRE_LANE_VIEWS, written from the placed lane for now).
export LRE_LANE_VIEWS ?= $(LRE_ROOT)/build/flow/lre_lane/views
export LRE_LANE_LEF = $(LRE_LANE_VIEWS)/lre_lane.lef

# MACROS
export LRE_MACROS = fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(LRE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(LRE_LANE_LEF)
export ADDITIONAL_LIBS = $(foreach macro,$(LRE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) $(LRE_LANE_VIEWS)/lre_lane_slow.lib
export LRE_LANE_GDS ?= $(LRE_ROOT)/build/flow/lre_lane/results/asap7/lre_lane/base/6_final.gds
export ADDITIONAL_GDS = $(LRE_LANE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(foreach macro,$(LRE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
                        $(LRE_LANE_VIEWS)/lre_lane_fast.lib

# FLOORPLAN
# Two lanes of 158.76 um stacked with a 10 um channel set the height, 1228
# rows. The spine between the lanes must hold the top's own cells after the
# tree at no more than half of its placeable area. Their upper figure is run
# top-9's 18,682 um2 (taps in), whose spine of 122.7 um had 30,939 um2
# outside the keep-outs. A spine of 140.4 um gives about 37,400 um2, and the
# die, 997 times 0.432 um wide, is 1.299:1 and 142,804 um2.
export DIE_AREA = 0 0 430.704 331.56
export CORE_AREA = 1.08 1.08 429.624 330.48
export LRE_LANE_CHANNEL = 10.0
export FOOTPRINT_TCL = $(LRE_FLOW)/lre_top/pins.tcl
export POST_FLOORPLAN_TCL = $(LRE_FLOW)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LRE_FLOW)/lre_top/macros.tcl
export POST_MACRO_PLACE_TCL = $(LRE_FLOW)/lre_top/keepouts.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(LRE_FLOW)/lre_top/pdn.tcl

# REPORTS
export SKIP_REPORT_METRICS = 1

# PLACEMENT
# The spine's rows hold 39,368 um2, of which about 2,900 um2 lie in the soft
# channels between stacked lanes. Run top-18's cells took 15,874 um2 after
# global placement (40% of the rows) and 17,979 um2 after global route
# (46%), but at a density of 0.65, with no padding, global placement packed
# them so that 192 of the spine's 10 um squares held more than 1,200 signal
# pins (up to 1,800), where the routed lane's densest square holds 1,230;
# the top's detailed route then began with 73,874 violations (run top-17)
# against the lane's 13,208. As in the lane, each cell is padded by one site
# a side (16% on an average width of 12.2 sites), and the density is set near
# the padded cells' share of the free area after the tree and repair (about
# 57%), so that the logic is spread over all of the spine.
export PLACE_DENSITY = 0.58
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
# Repair aims 20% under the slew limit, since the routed wires are slower
# than the estimates: run lane-7 left 116 input-buffer pins over 0.32 ns at
# sign-off.
export SLEW_MARGIN = 20
export PRE_GLOBAL_PLACE_TCL = $(LRE_FLOW)/lre_top/xbus_edges.tcl
export PRE_DETAIL_PLACE_TCL = $(LRE_FLOW)/common/gate_padding.tcl
export POST_GLOBAL_PLACE_TCL = $(LRE_FLOW)/lre_top/xbus_release.tcl
export LRE_SCAN_DOMAINS = core_clk 7 apb_clk 1
export LRE_SCAN_FIRST = 32
export LRE_SCAN_SPINE = west
export LRE_SYNC_FIRST_STAGE = *stage1*

# CLOCK TREE
# The lanes' clock pins are driven early by the lanes' own mean register
# latency, which the lane's final views give.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LRE_FLOW)/common/cts_pre.tcl
export POST_CTS_TCL = $(LRE_FLOW)/common/cts_post.tcl
export LRE_SDC = $(LRE_FLOW)/lre_top/func.sdc
export LRE_BLOCK_INSERTION ?= $(shell cat $(LRE_LANE_VIEWS)/lre_lane_insertion_ps.txt 2>/dev/null)
# Most hold buffers sit on scan hops, which have no logic. In the lane a
# margin of 6 ps in place of 12 took a third fewer of them (runs lane-4 and
# lane-5); the top's tree with 12 took 27,086 (run top-7).
export HOLD_SLACK_MARGIN = 6

# ROUTING
# Horizontal wires from the east lanes cross the staging column on M6 alone,
# since the macros block M1 to M4. M6 and M7 carry no cell pins, so their
# reserve is cut from the platform's 25% to 10%.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(LRE_FLOW)/lre_top/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(LRE_FLOW)/common/gate_padding.tcl
# Setup, slew and hold are repaired again after global route, on its
# parasitics. Its hold margin is set in the make file (mk/flow.mk).
export SKIP_INCREMENTAL_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# Each round of antenna repair after detailed routing routes again; the
# first pass allows two.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# FINAL REPORT
# The platform gives M8 and M9 no resistance, which stops the grid analysis.
export PRE_FINAL_REPORT_TCL = $(LRE_FLOW)/lre_top/final_rc.tcl

# LATE STAGES
# The ECO, final and view stages may also take SLVT cells, which the make
# file allows with LRE_LATE_SLVT=1 for those stages only, so that synthesis,
# placement, the tree and routing stay on LVT and RVT. The requirements allow
# SLVT up to 28% of instances where a path needs it.
ifeq ($(LRE_LATE_SLVT),1)
export ASAP7_USE_VT = LVT RVT SLVT
endif
