LAYOUT_NETLIST ?= build/synth/callander_bpu.v
LAYOUT_SDC ?= constraints/callander_bpu.sdc
LAYOUT_BUILD ?= build
LAYOUT_TARGETS ?= flow/floorplan.toml
LAYOUT_PYTHON ?= python3
PICTURE_TOOL ?= openroad

FLOORPLAN_DIR := $(LAYOUT_BUILD)/floorplan
PLACE_DIR := $(LAYOUT_BUILD)/place
CTS_DIR := $(LAYOUT_BUILD)/cts
ROUTE_DIR := $(LAYOUT_BUILD)/route
FINAL_DIR := $(LAYOUT_BUILD)/final
LAYOUT_FINAL := $(FINAL_DIR)/callander_bpu.def $(FINAL_DIR)/callander_bpu.gds
VIEW_DIR := $(FINAL_DIR)/views
VIEW_FILES := $(FINAL_DIR)/callander_bpu_ss.lib $(FINAL_DIR)/callander_bpu_tt.lib $(FINAL_DIR)/callander_bpu_ff.lib
LAYOUT_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef \
  fakeregfile_64x64.lef fakeregfile_32x46.lef)
FLOORPLAN_SCRIPTS := flow/floorplan.py flow/pins.py flow/design_data.py $(LAYOUT_TARGETS) flow/settings.tcl \
  flow/floorplan.tcl flow/power_grid.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/settings.tcl flow/place.tcl flow/port_registers.tcl flow/scan_stitch.tcl
CTS_SCRIPTS := flow/settings.tcl flow/cts.tcl flow/scan_restitch.tcl $(LAYOUT_HOOKS)
ROUTE_SCRIPTS := flow/settings.tcl flow/route.tcl $(LAYOUT_HOOKS)
FINAL_SCRIPTS := flow/settings.tcl flow/finish.tcl $(LAYOUT_HOOKS)
GDS_SCRIPTS := flow/gds.py
GDS_RUN ?= $(or $(PYTHON_EXE),python3)
VIEW_SCRIPTS := flow/settings.tcl flow/views.tcl $(LAYOUT_HOOKS) $(VIEW_HOOKS)
ROUTE_THREADS ?= $(THREADS)

# a stage runs in the place-and-route tool, with its log beside its results
define run_stage
	@start=$$(date +%s); \
	if ! $(PNR_RUN) $(1) > $(2) 2>&1; then tail -n 30 $(2); echo "$(1) failed, see $(2)"; exit 1; fi; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(2)
endef

.PHONY: floorplan place place-picture check-floorplan cts route final views route-picture

floorplan: $(FLOORPLAN_DIR)/callander_bpu.odb
place: $(PLACE_DIR)/callander_bpu.odb
place-picture: $(PLACE_DIR)/callander_bpu.png
cts: $(CTS_DIR)/callander_bpu.odb
route: $(ROUTE_DIR)/callander_bpu.odb
final: $(LAYOUT_FINAL)
views: $(VIEW_FILES)
route-picture: $(ROUTE_DIR)/callander_bpu.png

# a configuration's own constraints file, and the files that every configuration shares
LAYOUT_SDC_FILES := $(LAYOUT_SDC) $(filter-out $(dir $(LAYOUT_SDC))callander_bpu%.sdc,$(wildcard $(dir $(LAYOUT_SDC))*.sdc))

# tables that the targets take: an abstract's outline and pins, a pin order, measured channel contents
LAYOUT_ABSTRACTS := $(sort $(shell sed -nE 's/^(abstract|order|measured) = "(.*)"$$/\2/p' $(LAYOUT_TARGETS)))

# a stage is redone when the content of its inputs or its settings change, not their dates
$(FLOORPLAN_DIR)/inputs.sha256: $(LAYOUT_NETLIST) $(LAYOUT_SDC_FILES) $(FLOORPLAN_SCRIPTS) $(LAYOUT_ABSTRACTS) $(LAYOUT_LEFS) \
  $(PLATFORM_DIR)/openRoad/make_tracks.tcl FORCE
	$(call stamp,$(PNR_VERSION) $(SLOW_LIBS) $(MACRO_LIBS))

$(FLOORPLAN_DIR)/callander_bpu.odb: $(FLOORPLAN_DIR)/inputs.sha256
	mkdir -p $(FLOORPLAN_DIR)/plan
	$(LAYOUT_PYTHON) flow/floorplan.py --netlist $(LAYOUT_NETLIST) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl --targets $(LAYOUT_TARGETS) --out $(FLOORPLAN_DIR)/plan
	$(LAYOUT_PYTHON) flow/pins.py --netlist $(LAYOUT_NETLIST) --plan $(FLOORPLAN_DIR)/plan/floorplan.json \
	  --targets $(LAYOUT_TARGETS) --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl --out $(FLOORPLAN_DIR)/plan
	$(call run_stage,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log)

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/callander_bpu.odb $(LAYOUT_SDC_FILES) $(PLACE_SCRIPTS) FORCE
	$(call stamp,$(PNR_VERSION) $(SLOW_LIBS) $(MACRO_LIBS))

$(PLACE_DIR)/callander_bpu.odb: $(PLACE_DIR)/inputs.sha256
	mkdir -p $(PLACE_DIR)
	$(call run_stage,flow/place.tcl,$(PLACE_DIR)/place.log)

$(PLACE_DIR)/callander_bpu.png: $(PLACE_DIR)/callander_bpu.odb flow/picture.tcl
	PICTURE_DEF=$(PLACE_DIR)/callander_bpu.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -no_init -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1

$(CTS_DIR)/inputs.sha256: $(PLACE_DIR)/callander_bpu.odb $(PLACE_DIR)/scan_chains.txt $(LAYOUT_SDC_FILES) $(CTS_SCRIPTS) FORCE
	$(call stamp,$(PNR_VERSION) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS))

$(CTS_DIR)/callander_bpu.odb: $(CTS_DIR)/inputs.sha256
	mkdir -p $(CTS_DIR)
	$(call run_stage,flow/cts.tcl,$(CTS_DIR)/cts.log)

$(CTS_DIR)/scan_chains.txt: $(CTS_DIR)/callander_bpu.odb ;

$(ROUTE_DIR)/inputs.sha256: $(CTS_DIR)/callander_bpu.odb $(LAYOUT_SDC_FILES) $(ROUTE_SCRIPTS) FORCE
	$(call stamp,$(PNR_VERSION) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS))

# the router's thread count stays out of the stamp, so that a run at more threads is not redone
$(ROUTE_DIR)/callander_bpu.odb: $(ROUTE_DIR)/inputs.sha256
	mkdir -p $(ROUTE_DIR)
	$(call run_stage,flow/route.tcl,$(ROUTE_DIR)/route.log)

$(ROUTE_DIR)/callander_bpu.png: $(ROUTE_DIR)/callander_bpu.odb flow/picture.tcl
	PICTURE_DEF=$(ROUTE_DIR)/callander_bpu.def PICTURE_PNG=$@ PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -no_init -exit flow/picture.tcl > $(ROUTE_DIR)/picture.log 2>&1

# final database, netlist, constraints, parasitics and abstract
$(FINAL_DIR)/inputs.sha256: $(ROUTE_DIR)/callander_bpu.odb $(LAYOUT_SDC_FILES) $(FINAL_SCRIPTS) FORCE
	$(call stamp,$(PNR_VERSION) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS) $(PLATFORM_DIR)/rcx_patterns.rules)

$(FINAL_DIR)/callander_bpu.def: $(FINAL_DIR)/inputs.sha256
	mkdir -p $(FINAL_DIR)
	$(call run_stage,flow/finish.tcl,$(FINAL_DIR)/finish.log)

$(FINAL_DIR)/callander_bpu.odb $(FINAL_DIR)/callander_bpu.v $(FINAL_DIR)/callander_bpu.sdc \
  $(FINAL_DIR)/callander_bpu.spef $(FINAL_DIR)/callander_bpu.lef: $(FINAL_DIR)/callander_bpu.def ;

# GDS, with the kit's cells read from the platform
GDS_CELLS := $(addprefix $(PLATFORM_DIR)/gds/asap7sc7p5t_28_,R_220121a.gds L_220121a.gds SL_220121a.gds)
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
$(FINAL_DIR)/gds.sha256: $(FINAL_DIR)/callander_bpu.def $(GDS_SCRIPTS) $(GDS_CELLS) $(GDS_TECH) $(LAYOUT_LEFS) FORCE
	$(call stamp,$(GDS_RUN))

$(FINAL_DIR)/callander_bpu.gds: $(FINAL_DIR)/gds.sha256
	@start=$$(date +%s); \
	if ! $(GDS_RUN) flow/gds.py --def $(FINAL_DIR)/callander_bpu.def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  $(addprefix --cells ,$(GDS_CELLS)) --tech $(GDS_TECH) --empty 'fakeregfile_.*' --out $@ > $(FINAL_DIR)/gds.log 2>&1; \
	then tail -n 20 $(FINAL_DIR)/gds.log; echo "flow/gds.py failed, see $(FINAL_DIR)/gds.log"; exit 1; fi; \
	echo "flow/gds.py: $$(( $$(date +%s) - start )) s" | tee -a $(FINAL_DIR)/gds.log

# timing models, one session a corner, from the hand-off constraints without their input drivers
$(VIEW_DIR)/model.sdc: $(FINAL_DIR)/callander_bpu.def
	@mkdir -p $(VIEW_DIR)
	@grep -v '^set_driving_cell' $(FINAL_DIR)/callander_bpu.sdc > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(VIEW_DIR)/inputs.sha256: $(VIEW_DIR)/model.sdc $(FINAL_DIR)/callander_bpu.def $(VIEW_SCRIPTS) FORCE
	$(call stamp,$(PNR_VERSION) $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) $(MACRO_LIBS))

$(FINAL_DIR)/callander_bpu_%.lib: $(VIEW_DIR)/inputs.sha256
	$(call run_stage,flow/views.tcl,$(VIEW_DIR)/$*.log)

$(FINAL_DIR)/callander_bpu_ss.lib: export VIEW_LIBS := $(SLOW_LIBS)
$(FINAL_DIR)/callander_bpu_tt.lib: export VIEW_LIBS := $(TYPICAL_LIBS)
$(FINAL_DIR)/callander_bpu_ff.lib: export VIEW_LIBS := $(FAST_LIBS)
$(FINAL_DIR)/callander_bpu_ss.lib: export VIEW_OUT := $(FINAL_DIR)/callander_bpu_ss.lib
$(FINAL_DIR)/callander_bpu_tt.lib: export VIEW_OUT := $(FINAL_DIR)/callander_bpu_tt.lib
$(FINAL_DIR)/callander_bpu_ff.lib: export VIEW_OUT := $(FINAL_DIR)/callander_bpu_ff.lib
$(VIEW_FILES): export VIEW_DATABASE := $(FINAL_DIR)/callander_bpu.odb
$(VIEW_FILES): export VIEW_SDC := $(VIEW_DIR)/model.sdc
$(VIEW_FILES): export VIEW_SPEF := $(FINAL_DIR)/callander_bpu.spef

# the floorplan and scan rules, on the placed design; CHECK_PLACED_DEF and CHECK_FLOORPLAN_DEF can name damaged copies
CHECK_PLACED_DEF ?= $(PLACE_DIR)/callander_bpu.def
CHECK_FLOORPLAN_DEF ?= $(FLOORPLAN_DIR)/callander_bpu.def
check-floorplan: $(PLACE_DIR)/callander_bpu.odb
	$(LAYOUT_PYTHON) flow/check_floorplan.py --targets $(LAYOUT_TARGETS) --settings flow/settings.tcl \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) --floorplan $(CHECK_FLOORPLAN_DEF) --placed $(CHECK_PLACED_DEF)

$(FLOORPLAN_DIR)/callander_bpu.odb $(PLACE_DIR)/callander_bpu.odb: export LAYOUT_NETLIST := $(LAYOUT_NETLIST)
$(FLOORPLAN_DIR)/callander_bpu.odb $(PLACE_DIR)/callander_bpu.odb: export LAYOUT_SDC := $(LAYOUT_SDC)
$(FLOORPLAN_DIR)/callander_bpu.odb: export LAYOUT_PLAN := $(FLOORPLAN_DIR)/plan
$(FLOORPLAN_DIR)/callander_bpu.odb: export LAYOUT_OUT := $(FLOORPLAN_DIR)
$(PLACE_DIR)/callander_bpu.odb: export LAYOUT_FLOORPLAN := $(FLOORPLAN_DIR)/callander_bpu.odb
$(PLACE_DIR)/callander_bpu.odb: export LAYOUT_PLAN := $(FLOORPLAN_DIR)/plan
$(PLACE_DIR)/callander_bpu.odb: export LAYOUT_OUT := $(PLACE_DIR)
$(CTS_DIR)/callander_bpu.odb $(ROUTE_DIR)/callander_bpu.odb $(FINAL_DIR)/callander_bpu.def: export LAYOUT_SDC := $(LAYOUT_SDC)
$(CTS_DIR)/callander_bpu.odb: export LAYOUT_PLACED := $(PLACE_DIR)/callander_bpu.odb
$(CTS_DIR)/callander_bpu.odb: export LAYOUT_OUT := $(CTS_DIR)
$(CTS_DIR)/callander_bpu.odb: export LAYOUT_CHAINS := $(PLACE_DIR)/scan_chains.txt
$(ROUTE_DIR)/callander_bpu.odb: export LAYOUT_CLOCKED := $(CTS_DIR)/callander_bpu.odb
$(ROUTE_DIR)/callander_bpu.odb: export LAYOUT_OUT := $(ROUTE_DIR)
$(ROUTE_DIR)/callander_bpu.odb: export ROUTE_THREADS := $(ROUTE_THREADS)
$(FINAL_DIR)/callander_bpu.def: export LAYOUT_ROUTED := $(ROUTE_DIR)/callander_bpu.odb
$(FINAL_DIR)/callander_bpu.def: export LAYOUT_OUT := $(FINAL_DIR)

# reports for the run records: the clock trees of the final design, its hold buffers by the endpoints
# that they serve, one session a corner and mode, and the scan enable's endpoints in shift mode, one
# session a corner
REPORT_DIR := $(LAYOUT_BUILD)/reports
.PHONY: tree-report hold-report scan-enable-report

# bound on the skew between a register file's rclk and wclk at every corner, derived in the specification
MACRO_CLOCK_PIN_SKEW_PS := 8

# the trees one session a corner, then each register file's clock pins held to the bound at all three
TREE_CORNERS := ss tt ff
tree-report: $(FINAL_DIR)/callander_bpu.def flow/clock_tree_report.tcl flow/macro_clock_report.tcl
	@mkdir -p $(REPORT_DIR)
	@for corner in $(TREE_CORNERS); do \
	  TREE_CORNER=$$corner TREE_OUT=$(REPORT_DIR)/tree_$$corner.txt \
	    $(PNR_RUN) flow/clock_tree_report.tcl > $(REPORT_DIR)/tree_$$corner.log 2>&1 || \
	    { tail -n 20 $(REPORT_DIR)/tree_$$corner.log; echo "flow/clock_tree_report.tcl failed, see $(REPORT_DIR)/tree_$$corner.log"; exit 1; }; \
	done
	@grep -A 12 '== clk levels' $(REPORT_DIR)/tree_ss.txt
	@status=0; $(PNR_RUN) flow/macro_clock_report.tcl > $(REPORT_DIR)/tree_regfiles.log 2>&1 || status=$$?; \
	  grep -E '^([A-Z]{2}:|TREE) ' $(REPORT_DIR)/tree_regfiles.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^TREE PASS' $(REPORT_DIR)/tree_regfiles.log; then \
	    grep -q '^TREE FAIL' $(REPORT_DIR)/tree_regfiles.log || tail -n 20 $(REPORT_DIR)/tree_regfiles.log; \
	    echo "register-file clock pins failed, see $(REPORT_DIR)/tree_regfiles.txt"; exit 1; \
	  fi

tree-report: export TREE_DATABASE := $(FINAL_DIR)/callander_bpu.odb
tree-report: export TREE_SPEF := $(FINAL_DIR)/callander_bpu.spef
tree-report: export TREE_REPORTS := $(foreach corner,$(TREE_CORNERS),$(corner) $(REPORT_DIR)/tree_$(corner).txt)
tree-report: export TREE_SUMMARY_OUT := $(REPORT_DIR)/tree_regfiles.txt
tree-report: export MACRO_CLOCK_PIN_SKEW_PS := $(MACRO_CLOCK_PIN_SKEW_PS)
tree-report: export LAYOUT_SDC := $(LAYOUT_SDC)

# the register files' write inputs at FF on the final layout: their hold buffers by register file and by
# place, the clock gap and data delay behind them, and each register file's clock feed; CAUSE_MACROS
# names register files whose every pin is listed
.PHONY: hold-cause
hold-cause: $(FINAL_DIR)/callander_bpu.def flow/hold_channel_cause.tcl
	@mkdir -p $(REPORT_DIR)
	$(call run_stage,flow/hold_channel_cause.tcl,$(REPORT_DIR)/hold_cause.log)

hold-cause: export CAUSE_DATABASE := $(FINAL_DIR)/callander_bpu.odb
hold-cause: export CAUSE_SPEF := $(FINAL_DIR)/callander_bpu.spef
hold-cause: export CAUSE_OUT := $(REPORT_DIR)/hold_cause.txt
hold-cause: export LAYOUT_SDC := $(LAYOUT_SDC)

# the worst setup path of each group of the next-block loop and its ports, at the slow corner
.PHONY: group-report
group-report: $(FINAL_DIR)/callander_bpu.def flow/group_report.tcl
	@mkdir -p $(REPORT_DIR)
	$(call run_stage,flow/group_report.tcl,$(REPORT_DIR)/groups.log)
	@cat $(REPORT_DIR)/groups.txt

group-report: export GROUP_DATABASE := $(FINAL_DIR)/callander_bpu.odb
group-report: export GROUP_SPEF := $(FINAL_DIR)/callander_bpu.spef
group-report: export GROUP_OUT := $(REPORT_DIR)/groups.txt
group-report: export LAYOUT_SDC := $(LAYOUT_SDC)

# the first global route of the clocked design, as the route stage runs it, by gcell and layer against the
# router's own adjusted capacity, with a map
# The map is not drawn, and the rule fails, where a figure differs from the router's tables, its congestion
# report or the overflow line that the tool layer's ROUTE_OVERFLOW_PATTERN finds in the log.
CONGESTION_DIR := $(REPORT_DIR)/congestion
.PHONY: congestion-map
congestion-map: $(CTS_DIR)/callander_bpu.odb flow/congestion.tcl flow/congestion_map.py
	@mkdir -p $(CONGESTION_DIR)
	$(call run_stage,flow/congestion.tcl,$(CONGESTION_DIR)/global_route.log)
	python3 flow/congestion_map.py --segments $(CONGESTION_DIR)/segments.txt --gcells $(CONGESTION_DIR)/gcells.txt \
	  --def $(CTS_DIR)/callander_bpu.def $(addprefix --lef ,$(LAYOUT_LEFS)) --plan $(FLOORPLAN_DIR)/plan/floorplan.json \
	  --settings flow/settings.tcl --log $(CONGESTION_DIR)/global_route.log --overflow $(CONGESTION_DIR)/overflow.txt \
	  --overflow-pattern '$(ROUTE_OVERFLOW_PATTERN)' --png $(REPORT_DIR)/congestion.png | tee $(REPORT_DIR)/congestion.txt

congestion-map: export CONGESTION_DATABASE := $(CTS_DIR)/callander_bpu.odb
congestion-map: export CONGESTION_OUT := $(CONGESTION_DIR)
congestion-map: export LAYOUT_SDC := $(LAYOUT_SDC)

HOLD_SESSIONS := slow_func slow_shift fast_func fast_shift
hold-report: $(FINAL_DIR)/callander_bpu.def flow/hold_report.tcl flow/hold_summary.py
	@mkdir -p $(REPORT_DIR)
	@for session in $(HOLD_SESSIONS); do \
	  HOLD_CORNER=$${session%_*} HOLD_MODE=$${session#*_} HOLD_OUT=$(REPORT_DIR)/hold_$$session.txt \
	    $(PNR_RUN) flow/hold_report.tcl > $(REPORT_DIR)/hold_$$session.log 2>&1 || \
	    { tail -n 20 $(REPORT_DIR)/hold_$$session.log; exit 1; }; \
	done
	python3 flow/hold_summary.py $(foreach session,$(HOLD_SESSIONS),$(REPORT_DIR)/hold_$(session).txt) | tee $(REPORT_DIR)/hold.txt

hold-report: export HOLD_DATABASE := $(FINAL_DIR)/callander_bpu.odb
hold-report: export HOLD_SPEF := $(FINAL_DIR)/callander_bpu.spef
hold-report: export LAYOUT_SDC := $(LAYOUT_SDC)

SCAN_ENABLE_CORNERS := ss ff
scan-enable-report: $(FINAL_DIR)/callander_bpu.def flow/scan_enable_report.tcl
	@mkdir -p $(REPORT_DIR)
	@for corner in $(SCAN_ENABLE_CORNERS); do \
	  SCAN_ENABLE_CORNER=$$corner SCAN_ENABLE_OUT=$(REPORT_DIR)/scan_enable_$$corner.txt \
	    $(PNR_RUN) flow/scan_enable_report.tcl > $(REPORT_DIR)/scan_enable_$$corner.log 2>&1 || \
	    { tail -n 20 $(REPORT_DIR)/scan_enable_$$corner.log; exit 1; }; \
	  grep -A 4 '== classes' $(REPORT_DIR)/scan_enable_$$corner.txt; \
	done

scan-enable-report: export SCAN_ENABLE_DATABASE := $(FINAL_DIR)/callander_bpu.odb
scan-enable-report: export SCAN_ENABLE_SPEF := $(FINAL_DIR)/callander_bpu.spef
scan-enable-report: export LAYOUT_SDC := $(LAYOUT_SDC)

# the static drop of a sign-off run by place, register file and supply pin, with its map; the colour scale
# ends at the block's share of the drop
DROP_IR_DIR ?= $(BUILD)/signoff/ir
DROP_DEF ?= $(FINAL_DIR)/callander_bpu.def
DROP_NAME ?= drop
DROP_LIMIT_MV := 10.5
.PHONY: drop-report
drop-report: flow/drop_report.py
	@mkdir -p $(REPORT_DIR)
	python3 flow/drop_report.py --ir $(DROP_IR_DIR) --def $(DROP_DEF) $(addprefix --lef ,$(filter %fakeregfile_128x64.lef \
	  %fakeregfile_64x64.lef %fakeregfile_32x46.lef,$(LAYOUT_LEFS))) --limit-mv $(DROP_LIMIT_MV) \
	  --png $(REPORT_DIR)/$(DROP_NAME).png | tee $(REPORT_DIR)/$(DROP_NAME).txt

