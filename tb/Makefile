# Builds the bench with Verilator and runs every run that design.json lists, from the project root

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN ?= $(ROOT)/design.json
OUT ?= $(ROOT)/build/tb
JOBS ?= 4

json = $(shell python3 -c 'import json, sys; d = json.load(open("$(DESIGN)")); print($(1))')

TOP := $(call json,d["bench"]["top"])
RTL := $(call json," ".join(d["files"]))
BENCH := $(call json," ".join(d["bench"]["files"]))
PERIOD := $(call json,d["clocks"][0]["period_ns"])
MODELS := $(sort $(wildcard $(ROOT)/tb/models/*.v $(ROOT)/tb/models/*.sv))

# signoff models kit cells from Liberty; this file stands in for them here
CELLS := $(ROOT)/tb/apc_tb_cells.sv

BIN := $(OUT)/obj/bench

.PHONY: all build run clean

all: run

build: $(BIN)

$(BIN): $(addprefix $(ROOT)/,$(RTL) $(BENCH)) $(ROOT)/tb/apc_tb_tests.svh $(MODELS) $(CELLS) $(DESIGN)
	mkdir -p $(OUT)
	cd $(ROOT) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(TOP) -Itb --Mdir $(OUT)/obj -o bench -j $(JOBS) \
	  $(RTL) $(MODELS) $(CELLS) $(BENCH) > $(OUT)/build.log 2>&1 || (grep -m 5 '%Error' $(OUT)/build.log; exit 1)

# One line per run: its name, the seconds it took and its verdict
run: $(BIN)
	@cd $(ROOT) && python3 -c 'import json; [print(run) for run in json.load(open("$(DESIGN)"))["bench"]["plusargs"]]' | \
	{ failed=0; while read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_.,=+-]/_/g'); \
	    log=$(OUT)/run.$$name.log; \
	    start=$$(date +%s.%N); \
	    $(BIN) $$args +period_ns=$(PERIOD) > $$log 2>&1; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    verdict=$$(grep -v '^- \|^FIGURE \|^$$' $$log | tail -1); \
	    printf '%-28s %6.2f s  %s\n' "$$name" "$$seconds" "$$verdict"; \
	    grep '^FIGURE ' $$log | sed 's/^/    /'; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	  done; exit $$failed; }

clean:
	rm -rf $(OUT)
