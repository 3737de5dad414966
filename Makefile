# Bontebok-CBF build: one target a stage, each redone when the content of its inputs changes
SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

LANES ?= 1
export THREADS := 8
export TMPDIR := /tmp

# glibc picks FMA and AVX2 code for exp, log, pow, sin and atan where the CPU has them, and their
# last bit then differs from the generic code that another host takes. Every tool takes the
# generic code, so that a result does not depend on the build machine's CPU.
export GLIBC_TUNABLES := glibc.cpu.hwcaps=-AVX2,-FMA

ifeq ($(LANES),1)
BUILD := build/cbf
else
BUILD := build/cbf_lanes$(LANES)
endif

# RTL as design.json lists it; macro and cell models are never synthesised.
RTL := $(filter-out tb/%,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null || ls rtl/*.sv))
SDC := constraints/cbf.sdc

OPENROAD := openroad -exit -no_init -threads $(THREADS)

# ECO rounds: reroute (two rerouting rounds and a threshold trim) or swaps (threshold swaps only)
ECO ?= reroute
ECO_FINAL := $(if $(filter reroute,$(ECO)),$(BUILD)/eco3.odb,$(BUILD)/eco.odb)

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
# ECO=reroute runs two rounds that repair and reroute (flow/eco_reroute.sh), one session a step,
# and a third that only swaps thresholds (flow/eco_trim.sh).
# The first mends the clock that the route left: it splits the nets over the slew target at TT and
# the tree nets whose routed sinks spread over 30 ps, and moves the report leaves nearer the mean.
# It then repairs with wide margins against the column's budgets: the report outputs 30 ps and
# v_ready 35 ps early and the report inputs 50 ps late for the column's port buffers, and the data
# inputs' hold 10 ps early. The second leaves the clock alone and trims what the first one's
# route left. Each repairs on estimates for the nets it touches, and its route then takes some of
# the margin back (on the build of a1dd6a9 the second round's estimate of +8.3 ps setup at SS and
# +10.0 ps hold at FF came out at +3.8 and +3.2 ps once extracted). The third works on the second
# one's extraction, which a threshold swap leaves exact: it slows the cells of hold paths below
# 8 ps at FF and speeds those of setup paths below 8 ps at SS, with no new wiring.
# ECO=swaps only swaps thresholds on the routed wiring (flow/eco_swaps.tcl).
ECO_SCRIPTS := $(if $(filter reroute,$(ECO)),flow/eco_reroute.sh flow/eco_apply.tcl flow/eco_clock.tcl \
  flow/eco.tcl flow/eco_route.tcl flow/eco_tune.tcl flow/eco_common.tcl,flow/eco_swaps.tcl flow/eco_swaps_apply.tcl)
ECO_PORTS := CBF_ECO_REPORT_OUTPUT=500 CBF_ECO_V_OUTPUT=455 CBF_ECO_REPORT_INPUT=520 CBF_ECO_INPUT_HOLD=10
ECO_FIRST := CBF_ECO_SETUP_MARGIN=10 CBF_ECO_HOLD_MARGIN=16 $(ECO_PORTS) CBF_ECO_LEAVES=1 CBF_ECO_SKIPS_PER_NET=2 \
  CBF_ECO_EARLY_LEAVES=1 CBF_ECO_SPREAD=30 CBF_ECO_SPREAD_DETOUR=20
ECO_SECOND := CBF_ECO_SETUP_MARGIN=8 CBF_ECO_HOLD_MARGIN=10 $(ECO_PORTS) CBF_ECO_LEAVES=0 CBF_ECO_EARLY_LEAVES=0
ECO_TRIM := CBF_TRIM_SETUP=8 CBF_TRIM_HOLD=8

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
	@STAMP_SETTINGS="$(ECO_TRIM)" flow/stamp.sh $@ $(BUILD)/eco2.odb $(BUILD)/eco2_after.spef $(SDC) \
	  flow/eco_trim.sh flow/eco_trim.tcl flow/eco_swaps_apply.tcl flow/common.tcl flow/settings.tcl

$(BUILD)/eco3.odb: $(BUILD)/eco3.stamp
	$(ECO_TRIM) flow/eco_trim.sh $(BUILD) $(SDC) eco3 $(BUILD)/eco2.odb $(BUILD)/eco2_after.spef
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
# The three views are written side by side. The column's layout, the macro's sign-off, the views'
# check and the own checks then run side by side, and the column's sign-off and flat timing
# follow once the column and the macro's sign-off stand. Each job's cores are set so that
# together they stay within the build machine's 15. Every step runs, each writes its log to
# build/signoff/logs, and the target fails at the end if any of them failed.
SIGNOFF_LOGS := build/signoff/logs
SIGNOFF_STEPS := views-check column-final cbf checks cbf_column flat-timing

signoff: finish
	rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); status=0; \
	step() { local name=$$1 rc=0; shift; start=$$(date +%s); "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1 || rc=$$?; \
	  echo "$$rc $$(( $$(date +%s) - start ))" > $(SIGNOFF_LOGS)/$$name.rc; }; \
	$(MAKE) -j3 views VIEWS_THREADS=4 || status=1; \
	step views-check $(MAKE) views-check & \
	step column-final $(MAKE) column-final COLUMN_THREADS=4 & column=$$!; \
	step cbf signoff run signoff/cbf.toml -j 6 --out build/signoff/cbf & macro=$$!; \
	step checks $(MAKE) checks & \
	wait $$column $$macro; \
	step cbf_column signoff run signoff/cbf_column.toml -j 10 --out build/signoff/cbf_column; \
	step flat-timing $(MAKE) flat-timing; \
	wait; \
	for name in $(SIGNOFF_STEPS); do \
	  if [[ ! -f $(SIGNOFF_LOGS)/$$name.rc ]]; then echo "signoff: $$name did not end"; status=1; continue; fi; \
	  read rc seconds < $(SIGNOFF_LOGS)/$$name.rc; \
	  echo "signoff: $$name exit $$rc in $$(( seconds / 60 )) min, log $(SIGNOFF_LOGS)/$$name.log"; \
	  tail -3 $(SIGNOFF_LOGS)/$$name.log; \
	  [[ $$rc == 0 ]] || status=1; \
	done; \
	exit $$status

# Own checks of the final macro, each with the self-test that shows it failing on damage. The
# starting utilisation is judged on the placed database, the clock on the extracted SS view. The
# two simulations run beside the layout checks.
checks: $(BUILD)/final.gds $(BUILD)/views/cbf_SS.spef
	status=0; \
	simulations() { local failed=0; for mode in "" --selftest; do \
	  scripts/scan_shift $$mode $(BUILD)/final.v || failed=1; \
	  scripts/reset_four_state $$mode || failed=1; \
	done; return $$failed; }; \
	simulations > $(BUILD)/checks_simulation.log 2>&1 & simulation=$$!; \
	scripts/check_floorplan $(BUILD)/placed.odb || status=1; \
	for mode in "" --selftest; do \
	  scripts/check_floorplan $$mode --final $(BUILD)/final.odb || status=1; \
	  scripts/vt_mix $$mode $(BUILD)/final.odb || status=1; \
	  scripts/m7_shapes $$mode $(BUILD)/final.odb $(BUILD)/final.gds || status=1; \
	  scripts/clock_insertion $$mode $(BUILD)/final.odb $(BUILD)/views/cbf_SS.spef || status=1; \
	done; \
	wait $$simulation || status=1; \
	cat $(BUILD)/checks_simulation.log; \
	exit $$status

# Picture of the grid and of sign-off's static IR drop maps (runs/pd11_grid_ir.png)
ir-picture: $(BUILD)/final.gds
	klayout -zz -r flow/ir_picture.py -rd def_file=$(BUILD)/final.def -rd ir_dir=build/signoff/cbf/ir \
	  -rd supply=0.7 -rd out=$(BUILD)/grid_ir.png -rd width=600

# Own floorplan and scan checks
check: $(BUILD)/placed.odb
	scripts/check_floorplan $(BUILD)/placed.odb

# Continuous integration
# The function checks of both levels run beside the flow to placement, four cores each.
CI_LOGS := build/ci/logs

ci:
	python3 -m pytest -q model/tests
	rm -rf build/ci/cases $(CI_LOGS); mkdir -p $(CI_LOGS)
	python3 model/gen_cases.py --out build/ci/cases
	diff -r -q tests/cases build/ci/cases
	status=0; \
	signoff run signoff/cbf.toml --only lock,design,bench,mutants,coverage -j 4 \
	  --out build/signoff/cbf.function > $(CI_LOGS)/cbf.function.log 2>&1 & macro=$$!; \
	signoff run signoff/cbf_column.toml --only lock,design,bench,mutants,coverage -j 4 \
	  --out build/signoff/cbf_column.function > $(CI_LOGS)/cbf_column.function.log 2>&1 & column=$$!; \
	$(MAKE) place || status=1; \
	wait $$macro || status=1; \
	wait $$column || status=1; \
	cat $(CI_LOGS)/cbf.function.log $(CI_LOGS)/cbf_column.function.log; \
	exit $$status
	signoff run signoff/cbf.toml --early $(BUILD)/placed.odb --out build/signoff/cbf.early
	$(MAKE) column-early
	scripts/check_floorplan $(BUILD)/placed.odb
	scripts/check_floorplan --selftest $(BUILD)/placed.odb

-include flow/views.mk flow/column.mk

clean:
	rm -rf $(BUILD)
