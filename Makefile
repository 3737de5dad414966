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

# ECO rounds: reroute (two rerouting rounds) or swaps (threshold swaps only)
ECO ?= reroute
ECO_FINAL := $(if $(filter reroute,$(ECO)),$(BUILD)/eco4.odb,$(BUILD)/eco.odb)

.PHONY: synth floorplan place repair cts route detail eco finish signoff checks ir-picture ci check clean FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/placed.odb
repair: $(BUILD)/repaired.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/global_route.odb
detail: $(BUILD)/route.odb
eco: $(ECO_FINAL)
finish: $(BUILD)/final.gds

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

# Clock tree, with its own repair
$(BUILD)/cts.stamp: $(BUILD)/repaired.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/repaired.odb $(SDC) flow/cts.tcl flow/common.tcl flow/settings.tcl

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	CBF_BUILD=$(BUILD) CBF_SDC=$(SDC) $(OPENROAD) -log $(BUILD)/cts.log flow/cts.tcl > /dev/null \
	  || { tail -20 $(BUILD)/cts.log; exit 1; }
	grep '^cts:' $(BUILD)/cts.log

# Global route and repair on its parasitics
$(BUILD)/route.stamp: $(BUILD)/cts.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/cts.odb $(SDC) flow/route.tcl flow/common.tcl flow/settings.tcl

$(BUILD)/global_route.odb: $(BUILD)/route.stamp
	CBF_BUILD=$(BUILD) CBF_SDC=$(SDC) $(OPENROAD) -log $(BUILD)/route.log flow/route.tcl > /dev/null \
	  || { tail -20 $(BUILD)/route.log; exit 1; }
	grep '^route:' $(BUILD)/route.log

# Detailed route
$(BUILD)/detail.stamp: $(BUILD)/global_route.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/global_route.odb flow/detail.tcl flow/common.tcl flow/settings.tcl

$(BUILD)/route.odb: $(BUILD)/detail.stamp
	CBF_BUILD=$(BUILD) $(OPENROAD) -log $(BUILD)/detail.log flow/detail.tcl > /dev/null \
	  || { tail -20 $(BUILD)/detail.log; exit 1; }
	grep '^detail:' $(BUILD)/detail.log

# ECO rounds on extracted parasitics
# ECO=reroute runs three rounds that repair and reroute (flow/eco_reroute.sh), one session a step.
# The first splits slow clock nets, moves the report leaves and repairs with wide margins, the
# report outputs 30 ps early for the column's port buffers. The second leaves the clock alone
# and trims what the first one's route left. The third splits the tree nets whose sinks the route
# left late, and repairs v_ready 35 ps early and the data inputs' hold 10 ps early for the column.
# The fourth reads the parasitics before the SDC, as sign-off does, and repairs the report inputs
# 50 ps late for the column.
# ECO=swaps only swaps thresholds on the routed wiring (flow/eco_swaps.tcl).
ECO_SCRIPTS := $(if $(filter reroute,$(ECO)),flow/eco_reroute.sh flow/eco_apply.tcl flow/eco_clock.tcl \
  flow/eco.tcl flow/eco_route.tcl flow/eco_tune.tcl flow/eco_common.tcl,flow/eco_swaps.tcl flow/eco_swaps_apply.tcl)
ECO_FIRST := CBF_ECO_SETUP_MARGIN=10 CBF_ECO_HOLD_MARGIN=16 CBF_ECO_REPORT_OUTPUT=500 CBF_ECO_LEAVES=1 CBF_ECO_SKIPS_PER_NET=2 CBF_ECO_EARLY_LEAVES=1
ECO_SECOND := CBF_ECO_SETUP_MARGIN=8 CBF_ECO_HOLD_MARGIN=10 CBF_ECO_REPORT_OUTPUT=470 CBF_ECO_LEAVES=0 CBF_ECO_EARLY_LEAVES=1
ECO_THIRD := CBF_ECO_SETUP_MARGIN=8 CBF_ECO_HOLD_MARGIN=10 CBF_ECO_REPORT_OUTPUT=500 CBF_ECO_LEAVES=0 CBF_ECO_EARLY_LEAVES=0 \
  CBF_ECO_SPREAD=30 CBF_ECO_SPREAD_DETOUR=20 CBF_ECO_V_OUTPUT=455 CBF_ECO_INPUT_HOLD=10
ECO_FOURTH := CBF_ECO_SETUP_MARGIN=8 CBF_ECO_HOLD_MARGIN=10 CBF_ECO_REPORT_OUTPUT=500 CBF_ECO_LEAVES=0 CBF_ECO_EARLY_LEAVES=0 \
  CBF_ECO_V_OUTPUT=455 CBF_ECO_REPORT_INPUT=520 CBF_ECO_SPEF_FIRST=1

$(BUILD)/eco.stamp: $(BUILD)/route.odb FORCE
	@STAMP_SETTINGS="ECO=$(ECO) $(ECO_FIRST)" flow/stamp.sh $@ $(BUILD)/route.odb $(SDC) $(ECO_SCRIPTS) flow/common.tcl flow/settings.tcl

ifeq ($(ECO),reroute)
$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	$(ECO_FIRST) flow/eco_reroute.sh $(BUILD) $(SDC) $(THREADS) eco $(BUILD)/route.odb

$(BUILD)/eco2.stamp: $(BUILD)/eco.odb FORCE
	@STAMP_SETTINGS="$(ECO_SECOND)" flow/stamp.sh $@ $(BUILD)/eco.odb $(SDC) $(ECO_SCRIPTS) flow/common.tcl flow/settings.tcl

$(BUILD)/eco2.odb: $(BUILD)/eco2.stamp
	$(ECO_SECOND) flow/eco_reroute.sh $(BUILD) $(SDC) $(THREADS) eco2 $(BUILD)/eco.odb

$(BUILD)/eco3.stamp: $(BUILD)/eco2.odb FORCE
	@STAMP_SETTINGS="$(ECO_THIRD)" flow/stamp.sh $@ $(BUILD)/eco2.odb $(SDC) $(ECO_SCRIPTS) flow/common.tcl flow/settings.tcl

$(BUILD)/eco3.odb: $(BUILD)/eco3.stamp
	$(ECO_THIRD) flow/eco_reroute.sh $(BUILD) $(SDC) $(THREADS) eco3 $(BUILD)/eco2.odb

$(BUILD)/eco4.stamp: $(BUILD)/eco3.odb FORCE
	@STAMP_SETTINGS="$(ECO_FOURTH)" flow/stamp.sh $@ $(BUILD)/eco3.odb $(SDC) $(ECO_SCRIPTS) flow/common.tcl flow/settings.tcl

$(BUILD)/eco4.odb: $(BUILD)/eco4.stamp
	$(ECO_FOURTH) flow/eco_reroute.sh $(BUILD) $(SDC) $(THREADS) eco4 $(BUILD)/eco3.odb
else
$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	CBF_BUILD=$(BUILD) CBF_SDC=$(SDC) $(OPENROAD) -log $(BUILD)/eco.log $(firstword $(ECO_SCRIPTS)) > /dev/null \
	  || { tail -20 $(BUILD)/eco.log; exit 1; }
	grep '^eco:' $(BUILD)/eco.log
endif

# Fill, final database, netlist and GDS
$(BUILD)/finish.stamp: $(ECO_FINAL) FORCE
	@flow/stamp.sh $@ $(ECO_FINAL) flow/finish.tcl flow/common.tcl flow/settings.tcl

$(BUILD)/final.gds: $(BUILD)/finish.stamp
	CBF_BUILD=$(BUILD) CBF_ECO_DB=$(ECO_FINAL) $(OPENROAD) -log $(BUILD)/finish.log flow/finish.tcl > /dev/null \
	  || { tail -20 $(BUILD)/finish.log; exit 1; }
	grep '^finish:' $(BUILD)/finish.log
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/final.def -rd out=$(BUILD)/final.png -rd width=160

# Sign-off of both levels, rebuilt from the sources up to GDS, and the project's own checks
# Every step runs, and the target fails at the end if any of them failed.
signoff: finish
	status=0; \
	$(MAKE) views views-check || status=1; \
	$(MAKE) column-final || status=1; \
	signoff run signoff/cbf.toml --out build/signoff/cbf || status=1; \
	signoff run signoff/cbf_column.toml --out build/signoff/cbf_column || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) flat-timing || status=1; \
	exit $$status

# Own checks of the final macro, each with the self-test that shows it failing on damage. The
# starting utilisation is judged on the placed database, the clock on the extracted SS view.
checks: $(BUILD)/final.gds $(BUILD)/views/cbf_SS.spef
	status=0; \
	scripts/check_floorplan $(BUILD)/placed.odb || status=1; \
	for mode in "" --selftest; do \
	  scripts/check_floorplan $$mode --final $(BUILD)/final.odb || status=1; \
	  scripts/vt_mix $$mode $(BUILD)/final.odb || status=1; \
	  scripts/m7_shapes $$mode $(BUILD)/final.odb $(BUILD)/final.gds || status=1; \
	  scripts/clock_insertion $$mode $(BUILD)/final.odb $(BUILD)/views/cbf_SS.spef || status=1; \
	  scripts/scan_shift $$mode $(BUILD)/final.v || status=1; \
	  scripts/reset_four_state $$mode || status=1; \
	done; \
	exit $$status

# Picture of the grid and of sign-off's static IR drop maps (runs/pd11_grid_ir.png)
ir-picture: $(BUILD)/final.gds
	klayout -zz -r flow/ir_picture.py -rd def_file=$(BUILD)/final.def -rd ir_dir=build/signoff/cbf/ir \
	  -rd supply=0.7 -rd out=$(BUILD)/grid_ir.png -rd width=600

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
	$(MAKE) column-early
	scripts/check_floorplan $(BUILD)/placed.odb
	scripts/check_floorplan --selftest $(BUILD)/placed.odb

-include flow/views.mk flow/column.mk

clean:
	rm -rf $(BUILD)
