SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := callander_bpu
DESIGN := design.json
SIGNOFF_CONFIG := signoff/$(TOP).toml
SDC := constraints/$(TOP).sdc
# each configuration's own constraints file, and the files that all of them share
SDC_FILES := $(SDC) $(sort $(filter-out constraints/callander_bpu%.sdc,$(wildcard constraints/*.sdc))) /opt/signoff/sdc.tcl

# the return stack depth comes from the RTL unless a trial gives it on the command line
RAS_DEPTH ?=

# build is a link made by hand, and make creates it as a folder only in a fresh clone
BUILD := build
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACE_DEF := $(BUILD)/place/$(TOP).def
PLACE_NETLIST := $(BUILD)/place/$(TOP).v
EQUIV_DIR := $(BUILD)/equivalence
CLEAN_DIRS := $(SYNTH_DIR) $(EQUIV_DIR) $(BUILD)/lint $(BUILD)/sim $(BUILD)/checks \
              $(BUILD)/signoff_ci $(BUILD)/signoff_early $(BUILD)/signoff $(BUILD)/floorplan $(BUILD)/place \
              $(BUILD)/cts $(BUILD)/route $(BUILD)/final $(BUILD)/handoff $(BUILD)/grade_900 $(BUILD)/signoff_900 \
              $(BUILD)/compact $(BUILD)/signoff_compact $(BUILD)/low_power $(BUILD)/signoff_low_power

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN) 2>/dev/null)
MACRO_MODELS := $(sort $(wildcard rtl/models/*.v))
SYNTH_RTL := $(filter-out rtl/models/%,$(RTL_FILES))

# content stamps
# A stage's stamp holds the hashes of its inputs and its settings, and is rewritten only when they change,
# so that make redoes a stage on new content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

include tools/tools.mk
include flow/layout.mk
include eco/eco.mk
include flow/grade.mk
include eco/eco2.mk
include flow/compact.mk
include flow/low_power.mk
include flow/handoff.mk

SIGNOFF_INPUTS := $(SYNTH_NETLIST) $(LAYOUT_FINAL)

# the placed database comes with its DEF and netlist
$(PLACE_DEF) $(PLACE_NETLIST) $(BUILD)/place/scan_chains.txt: place ;

.PHONY: all lint bench synth equivalence equivalence-synth early check-place ci signoff base-signoff clean FORCE
.PHONY: floorplan place check-floorplan cts route final views
.PHONY: checks check-scan check-reset check-slvt

.DEFAULT_GOAL := all
all: synth

$(BUILD):
	mkdir -p $@

$(DESIGN):
	@echo "$(DESIGN) is missing: it names the RTL and the testbench" >&2
	@exit 1

# lint
lint: $(DESIGN) | $(BUILD)
	@mkdir -p $(BUILD)/lint
	$(LINT_RUN)

# testbench on the RTL
bench: $(DESIGN) | $(BUILD)
	@mkdir -p $(BUILD)/sim
	$(BENCH_RUN)

# synthesis
$(SYNTH_DIR)/inputs.sha256: $(DESIGN) $(SYNTH_RTL) $(SDC_FILES) $(SYNTH_SCRIPT) FORCE | $(BUILD)
	$(call stamp,$(SYNTH_VERSION) RAS_DEPTH=$(RAS_DEPTH) $(SLOW_LIBS) $(MACRO_LIBS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_RUN)

synth: $(SYNTH_NETLIST)

# equivalence of the last placed netlist and of the synthesized one with the RTL
$(EQUIV_DIR)/place/inputs.sha256: $(PLACE_NETLIST) $(SYNTH_NETLIST) $(DESIGN) $(SYNTH_RTL) $(EQUIV_FILES) FORCE | $(BUILD)
	$(call stamp,$(EQUIV_VERSION) RAS_DEPTH=$(RAS_DEPTH) $(SLOW_LIBS) $(MACRO_LIBS))

$(EQUIV_DIR)/synth/inputs.sha256: $(SYNTH_NETLIST) $(DESIGN) $(SYNTH_RTL) $(EQUIV_FILES) FORCE | $(BUILD)
	$(call stamp,$(EQUIV_VERSION) RAS_DEPTH=$(RAS_DEPTH) $(SLOW_LIBS) $(MACRO_LIBS))

$(EQUIV_DIR)/%/proved: $(EQUIV_DIR)/%/inputs.sha256
	rm -f $@
	$(EQUIV_RUN)
	touch $@

$(EQUIV_DIR)/place/proved: EQUIV_NETLIST = $(PLACE_NETLIST)
$(EQUIV_DIR)/synth/proved: EQUIV_NETLIST = $(SYNTH_NETLIST)

equivalence: $(EQUIV_DIR)/place/proved

equivalence-synth: $(EQUIV_DIR)/synth/proved

# constraints, macros and supplies of the placed design
check-place: $(PLACE_DEF) | $(BUILD)
	@mkdir -p $(BUILD)/checks
	$(PLACE_CHECK_RUN)

# own checks on the RTL and the last netlist; CHECK_NETLIST names the final netlist once the flow writes it
CHECKS_DIR ?= $(BUILD)/checks
CHECK_NETLIST ?= $(PLACE_NETLIST)
SCAN_NETLIST ?= $(CHECK_NETLIST)
# the clock tree stage stitches the chains again by clock leaf, so netlists after it take its chain file
SCAN_CHAINS ?= $(if $(filter $(PLACE_NETLIST),$(SCAN_NETLIST)),$(BUILD)/place/scan_chains.txt,$(BUILD)/cts/scan_chains.txt)
SCAN_DIR = $(CHECKS_DIR)/scan
RESET_RTL ?= $(SYNTH_RTL)
RESET_NETLIST ?= $(CHECK_NETLIST)
RESET_DIR = $(CHECKS_DIR)/reset
SLVT_NETLISTS ?= $(SYNTH_NETLIST) $(CHECK_NETLIST)
SLVT_LIMIT := 28
KIT_CELL_RENAME := s/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g

checks: check-scan check-reset check-slvt

# scan shift through every chain
check-scan: $(SCAN_NETLIST) $(SCAN_CHAINS) checks/scan_bench.py | $(BUILD)
	@mkdir -p $(SCAN_DIR)
	python3 checks/scan_bench.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --models $(KIT_MODELS) --out $(SCAN_DIR)
	@start=$$(date +%s); $(SCAN_RUN) > $(SCAN_DIR)/scan.log 2>&1 || { tail -n 25 $(SCAN_DIR)/scan.log; exit 1; }; \
	  tail -n 2 $(SCAN_DIR)/scan.log; echo "scan shift: $$(( $$(date +%s) - start )) s"
	@grep -qx 'SCAN PASS' $(SCAN_DIR)/scan.log

# no unknown control output after reset, on the RTL and on the netlist
check-reset: checks/reset_tb.sv $(RESET_RTL) $(MACRO_MODELS) $(RESET_NETLIST) | $(BUILD)
	@mkdir -p $(RESET_DIR)
	@start=$$(date +%s); $(RESET_RTL_RUN) > $(RESET_DIR)/rtl.log 2>&1 || { tail -n 25 $(RESET_DIR)/rtl.log; exit 1; }; \
	  tail -n 3 $(RESET_DIR)/rtl.log; echo "reset on the RTL: $$(( $$(date +%s) - start )) s"
	@grep -qx 'RESET PASS' $(RESET_DIR)/rtl.log
	sed -E '$(KIT_CELL_RENAME)' $(RESET_NETLIST) > $(RESET_DIR)/netlist.v
	@start=$$(date +%s); $(RESET_NETLIST_RUN) > $(RESET_DIR)/netlist.log 2>&1 || { tail -n 25 $(RESET_DIR)/netlist.log; exit 1; }; \
	  tail -n 3 $(RESET_DIR)/netlist.log; echo "reset on $(RESET_NETLIST): $$(( $$(date +%s) - start )) s"
	@grep -qx 'RESET PASS' $(RESET_DIR)/netlist.log

# SLVT share of the standard cells
check-slvt: $(SLVT_NETLISTS) checks/slvt_share.py | $(BUILD)
	@mkdir -p $(CHECKS_DIR)
	python3 checks/slvt_share.py --design $(DESIGN) --limit $(SLVT_LIMIT) $(SLVT_NETLISTS) | tee $(CHECKS_DIR)/slvt.txt

# sign-off's early checks on the placed design
early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(BUILD)/signoff_early

ci: check-tools
	signoff lock
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci
	$(MAKE) eco2-source
	$(MAKE) -j 2 ci-eco2 ci-base
	$(MAKE) -j 3 ci-grade ci-compact ci-low-power

# the base's flow through placement with its checks, and beside it the ECO 2 testbench on the patched copy
.PHONY: ci-base ci-eco2
ci-base:
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) check-place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) checks

ci-eco2: $(ECO2_SOURCES)
	signoff run $(ECO2_CONFIG_eco2) --only design,bench --out $(BUILD)/signoff_ci_eco2

# the speed grade's, the compact derivative's and the low-power revision's flows through placement, side by side
.PHONY: ci-grade ci-compact ci-low-power
ci-grade:
	$(MAKE) grade-synth
	$(MAKE) grade-place
	$(MAKE) grade-check-place
	$(MAKE) grade-early
	$(MAKE) grade-check-floorplan

ci-compact: $(ECO2_SOURCES)
	$(MAKE) compact-synth
	$(MAKE) compact-place
	$(MAKE) compact-check-place
	$(MAKE) compact-early
	$(MAKE) compact-check-floorplan

ci-low-power: $(LOW_POWER_SOURCES) $(ECO2_SOURCES)
	$(MAKE) low-power-synth
	$(MAKE) low-power-place
	$(MAKE) low-power-check-place
	$(MAKE) low-power-early
	$(MAKE) low-power-check-floorplan

# the full sign-off run, then the project's own checks: floorplan and scan rules, and scan shift, reset and
# SLVT share on the final netlist; RECORD=1 renews runs/signoff.csv. The sign-off of the ECO revision, the speed
# grade, the two ECO 2 revisions, the compact derivative and the low-power revision follows, then the read-back
# of the seven configurations' views and abstracts. The ECOs, the grade, the compact derivative, the low-power
# revision and the hand-off are built first, since the faults of the sign-off runs damage hand-off files.
# SIGNOFF_JOBS runs that many configurations' sign-off at once; a run takes about 15 GB and 12 threads at its
# peak. RELEASE=1 applies the release bars to the parts handed over: the base, the two ECO 2 revisions, the
# compact derivative and the low-power revision.
SIGNOFF_JOBS ?= 1
RELEASE_BARS = $(if $(RELEASE),--release)
signoff: $(SIGNOFF_INPUTS)
	$(MAKE) eco grade eco2 eco2-source compact low-power handoff
	status=0; \
	  $(MAKE) -k -j $(SIGNOFF_JOBS) base-signoff eco-signoff grade-signoff eco2-signoff eco2_900-signoff compact-signoff low-power-signoff || status=1; \
	  $(MAKE) check-views || status=1; \
	  $(MAKE) check-abstracts || status=1; exit $$status

base-signoff: $(SIGNOFF_INPUTS)
	status=0; signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff $(if $(RECORD),--record) $(RELEASE_BARS) || status=$$?; \
	  $(MAKE) check-floorplan || status=1; \
	  $(MAKE) checks CHECK_NETLIST=$(BUILD)/final/$(TOP).v || status=1; exit $$status

clean:
	rm -rf $(CLEAN_DIRS)
