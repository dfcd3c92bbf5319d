HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_REVISIONS := base eco $(GRADE) eco2 eco2-$(GRADE) compact low_power
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_COPIES := callander_bpu.odb callander_bpu.def callander_bpu.gds callander_bpu.lef callander_bpu.v \
  callander_bpu.spef $(foreach corner,$(HANDOFF_CORNERS),callander_bpu_$(corner).lib)
HANDOFF_MADE := $(foreach mode,$(HANDOFF_MODES),callander_bpu_$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),callander_bpu_$(corner)_reference.txt)
MODE_SDC_SCRIPTS := flow/settings.tcl flow/mode_sdc.tcl $(LAYOUT_HOOKS)
REFERENCE_SCRIPTS := flow/settings.tcl flow/clock_reference.tcl $(LAYOUT_HOOKS)

# each revision's final stage and constraints
HANDOFF_FINAL_base := $(FINAL_DIR)
HANDOFF_FINAL_eco := $(ECO_FINAL_DIR)
HANDOFF_FINAL_$(GRADE) := $(GRADE_FINAL_DIR)
HANDOFF_FINAL_eco2 := $(ECO2_FINAL_eco2)
HANDOFF_FINAL_eco2-$(GRADE) := $(ECO2_FINAL_eco2_$(GRADE))
HANDOFF_FINAL_compact := $(COMPACT_FINAL_DIR)
HANDOFF_FINAL_low_power := $(LOW_POWER_FINAL_DIR)
HANDOFF_SDC_base := $(LAYOUT_SDC)
HANDOFF_SDC_eco := $(ECO_SDC)
HANDOFF_SDC_$(GRADE) := $(GRADE_SDC)
HANDOFF_SDC_eco2 := $(ECO_SDC)
HANDOFF_SDC_eco2-$(GRADE) := $(GRADE_SDC)
HANDOFF_SDC_compact := $(COMPACT_SDC)
HANDOFF_SDC_low_power := $(LOW_POWER_SDC)
HANDOFF_SDC_FILES_base := $(LAYOUT_SDC_FILES)
HANDOFF_SDC_FILES_eco := $(ECO_SDC_FILES)
HANDOFF_SDC_FILES_$(GRADE) := $(GRADE_SDC) $(filter-out %/$(TOP).sdc,$(LAYOUT_SDC_FILES))
HANDOFF_SDC_FILES_eco2 := $(ECO2_SDC_FILES_eco2)
HANDOFF_SDC_FILES_eco2-$(GRADE) := $(ECO2_SDC_FILES_eco2_$(GRADE))
HANDOFF_SDC_FILES_compact := $(COMPACT_SDC_FILES)
HANDOFF_SDC_FILES_low_power := $(LOW_POWER_SDC_FILES)
HANDOFF_EXTRA_base :=
HANDOFF_EXTRA_eco := comparison.txt
HANDOFF_EXTRA_$(GRADE) :=
HANDOFF_EXTRA_eco2 := comparison.txt
HANDOFF_EXTRA_eco2-$(GRADE) := comparison.txt
HANDOFF_EXTRA_compact :=
HANDOFF_EXTRA_low_power :=
HANDOFF_LIBS_ss = $(SLOW_LIBS)
HANDOFF_LIBS_tt = $(TYPICAL_LIBS)
HANDOFF_LIBS_ff = $(FAST_LIBS)

# a hand-off stage runs in the place-and-route tool, with its files on the command line
define handoff_stage
	@mkdir -p $(dir $(2)) $(@D)
	@start=$$(date +%s); \
	if ! env $(3) $(PNR_RUN) $(1) > $(2) 2>&1; then tail -n 30 $(2); echo "$(1) failed, see $(2)"; exit 1; fi; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(2)
endef

.PHONY: handoff check-views check-abstracts previous-abstracts

define handoff_rules
HANDOFF_FILES_$(1) := $(addprefix $(HANDOFF_DIR)/$(1)/,$(HANDOFF_COPIES) $(HANDOFF_MADE) $(HANDOFF_EXTRA_$(1)))

# copies of the final stage's files, compared on every call so that a copy that differs is renewed
$(HANDOFF_DIR)/$(1)/callander_bpu.%: $(HANDOFF_FINAL_$(1))/callander_bpu.% FORCE
	@mkdir -p $$(@D)
	@cmp -s $$< $$@ || cp $$< $$@

$(HANDOFF_DIR)/$(1)/callander_bpu_%.lib: $(HANDOFF_FINAL_$(1))/callander_bpu_%.lib FORCE
	@mkdir -p $$(@D)
	@cmp -s $$< $$@ || cp $$< $$@

# constraints of each mode, written from the final database
$(HANDOFF_WORK)/$(1)/sdc.sha256: $(HANDOFF_FINAL_$(1))/callander_bpu.odb $(HANDOFF_SDC_FILES_$(1)) $(MODE_SDC_SCRIPTS) FORCE
	$$(call stamp,$(PNR_VERSION) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS))

$(HANDOFF_DIR)/$(1)/callander_bpu_%.sdc: $(HANDOFF_WORK)/$(1)/sdc.sha256
	$$(call handoff_stage,flow/mode_sdc.tcl,$(HANDOFF_WORK)/$(1)/sdc_$$*.log,SDC_DATABASE=$(HANDOFF_FINAL_$(1))/callander_bpu.odb \
	  SDC_MODE=$$* SDC_CONSTRAINTS=$(HANDOFF_SDC_$(1)) SDC_OUT=$$@)

# clock arrival of the budgets' reference register, one corner a session
$(HANDOFF_WORK)/$(1)/reference.sha256: $(HANDOFF_FINAL_$(1))/callander_bpu.odb $(HANDOFF_FINAL_$(1))/callander_bpu.spef \
  $(HANDOFF_DIR)/$(1)/callander_bpu_func.sdc $(REFERENCE_SCRIPTS) FORCE
	$$(call stamp,$(PNR_VERSION) $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) $(MACRO_LIBS))

$(HANDOFF_DIR)/$(1)/callander_bpu_%_reference.txt: $(HANDOFF_WORK)/$(1)/reference.sha256
	$$(call handoff_stage,flow/clock_reference.tcl,$(HANDOFF_WORK)/$(1)/reference_$$*.log,REFERENCE_LIBS="$$(HANDOFF_LIBS_$$*)" \
	  REFERENCE_DATABASE=$(HANDOFF_FINAL_$(1))/callander_bpu.odb REFERENCE_SPEF=$(HANDOFF_FINAL_$(1))/callander_bpu.spef \
	  REFERENCE_SDC=$(HANDOFF_DIR)/$(1)/callander_bpu_func.sdc REFERENCE_OUT=$$@)

$(HANDOFF_DIR)/$(1)/manifest.txt: $$(HANDOFF_FILES_$(1)) flow/manifest.py FORCE
	python3 flow/manifest.py --revision $(1) --out $$@ $$(HANDOFF_FILES_$(1))
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_rules,$(revision))))

# each ECO's comparison with its start goes with it
$(HANDOFF_DIR)/eco/comparison.txt: $(ECO_DIR)/comparison.txt FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

$(HANDOFF_DIR)/eco2/comparison.txt: $(ECO2_DIR_eco2)/comparison.txt FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

$(HANDOFF_DIR)/eco2-$(GRADE)/comparison.txt: $(ECO2_DIR_eco2_$(GRADE))/comparison.txt FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

handoff: $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_DIR)/$(revision)/manifest.txt)

# The views read back as the core will read them: each revision timed from its abstract and timing model alone,
# in a wrapper that holds it as a cell, against flat timing of its routed layout, one corner and side a session.
# The check reads the hand-off as it stands, so make handoff comes first; a fault run names a damaged model.
VIEW_CHECK_DIR ?= $(HANDOFF_DIR)/checks/views
VIEW_CHECK_CASES ?= $(foreach revision,$(HANDOFF_REVISIONS),$(revision)_ss $(revision)_tt $(revision)_ff)
VIEW_CHECK_TOLERANCE := 2
VIEW_CHECK_TOOL ?= openroad
# each revision's budgets, which the hand-off constraints must give as well
VIEW_BUDGETS_base := pred_*=810 redirect_*=560 update_*=500 ring_*=4000 *=500
VIEW_BUDGETS_eco := pred_*=810 redirect_*=685 update_*=625 ring_*=4000 *=500
VIEW_BUDGETS_$(GRADE) := pred_*=722.15 redirect_*=685 update_*=625 ring_*=4000 *=500
VIEW_BUDGETS_eco2 := $(VIEW_BUDGETS_eco)
VIEW_BUDGETS_eco2-$(GRADE) := $(VIEW_BUDGETS_$(GRADE))
VIEW_BUDGETS_compact := $(VIEW_BUDGETS_eco)
VIEW_BUDGETS_low_power := $(VIEW_BUDGETS_eco)
# a case is the revision and the corner, joined by the last underscore
view_corner = $(lastword $(subst _, ,$(1)))
view_revision = $(patsubst %_$(call view_corner,$(1)),%,$(1))
view_model = $(or $(VIEW_MODEL_$(1)),$(HANDOFF_DIR)/$(call view_revision,$(1))/callander_bpu_$(call view_corner,$(1)).lib)
VIEW_TIMING = $(VIEW_CHECK_TOOL) -no_init -no_splash -exit -threads $(THREADS) checks/port_timing.tcl

.PRECIOUS: $(VIEW_CHECK_DIR)/%/ports.json

$(VIEW_CHECK_DIR)/%/ports.json: FORCE
	@mkdir -p $(@D)
	python3 checks/view_wrapper.py --lef $(HANDOFF_DIR)/$(call view_revision,$*)/callander_bpu.lef --cell $(TOP) \
	  --sdc $(HANDOFF_DIR)/$(call view_revision,$*)/callander_bpu_func.sdc \
	  --reference $(HANDOFF_DIR)/$(call view_revision,$*)/callander_bpu_$(call view_corner,$*)_reference.txt \
	  $(addprefix --budget ,$(foreach budget,$(VIEW_BUDGETS_$(call view_revision,$*)),'$(budget)')) \
	  --top $(TOP)_wrapper --out $(@D)

$(VIEW_CHECK_DIR)/%/model.txt: $(VIEW_CHECK_DIR)/%/ports.json
	@TIMING_SIDE=model TIMING_LEF=$(HANDOFF_DIR)/$(call view_revision,$*)/callander_bpu.lef \
	  TIMING_LIBS="$(HANDOFF_LIBS_$(call view_corner,$*))" TIMING_MODEL=$(call view_model,$*) \
	  TIMING_NETLIST=$(@D)/$(TOP)_wrapper.v TIMING_TOP=$(TOP)_wrapper TIMING_SDC=$(@D)/$(TOP)_wrapper.sdc TIMING_OUT=$@ \
	  $(VIEW_TIMING) > $(@D)/model.log 2>&1 || { tail -n 20 $(@D)/model.log; echo "FAIL  model timing of $*, see $(@D)/model.log"; exit 1; }

$(VIEW_CHECK_DIR)/%/flat.txt: FORCE
	@mkdir -p $(@D)
	@TIMING_SIDE=flat TIMING_LIBS="$(HANDOFF_LIBS_$(call view_corner,$*))" \
	  TIMING_DEF=$(HANDOFF_DIR)/$(call view_revision,$*)/callander_bpu.def \
	  TIMING_SPEF=$(HANDOFF_DIR)/$(call view_revision,$*)/callander_bpu.spef \
	  TIMING_SDC=$(HANDOFF_DIR)/$(call view_revision,$*)/callander_bpu_func.sdc TIMING_OUT=$@ \
	  $(VIEW_TIMING) > $(@D)/flat.log 2>&1 || { tail -n 20 $(@D)/flat.log; echo "FAIL  flat timing of $*, see $(@D)/flat.log"; exit 1; }

check-views: checks/view_wrapper.py checks/port_timing.tcl checks/compare_views.py
	@rm -rf $(VIEW_CHECK_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 4 $(foreach case,$(VIEW_CHECK_CASES),$(VIEW_CHECK_DIR)/$(case)/model.txt $(VIEW_CHECK_DIR)/$(case)/flat.txt) \
	  || { echo "VIEWS FAIL: a wrapper or timing session failed, see above"; exit 1; }; \
	echo "timing sessions: $$(( $$(date +%s) - start )) s"
	python3 checks/compare_views.py --tolerance $(VIEW_CHECK_TOLERANCE) $(foreach case,$(VIEW_CHECK_CASES), \
	  --case '$(subst _, ,$(case))' $(addprefix $(VIEW_CHECK_DIR)/$(case)/,model.txt flat.txt ports.json table.txt)) \
	  | tee $(VIEW_CHECK_DIR)/summary.txt

# every pin of each abstract where the routed DEF has it, the ECO's abstract against the base's, the outline and
# signal pins of the base and the ECO against release 1.0's tables of them, which the core's floorplan was made
# from, the speed grade's outline and every pin against the ECO's abstract, whose pins its floorplan takes,
# each ECO 2 revision's against its start's, the compact derivative's signal pins against the ECO's edges and
# their order along each edge, since its smaller outline moves every pin, and the low-power revision's outline
# and every pin against the compact derivative's abstract, whose pins its floorplan takes
abstract_lef = $(or $(ABSTRACT_LEF_$(1)),$(HANDOFF_DIR)/$(1)/callander_bpu.lef)
abstract_def = $(or $(ABSTRACT_DEF_$(1)),$(HANDOFF_DIR)/$(1)/callander_bpu.def)
PREVIOUS_RELEASE := 1.0
ABSTRACT_PREVIOUS_base ?= checks/release-$(PREVIOUS_RELEASE)/callander_bpu_base.txt
ABSTRACT_PREVIOUS_eco ?= checks/release-$(PREVIOUS_RELEASE)/callander_bpu_eco.txt
ABSTRACT_EQUAL_$(GRADE) := eco
ABSTRACT_EQUAL_eco2 := eco
ABSTRACT_EQUAL_eco2-$(GRADE) := $(GRADE)
ABSTRACT_ORDER_compact := eco
ABSTRACT_EQUAL_low_power := compact
check-abstracts: checks/abstract_pins.py
	python3 checks/abstract_pins.py --cell $(TOP) \
	  $(foreach revision,$(HANDOFF_REVISIONS), \
	    --revision $(revision) $(call abstract_lef,$(revision)) $(call abstract_def,$(revision))) \
	  --base base $(addprefix --moved ,$(foreach pattern,$(ECO_MOVED_PINS),'$(pattern)')) \
	  $(foreach revision,$(filter base eco,$(HANDOFF_REVISIONS)),--previous $(revision) $(ABSTRACT_PREVIOUS_$(revision))) \
	  --previous-label 'release $(PREVIOUS_RELEASE)' \
	  $(foreach revision,$(HANDOFF_REVISIONS),$(if $(ABSTRACT_EQUAL_$(revision)),--equal $(revision) $(ABSTRACT_EQUAL_$(revision)))) \
	  $(foreach revision,$(HANDOFF_REVISIONS),$(if $(ABSTRACT_ORDER_$(revision)),--order $(revision) $(ABSTRACT_ORDER_$(revision))))

# Each release's abstracts are built by its own commit's hand-off rules in build/previous/RELEASE and written as
# tables to checks/release-RELEASE. Only the sources there are laid anew: the build folder is kept, so that the
# content stamps skip every stage that is up to date.
PREVIOUS_BUILD := $(BUILD)/previous
PREVIOUS_RELEASES := 1.0 1.1 1.4
PREVIOUS_COMMIT_1.0 := 3c5b982
PREVIOUS_COMMIT_1.1 := c01c52b
PREVIOUS_COMMIT_1.4 := 43495bd
PREVIOUS_REVISIONS_1.0 := base eco
PREVIOUS_REVISIONS_1.1 := eco
PREVIOUS_REVISIONS_1.4 := compact
PREVIOUS_TITLE_base := base
PREVIOUS_TITLE_eco := ECO
PREVIOUS_TITLE_compact := compact derivative
# abstract sums in the releases' manifests
PREVIOUS_SHA256_1.0_base := b4e36d3064d4c24a9fa8f5bed67f934ef6e95a7bc2c6c3d7f4b28f5b445c3e7d
PREVIOUS_SHA256_1.0_eco := 4391b5d955f60789341d26d892fb15189a778493e32d2fba2fd976ac0ea196d4
PREVIOUS_SHA256_1.1_eco := 855b6495f3f6c941a6d04dd055cb9dfc6dbe2bed8a69c1cd7272dbd30e247bfc
PREVIOUS_SHA256_1.4_compact := 5d856ecc8a1e90b82ae0b1534f2d00c218fa129ad5fddc89469e9463729771b6

define previous_rules
.PHONY: previous-abstracts-$(1)
previous-abstracts-$(1): checks/abstract_table.py checks/abstract_pins.py
	mkdir -p $(PREVIOUS_BUILD)/$(1)
	find $(PREVIOUS_BUILD)/$(1) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	git archive $(PREVIOUS_COMMIT_$(1)) | tar -x -C $(PREVIOUS_BUILD)/$(1)
	$$(MAKE) -C $(PREVIOUS_BUILD)/$(1) $(foreach revision,$(PREVIOUS_REVISIONS_$(1)),build/handoff/$(revision)/callander_bpu.lef)
	mkdir -p checks/release-$(1)
	$(foreach revision,$(PREVIOUS_REVISIONS_$(1)),python3 -B checks/abstract_table.py --cell $(TOP) \
	  --lef $(PREVIOUS_BUILD)/$(1)/build/handoff/$(revision)/callander_bpu.lef --sha256 $(PREVIOUS_SHA256_$(1)_$(revision)) \
	  --source "release $(1)'s $(PREVIOUS_TITLE_$(revision)) revision (commit $(PREVIOUS_COMMIT_$(1)))" \
	  --out checks/release-$(1)/callander_bpu_$(revision).txt;)
endef

$(foreach release,$(PREVIOUS_RELEASES),$(eval $(call previous_rules,$(release))))

previous-abstracts: $(addprefix previous-abstracts-,$(PREVIOUS_RELEASES))
