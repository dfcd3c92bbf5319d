SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.SUFFIXES:

include tools/tools.mk

TRACE_DIR ?= build/timing-02
TRACE_SCRIPTS := runs/timing-02
BASE_SIGNOFF ?= $(TRACE_DIR)/signoff_base
GRADE_SIGNOFF ?= build/signoff_900

.PHONY: base-parasitics grade-parasitics pred-valid grade-pred-valid repair-trace vt-changes

# The sign-off command's parasitics and timing sessions, without the rest of its checks. The grade's go to the
# trace folder too, for use with GRADE_SIGNOFF=$(TRACE_DIR)/signoff_900 while its full run is busy.
base-parasitics:
	@mkdir -p $(TRACE_DIR)
	signoff run signoff/callander_bpu.toml --only parasitics -j $(THREADS) --out $(BASE_SIGNOFF) \
	  > $(TRACE_DIR)/signoff_base.log 2>&1

grade-parasitics:
	@mkdir -p $(TRACE_DIR)
	signoff run signoff/callander_bpu_900.toml --only parasitics -j $(THREADS) --out $(TRACE_DIR)/signoff_900 \
	  > $(TRACE_DIR)/signoff_900.log 2>&1

# the worst setup path to pred_valid at SS as the sign-off command times it, with the what-if of other masters
define pred_valid_run
	@mkdir -p $(TRACE_DIR)
	@test -s $(2)/parasitics/SS.spef || { echo "no SS parasitics in $(2)"; exit 1; }
	TRACE_DATABASE=$(1) TRACE_SPEF=$(2)/parasitics/SS.spef TRACE_FACTS=$(2)/timing/func/SS/sta.tsv \
	  TRACE_SDC=$(3) TRACE_PORT=pred_valid TRACE_CASES=$(4) TRACE_OUT=$(TRACE_DIR)/$(5).txt \
	  $(PNR_RUN) $(TRACE_SCRIPTS)/pred_valid.tcl > $(TRACE_DIR)/$(5).log 2>&1 || { tail -n 20 $(TRACE_DIR)/$(5).log; exit 1; }
	@sed -n '1,/^$$/p' $(TRACE_DIR)/$(5).txt
endef

pred-valid:
	$(call pred_valid_run,build/final/callander_bpu.odb,$(BASE_SIGNOFF),constraints/callander_bpu.sdc,$(TRACE_SCRIPTS)/release_1_0_masters.tcl,pred_valid_base)

grade-pred-valid:
	$(call pred_valid_run,build/grade_900/final/callander_bpu.odb,$(GRADE_SIGNOFF),constraints/callander_bpu_900.sdc,,pred_valid_900)

# one register-to-register path at placement, after the clock tree and on a global route of the clocked
# design held in memory, each on the flow's own wire estimate
TRACE_FROM ?= select.block_q[94]$$_DFFE_PP_
TRACE_TO ?= select.block_q[70]$$_DFFE_PP_
repair-trace:
	@mkdir -p $(TRACE_DIR)
	for stage in place cts route; do \
	  TRACE_STAGE=$$stage TRACE_FROM='$(TRACE_FROM)' TRACE_TO='$(TRACE_TO)' TRACE_PLACED=build/place/callander_bpu.odb \
	    TRACE_PLACED_DEF=build/place/callander_bpu.def TRACE_CLOCKED=build/cts/callander_bpu.odb \
	    TRACE_SDC=constraints/callander_bpu.sdc TRACE_OUT=$(TRACE_DIR)/repair_$$stage.txt \
	    TRACE_RECORD=$(TRACE_DIR)/repair_cts_path.tcl \
	    $(PNR_RUN) $(TRACE_SCRIPTS)/repair_trace.tcl > $(TRACE_DIR)/repair_$$stage.log 2>&1 || \
	    { tail -n 20 $(TRACE_DIR)/repair_$$stage.log; exit 1; }; \
	done
	@grep -h -A 3 '^== ' $(TRACE_DIR)/repair_place.txt $(TRACE_DIR)/repair_cts.txt
	@sed -n '/global routes against/,$$p' $(TRACE_DIR)/repair_route.txt

# cells that the repairs at global route moved to another threshold voltage or size, base and grade
vt-changes:
	@mkdir -p $(TRACE_DIR)
	for build in build build/grade_900; do \
	  python3 $(TRACE_SCRIPTS)/vt_changes.py $$build/cts/callander_bpu.def $$build/route/callander_bpu.def; \
	done | tee $(TRACE_DIR)/vt_changes.txt
