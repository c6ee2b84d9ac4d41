# Book engine implementation

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

THREADS ?= 8
# Detailed routing, most of the run time, has a pinned thread count of its own
ROUTE_THREADS ?= 14
# Last search-and-repair iteration of detailed routing, from 0; empty runs the router's schedule
ROUTE_END_ITER ?=
# Detailed route of the ECO: changed routes only the nets that the repairs changed and keeps every
# other net's wires (r38: 1,968 nets to no violation in 1 h 35 min, in three sessions); full routes
# every signal net again from its guides (r35: 2 h 26 min)
ECO_ROUTE ?= changed
LEVELS ?= 25
BUILD ?= build
DESIGN := book_engine
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3

export BUILD_DIR := $(BUILD)
export THREADS ROUTE_THREADS ROUTE_END_ITER ECO_ROUTE LEVELS FLOW_HOME

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/helpers.tcl

.PHONY: all synth floorplan pdn place ci-place ci model clean FORCE
.DELETE_ON_ERROR:

all: place

# Run-time copies of the kit's compressed Liberty
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_GZ := $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT RVT SLVT, \
  $(wildcard $(PLATFORM_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
LIB_COPIES := $(patsubst %.lib.gz,$(BUILD)/platform/%.lib,$(notdir $(LIB_GZ)))

# Fast-corner copies for the repair after the clock tree. The kit's SIMPLE_RVT_FF view of
# 211120 is a link to the one of 250407, so only the first name is copied.
LIB_GZ_FAST := $(filter-out %_250407.lib.gz,$(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT RVT SLVT, \
  $(wildcard $(PLATFORM_LIB)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib.gz))))
LIB_COPIES += $(patsubst %.lib.gz,$(BUILD)/platform/%.lib,$(notdir $(LIB_GZ_FAST)))

# Typical-corner copies for the clock report, whose slew limit is the sign-off one at TT
LIB_GZ_TYPICAL := $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT RVT SLVT, \
  $(wildcard $(PLATFORM_LIB)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib.gz)))
LIB_COPIES += $(patsubst %.lib.gz,$(BUILD)/platform/%.lib,$(notdir $(LIB_GZ_TYPICAL)))

$(BUILD)/platform/%.lib: $(PLATFORM_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# Run one OpenROAD stage, its log and run time in the stage folder
define openroad_stage
	@mkdir -p $(BUILD)/$(1)
	@echo "== $(1)"
	/usr/bin/time -f "$(1) %e s elapsed, %M KB peak" -o $(BUILD)/$(1)/runtime.txt \
	  $(OPENROAD) -no_init -no_splash -exit flow/$(1).tcl 2>&1 | tee $(BUILD)/$(1)/$(1).log
	@cat $(BUILD)/$(1)/runtime.txt
endef

# Synthesis
synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth/inputs.sha256: FORCE
	@flow/stamp.sh $@ design.json $(RTL_FILES) flow/synth.tcl flow/synth_report.py flow/settings.tcl -- LEVELS=$(LEVELS)

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256 | $(LIB_COPIES)
	@mkdir -p $(@D)
	@echo "== synth"
	RTL_FILES="$(RTL_FILES)" /usr/bin/time -f "synth %e s elapsed, %M KB peak" -o $(@D)/runtime.txt \
	  $(YOSYS) -c flow/synth.tcl 2>&1 | tee $(@D)/synth.log | { grep -E "^synth:|ERROR" || true; }
	$(PYTHON) flow/synth_report.py $(@D) $(LEVELS)
	@cat $(@D)/runtime.txt

# Floorplan, scan flops and power grid
floorplan: $(BUILD)/floorplan/$(DESIGN).odb

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(DESIGN).v FORCE
	@flow/stamp.sh $@ $< $(BUILD)/synth/module_area.txt flow/floorplan.tcl $(FLOW_COMMON) -- THREADS=$(THREADS)

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha256
	$(call openroad_stage,floorplan)

$(BUILD)/scan_swap/inputs.sha256: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	@flow/stamp.sh $@ $< flow/scan_swap.tcl $(FLOW_COMMON)

$(BUILD)/scan_swap/$(DESIGN).odb: $(BUILD)/scan_swap/inputs.sha256
	$(call openroad_stage,scan_swap)

pdn: $(BUILD)/pdn/$(DESIGN).odb

$(BUILD)/pdn/inputs.sha256: $(BUILD)/scan_swap/$(DESIGN).odb FORCE
	@flow/stamp.sh $@ $< flow/pdn.tcl $(FLOW_COMMON)

$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/pdn/inputs.sha256
	$(call openroad_stage,pdn)

# Placement: global placement, scan stitching by location, repair and detailed placement
$(BUILD)/global_place/inputs.sha256: $(BUILD)/pdn/$(DESIGN).odb FORCE
	@flow/stamp.sh $@ $< flow/global_place.tcl $(SDC_FILES) $(FLOW_COMMON) -- THREADS=$(THREADS)

$(BUILD)/global_place/$(DESIGN).odb: $(BUILD)/global_place/inputs.sha256
	$(call openroad_stage,global_place)

$(BUILD)/scan_stitch/inputs.sha256: $(BUILD)/global_place/$(DESIGN).odb FORCE
	@flow/stamp.sh $@ $< $(BUILD)/synth/reset_flops.txt flow/scan_stitch.tcl $(SDC_FILES) $(FLOW_COMMON)

$(BUILD)/scan_stitch/$(DESIGN).odb: $(BUILD)/scan_stitch/inputs.sha256
	$(call openroad_stage,scan_stitch)

$(BUILD)/place/inputs.sha256: $(BUILD)/scan_stitch/$(DESIGN).odb FORCE
	@flow/stamp.sh $@ $< flow/place.tcl flow/report_timing.tcl $(SDC_FILES) $(FLOW_COMMON) -- THREADS=$(THREADS)

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha256
	$(call openroad_stage,place)
	STAGE=place MODE=func SDC_FILE=constraints/func.sdc \
	  $(OPENROAD) -no_init -no_splash -exit flow/report_timing.tcl 2>&1 | tee $(BUILD)/place/report_timing.log

place: $(BUILD)/place/$(DESIGN).odb

.PHONY: cts global_route detail_route final views signoff

# Clock tree, then repair at SS and FF in a session of its own, and the tree's report at each
# corner, which fails where a figure is over the clock budget
$(BUILD)/cts/inputs.sha256: $(BUILD)/place/$(DESIGN).odb FORCE
	@flow/stamp.sh $@ $< flow/cts.tcl flow/clock_budget.tcl $(SDC_FILES) $(FLOW_COMMON) -- THREADS=$(THREADS)

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha256 | $(LIB_COPIES)
	$(call openroad_stage,cts)

$(BUILD)/cts_repair/inputs.sha256: $(BUILD)/cts/$(DESIGN).odb FORCE
	@flow/stamp.sh $@ $< flow/cts_repair.tcl flow/clock_budget.tcl $(SDC_FILES) $(FLOW_COMMON) -- THREADS=$(THREADS)

$(BUILD)/cts_repair/$(DESIGN).odb: $(BUILD)/cts_repair/inputs.sha256 | $(LIB_COPIES)
	$(call openroad_stage,cts_repair)

$(BUILD)/hold_repair/inputs.sha256: $(BUILD)/cts_repair/$(DESIGN).odb FORCE
	@flow/stamp.sh $@ $< flow/hold_repair.tcl flow/clock_budget.tcl $(SDC_FILES) $(FLOW_COMMON) -- THREADS=$(THREADS)

$(BUILD)/hold_repair/$(DESIGN).odb: $(BUILD)/hold_repair/inputs.sha256 | $(LIB_COPIES)
	$(call openroad_stage,hold_repair)

CLOCK_CORNERS := slow typical fast

$(BUILD)/hold_repair/clock_%.rpt: $(BUILD)/hold_repair/$(DESIGN).odb scripts/clock_report.tcl flow/clock_budget.tcl $(FLOW_COMMON) | $(LIB_COPIES)
	STAGE=hold_repair CORNER=$* $(OPENROAD) -no_init -no_splash -exit scripts/clock_report.tcl 2>&1 | tee $(BUILD)/hold_repair/clock_$*.log

cts: $(foreach corner,$(CLOCK_CORNERS),$(BUILD)/hold_repair/clock_$(corner).rpt)

# Global route, failing on overflow, and repair with its parasitics
$(BUILD)/global_route/inputs.sha256: $(BUILD)/hold_repair/$(DESIGN).odb FORCE
	@flow/stamp.sh $@ $< flow/global_route.tcl flow/vt_swap_check.tcl $(SDC_FILES) $(FLOW_COMMON) -- THREADS=$(THREADS)

$(BUILD)/global_route/$(DESIGN).odb: $(BUILD)/global_route/inputs.sha256 | $(LIB_COPIES)
	$(call openroad_stage,global_route)

global_route: $(BUILD)/global_route/$(DESIGN).odb

# Detailed route
$(BUILD)/detail_route/inputs.sha256: $(BUILD)/global_route/$(DESIGN).odb FORCE
	@flow/stamp.sh $@ $< flow/detail_route.tcl $(FLOW_COMMON) -- ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_END_ITER=$(ROUTE_END_ITER)

$(BUILD)/detail_route/$(DESIGN).odb: $(BUILD)/detail_route/inputs.sha256
	$(call openroad_stage,detail_route)

detail_route: $(BUILD)/detail_route/$(DESIGN).odb

# ECO after detailed route, each pass in an OpenROAD session of its own, because each corner is
# timed alone: hold at FF before any change, threshold-voltage swaps at SS, repair at SS and then
# at FF with a global route, the detailed route of the changed nets, swaps at SS again on the
# ECO's route, the figures at each corner after it, and the summary. No pass that writes a
# database extracts it; the extraction of the SS pass's database at FF has a session of its own.
# The ECO runs in ECO_ROUNDS rounds: the first repairs the detailed route in eco/, and each later
# round repairs the round before it, in eco2/ and so on, timing the nets that the round before
# changed by their extraction in place of their estimate. The final stage takes the round that
# misses the fewest sign-off figures (flow/final.tcl).
.PHONY: eco
ECO_ROUNDS ?= 2
ECO_DIRS := eco $(foreach round,$(wordlist 2,$(ECO_ROUNDS),1 2 3 4),eco$(round))
export ECO_DIRS

# One pass of round $(1): pass, corner, state
define eco_pass
	@mkdir -p $(BUILD)/$(1)
	@echo "== $(1): $(strip $(2) $(3) $(4))"
	ECO_DIR=$(1) ECO_SOURCE=$(ECO_SOURCE_$(1)) ECO_SOURCE_REPORT=$(ECO_REPORT_$(1)) \
	  ECO_PASS=$(2) ECO_CORNER=$(3) ECO_STATE=$(4) \
	  /usr/bin/time -f "$(1) $(strip $(2) $(3) $(4)) %e s elapsed, %M KB peak" -a -o $(BUILD)/$(1)/runtime.txt \
	  $(OPENROAD) -no_init -no_splash -exit flow/eco.tcl 2>&1 | tee $(BUILD)/$(1)/$(subst $() ,_,$(strip $(2) $(3) $(4))).log
endef

# The route pass runs one detailed route a session. Where it exits with 2, DRT-1231 named nets
# that still had wires, and the next session destroys their wires before it routes.
ECO_ROUTE_ATTEMPTS ?= 4

# Round in folder $(1), repairing database $(2) whose router violations are in $(3), after the
# summary $(4) of the round before
define eco_round
ECO_SOURCE_$(1) := $(2)
ECO_REPORT_$(1) := $(3)

$(BUILD)/$(1)/inputs.sha256: $(2) $(4) FORCE
	@flow/stamp.sh $$@ $(2) $(3) flow/eco.tcl flow/figures.tcl $(SDC_FILES) $(FLOW_COMMON) \
	  -- THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) ECO_ROUTE=$(ECO_ROUTE)

$(BUILD)/$(1)/figures_before_fast.txt: $(BUILD)/$(1)/inputs.sha256 | $(LIB_COPIES)
	@rm -f $(BUILD)/$(1)/runtime.txt
	$$(call eco_pass,$(1),report,fast,before)

$(BUILD)/$(1)/swaps_before.txt: $(BUILD)/$(1)/figures_before_fast.txt
	$$(call eco_pass,$(1),preswap)

$(BUILD)/$(1)/swapped.odb: $(BUILD)/$(1)/swaps_before.txt
	$$(call eco_pass,$(1),apply,,before)

$(BUILD)/$(1)/repair_slow.odb: $(BUILD)/$(1)/swapped.odb
	$$(call eco_pass,$(1),slow)

$(BUILD)/$(1)/repaired_fast.spef: $(BUILD)/$(1)/repair_slow.odb
	$$(call eco_pass,$(1),extract,fast,repaired)

$(BUILD)/$(1)/repair_fast.odb: $(BUILD)/$(1)/repaired_fast.spef
	$$(call eco_pass,$(1),fast)

$(BUILD)/$(1)/routed.odb: $(BUILD)/$(1)/repair_fast.odb
	@rm -f $(BUILD)/$(1)/nets_retry.txt $(BUILD)/$(1)/route_*.log $(BUILD)/$(1)/detailed_route_*.log $$@
	@for attempt in $$$$(seq 1 $(ECO_ROUTE_ATTEMPTS)); do \
	  echo "== $(1): route, attempt $$$$attempt"; \
	  status=0; \
	  ECO_DIR=$(1) ECO_SOURCE=$(2) ECO_SOURCE_REPORT=$(3) ECO_PASS=route ECO_ATTEMPT=$$$$attempt \
	    /usr/bin/time -f "$(1) route $$$$attempt %e s elapsed, %M KB peak" -a -o $(BUILD)/$(1)/runtime.txt \
	    $(OPENROAD) -no_init -no_splash -exit flow/eco.tcl 2>&1 | tee $(BUILD)/$(1)/route_$$$$attempt.log || status=$$$$?; \
	  if [ $$$$status -eq 0 ] && [ -f $$@ ]; then exit 0; fi; \
	  if [ $$$$status -ne 2 ]; then echo "$(1): route attempt $$$$attempt failed with status $$$$status"; exit 1; fi; \
	done; \
	echo "$(1): DRT-1231 in each of $(ECO_ROUTE_ATTEMPTS) route attempts"; exit 1

$(BUILD)/$(1)/swaps_routed.txt: $(BUILD)/$(1)/routed.odb
	$$(call eco_pass,$(1),swap)

$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/swaps_routed.txt
	$$(call eco_pass,$(1),apply,,routed)

$(BUILD)/$(1)/figures_after_slow.txt: $(BUILD)/$(1)/$(DESIGN).odb
	$$(call eco_pass,$(1),report,slow,after)

$(BUILD)/$(1)/figures_after_fast.txt: $(BUILD)/$(1)/figures_after_slow.txt
	$$(call eco_pass,$(1),report,fast,after)

$(BUILD)/$(1)/eco.rpt: $(BUILD)/$(1)/figures_after_fast.txt
	$$(call eco_pass,$(1),summary)
	@cat $(BUILD)/$(1)/runtime.txt
endef

$(eval $(call eco_round,eco,$(BUILD)/detail_route/$(DESIGN).odb,$(BUILD)/detail_route/detail_route.rpt))
# Round n repairs round n-1's final database
ECO_PREVIOUS := first $(ECO_DIRS)
$(foreach round,$(wordlist 2,$(words $(ECO_DIRS)),1 2 3 4),$(eval $(call eco_round,$(word $(round),$(ECO_DIRS)),$\
  $(BUILD)/$(word $(round),$(ECO_PREVIOUS))/$(DESIGN).odb,$(BUILD)/$(word $(round),$(ECO_PREVIOUS))/counts_route.txt,$\
  $(BUILD)/$(word $(round),$(ECO_PREVIOUS))/eco.rpt)))

eco: $(foreach dir,$(ECO_DIRS),$(BUILD)/$(dir)/eco.rpt)

# Fill, final database, DEF, netlist and GDS from the ECO round that misses the fewest sign-off
# figures (flow/final.tcl), and the clock report on the extracted layout
ECO_FINAL_INPUTS := $(foreach dir,$(ECO_DIRS),$(BUILD)/$(dir)/$(DESIGN).odb $(BUILD)/$(dir)/figures_after_slow.txt \
  $(BUILD)/$(dir)/figures_after_fast.txt)
$(BUILD)/final/inputs.sha256: $(ECO_FINAL_INPUTS) $(foreach dir,$(ECO_DIRS),$(BUILD)/$(dir)/eco.rpt) FORCE
	@flow/stamp.sh $@ $(ECO_FINAL_INPUTS) flow/final.tcl flow/figures.tcl scripts/write_gds.py $(FLOW_COMMON) -- ECO_DIRS=$(ECO_DIRS)

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha256
	$(call openroad_stage,final)

$(BUILD)/final/clock_%.rpt: $(BUILD)/final/$(DESIGN).odb scripts/clock_report.tcl flow/clock_budget.tcl signoff/pending $(FLOW_COMMON) | $(LIB_COPIES)
	STAGE=final CORNER=$* $(OPENROAD) -no_init -no_splash -exit scripts/clock_report.tcl 2>&1 | tee $(BUILD)/final/clock_$*.log

final: $(BUILD)/final/$(DESIGN).odb

# CI stops after global placement and stitching, whose checks cover the constraints, macros and supplies
ci-place: $(BUILD)/scan_stitch/$(DESIGN).odb

# Continuous integration: sign-off of the function, the flow through global placement,
# the early sign-off of its constraints and taps, and the floorplan and scan rules
SIGNOFF ?= signoff
# Extra arguments of the whole sign-off run, such as --record to renew runs/signoff.csv
SIGNOFF_ARGS ?=
CI_CHECKS ?= lock,design,bench,mutants,coverage

ci:
	@echo "== ci: signoff $(CI_CHECKS)"
	$(SIGNOFF) run signoff/$(DESIGN).toml --only $(CI_CHECKS) --out $(BUILD)/ci/function
	@echo "== ci: flow through global placement"
	$(MAKE) ci-place
	@echo "== ci: early sign-off"
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/scan_stitch/$(DESIGN).odb --out $(BUILD)/ci/early
	@echo "== ci: floorplan and scan rules"
	$(PYTHON) scripts/check_floorplan.py --odb $(BUILD)/scan_stitch/$(DESIGN).odb \
	  --netlist $(BUILD)/synth/$(DESIGN).v --work $(BUILD)/ci/check_floorplan
	@echo "== ci: scan enable, timed in scan_capture and split by domain, and the check's own test"
	$(MAKE) scan_enable_check SCAN_ENABLE_STAGE=scan_stitch
	@echo "== ci: test of the UPF read-back on the stitched database"
	$(MAKE) upf-test UPF_TEST_DB=$(BUILD)/scan_stitch/$(DESIGN).odb
	@echo "7 passed, 0 failed"

# Scan enable: timed from scan_en to every SE pin in scan_capture, and no net of its tree with loads in
# both domains; the test shows the check refusing a held scan_en and a lane-1 pin on the always-on net
SCAN_ENABLE_STAGE ?= final
.PHONY: scan_enable_check
scan_enable_check: | $(LIB_COPIES)
	@mkdir -p $(BUILD)/scan_enable_check
	DB=$(BUILD)/$(SCAN_ENABLE_STAGE)/$(DESIGN).odb $(OPENROAD) -no_init -no_splash -exit scripts/scan_enable_check.tcl \
	  2>&1 | tee $(BUILD)/scan_enable_check/$(SCAN_ENABLE_STAGE).log
	DB=$(BUILD)/$(SCAN_ENABLE_STAGE)/$(DESIGN).odb $(OPENROAD) -no_init -no_splash -exit scripts/scan_enable_check_test.tcl \
	  2>&1 | tee $(BUILD)/scan_enable_check/$(SCAN_ENABLE_STAGE)_test.log

# Protocol models
ifneq ($(wildcard model/murphi.mk),)
include model/murphi.mk
else
model:
	@echo "model: model/murphi.mk is missing"; exit 1
endif

# Hand-off views, one OpenROAD session a corner
VIEW_CORNERS := SS TT FF
VIEW_DONE := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/.$(corner).done)

$(BUILD)/views/.%.done: $(BUILD)/final/$(DESIGN).odb flow/views.tcl flow/power_intent.tcl upf/$(DESIGN).upf $(SDC_FILES) $(FLOW_COMMON) | $(LIB_COPIES)
	@mkdir -p $(@D)
	VIEW_CORNER=$* $(OPENROAD) -no_init -no_splash -exit flow/views.tcl 2>&1 | tee $(BUILD)/views/views_$*.log
	@touch $@

# Toggle rates of the bench's workload on the RTL, for the typical power of the IR view
ACTIVITY := $(BUILD)/activity/workload_activity.txt
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

$(ACTIVITY): design.json $(RTL_FILES) $(BENCH_FILES) sim/fakeram_256x128.v $(wildcard tests/cases/workload_*.hex) scripts/workload_activity.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/workload_activity.py --work $(@D) --out $@ 2>&1 | tee $(@D)/workload_activity.log

$(BUILD)/views/.TT.done: $(ACTIVITY)

# IR drop of each rail, fed at the bumps that scripts/power_sources.py places on the final database
$(BUILD)/views/ir/power_sources.toml: $(BUILD)/final/$(DESIGN).odb scripts/power_sources.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/power_sources.py $< $@

$(BUILD)/views/ir/ir_report.txt: $(BUILD)/views/.TT.done $(BUILD)/views/ir/power_sources.toml signoff/power_sources.toml flow/ir_report.tcl $(FLOW_COMMON)
	$(OPENROAD) -no_init -no_splash -exit flow/ir_report.tcl 2>&1 | tee $(BUILD)/views/ir/ir_report.log

# Read each view back in a session of its own; the netlist is compared with the database's counts
READBACK := $(BUILD)/views/readback

$(READBACK)/database.txt: $(BUILD)/final/$(DESIGN).odb flow/views_readback.tcl flow/settings.tcl
	@mkdir -p $(@D)
	READBACK=database $(OPENROAD) -no_init -no_splash -exit flow/views_readback.tcl 2>&1 | tee $(READBACK)/database.log

# The power intent is compared with the final database's PD_LANE1 group and clamps, by the netlist's names
$(READBACK)/upf.txt: $(BUILD)/final/$(DESIGN).odb $(BUILD)/views/.SS.done flow/views_readback.tcl flow/power_intent.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	READBACK=upf $(OPENROAD) -no_init -no_splash -exit flow/views_readback.tcl 2>&1 | tee $(READBACK)/upf.log

# Test of that read-back: the generated UPF passes and each damaged copy fails. Any database with the
# PD_LANE1 group and the stitched clamps will do, from build/scan_stitch on.
UPF_TEST_DB ?= $(BUILD)/final/$(DESIGN).odb
.PHONY: upf-test
upf-test:
	DB=$(UPF_TEST_DB) $(OPENROAD) -no_init -no_splash -exit scripts/power_intent_test.tcl 2>&1 | tee $(BUILD)/upf_test.log

$(READBACK)/abstract.txt: $(VIEW_DONE) flow/views_readback.tcl flow/settings.tcl
	@mkdir -p $(@D)
	READBACK=abstract $(OPENROAD) -no_init -no_splash -exit flow/views_readback.tcl 2>&1 | tee $(READBACK)/abstract.log

$(READBACK)/netlist.txt: $(READBACK)/database.txt $(BUILD)/views/.SS.done flow/views_readback.tcl flow/settings.tcl | $(LIB_COPIES)
	@mkdir -p $(@D)
	READBACK=netlist $(OPENROAD) -no_init -no_splash -exit flow/views_readback.tcl 2>&1 | tee $(READBACK)/netlist.log

# The power intent is read back last, so that a failure there leaves the other views checked
views: $(VIEW_DONE) $(BUILD)/views/ir/ir_report.txt $(READBACK)/abstract.txt $(READBACK)/netlist.txt $(READBACK)/upf.txt

# Full sign-off: the layout to GDS, the views, the bump sources, signoff itself and the project's
# own scripts. Every step runs, so that a failed view does not hold back the sign-off run, and the
# target fails at the end if any of them failed.
signoff: final
	@failed=""; \
	run() { name=$$1; shift; echo "== signoff: $$name"; "$$@" || failed="$$failed $$name"; }; \
	run views $(MAKE) --no-print-directory -k views; \
	run clock_report $(MAKE) --no-print-directory -k $(foreach corner,$(CLOCK_CORNERS),$(BUILD)/final/clock_$(corner).rpt); \
	run power_sources sh -c '$(PYTHON) scripts/power_sources.py $(BUILD)/final/$(DESIGN).odb $(BUILD)/signoff_scripts/power_sources.toml && diff -I "^# Generated" signoff/power_sources.toml $(BUILD)/signoff_scripts/power_sources.toml'; \
	run signoff $(SIGNOFF) run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(DESIGN); \
	run cell_report $(PYTHON) scripts/cell_report.py --odb $(BUILD)/final/$(DESIGN).odb --work $(BUILD)/signoff_scripts/cell_report; \
	run reset_check $(PYTHON) scripts/reset_check.py $(BUILD)/final/$(DESIGN).v --work $(BUILD)/signoff_scripts/reset_check; \
	run isolation_simulation $(PYTHON) scripts/isolation_sim.py $(BUILD)/final/$(DESIGN).v --def $(BUILD)/final/$(DESIGN).def --work $(BUILD)/signoff_scripts/isolation_sim; \
	run power_sequence_simulation $(PYTHON) scripts/power_sequence_sim.py $(BUILD)/final/$(DESIGN).v --def $(BUILD)/final/$(DESIGN).def --work $(BUILD)/signoff_scripts/power_sequence_sim; \
	run scan_shift_simulation $(PYTHON) scripts/scan_shift_sim.py $(BUILD)/final/$(DESIGN).v --work $(BUILD)/signoff_scripts/scan_shift_sim; \
	run scan_enable_check $(MAKE) --no-print-directory scan_enable_check SCAN_ENABLE_STAGE=final; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

clean:
	rm -rf $(addprefix $(BUILD)/,platform synth floorplan scan_swap pdn global_place scan_stitch place \
	  cts cts_repair hold_repair global_route detail_route eco final views signoff signoff_scripts ci)
