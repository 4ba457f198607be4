# Seiad-HIZ build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD ?= build
CONSTRAINTS ?= constraints
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad

-include tools/synth.mk
-include tools/pnr.mk
-include tools/checks.mk
-include formal/model.mk

.PHONY: all place FORCE
all: place

# Layout inputs of each level
netlist = $(or $(NETLIST_$(1)),$(BUILD)/$(1)/synth/1_synth.v)
func_sdc = $(CONSTRAINTS)/$(1).func.sdc
SLICE_VIEWS := $(BUILD)/hiz_slice/views
SLICE_LEF := $(SLICE_VIEWS)/hiz_slice.lef
SLICE_LIB := $(SLICE_VIEWS)/hiz_slice.SS.lib
level_inputs = $(call netlist,$(1)) $(call func_sdc,$(1)) $(if $(filter hiz,$(1)),$(SLICE_LEF) $(SLICE_LIB))

FLOW_COMMON := flow/common.tcl flow/measure.tcl flow/settings/platform.tcl flow/settings/floorplan.tcl \
  flow/settings/route.tcl

# Environment of every layout step
flow_env = FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(1) FLOW_NETLIST=$(call netlist,$(1)) \
  FLOW_SDC=$(call func_sdc,$(1)) FLOW_THREADS=$(PNR_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(if $(filter hiz,$(1)),SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB))

# Lines of a step's log shown while it runs
PROGRESS := awk '/^(flow|area|floorplan|pdn|scan|place|timing|views|check)[:]|ERROR|Error/ {print; fflush()}'

# One layout stage: level, stage, script, input database, further inputs.
# The stage reruns when the sum of its inputs changes, whatever the file dates say.
define layout_stage
$(BUILD)/$(1)/$(2).sha256: $(4) $(3) $(5) $(call level_inputs,$(1)) $(FLOW_COMMON) FORCE
	@mkdir -p $$(@D)
	@{ echo "$$(PNR_VERSION) $(PLATFORM_DIR)"; sha256sum $$(filter-out FORCE,$$^); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha256
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "flow: $(1) $(2) started at $$$$(date +%T)"
	@$(call flow_env,$(1)) FLOW_INPUT=$(4) FLOW_OUTPUT=$$@ \
	  $$(PNR_RUN) $(3) 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log | $$(PROGRESS)
	@test -f $$@
	@echo "flow: $(1) $(2) finished at $$$$(date +%T)"

.PHONY: $(1)-$(6)
$(1)-$(6): $(BUILD)/$(1)/$(2).odb
endef

define layout_level
$(call layout_stage,$(1),2_1_floorplan,flow/$(1)/floorplan.tcl,,flow/scan_cells.tcl,floorplan)
$(call layout_stage,$(1),2_2_pdn,flow/$(1)/pdn.tcl,$(BUILD)/$(1)/2_1_floorplan.odb,flow/settings/pdn.tcl,pdn)
$(call layout_stage,$(1),2_3_scan_swap,flow/scan_swap.tcl,$(BUILD)/$(1)/2_2_pdn.odb,flow/scan_cells.tcl flow/settings/scan.tcl,scan_swap)
$(call layout_stage,$(1),3_1_global_place,flow/global_place.tcl,$(BUILD)/$(1)/2_3_scan_swap.odb,flow/settings/place.tcl,global_place)
$(call layout_stage,$(1),3_2_scan_stitch,flow/scan_stitch.tcl,$(BUILD)/$(1)/3_1_global_place.odb,flow/scan_cells.tcl flow/settings/scan.tcl,scan_stitch)
$(call layout_stage,$(1),3_3_detailed_place,flow/detailed_place.tcl,$(BUILD)/$(1)/3_2_scan_stitch.odb,flow/settings/place.tcl,detailed_place)

$(BUILD)/$(1)/3_global_place.def $(BUILD)/$(1)/scan_chains.txt: $(BUILD)/$(1)/3_2_scan_stitch.odb
	@test -f $$@
$(BUILD)/$(1)/3_place.def: $(BUILD)/$(1)/3_3_detailed_place.odb
	@test -f $$@

.PHONY: $(1)-place
$(1)-place: $(BUILD)/$(1)/3_3_detailed_place.odb $(BUILD)/$(1)/3_place.def
endef

$(eval $(call layout_level,hiz_slice))
$(eval $(call layout_level,hiz))

place: hiz_slice-place hiz-place

# Slice abstract and timing views for the top, one session a corner
VIEW_CORNERS := SS FF TT
$(SLICE_VIEWS)/views.sha256: $(BUILD)/hiz_slice/3_3_detailed_place.odb flow/hiz_slice/views.tcl \
    $(call func_sdc,hiz_slice) $(FLOW_COMMON) FORCE
	@mkdir -p $(@D)
	@{ echo "$(PNR_VERSION) $(PLATFORM_DIR)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A view of each corner, and the abstract, from a session of its own
slice_view = $(call flow_env,hiz_slice) FLOW_INPUT=$(BUILD)/hiz_slice/3_3_detailed_place.odb FLOW_OUTPUT=$(2) \
  VIEW_CORNER=$(1) $(PNR_RUN) flow/hiz_slice/views.tcl 2>&1 | tee $(BUILD)/hiz_slice/logs/views_$(1).log | $(PROGRESS)

$(SLICE_VIEWS)/hiz_slice.%.lib: $(SLICE_VIEWS)/views.sha256
	@echo "flow: hiz_slice $* timing view"
	@$(call slice_view,$*,$@)
	@test -f $@

$(SLICE_LEF): $(SLICE_VIEWS)/views.sha256
	@echo "flow: hiz_slice abstract"
	@$(call slice_view,abstract,$@)
	@test -f $@

.PHONY: slice-views
slice-views: $(SLICE_LEF) $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/hiz_slice.$(corner).lib)

# Layout pictures
IMAGE_WIDTH ?= 1200
$(BUILD)/%/layout.png: $(BUILD)/%/3_place.def flow/image.tcl
	@echo "flow: $* picture"
	@FLOW_LEVEL=$* FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=$(IMAGE_WIDTH) PLATFORM_DIR=$(PLATFORM_DIR) SLICE_LEF=$(SLICE_LEF) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/image.tcl > $(BUILD)/$*/logs/image.log 2>&1
	@test -f $@

.PHONY: images
images: $(BUILD)/hiz_slice/layout.png $(BUILD)/hiz/layout.png

# Floorplan and scan targets of a placed level
CHECK_LEVEL ?= hiz_slice
CHECK_DB ?= $(BUILD)/$(CHECK_LEVEL)/3_2_scan_stitch.odb
CHECK_CHAINS ?= $(BUILD)/$(CHECK_LEVEL)/scan_chains.txt
check_env = $(call flow_env,$(1)) CHECK_DB=$(2) CHECK_CHAINS=$(3)

.PHONY: check-floorplan check-floorplan-fails ci-place
check-floorplan: $(CHECK_DB) $(CHECK_CHAINS)
	@$(call check_env,$(CHECK_LEVEL),$(CHECK_DB),$(CHECK_CHAINS)) \
	  $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/$(CHECK_LEVEL)/logs/check_floorplan.log | $(PROGRESS)

# The check must refuse a slice whose state macro was turned by 90 degrees
BAD_CASE := tests/cases/rotated_state_macro
check-floorplan-fails: $(BUILD)/hiz_slice/3_2_scan_stitch.odb $(BUILD)/hiz_slice/scan_chains.txt
	@mkdir -p $(BUILD)/cases
	@$(call flow_env,hiz_slice) FLOW_INPUT=$(BUILD)/hiz_slice/3_2_scan_stitch.odb \
	  FLOW_OUTPUT=$(BUILD)/cases/rotated_state_macro.odb \
	  $(PNR_RUN) $(BAD_CASE)/make_case.tcl > $(BUILD)/cases/make_case.log 2>&1
	@if $(call check_env,hiz_slice,$(BUILD)/cases/rotated_state_macro.odb,$(BUILD)/hiz_slice/scan_chains.txt) \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/cases/check.log 2>&1; then \
	  echo "check: the floorplan check passed a bad case"; exit 1; \
	fi
	@while read -r line; do grep -F "$$line" $(BUILD)/cases/check.log || \
	  { echo "check: the bad case did not give: $$line"; exit 1; }; done < $(BAD_CASE)/expected.txt
	@echo "check: the floorplan check refused the bad case as expected"

# Slice through scan stitching, for the landing checks
ci-place: $(BUILD)/hiz_slice/3_global_place.def $(BUILD)/hiz_slice/scan_chains.txt

# Later stages
.PHONY: cts route finish gds handoff
cts route finish gds handoff:
	@echo "$@: not built yet"; exit 1
