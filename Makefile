DESIGN = belper_fpe
VARIANT ?= base
SDC = constraints/$(DESIGN).sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

FLOW_WORK = $(CURDIR)/build/flow
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/$(VARIANT)
LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN)/$(VARIANT)
REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN)/$(VARIANT)
NETLIST = $(RESULTS)/1_2_yosys.v
NETLIST_SDC = $(RESULTS)/1_2_yosys.sdc

include tools/flow.mk
include tools/equiv.mk
include tools/views.mk
include tools/census.mk

.PHONY: synth floorplan place early check image units-image cts grt congestion route gds extract timing eco eco-stage eco-check eco-clock-trial clock-edges signoff test route-check route-timing fanout balance scan scan-shift equiv

synth: $(NETLIST) $(NETLIST_SDC)

floorplan: synth
	$(FLOW) floorplan
	$(call layout_def,2_floorplan)

place: synth
	$(FLOW) place
	$(call layout_def,3_place)
	$(PLACE_REPORT)
	head -3 $(REPORTS)/place_timing.rpt

$(RESULTS)/3_place.def: $(RESULTS)/3_place.odb
	$(call layout_def,3_place)

check: $(RESULTS)/3_place.def
	LAYOUT_DEF=$(RESULTS)/3_place.def FLOW_CONFIG=flow/config.mk \
		openroad -exit -no_splash scripts/check_floorplan.tcl > $(LOGS)/3_place_check.log 2>&1 \
		|| (grep -E "^(FAIL|Error)" $(LOGS)/3_place_check.log; exit 1)
	grep -E "^ok|passed" $(LOGS)/3_place_check.log

image:
	LAYOUT_DEF=$(FINAL_DEF) IMAGE=$(REPORTS)/routed.png QT_QPA_PLATFORM=offscreen \
		timeout 900 openroad -exit -no_splash scripts/layout_image.tcl > $(LOGS)/6_image.log 2>&1
	convert $(REPORTS)/routed.png -colors 16 -strip PNG8:doc/images/routed.png

# Units coloured on the placed layout, with their sizes and the distances to their partners.
# UNITS_DEF can name any DEF of the block, such as a routed one, and UNITS_GUIDES a guide
# script whose regions are drawn and measured on it.
UNITS_DEF ?= $(RESULTS)/3_place.def
UNITS_GUIDES ?=
SRAM_HALO = $(shell sed -n 's/^export SRAM_HALO = //p' flow/config.mk)
UNITS_WORK ?= $(REPORTS)/units
UNITS_IMAGE ?= doc/images/placed_units.png

units-image: $(UNITS_DEF)
	mkdir -p $(UNITS_WORK)
	LAYOUT_DEF=$(UNITS_DEF) UNIT_DATA=$(UNITS_WORK)/units.txt $(if $(UNITS_GUIDES),UNIT_GUIDES=$(UNITS_GUIDES) SRAM_HALO=$(SRAM_HALO)) timeout 1200 \
		openroad -exit -no_splash -threads 2 scripts/unit_placement.tcl > $(UNITS_WORK)/units.log 2>&1 \
		|| (tail -20 $(UNITS_WORK)/units.log; exit 1)
	timeout 600 python3 scripts/units_image.py --data $(UNITS_WORK)/units.txt --image $(UNITS_WORK)/placed_units.png
	convert $(UNITS_WORK)/placed_units.png -colors 24 -strip PNG8:$(UNITS_IMAGE)
	sed -n '/^bands/,/^ok/p' $(UNITS_WORK)/units.log
	$(if $(UNITS_GUIDES),grep -E "FLW-0932" $(UNITS_WORK)/units.log)

early: $(RESULTS)/3_place.def
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_place.def

cts: synth
	$(FLOW) cts
	$(call layout_def,4_cts)

# Global route alone, to judge a layout before detailed routing.
grt: synth
	$(FLOW) grt

# Nets through the overfull gcells of the last global route, by the structure that drives them,
# and the cell area in a window of the core (CONGESTION_WINDOW, in um) by the step that made it,
# after placement, the clock tree and global routing.
CONGESTION_REPORT ?= $(REPORTS)/congestion_post_recover_power.rpt
CONGESTION_WINDOW ?= 800 600 1000 1300

congestion:
	LAYOUT_DB=$(RESULTS)/5_1_grt.odb CONGESTION_REPORT=$(CONGESTION_REPORT) timeout 900 \
		$(LAYOUT_TOOL) -exit -no_splash scripts/congestion_nets.tcl > $(LOGS)/5_congestion.log 2>&1 \
		|| (tail -5 $(LOGS)/5_congestion.log; exit 1)
	sed -n '/^gcells/,$$p' $(LOGS)/5_congestion.log
	for stage in 3_place 4_cts 5_1_grt; do \
		LAYOUT_DB=$(RESULTS)/$$stage.odb WINDOW="$(CONGESTION_WINDOW)" timeout 900 \
			$(LAYOUT_TOOL) -exit -no_splash scripts/cell_area.tcl > $(LOGS)/5_cell_area_$$stage.log 2>&1 \
			|| { tail -5 $(LOGS)/5_cell_area_$$stage.log; exit 1; }; \
		echo "$$stage"; sed -n '/^window/,$$p' $(LOGS)/5_cell_area_$$stage.log; \
	done

route: synth
	$(FLOW) route
	$(call layout_def,5_route)

gds: synth
	$(FLOW) finish
	$(call layout_def,6_final)

# PARASITICS AND TIMING OF THE FINAL LAYOUT
# The layout is extracted as sign-off extracts it, one nominal extraction scaled for the slow,
# typical and fast corners, and each mode and corner is timed in a session of its own. The
# extraction reads the DEF, and the timing the layout tool's own database.
FINAL_DEF = $(RESULTS)/6_final.def
FINAL_SPEF = $(RESULTS)/6_final_slow.spef

extract: $(FINAL_SPEF)

$(RESULTS)/6_final_slow.spef $(RESULTS)/6_final_typ.spef $(RESULTS)/6_final_fast.spef &: $(FINAL_DEF) flow/extract.tcl
	LAYOUT_DEF=$(FINAL_DEF) SPEF_STEM=$(RESULTS)/6_final timeout 3600 \
		openroad -exit -no_splash -threads 4 flow/extract.tcl > $(LOGS)/6_extract.log 2>&1 \
		|| (tail -20 $(LOGS)/6_extract.log; exit 1)
	test -s $(RESULTS)/6_final_slow.spef -a -s $(RESULTS)/6_final_typ.spef -a -s $(RESULTS)/6_final_fast.spef

TIMING_RUNS = func-slow func-fast shift-slow shift-fast

timing: $(FINAL_SPEF)
	for run in $(TIMING_RUNS); do \
		mode=$${run%-*}; corner=$${run#*-}; \
		LAYOUT_DB=$(RESULTS)/6_final.odb LAYOUT_SPEF=$(RESULTS)/6_final_$$corner.spef SDC=$(SDC) \
			TIMING_MODE=$$mode TIMING_CORNER=$$corner timeout 1800 \
			$(LAYOUT_TOOL) -exit -no_splash -threads 4 scripts/report_timing.tcl > $(REPORTS)/6_timing_$$run.rpt 2>&1 \
			|| { tail -20 $(REPORTS)/6_timing_$$run.rpt; exit 1; }; \
		grep -E "^slack " $(REPORTS)/6_timing_$$run.rpt || exit 1; \
	done

# CHECKS ON THE FINAL LAYOUT
SCAN_DESCRIPTION = $(RESULTS)/$(DESIGN).scan.json

scan: $(SCAN_DESCRIPTION)

$(SCAN_DESCRIPTION): $(FINAL_DEF) scripts/scan_chains.tcl
	LAYOUT_DEF=$(FINAL_DEF) SCAN_DESCRIPTION=$@.new timeout 900 \
		openroad -exit -no_splash scripts/scan_chains.tcl > $(LOGS)/6_scan.log 2>&1 \
		|| (grep -E "^(FAIL|Error)" $(LOGS)/6_scan.log; exit 1)
	mv $@.new $@
	grep -E "^(chain|ok)" $(LOGS)/6_scan.log

scan-shift: $(RESULTS)/6_final.v $(SCAN_DESCRIPTION)
	timeout 900 python3 scripts/scan_shift.py --netlist $(RESULTS)/6_final.v --description $(SCAN_DESCRIPTION) \
		--build $(CURDIR)/build/scanshift > $(LOGS)/6_scan_shift.log 2>&1 || (cat $(LOGS)/6_scan_shift.log; exit 1)
	cat $(LOGS)/6_scan_shift.log

fanout:
	LAYOUT_DEF=$(FINAL_DEF) timeout 900 openroad -exit -no_splash scripts/check_fanout.tcl \
		> $(LOGS)/6_fanout.log 2>&1 || (grep -E "^(FAIL|Error)" $(LOGS)/6_fanout.log | head -20; exit 1)
	grep -E "^(flops|largest|ok)" $(LOGS)/6_fanout.log

clock-edges:
	LAYOUT_DEF=$(FINAL_DEF) timeout 900 openroad -exit -no_splash scripts/check_clock_edges.tcl \
		> $(LOGS)/6_clock_edges.log 2>&1 || (grep -E "^(FAIL|Error)" $(LOGS)/6_clock_edges.log | head -20; exit 1)
	grep -E "^(sinks|ok)" $(LOGS)/6_clock_edges.log

balance: $(FINAL_SPEF)
	LAYOUT_DB=$(RESULTS)/6_final.odb LAYOUT_SPEF=$(FINAL_SPEF) SDC=$(SDC) timeout 1800 \
		$(LAYOUT_TOOL) -exit -no_splash -threads 4 scripts/check_balance.tcl > $(LOGS)/6_balance.log 2>&1 \
		|| (grep -E "^(FAIL|Error|lane|  )" $(LOGS)/6_balance.log; exit 1)
	grep -E "^(lane|  |ok)" $(LOGS)/6_balance.log

ROUTE_DRC_REPORT ?= $(REPORTS)/5_route_drc.rpt

route-check: gds
	$(MAKE) --no-print-directory route-timing

route-timing:
	$(MAKE) --no-print-directory timing TIMING_RUNS="func-slow func-fast"
	python3 scripts/route_check.py $(REPORTS) tb/pending $(ROUTE_DRC_REPORT)

# The same check on the layout that the routed ECO writes, which is the one signed off.
eco-check: eco
	$(MAKE) --no-print-directory VARIANT=eco ROUTE_DRC_REPORT=$(FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN)/eco/6_0_eco_drc.rpt route-timing
	$(MAKE) --no-print-directory VARIANT=eco clock-edges

# ROUTED ECO
# The last misses of the routed layout are repaired on its own extraction, in a layout
# variant of its own.
eco: gds $(FINAL_SPEF)
	$(MAKE) --no-print-directory VARIANT=eco BASE_RESULTS=$(RESULTS) eco-stage

ECO_TCL ?= $(CURDIR)/flow/eco.tcl

eco-stage:
	mkdir -p $(RESULTS) $(LOGS)
	cd $(BASE_RESULTS) && cp 1_2_yosys.v 1_2_yosys.sdc 5_route.sdc 6_1_fill.odb 6_1_fill.sdc $(RESULTS)/
	$(FLOW) LAYOUT_PARASITICS=$(BASE_RESULTS) RUN_SCRIPT=$(ECO_TCL) \
		RUN_LOG_NAME_STEM=6_0_eco run > $(LOGS)/6_0_eco.make.log 2>&1 || (tail -30 $(LOGS)/6_0_eco.log; exit 1)
	grep -E "FLW-094" $(LOGS)/6_0_eco.log
	$(FLOW) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(call layout_def,6_final)

# The routed ECO again with a lower clock slew bound, at which its clock-pin step takes
# registers on inverter leaves of the tree, and the clock edges of the layout it writes. It
# runs outside CI and sign-off, in a layout variant of its own.
ECO_TRIAL_SLEW = 0.11

eco-clock-trial: gds $(FINAL_SPEF)
	$(MAKE) --no-print-directory VARIANT=eco_clock_trial BASE_RESULTS=$(RESULTS) ECO_CLOCK_SLEW=$(ECO_TRIAL_SLEW) eco-stage
	$(MAKE) --no-print-directory VARIANT=eco_clock_trial clock-edges

# SIGN-OFF
# Every project check runs even after one fails, and the sign-off command runs last, on the
# layout that the routed ECO gives.
PROJECT_CHECKS = timing fanout clock-edges balance scan-shift equiv handoff
# By default the run renews the record of figures (runs/signoff.csv). A release is signed off
# with SIGNOFF_FLAGS=--release, which applies the release bars and compares the figures with
# the record, so the record is renewed in a run of its own first.
SIGNOFF_FLAGS = --record

signoff: eco
	status=0; \
	python3 -m model.schedule --check-only || status=1; \
	tests/run_xcheck.sh || status=1; \
	$(MAKE) --no-print-directory check || status=1; \
	for check in $(PROJECT_CHECKS); do $(MAKE) --no-print-directory VARIANT=eco $$check || status=1; done; \
	signoff run signoff/$(DESIGN).toml -D variant=eco $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

test:
	tests/run_unit.sh
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out build/signoff_ci

# RELEASE 2.0 FLOORPLAN
# The outline of a synthesized netlist at 63% with scan flops, spare cells and SRAMs.
OUTLINE_NETLIST ?= $(NETLIST)

outline:
	python3 scripts/outline.py $(OUTLINE_NETLIST)

# Clock latency and skew at the slow, typical and fast corners in the functional mode, on the
# layout after the tree with placement estimates, or on an extracted layout with CLOCK_SPEF
# (a stem, such as $(RESULTS)/6_final), which is read with the layout tool's database
# CLOCK_DB, whose names match the SPEF.
CLOCK_DEF ?= $(RESULTS)/4_cts.def
CLOCK_SPEF ?=
CLOCK_DB ?= $(RESULTS)/6_final.odb
CLOCK_CORNERS = slow typ fast
CLOCK_WORK ?= $(LOGS)
CLOCK_THREADS ?= 4

$(RESULTS)/4_cts.def: $(RESULTS)/4_cts.odb
	$(call layout_def,4_cts)

clock-report: $(CLOCK_DEF)
	mkdir -p $(CLOCK_WORK)
	for corner in $(CLOCK_CORNERS); do \
		LAYOUT_DEF=$(CLOCK_DEF) $(if $(CLOCK_SPEF),LAYOUT_DB=$(CLOCK_DB) LAYOUT_SPEF=$(CLOCK_SPEF)_$$corner.spef) SDC=$(SDC) CLOCK_CORNER=$$corner \
			timeout 1800 $(if $(CLOCK_SPEF),$(LAYOUT_TOOL),openroad) -exit -no_splash -threads $(CLOCK_THREADS) scripts/clock_report.tcl > $(CLOCK_WORK)/clock_$$corner.log 2>&1 \
			|| { grep -E "^(FAIL|Error)" $(CLOCK_WORK)/clock_$$corner.log | head -20; exit 1; }; \
		grep -E "^latency" $(CLOCK_WORK)/clock_$$corner.log; \
	done

# The regions and the settings that draw them reach the unit picture (make units-image
# UNITS_GUIDES=flow/unit_regions.tcl draws them on a layout that has none).
export UNIT_REGION_FILL ?= $(shell sed -n 's/^export UNIT_REGION_FILL = //p' flow/config.mk)
export UNIT_REGION_FILL_LIMIT ?= $(shell sed -n 's/^export UNIT_REGION_FILL_LIMIT = //p' flow/config.mk)
export UNIT_REGION_CHANNEL ?= $(shell sed -n 's/^export UNIT_REGION_CHANNEL = //p' flow/config.mk)
export UNIT_REGION_LANES ?= $(shell sed -n 's/^export UNIT_REGION_LANES = //p' flow/config.mk)
export UNIT_REGION_STRIP_FILL ?= $(shell sed -n 's/^export UNIT_REGION_STRIP_FILL = //p' flow/config.mk)

.PHONY: outline clock-report
