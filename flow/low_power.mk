# The low-power revision is the compact derivative's function with the register files' write clocks, and the
# side lookup's read clocks, gated by the macros' own enables. Its RTL is a copy of the ECO 2 copy with
# eco/low_power.patch applied, and its stages are the base's rules, run by a second make on its own files in its
# own build folder, so low-power-X makes X for it (low-power-synth, low-power-place, low-power-early).
LOW_POWER_BUILD := $(BUILD)/low_power
LOW_POWER_SOURCE := $(LOW_POWER_BUILD)/source
LOW_POWER_PATCH := eco/low_power.patch
LOW_POWER_PATCHED := regfile_128x64.sv regfile_64x64.sv bpu_btb_group.sv bpu_dir_base.sv bpu_dir_tagged.sv bpu_side.sv
LOW_POWER_SOURCES := $(addprefix $(LOW_POWER_SOURCE)/rtl/,$(LOW_POWER_PATCHED) bpu_ring.sv)
LOW_POWER_DESIGN := design_low_power.json
LOW_POWER_SDC := constraints/$(TOP)_low_power.sdc
LOW_POWER_CONFIG := signoff/$(TOP)_low_power.toml
LOW_POWER_TARGETS := flow/floorplan_low_power.toml
LOW_POWER_FINAL_DIR := $(LOW_POWER_BUILD)/final
LOW_POWER_SDC_FILES := $(LOW_POWER_SDC) $(filter-out %/$(TOP).sdc,$(LAYOUT_SDC_FILES))
LOW_POWER_MAKE = $(MAKE) --no-print-directory BUILD=$(LOW_POWER_BUILD) DESIGN=$(LOW_POWER_DESIGN) SDC=$(LOW_POWER_SDC) \
  SIGNOFF_CONFIG=$(LOW_POWER_CONFIG) LAYOUT_BUILD=$(LOW_POWER_BUILD) LAYOUT_NETLIST=$(LOW_POWER_BUILD)/synth/$(TOP).v \
  LAYOUT_SDC=$(LOW_POWER_SDC) LAYOUT_TARGETS=$(LOW_POWER_TARGETS)

.PHONY: low-power low-power-source low-power-layout low-power-signoff low-power-duty

# the patched copy: the ECO 2 copy of the ring, then the gating patch on copies of the files that it changes
low-power-source: $(LOW_POWER_SOURCES)

$(LOW_POWER_SOURCES) &: $(addprefix rtl/,$(LOW_POWER_PATCHED)) $(ECO2_SOURCE)/rtl/bpu_ring.sv $(LOW_POWER_PATCH)
	rm -rf $(LOW_POWER_SOURCE)/new
	mkdir -p $(LOW_POWER_SOURCE)/new/rtl
	cp $(addprefix rtl/,$(LOW_POWER_PATCHED)) $(ECO2_SOURCE)/rtl/bpu_ring.sv $(LOW_POWER_SOURCE)/new/rtl
	patch --quiet -p1 -d $(LOW_POWER_SOURCE)/new < $(LOW_POWER_PATCH)
	@for file in $(LOW_POWER_PATCHED) bpu_ring.sv; do \
	  cmp -s $(LOW_POWER_SOURCE)/new/rtl/$$file $(LOW_POWER_SOURCE)/rtl/$$file || \
	    { mkdir -p $(LOW_POWER_SOURCE)/rtl; mv -f $(LOW_POWER_SOURCE)/new/rtl/$$file $(LOW_POWER_SOURCE)/rtl/$$file; }; \
	done
	rm -rf $(LOW_POWER_SOURCE)/new

# the copy comes first, since the second make's build folder has no rule for it
low-power-%: $(LOW_POWER_SOURCES) $(ECO2_SOURCES)
	$(LOW_POWER_MAKE) $*

# the final stage's files and timing models, for the hand-off; the second make, whose own stages build them,
# leaves this rule out
LOW_POWER_FILES := $(addprefix $(LOW_POWER_FINAL_DIR)/$(TOP),.def .gds .odb .v .sdc .spef .lef _ss.lib _tt.lib _ff.lib)
low-power-layout: $(LOW_POWER_SOURCES) $(ECO2_SOURCES)
	$(LOW_POWER_MAKE) final views

ifneq ($(LAYOUT_BUILD),$(LOW_POWER_BUILD))
$(LOW_POWER_FILES): low-power-layout ;
endif

low-power: low-power-layout

# the sign-off run, then the floorplan and scan rules on the placed design and the scan, reset and SLVT checks
# on the final netlist; RECORD=1 renews the revision's rows of runs/signoff.csv, RELEASE=1 applies the release
# bars
low-power-signoff: low-power-layout
	status=0; signoff run $(LOW_POWER_CONFIG) --out $(BUILD)/signoff_low_power $(if $(RECORD),--record) $(RELEASE_BARS) || status=$$?; \
	  $(LOW_POWER_MAKE) check-floorplan || status=1; \
	  $(LOW_POWER_MAKE) checks CHECK_NETLIST=$(LOW_POWER_FINAL_DIR)/$(TOP).v || status=1; exit $$status

# Duty of every register file's read and write enables on the workload, from the RTL simulation of the
# locked testbench's workload run with a counter bound into each register-file wrapper.
LOW_POWER_DUTY_DIR := $(LOW_POWER_BUILD)/duty
DUTY_SOURCES := $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["bench"]["files"] + d["files"]))' $(LOW_POWER_DESIGN))
DUTY_PLUSARGS := $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print([run for run in d["bench"]["plusargs"] if "workload" in run][0], "+period_ns=%s" % d["clocks"][0]["period_ns"])' $(LOW_POWER_DESIGN))
DUTY_GATED := --gated 'target buffer:write' --gated 'direction tables:write' --gated 'side lookup:read' \
  --gated 'side lookup:write'
low-power-duty: $(LOW_POWER_SOURCES) $(ECO2_SOURCES) checks/enable_duty.sv checks/enable_duty.py
	@mkdir -p $(LOW_POWER_DUTY_DIR)
	@start=$$(date +%s); $(DUTY_RUN) > $(LOW_POWER_DUTY_DIR)/workload.log 2>&1 || { tail -n 25 $(LOW_POWER_DUTY_DIR)/workload.log; exit 1; }; \
	  echo "workload on the RTL: $$(( $$(date +%s) - start )) s"
	python3 checks/enable_duty.py --log $(LOW_POWER_DUTY_DIR)/workload.log --out $(LOW_POWER_DUTY_DIR)/duty.txt \
	  $(DUTY_GATED)
