# HAND-OFF VIEWS
# The abstract and the timing views are written from the routed ECO's layout, whichever
# VARIANT the call names.
VIEWS_VARIANT = eco
VIEWS_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/$(VIEWS_VARIANT)
VIEWS_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN)/$(VIEWS_VARIANT)
VIEWS_WORK = $(CURDIR)/build/views
VIEWS_CORNERS = slow typ fast
VIEWS_LEF = $(VIEWS_RESULTS)/$(DESIGN).lef
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_RESULTS)/$(DESIGN)_$(corner).lib)
VIEWS_SDC = $(VIEWS_WORK)/$(DESIGN).sdc

# The layout's own extraction serves every corner. Another extraction of the same layout can be
# named on the command line.
VIEWS_SPEF ?= $(VIEWS_RESULTS)/6_final.spef

# The SRAMs' fast view is characterised at -55 C, the cells' at -40 C.
VIEWS_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEWS_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
views_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
	$(foreach macro,$(VIEWS_MACROS),$(VIEWS_SRAM)/$(macro)_$(2).lib)
VIEWS_LIBS_slow = $(call views_libs,slow_1p08V_125C,slow_1p08V_125C)
VIEWS_LIBS_typ = $(call views_libs,typ_1p20V_25C,typ_1p20V_25C)
VIEWS_LIBS_fast = $(call views_libs,fast_1p32V_m40C,fast_1p32V_m55C)

VIEWS_CHECK = python3 scripts/check_views.py --netlist $(VIEWS_RESULTS)/6_final.v --lef $(VIEWS_LEF) \
	$(foreach corner,$(VIEWS_CORNERS),--liberty $(corner)=$(VIEWS_RESULTS)/$(DESIGN)_$(corner).lib)

.PHONY: views views-test

views: $(VIEWS_LEF) $(VIEWS_LIBERTY)
	$(VIEWS_CHECK)

# Every fault that the check looks for is put into a copy of the views, and each copy must fail.
views-test: $(VIEWS_LEF) $(VIEWS_LIBERTY)
	$(VIEWS_CHECK) --break all

# The model would count the clock port's driving cell into every arc, so the views are timed
# from a copy of the SDC without the port drivers.
$(VIEWS_SDC): $(SDC)
	mkdir -p $(VIEWS_WORK)
	sed '/^ *set_driving_cell /d' $< > $@.new
	! grep -n set_driving_cell $@.new
	mv $@.new $@

$(VIEWS_LEF): $(VIEWS_RESULTS)/6_final.odb flow/write_views.tcl
	mkdir -p $(VIEWS_LOGS)
	LAYOUT_DB=$< ABSTRACT_LEF=$@.new timeout 900 $(LAYOUT_TOOL) -exit -no_splash -threads 1 flow/write_views.tcl \
		> $(VIEWS_LOGS)/6_views_lef.log 2>&1 || (tail -20 $(VIEWS_LOGS)/6_views_lef.log; rm -f $@.new; exit 1)
	mv $@.new $@

# Each corner is timed in a session of its own.
$(VIEWS_RESULTS)/$(DESIGN)_%.lib: $(VIEWS_RESULTS)/6_final.odb $(VIEWS_SPEF) $(VIEWS_SDC) \
		flow/write_views.tcl
	test -n "$(VIEWS_LIBS_$*)" || (echo "no libraries for corner $*"; exit 1)
	mkdir -p $(VIEWS_LOGS)
	DESIGN=$(DESIGN) LAYOUT_DB=$< LAYOUT_SPEF=$(abspath $(VIEWS_SPEF)) TIMING_SDC=$(VIEWS_SDC) \
		TIMING_LIBS="$(VIEWS_LIBS_$*)" TIMING_NAME=$(DESIGN)_$* TIMING_VIEW=$@.new \
		timeout 1200 $(LAYOUT_TOOL) -exit -no_splash -threads 1 flow/write_views.tcl \
		> $(VIEWS_LOGS)/6_views_$*.log 2>&1 || (tail -20 $(VIEWS_LOGS)/6_views_$*.log; rm -f $@.new; exit 1)
	mv $@.new $@
