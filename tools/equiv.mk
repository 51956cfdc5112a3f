EQUIVALENCE_TOOL = eqcheck
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 1200

# The checker refuses a path through a symbolic link, and build/ is one, so it runs in the
# resolved folder with its inputs in in/ below it.
EQUIV_WORK := $(shell realpath -m $(CURDIR)/build)/equiv/$(VARIANT)

EQUIV_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
EQUIV_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIV_MACROS = $(EQUIV_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(EQUIV_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_LIBS = $(EQUIV_CELLS) $(EQUIV_MACROS)

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equiv equiv-test

# REFERENCE
# The RTL ties scan_out to 0 and the layout stitches the chains onto it, so the port is
# left out of both sides and the netlist is compared with scan_en held low.
$(EQUIV_WORK)/in/ref.v: $(RTL_FILES)
	mkdir -p $(EQUIV_WORK)/in $(LOGS)
	$(SYNTHESIS_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		--threads $(EQUIV_THREADS) --findings $(EQUIV_WORK)/in/ref.findings -o $@ $(RTL_FILES) \
		> $(LOGS)/6_equiv_reference.log 2>&1 || (tail -20 $(LOGS)/6_equiv_reference.log; rm -f $@; exit 1)

# NETLIST
$(EQUIV_WORK)/in/net.v: $(RESULTS)/6_final.v
	mkdir -p $(EQUIV_WORK)/in
	sed -e '/^module $(DESIGN) /,/);/{/^ *scan_out,$$/d}' \
		-e 's/^ *output \[7:0\] scan_out;/ wire [7:0] scan_out;/' $< > $@.new
	if sed -n '/^module $(DESIGN) /,/;/p' $@.new | grep -q scan_out \
		|| grep -q '^ *output .*scan_out' $@.new; then echo "scan_out is still a port of $@"; exit 1; fi
	mv $@.new $@

# The test input is the final netlist with one gate of the ingest changed. The gate is found
# by structure: it drives only the D pin of a flop whose Q is an SRAM input or an output port,
# so the change is at a compared pin one cycle later. A gate deep in the product multipliers
# changes a register two stages from the pins, and the check ended with no answer on it.
$(EQUIV_WORK)/in/changed.v: $(EQUIV_WORK)/in/net.v scripts/change_gate.py
	python3 scripts/change_gate.py $< $@.new --scope u_ingest/ --liberty $(EQUIV_CELLS) \
		$(addprefix --macro-liberty ,$(EQUIV_MACROS)) || (rm -f $@.new; exit 1)
	mv $@.new $@

# JOB
equiv_job = @printf '%s\n' \
	"input_paths:" \
	"  - ['in/ref.v', 'in/ref.v.boxes']" \
	"  - ['in/$(1).v', 'in/ref.v.boxes']" \
	"verilog_design1_top: '$(DESIGN)'" \
	"verilog_design2_top: '$(DESIGN)'" \
	"liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(EQUIV_LIBS))))]" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: ['clk']" \
	"constants: {scan_en: 0}" \
	"threads: $(EQUIV_THREADS)" \
	"budget_wall_s: $(EQUIV_BUDGET)" \
	"report_json: '$(1).json'" \
	"log_file: '$(1).log'" \
	> $(EQUIV_WORK)/$(1).yaml

# Exit 0 is the only pass. Exit 2 is no answer and fails as well.
equiv_run = mkdir -p $(LOGS) && cd $(EQUIV_WORK) && start=$$(date +%s) \
	&& timeout $$(($(EQUIV_BUDGET) + 300)) $(EQUIVALENCE_TOOL) --config $(1).yaml > $(2) 2>&1; \
	status=$$?; \
	grep -E "Found difference|Verdict" $(2) | sed 's/^.*\[eqcheck\] //' | cut -c 1-400; \
	echo "$(1): exit $$status after $$(($$(date +%s) - start)) s"

# CHECKS
equiv: $(EQUIV_WORK)/in/ref.v $(EQUIV_WORK)/in/net.v
	$(call equiv_job,net)
	$(call equiv_run,net,$(LOGS)/6_equiv.log); test $$status -eq 0

# The check must reject the changed netlist with a difference (exit 1).
equiv-test: $(EQUIV_WORK)/in/ref.v $(EQUIV_WORK)/in/changed.v
	$(call equiv_job,changed)
	$(call equiv_run,changed,$(LOGS)/6_equiv_test.log); test $$status -eq 1
