PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4

# slow corner views
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_GROUPS := SEQ_%_SS_nldm_220123.lib INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz \
              AO_%_SS_nldm_211120.lib.gz OA_%_SS_nldm_211120.lib.gz
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(KIT_GROUPS))))
MACRO_LIBS := $(addprefix $(KIT_LIB_DIR)/,fakeregfile_128x64.lib fakeregfile_64x64.lib fakeregfile_32x46.lib)

# typical and fast corner views of the same cells
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
export PLATFORM_DIR SLOW_LIBS TYPICAL_LIBS FAST_LIBS MACRO_LIBS THREADS

# synthesis
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = gatesyn $(SYNTH_SCRIPT) $(SYNTH_DIR) '$(RAS_DEPTH)' $(THREADS) $(SDC) $(SYNTH_RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log

# lint, with the clock gate cell declared by its ports
LINT_RUN = printf 'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\nendmodule\n' \
             > $(BUILD)/lint/kit_cells.v && \
           gatesyn lint --rules chip --portable --top $(TOP) --empty-blackboxes --ours $(BUILD)/lint/kit_cells.v \
             $(addprefix --ours ,$(MACRO_MODELS)) $(SYNTH_RTL)

# equivalence
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
EQUIV_FILES := tools/eqcheck tools/remove_port.py
EQUIV_RUN = tools/eqcheck $(EQUIV_NETLIST) $(SYNTH_DIR)/stages $(@D) '$(RAS_DEPTH)' $(SYNTH_RTL)
# the same with the netlist, the synthesis folder whose stages serve as hints, and the RTL named
EQUIV_RUN_ON = tools/eqcheck $(1) $(2)/stages $(@D) '$(RAS_DEPTH)' $(3)

# placed design checks
PNR_VERSION := $(shell laypnr -version 2>/dev/null)
PNR_RUN = laypnr -exit -no_splash -threads $(THREADS)
# the global router's own count of gcell edges over capacity, as its log words it
ROUTE_OVERFLOW_PATTERN := (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS
VIEW_HOOKS := tools/view_hooks.tcl
export VIEW_HOOKS
PLACE_CHECK_RUN = tools/check_place $(PLACE_DEF) $(SDC) $(BUILD)/checks $(wildcard $(BUILD)/floorplan/*.log $(BUILD)/place/*.log)

# simulation
SIM_VERSION := $(shell poppy --version 2>/dev/null)
SIM_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RUN = python3 tools/bench.py $(DESIGN) $(BUILD)/sim $(MACRO_MODELS) $(SIM_CELLS)
# the workload run with the enable counters bound into the register-file wrappers
DUTY_RUN = poppy sim --top callander_bpu_tb --threads $(THREADS) $(DUTY_SOURCES) checks/enable_duty.sv $(MACRO_MODELS) \
             -v $(SIM_CELLS) $(DUTY_PLUSARGS)

# own checks in four states; the kit ships cell models for RVT alone, so netlists run from a copy renamed to RVT
KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
SCAN_RUN = poppy sim --top scan_shift_tb -nospecify --threads $(THREADS) $(SCAN_DIR)/scan_shift_tb.sv \
             $(SCAN_DIR)/netlist.v $(MACRO_MODELS) $(addprefix -v ,$(KIT_MODELS))
RESET_RTL_RUN = poppy sim --top reset_check_tb --threads $(THREADS) checks/reset_tb.sv $(RESET_RTL) $(MACRO_MODELS) \
                  -v $(SIM_CELLS)
RESET_NETLIST_RUN = poppy sim --top reset_check_tb -nospecify --threads $(THREADS) checks/reset_tb.sv \
                      $(RESET_DIR)/netlist.v $(MACRO_MODELS) $(addprefix -v ,$(KIT_MODELS))

# the tools that the image provides
TOOL_COMMANDS := python3 signoff gatesyn laypnr eqcheck poppy openroad verilator

.PHONY: check-tools
check-tools:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool > /dev/null || { echo "the build needs $$tool on PATH" >&2; exit 1; }; done
	@test -n "$(FLOW_HOME)" || { echo "the build needs FLOW_HOME (the flow scripts and the ASAP7 platform)" >&2; exit 1; }
