SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

export FLOW_HOME ?= /opt/orfs/flow

DESIGN_JSON ?= design.json
PREFETCH_DEPTH ?= 48
FLOW_SDC ?= constraints/apc_func.sdc

OUT := build/apc
LOGS := $(OUT)/logs
KIT := build/kit/asap7_tech_m7.lef
RTL := $(shell test -f $(DESIGN_JSON) && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
OPENROAD := openroad -no_init -no_splash -exit

.DEFAULT_GOAL := place

.PHONY: kit synth floorplan place cts global-place check-floorplan ci model sim clean sources picture

kit: $(KIT)

synth: $(OUT)/synth.v

floorplan: $(OUT)/floorplan.odb

place: $(OUT)/place.odb

cts: $(OUT)/cts.odb

global-place: $(OUT)/global_place.odb

$(KIT): flow/kit.py
	python3 flow/kit.py build/kit

# Synthesis runs again whenever PREFETCH_DEPTH changes
$(OUT)/prefetch_depth: FORCE
	@mkdir -p $(OUT)
	@echo $(PREFETCH_DEPTH) | cmp -s - $@ || echo $(PREFETCH_DEPTH) > $@

$(OUT)/synth.v: flow/synth.tcl flow/platform.tcl $(DESIGN_JSON) $(RTL) $(OUT)/prefetch_depth $(KIT)
	@mkdir -p $(LOGS)
	DESIGN_JSON=$(DESIGN_JSON) PREFETCH_DEPTH=$(PREFETCH_DEPTH) TMPDIR=/tmp yosys -c flow/synth.tcl > $(LOGS)/synth.log
	@grep '^synth:' $(LOGS)/synth.log

$(OUT)/floorplan.odb: $(OUT)/synth.v flow/floorplan.tcl flow/pins.tcl flow/platform.tcl
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log | grep '^floorplan:\|ERROR'

$(OUT)/place.odb: $(OUT)/floorplan.odb flow/place.tcl flow/pins.tcl $(FLOW_SDC) constraints/apc_common.sdc
	@mkdir -p $(LOGS)
	SDC=$(FLOW_SDC) $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log | grep '^place:\|ERROR'

$(OUT)/cts.odb: $(OUT)/place.odb flow/cts.tcl flow/platform.tcl $(FLOW_SDC) constraints/apc_common.sdc
	@mkdir -p $(LOGS)
	SDC=$(FLOW_SDC) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log | grep '^cts:\|ERROR'

$(OUT)/global_place.odb: $(OUT)/floorplan.odb flow/place.tcl flow/pins.tcl $(FLOW_SDC) constraints/apc_common.sdc
	@mkdir -p $(LOGS)
	SDC=$(FLOW_SDC) PLACE_STOP=global $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/global_place.log | grep '^place:\|ERROR\|^tns\|^wns'

# Floorplan and scan targets on a placed database, global_place.odb in CI
PLACED ?= $(OUT)/place.odb
check-floorplan:
	ODB=$(PLACED) SDC=$(FLOW_SDC) $(OPENROAD) scripts/check_floorplan.tcl

# Landing checks: sign-off on the sources, then the flow through global placement with its own and early checks
ci:
	signoff run signoff/apc.toml --only lock,design,bench,mutants
	$(MAKE) global-place
	$(MAKE) check-floorplan PLACED=$(OUT)/global_place.odb
	signoff run signoff/apc.toml --early $(OUT)/global_place.odb

model:
	$(MAKE) -C model

sim:
	$(MAKE) -C tb

clean:
	rm -rf $(OUT) build/kit

FORCE:

# Feed points for sign-off, regenerated with the outline
sources: $(OUT)/floorplan.odb
	cp $(OUT)/power_sources.toml signoff/apc.sources.toml

# Layout picture of the placed database for the README
picture: $(OUT)/place.odb
	echo "read_db $(OUT)/place.odb; write_def $(OUT)/place.def" > $(OUT)/write_def.tcl
	$(OPENROAD) $(OUT)/write_def.tcl > $(LOGS)/picture.log
	klayout -zz -r scripts/layout_picture.py -rd layout=$(OUT)/place.def -rd out=doc/img/apc_place.png
