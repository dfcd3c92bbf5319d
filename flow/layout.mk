LAYOUT_NETLIST ?= build/synth/callander_bpu.v
LAYOUT_SDC ?= constraints/callander_bpu.sdc
LAYOUT_BUILD ?= build
LAYOUT_TARGETS ?= flow/floorplan.toml
LAYOUT_PYTHON ?= python3
PICTURE_TOOL ?= openroad

FLOORPLAN_DIR := $(LAYOUT_BUILD)/floorplan
PLACE_DIR := $(LAYOUT_BUILD)/place
FINAL_DIR := $(LAYOUT_BUILD)/final
LAYOUT_FINAL := $(FINAL_DIR)/callander_bpu.def $(FINAL_DIR)/callander_bpu.gds
LAYOUT_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef \
  fakeregfile_64x64.lef fakeregfile_32x46.lef)
FLOORPLAN_SCRIPTS := flow/floorplan.py flow/pins.py flow/design_data.py $(LAYOUT_TARGETS) flow/settings.tcl \
  flow/floorplan.tcl flow/power_grid.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/settings.tcl flow/place.tcl flow/port_registers.tcl flow/scan_stitch.tcl

# a stage runs in the place-and-route tool, with its log beside its results
define run_stage
	@start=$$(date +%s); \
	if ! $(PNR_RUN) $(1) > $(2) 2>&1; then tail -n 30 $(2); echo "$(1) failed, see $(2)"; exit 1; fi; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(2)
endef

.PHONY: floorplan place place-picture check-floorplan

floorplan: $(FLOORPLAN_DIR)/callander_bpu.odb
place: $(PLACE_DIR)/callander_bpu.odb
place-picture: $(PLACE_DIR)/callander_bpu.png

LAYOUT_SDC_FILES := $(LAYOUT_SDC) $(filter-out $(LAYOUT_SDC),$(wildcard $(dir $(LAYOUT_SDC))*.sdc))

# a stage is redone when the content of its inputs or its settings change, not their dates
$(FLOORPLAN_DIR)/inputs.sha256: $(LAYOUT_NETLIST) $(LAYOUT_SDC_FILES) $(FLOORPLAN_SCRIPTS) $(LAYOUT_LEFS) \
  $(PLATFORM_DIR)/openRoad/make_tracks.tcl FORCE
	$(call stamp,$(PNR_VERSION) $(SLOW_LIBS) $(MACRO_LIBS))

$(FLOORPLAN_DIR)/callander_bpu.odb: $(FLOORPLAN_DIR)/inputs.sha256
	mkdir -p $(FLOORPLAN_DIR)/plan
	$(LAYOUT_PYTHON) flow/floorplan.py --netlist $(LAYOUT_NETLIST) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl --targets $(LAYOUT_TARGETS) --out $(FLOORPLAN_DIR)/plan
	$(LAYOUT_PYTHON) flow/pins.py --netlist $(LAYOUT_NETLIST) --plan $(FLOORPLAN_DIR)/plan/floorplan.json \
	  --targets $(LAYOUT_TARGETS) --out $(FLOORPLAN_DIR)/plan
	$(call run_stage,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log)

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/callander_bpu.odb $(LAYOUT_SDC_FILES) $(PLACE_SCRIPTS) FORCE
	$(call stamp,$(PNR_VERSION) $(SLOW_LIBS) $(MACRO_LIBS))

$(PLACE_DIR)/callander_bpu.odb: $(PLACE_DIR)/inputs.sha256
	mkdir -p $(PLACE_DIR)
	$(call run_stage,flow/place.tcl,$(PLACE_DIR)/place.log)

$(PLACE_DIR)/callander_bpu.png: $(PLACE_DIR)/callander_bpu.odb flow/picture.tcl
	PICTURE_DEF=$(PLACE_DIR)/callander_bpu.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -no_init -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1

# the routed design that sign-off reads; the stages after placement are not part of the flow yet
$(LAYOUT_FINAL):
	@echo "$@ is missing: the flow ends at placement, so sign-off has no routed design to read" >&2
	@exit 1

# the floorplan and scan rules, on the placed design; CHECK_PLACED_DEF can name a damaged copy
CHECK_PLACED_DEF ?= $(PLACE_DIR)/callander_bpu.def
check-floorplan: $(PLACE_DIR)/callander_bpu.odb
	$(LAYOUT_PYTHON) flow/check_floorplan.py --targets $(LAYOUT_TARGETS) --settings flow/settings.tcl \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) --floorplan $(FLOORPLAN_DIR)/callander_bpu.def --placed $(CHECK_PLACED_DEF)

$(FLOORPLAN_DIR)/callander_bpu.odb $(PLACE_DIR)/callander_bpu.odb: export LAYOUT_NETLIST := $(LAYOUT_NETLIST)
$(FLOORPLAN_DIR)/callander_bpu.odb $(PLACE_DIR)/callander_bpu.odb: export LAYOUT_SDC := $(LAYOUT_SDC)
$(FLOORPLAN_DIR)/callander_bpu.odb: export LAYOUT_PLAN := $(FLOORPLAN_DIR)/plan
$(FLOORPLAN_DIR)/callander_bpu.odb: export LAYOUT_OUT := $(FLOORPLAN_DIR)
$(PLACE_DIR)/callander_bpu.odb: export LAYOUT_FLOORPLAN := $(FLOORPLAN_DIR)/callander_bpu.odb
$(PLACE_DIR)/callander_bpu.odb: export LAYOUT_PLAN := $(FLOORPLAN_DIR)/plan
$(PLACE_DIR)/callander_bpu.odb: export LAYOUT_OUT := $(PLACE_DIR)
