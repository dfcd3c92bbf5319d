# The compact derivative is the ECO 2 function, from the patched copy of the RTL, through the whole flow at
# 800 MHz in the smallest outline that its floorplan targets allow, in its own build folder. Its stages are the
# base's rules, run by a second make on its own files, so compact-X makes X for it (compact-synth,
# compact-place, compact-final, compact-early).
COMPACT_BUILD := $(BUILD)/compact
COMPACT_DESIGN := design_compact.json
COMPACT_SDC := constraints/$(TOP)_compact.sdc
COMPACT_CONFIG := signoff/$(TOP)_compact.toml
COMPACT_TARGETS := flow/floorplan_compact.toml
COMPACT_FINAL_DIR := $(COMPACT_BUILD)/final
COMPACT_SDC_FILES := $(COMPACT_SDC) $(filter-out %/$(TOP).sdc,$(LAYOUT_SDC_FILES))
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) DESIGN=$(COMPACT_DESIGN) SDC=$(COMPACT_SDC) \
  SIGNOFF_CONFIG=$(COMPACT_CONFIG) LAYOUT_BUILD=$(COMPACT_BUILD) LAYOUT_NETLIST=$(COMPACT_BUILD)/synth/$(TOP).v \
  LAYOUT_SDC=$(COMPACT_SDC) LAYOUT_TARGETS=$(COMPACT_TARGETS)

.PHONY: compact compact-layout compact-signoff compact-channels

# the patched copy comes first, since the second make's build folder has no rule for it
compact-%: $(ECO2_SOURCES)
	$(COMPACT_MAKE) $*

# the final stage's files and timing models, for the hand-off; the second make, whose own stages build them,
# leaves this rule out
COMPACT_FILES := $(addprefix $(COMPACT_FINAL_DIR)/$(TOP),.def .gds .odb .v .sdc .spef .lef _ss.lib _tt.lib _ff.lib)
compact-layout: $(ECO2_SOURCES)
	$(COMPACT_MAKE) final views

ifneq ($(LAYOUT_BUILD),$(COMPACT_BUILD))
$(COMPACT_FILES): compact-layout ;
endif

compact: compact-layout

# the compact derivative's sign-off run, then the floorplan and scan rules on its placed design and its scan,
# reset and SLVT checks on its final netlist; RECORD=1 renews its rows of runs/signoff.csv, RELEASE=1 applies the
# release bars
compact-signoff: compact-layout
	status=0; signoff run $(COMPACT_CONFIG) --out $(BUILD)/signoff_compact $(if $(RECORD),--record) $(RELEASE_BARS) || status=$$?; \
	  $(COMPACT_MAKE) check-floorplan || status=1; \
	  $(COMPACT_MAKE) checks CHECK_NETLIST=$(COMPACT_FINAL_DIR)/$(TOP).v || status=1; exit $$status

# The channels are sized from release 1.1's base as make builds it: its placed cells in each channel before hold
# repair, and the hold buffers of its routed design at the macros' write inputs. The table is committed, so
# that the derivative's floorplan does not wait for the base to be routed.
compact-channels: $(PLACE_DIR)/callander_bpu.def $(FINAL_DIR)/callander_bpu.def flow/channel_demand.py
	python3 flow/channel_demand.py --plan $(FLOORPLAN_DIR)/plan/floorplan.json --placed $(PLACE_DIR)/callander_bpu.def \
	  --final $(FINAL_DIR)/callander_bpu.def --targets $(LAYOUT_TARGETS) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  --source "release 1.1's base revision, as make builds it" --out flow/channels_compact.toml
