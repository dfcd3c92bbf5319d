ECO_SDC := constraints/callander_bpu_eco.sdc
ECO_CONFIG := signoff/callander_bpu_eco.toml
ECO_DIR := $(BUILD)/eco
ECO_ROUTE_DIR := $(ECO_DIR)/route
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_VIEW_DIR := $(ECO_FINAL_DIR)/views
ECO_FINAL := $(ECO_FINAL_DIR)/callander_bpu.def $(ECO_FINAL_DIR)/callander_bpu.gds
ECO_VIEWS := $(addprefix $(ECO_FINAL_DIR)/callander_bpu_,ss.lib tt.lib ff.lib)
ECO_SCRIPTS := eco/eco.tcl flow/settings.tcl $(LAYOUT_HOOKS)
ECO_SDC_FILES := $(ECO_SDC) $(LAYOUT_SDC_FILES)
ECO_TARGETS := eco/floorplan.toml
ECO_MOVED_PINS := update_*

# the ECO's DEF as its own checks read it, and where the comparison goes; a fault run names a damaged copy
ECO_CHECK_DEF ?= $(ECO_FINAL_DIR)/callander_bpu.def
ECO_COMPARISON ?= $(ECO_DIR)/comparison.txt

# The ECO's stages take their files from the command line, not from target variables, which make would
# hand down to the base stages whenever an ECO target rebuilds them.
define eco_stage
	@start=$$(date +%s); \
	if ! env $(3) $(PNR_RUN) $(1) > $(2) 2>&1; then tail -n 30 $(2); echo "$(1) failed, see $(2)"; exit 1; fi; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(2)
endef

.PHONY: eco eco-views eco-picture eco-compare eco-check-floorplan eco-except eco-signoff clean-eco

eco: $(ECO_FINAL) $(ECO_COMPARISON) $(ECO_DIR)/port_paths.txt
eco-views: $(ECO_VIEWS)
eco-picture: $(ECO_DIR)/callander_bpu.png

# pins, repair, placement and routing on the base's routed database
$(ECO_ROUTE_DIR)/inputs.sha256: $(FINAL_DIR)/callander_bpu.odb $(FINAL_DIR)/callander_bpu.spef $(ECO_SDC_FILES) \
  $(ECO_SCRIPTS) FORCE
	$(call stamp,$(PNR_VERSION) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS))

$(ECO_ROUTE_DIR)/callander_bpu.odb: $(ECO_ROUTE_DIR)/inputs.sha256
	mkdir -p $(ECO_ROUTE_DIR)
	$(call eco_stage,eco/eco.tcl,$(ECO_ROUTE_DIR)/eco.log,ECO_BASE=$(FINAL_DIR)/callander_bpu.odb \
	  ECO_SPEF=$(FINAL_DIR)/callander_bpu.spef ECO_SDC=$(ECO_SDC) ECO_OUT=$(ECO_ROUTE_DIR) ROUTE_THREADS=$(ROUTE_THREADS))

# final database, netlist, constraints, parasitics and abstract, by the base's own stage
$(ECO_FINAL_DIR)/inputs.sha256: $(ECO_ROUTE_DIR)/callander_bpu.odb $(ECO_SDC_FILES) $(FINAL_SCRIPTS) FORCE
	$(call stamp,$(PNR_VERSION) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS) $(PLATFORM_DIR)/rcx_patterns.rules)

$(ECO_FINAL_DIR)/callander_bpu.def: $(ECO_FINAL_DIR)/inputs.sha256
	mkdir -p $(ECO_FINAL_DIR)
	$(call eco_stage,flow/finish.tcl,$(ECO_FINAL_DIR)/finish.log,LAYOUT_ROUTED=$(ECO_ROUTE_DIR)/callander_bpu.odb \
	  LAYOUT_SDC=$(ECO_SDC) LAYOUT_OUT=$(ECO_FINAL_DIR))

$(ECO_FINAL_DIR)/callander_bpu.odb $(ECO_FINAL_DIR)/callander_bpu.v $(ECO_FINAL_DIR)/callander_bpu.sdc \
  $(ECO_FINAL_DIR)/callander_bpu.spef $(ECO_FINAL_DIR)/callander_bpu.lef: $(ECO_FINAL_DIR)/callander_bpu.def ;

$(ECO_FINAL_DIR)/gds.sha256: $(ECO_FINAL_DIR)/callander_bpu.def $(GDS_SCRIPTS) $(GDS_CELLS) $(GDS_TECH) $(LAYOUT_LEFS) FORCE
	$(call stamp,$(GDS_RUN))

$(ECO_FINAL_DIR)/callander_bpu.gds: $(ECO_FINAL_DIR)/gds.sha256
	@start=$$(date +%s); \
	if ! $(GDS_RUN) flow/gds.py --def $(ECO_FINAL_DIR)/callander_bpu.def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  $(addprefix --cells ,$(GDS_CELLS)) --tech $(GDS_TECH) --empty 'fakeregfile_.*' --out $@ > $(ECO_FINAL_DIR)/gds.log 2>&1; \
	then tail -n 20 $(ECO_FINAL_DIR)/gds.log; echo "flow/gds.py failed, see $(ECO_FINAL_DIR)/gds.log"; exit 1; fi; \
	echo "flow/gds.py: $$(( $$(date +%s) - start )) s" | tee -a $(ECO_FINAL_DIR)/gds.log

# clock tree and placement against the base, on every call
$(ECO_COMPARISON): $(FINAL_DIR)/callander_bpu.def $(ECO_CHECK_DEF) eco/compare.py FORCE
	@mkdir -p $(@D)
	python3 eco/compare.py --base $(FINAL_DIR)/callander_bpu.def --eco $(ECO_CHECK_DEF) --share 4 --out $@

eco-compare: $(ECO_COMPARISON)

# the floorplan and scan rules on the routed ECO, with the moved pins, macros, outline and other pins against the base
eco-check-floorplan: $(ECO_CHECK_DEF) $(FINAL_DIR)/callander_bpu.def $(FLOORPLAN_DIR)/callander_bpu.odb \
  flow/check_floorplan.py $(LAYOUT_TARGETS) $(ECO_TARGETS) flow/settings.tcl $(LAYOUT_LEFS)
	$(LAYOUT_PYTHON) flow/check_floorplan.py --targets $(LAYOUT_TARGETS) --eco $(ECO_TARGETS) --settings flow/settings.tcl \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) --floorplan $(FLOORPLAN_DIR)/callander_bpu.def \
	  --base $(FINAL_DIR)/callander_bpu.def --placed $(ECO_CHECK_DEF)

# the frozen check's exceptions in the ECO's configuration, from the comparison: the moved pins and every cell
# touched
eco-except: $(ECO_COMPARISON) eco/frozen_except.py
	python3 eco/frozen_except.py --comparison $(ECO_COMPARISON) --pins $(foreach pattern,$(ECO_MOVED_PINS),'$(pattern)') --config $(ECO_CONFIG)

# the moved and tightened input paths on the extracted wires
$(ECO_DIR)/port_paths.txt: $(ECO_FINAL_DIR)/callander_bpu.def eco/port_paths.tcl $(ECO_SDC_FILES)
	$(call eco_stage,eco/port_paths.tcl,$(ECO_DIR)/port_paths.log,PORTS_DATABASE=$(ECO_FINAL_DIR)/callander_bpu.odb \
	  PORTS_SPEF=$(ECO_FINAL_DIR)/callander_bpu.spef PORTS_SDC=$(ECO_SDC))
	grep -E '^(update|redirect) ' $(ECO_DIR)/port_paths.log > $@

# timing models, one session a corner, from the ECO's hand-off constraints without their input drivers
$(ECO_VIEW_DIR)/model.sdc: $(ECO_FINAL_DIR)/callander_bpu.def
	@mkdir -p $(ECO_VIEW_DIR)
	@grep -v '^set_driving_cell' $(ECO_FINAL_DIR)/callander_bpu.sdc > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_VIEW_DIR)/inputs.sha256: $(ECO_VIEW_DIR)/model.sdc $(ECO_FINAL_DIR)/callander_bpu.def $(VIEW_SCRIPTS) FORCE
	$(call stamp,$(PNR_VERSION) $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) $(MACRO_LIBS))

ECO_VIEW_LIBS_ss = $(SLOW_LIBS)
ECO_VIEW_LIBS_tt = $(TYPICAL_LIBS)
ECO_VIEW_LIBS_ff = $(FAST_LIBS)
$(ECO_FINAL_DIR)/callander_bpu_%.lib: $(ECO_VIEW_DIR)/inputs.sha256
	$(call eco_stage,flow/views.tcl,$(ECO_VIEW_DIR)/$*.log,VIEW_LIBS="$(ECO_VIEW_LIBS_$*)" VIEW_OUT=$@ \
	  VIEW_DATABASE=$(ECO_FINAL_DIR)/callander_bpu.odb VIEW_SDC=$(ECO_VIEW_DIR)/model.sdc \
	  VIEW_SPEF=$(ECO_FINAL_DIR)/callander_bpu.spef)

$(ECO_DIR)/callander_bpu.png: $(ECO_FINAL_DIR)/callander_bpu.def eco/picture.tcl
	PICTURE_DEF=$(ECO_FINAL_DIR)/callander_bpu.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -no_init -exit eco/picture.tcl > $(ECO_DIR)/picture.log 2>&1

# the ECO's sign-off run, then the project's floorplan and scan rules against the base and its scan, reset and
# SLVT checks on the ECO's netlist; RECORD=1 renews its rows of runs/signoff.csv
eco-signoff: $(ECO_FINAL) $(ECO_COMPARISON)
	status=0; signoff run $(ECO_CONFIG) --out $(BUILD)/signoff_eco $(if $(RECORD),--record) || status=$$?; \
	  $(MAKE) eco-check-floorplan || status=1; \
	  $(MAKE) checks CHECK_NETLIST=$(ECO_FINAL_DIR)/callander_bpu.v CHECKS_DIR=$(ECO_DIR)/checks || status=1; exit $$status

clean-eco:
	rm -rf $(ECO_DIR) $(BUILD)/signoff_eco
