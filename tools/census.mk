# UNIT CENSUS
# Each unit is synthesized alone, its own submodules kept apart, with the settings of the layout
# synthesis and a clock-only SDC. The units run one after another on 4 threads.
CENSUS_WORK = $(CURDIR)/build/census
CENSUS_SDC = constraints/unit_clock.sdc
CENSUS_UNITS = fpe_root fpe_mrf fpe_cov fpe_ingest fpe_sched fpe_select fpe_out fpe_pkt_dec fpe_ctrl fpe_lane fpe_solver

census_keep_fpe_root = fpe_root_cmac fpe_root_divider
census_keep_fpe_cov = fpe_cov_column fpe_cov_mul fpe_cov_norm
census_keep_fpe_lane = fpe_cordic

# The solver only joins the scheduler, register file and lanes, which are counted on their own.
census_boxes_fpe_solver = fpe_sched fpe_mrf fpe_lane

# In-place unit counts to compare with. The base variant holds 1.0's synthesis until the layout is
# synthesized again, so set CENSUS_REFERENCES anew after that.
CENSUS_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN)
CENSUS_REFERENCES = $(if $(wildcard $(CENSUS_LOGS)/base/1_2_synthesis.log),--reference $(CENSUS_LOGS)/base/1_2_synthesis.log --reference-name 1.0) \
	$(if $(wildcard $(CENSUS_LOGS)/tone_tag/1_2_synthesis.log),--reference $(CENSUS_LOGS)/tone_tag/1_2_synthesis.log --reference-name 1.1)

.PHONY: unit-census unit-census-cells unit-census-operators
.NOTPARALLEL: unit-census unit-census-cells

$(CENSUS_WORK)/%.log: $(RTL_FILES) $(CENSUS_SDC) tools/unit_synth.tcl
	mkdir -p $(CENSUS_WORK)
	SDC_FILE=$(abspath $(CENSUS_SDC)) timeout 3600 $(SYNTHESIS_TOOL) tools/unit_synth.tcl $* $(CENSUS_WORK)/$*.v \
		"$(census_keep_$*)" "$(census_boxes_$*)" $(RTL_FILES) > $@.new 2>&1 || (tail -20 $@.new; exit 1)
	mv $@.new $@
	grep -E "FLOW-040" $@

unit-census-cells: $(foreach unit,$(CENSUS_UNITS),$(CENSUS_WORK)/$(unit).log)

unit-census-operators: $(RTL_FILES) scripts/unit_census.py
	timeout 1800 python3 scripts/unit_census.py operators --work $(CENSUS_WORK) $(CENSUS_UNITS)

unit-census: unit-census-cells unit-census-operators
	python3 scripts/unit_census.py tables --work $(CENSUS_WORK) $(CENSUS_REFERENCES) $(CENSUS_UNITS) \
		> $(CENSUS_WORK)/tables.rst
	cat $(CENSUS_WORK)/tables.rst
