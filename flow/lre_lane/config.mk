export LRE_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export LRE_FLOW = $(LRE_ROOT)/flow

# DESIGN
export DESIGN_NAME = lre_lane
export DESIGN_NICKNAME = lre_lane
export PLATFORM = asap7
export LRE_RTL ?= $(LRE_ROOT)/rtl
export VERILOG_FILES = $(LRE_RTL)/pkg/lre_pkg.sv \
                       $(sort $(wildcard $(LRE_RTL)/common/*.sv)) \
                       $(sort $(wildcard $(LRE_RTL)/lane/*.sv))
export SDC_FILE = $(LRE_FLOW)/lre_lane/func.sdc
export LRE_SCAN_FREE = 1

# MACROS
export LRE_MACROS = fakeram_256x64 fakeram_256x128 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(LRE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(LRE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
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
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The placed lane of run lane-8 held 3,749 um2 of cells and taps and 8,146 um2
# of macros, which is 54% of a core of 22,028 um2. At a width of 0.9 of the
# height that is 140.8 x 156.5 um. The die is 2648 sites by 588 rows, its
# width a multiple of 0.432 um so that mirrored copies stay on the top's
# tracks.
export DIE_AREA = 0 0 142.992 158.76
export CORE_AREA = 1.08 1.08 141.912 157.68
export FOOTPRINT_TCL = $(LRE_FLOW)/lre_lane/pins.tcl
export POST_FLOORPLAN_TCL = $(LRE_FLOW)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LRE_FLOW)/lre_lane/macros.tcl
export MACRO_PLACE_HALO = 2 2
export POST_MACRO_PLACE_TCL = $(LRE_FLOW)/lre_lane/keepouts.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(LRE_FLOW)/lre_lane/pdn.tcl

# REPORTS
export SKIP_REPORT_METRICS = 1

# PLACEMENT
# Outside its macros, halos and channels the core leaves about 10,700 um2, and
# the placed cells of run lane-8 (3,860 um2 with the pin allowance) fill 36%
# of it. At a density of 0.62 global placement packed them into 60% of that
# area, and detailed routing stalled over the apply unit. Each cell is padded
# by one site a side (22% on an average width of 9.2 sites), and the density
# is set near the padded cells' share of the free area, so that the logic is
# spread over all of it.
export PLACE_DENSITY = 0.50
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
# Repair aims 20% under the slew limit, since the routed wires are slower
# than the estimates: run lane-7 left 116 input-buffer pins over 0.32 ns at
# sign-off.
export SLEW_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(LRE_FLOW)/common/scan_stitch.tcl
export LRE_SCAN_DOMAINS = core_clk 8
export LRE_SCAN_SPINE = east
export LRE_SYNC_FIRST_STAGE = *stage1*

# CLOCK TREE
# Timing is repaired after the tree in cts_post.tcl, once the constraints have
# been read again with the built tree, so that the port budgets follow it.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LRE_FLOW)/common/cts_pre.tcl
export POST_CTS_TCL = $(LRE_FLOW)/common/cts_post.tcl
export LRE_SDC = $(LRE_FLOW)/lre_lane/func.sdc
# The clock pin gets a buffer of its own after the tree (cts_post.tcl).
export LRE_CLOCK_PORT_BUFFERS = clk
# Hold inside a lane reads 4 to 6 ps worse in flat timing than alone. A
# margin of 12 ps took 6,529 hold buffers, most of them on scan hops, and
# global route then overflowed beside the spine edge.
export HOLD_SLACK_MARGIN = 6

# ROUTING
# Wires between the spine edge and the middle band cross the record-queue
# macros on M5 and M6 alone, where global route first overflowed by 860. M5
# and M6 carry no cell pins, so their reserve is cut from the platform's 25%
# to 10%.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export FASTROUTE_TCL = $(LRE_FLOW)/lre_lane/fastroute.tcl
# The route needs about 20 rounds to clear the last overflow by the record
# queue. The flow's incremental routes after repair stop on any overflow, so
# the first route must end with none.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 40 -congestion_report_iter_step 5 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
