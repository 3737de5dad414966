# Hand-off views of the routed cbf (included by the Makefile)
VIEWS := $(BUILD)/views
VIEWS_DB ?= $(BUILD)/final.odb
VIEWS_PARASITICS ?= extracted
VIEWS_GDS ?= $(BUILD)/final.gds
VIEWS_THREADS ?= 4
VIEWS_INPUTS = $(VIEWS_DB) $(SDC) flow/views.tcl flow/common.tcl flow/settings.tcl scripts/liberty_early

ifeq ($(VIEWS_PARASITICS),extracted)
MATCH_FLAGS :=
else
MATCH_FLAGS := --placement
endif

.PHONY: views views-check views-commit flat-timing

views: $(foreach corner,SS TT FF,$(VIEWS)/cbf_$(corner).lib $(VIEWS)/cbf_$(corner).spef) \
  $(VIEWS)/cbf.lef $(VIEWS)/cbf.v $(VIEWS)/cbf.sdc $(VIEWS)/cbf_pins.csv $(if $(VIEWS_GDS),$(VIEWS)/cbf.gds)

# Liberty and SPEF, one corner a run
# Each corner needs a session of its own: with several loaded, write_timing_model gives the fast
# view the slow clock-to-output. The SS run also writes the LEF and the netlist.
# The layout comes first (order-only on the GDS, which the database's stage also writes), so
# that a stamp is taken on the final database and not on one that the same make then rebuilds.
$(BUILD)/views_%.stamp: $(VIEWS_DB) FORCE | $(VIEWS_GDS)
	@STAMP_SETTINGS="$(VIEWS_PARASITICS)" flow/stamp.sh $@ $(VIEWS_INPUTS)

define views_run
CBF_BUILD=$(BUILD) CBF_DB=$(VIEWS_DB) CBF_VIEWS=$(VIEWS) CBF_PARASITICS=$(VIEWS_PARASITICS) \
  CBF_CORNER=$(1) CBF_SDC=$(SDC) openroad -exit -no_init -threads $(VIEWS_THREADS) \
  -log $(BUILD)/views_$(1).log flow/views.tcl > /dev/null || { tail -20 $(BUILD)/views_$(1).log; exit 1; }
grep '^views:' $(BUILD)/views_$(1).log
endef

$(VIEWS)/cbf_SS.lib $(VIEWS)/cbf_SS.spef $(VIEWS)/cbf.lef $(VIEWS)/cbf.v &: $(BUILD)/views_SS.stamp
	$(call views_run,SS)

$(VIEWS)/cbf_TT.lib $(VIEWS)/cbf_TT.spef &: $(BUILD)/views_TT.stamp
	$(call views_run,TT)

$(VIEWS)/cbf_FF.lib $(VIEWS)/cbf_FF.spef &: $(BUILD)/views_FF.stamp
	$(call views_run,FF)

# Pin map
$(VIEWS)/cbf_pins.csv: $(VIEWS_DB) flow/pin_map.tcl | $(VIEWS_GDS)
	mkdir -p $(VIEWS)
	CBF_DB=$(VIEWS_DB) CBF_PINS=$@ openroad -exit -no_init -threads 1 -log $(BUILD)/pin_map.log flow/pin_map.tcl \
	  > /dev/null || { tail -20 $(BUILD)/pin_map.log; exit 1; }
	grep '^pin_map:' $(BUILD)/pin_map.log

# Constraints and layout as delivered
$(VIEWS)/cbf.sdc: $(SDC)
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/cbf.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS)
	cp $< $@

# Hand-off set under version control
# views-commit copies the built set to views/, and signoff's rebuilt check compares the two.
VIEWS_COMMITTED := views
VIEWS_HANDOFF := cbf.lef cbf_SS.lib cbf_TT.lib cbf_FF.lib cbf_pins.csv

views-commit: $(addprefix $(VIEWS)/,$(VIEWS_HANDOFF))
	mkdir -p $(VIEWS_COMMITTED)
	cp $^ $(VIEWS_COMMITTED)/

# Each Liberty view against the layout's own port timing, and the check's self-test
views-check: views
	status=0; \
	scripts/liberty_match $(MATCH_FLAGS) $(VIEWS_DB) $(VIEWS) || status=1; \
	scripts/liberty_match --selftest $(MATCH_FLAGS) $(VIEWS_DB) $(VIEWS) || status=1; \
	exit $$status

# Flat timing of the column from the sign-off outputs of both levels, and its self-test
flat-timing:
	status=0; \
	scripts/flat_timing || status=1; \
	scripts/flat_timing --selftest || status=1; \
	exit $$status
