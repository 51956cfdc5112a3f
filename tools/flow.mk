SYNTHESIS_TOOL = gatesyn
LAYOUT_TOOL = /usr/local/bin/laypnr
FLOW_THREADS ?= 8

# SYNTHESIS
# The netlist is written where the flow expects its own synthesis output, and the flow is told
# (-o) never to remake it, so the later stages' results are removed here instead.
$(NETLIST): $(RTL_FILES) $(SDC) tools/synth.tcl
	mkdir -p $(RESULTS) $(LOGS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*
	SDC_FILE=$(abspath $(SDC)) SCAN_ENABLE_FREE=1 timeout 3600 $(SYNTHESIS_TOOL) tools/synth.tcl $@ $(RTL_FILES) \
		> $(LOGS)/1_2_synthesis.log 2>&1 || (tail -20 $(LOGS)/1_2_synthesis.log; rm -f $@; exit 1)
	grep -E "FLOW-040|PROOF-001" $(LOGS)/1_2_synthesis.log

$(NETLIST_SDC): $(SDC)
	mkdir -p $(RESULTS)
	cp $< $@

# LAYOUT
FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(VARIANT) OPENROAD_EXE=$(LAYOUT_TOOL) \
	NUM_CORES=$(FLOW_THREADS) SYNTH_NETLIST_FILES=$(NETLIST) -o $(NETLIST) -o $(NETLIST_SDC)

# DEF of a stage for the open tools, which cannot read the layout tool's database
layout_def = LAYOUT_DB=$(RESULTS)/$(1).odb LAYOUT_DEF=$(RESULTS)/$(1).def \
	timeout 900 $(LAYOUT_TOOL) -exit -no_splash tools/write_def.tcl > $(LOGS)/$(1)_def.log 2>&1

ROUTE_ADJUSTMENTS = $(foreach layer,METAL2 METAL3 UPPER,$(layer)_ADJUSTMENT=$(shell sed -n 's/^export $(layer)_ADJUSTMENT ?= //p' flow/config.mk))
PLACE_REPORT = RESULTS=$(RESULTS) REPORTS=$(REPORTS) SDC=$(SDC) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 $(ROUTE_ADJUSTMENTS) \
	timeout 3600 $(LAYOUT_TOOL) -exit -no_splash -threads $(FLOW_THREADS) flow/report_place.tcl \
	> $(LOGS)/3_place_report.log 2>&1
