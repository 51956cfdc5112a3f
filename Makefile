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

.PHONY: synth floorplan place early check image cts route gds signoff test

synth: $(NETLIST) $(NETLIST_SDC)

floorplan: synth
	$(FLOW) floorplan
	$(call layout_def,2_floorplan)

place: synth
	$(FLOW) place
	$(call layout_def,3_place)
	$(PLACE_REPORT)
	head -3 $(REPORTS)/place_timing.rpt

check:
	LAYOUT_DEF=$(RESULTS)/3_place.def FLOW_CONFIG=flow/config.mk \
		openroad -exit -no_splash scripts/check_floorplan.tcl > $(LOGS)/3_place_check.log 2>&1 \
		|| (grep -E "^(FAIL|Error)" $(LOGS)/3_place_check.log; exit 1)
	grep -E "^ok|passed" $(LOGS)/3_place_check.log

image:
	LAYOUT_DEF=$(RESULTS)/3_place.def IMAGE=$(REPORTS)/placed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash scripts/layout_image.tcl > $(LOGS)/3_place_image.log 2>&1
	convert $(REPORTS)/placed.png -colors 16 -strip PNG8:doc/images/placed.png

early:
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_place.def

cts: synth
	$(FLOW) cts
	$(call layout_def,4_cts)

route: synth
	$(FLOW) route
	$(call layout_def,5_route)

gds: synth
	$(FLOW) finish
	$(call layout_def,6_final)

signoff:
	signoff run signoff/$(DESIGN).toml

test:
	tests/run_unit.sh
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out build/signoff_ci
