# rbd build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= python3
FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= build/synth/rbd.v
FLOW_SDC ?= constraints/func.sdc
export FLOW_BUILD FLOW_NETLIST FLOW_SDC

.PHONY: synth floorplan place check-floorplan picture cts global-route route finish views signoff frozen-signoff eco fix FORCE

# synthesis
synth:
	@test -f flow/synth.tcl || { echo "make synth: flow/synth.tcl is missing"; exit 1; }
	$(YOSYS) -c flow/synth.tcl

# stage inputs
common_inputs := flow/rbd/setup.tcl flow/lib/common.tcl
floorplan_inputs := $(common_inputs) flow/lib/floorplan.tcl flow/rbd/floorplan.tcl flow/rbd/pdn.tcl $(FLOW_NETLIST)
global_place_inputs := $(common_inputs) flow/lib/global_place.tcl flow/lib/congestion.tcl flow/rbd/slices.tcl $(FLOW_SDC)
place_inputs := $(common_inputs) flow/lib/place.tcl flow/scan_stitch.tcl build/synth/rbd.sync_flops flow/lib/report.tcl $(FLOW_SDC)
cts_inputs := $(common_inputs) flow/lib/closure.tcl flow/lib/cts.tcl flow/rbd/clock.tcl flow/rbd/clock_procs.tcl $(FLOW_SDC)
global_route_inputs := $(common_inputs) flow/lib/closure.tcl flow/lib/congestion.tcl flow/lib/route.tcl $(FLOW_SDC)
route_inputs := $(common_inputs) flow/lib/closure.tcl flow/lib/route.tcl
eco_routed_inputs := $(common_inputs) flow/lib/closure.tcl flow/rbd/clock_procs.tcl flow/rbd/eco_routed.tcl $(FLOW_SDC)
vt_routed_inputs := $(common_inputs) flow/lib/closure.tcl flow/rbd/vt_routed.tcl $(FLOW_SDC)
fix_inputs := $(common_inputs) flow/lib/closure.tcl flow/rbd/clock_procs.tcl flow/rbd/eco_routed.tcl flow/rbd/vt_routed.tcl \
  flow/rbd/eco_fix.tcl $(FLOW_SDC)
finish_inputs := $(common_inputs) flow/lib/closure.tcl flow/lib/finish.tcl $(FLOW_SDC)
views_inputs := $(common_inputs) flow/lib/closure.tcl flow/lib/views.tcl $(FLOW_SDC)
# the flavor stage of the last routed round, which the fix round starts from
# One routed round by default: with five, a clean make signoff took over eight hours (run V reached its third
# round after five and a half); LAST_ROUTED=5_7_vt to 5_13_vt runs two to five rounds.
LAST_ROUTED ?= 5_5_vt
# the flavor stage of the fix round that follows the last routed round, which finish starts from
FINISH_FROM := 5_15_vt

# Each stage restarts only when the content of its inputs, or of an earlier stage's inputs, has changed.
# A stamp holds their hashes and is rewritten only when they differ, so dates alone never rerun a stage.
define stamp
	@mkdir -p $(@D)
	@for input in $(1); do test -f $$input || { echo "make: $@: input $$input is missing"; exit 1; }; done
	@{ sha256sum $(1); test -z "$(2)" || cat $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: $(@F) inputs changed"; fi
endef

define stage
	$(OPENROAD) -no_init -exit flow/lib/$(1).tcl 2>&1 | tee $(FLOW_BUILD)/$(2).log
endef

$(FLOW_BUILD)/1_floorplan.sha: FORCE
	$(call stamp,$(floorplan_inputs))

$(FLOW_BUILD)/2_global_place.sha: $(FLOW_BUILD)/1_floorplan.sha FORCE
	$(call stamp,$(global_place_inputs),$(FLOW_BUILD)/1_floorplan.sha)

$(FLOW_BUILD)/3_place.sha: $(FLOW_BUILD)/2_global_place.sha FORCE
	$(call stamp,$(place_inputs),$(FLOW_BUILD)/2_global_place.sha)

$(FLOW_BUILD)/4_cts.sha: $(FLOW_BUILD)/3_place.sha FORCE
	$(call stamp,$(cts_inputs),$(FLOW_BUILD)/3_place.sha)

$(FLOW_BUILD)/5_1_global_route.sha: $(FLOW_BUILD)/4_cts.sha FORCE
	$(call stamp,$(global_route_inputs),$(FLOW_BUILD)/4_cts.sha)

$(FLOW_BUILD)/5_2_route.sha: $(FLOW_BUILD)/5_1_global_route.sha FORCE
	$(call stamp,$(route_inputs),$(FLOW_BUILD)/5_1_global_route.sha)

$(FLOW_BUILD)/final.sha: $(FLOW_BUILD)/$(FINISH_FROM).sha FORCE
	$(call stamp,$(finish_inputs),$(FLOW_BUILD)/$(FINISH_FROM).sha)

$(FLOW_BUILD)/views.sha: $(FLOW_BUILD)/final.sha FORCE
	$(call stamp,$(views_inputs),$(FLOW_BUILD)/final.sha)

$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/1_floorplan.sha
	$(call stage,floorplan,1_floorplan)

$(FLOW_BUILD)/2_global_place.odb: $(FLOW_BUILD)/2_global_place.sha | $(FLOW_BUILD)/1_floorplan.odb
	$(call stage,global_place,2_global_place)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_place.sha | $(FLOW_BUILD)/2_global_place.odb
	$(call stage,place,3_place)

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_cts.sha | $(FLOW_BUILD)/3_place.odb
	$(call stage,cts,4_cts)

$(FLOW_BUILD)/5_1_global_route.odb: $(FLOW_BUILD)/5_1_global_route.sha | $(FLOW_BUILD)/4_cts.odb
	FLOW_ROUTE_STEP=global $(call stage,route,5_1_global_route)

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_2_route.sha | $(FLOW_BUILD)/5_1_global_route.odb
	FLOW_ROUTE_STEP=detail $(call stage,route,5_2_route)

# The routed rounds, each on the wires of the stage before it: an ECO round on the extraction
# (eco_routed.tcl), then a flavor round that swaps threshold-voltage flavors and changes no wire (vt_routed.tcl).
# $(1) is the round's ECO stage, $(2) its flavor stage and $(3) the stage that it starts from.
define routed_round
$(FLOW_BUILD)/$(1).sha: $(FLOW_BUILD)/$(3).sha FORCE
	$$(call stamp,$$(eco_routed_inputs),$(FLOW_BUILD)/$(3).sha)

$(FLOW_BUILD)/$(2).sha: $(FLOW_BUILD)/$(1).sha FORCE
	$$(call stamp,$$(vt_routed_inputs),$(FLOW_BUILD)/$(1).sha)

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).sha | $(FLOW_BUILD)/$(3).odb
	FLOW_ECO_FROM=$(3) FLOW_ECO_TO=$(1) $$(OPENROAD) -no_init -exit flow/rbd/eco_routed.tcl 2>&1 | tee $(FLOW_BUILD)/$(1).log

$(FLOW_BUILD)/$(2).odb: $(FLOW_BUILD)/$(2).sha | $(FLOW_BUILD)/$(1).odb
	FLOW_VT_FROM=$(1) FLOW_VT_TO=$(2) FLOW_VT_STEP=choose $$(OPENROAD) -no_init -exit flow/rbd/vt_routed.tcl 2>&1 | tee $(FLOW_BUILD)/$(2).log
	FLOW_VT_FROM=$(1) FLOW_VT_TO=$(2) FLOW_VT_STEP=apply $$(OPENROAD) -no_init -exit flow/rbd/vt_routed.tcl 2>&1 | tee -a $(FLOW_BUILD)/$(2).log
endef

# up to five routed rounds on the detailed route's wires; LAST_ROUTED, above, names the last one
# The estimate-based ECO round that came first (eco.tcl, 5_3_eco) is gone: on run V it took 63 minutes and moved
# routed setup from -81.8 ps to -76.3 ps and hold from -61.6 ps to -91.0 ps.
$(eval $(call routed_round,5_4_eco,5_5_vt,5_2_route))
$(eval $(call routed_round,5_6_eco,5_7_vt,5_5_vt))
$(eval $(call routed_round,5_8_eco,5_9_vt,5_7_vt))
$(eval $(call routed_round,5_10_eco,5_11_vt,5_9_vt))
$(eval $(call routed_round,5_12_eco,5_13_vt,5_11_vt))

# the fix round on the last routed round's wires: the few edits that its misses need, routing only the changed
# nets (eco_fix.tcl), then a flavor round on its wires, from which finish starts
$(FLOW_BUILD)/5_14_fix.sha: $(FLOW_BUILD)/$(LAST_ROUTED).sha FORCE
	$(call stamp,$(fix_inputs),$(FLOW_BUILD)/$(LAST_ROUTED).sha)

$(FLOW_BUILD)/5_15_vt.sha: $(FLOW_BUILD)/5_14_fix.sha FORCE
	$(call stamp,$(vt_routed_inputs),$(FLOW_BUILD)/5_14_fix.sha)

$(FLOW_BUILD)/5_14_fix.odb: $(FLOW_BUILD)/5_14_fix.sha | $(FLOW_BUILD)/$(LAST_ROUTED).odb
	FLOW_FIX_FROM=$(LAST_ROUTED) FLOW_FIX_TO=5_14_fix FLOW_FIX_STEP=choose $(OPENROAD) -no_init -exit flow/rbd/eco_fix.tcl 2>&1 | tee $(FLOW_BUILD)/5_14_fix.log
	FLOW_FIX_FROM=$(LAST_ROUTED) FLOW_FIX_TO=5_14_fix FLOW_FIX_STEP=apply $(OPENROAD) -no_init -exit flow/rbd/eco_fix.tcl 2>&1 | tee -a $(FLOW_BUILD)/5_14_fix.log

$(FLOW_BUILD)/5_15_vt.odb: $(FLOW_BUILD)/5_15_vt.sha | $(FLOW_BUILD)/5_14_fix.odb
	FLOW_VT_FROM=5_14_fix FLOW_VT_TO=5_15_vt FLOW_VT_STEP=choose $(OPENROAD) -no_init -exit flow/rbd/vt_routed.tcl 2>&1 | tee $(FLOW_BUILD)/5_15_vt.log
	FLOW_VT_FROM=5_14_fix FLOW_VT_TO=5_15_vt FLOW_VT_STEP=apply $(OPENROAD) -no_init -exit flow/rbd/vt_routed.tcl 2>&1 | tee -a $(FLOW_BUILD)/5_15_vt.log

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.sha | $(FLOW_BUILD)/$(FINISH_FROM).odb
	FLOW_FINISH_FROM=$(FINISH_FROM) $(call stage,finish,final)

# Each corner's timing view comes from a session of its own.
$(FLOW_BUILD)/views/rbd.lef: $(FLOW_BUILD)/views.sha | $(FLOW_BUILD)/final.odb
	@mkdir -p $(FLOW_BUILD)/views
	for corner in SS TT FF; do \
	  FLOW_VIEW_CORNER=$$corner $(OPENROAD) -no_init -exit flow/lib/views.tcl 2>&1 | tee $(FLOW_BUILD)/views/$$corner.log || exit 1; \
	done

# placement
floorplan: $(FLOW_BUILD)/1_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb

# floorplan and scan targets on the placed database
check-floorplan: $(FLOW_BUILD)/3_place.odb
	CHECK_DB=$(FLOW_BUILD)/3_place.odb CHECK_FLOORPLAN_DB=$(FLOW_BUILD)/1_floorplan.odb \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# layout picture
picture: $(FLOW_BUILD)/3_place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/lib/picture.tcl

# clock tree, routing and hand-off
cts: $(FLOW_BUILD)/4_cts.odb
global-route: $(FLOW_BUILD)/5_1_global_route.odb
route: $(FLOW_BUILD)/5_2_route.odb
finish: $(FLOW_BUILD)/final.odb
views: $(FLOW_BUILD)/views/rbd.lef

eco: $(FLOW_BUILD)/$(LAST_ROUTED).odb
fix: $(FLOW_BUILD)/$(FINISH_FROM).odb

# whole rebuild of the delivered block, the sign-off command and the own checks
# The delivered block is the ECO'd one (below). Its sign-off configuration compares it with the frozen block's
# finished database, so that is built too. The sign-off run and the own checks need the built block; the other
# steps run even after a failure, and the target fails if any step failed or did not run.
signoff:
	@status=0; \
	if $(MAKE) synth finish eco-synth eco-layout; then \
	  $(SIGNOFF) run signoff/rbd_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/rbd_eco || status=1; \
	  $(MAKE) eco-check || status=1; \
	else \
	  status=1; \
	  echo "make signoff: the block was not built, so the sign-off run and the own checks did not run"; \
	fi; \
	$(MAKE) eco-deadline eco-four-state || status=1; \
	exit $$status

# the same run on the frozen block, before the ECO, which misses setup at SS
# It records nothing, since runs/signoff.csv holds the delivered block's figures.
frozen-signoff:
	@status=0; \
	if $(MAKE) synth views; then \
	  $(SIGNOFF) run signoff/rbd.toml -j $(SIGNOFF_JOBS) --out build/signoff/rbd || status=1; \
	  $(MAKE) check-routed || status=1; \
	else \
	  status=1; \
	  echo "make frozen-signoff: the frozen block was not built, so the sign-off run and the routed checks did not run"; \
	fi; \
	$(MAKE) test-deadline test-four-state || status=1; \
	exit $$status

# own checks on the routed database and its netlist
check-routed: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/views/rbd.lef
	CHECK_DB=$(FLOW_BUILD)/final.odb CHECK_FLOORPLAN_DB=$(FLOW_BUILD)/1_floorplan.odb \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	CHECK_DB=$(FLOW_BUILD)/final.odb CHECK_SLICE_FILE=$(FLOW_BUILD)/slices.tsv \
	  $(OPENROAD) -no_init -exit scripts/check_slices.tcl
	CHECK_DB=$(FLOW_BUILD)/final.odb $(OPENROAD) -no_init -exit scripts/check_vt.tcl
	scripts/scan_shift_test --netlist $(FLOW_BUILD)/views/rbd.v --chains $(FLOW_BUILD)/scan/chains.tsv \
	  --work build/checks/scan_routed
	$(MAKE) -k test-four-state-routed test-deadline-routed

# four-state and deadline tests on the routed netlist
test-four-state-routed: $(FLOW_BUILD)/views/rbd.lef
	FOUR_STATE_BUILD=build/checks/four_state_routed scripts/four_state_test --netlist $(FLOW_BUILD)/views/rbd.v

test-deadline-routed: $(FLOW_BUILD)/views/rbd.lef
	DEADLINE_BUILD=build/bench2/deadline_routed tests/deadline.sh --netlist $(FLOW_BUILD)/views/rbd.v

# own checks on the placed database
check-placed: check-floorplan
	CHECK_DB=$(FLOW_BUILD)/3_place.odb CHECK_SLICE_FILE=$(FLOW_BUILD)/slices.tsv \
	  $(OPENROAD) -no_init -exit scripts/check_slices.tcl
	CHECK_DB=$(FLOW_BUILD)/3_place.odb $(OPENROAD) -no_init -exit scripts/check_vt.tcl

# tests, as CI runs them
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
# the whole run writes its figures to runs/signoff.csv
SIGNOFF_RECORD ?= --record
.PHONY: test test-model test-function test-deadline test-four-state test-flow check-placed check-routed \
  test-four-state-routed test-deadline-routed

# The function checks, the deadline test and the four-state simulation run on the ECO's RTL and bench, which the
# signed-off block carries. The flow's checks run beside them, each line marked, because synthesis and placement
# take most of the time.
test:
	@mkdir -p build
	( $(MAKE) --no-print-directory test-flow 2>&1 | sed -u 's/^/flow | /' ) & flow=$$!; \
	status=0; \
	$(MAKE) --no-print-directory test-model eco-function eco-deadline eco-four-state || status=1; \
	wait $$flow || { echo "make test: test-flow failed"; status=1; }; \
	test $$status -eq 0 && echo "make test: all tests passed"; \
	exit $$status

test-model:
	$(PYTHON) -m pytest -q model/test_model.py
	$(PYTHON) tests/cases/generate.py
	@test -z "$$(git status --porcelain tests/cases)" || { git status --short tests/cases; echo "test-model: the cases differ from the model's output"; exit 1; }

test-function:
	$(SIGNOFF) run signoff/rbd.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

test-deadline:
	tests/deadline.sh

test-four-state:
	scripts/four_state_test

# CI places quickly, in a build folder of its own, so that its databases never stand for the flow's.
CI_FLOW_BUILD := build/ci/flow
test-flow: synth
	$(MAKE) check-placed FLOW_BUILD=$(CI_FLOW_BUILD) FLOW_PLACE_QUICK=1
	$(SIGNOFF) run signoff/rbd.toml --early $(CI_FLOW_BUILD)/3_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# ECO on the routed block
# The block signed off is the frozen block above (rtl/, tb/ and the flow as they are) with the change of
# eco/config_copy.patch, made on the frozen block's routed database by eco/config_copy.tcl. The patch is applied
# to a copy of rtl/, tb/ and design.json in build/eco/src, which the ECO's synthesis and its sign-off
# configuration (signoff/rbd_eco.toml) read. FLOW_BUILD must hold the frozen block's stages up to ECO_BASE.
ECO_BUILD := build/eco
ECO_FLOW := $(ECO_BUILD)/flow
ECO_PATCH := eco/config_copy.patch
ECO_BASE := 5_15_vt
eco_source_inputs := $(ECO_PATCH) design.json $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.v)
eco_inputs := $(common_inputs) flow/lib/closure.tcl flow/rbd/clock_procs.tcl flow/rbd/eco_routed.tcl flow/rbd/eco_fix.tcl \
  eco/config_copy.tcl $(FLOW_SDC)
.PHONY: eco-source eco-synth eco-layout eco-signoff eco-check eco-function eco-deadline eco-four-state

# copy the sources, apply the patch, and point the copy's design.json at the copied files
$(ECO_BUILD)/src.sha: FORCE
	$(call stamp,$(eco_source_inputs))

$(ECO_BUILD)/design.json: $(ECO_BUILD)/src.sha
	rm -rf $(ECO_BUILD)/src
	mkdir -p $(ECO_BUILD)/src
	cp -r rtl tb design.json $(ECO_BUILD)/src/
	patch -d $(ECO_BUILD)/src -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	$(PYTHON) scripts/eco_design.py $(ECO_BUILD)/src/design.json $(ECO_BUILD)/src > $@

eco-source: $(ECO_BUILD)/design.json

# synthesize the patched RTL
$(ECO_BUILD)/synth/rbd.v: $(ECO_BUILD)/design.json flow/synth.tcl
	SYNTH_DESIGN=$(ECO_BUILD)/design.json SYNTH_OUT=$(ECO_BUILD)/synth $(YOSYS) -c flow/synth.tcl

eco-synth: $(ECO_BUILD)/synth/rbd.v

# the ECO round: the patch's logic and the timing edits, listed in one session and made in the next
# The apply step is the fix round's (eco_fix.tcl), which legalizes the new and changed cells and routes only the
# nets that changed. The frozen block's database and the files that the own checks read are copied first.
$(ECO_FLOW)/5_16_eco.sha: $(FLOW_BUILD)/$(ECO_BASE).sha FORCE
	$(call stamp,$(eco_inputs),$(FLOW_BUILD)/$(ECO_BASE).sha)

$(ECO_FLOW)/5_16_eco.odb: $(ECO_FLOW)/5_16_eco.sha | $(FLOW_BUILD)/$(ECO_BASE).odb
	@mkdir -p $(ECO_FLOW)/scan
	cp $(FLOW_BUILD)/$(ECO_BASE).odb $(FLOW_BUILD)/1_floorplan.odb $(FLOW_BUILD)/slices.tsv $(ECO_FLOW)/
	cp $(FLOW_BUILD)/scan/chains.tsv $(ECO_FLOW)/scan/
	FLOW_BUILD=$(ECO_FLOW) FLOW_FIX_FROM=$(ECO_BASE) FLOW_FIX_TO=5_16_eco $(OPENROAD) -no_init -exit eco/config_copy.tcl \
	  2>&1 | tee $(ECO_FLOW)/5_16_eco.log
	FLOW_BUILD=$(ECO_FLOW) FLOW_FIX_FROM=$(ECO_BASE) FLOW_FIX_TO=5_16_eco FLOW_FIX_STEP=apply \
	  $(OPENROAD) -no_init -exit flow/rbd/eco_fix.tcl 2>&1 | tee -a $(ECO_FLOW)/5_16_eco.log

# a flavor round on the ECO's wires
$(ECO_FLOW)/5_17_vt.sha: $(ECO_FLOW)/5_16_eco.sha FORCE
	$(call stamp,$(vt_routed_inputs),$(ECO_FLOW)/5_16_eco.sha)

$(ECO_FLOW)/5_17_vt.odb: $(ECO_FLOW)/5_17_vt.sha | $(ECO_FLOW)/5_16_eco.odb
	FLOW_BUILD=$(ECO_FLOW) FLOW_VT_FROM=5_16_eco FLOW_VT_TO=5_17_vt FLOW_VT_STEP=choose \
	  $(OPENROAD) -no_init -exit flow/rbd/vt_routed.tcl 2>&1 | tee $(ECO_FLOW)/5_17_vt.log
	FLOW_BUILD=$(ECO_FLOW) FLOW_VT_FROM=5_16_eco FLOW_VT_TO=5_17_vt FLOW_VT_STEP=apply \
	  $(OPENROAD) -no_init -exit flow/rbd/vt_routed.tcl 2>&1 | tee -a $(ECO_FLOW)/5_17_vt.log

# finish and the timing views of the ECO'd block
$(ECO_FLOW)/final.sha: $(ECO_FLOW)/5_17_vt.sha FORCE
	$(call stamp,$(finish_inputs),$(ECO_FLOW)/5_17_vt.sha)

$(ECO_FLOW)/final.odb: $(ECO_FLOW)/final.sha | $(ECO_FLOW)/5_17_vt.odb
	FLOW_BUILD=$(ECO_FLOW) FLOW_FINISH_FROM=5_17_vt $(OPENROAD) -no_init -exit flow/lib/finish.tcl 2>&1 | tee $(ECO_FLOW)/final.log

$(ECO_FLOW)/views.sha: $(ECO_FLOW)/final.sha FORCE
	$(call stamp,$(views_inputs),$(ECO_FLOW)/final.sha)

$(ECO_FLOW)/views/rbd.lef: $(ECO_FLOW)/views.sha | $(ECO_FLOW)/final.odb
	@mkdir -p $(ECO_FLOW)/views
	for corner in SS TT FF; do \
	  FLOW_BUILD=$(ECO_FLOW) FLOW_VIEW_CORNER=$$corner $(OPENROAD) -no_init -exit flow/lib/views.tcl 2>&1 \
	    | tee $(ECO_FLOW)/views/$$corner.log || exit 1; \
	done

eco-layout: $(ECO_FLOW)/views/rbd.lef

# the delivered block's sign-off, by its older name
eco-signoff: signoff

# own checks on the ECO'd block, by the same scripts as check-routed
eco-check: $(ECO_BUILD)/design.json
	@test -f $(ECO_FLOW)/final.odb -a -f $(ECO_FLOW)/views/rbd.v || { echo "make eco-check: run make eco-layout first"; exit 1; }
	CHECK_DB=$(ECO_FLOW)/final.odb CHECK_FLOORPLAN_DB=$(ECO_FLOW)/1_floorplan.odb \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	CHECK_DB=$(ECO_FLOW)/final.odb CHECK_SLICE_FILE=$(ECO_FLOW)/slices.tsv \
	  $(OPENROAD) -no_init -exit scripts/check_slices.tcl
	CHECK_DB=$(ECO_FLOW)/final.odb $(OPENROAD) -no_init -exit scripts/check_vt.tcl
	scripts/scan_shift_test --netlist $(ECO_FLOW)/views/rbd.v --chains $(ECO_FLOW)/scan/chains.tsv \
	  --work build/checks/eco_scan_routed
	FOUR_STATE_BUILD=build/checks/eco_four_state_routed scripts/four_state_test --netlist $(ECO_FLOW)/views/rbd.v
	DEADLINE_BUILD=build/bench2/eco_deadline_routed tests/deadline.sh --netlist $(ECO_FLOW)/views/rbd.v

# the function checks of the sign-off command on the patched RTL and bench, as CI runs them
eco-function: $(ECO_BUILD)/design.json
	$(SIGNOFF) run signoff/rbd_eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/eco_function

# the deadline test and the four-state simulation on the patched RTL
eco-deadline: $(ECO_BUILD)/design.json
	DESIGN_JSON=$(ECO_BUILD)/design.json DEADLINE_BUILD=build/bench2/eco_deadline tests/deadline.sh

eco-four-state: $(ECO_BUILD)/design.json
	DESIGN_JSON=$(ECO_BUILD)/design.json FOUR_STATE_BUILD=build/checks/eco_four_state scripts/four_state_test
