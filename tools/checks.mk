# Project checks beyond sign-off

SIM ?= poppy
CHECK_DIR := $(BUILD)/checks$(LEVEL_SUFFIX)
CHECK_THREADS ?= 4

# A run that hangs is ended and fails. The grade picks the constraints and
# the limits of the checks.
CHECK_TIMEOUT ?= 3600
CHECK_RUN = HIZ_GRADE=$(GRADE) HIZ_VARIANT=$(VARIANT) timeout $(CHECK_TIMEOUT) $(PNR) -no_splash -threads $(CHECK_THREADS) -exit
CHECK_SHOW := grep --line-buffered -E '^(FIGURE|[a-z_]+: )'
KIT_MODELS := $(PLATFORM_DIR)/verilog
# The kit's SRAM models OR a written word into the old one, so runs take the project's
SRAM_MODELS := scripts/sram_models.v
# Cells that the RTL places: the clock gates, and the tie cells of the revision
RTL_CELL_MODELS := $(addprefix -v $(KIT_MODELS)/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)

.PHONY: checks check-cases

# Run a check that must fail, then find each expected line in its log
# (name, command, log, expected lines)
define expect_failure
	@mkdir -p $(dir $(3))
	@if $(2) > $(3) 2>&1; then echo "check: $(1) passed a bad case"; exit 1; fi
	@grep -E '^(FIGURE|[a-z_]+: (PASS|FAIL))' $(3) || true
	@while read -r line; do grep -qF -- "$$line" $(3) || { echo "check: $(1) did not give: $$line"; exit 1; }; \
	  done < $(4)
	@echo "check: $(1) refused the bad case as expected"
endef

# Fail plainly on a missing input
require = @for file in $(1); do test -f "$$file" || { echo "check: FAIL, cannot run: missing $$file"; exit 1; }; done

# Four-state simulation after reset
RESET_DIR := $(CHECK_DIR)/reset_unknowns
RESET_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
reset_run = timeout $(CHECK_TIMEOUT) $(SIM) sim --top reset_unknowns_tb --seed 1 --threads $(CHECK_THREADS) -nospecify --timescale 1ns/1ps \
  $(or $(2),$(RESET_RTL)) scripts/reset_unknowns_tb.sv $(RTL_CELL_MODELS) \
  $(SRAM_MODELS) $(1)

.PHONY: check-reset-unknowns check-reset-unknowns-bad
check-reset-unknowns:
	$(call require,$(RESET_RTL) design.json)
	@mkdir -p $(RESET_DIR)
	@$(call reset_run,) 2>&1 | tee $(RESET_DIR)/run.log | $(CHECK_SHOW)
	@grep -q '^reset_unknowns: PASS' $(RESET_DIR)/run.log

# The readout with the reset of rdo_last taken out
UNRESET_RTL := $(RESET_DIR)/unreset/hiz_readout.sv
$(UNRESET_RTL): rtl/hiz_readout.sv
	@mkdir -p $(@D)
	@sed "0,/rdo_last <= 1'b0;/{/rdo_last <= 1'b0;/d}" $< > $@
	@! cmp -s $< $@ || { echo "check: no reset of rdo_last found in $<"; rm $@; exit 1; }

# The design's own assertions fire on every cycle of a core that was never
# reset, so they are left out of that case to keep its log short.
check-reset-unknowns-bad: $(UNRESET_RTL)
	$(call expect_failure,check-reset-unknowns,$(call reset_run,--no-assert +skip_core_reset),$(RESET_DIR)/no_core_reset.log,tests/cases/no_core_reset/expected.txt)
	$(call expect_failure,check-reset-unknowns,$(call reset_run,,$(patsubst rtl/hiz_readout.sv,$(UNRESET_RTL),$(RESET_RTL))),$(RESET_DIR)/unreset_rdo_last.log,tests/cases/unreset_rdo_last/expected.txt)

# Scan shift through every chain of a stitched netlist
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_NETLIST_hiz_slice ?= $(call level_dir,hiz_slice)/3_global_place.v
SCAN_CHAINS_hiz_slice ?= $(call level_dir,hiz_slice)/scan_chains.txt
SCAN_NETLIST_hiz ?= $(call level_dir,hiz)/3_global_place.v
SCAN_CHAINS_hiz ?= $(call level_dir,hiz)/scan_chains.txt
SCAN_CELL_FILES := $(addprefix $(KIT_MODELS)/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)

$(SCAN_DIR)/cells.v: scripts/cell_models.py scripts/scan_flop_models.v $(SCAN_CELL_FILES)
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --own scripts/scan_flop_models.v --output $@ $(SCAN_CELL_FILES)

# Netlists, chain table, defines
scan_run = timeout $(CHECK_TIMEOUT) $(SIM) sim --top scan_shift_tb --seed 1 --threads $(CHECK_THREADS) -nospecify $(3) +chains=$(2) \
  scripts/scan_shift_tb.sv $(1) $(SCAN_DIR)/cells.v $(SRAM_MODELS)

.PHONY: check-scan check-scan-hiz_slice check-scan-hiz check-scan-bad
check-scan: check-scan-hiz_slice check-scan-hiz

check-scan-hiz_slice: $(SCAN_DIR)/cells.v
	$(call require,$(SCAN_NETLIST_hiz_slice) $(SCAN_CHAINS_hiz_slice))
	@echo "scan: hiz_slice, $(SCAN_NETLIST_hiz_slice)"
	@python3 scripts/scan_chain_table.py --level hiz_slice --slice-chains $(SCAN_CHAINS_hiz_slice) \
	  --output $(SCAN_DIR)/hiz_slice.chains
	@$(call scan_run,$(SCAN_NETLIST_hiz_slice),$(SCAN_DIR)/hiz_slice.chains) 2>&1 \
	  | tee $(SCAN_DIR)/hiz_slice.log | $(CHECK_SHOW)
	@grep -q '^scan: PASS' $(SCAN_DIR)/hiz_slice.log

check-scan-hiz: $(SCAN_DIR)/cells.v
	$(call require,$(SCAN_NETLIST_hiz) $(SCAN_NETLIST_hiz_slice) $(SCAN_CHAINS_hiz) $(SCAN_CHAINS_hiz_slice))
	@echo "scan: hiz, $(SCAN_NETLIST_hiz) with $(SCAN_NETLIST_hiz_slice)"
	@python3 scripts/scan_chain_table.py --level hiz --slice-chains $(SCAN_CHAINS_hiz_slice) \
	  --top-chains $(SCAN_CHAINS_hiz) --output $(SCAN_DIR)/hiz.chains
	@$(call scan_run,$(SCAN_NETLIST_hiz) $(SCAN_NETLIST_hiz_slice),$(SCAN_DIR)/hiz.chains,+define+SCAN_TOP) 2>&1 \
	  | tee $(SCAN_DIR)/hiz.log | $(CHECK_SHOW)
	@grep -q '^scan: PASS' $(SCAN_DIR)/hiz.log

check-scan-bad: $(SCAN_DIR)/cells.v
	$(call require,$(SCAN_NETLIST_hiz_slice) $(SCAN_CHAINS_hiz_slice))
	@mkdir -p $(CHECK_DIR)/cases
	@python3 tests/cases/broken_chain/make_case.py --chains $(SCAN_CHAINS_hiz_slice) $(SCAN_NETLIST_hiz_slice) \
	  $(CHECK_DIR)/cases/broken_chain.v
	@python3 scripts/scan_chain_table.py --level hiz_slice --slice-chains $(SCAN_CHAINS_hiz_slice) \
	  --output $(CHECK_DIR)/cases/broken_chain.chains > /dev/null
	$(call expect_failure,check-scan-hiz_slice,$(call scan_run,$(CHECK_DIR)/cases/broken_chain.v,$(CHECK_DIR)/cases/broken_chain.chains),$(CHECK_DIR)/cases/broken_chain.log,tests/cases/broken_chain/expected.txt)

# The four-state run after reset on a routed top, with the slices' netlists
# and the cells' models of the scan run
RESET_NETLIST_TOP ?= $(BUILD)/signoff/hiz$(LEVEL_SUFFIX)/layout/final.v
RESET_NETLIST_SLICE ?= $(BUILD)/signoff/hiz_slice$(LEVEL_SUFFIX)/layout/final.v
RESET_PACKAGE ?= rtl/hiz_pkg.sv
RESET_NETLIST_FILES = $(RESET_PACKAGE) $(RESET_NETLIST_TOP) $(RESET_NETLIST_SLICE) $(SCAN_DIR)/cells.v

.PHONY: check-reset-unknowns-netlist check-reset-unknowns-netlist-bad
check-reset-unknowns-netlist: $(SCAN_DIR)/cells.v
	$(call require,$(RESET_NETLIST_FILES))
	@mkdir -p $(RESET_DIR)
	@echo "reset_unknowns: $(RESET_NETLIST_TOP) with $(RESET_NETLIST_SLICE)"
	@$(call reset_run,,$(RESET_NETLIST_FILES)) 2>&1 | tee $(RESET_DIR)/netlist.log | $(CHECK_SHOW)
	@grep -q '^reset_unknowns: PASS' $(RESET_DIR)/netlist.log

check-reset-unknowns-netlist-bad: $(SCAN_DIR)/cells.v
	$(call require,$(RESET_NETLIST_FILES))
	$(call expect_failure,check-reset-unknowns-netlist,$(call reset_run,--no-assert +skip_core_reset,$(RESET_NETLIST_FILES)),$(RESET_DIR)/netlist_no_core_reset.log,tests/cases/no_core_reset/expected.txt)

# SLVT share, and hold buffer area and count, of the latest layout database of each level
layout_db = $(or $(LAYOUT_DB_$(1)),$(lastword $(sort $(wildcard $(call level_dir,$(1))/[0-9]_*.odb))))
CELL_MIX_DB := $(CHECK_DIR)/cases/cell_mix.odb

$(CELL_MIX_DB): tests/cases/cell_mix/cell_mix.v tests/cases/cell_mix/make_db.tcl
	@mkdir -p $(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) CASE_NETLIST=$< CASE_TOP=cell_mix CASE_DB=$@ \
	  $(CHECK_RUN) tests/cases/cell_mix/make_db.tcl > $(@D)/cell_mix.log 2>&1

.PHONY: check-slvt check-slvt-bad check-hold-area check-hold-area-bad
check-slvt: check-slvt-hiz_slice check-slvt-hiz
check-hold-area: check-hold-area-hiz_slice check-hold-area-hiz

check-slvt-%:
	@test -n "$(call layout_db,$*)" || { echo "check: FAIL, cannot run: no layout database in $(call level_dir,$*)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@CHECK_LEVEL=$* CHECK_DB=$(call layout_db,$*) $(CHECK_RUN) scripts/slvt_share.tcl 2>&1 \
	  | tee $(CHECK_DIR)/slvt_$*.log | $(CHECK_SHOW)

check-hold-area-%:
	@test -n "$(call layout_db,$*)" || { echo "check: FAIL, cannot run: no layout database in $(call level_dir,$*)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@CHECK_LEVEL=$* CHECK_DB=$(call layout_db,$*) $(CHECK_RUN) scripts/hold_buffer_area.tcl 2>&1 \
	  | tee $(CHECK_DIR)/hold_area_$*.log | $(CHECK_SHOW)

check-slvt-bad: $(CELL_MIX_DB)
	$(call expect_failure,check-slvt,CHECK_LEVEL=cell_mix CHECK_DB=$(CELL_MIX_DB) $(CHECK_RUN) scripts/slvt_share.tcl,$(CHECK_DIR)/cases/slvt.log,tests/cases/cell_mix/expected_slvt.txt)

# The made-up block is judged as a slice, so that its three hold cells pass
# the count and its share alone fails
check-hold-area-bad: $(CELL_MIX_DB) check-hold-area-bad-hiz_slice check-hold-area-bad-hiz
	$(call expect_failure,check-hold-area,CHECK_LEVEL=hiz_slice CHECK_DB=$(CELL_MIX_DB) $(CHECK_RUN) scripts/hold_buffer_area.tcl,$(CHECK_DIR)/cases/hold_area.log,tests/cases/cell_mix/expected_hold.txt)

# Each level's latest database with hold cells added to one over its cap.
# The counts are typed in here, not read from the check, so that a cap
# raised in the check lets the case pass and is seen.
HOLD_COUNT_CASE := tests/cases/extra_hold_cells
HOLD_COUNT_CELLS_hiz_slice := 1001
HOLD_COUNT_CELLS_hiz := 901
hold_count_db = $(CHECK_DIR)/cases/extra_hold_cells_$(1).odb

.PHONY: check-hold-area-bad-hiz_slice check-hold-area-bad-hiz
check-hold-area-bad-hiz_slice check-hold-area-bad-hiz: check-hold-area-bad-%:
	@test -n "$(call layout_db,$*)" || { echo "check: FAIL, cannot run: no layout database in $(call level_dir,$*)"; exit 1; }
	@mkdir -p $(CHECK_DIR)/cases
	@CASE_INPUT=$(call layout_db,$*) CASE_DB=$(call hold_count_db,$*) CASE_HOLD_CELLS=$(HOLD_COUNT_CELLS_$*) \
	  $(CHECK_RUN) $(HOLD_COUNT_CASE)/make_case.tcl > $(CHECK_DIR)/cases/extra_hold_cells_$*.log 2>&1 \
	  || { tail -n 5 $(CHECK_DIR)/cases/extra_hold_cells_$*.log; echo "check: FAIL, cannot run: the case of $* was not written"; exit 1; }
	@grep '^case:' $(CHECK_DIR)/cases/extra_hold_cells_$*.log
	$(call expect_failure,check-hold-area-$*,CHECK_LEVEL=$* CHECK_DB=$(call hold_count_db,$*) $(CHECK_RUN) scripts/hold_buffer_area.tcl,$(CHECK_DIR)/cases/hold_count_$*.log,$(HOLD_COUNT_CASE)/expected_$*.txt)

# Pins of each level's hand-off LEF against its pin table
PIN_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
pin_check = python3 scripts/pin_table.py check --level $(1) --lef $(2) --table $(call pin_table,$(1)) --tech-lef $(PIN_TECH_LEF)

.PHONY: check-pins check-pins-hiz_slice check-pins-hiz check-pins-bad
check-pins: check-pins-hiz_slice check-pins-hiz

check-pins-hiz_slice check-pins-hiz: check-pins-%:
	@mkdir -p $(CHECK_DIR)
	@$(call pin_check,$*,$(call level_dir,$*)/views/$*.lef) 2>&1 | tee $(CHECK_DIR)/pins_$*.log | $(CHECK_SHOW)

# The slice's LEF with its clock pin moved by one M4 track, and by one grid step
# The wide derivative's slice has pin tables and expected lines of its own.
CASE_SUFFIX := $(if $(filter wide,$(VARIANT)),_wide)
MOVED_PIN_CASE := tests/cases/moved_pin
MOVED_PIN_DIR := $(CHECK_DIR)/cases/moved_pin
MOVED_PIN_LEF := $(call level_dir,hiz_slice)/views/hiz_slice.lef
check-pins-bad:
	$(call require,$(MOVED_PIN_LEF))
	@mkdir -p $(MOVED_PIN_DIR)
	@python3 $(MOVED_PIN_CASE)/make_case.py --pin clk --dy 0.048 $(MOVED_PIN_LEF) $(MOVED_PIN_DIR)/track.lef
	@python3 $(MOVED_PIN_CASE)/make_case.py --pin clk --dy 0.001 $(MOVED_PIN_LEF) $(MOVED_PIN_DIR)/grid.lef
	$(call expect_failure,check-pins-hiz_slice,$(call pin_check,hiz_slice,$(MOVED_PIN_DIR)/track.lef),$(MOVED_PIN_DIR)/track.log,$(MOVED_PIN_CASE)/expected_track$(CASE_SUFFIX).txt)
	$(call expect_failure,check-pins-hiz_slice,$(call pin_check,hiz_slice,$(MOVED_PIN_DIR)/grid.lef),$(MOVED_PIN_DIR)/grid.log,$(MOVED_PIN_CASE)/expected_grid$(CASE_SUFFIX).txt)

# The wide top's LEF without the first of its M9 VDD straps
ifeq ($(VARIANT),wide)
DROPPED_STRAP_CASE := tests/cases/dropped_strap
DROPPED_STRAP_DIR := $(CHECK_DIR)/cases/dropped_strap
DROPPED_STRAP_LEF := $(call level_dir,hiz)/views/hiz.lef
.PHONY: check-pins-bad-hiz
check-pins-bad: check-pins-bad-hiz
check-pins-bad-hiz:
	$(call require,$(DROPPED_STRAP_LEF))
	@mkdir -p $(DROPPED_STRAP_DIR)
	@python3 $(DROPPED_STRAP_CASE)/make_case.py --pin VDD --port 1 $(DROPPED_STRAP_LEF) $(DROPPED_STRAP_DIR)/hiz.lef
	$(call expect_failure,check-pins-hiz,$(call pin_check,hiz,$(DROPPED_STRAP_DIR)/hiz.lef),$(DROPPED_STRAP_DIR)/check.log,$(DROPPED_STRAP_CASE)/expected.txt)
endif

# Spare cell clusters of each level's final database
SPARE_STAGE ?= 6_final
SPARE_CASE := tests/cases/missing_spare_cluster
SPARE_CASE_DB := $(CHECK_DIR)/cases/missing_spare_cluster.odb

.PHONY: check-spares check-spares-bad
check-spares: check-spares-hiz_slice check-spares-hiz

spare_db = $(or $(SPARE_DB_$(1)),$(call level_dir,$(1))/$(SPARE_STAGE).odb)
check-spares-%:
	$(call require,$(call spare_db,$*))
	@mkdir -p $(CHECK_DIR)
	@CHECK_LEVEL=$* CHECK_DB=$(call spare_db,$*) $(CHECK_RUN) scripts/spare_plan.tcl 2>&1 \
	  | tee $(CHECK_DIR)/spares_$*.log | $(CHECK_SHOW)

# The slice without its plane cluster, or the wide slice without its east strip cluster
$(SPARE_CASE_DB): $(call level_dir,hiz_slice)/$(SPARE_STAGE).odb $(SPARE_CASE)/make_case.tcl
	@mkdir -p $(@D)
	@CASE_INPUT=$< CASE_DB=$@ CASE_CLUSTER=$(if $(CASE_SUFFIX),strip_east,plane) \
	  $(CHECK_RUN) $(SPARE_CASE)/make_case.tcl > $(@D)/missing_spare_cluster.log 2>&1

check-spares-bad: $(SPARE_CASE_DB)
	$(call expect_failure,check-spares,CHECK_LEVEL=hiz_slice CHECK_DB=$(SPARE_CASE_DB) $(CHECK_RUN) scripts/spare_plan.tcl,$(CHECK_DIR)/cases/spares.log,$(SPARE_CASE)/expected$(CASE_SUFFIX).txt)

# The wide top without the east cluster of its lower band
ifeq ($(VARIANT),wide)
SPARE_TOP_CASE_DB := $(CHECK_DIR)/cases/missing_spare_cluster_hiz.odb
$(SPARE_TOP_CASE_DB): $(call level_dir,hiz)/$(SPARE_STAGE).odb $(SPARE_CASE)/make_case.tcl
	@mkdir -p $(@D)
	@CASE_INPUT=$< CASE_DB=$@ CASE_CLUSTER=lower_east \
	  $(CHECK_RUN) $(SPARE_CASE)/make_case.tcl > $(@D)/missing_spare_cluster_hiz.log 2>&1

.PHONY: check-spares-bad-hiz
check-spares-bad: check-spares-bad-hiz
check-spares-bad-hiz: $(SPARE_TOP_CASE_DB)
	$(call expect_failure,check-spares,CHECK_LEVEL=hiz CHECK_DB=$(SPARE_TOP_CASE_DB) $(CHECK_RUN) scripts/spare_plan.tcl,$(CHECK_DIR)/cases/spares_hiz.log,$(SPARE_CASE)/expected_wide_hiz.txt)
endif

# Flat timing across both levels, from the netlists and parasitics that sign-off writes
FLAT_TOP_SIGNOFF ?= $(BUILD)/signoff/hiz$(LEVEL_SUFFIX)
FLAT_SLICE_SIGNOFF ?= $(BUILD)/signoff/hiz_slice$(LEVEL_SUFFIX)
FLAT_TOP_NETLIST ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_SIGNOFF)/layout/final.v
FLAT_TOP_DEF ?= $(call level_dir,hiz)/6_final.def
FLAT_TOP_SPEF_SS ?= $(FLAT_TOP_SIGNOFF)/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= $(FLAT_TOP_SIGNOFF)/parasitics/FF.spef
FLAT_SLICE_SPEF_SS ?= $(FLAT_SLICE_SIGNOFF)/parasitics/SS.spef
FLAT_SLICE_SPEF_FF ?= $(FLAT_SLICE_SIGNOFF)/parasitics/FF.spef
FLAT_SDC_func ?= constraints/hiz.func.sdc
FLAT_SDC_shift ?= constraints/hiz.shift.sdc
FLAT_NAME ?= flat

# Script, mode, corner
flat_env = PLATFORM_DIR=$(PLATFORM_DIR) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=$(FLAT_SDC_$(2)) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_TOP_DEF=$(FLAT_TOP_DEF) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(3)) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_$(3)) \
  FLAT_SLICE_SPEF_BY_INSTANCE="$(FLAT_SLICE_SPEF_BY_INSTANCE)" FLAT_REPORTS=$(CHECK_DIR)/$(FLAT_NAME)
flat_run = @mkdir -p $(CHECK_DIR)/$(FLAT_NAME); $(call flat_env,$(1),$(2),$(3)) $(CHECK_RUN) scripts/$(1).tcl 2>&1 \
  | tee $(CHECK_DIR)/$(FLAT_NAME)/$(1)_$(2)_$(3).log | $(CHECK_SHOW)

FLAT_TIMING := $(foreach mode,func shift,$(foreach corner,SS FF,check-flat-timing-$(mode)-$(corner)))
.PHONY: check-flat check-flat-timing check-clock-skew check-clock-insertion check-slice-latency $(FLAT_TIMING)
check-flat: check-flat-timing check-clock-skew check-clock-insertion check-slice-latency
check-flat-timing: $(FLAT_TIMING)
check-clock-skew: check-clock-skew-SS check-clock-skew-FF
check-clock-insertion: check-clock-insertion-SS check-clock-insertion-FF

$(FLAT_TIMING): check-flat-timing-%:
	$(call flat_run,flat_timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

check-clock-skew-%:
	$(call flat_run,clock_skew,func,$*)

check-clock-insertion-%:
	$(call flat_run,clock_insertion,func,$*)

# The latency budget is set at SS
check-slice-latency:
	$(call flat_run,slice_latency,func,SS)

# SRAM clock lead over the register mean in each placement, at SS
.PHONY: check-sram-lead
check-sram-lead:
	$(call flat_run,sram_lead,func,SS)

# The same with slice 3's SRAM clock trunk made slow, which must fail
SRAM_LEAD_CASE := tests/cases/slow_sram_branch
$(CHECK_DIR)/cases/slow_sram_branch.spef: $(FLAT_SLICE_SPEF_SS) $(SRAM_LEAD_CASE)/make_case.py
	@mkdir -p $(@D)
	@python3 $(SRAM_LEAD_CASE)/make_case.py $< $@

.PHONY: check-sram-lead-bad
check-sram-lead-bad: $(CHECK_DIR)/cases/slow_sram_branch.spef
	$(call expect_failure,check-sram-lead,$(MAKE) --no-print-directory check-sram-lead FLAT_NAME=cases/sram_lead_bad \
	  FLAT_SLICE_SPEF_BY_INSTANCE="u_slice3 $(CHECK_DIR)/cases/slow_sram_branch.spef",$(CHECK_DIR)/cases/sram_lead_bad.log,$(SRAM_LEAD_CASE)/expected.txt)

# Preview of the flat checks on the placed databases, with parasitics estimated from placement
PREVIEW_DIR := $(CHECK_DIR)/preview
PREVIEW_BUILD ?= $(BUILD)
PREVIEW_STAGE ?= 3_2_scan_stitch
PREVIEW_NETLIST ?= 3_global_place

.PHONY: check-flat-preview
check-flat-preview:
	$(call require,$(foreach level,hiz hiz_slice,$(PREVIEW_BUILD)/$(level)$(LEVEL_SUFFIX)/$(PREVIEW_STAGE).odb \
	  $(PREVIEW_BUILD)/$(level)$(LEVEL_SUFFIX)/$(PREVIEW_NETLIST).v) $(PREVIEW_BUILD)/hiz$(LEVEL_SUFFIX)/$(PREVIEW_NETLIST).def)
	@mkdir -p $(PREVIEW_DIR)
	@for level in hiz hiz_slice; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=$(PREVIEW_BUILD)/$$level$(LEVEL_SUFFIX)/$(PREVIEW_STAGE).odb \
	  CHECK_SPEF=$(PREVIEW_DIR)/$$level.spef $(CHECK_RUN) scripts/estimate_spef.tcl 2>&1 \
	  | tee $(PREVIEW_DIR)/$${level}_spef.log | $(CHECK_SHOW) || exit 1; done
	$(MAKE) --no-print-directory -k check-flat FLAT_NAME=preview \
	  FLAT_TOP_NETLIST=$(PREVIEW_BUILD)/hiz$(LEVEL_SUFFIX)/$(PREVIEW_NETLIST).v \
	  FLAT_SLICE_NETLIST=$(PREVIEW_BUILD)/hiz_slice$(LEVEL_SUFFIX)/$(PREVIEW_NETLIST).v \
	  FLAT_TOP_DEF=$(PREVIEW_BUILD)/hiz$(LEVEL_SUFFIX)/$(PREVIEW_NETLIST).def \
	  FLAT_TOP_SPEF_SS=$(PREVIEW_DIR)/hiz.spef FLAT_TOP_SPEF_FF=$(PREVIEW_DIR)/hiz.spef \
	  FLAT_SLICE_SPEF_SS=$(PREVIEW_DIR)/hiz_slice.spef FLAT_SLICE_SPEF_FF=$(PREVIEW_DIR)/hiz_slice.spef

# A made-up hierarchy that meets every flat target, and the same with one slice's clock wire broken
FLAT_CASE := tests/cases/flat_clock
flat_case = FLAT_SDC_func=$(FLAT_CASE)/constraints.sdc FLAT_TOP_NETLIST=$(FLAT_CASE)/top.v \
  FLAT_SLICE_NETLIST=$(FLAT_CASE)/slice.v FLAT_TOP_DEF=$(FLAT_CASE)/top.def \
  FLAT_TOP_SPEF_SS=$(FLAT_CASE)/top.spef FLAT_SLICE_SPEF_SS=$(FLAT_CASE)/slice.spef

$(CHECK_DIR)/cases/slice_slow_clock.spef: $(FLAT_CASE)/slice.spef
	@mkdir -p $(@D)
	@sed -e 's/^1 u_clk_root:Y clk_root:1 40$$/1 u_clk_root:Y clk_root:1 120000/' $< > $@
	@! cmp -s $< $@ || { echo "check: the clock wire of the case was not changed"; rm $@; exit 1; }

.PHONY: check-flat-good check-flat-bad
check-flat-good:
	@$(MAKE) --no-print-directory check-flat-timing-func-SS check-clock-skew-SS check-clock-insertion-SS \
	  check-slice-latency FLAT_NAME=cases/flat_good $(flat_case)

FLAT_BAD := $(flat_case) FLAT_NAME=cases/flat_bad \
  FLAT_SLICE_SPEF_BY_INSTANCE="u_slice3 $(CHECK_DIR)/cases/slice_slow_clock.spef"
check-flat-bad: $(CHECK_DIR)/cases/slice_slow_clock.spef
	$(call expect_failure,check-flat-timing,$(MAKE) --no-print-directory check-flat-timing-func-SS $(FLAT_BAD),$(CHECK_DIR)/cases/flat_bad/timing.log,$(FLAT_CASE)/expected_timing.txt)
	$(call expect_failure,check-clock-skew,$(MAKE) --no-print-directory check-clock-skew-SS $(FLAT_BAD),$(CHECK_DIR)/cases/flat_bad/skew.log,$(FLAT_CASE)/expected_skew.txt)
	$(call expect_failure,check-clock-insertion,$(MAKE) --no-print-directory check-clock-insertion-SS $(FLAT_BAD),$(CHECK_DIR)/cases/flat_bad/insertion.log,$(FLAT_CASE)/expected_insertion.txt)
	$(call expect_failure,check-slice-latency,$(MAKE) --no-print-directory check-slice-latency $(FLAT_BAD),$(CHECK_DIR)/cases/flat_bad/latency.log,$(FLAT_CASE)/expected_latency.txt)

# Synthesized netlist against the RTL of an earlier revision
# A change after the RTL freeze must keep the function. The RTL files of the
# level are taken from FROZEN_REV as they were, and the job is the one of the
# synthesized netlist, with the reference built from those files.
FROZEN_REV ?= a268503

FROZEN_CHECKS := $(foreach level,$(SYNTH_LEVELS),equivalence-$(level)-frozen)
.PHONY: $(FROZEN_CHECKS)
$(FROZEN_CHECKS): equivalence-%-frozen: $(BUILD)/%/synth/1_synth.v
	@echo "eqcheck: $* synthesized netlist against its RTL at $(FROZEN_REV)"
	rm -rf $(BUILD)/$*/synth/frozen_eq
	mkdir -p $(BUILD)/$*/synth/frozen_eq/in $(BUILD)/$*/synth/frozen_eq/rtl
	git archive $(FROZEN_REV) $(call synth_rtl,$*) | tar -x -C $(BUILD)/$*/synth/frozen_eq/rtl
	cd $(BUILD)/$*/synth/frozen_eq/rtl && $(call eq_ref,$*,$(call synth_libs,$*),../in/ref.v,)
	cp $< $(BUILD)/$*/synth/frozen_eq/in/net.v
	cp -r $(<D)/stages $(BUILD)/$*/synth/frozen_eq/in/stages
	$(call eq_job,$*,$(call synth_libs,$*),tools/eqcheck/synth.yaml.in,$(BUILD)/$*/synth/frozen_eq/job.yaml,$(BUILD)/$*/synth/frozen_eq/in/ref.v)
	set -o pipefail; cd "$$(realpath $(BUILD)/$*/synth/frozen_eq)" && eqcheck --config job.yaml 2>&1 | tee eqcheck.log
	@echo "eqcheck: the synthesized $* equals its RTL at $(FROZEN_REV)"

# Negative-base part select in Verilator and in the simulator
# Verilator 5.046 reads the field at bank 0 whatever the bank, so the target
# fails while that stands. It is not part of checks.
PART_SELECT_CASE := tests/cases/negative_part_select
PART_SELECT_DIR := $(CHECK_DIR)/part_select
PART_SELECT_FILES := $(PART_SELECT_CASE)/part_select.v $(PART_SELECT_CASE)/part_select_tb.sv

.PHONY: check-part-select
check-part-select:
	$(call require,$(PART_SELECT_FILES))
	@mkdir -p $(PART_SELECT_DIR)
	@echo "part_select: $$(verilator --version)"
	@verilator --binary --timing -Wno-fatal -Wno-lint --top-module part_select_tb --Mdir $(PART_SELECT_DIR)/verilator \
	  -o part_select_tb $(PART_SELECT_FILES) > $(PART_SELECT_DIR)/verilator_build.log 2>&1 \
	  || { echo "part_select: FAIL, cannot run: Verilator build, see $(PART_SELECT_DIR)/verilator_build.log"; exit 1; }
	@$(PART_SELECT_DIR)/verilator/part_select_tb 2>&1 | tee $(PART_SELECT_DIR)/verilator.log | grep '^part_select'
	@echo "part_select: $$($(SIM) --version 2>&1 | head -1)"
	@timeout $(CHECK_TIMEOUT) $(SIM) sim --top part_select_tb --seed 1 $(PART_SELECT_FILES) 2>&1 \
	  | tee $(PART_SELECT_DIR)/sim.log | grep '^part_select'
	@grep -q '^part_select: PASS' $(PART_SELECT_DIR)/sim.log || { echo "part_select: FAIL, the simulator misreads too"; exit 1; }
	@grep -q '^part_select: PASS' $(PART_SELECT_DIR)/verilator.log || { echo "part_select: FAIL, Verilator and the simulator differ"; exit 1; }
	@echo "part_select: PASS, both read the field at 16 times the bank"

# Write-back cases of the resident run, with a watcher bound into every bank
# controller to show that the port sequences reach them. The bench itself keeps
# to the ports, so sign-off's runs cannot show it. The runs take the bench of
# the revision, which make bench-src patches in $(BENCH_SRC), because the
# locked bench expects revision 0x01's LAT_MAX.
WRITE_BACK_DIR := $(CHECK_DIR)/write_back
WRITE_BACK_BENCH = $(addprefix $(BENCH_SRC)/,model/hiz_model.sv tb/hiz_stimulus.sv tb/hiz_bench_if.sv tb/hiz_bench.sv \
  tb/hiz_tb.sv tb/probes/hiz_slot_watch.sv)
write_back_rtl = $(patsubst rtl/hiz_bank_ctrl.sv,$(2),$(RESET_RTL))

# Run folder, bank controller
write_back_run = rm -rf $(1) && mkdir -p $(1) \
  && { timeout $(CHECK_TIMEOUT) $(SIM) sim --top hiz_tb --seed 1 --threads $(CHECK_THREADS) -nospecify --timescale 1ns/1ps \
  $(SRAM_MODELS) $(call write_back_rtl,,$(2)) $(WRITE_BACK_BENCH) $(RTL_CELL_MODELS) \
  +test=resident > $(1)/run.log 2>&1 \
  || { grep -m 4 -E 'rror|Scope:|BENCH FAIL' $(1)/run.log; echo "write_back: FAIL, the run ended with an error, see $(1)/run.log"; exit 1; }; } \
  && { grep -E 'idle cycles before V|offset [0-9]+:|BENCH' $(1)/run.log | head -30; true; } \
  && { ! grep -q 'no write-back probe compiled in' $(1)/run.log || { echo "write_back: FAIL, no watcher was bound"; exit 1; }; } \
  && { grep -q '^BENCH PASS' $(1)/run.log || { echo "write_back: FAIL, see $(1)/run.log"; exit 1; }; } \
  && echo "write_back: PASS, both cases reached and their readouts checked"

.PHONY: check-write-back check-write-back-bad
check-write-back: bench-src
	$(call require,$(RESET_RTL) $(WRITE_BACK_BENCH) scripts/sram_models.v)
	@$(call write_back_run,$(WRITE_BACK_DIR)/design,rtl/hiz_bank_ctrl.sv)

# Bank controllers in which every slot matches a word that one slot holds,
# and that reopen a slot to a write-back while a fill still reads it
BOTH_SLOTS_RTL := $(WRITE_BACK_DIR)/both_slots/rtl/hiz_bank_ctrl.sv
REOPENED_SLOT_RTL := $(WRITE_BACK_DIR)/reopened_slot/rtl/hiz_bank_ctrl.sv
$(BOTH_SLOTS_RTL): rtl/hiz_bank_ctrl.sv
	@mkdir -p $(@D)
	@sed 's/assign slot_match\[slot\] = slot_valid\[slot\] && slot_word\[slot\] == head_word;/assign slot_match[slot] = |(slot_valid \& {slot_word[1] == head_word, slot_word[0] == head_word});/' $< > $@
	@! cmp -s $< $@ || { echo "check: no slot match found in $<"; rm $@; exit 1; }
$(REOPENED_SLOT_RTL): rtl/hiz_bank_ctrl.sv
	@mkdir -p $(@D)
	@sed 's/read1_slot == write_slot/read1_slot != write_slot/' $< > $@
	@! cmp -s $< $@ || { echo "check: no slot guard found in $<"; rm $@; exit 1; }

check-write-back-bad: bench-src $(BOTH_SLOTS_RTL) $(REOPENED_SLOT_RTL)
	$(call require,$(RESET_RTL) $(WRITE_BACK_BENCH) $(SRAM_MODELS))
	$(call expect_failure,check-write-back,( $(call write_back_run,$(WRITE_BACK_DIR)/both_slots/run,$(BOTH_SLOTS_RTL)) ),$(WRITE_BACK_DIR)/both_slots.log,tests/cases/both_slots/expected.txt)
	$(call expect_failure,check-write-back,( $(call write_back_run,$(WRITE_BACK_DIR)/reopened_slot/run,$(REOPENED_SLOT_RTL)) ),$(WRITE_BACK_DIR)/reopened_slot.log,tests/cases/reopened_slot/expected.txt)

# Read cycle of the plane evaluator's depth in every slice, in each bench run
# of the slice's sign-off, with a checker bound into the four slices. The proof
# of the evaluator's start mutant assumes this read cycle, and the bench
# itself keeps to the ports, so sign-off's runs cannot check it. The bench is
# the revision's, as for the write-back cases.
PLANE_READ_DIR := $(CHECK_DIR)/plane_read
PLANE_READ_BENCH = $(addprefix $(BENCH_SRC)/,model/hiz_model.sv tb/hiz_stimulus.sv tb/hiz_bench_if.sv tb/hiz_bench.sv \
  tb/hiz_tb.sv) formal/hiz_plane_read_check.sv
PLANE_READ_DESIGN := designs/hiz_slice.json
plane_read_plusargs = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(PLANE_READ_DESIGN)

# Run folder, defines, bench runs (one set of plusargs a line), RTL if not the design's
plane_read_run = rm -rf $(1) && mkdir -p $(1) && $(3) | { failed=0; runs=0; \
  while read -r plusargs; do \
    name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); log=$(1)/$$name.log; runs=$$((runs + 1)); \
    timeout $(CHECK_TIMEOUT) $(SIM) sim --top hiz_tb --seed 1 --threads $(CHECK_THREADS) -nospecify --timescale 1ns/1ps $(2) \
      $(SRAM_MODELS) $(or $(4),$(RESET_RTL)) $(PLANE_READ_BENCH) $(RTL_CELL_MODELS) $$plusargs > $$log 2>&1; code=$$?; \
    bound=$$(grep -c '^plane_read: checker bound in hiz_tb\.dut\.u_slice[0-3]\.' $$log); \
    judged=$$(grep -c '^plane_read: hiz_tb\.dut\.u_slice[0-3]\.u_plane_read_check: [0-9]* starts' $$log); \
    starts=$$(awk '/^plane_read: hiz_tb\.dut\.u_slice[0-3]\.u_plane_read_check: [0-9]+ starts/ {sum += $$3} END {print sum + 0}' $$log); \
    if grep -q 'plane_read: FAIL' $$log; then \
      grep -m 4 'plane_read: FAIL' $$log; echo "plane_read: $$name: FAIL, see $$log"; failed=$$((failed + 1)); \
    elif [ $$code -ne 0 ] || ! grep -q '^BENCH PASS' $$log; then \
      grep -m 4 -E 'rror|Scope:|BENCH FAIL' $$log; echo "plane_read: $$name: FAIL, the run ended with exit $$code and no BENCH PASS, see $$log"; \
      failed=$$((failed + 1)); \
    elif [ "$$bound" -ne 4 ] || [ "$$judged" -ne 4 ]; then \
      echo "plane_read: $$name: FAIL, cannot run: $$bound checkers bound and $$judged reported, where 4 were expected"; \
      failed=$$((failed + 1)); \
    elif [ "$$starts" -eq 0 ]; then \
      echo "plane_read: $$name: FAIL, no slice started an update, so nothing was judged"; failed=$$((failed + 1)); \
    else \
      echo "plane_read: $$name: pass, $$starts starts over four slices"; \
    fi; \
  done; \
  if [ $$runs -eq 0 ]; then echo "plane_read: FAIL, cannot run: no bench run in $(PLANE_READ_DESIGN)"; exit 1; fi; \
  if [ $$failed -ne 0 ]; then echo "plane_read: FAIL in $$failed of $$runs runs"; exit 1; fi; \
  echo "plane_read: PASS, depth read exactly 3 cycles after each start, and start only while offered, in $$runs runs"; }

.PHONY: check-plane-read check-plane-read-bad
check-plane-read: bench-src
	$(call require,$(RESET_RTL) $(PLANE_READ_BENCH) $(PLANE_READ_DESIGN) $(SRAM_MODELS))
	@mkdir -p $(PLANE_READ_DIR)
	@$(call plane_read_run,$(PLANE_READ_DIR)/design,,$(plane_read_plusargs)) 2>&1 | tee $(PLANE_READ_DIR)/design.log

# The checker with the read taken one cycle early and one cycle late, and a
# slice whose evaluator starts on every head that it consumes, commands too,
# each on the latency run alone
PLANE_READ_CASE := tests/cases/plane_read
PLANE_START_RTL := $(PLANE_READ_DIR)/start_on_consume/rtl/hiz_slice.sv
$(PLANE_START_RTL): rtl/hiz_slice.sv
	@mkdir -p $(@D)
	@sed 's/^    \.start       (consume \&\& head_update),$$/    .start       (consume),/' $< > $@
	@! cmp -s $< $@ || { echo "check: no start of the plane evaluator found in $<"; rm $@; exit 1; }

check-plane-read-bad: bench-src $(PLANE_START_RTL)
	$(call require,$(RESET_RTL) $(PLANE_READ_BENCH) $(SRAM_MODELS))
	$(call expect_failure,check-plane-read,( $(call plane_read_run,$(PLANE_READ_DIR)/early,+define+PLANE_READ_DELAY=2,echo +test=latency) ),$(PLANE_READ_DIR)/early.log,$(PLANE_READ_CASE)/expected_early.txt)
	$(call expect_failure,check-plane-read,( $(call plane_read_run,$(PLANE_READ_DIR)/late,+define+PLANE_READ_DELAY=4,echo +test=latency) ),$(PLANE_READ_DIR)/late.log,$(PLANE_READ_CASE)/expected_late.txt)
	$(call expect_failure,check-plane-read,( $(call plane_read_run,$(PLANE_READ_DIR)/start_on_consume/run,,echo +test=latency,$(patsubst rtl/hiz_slice.sv,$(PLANE_START_RTL),$(RESET_RTL))) ),$(PLANE_READ_DIR)/start_on_consume.log,$(PLANE_READ_CASE)/expected_start.txt)

# Bad cases of the checks on the top's cones: the top synthesized from a copy
# of rtl/ with the case's patch applied. The copy is made again when a source
# or the patch changes by content, and it is the same in every build.
CONE_CASES := apb_code_restart unregistered_reset_view uncleared_request
case_netlist = $(BUILD)/case_$(1)/synth/1_synth.v
.PRECIOUS: $(BUILD)/case_%/src.sha256 $(BUILD)/case_%/src/patched

$(BUILD)/case_%/src.sha256: FORCE
	@mkdir -p $(@D)
	@{ find rtl -type f | LC_ALL=C sort | xargs sha256sum; sha256sum tests/cases/$*/rtl.patch; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/case_%/src/patched: $(BUILD)/case_%/src.sha256
	@echo "case: copy rtl into $(@D), apply tests/cases/$*/rtl.patch"
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r rtl $(@D)/
	@patch -d $(@D) -p1 --batch --forward --no-backup-if-mismatch --quiet < tests/cases/$*/rtl.patch \
	  || { echo "case: FAIL, cannot run: tests/cases/$*/rtl.patch does not apply"; exit 1; }
	@touch $@

$(foreach case,$(CONE_CASES),$(BUILD)/case_$(case)/synth/inputs.sha): $(BUILD)/case_%/synth/inputs.sha: $(BUILD)/case_%/src/patched

# Registers of other domains whose data, enable or reset cone reaches an APB
# register, on a routed top with the slices as their timing view. The bad
# case restarts LAT_MAX from the APB command code at the copy, as revision
# 0x02 did.
APB_CONE_DIR := $(CHECK_DIR)/apb_cone
APB_CONE_NETLIST ?= $(call level_dir,hiz)/6_final.v
APB_CONE_SLICE_LIB ?= $(call level_dir,hiz_slice)/views/hiz_slice.SS.lib
APB_CONE_BAD_NETLIST ?= $(call case_netlist,apb_code_restart)
APB_CONE_BAD_SLICE_LIB ?= $(APB_CONE_SLICE_LIB)
APB_CONE_SDC ?= $(CONSTRAINTS)/hiz.func.sdc

# Netlist, slice timing view, list of registers
apb_cone_run = PLATFORM_DIR=$(PLATFORM_DIR) APB_CONE_NETLIST=$(1) APB_CONE_SLICE_LIB=$(2) APB_CONE_LIST=$(3) \
  APB_CONE_SDC=$(APB_CONE_SDC) $(CHECK_RUN) scripts/apb_cone.tcl

.PHONY: check-apb-cone check-apb-cone-bad
check-apb-cone:
	@mkdir -p $(APB_CONE_DIR)
	@$(call apb_cone_run,$(APB_CONE_NETLIST),$(APB_CONE_SLICE_LIB),$(APB_CONE_DIR)/registers.txt) 2>&1 | tee $(APB_CONE_DIR)/run.log | $(CHECK_SHOW)

check-apb-cone-bad: $(APB_CONE_BAD_NETLIST)
	$(call expect_failure,check-apb-cone,$(call apb_cone_run,$(APB_CONE_BAD_NETLIST),$(APB_CONE_BAD_SLICE_LIB),$(CHECK_DIR)/cases/apb_code_restart.txt),$(CHECK_DIR)/cases/apb_code_restart.log,tests/cases/apb_code_restart/expected.txt)

# Logic that the APB domain's view of the core reset reaches, on a routed top.
# Only the registered view and STATUS reads may take the synchronizer's
# output, because rst_n clears it asynchronously at any point of an access,
# and it must clear the request to the core. The bad cases decide from the
# view without its register, and leave the request uncleared.
RESET_VIEW_DIR := $(CHECK_DIR)/reset_view
RESET_VIEW_NETLIST ?= $(call level_dir,hiz)/6_final.v
RESET_VIEW_SLICE_LIB ?= $(call level_dir,hiz_slice)/views/hiz_slice.SS.lib
RESET_VIEW_BAD_NETLIST ?= $(call case_netlist,unregistered_reset_view)
RESET_VIEW_UNCLEARED_NETLIST ?= $(call case_netlist,uncleared_request)

# Netlist, slice timing view
reset_view_run = PLATFORM_DIR=$(PLATFORM_DIR) RESET_VIEW_NETLIST=$(1) RESET_VIEW_SLICE_LIB=$(2) \
  $(CHECK_RUN) scripts/reset_view_cone.tcl

.PHONY: check-reset-view check-reset-view-bad
check-reset-view:
	@mkdir -p $(RESET_VIEW_DIR)
	@$(call reset_view_run,$(RESET_VIEW_NETLIST),$(RESET_VIEW_SLICE_LIB)) 2>&1 | tee $(RESET_VIEW_DIR)/run.log | $(CHECK_SHOW)

check-reset-view-bad: $(RESET_VIEW_BAD_NETLIST) $(RESET_VIEW_UNCLEARED_NETLIST)
	$(call expect_failure,check-reset-view,$(call reset_view_run,$(RESET_VIEW_BAD_NETLIST),$(RESET_VIEW_SLICE_LIB)),$(CHECK_DIR)/cases/unregistered_reset_view.log,tests/cases/unregistered_reset_view/expected.txt)
	$(call expect_failure,check-reset-view,$(call reset_view_run,$(RESET_VIEW_UNCLEARED_NETLIST),$(RESET_VIEW_SLICE_LIB)),$(CHECK_DIR)/cases/uncleared_request.log,tests/cases/uncleared_request/expected.txt)

# Every project check, and every bad case
checks: check-reset-unknowns check-write-back check-plane-read check-scan check-slvt check-hold-area check-pins check-spares check-flat check-sram-lead \
  boundary-timing check-apb-cone check-reset-view
check-cases: check-reset-unknowns-bad check-reset-unknowns-netlist-bad check-write-back-bad check-plane-read-bad check-scan-bad check-slvt-bad \
  check-hold-area-bad check-pins-bad check-spares-bad check-flat-good check-flat-bad check-sram-lead-bad boundary-timing-bad \
  check-apb-cone-bad check-reset-view-bad

# Slack at the slice boundary, flat against the slice's timing view, at SS and FF
# The flat slack must be 0 or more, setup at SS and hold at FF, both into and
# out of the slices. The view's slack is printed beside it. Every part runs
# before the target gives its verdict.
BOUNDARY := $(foreach view,flat abstract,$(foreach corner,SS FF,boundary-timing-$(view)-$(corner)))
BOUNDARY_NAME ?= boundary
BOUNDARY_SLICE_VIEWS ?= $(call level_dir,hiz_slice)/views
.PHONY: boundary-timing $(BOUNDARY)
boundary-timing:
	@failed=""; for part in $(BOUNDARY); do $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; done; \
	  if [ -n "$$failed" ]; then echo "boundary_timing: FAIL in$$failed"; exit 1; fi; \
	  echo "boundary_timing: PASS, flat slack at the slice boundary 0 or more at SS and FF"

$(BOUNDARY): boundary-timing-%:
	@mkdir -p $(CHECK_DIR)/$(BOUNDARY_NAME)
	@BOUNDARY_VIEW=$(word 1,$(subst -, ,$*)) BOUNDARY_SLICE_LIB=$(BOUNDARY_SLICE_VIEWS)/hiz_slice.$(word 2,$(subst -, ,$*)).lib \
	  $(call flat_env,boundary_timing,func,$(word 2,$(subst -, ,$*))) FLAT_REPORTS=$(CHECK_DIR)/$(BOUNDARY_NAME) \
	  $(CHECK_RUN) scripts/boundary_timing.tcl 2>&1 | tee $(CHECK_DIR)/$(BOUNDARY_NAME)/$*.log | $(CHECK_SHOW)

# The made-up hierarchy with the output wire of every slice at 1 Mohm,
# which must fail flat setup out of the slices
SLOW_OUTPUT_CASE := tests/cases/slow_slice_output
$(CHECK_DIR)/cases/slice_slow_output.spef: $(FLAT_CASE)/slice.spef
	@mkdir -p $(@D)
	@sed -e 's/^2 q:1 q 20$$/2 q:1 q 1000000/' $< > $@
	@! cmp -s $< $@ || { echo "check: the output wire of the case was not changed"; rm $@; exit 1; }

.PHONY: boundary-timing-bad
boundary-timing-bad: $(CHECK_DIR)/cases/slice_slow_output.spef
	$(call expect_failure,boundary-timing,$(MAKE) --no-print-directory boundary-timing-flat-SS $(flat_case) \
	  BOUNDARY_NAME=cases/boundary_bad FLAT_SLICE_SPEF_SS=$(CHECK_DIR)/cases/slice_slow_output.spef,$(CHECK_DIR)/cases/boundary_bad.log,$(SLOW_OUTPUT_CASE)/expected.txt)
