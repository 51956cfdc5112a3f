PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# DESIGN
export DESIGN_NAME = belper_fpe
export DESIGN_NICKNAME = belper_fpe
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(PROJECT_DIR)/constraints/belper_fpe.sdc
export VERILOG_FILES = $(wildcard $(PROJECT_DIR)/rtl/*.sv)
export SCAN_ENABLE_FREE = 1

# SRAM VIEWS
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# FLOORPLAN
# Release 2.0's outline from its first synthesis (make outline): 1,915,390 um2 of cells,
# 267,196 um2 more with scan flops, 9,399 um2 of spare cells and 669,653 um2 of SRAMs at 63%
# give a core of 1,740.48 x 2,611.98 um. Releases 1.0 and 1.1 had 1,909.92 x 2,865.24 um.
export DIE_AREA = 0 0 1760.64 2634.66
export CORE_AREA = 10.08 11.34 1750.56 2623.32
export CORE_UTILIZATION_TARGET = 63
export CORE_ASPECT = 1.5
export CORE_MARGIN = 10
export SRAM_HALO = 10
export MACRO_PLACE_HALO = $(SRAM_HALO) $(SRAM_HALO)
# Every wide pin is on the west edge, and the raw readout runs south along it, so the SRAMs
# stand 80 um clear of the west core edge. The last SRAM of every row stands against the east
# core edge, so that no narrow strip is left beside it, and the passage west of it (at least
# 100 um, 260 um in the raw rows and 560 um in the product rows) takes the tone words to the
# product channel and the covariance builder's results out of it. The other SRAMs of a row
# stand two halos apart. Each logic channel is 160 um high for the raw and product buses
# that run along it to the eastern SRAMs.
export MACRO_WEST_MARGIN = 80
export SRAM_PASSAGE = 100
export SRAM_SPACING = 20
export SRAM_CHANNEL = 160
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/outline.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/macro_done.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/rows.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# PARASITIC ESTIMATES
# Wire estimates are scaled per corner as sign-off scales its extraction.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/layer_rc.tcl

# PLACEMENT
# 0.76 for 2.0's first trial, with its unit regions (see RELEASE 2.0 FLOORPLAN below); 1.0 placed at 0.70.
export PLACE_DENSITY = 0.76
# Repair aims 30% under the SDC's slew limit, because routed wires come out longer than
# the global router's estimate.
export SLEW_MARGIN = 30
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_done.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl
# Spare cells go in after legalisation, so that only they move, and before the clock tree,
# which must take the spare flops as sinks.
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/spare_cells.tcl

# CLOCK TREE
export BLOCK_SDC = $(PROJECT_DIR)/constraints/belper_fpe.sdc
# CTS_ARGS replaces the flow's own tree options, so the cluster size and the root distance are
# repeated here. The cells' fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE = 8
# The trunk of 2.0's first tree had a cell every 190 um, and its balancing chains were built of
# the smallest buffers and inverters, which gave 4.9 ns of latency and 601 ps of slew at a
# register. Cells of drive 4 and up with up to 400 um between them gave 3.0 ns and 192 ps on the
# same placement. With an inverter of drive 4 as its root, the tree of the next placement had
# that root 2.9 mm from the clock pin on an unbuffered wire (1.56 ns of slew). With the
# strongest buffer as the root it had no such wire, and 2.6 to 3.1 ns of latency.
export CTS_BUF_DISTANCE = 400
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
export CTS_ROOT_BUF = sg13g2_buf_16
export CTS_MAX_SKEW = 0.15
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
	-distance_between_buffers $(CTS_BUF_DISTANCE) -max_skew $(CTS_MAX_SKEW) -buf_list {$(CTS_BUF_LIST)} \
	-root_buf $(CTS_ROOT_BUF)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_done.tcl
export SRAM_CLOCK_TCL = $(PROJECT_DIR)/flow/sram_clock.tcl
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_margin.tcl
# Metal2 holds most pin access, so the global router keeps back the largest share of it for
# detailed routing, a smaller one of Metal3 and least of Metal4 and Metal5.
export METAL2_ADJUSTMENT ?= 0.45
export METAL3_ADJUSTMENT ?= 0.25
export UPPER_ADJUSTMENT ?= 0.05
# The router was still taking overflow down when its 30 extra iterations ran out, and with
# its timing weights on it held the critical nets on the last overfull gcell edges. It
# routes for congestion alone, and repair after global routing then works on its routes.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 \
	-critical_nets_percentage 0 -verbose
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Decap cells break the kit's Metal1 rule M1.b, so only plain fill goes in.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ROUTED ECO
# A register clock pin above this slew at slow, in ns, gets a clock cell of its own.
export ECO_CLOCK_SLEW ?= 0.15

# RELEASE 2.0 FLOORPLAN
# The raw rows stand against the east core edge, and the free width west of them is one
# corridor through all four SRAM rows, at least SRAM_CORRIDOR wide.
export SRAM_CORRIDOR = 100
# Unit regions along the data flow, from 2.0's first layout on (UNIT_REGIONS = 1). They are
# drawn at 62% of members' cell area at least and never over 72%, under the placement density
# of 0.76, because placement repair added 7.5% to the cells of 1.0. Both placers keep other
# cells out of a region, which is why cells that repair puts inside a region join its group
# (flow/region_members.tcl).
export UNIT_REGIONS ?= 1
# At 63% over the whole core the SRAM band holds little logic besides its macros, so the units
# below it need 71% of their room. The bound is 72% and the placement density 0.76, which the
# trials of 2.0 placed and routed globally without a crowded lane (run record "Release 2.0:
# floorplan and first trial").
export UNIT_REGION_FILL = 0.62
export UNIT_REGION_FILL_LIMIT = 0.72
# The register file's multiplexers have the highest pin density of the block, and its region was
# the crowded one below the band in the global route, so it is drawn emptier than the lanes.
export UNIT_REGION_STRIP_FILL = 0.66
# At the budget of 126,500 cells the units below the SRAM band fill about 62% of it, and 20 um
# channels between their regions would take them to 66%, so neighbouring regions keep 10 um.
export UNIT_REGION_CHANNEL = 10
export UNIT_REGION_LANES = 1
ifeq ($(UNIT_REGIONS),1)
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/unit_regions.tcl
# The tree builder keeps the whole tree outside the regions unless every clock sink has a region,
# so the cells outside the unit regions get one of their own while the tree is built. The same
# script removes it after the tree and then runs the step's own hook.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_regions.tcl
export CLOCK_DONE_TCL := $(POST_CTS_TCL)
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_regions.tcl
# CLOCK_TRUNK = 1 draws the trunk over the unit regions: a spine north from the clock pin, a
# tap in every tile of at most CLOCK_TILE a side of a region, the trees behind the clock gates
# built first and the taps balanced by delay cells. It cut the latency at slow from 3.61 to
# 2.74 ns at 0.397 ns of skew, but its trees behind the gates took 2.6 times the clock cell
# area, and the global route then overflowed by 2,101 tracks in the register file against 90
# (run record "Release 2.0: clock tree"), so the builder's own tree stays the default.
export CLOCK_TRUNK ?= 0
ifeq ($(CLOCK_TRUNK),1)
export CLOCK_TRUNK_TCL = $(PROJECT_DIR)/flow/clock_trunk.tcl
export CLOCK_BALANCE_TCL = $(PROJECT_DIR)/flow/clock_balance.tcl
export CLOCK_TILE = 600
export CLOCK_SPINE_STEP = 500
export CLOCK_TRUNK_CELL = sg13g2_buf_16
export CLOCK_DELAY_CELL = sg13g2_buf_4
export CLOCK_DELAY_STEP = 0.2            # first guess of one delay cell at slow, in ns
# The SRAM taps are put 0.55 ns ahead of the registers, so that they stay at least the 0.45 ns
# that flow/sram_clock.tcl asks ahead of the registers' mean.
export CLOCK_SRAM_LEAD = 0.55
endif
endif
