# HAND-OFF VIEWS
# Every view is written from the routed ECO's layout, whichever VARIANT the call names.
# VIEWS_RESULTS can name any folder that holds the same results.
VIEWS_VARIANT = eco
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/eco
VIEWS_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/$(VIEWS_VARIANT)
VIEWS_WORK = $(CURDIR)/build/views
VIEWS_LOGS = $(VIEWS_WORK)/logs
HANDOFF = $(CURDIR)/build/handoff
VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func shift

VIEWS_DB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_DEF = $(VIEWS_RESULTS)/6_final.def
VIEWS_LEF = $(HANDOFF)/$(DESIGN).lef
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
VIEWS_ARCS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LOGS)/arcs_$(corner).log)
VIEWS_MODEL_SDC = $(VIEWS_WORK)/$(DESIGN)_model.sdc

# The SRAMs' fast view is characterised at -55 C, the cells' at -40 C.
VIEWS_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEWS_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
views_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
	$(foreach macro,$(VIEWS_MACROS),$(VIEWS_SRAM)/lib/$(macro)_$(2).lib)
VIEWS_LIBS_slow = $(call views_libs,slow_1p08V_125C,slow_1p08V_125C)
VIEWS_LIBS_typ = $(call views_libs,typ_1p20V_25C,typ_1p20V_25C)
VIEWS_LIBS_fast = $(call views_libs,fast_1p32V_m40C,fast_1p32V_m55C)
VIEWS_CELL_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(VIEWS_MACROS),$(VIEWS_SRAM)/lef/$(macro).lef)
VIEWS_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(VIEWS_CELL_LEFS)

# Ports are compared at one point of the model's tables: 0.1 ns of slew and the SDC's 20 fF.
VIEWS_COMPARED_INPUTS = tone_valid tone_data[5] res_ready scan_in[0]
VIEWS_COMPARED_OUTPUTS = tone_ready res_valid res_data[0] scan_out[0]

VIEWS_CHECK = python3 scripts/check_views.py --netlist $(HANDOFF)/$(DESIGN).v --lef $(VIEWS_LEF) \
	--def $(VIEWS_DEF) $(foreach lef,$(VIEWS_CELL_LEFS),--cell-lef $(lef)) \
	$(foreach corner,$(VIEWS_CORNERS),--liberty $(corner)=$(HANDOFF)/$(DESIGN)_$(corner).lib \
	--arcs $(corner)=$(VIEWS_LOGS)/arcs_$(corner).log)

HANDOFF_FILES = $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).def $(HANDOFF)/$(DESIGN).v \
	$(HANDOFF)/$(DESIGN)_physical.v $(VIEWS_LEF) $(VIEWS_LIBERTY) \
	$(foreach corner,$(VIEWS_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc) \
	$(HANDOFF)/$(DESIGN).pins $(HANDOFF)/$(DESIGN).scan.json

.PHONY: views views-test handoff

views: $(HANDOFF)/$(DESIGN).v $(VIEWS_LEF) $(VIEWS_LIBERTY) $(VIEWS_ARCS)
	$(VIEWS_CHECK)

# Every fault that the check looks for is put into a copy of the views, and each copy must fail.
views-test: $(HANDOFF)/$(DESIGN).v $(VIEWS_LEF) $(VIEWS_LIBERTY) $(VIEWS_ARCS)
	$(VIEWS_CHECK) --break all
	python3 scripts/pin_order.py --def $(VIEWS_DEF) --break all

handoff: $(HANDOFF_FILES) $(VIEWS_ARCS)
	$(VIEWS_CHECK)
	python3 scripts/pin_order.py --def $(VIEWS_DEF)
	ls -l $(HANDOFF_FILES)

# A clean checkout has no layout yet, and the routed ECO builds it.
$(ECO_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory VARIANT=base eco

$(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/%/$(DESIGN).scan.json:
	$(MAKE) --no-print-directory VARIANT=$* scan

# LAYOUT AND NETLISTS
$(HANDOFF)/$(DESIGN).gds: $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN).def: $(VIEWS_DEF)
	mkdir -p $(HANDOFF)
	cp $< $@

# The flow's final netlist leaves out fill, antenna diodes and other cells without timing.
$(HANDOFF)/$(DESIGN).v: $(VIEWS_RESULTS)/6_final.v
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN)_physical.v: $(VIEWS_DB) flow/write_views.tcl
	mkdir -p $(HANDOFF) $(VIEWS_LOGS)
	LAYOUT_DB=$< PHYSICAL_NETLIST=$@.new timeout 900 $(LAYOUT_TOOL) -exit -no_splash -threads 1 flow/write_views.tcl \
		> $(VIEWS_LOGS)/physical.log 2>&1 || (tail -20 $(VIEWS_LOGS)/physical.log; rm -f $@.new; exit 1)
	grep -q sg13g2_fill $@.new
	mv $@.new $@

$(HANDOFF)/$(DESIGN).pins: $(VIEWS_DEF) scripts/pin_order.py
	mkdir -p $(HANDOFF)
	python3 scripts/pin_order.py --def $< --out $@

$(HANDOFF)/$(DESIGN).scan.json: $(VIEWS_RESULTS)/$(DESIGN).scan.json
	mkdir -p $(HANDOFF)
	cp $< $@

# PARASITICS
$(HANDOFF)/$(DESIGN)_%.spef: $(VIEWS_RESULTS)/6_final_%.spef scripts/view_header.py
	mkdir -p $(HANDOFF)
	python3 scripts/view_header.py --kind spef --corner $* $< $@.new
	mv $@.new $@

# CONSTRAINTS
# Each mode's SDC is resolved on the slow corner's parasitics, which fix the reference register
# of the port budgets.
$(HANDOFF)/$(DESIGN)_%.sdc: $(VIEWS_DB) $(VIEWS_RESULTS)/6_final_slow.spef $(SDC) flow/write_views.tcl \
		scripts/view_header.py
	mkdir -p $(HANDOFF) $(VIEWS_LOGS)
	LAYOUT_DB=$< LAYOUT_SPEF=$(VIEWS_RESULTS)/6_final_slow.spef TIMING_LIBS="$(VIEWS_LIBS_slow)" \
		BLOCK_SDC=$(SDC) MODE=$* MODE_SDC=$(VIEWS_WORK)/$(DESIGN)_$*.sdc \
		timeout 900 $(LAYOUT_TOOL) -exit -no_splash -threads 1 flow/write_views.tcl \
		> $(VIEWS_LOGS)/sdc_$*.log 2>&1 || (tail -20 $(VIEWS_LOGS)/sdc_$*.log; exit 1)
	python3 scripts/view_header.py --kind sdc --mode $* $(VIEWS_WORK)/$(DESIGN)_$*.sdc $@

# ABSTRACT
$(VIEWS_LEF): $(VIEWS_DB) flow/write_views.tcl scripts/view_header.py
	mkdir -p $(HANDOFF) $(VIEWS_LOGS)
	LAYOUT_DB=$< ABSTRACT_LEF=$(VIEWS_WORK)/$(DESIGN).lef timeout 900 $(LAYOUT_TOOL) -exit -no_splash -threads 1 \
		flow/write_views.tcl > $(VIEWS_LOGS)/lef.log 2>&1 || (tail -20 $(VIEWS_LOGS)/lef.log; exit 1)
	python3 scripts/view_header.py --kind lef $(VIEWS_WORK)/$(DESIGN).lef $@

# TIMING MODELS
# The model would count the clock port's driving cell into every arc, and it would put the
# clock uncertainty into its minimum period, which the chip sets itself. Both are left out.
$(VIEWS_MODEL_SDC): $(SDC)
	mkdir -p $(VIEWS_WORK)
	sed -e '/^ *set_driving_cell /d' -e '/^ *set_clock_uncertainty /d' $< > $@.new
	! grep -nE 'set_driving_cell|set_clock_uncertainty' $@.new
	mv $@.new $@

# Each corner is timed in a session of its own.
$(VIEWS_WORK)/$(DESIGN)_%.lib: $(VIEWS_DB) $(VIEWS_RESULTS)/6_final_%.spef $(VIEWS_MODEL_SDC) flow/write_views.tcl
	test -n "$(VIEWS_LIBS_$*)" || (echo "no libraries for corner $*"; exit 1)
	mkdir -p $(VIEWS_LOGS)
	DESIGN=$(DESIGN) LAYOUT_DB=$< LAYOUT_SPEF=$(VIEWS_RESULTS)/6_final_$*.spef TIMING_SDC=$(VIEWS_MODEL_SDC) \
		TIMING_LIBS="$(VIEWS_LIBS_$*)" TIMING_NAME=$(DESIGN)_$* TIMING_VIEW=$@.new \
		timeout 1200 $(LAYOUT_TOOL) -exit -no_splash -threads 1 flow/write_views.tcl \
		> $(VIEWS_LOGS)/liberty_$*.log 2>&1 || (tail -20 $(VIEWS_LOGS)/liberty_$*.log; rm -f $@.new; exit 1)
	mv $@.new $@

.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/$(DESIGN)_$(corner).lib)

$(HANDOFF)/$(DESIGN)_%.lib: $(VIEWS_WORK)/$(DESIGN)_%.lib $(VIEWS_MODEL_SDC) scripts/view_header.py
	mkdir -p $(HANDOFF)
	python3 scripts/view_header.py --kind liberty --corner $* --sdc $(VIEWS_MODEL_SDC) $< $@

# The models are held to the flat timing that sign-off runs, on the hand-off parasitics.
$(VIEWS_LOGS)/arcs_%.log: $(VIEWS_DEF) $(HANDOFF)/$(DESIGN)_%.spef $(VIEWS_MODEL_SDC) scripts/view_arcs.tcl
	mkdir -p $(VIEWS_LOGS)
	LAYOUT_DEF=$(VIEWS_DEF) LAYOUT_LEFS="$(VIEWS_LEFS)" LAYOUT_SPEF=$(HANDOFF)/$(DESIGN)_$*.spef \
		TIMING_SDC=$(VIEWS_MODEL_SDC) TIMING_LIBS="$(VIEWS_LIBS_$*)" PORT_SLEW=0.1 PORT_LOAD=0.020 \
		COMPARED_INPUTS="$(VIEWS_COMPARED_INPUTS)" COMPARED_OUTPUTS="$(VIEWS_COMPARED_OUTPUTS)" \
		timeout 1800 openroad -exit -no_splash -threads 1 scripts/view_arcs.tcl > $@.new 2>&1 \
		|| (grep -E "Error|^arc" $@.new | tail -20; exit 1)
	mv $@.new $@
