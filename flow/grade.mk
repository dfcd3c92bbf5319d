# The 900 MHz speed grade is the same RTL through the whole flow at its own period, in its own build folder,
# with the outline and pins of the ECO revision. Its stages are the base's rules, run by a second make on the
# grade's files, so grade-X makes X for the grade (grade-synth, grade-place, grade-final, grade-early).
GRADE := 900
GRADE_BUILD := $(BUILD)/grade_$(GRADE)
GRADE_DESIGN := design_$(GRADE).json
GRADE_SDC := constraints/$(TOP)_$(GRADE).sdc
GRADE_CONFIG := signoff/$(TOP)_$(GRADE).toml
GRADE_TARGETS := flow/floorplan_$(GRADE).toml
GRADE_FINAL_DIR := $(GRADE_BUILD)/final
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) DESIGN=$(GRADE_DESIGN) SDC=$(GRADE_SDC) SIGNOFF_CONFIG=$(GRADE_CONFIG) \
  LAYOUT_BUILD=$(GRADE_BUILD) LAYOUT_NETLIST=$(GRADE_BUILD)/synth/$(TOP).v LAYOUT_SDC=$(GRADE_SDC) \
  LAYOUT_TARGETS=$(GRADE_TARGETS)

.PHONY: grade grade-layout grade-signoff

grade-%:
	$(GRADE_MAKE) $*

# the final stage's files and timing models, for the hand-off
GRADE_FILES := $(addprefix $(GRADE_FINAL_DIR)/$(TOP),.def .gds .odb .v .sdc .spef .lef _ss.lib _tt.lib _ff.lib)
grade-layout:
	$(GRADE_MAKE) final views

$(GRADE_FILES): grade-layout ;

grade: grade-layout

# the grade's sign-off run, then the floorplan and scan rules on its placed design and its scan, reset and SLVT
# checks on its final netlist; RECORD=1 renews its rows of runs/signoff.csv
grade-signoff: grade-layout
	status=0; signoff run $(GRADE_CONFIG) --out $(BUILD)/signoff_$(GRADE) $(if $(RECORD),--record) || status=$$?; \
	  $(GRADE_MAKE) check-floorplan || status=1; \
	  $(GRADE_MAKE) checks CHECK_NETLIST=$(GRADE_FINAL_DIR)/$(TOP).v || status=1; exit $$status
