# ECO 2: the ring node's status fixes, then the mends of the sweep's training, of target buffer entries whose
# branch has gone and of the counter snapshot's crossing, on the routed databases of the ECO revision and of the
# 900 MHz grade. The frozen RTL and testbench stay as they are, and make patches copies of the files that change.
ECO2_SOURCE := $(BUILD)/eco2/source
ECO2_RTL_PATCHES := eco/ring_status.patch eco/training_snapshot.patch
ECO2_PATCHED := bpu_ring.sv bpu_ring_core.sv bpu_update.sv
ECO2_RTL_SOURCES := $(addprefix $(ECO2_SOURCE)/rtl/,$(ECO2_PATCHED))
ECO2_BENCH_PATCH := eco/bench.patch
ECO2_SOURCES := $(ECO2_RTL_SOURCES) $(ECO2_SOURCE)/tb/callander_bpu_tb.sv

.PHONY: eco2-source

eco2-source: $(ECO2_SOURCES)

$(ECO2_RTL_SOURCES) &: $(addprefix rtl/,$(ECO2_PATCHED)) $(ECO2_RTL_PATCHES)
	rm -rf $(ECO2_SOURCE)/new
	mkdir -p $(ECO2_SOURCE)/new/rtl $(ECO2_SOURCE)/rtl
	cp $(addprefix rtl/,$(ECO2_PATCHED)) $(ECO2_SOURCE)/new/rtl
	for patch in $(ECO2_RTL_PATCHES); do patch --quiet -p1 -d $(ECO2_SOURCE)/new < $$patch; done
	@for file in $(ECO2_PATCHED); do \
	  cmp -s $(ECO2_SOURCE)/new/rtl/$$file $(ECO2_SOURCE)/rtl/$$file || \
	    mv -f $(ECO2_SOURCE)/new/rtl/$$file $(ECO2_SOURCE)/rtl/$$file; \
	done
	rm -rf $(ECO2_SOURCE)/new

$(ECO2_SOURCE)/tb/callander_bpu_tb.sv: tb/callander_bpu_tb.sv $(ECO2_BENCH_PATCH)
	@mkdir -p $(@D)
	patch --quiet --output=- tb/callander_bpu_tb.sv $(ECO2_BENCH_PATCH) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# synthesis of the patched RTL, which the equivalence checks of the routed netlists take as their reference
ECO2_SYNTH_MAKE_eco2 = $(MAKE) --no-print-directory BUILD=$(BUILD)/eco2 DESIGN=design_eco2.json
ECO2_SYNTH_MAKE_eco2_900 = $(MAKE) --no-print-directory BUILD=$(BUILD)/eco2_900 DESIGN=design_900_eco2.json SDC=$(GRADE_SDC)

# each revision: its start's final stage, constraints, layout targets and floorplan, and its checks' make
ECO2_REVISIONS := eco2 eco2_900
ECO2_DIR_eco2 := $(BUILD)/eco2
ECO2_DIR_eco2_900 := $(BUILD)/eco2_900
ECO2_START_eco2 := $(ECO_FINAL_DIR)
ECO2_START_eco2_900 := $(GRADE_FINAL_DIR)
ECO2_SDC_eco2 := $(ECO_SDC)
ECO2_SDC_eco2_900 := $(GRADE_SDC)
ECO2_SDC_FILES_eco2 := $(ECO_SDC_FILES)
ECO2_SDC_FILES_eco2_900 := $(GRADE_SDC) $(filter-out %/$(TOP).sdc,$(LAYOUT_SDC_FILES))
ECO2_CONFIG_eco2 := signoff/$(TOP)_eco2.toml
ECO2_CONFIG_eco2_900 := signoff/$(TOP)_900_eco2.toml
ECO2_DESIGN_eco2 := design_eco2.json
ECO2_DESIGN_eco2_900 := design_900_eco2.json
ECO2_TARGETS_eco2 := $(LAYOUT_TARGETS)
ECO2_TARGETS_eco2_900 := $(GRADE_TARGETS)
ECO2_FLOORPLAN_eco2 := $(FLOORPLAN_DIR)/callander_bpu.def
ECO2_FLOORPLAN_eco2_900 := $(GRADE_BUILD)/floorplan/callander_bpu.def
# The 800 MHz revision is held to the first ECO's rules against the base, and the grade, whose own targets
# already place the update bus on the east edge, to those targets.
ECO2_FLOORPLAN_RULES_eco2 := --eco $(ECO_TARGETS) --base $(FINAL_DIR)/callander_bpu.def
ECO2_FLOORPLAN_RULES_eco2_900 :=
ECO2_BASE_CHAINS_eco2 := $(BUILD)/cts/scan_chains.txt
ECO2_BASE_CHAINS_eco2_900 := $(GRADE_BUILD)/cts/scan_chains.txt
ECO2_CHAINS_eco2 := $(ECO2_DIR_eco2)/mend/scan_chains.txt
ECO2_CHAINS_eco2_900 := $(ECO2_DIR_eco2_900)/mend/scan_chains.txt

# the grade's chain list comes with its layout, which the grade's own make builds
ifneq ($(LAYOUT_BUILD),$(GRADE_BUILD))
$(ECO2_BASE_CHAINS_eco2_900): $(GRADE_FINAL_DIR)/callander_bpu.odb ;
endif
ECO2_SCRIPTS := eco/eco2.tcl flow/settings.tcl $(LAYOUT_HOOKS)

.PHONY: eco2 eco2-layout $(foreach revision,$(ECO2_REVISIONS),$(revision)-synth $(revision)-compare \
  $(revision)-check-floorplan $(revision)-checks $(revision)-equivalence $(revision)-signoff $(revision)-picture)

define eco2_rules
ECO2_FINAL_$(1) := $(ECO2_DIR_$(1))/final
ECO2_FILES_$(1) := $(addprefix $(ECO2_DIR_$(1))/final/$(TOP),.def .gds .odb .v .sdc .spef .lef _ss.lib _tt.lib _ff.lib)

$(1)-synth: $(ECO2_RTL_SOURCES)
	$(ECO2_SYNTH_MAKE_$(1)) synth

$(ECO2_DIR_$(1))/synth/$(TOP).v: $(1)-synth ;

# the edit, placement, routing and repair on the start's routed database
$(ECO2_DIR_$(1))/route/inputs.sha256: $(ECO2_START_$(1))/callander_bpu.odb $(ECO2_START_$(1))/callander_bpu.spef \
  $(ECO2_SDC_FILES_$(1)) $(ECO2_SCRIPTS) FORCE
	$$(call stamp,$(PNR_VERSION) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS))

$(ECO2_DIR_$(1))/route/callander_bpu.odb: $(ECO2_DIR_$(1))/route/inputs.sha256
	mkdir -p $$(@D)
	$$(call eco_stage,eco/eco2.tcl,$$(@D)/eco2.log,ECO_START=$(ECO2_START_$(1))/callander_bpu.odb \
	  ECO_SPEF=$(ECO2_START_$(1))/callander_bpu.spef ECO_SDC=$(ECO2_SDC_$(1)) ECO_OUT=$$(@D) ROUTE_THREADS=$(ROUTE_THREADS))

# the mends of the sweep's training, of stale target buffer entries and of the snapshot's crossing, on the
# ECO 2 database, with the start's scan chains extended by the flops that they add
$(ECO2_DIR_$(1))/mend/inputs.sha256: $(ECO2_DIR_$(1))/route/callander_bpu.odb $(ECO2_BASE_CHAINS_$(1)) \
  $(ECO2_SDC_FILES_$(1)) eco/mend.tcl flow/settings.tcl $(LAYOUT_HOOKS) FORCE
	$$(call stamp,$(PNR_VERSION) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS))

$(ECO2_DIR_$(1))/mend/callander_bpu.odb: $(ECO2_DIR_$(1))/mend/inputs.sha256
	mkdir -p $$(@D)
	$$(call eco_stage,eco/mend.tcl,$$(@D)/mend.log,ECO_START=$(ECO2_DIR_$(1))/route/callander_bpu.odb \
	  ECO_SDC=$(ECO2_SDC_$(1)) ECO_OUT=$$(@D) MEND_CHAINS=$(ECO2_BASE_CHAINS_$(1)) ROUTE_THREADS=$(ROUTE_THREADS))

$(ECO2_CHAINS_$(1)): $(ECO2_DIR_$(1))/mend/callander_bpu.odb ;

# final database, netlist, constraints, parasitics and abstract, by the base's own stage
$(ECO2_DIR_$(1))/final/inputs.sha256: $(ECO2_DIR_$(1))/mend/callander_bpu.odb $(ECO2_SDC_FILES_$(1)) $(FINAL_SCRIPTS) FORCE
	$$(call stamp,$(PNR_VERSION) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS) $(PLATFORM_DIR)/rcx_patterns.rules)

$(ECO2_DIR_$(1))/final/callander_bpu.def: $(ECO2_DIR_$(1))/final/inputs.sha256
	mkdir -p $$(@D)
	$$(call eco_stage,flow/finish.tcl,$$(@D)/finish.log,LAYOUT_ROUTED=$(ECO2_DIR_$(1))/mend/callander_bpu.odb \
	  LAYOUT_SDC=$(ECO2_SDC_$(1)) LAYOUT_OUT=$$(@D))

$(addprefix $(ECO2_DIR_$(1))/final/callander_bpu,.odb .v .sdc .spef .lef): $(ECO2_DIR_$(1))/final/callander_bpu.def ;

$(ECO2_DIR_$(1))/final/gds.sha256: $(ECO2_DIR_$(1))/final/callander_bpu.def $(GDS_SCRIPTS) $(GDS_CELLS) $(GDS_TECH) $(LAYOUT_LEFS) FORCE
	$$(call stamp,$(GDS_RUN))

$(ECO2_DIR_$(1))/final/callander_bpu.gds: $(ECO2_DIR_$(1))/final/gds.sha256
	@start=$$$$(date +%s); \
	if ! $(GDS_RUN) flow/gds.py --def $(ECO2_DIR_$(1))/final/callander_bpu.def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  $(addprefix --cells ,$(GDS_CELLS)) --tech $(GDS_TECH) --empty 'fakeregfile_.*' --out $$@ > $$(@D)/gds.log 2>&1; \
	then tail -n 20 $$(@D)/gds.log; echo "flow/gds.py failed, see $$(@D)/gds.log"; exit 1; fi; \
	echo "flow/gds.py: $$$$(( $$$$(date +%s) - start )) s" | tee -a $$(@D)/gds.log

# timing models, one session a corner, from the hand-off constraints without their input drivers
$(ECO2_DIR_$(1))/final/views/model.sdc: $(ECO2_DIR_$(1))/final/callander_bpu.def
	@mkdir -p $$(@D)
	@grep -v '^set_driving_cell' $(ECO2_DIR_$(1))/final/callander_bpu.sdc > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(ECO2_DIR_$(1))/final/views/inputs.sha256: $(ECO2_DIR_$(1))/final/views/model.sdc $(ECO2_DIR_$(1))/final/callander_bpu.def \
  $(VIEW_SCRIPTS) FORCE
	$$(call stamp,$(PNR_VERSION) $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) $(MACRO_LIBS))

$(ECO2_DIR_$(1))/final/callander_bpu_%.lib: $(ECO2_DIR_$(1))/final/views/inputs.sha256
	$$(call eco_stage,flow/views.tcl,$(ECO2_DIR_$(1))/final/views/$$*.log,VIEW_LIBS="$$(ECO_VIEW_LIBS_$$*)" VIEW_OUT=$$@ \
	  VIEW_DATABASE=$(ECO2_DIR_$(1))/final/callander_bpu.odb VIEW_SDC=$(ECO2_DIR_$(1))/final/views/model.sdc \
	  VIEW_SPEF=$(ECO2_DIR_$(1))/final/callander_bpu.spef)

# clock tree, placement and connections against the start, on every call
# a fault run names a damaged copy of the DEF, and the comparison goes beside it
ECO2_CHECK_DEF_$(1) ?= $(ECO2_DIR_$(1))/final/callander_bpu.def
ECO2_COMPARISON_$(1) ?= $$(if $$(filter $(ECO2_DIR_$(1))/final/%,$$(ECO2_CHECK_DEF_$(1))),$(ECO2_DIR_$(1)),$$(dir $$(ECO2_CHECK_DEF_$(1))))/comparison.txt
$$(ECO2_COMPARISON_$(1)): $(ECO2_START_$(1))/callander_bpu.def $$(ECO2_CHECK_DEF_$(1)) eco/compare.py FORCE
	@mkdir -p $$(@D)
	python3 eco/compare.py --base $(ECO2_START_$(1))/callander_bpu.def --eco $$(ECO2_CHECK_DEF_$(1)) --share 4 --connections \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  --out $$@

$(1)-compare: $$(ECO2_COMPARISON_$(1))

# the floorplan and scan rules on the routed layout; the comparison and the abstract check hold every pin,
# the macros and the outline to the start
$(1)-check-floorplan: $$(ECO2_CHECK_DEF_$(1)) $(FINAL_DIR)/callander_bpu.def $(ECO2_FLOORPLAN_$(1)) \
  flow/check_floorplan.py $(ECO2_TARGETS_$(1)) $(ECO_TARGETS) flow/settings.tcl $(LAYOUT_LEFS)
	$(LAYOUT_PYTHON) flow/check_floorplan.py --targets $(ECO2_TARGETS_$(1)) $(ECO2_FLOORPLAN_RULES_$(1)) \
	  --settings flow/settings.tcl $(addprefix --lef ,$(LAYOUT_LEFS)) --floorplan $(ECO2_FLOORPLAN_$(1)) \
	  --placed $$(ECO2_CHECK_DEF_$(1))

# scan shift, four-state reset and SLVT share on the final netlist, against the patched RTL
# The second make takes the netlists and chains as built (-o), and keeps the base's design description, so
# that it never reaches back into the base's stages with the patched RTL.
$(1)-checks: $(ECO2_DIR_$(1))/final/callander_bpu.v $(ECO2_DIR_$(1))/synth/$(TOP).v
	$(MAKE) --no-print-directory checks $(addprefix -o ,$(ECO2_DIR_$(1))/final/callander_bpu.v $(ECO2_DIR_$(1))/synth/$(TOP).v \
	  $(ECO2_CHAINS_$(1))) CHECK_NETLIST=$(ECO2_DIR_$(1))/final/callander_bpu.v CHECKS_DIR=$(ECO2_DIR_$(1))/checks \
	  SCAN_CHAINS=$(ECO2_CHAINS_$(1)) RESET_RTL="$$(ECO2_RTL_$(1))" \
	  SLVT_NETLISTS="$(ECO2_DIR_$(1))/synth/$(TOP).v $(ECO2_DIR_$(1))/final/callander_bpu.v"

# the routed netlist against the patched RTL, with the patched synthesis's stages as hints
ECO2_RTL_$(1) := $(foreach file,$(SYNTH_RTL),$(if $(filter $(notdir $(file)),$(ECO2_PATCHED)),$(ECO2_SOURCE)/rtl/$(notdir $(file)),$(file)))
$(ECO2_DIR_$(1))/equivalence/final/inputs.sha256: $(ECO2_DIR_$(1))/final/callander_bpu.v $(ECO2_DIR_$(1))/synth/$(TOP).v \
  $(ECO2_DESIGN_$(1)) $$(ECO2_RTL_$(1)) $(EQUIV_FILES) FORCE
	$$(call stamp,$(EQUIV_VERSION) RAS_DEPTH=$(RAS_DEPTH) $(SLOW_LIBS) $(MACRO_LIBS))

$(ECO2_DIR_$(1))/equivalence/final/proved: $(ECO2_DIR_$(1))/equivalence/final/inputs.sha256
	rm -f $$@
	$$(call EQUIV_RUN_ON,$(ECO2_DIR_$(1))/final/callander_bpu.v,$(ECO2_DIR_$(1))/synth,$$(ECO2_RTL_$(1)))
	touch $$@

$(1)-equivalence: $(ECO2_DIR_$(1))/equivalence/final/proved

# the added gates in the routed layout
$(ECO2_DIR_$(1))/callander_bpu.png: $(ECO2_DIR_$(1))/final/callander_bpu.gds eco/eco2_picture.py
	QT_QPA_PLATFORM=offscreen $(GDS_RUN) eco/eco2_picture.py --gds $(ECO2_DIR_$(1))/final/callander_bpu.gds \
	  --def $(ECO2_DIR_$(1))/final/callander_bpu.def --out $$@ > $(ECO2_DIR_$(1))/picture.log 2>&1

$(1)-picture: $(ECO2_DIR_$(1))/callander_bpu.png

# the sign-off run, then the project's floorplan and scan rules, its scan, reset and SLVT checks, and the
# equivalence of the routed netlist with the patched RTL
$(1)-signoff: $$(ECO2_FILES_$(1)) $(ECO2_DIR_$(1))/synth/$(TOP).v $(ECO2_DIR_$(1))/comparison.txt
	status=0; signoff run $(ECO2_CONFIG_$(1)) --out $(BUILD)/signoff_$(1) $$(if $$(RECORD),--record) $$(RELEASE_BARS) || status=$$$$?; \
	  $(MAKE) $(1)-check-floorplan || status=1; \
	  $(MAKE) $(1)-checks || status=1; \
	  $(MAKE) $(1)-equivalence || status=1; exit $$$$status
endef

$(foreach revision,$(ECO2_REVISIONS),$(eval $(call eco2_rules,$(revision))))

eco2-layout: $(foreach revision,$(ECO2_REVISIONS),$(ECO2_FILES_$(revision)) $(ECO2_DIR_$(revision))/comparison.txt)
eco2: eco2-layout $(foreach revision,$(ECO2_REVISIONS),$(ECO2_DIR_$(revision))/synth/$(TOP).v)
