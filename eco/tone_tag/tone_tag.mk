# RELEASE 1.1: TONE TAG
# The change is made on a copy of the 1.0 sources in build/tone_tag/src, with the patches of
# eco/tone_tag applied in name order. The checkout's own files are never patched.
TONE_TAG = $(CURDIR)/build/tone_tag
TONE_TAG_SRC = build/tone_tag/src
TONE_TAG_PATCHES = $(sort $(wildcard eco/tone_tag/*.patch))
TONE_TAG_COPIED = $(shell find rtl tb model tests/cases -type f -not -name '*.pyc')
TONE_TAG_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/tone_tag/design.json"))["files"]))')

.PHONY: tone-tag-sources

tone-tag-sources: $(TONE_TAG_SRC)/applied

# The copy is made afresh and then synchronised by content, so that a file whose content did
# not change keeps its date and the stages behind it are not run again.
$(TONE_TAG_SRC)/applied: $(TONE_TAG_PATCHES) $(TONE_TAG_COPIED) eco/tone_tag/design.json
	rm -rf $(TONE_TAG_SRC).new
	mkdir -p $(TONE_TAG_SRC).new/tests $(TONE_TAG_SRC)
	cp -r rtl tb model $(TONE_TAG_SRC).new/
	cp -r tests/cases $(TONE_TAG_SRC).new/tests/
	find $(TONE_TAG_SRC).new -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(TONE_TAG_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --batch --forward --no-backup-if-mismatch -d $(TONE_TAG_SRC).new < $$patch || exit 1; \
	done
	rsync -r --checksum --delete --exclude applied $(TONE_TAG_SRC).new/ $(TONE_TAG_SRC)/
	rm -rf $(TONE_TAG_SRC).new
	for file in $(TONE_TAG_RTL); do test -f $$file || { echo "missing $$file"; exit 1; }; done
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The patched RTL is synthesised on its own, as the reference of the equivalence check. Its
# netlist is the tone_tag variant's 1_2_yosys.v, and no cell of it enters the layout.
TONE_TAG_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/tone_tag
TONE_TAG_MAKE = $(MAKE) --no-print-directory VARIANT=tone_tag RTL_FILES="$(TONE_TAG_RTL)"

.PHONY: tone-tag tone-tag-synth tone-tag-stage

tone-tag-synth: $(TONE_TAG_SRC)/applied
	$(TONE_TAG_MAKE) synth

# ECO ON THE ROUTED LAYOUT OF RELEASE 1.0
# The start is the routed ECO of 1.0 (variant eco). flow/tone_tag.tcl takes up spare gates
# and routes the touched nets, and the flow then writes the final views as it does for 1.0.
tone-tag: tone-tag-synth $(ECO_RESULTS)/6_final.odb
	$(TONE_TAG_MAKE) tone-tag-stage

# The stage's rules hold only for VARIANT=tone_tag, the make call that tone-tag starts.
ifeq ($(VARIANT),tone_tag)
tone-tag-stage: $(RESULTS)/6_final.def

$(TONE_TAG_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/5_route.sdc flow/tone_tag.tcl \
		$(TONE_TAG_RESULTS)/1_2_yosys.v
	mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	rm -f $(RESULTS)/[56]_*
	cp $(ECO_RESULTS)/5_route.sdc $(RESULTS)/
	ECO_START_DB=$(ECO_RESULTS)/6_final.odb ECO_RESULT_DB=$@.new REPORTS_DIR=$(REPORTS) timeout 3600 \
		$(LAYOUT_TOOL) -exit -no_splash -threads $(FLOW_THREADS) flow/tone_tag.tcl > $(LOGS)/6_0_tone_tag.log 2>&1 \
		|| (grep -E "ERROR|Error" $(LOGS)/6_0_tone_tag.log; tail -5 $(LOGS)/6_0_tone_tag.log; exit 1)
	grep -E "FLW-096|violations =" $(LOGS)/6_0_tone_tag.log | cut -c 1-160
	mv $@.new $@

$(TONE_TAG_RESULTS)/6_final.def: $(TONE_TAG_RESULTS)/6_1_fill.odb
	$(FLOW) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(call layout_def,6_final)
else
$(TONE_TAG_RESULTS)/6_final_slow.spef: $(TONE_TAG_RESULTS)/6_final.def
	$(TONE_TAG_MAKE) extract
endif

# CHANGED PATHS
# The paths through the decode gate's channel input, through the spare gates and from the
# tag registers, at the slow corner for setup and the fast one for hold, before the ECO (the
# layout of 1.0) and after it. Each is timed on its own layout's extraction, as sign-off does.
TONE_TAG_PATHS_BEFORE = decode u_pkt_dec/_0784_/C $(foreach bit,4 5 6 7,tag$(bit) u_pkt_dec/head_header?$(bit)?*/Q)
TONE_TAG_PATHS_AFTER = $(TONE_TAG_PATHS_BEFORE) tag spare_*_nand2_0/Y channel_ok spare_*_inv_1/Y
TONE_TAG_PATHS_WORK = $(CURDIR)/build/tone_tag/paths

.PHONY: tone-tag-paths

tone-tag-paths: $(TONE_TAG_RESULTS)/6_final_slow.spef $(ECO_RESULTS)/6_final_slow.spef
	mkdir -p $(TONE_TAG_PATHS_WORK)
	for layout in eco tone_tag; do \
		for corner in slow fast; do \
			results=$(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/$$layout; \
			groups='$(TONE_TAG_PATHS_AFTER)'; \
			test $$layout = eco && groups='$(TONE_TAG_PATHS_BEFORE)'; \
			LAYOUT_DB=$$results/6_final.odb LAYOUT_SPEF=$$results/6_final_$$corner.spef SDC=$(SDC) \
				TIMING_CORNER=$$corner PATH_GROUPS="$$groups" timeout 1800 \
				$(LAYOUT_TOOL) -exit -no_splash -threads 4 scripts/report_paths.tcl \
				> $(TONE_TAG_PATHS_WORK)/$${layout}_$$corner.rpt 2>&1 \
				|| { tail -20 $(TONE_TAG_PATHS_WORK)/$${layout}_$$corner.rpt; exit 1; }; \
			grep -E "^path " $(TONE_TAG_PATHS_WORK)/$${layout}_$$corner.rpt | sed "s/^path /$$layout /" || exit 1; \
		done; \
	done

# PROJECT CHECKS ON THE ECO LAYOUT
# The checks of release 1.0, on the ECO's layout and the patched RTL. The floorplan and scan
# check judges a placed layout, whose utilisation window leaves out the clock tree and the
# routed repair. The ECO keeps 1.0's placement, which sign-off's frozen check holds it to,
# so the check reads 1.0's placed layout, and make scan traces the chains on the ECO's.
TONE_TAG_CHECKS = timing fanout balance scan-shift equiv

.PHONY: tone-tag-checks tone-tag-floorplan tone-tag-xcheck tone-tag-handoff tone-tag-old

# The patched bench must fail on its new case with 1.0's RTL and routed netlist.
tone-tag-old: $(TONE_TAG_SRC)/applied
	tests/run_tone_tag_old.sh --netlist $(ECO_RESULTS)/6_final.v

tone-tag-xcheck: $(TONE_TAG_SRC)/applied
	XCHECK_EXTRA="$(TONE_TAG_RTL)" XCHECK_BUILD=build/tone_tag/xcheck tests/run_xcheck.sh

tone-tag-floorplan:
	$(MAKE) --no-print-directory VARIANT=base check

tone-tag-checks:
	status=0; \
	$(MAKE) --no-print-directory tone-tag-xcheck || status=1; \
	$(MAKE) --no-print-directory tone-tag-old || status=1; \
	$(MAKE) --no-print-directory tone-tag-floorplan || status=1; \
	for check in $(TONE_TAG_CHECKS); do $(TONE_TAG_MAKE) $$check || status=1; done; \
	$(MAKE) --no-print-directory tone-tag-handoff || status=1; \
	exit $$status

# HAND-OFF VIEWS OF RELEASE 1.1
# The views of 1.0's make handoff, written from the ECO's layout into build/handoff_tone_tag.
tone-tag-handoff: $(TONE_TAG_RESULTS)/6_final_slow.spef
	$(MAKE) --no-print-directory handoff VIEWS_VARIANT=tone_tag HANDOFF=$(CURDIR)/build/handoff_tone_tag \
		VIEWS_WORK=$(CURDIR)/build/views_tone_tag

# CLOSE-UP
# The changed region of the ECO's layout: the spare gates that it took, the nets that it
# routed, and the decode gate and tag registers that they join. The area spans the group
# c1r9 and the decode gate, as the ECO's log names them.
TONE_TAG_IMAGE_AREA = 400 2655 610 2725
TONE_TAG_IMAGE = doc/images/tone_tag_eco.png

.PHONY: tone-tag-image

tone-tag-image: $(TONE_TAG_RESULTS)/6_final.def
	mkdir -p $(TONE_TAG)/image
	LAYOUT_DEF=$< IMAGE=$(TONE_TAG)/image/eco.png IMAGE_AREA="$(TONE_TAG_IMAGE_AREA)" \
		IMAGE_CELLS="spare_*_nor2_* spare_*_nand2_* spare_*_inv_*" \
		IMAGE_NETS="tone_tag_* u_pkt_dec/_0048_ spare_*_low spare_*_high" \
		IMAGE_LOGIC="u_pkt_dec/_0784_ u_pkt_dec/_0783_ $(foreach bit,4 5 6 7,u_pkt_dec/head_header?$(bit)?*)" \
		QT_QPA_PLATFORM=offscreen timeout 900 openroad -gui -no_splash -threads 4 scripts/eco_image.tcl \
		> $(TONE_TAG)/image/image.log 2>&1 || (tail -20 $(TONE_TAG)/image/image.log; exit 1)
	test -s $(TONE_TAG)/image/eco.png
	convert $(TONE_TAG)/image/eco.png -colors 32 -strip PNG8:$(TONE_TAG_IMAGE)
