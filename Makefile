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

.PHONY: synth floorplan place check-floorplan picture cts route finish views signoff eco FORCE

# synthesis
synth:
	@test -f flow/synth.tcl || { echo "make synth: flow/synth.tcl is missing"; exit 1; }
	$(YOSYS) -c flow/synth.tcl

# stage inputs
common_inputs := flow/rbd/setup.tcl flow/lib/common.tcl
floorplan_inputs := $(common_inputs) flow/lib/floorplan.tcl flow/rbd/floorplan.tcl flow/rbd/pdn.tcl $(FLOW_NETLIST)
global_place_inputs := $(common_inputs) flow/lib/global_place.tcl flow/lib/congestion.tcl $(FLOW_SDC)
place_inputs := $(common_inputs) flow/lib/place.tcl flow/rbd/slices.tcl flow/lib/report.tcl $(FLOW_SDC)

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

$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/1_floorplan.sha
	$(call stage,floorplan,1_floorplan)

$(FLOW_BUILD)/2_global_place.odb: $(FLOW_BUILD)/2_global_place.sha | $(FLOW_BUILD)/1_floorplan.odb
	$(call stage,global_place,2_global_place)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_place.sha | $(FLOW_BUILD)/2_global_place.odb
	$(call stage,place,3_place)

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

# later stages
cts:
	$(OPENROAD) -no_init -exit flow/rbd/clock.tcl

eco:
	$(OPENROAD) -no_init -exit flow/rbd/eco.tcl

route finish views signoff:
	@echo "make $@: this stage is not written yet"
	@exit 1
