# ring probe bench, built with the sign-off's simulator and flags

THREADS ?= 4
DESIGN ?= design_900.json
PROBE_DIR ?= build/ring_probe/bench
PROBE_BENCH ?= tb/callander_bpu_tb.sv
PROBE_EXTRA ?=

PROBE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
PROBE_MODELS := $(wildcard rtl/models/fakeregfile_*.v)

PROBE_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
               -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
               --output-groups 2 --output-split-cfuncs 1000

.PHONY: ring-probe-bench
ring-probe-bench: $(PROBE_DIR)/bench

$(PROBE_DIR)/bench: $(PROBE_BENCH) $(PROBE_EXTRA) $(PROBE_RTL) $(PROBE_MODELS) model/bpu_ref.sv
	mkdir -p $(PROBE_DIR)
	verilator $(PROBE_FLAGS) --Mdir $(PROBE_DIR)/obj --cc --main --exe --prefix Vbench \
	  --top-module callander_bpu_tb -o bench -Imodel -Itb -Irtl -I. \
	  $(PROBE_MODELS) $(PROBE_RTL) model/bpu_ref.sv $(PROBE_BENCH) $(PROBE_EXTRA) > $(PROBE_DIR)/build.log 2>&1
	$(MAKE) -s -C $(PROBE_DIR)/obj -f Vbench.mk -j $(THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(PROBE_DIR)/compile.log 2>&1
	cp $(PROBE_DIR)/obj/bench $@
