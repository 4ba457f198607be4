# Seiad-HIZ build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD ?= build
CONSTRAINTS ?= constraints
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad

# Speed grade, 1000 or 1200 MHz
# The 1.2 GHz grade builds into folders of its own, named with the suffix _1200.
GRADE ?= 1000
ifneq ($(filter-out 1000 1200,$(GRADE))$(words $(GRADE)),1)
$(error GRADE must be 1000 or 1200, not '$(GRADE)')
endif

# Derivative, base or wide
# The wide derivative fits a 140 um slot, with each depth bank built from two
# 256x64 macros. It exists at 1.0 GHz alone and builds into folders named with
# the suffix _wide.
VARIANT ?= base
ifneq ($(filter-out base wide,$(VARIANT))$(words $(VARIANT)),1)
$(error VARIANT must be base or wide, not '$(VARIANT)')
endif
ifeq ($(VARIANT)-$(GRADE),wide-1200)
$(error the wide derivative is built at GRADE=1000 alone)
endif
LEVEL_SUFFIX := $(if $(filter 1200,$(GRADE)),_1200)$(if $(filter wide,$(VARIANT)),_wide)
level_dir = $(BUILD)/$(1)$(LEVEL_SUFFIX)

# Bench and model of the current revision, patched by make bench-src
BENCH_SRC := $(BUILD)/bench

# Pin tables of the level's outline
pin_table = flow/pins/$(1)$(if $(filter wide,$(VARIANT)),_wide).pins

-include tools/synth.mk
-include tools/pnr.mk
-include tools/checks.mk
-include formal/model.mk

.PHONY: all place FORCE
all: place

# Layout inputs of each level
netlist = $(or $(NETLIST_$(1)),$(call level_dir,$(1))/synth/1_synth.v)
func_sdc = $(CONSTRAINTS)/$(1).func.sdc
SLICE_VIEWS := $(call level_dir,hiz_slice)/views
SLICE_LEF := $(SLICE_VIEWS)/hiz_slice.lef
SLICE_LIB := $(SLICE_VIEWS)/hiz_slice.SS.lib
SLICE_GDS := $(call level_dir,hiz_slice)/6_final.gds
level_inputs = $(call netlist,$(1)) $(call func_sdc,$(1)) \
  $(if $(filter hiz,$(1)),$(SLICE_LEF) $(SLICE_LIB) $(SLICE_VIEWS)/hiz_slice.FF.lib)

FLOW_COMMON := flow/common.tcl flow/measure.tcl flow/settings/platform.tcl flow/settings/floorplan.tcl \
  flow/settings/route.tcl flow/settings/spares.tcl $(PNR_HOOKS)

# Environment of every layout step (level, and a folder other than the level's own)
flow_env = FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(or $(2),$(1)$(LEVEL_SUFFIX)) FLOW_NETLIST=$(call netlist,$(1)) \
  FLOW_SDC=$(call func_sdc,$(1)) FLOW_THREADS=$(PNR_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOOKS=$(PNR_HOOKS) \
  HIZ_GRADE=$(GRADE) HIZ_VARIANT=$(VARIANT) \
  $(if $(filter hiz,$(1)),SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) SLICE_GDS=$(SLICE_GDS))

# Lines of a step's log shown while it runs
PROGRESS := awk '/^(flow|area|floorplan|pdn|scan|spares|place|cts|route|eco|timing|views|check)[:]|ERROR|Error/ {print; fflush()}'

# One layout stage: level, stage, script, input database, further inputs,
# target name, and the folder when it is not the level's own.
# The stage reruns when the sum of its inputs changes, whatever the file dates say.
define layout_stage
$(BUILD)/$(or $(7),$(1)$(LEVEL_SUFFIX))/$(2).sha256: $(4) $(3) $(5) $(call level_inputs,$(1)) $(FLOW_COMMON) FORCE
	@mkdir -p $$(@D)
	@{ echo "$$(PNR_VERSION) $(PLATFORM_DIR)"; sha256sum $$(filter-out FORCE,$$^); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(or $(7),$(1)$(LEVEL_SUFFIX))/$(2).odb: $(BUILD)/$(or $(7),$(1)$(LEVEL_SUFFIX))/$(2).sha256
	@mkdir -p $(BUILD)/$(or $(7),$(1)$(LEVEL_SUFFIX))/logs
	@echo "flow: $(or $(7),$(1)$(LEVEL_SUFFIX)) $(2) started at $$$$(date +%T)"
	@$(call flow_env,$(1),$(7)) FLOW_INPUT=$(4) FLOW_OUTPUT=$$@ \
	  $$(PNR_RUN) $(3) 2>&1 | tee $(BUILD)/$(or $(7),$(1)$(LEVEL_SUFFIX))/logs/$(2).log | $$(PROGRESS)
	@test -f $$@
	@echo "flow: $(or $(7),$(1)$(LEVEL_SUFFIX)) $(2) finished at $$$$(date +%T)"

.PHONY: $(or $(7),$(1))-$(6)
$(or $(7),$(1))-$(6): $(BUILD)/$(or $(7),$(1)$(LEVEL_SUFFIX))/$(2).odb
endef

define layout_level
$(call layout_stage,$(1),2_1_floorplan,flow/$(1)/floorplan.tcl,,flow/scan_cells.tcl flow/pin_table.tcl $(wildcard $(call pin_table,$(1))),floorplan)
$(call layout_stage,$(1),2_2_pdn,flow/$(1)/pdn.tcl,$(call level_dir,$(1))/2_1_floorplan.odb,flow/settings/pdn.tcl,pdn)
$(call layout_stage,$(1),2_3_scan_swap,flow/scan_swap.tcl,$(call level_dir,$(1))/2_2_pdn.odb,flow/scan_cells.tcl flow/settings/scan.tcl,scan_swap)
$(call layout_stage,$(1),3_1_global_place,flow/global_place.tcl,$(call level_dir,$(1))/2_3_scan_swap.odb,flow/settings/place.tcl flow/spare_cells.tcl $(wildcard flow/$(1)/revision_cells.tcl),global_place)
$(call layout_stage,$(1),3_2_scan_stitch,flow/scan_stitch.tcl,$(call level_dir,$(1))/3_1_global_place.odb,flow/scan_cells.tcl flow/settings/scan.tcl,scan_stitch)
$(call layout_stage,$(1),3_3_detailed_place,flow/detailed_place.tcl,$(call level_dir,$(1))/3_2_scan_stitch.odb,flow/settings/place.tcl,detailed_place)

$(call level_dir,$(1))/3_global_place.def $(call level_dir,$(1))/scan_chains.txt: $(call level_dir,$(1))/3_2_scan_stitch.odb
	@test -f $$@
$(call level_dir,$(1))/3_place.def: $(call level_dir,$(1))/3_3_detailed_place.odb
	@test -f $$@

.PHONY: $(1)-place
$(1)-place: $(call level_dir,$(1))/3_3_detailed_place.odb $(call level_dir,$(1))/3_place.def
endef

$(eval $(call layout_level,hiz_slice))
$(eval $(call layout_level,hiz))

place: hiz_slice-place hiz-place

# Back-end stages of a level, each from its own script flow/<level>/<stage>.tcl
CTS_INPUTS := flow/settings/cts.tcl flow/clock_tree.tcl flow/scan_cells.tcl flow/hold_causes.tcl

# A level without a hold or ECO script goes on from the stage before it
hold_stage = $(if $(wildcard flow/$(1)/hold.tcl),4_2_hold,4_1_cts)
eco_stage = $(if $(wildcard flow/$(1)/eco.tcl),6_1_eco,5_2_detailed_route)

# Every script and setting of a level counts as an input of its back-end stages,
# since the stage scripts source their level's own procedures
level_scripts = $(wildcard flow/$(1)/*.tcl) $(wildcard flow/settings/$(1)_*.tcl)

define backend_level
$(call layout_stage,$(1),4_1_cts,flow/$(1)/cts.tcl,$(call level_dir,$(1))/3_3_detailed_place.odb,$(CTS_INPUTS) $(call level_scripts,$(1)),cts)
$(call layout_stage,$(1),4_2_hold,flow/$(1)/hold.tcl,$(call level_dir,$(1))/4_1_cts.odb,$(CTS_INPUTS) $(call level_scripts,$(1)),hold)
$(call layout_stage,$(1),5_1_global_route,flow/$(1)/global_route.tcl,$(call level_dir,$(1))/$(call hold_stage,$(1)).odb,$(CTS_INPUTS) $(call level_scripts,$(1)),global_route)
$(call layout_stage,$(1),5_2_detailed_route,flow/$(1)/detailed_route.tcl,$(call level_dir,$(1))/5_1_global_route.odb,$(CTS_INPUTS) $(call level_scripts,$(1)),detailed_route)
$(call layout_stage,$(1),6_1_eco,flow/$(1)/eco.tcl,$(call level_dir,$(1))/5_2_detailed_route.odb,$(CTS_INPUTS) $(call level_scripts,$(1)),eco)
$(call layout_stage,$(1),6_final,flow/$(1)/finish.tcl,$(call level_dir,$(1))/$(call eco_stage,$(1)).odb,$(CTS_INPUTS) $(call level_scripts,$(1)),final)

$(call level_dir,$(1))/6_final.def $(call level_dir,$(1))/6_final.v $(call level_dir,$(1))/6_final.layouts: $(call level_dir,$(1))/6_final.odb
	@test -f $$@

# Stream the routed DEF with the cells' own layouts
$(call level_dir,$(1))/6_final.gds: $(call level_dir,$(1))/6_final.def $(call level_dir,$(1))/6_final.layouts flow/gds.py $(if $(filter hiz,$(1)),$(SLICE_GDS))
	@echo "flow: $(1) GDS"
	@$$(PYTHON) flow/gds.py --def $(call level_dir,$(1))/6_final.def --top $(1) --layouts $(call level_dir,$(1))/6_final.layouts \
	  --tech $$(KLAYOUT_TECH) --output $$@ 2>&1 | tee $(call level_dir,$(1))/logs/gds.log
	@test -f $$@

.PHONY: $(1)-clock $(1)-route $(1)-finish $(1)-gds
$(1)-clock: $(call level_dir,$(1))/$(call hold_stage,$(1)).odb
$(1)-route: $(call level_dir,$(1))/5_2_detailed_route.odb
$(1)-finish: $(call level_dir,$(1))/6_final.def $(call level_dir,$(1))/6_final.v
$(1)-gds: $(call level_dir,$(1))/6_final.gds
endef

$(eval $(call backend_level,hiz_slice))
$(eval $(call backend_level,hiz))

LEVELS := hiz_slice hiz
PYTHON ?= $(or $(PYTHON_EXE),python3)
KLAYOUT_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: cts route finish gds handoff
cts: $(foreach level,$(LEVELS),$(level)-clock)
route: $(foreach level,$(LEVELS),$(level)-route)
finish: $(foreach level,$(LEVELS),$(level)-finish)
gds: $(foreach level,$(LEVELS),$(level)-gds)
handoff: $(foreach level,$(LEVELS),$(level)-handoff)

# Hand-off views of a level from its final database, each from a session of its
# own: the abstract, parasitics, the netlist, the constraints of each mode, and a
# timing view for each corner. The slice's views can be taken from an earlier
# stage for a first look at the top (VIEW_STAGE_hiz_slice=3_3_detailed_place).
VIEW_CORNERS := SS FF TT
VIEW_MODES := func shift
VIEW_STAGE_hiz_slice ?= 6_final
VIEW_STAGE_hiz ?= 6_final
view_dir = $(call level_dir,$(1))/views
view_db = $(call level_dir,$(1))/$(VIEW_STAGE_$(1)).odb
view_files = $(call view_dir,$(1))/$(1).lef $(call view_dir,$(1))/$(1).v \
  $(foreach corner,$(VIEW_CORNERS),$(call view_dir,$(1))/$(1).$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(call view_dir,$(1))/$(1).$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(call view_dir,$(1))/$(1).$(corner).lib)

# Kind of view, output file
view_run = $(call flow_env,$(1)) FLOW_INPUT=$(call view_db,$(1)) FLOW_OUTPUT=$(3) VIEW_KIND=$(2) \
  VIEW_SPEF=$(call view_dir,$(1))/$(1).SS.spef $(PNR_RUN) flow/$(1)/views.tcl 2>&1 \
  | tee $(call level_dir,$(1))/logs/views_$(2).log | $(PROGRESS)

define views_level
$(call view_dir,$(1))/views.sha256: $(call view_db,$(1)) flow/$(1)/views.tcl $(CONSTRAINTS)/$(1).func.sdc \
    $(CONSTRAINTS)/$(1).shift.sdc $(FLOW_COMMON) $(if $(filter hiz,$(1)),$(SLICE_VIEWS)/hiz_slice.TT.lib) FORCE
	@mkdir -p $$(@D)
	@{ echo "$$(PNR_VERSION) $(PLATFORM_DIR)"; sha256sum $$(filter-out FORCE,$$^); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call view_dir,$(1))/$(1).lef: $(call view_dir,$(1))/views.sha256
	@echo "flow: $(1) abstract"
	@$$(call view_run,$(1),abstract,$$@)
	@test -f $$@

$(call view_dir,$(1))/$(1).SS.spef: $(call view_dir,$(1))/views.sha256
	@echo "flow: $(1) parasitics"
	@$$(call view_run,$(1),spef,$$@)
	@test -f $$@

# The kit has one set of extraction rules, so every corner gets the same parasitics
$(call view_dir,$(1))/$(1).TT.spef $(call view_dir,$(1))/$(1).FF.spef: $(call view_dir,$(1))/$(1).SS.spef
	@cp $$< $$@

$(call view_dir,$(1))/$(1).v: $(call view_dir,$(1))/views.sha256
	@echo "flow: $(1) netlist"
	@$$(call view_run,$(1),netlist,$$@)
	@test -f $$@

$(call view_dir,$(1))/$(1).%.sdc: $(call view_dir,$(1))/$(1).SS.spef
	@echo "flow: $(1) $$* constraints"
	@$$(call view_run,$(1),$$*,$$@)
	@test -f $$@

$(call view_dir,$(1))/$(1).%.lib: $(call view_dir,$(1))/$(1).SS.spef
	@echo "flow: $(1) $$* timing view"
	@$$(call view_run,$(1),$$*,$$@)
	@test -f $$@

.PHONY: $(1)-views $(1)-handoff
$(1)-views: $(call view_files,$(1))
$(1)-handoff: $(call view_files,$(1)) $(call level_dir,$(1))/6_final.gds
endef

$(eval $(call views_level,hiz_slice))
$(eval $(call views_level,hiz))

# Bench and model of the current revision. The locked bench and model test
# revision 0x01's function, so each revision's bench and model changes are
# applied to a copy, in the order of the revisions. The copy is made again
# when a source or a patch changes by content.
BENCH_PATCHES := bench/revision2.tb.patch bench/revision2.model.patch bench/revision3.tb.patch \
  bench/revision3.model.patch bench/revision4.tb.patch bench/revision5.tb.patch

$(BENCH_SRC)/src.sha256: FORCE
	@mkdir -p $(@D)
	@{ find tb model -type f | LC_ALL=C sort | xargs sha256sum; sha256sum $(BENCH_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BENCH_SRC)/patched: $(BENCH_SRC)/src.sha256
	@echo "bench: copy tb and model into $(BENCH_SRC), $(words $(BENCH_PATCHES)) patches"
	@rm -rf $(BENCH_SRC)/tb $(BENCH_SRC)/model
	@cp -r tb model $(BENCH_SRC)/
	@for patch in $(BENCH_PATCHES); do \
	  echo "bench: apply $$patch"; \
	  patch -d $(BENCH_SRC) -p1 --batch --forward --no-backup-if-mismatch --quiet < $$patch || \
	    { echo "bench: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@touch $@

.PHONY: bench-src
bench-src: $(BENCH_SRC)/patched

.PHONY: slice-views
slice-views: hiz_slice-views

# Hold cells of a saved stage by cause (HOLD_STAGE, default the final one),
# and each run of hold cells traced along its path, with the launch and
# capture taps, the skew and the derates, summed by module, by pair of taps
# and by pair of clock gates
HOLD_STAGE ?= 6_final

define hold_reports
.PHONY: $(1)-hold-causes $(1)-hold-paths
$(1)-hold-causes: $(call level_dir,$(1))/$(HOLD_STAGE).odb
	@$(call flow_env,$(1)) FLOW_INPUT=$$< $$(PNR_RUN) flow/hold_report.tcl 2>&1 \
	  | tee $(call level_dir,$(1))/logs/hold_causes_$(HOLD_STAGE).log | grep -E '^(timing|hold):'

$(1)-hold-paths: $(call level_dir,$(1))/$(HOLD_STAGE).odb
	@$(call flow_env,$(1)) FLOW_INPUT=$$< $$(PNR_RUN) flow/hold_paths.tcl 2>&1 \
	  | tee $(call level_dir,$(1))/logs/hold_paths_$(HOLD_STAGE).log | grep -E '^hold:'
endef

$(eval $(call hold_reports,hiz_slice))
$(eval $(call hold_reports,hiz))

# Worst setup path of each class at a saved stage (CLASS_STAGE, default the
# placed one, with ideal clocks), and the SLVT cells of the final stage by the
# class of their worst path
CLASS_STAGE ?= 3_3_detailed_place

define class_reports
.PHONY: $(1)-path-classes $(1)-slvt-classes
$(1)-path-classes: $(call level_dir,$(1))/$(CLASS_STAGE).odb
	@$(call flow_env,$(1)) FLOW_INPUT=$$< $$(PNR_RUN) flow/path_classes.tcl 2>&1 \
	  | tee $(call level_dir,$(1))/logs/path_classes_$(CLASS_STAGE).log | grep -E '^timing:'

$(1)-slvt-classes: $(call level_dir,$(1))/6_final.odb
	@$(call flow_env,$(1)) FLOW_INPUT=$$< $$(PNR_RUN) flow/slvt_classes.tcl 2>&1 \
	  | tee $(call level_dir,$(1))/logs/slvt_classes.log | grep -E '^timing:'
endef

$(eval $(call class_reports,hiz_slice))
$(eval $(call class_reports,hiz))

# Layout pictures
IMAGE_WIDTH ?= 1200
$(BUILD)/%/layout.png: $(BUILD)/%/3_place.def flow/image.tcl
	@echo "flow: $* picture"
	@FLOW_LEVEL=$(patsubst %_wide,%,$(patsubst %_1200,%,$*)) FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=$(IMAGE_WIDTH) PLATFORM_DIR=$(PLATFORM_DIR) SLICE_LEF=$(SLICE_LEF) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/image.tcl > $(BUILD)/$*/logs/image.log 2>&1
	@test -f $@

$(BUILD)/%/final.png: $(BUILD)/%/6_final.def flow/image.tcl
	@echo "flow: $* routed picture"
	@FLOW_LEVEL=$(patsubst %_wide,%,$(patsubst %_1200,%,$*)) FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=$(IMAGE_WIDTH) PLATFORM_DIR=$(PLATFORM_DIR) SLICE_LEF=$(SLICE_LEF) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/image.tcl > $(BUILD)/$*/logs/final_image.log 2>&1
	@test -f $@

.PHONY: images
images: $(call level_dir,hiz_slice)/layout.png $(call level_dir,hiz)/layout.png

# Floorplan and scan targets of a placed level
CHECK_LEVEL ?= hiz_slice
CHECK_DB ?= $(call level_dir,$(CHECK_LEVEL))/3_2_scan_stitch.odb
CHECK_CHAINS ?= $(call level_dir,$(CHECK_LEVEL))/scan_chains.txt
check_env = $(call flow_env,$(1)) CHECK_DB=$(2) CHECK_CHAINS=$(3)

.PHONY: check-floorplan check-floorplan-hiz_slice check-floorplan-hiz check-floorplan-fails ci-place
check-floorplan: $(CHECK_DB) $(CHECK_CHAINS)
	@$(call check_env,$(CHECK_LEVEL),$(CHECK_DB),$(CHECK_CHAINS)) \
	  $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(call level_dir,$(CHECK_LEVEL))/logs/check_floorplan.log | $(PROGRESS)

check-floorplan-hiz_slice check-floorplan-hiz: check-floorplan-%:
	@$(MAKE) --no-print-directory check-floorplan CHECK_LEVEL=$*

# The check must refuse a top with an east slice left unmirrored, and a
# slice whose state macro was turned by 90 degrees. In the wide derivative
# the slice's case is one depth macro mirrored instead.
BAD_CASE_DIR := $(BUILD)/cases$(LEVEL_SUFFIX)
FLOORPLAN_CASE_hiz_slice := tests/cases/$(if $(filter wide,$(VARIANT)),mirrored_depth_macro,rotated_state_macro)
FLOORPLAN_CASE_hiz := tests/cases/unmirrored_slice
floorplan_case_dir = $(BAD_CASE_DIR)/$(notdir $(FLOORPLAN_CASE_$(1)))

.PHONY: check-floorplan-fails-hiz_slice check-floorplan-fails-hiz
check-floorplan-fails: check-floorplan-fails-hiz_slice check-floorplan-fails-hiz

check-floorplan-fails-hiz_slice check-floorplan-fails-hiz: check-floorplan-fails-%: \
  $(call level_dir,%)/3_2_scan_stitch.odb $(call level_dir,%)/scan_chains.txt
	@mkdir -p $(call floorplan_case_dir,$*)
	@$(call flow_env,$*) FLOW_INPUT=$(call level_dir,$*)/3_2_scan_stitch.odb \
	  FLOW_OUTPUT=$(call floorplan_case_dir,$*)/case.odb \
	  $(PNR_RUN) $(FLOORPLAN_CASE_$*)/make_case.tcl > $(call floorplan_case_dir,$*)/make_case.log 2>&1
	@if $(call check_env,$*,$(call floorplan_case_dir,$*)/case.odb,$(call level_dir,$*)/scan_chains.txt) \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(call floorplan_case_dir,$*)/check.log 2>&1; then \
	  echo "check: the floorplan check passed a bad case"; exit 1; \
	fi
	@while read -r line; do grep -F "$$line" $(call floorplan_case_dir,$*)/check.log || \
	  { echo "check: the bad case did not give: $$line"; exit 1; }; done < $(FLOORPLAN_CASE_$*)/expected.txt
	@echo "check: the floorplan check refused the bad case $(notdir $(FLOORPLAN_CASE_$*)) as expected"

# Slice through scan stitching, for the landing checks
ci-place: $(call level_dir,hiz_slice)/3_global_place.def $(call level_dir,hiz_slice)/scan_chains.txt

# Netlists, layouts and views of the slices of release 1.5, which later work
# must leave as they are. The digests were written from a clean build of that
# release, and the tops' lines stand for layouts that revision 0x04 replaced.
RELEASED_DIRS := hiz_slice hiz_slice_1200 hiz_slice_wide
RELEASED_FILES := $(foreach dir,$(RELEASED_DIRS),$(dir)/synth/1_synth.v $(dir)/6_final.v $(dir)/6_final.def \
  $(dir)/6_final.gds $(foreach view,lef SS.lib TT.lib FF.lib,$(dir)/views/hiz_slice.$(view)))
RELEASE_DIGESTS := runs/release15.sha256
.PHONY: check-released
check-released:
	@echo "check: $(words $(RELEASED_FILES)) files of release 1.5 against $(RELEASE_DIGESTS)"
	@for file in $(RELEASED_FILES); do grep -q "  $$file$$" $(RELEASE_DIGESTS) || \
	  { echo "check: FAIL, $(RELEASE_DIGESTS) holds no digest of $$file"; exit 1; }; done
	@grep -v '^#' $(RELEASE_DIGESTS) | grep -E '  ($(subst $(eval) ,|,$(RELEASED_FILES)))$$' | (cd $(BUILD) && sha256sum --strict -c -)
	@echo "check: every netlist, layout and view of the slices of release 1.5 is unchanged"

# Every level to GDS and its views, a recorded sign-off run of each level,
# then the project's own checks
.PHONY: signoff
signoff:
	@BUILD=$(BUILD) scripts/signoff.sh

# Landing checks, run by .ci/run
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
.PHONY: ci
ci:
	@CI_FUNCTION_CHECKS=$(CI_FUNCTION_CHECKS) scripts/ci.sh

# Picture of the assembled top for the README, drawn from its GDS
# The 1.2 GHz grade's picture stays in its build folder, and the wide
# derivative's stands beside the base's.
PYTHON_EXE ?= python3
PICTURE := $(if $(filter wide,$(VARIANT)),doc/layout_wide.png,$(if $(LEVEL_SUFFIX),$(call level_dir,hiz)/picture.png,doc/layout.png))
.PHONY: picture
picture: $(PICTURE)
$(PICTURE): $(call level_dir,hiz)/6_final.gds flow/hiz/picture.py
	@PICTURE_GDS=$< PICTURE_PNG=$@ PICTURE_WIDTH=700 PICTURE_LAYERS=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	  $(PYTHON_EXE) flow/hiz/picture.py
