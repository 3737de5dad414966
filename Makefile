# Bontebok-CBF build: one target a stage, each redone when the content of its inputs changes
SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

LANES ?= 1
THREADS := 8
export TMPDIR := /tmp

ifeq ($(LANES),1)
BUILD := build/cbf
else
BUILD := build/cbf_lanes$(LANES)
endif

# RTL as design.json lists it; macro and cell models are never synthesised.
RTL := $(filter-out tb/%,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null || ls rtl/*.sv))
SDC := constraints/cbf.sdc

OPENROAD := openroad -exit -no_init -threads $(THREADS)

.PHONY: synth floorplan place repair ci check clean FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/placed.odb
repair: $(BUILD)/repaired.odb

# Synthesis
$(BUILD)/synth.stamp: FORCE
	@STAMP_SETTINGS="LANES=$(LANES)" flow/stamp.sh $@ $(RTL) flow/synth.tcl flow/abc.script flow/cell_count.py flow/settings.tcl

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	CBF_LANES=$(LANES) CBF_NETLIST=$@ CBF_FILES="$(RTL)" yosys -c flow/synth.tcl > $(BUILD)/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth.log; exit 1; }
	flow/cell_count.py $(BUILD)/synth_stat.json | tee $(BUILD)/synth_cells.txt

# Floorplan, scan flops and power grid
$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	@flow/stamp.sh $@ $(BUILD)/synth.v flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl flow/common.tcl flow/settings.tcl

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	CBF_BUILD=$(BUILD) $(OPENROAD) -log $(BUILD)/floorplan.log flow/floorplan.tcl > /dev/null \
	  || { tail -20 $(BUILD)/floorplan.log; exit 1; }
	grep '^floorplan:\|^pdn:\|^scan_swap:' $(BUILD)/floorplan.log

# Placement, scan chains and placed timing
$(BUILD)/place.stamp: $(BUILD)/floorplan.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/floorplan.odb $(SDC) flow/place.tcl flow/scan.tcl flow/common.tcl flow/settings.tcl

$(BUILD)/placed.odb: $(BUILD)/place.stamp
	CBF_BUILD=$(BUILD) CBF_SDC=$(SDC) $(OPENROAD) -log $(BUILD)/place.log flow/place.tcl > /dev/null \
	  || { tail -20 $(BUILD)/place.log; exit 1; }
	grep '^place:\|^scan_stitch:' $(BUILD)/place.log
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/placed.def -rd out=$(BUILD)/placed.png -rd width=160

# Timing repair of the placed netlist, the placed timing figure
$(BUILD)/repair.stamp: $(BUILD)/placed.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/placed.odb $(SDC) flow/repair.tcl flow/common.tcl flow/settings.tcl

$(BUILD)/repaired.odb: $(BUILD)/repair.stamp
	CBF_BUILD=$(BUILD) CBF_SDC=$(SDC) $(OPENROAD) -log $(BUILD)/repair.log flow/repair.tcl > /dev/null \
	  || { tail -20 $(BUILD)/repair.log; exit 1; }
	grep '^repair:' $(BUILD)/repair.log
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/repaired.def -rd out=$(BUILD)/repaired.png -rd width=160

# Own floorplan and scan checks
check: $(BUILD)/placed.odb
	scripts/check_floorplan $(BUILD)/placed.odb

# Continuous integration
ci:
	python3 -m pytest -q model/tests
	rm -rf build/ci/cases
	python3 model/gen_cases.py --out build/ci/cases
	diff -r -q tests/cases build/ci/cases
	signoff run signoff/cbf.toml --only lock,design,bench,mutants,coverage --out build/signoff/cbf.function
	$(MAKE) place
	signoff run signoff/cbf.toml --early $(BUILD)/placed.odb --out build/signoff/cbf.early
	scripts/check_floorplan $(BUILD)/placed.odb
	scripts/check_floorplan --selftest $(BUILD)/placed.odb

clean:
	rm -rf $(BUILD)
