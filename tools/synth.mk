# Synthesis and equivalence rules

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
SYNTH_THREADS ?= 4
SYNTH_MAX_SLVT_PCT ?= 32
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 3600

empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = $(subst $(space),$(comma)$(space),$(strip $(foreach word,$(1),'$(word)')))

# Libraries at the slow corner
# Synthesis takes its flip-flops from the RVT set alone. The layout flow may
# use every flavour, so its netlist is proved with all of them. The SRAM
# views go last, because the first file sets the units.
SYNTH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT ?= R L SL
flavour_libs = $(foreach vt,$(1),\
  $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz)
sequential_libs = $(foreach vt,$(1),$(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
SYNTH_SRAM_LIBS := $(SYNTH_LIB_DIR)/fakeram_256x128.lib $(SYNTH_LIB_DIR)/fakeram_256x64.lib

# Levels of the grade that make builds
SYNTH_LEVELS := hiz_slice$(LEVEL_SUFFIX) hiz$(LEVEL_SUFFIX)
hiz_slice_DESIGN := designs/hiz_slice.json
hiz_slice_SDC := constraints/hiz_slice.func.sdc
hiz_slice_RESETS := rst_n
hiz_slice_CLOCKS := clk
hiz_slice_CONTROL_RULE := on
hiz_slice_BLACKBOX :=
hiz_slice_MACRO_LIBS := $(SYNTH_SRAM_LIBS)
hiz_DESIGN := design.json
hiz_SDC := constraints/hiz.func.sdc
hiz_RESETS := rst_n apb_rst_n
hiz_CLOCKS := clk apb_clk
hiz_BLACKBOX := hiz_slice
hiz_MACRO_LIBS :=

# eqcheck guards clocks against new pulses only with one clock. At the top
# that rule is off, and the crossings rest on the sign-off crossing check.
hiz_CONTROL_RULE := off

# The 1.2 GHz grade
# Its logic cells come from LVT and SLVT, and RVT is left to registers, clock
# gates and tie cells. With RVT logic as well, the slice's cell area grew by
# 65 um2 at 833 ps and the start of placement reached 57.5%, over its bound
# of 57%.
define grade_level
$(1)_1200_TOP := $(1)
$(1)_1200_DESIGN := designs/$(1)_1200.json
$(1)_1200_SDC := $$($(1)_SDC)
$(1)_1200_RESETS := $$($(1)_RESETS)
$(1)_1200_CLOCKS := $$($(1)_CLOCKS)
$(1)_1200_BLACKBOX := $$($(1)_BLACKBOX)
$(1)_1200_MACRO_LIBS := $$($(1)_MACRO_LIBS)
$(1)_1200_CONTROL_RULE := $$($(1)_CONTROL_RULE)
$(1)_1200_GRADE := 1200
$(1)_1200_REGISTER_ONLY_VT := R
endef
$(eval $(call grade_level,hiz_slice))
$(eval $(call grade_level,hiz))

# The wide derivative, at 1.0 GHz
# Its slice takes the depth bank wrapper of two 256x64 macros. The top's
# RTL is the base's, with the slice as a black box.
define variant_level
$(1)_wide_TOP := $(1)
$(1)_wide_DESIGN := designs/$(1)_wide.json
$(1)_wide_SDC := $$($(1)_SDC)
$(1)_wide_RESETS := $$($(1)_RESETS)
$(1)_wide_CLOCKS := $$($(1)_CLOCKS)
$(1)_wide_BLACKBOX := $$($(1)_BLACKBOX)
$(1)_wide_MACRO_LIBS := $$($(1)_MACRO_LIBS)
$(1)_wide_CONTROL_RULE := $$($(1)_CONTROL_RULE)
$(1)_wide_VARIANT := wide
endef
$(eval $(call variant_level,hiz_slice))
$(eval $(call variant_level,hiz))

# Bad cases of the checks on the top's cones
# Each is the top's RTL with one change, synthesized with the top's settings
# from a copy of rtl/ that checks.mk patches in the case's own folder.
define case_level
$(1)_TOP := hiz
$(1)_DESIGN := $$(hiz_DESIGN)
$(1)_RTL = $$(patsubst rtl/%,$(BUILD)/$(1)/src/rtl/%,$$(call synth_rtl,hiz))
$(1)_SDC := $$(hiz_SDC)
$(1)_RESETS := $$(hiz_RESETS)
$(1)_BLACKBOX := $$(hiz_BLACKBOX)
$(1)_MACRO_LIBS := $$(hiz_MACRO_LIBS)
endef
$(eval $(call case_level,case_apb_code_restart))
$(eval $(call case_level,case_unregistered_reset_view))
$(eval $(call case_level,case_uncleared_request))

# The last netlist of the layout flow, which is proved against the RTL
hiz_slice_FLOW_NETLIST ?= $(BUILD)/hiz_slice/3_global_place.v
hiz_FLOW_NETLIST ?= $(BUILD)/hiz/3_global_place.v
hiz_slice_1200_FLOW_NETLIST ?= $(BUILD)/hiz_slice_1200/3_global_place.v
hiz_1200_FLOW_NETLIST ?= $(BUILD)/hiz_1200/3_global_place.v
hiz_slice_wide_FLOW_NETLIST ?= $(BUILD)/hiz_slice_wide/3_global_place.v
hiz_wide_FLOW_NETLIST ?= $(BUILD)/hiz_wide/3_global_place.v

# A level is its own top and takes the files of its design description,
# unless it names others
synth_top = $(or $($(1)_TOP),$(1))
synth_rtl = $(or $($(1)_RTL),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $($(1)_DESIGN)))
synth_libs = $(call flavour_libs,$(SYNTH_VT)) $(call sequential_libs,R) $($(1)_MACRO_LIBS)
flow_libs = $(call flavour_libs,R L SL) $(call sequential_libs,R L SL) $($(1)_MACRO_LIBS)
synth_grade = $(or $($(1)_GRADE),1000)
synth_variant = $(or $($(1)_VARIANT),base)
synth_settings = $(1) $(SYNTH_VT) $($(1)_RESETS) $($(1)_BLACKBOX) grade $(call synth_grade,$(1)) \
  register only $($(1)_REGISTER_ONLY_VT)$(if $($(1)_VARIANT), variant $($(1)_VARIANT))

.PHONY: synth equivalence-synth equivalence-flow FORCE
.PRECIOUS: $(BUILD)/%/synth/inputs.sha $(BUILD)/%/synth/1_synth.v $(BUILD)/%/synth/eq/passed $(BUILD)/%/synth/flow_eq/passed
FORCE:

synth: $(foreach level,$(SYNTH_LEVELS),synth-$(level))
synth-%: $(BUILD)/%/synth/1_synth.v
	@echo "synth: $* is up to date"

equivalence-synth: $(foreach level,$(SYNTH_LEVELS),equivalence-$(level)-synth)
equivalence-flow: $(foreach level,$(SYNTH_LEVELS),equivalence-$(level)-flow)
equivalence-%-synth: $(BUILD)/%/synth/eq/passed
	@echo "eqcheck: the synthesized $* equals its RTL"
equivalence-%-flow: $(BUILD)/%/synth/flow_eq/passed
	@echo "eqcheck: the $* netlist of the layout flow equals its RTL"

# Landing checks place the slice alone, so they prove its placed netlist
.PHONY: ci-equivalence
ci-equivalence: equivalence-hiz_slice$(LEVEL_SUFFIX)-flow

# Stamp the inputs by content
# The stamp is rewritten only when the hash changes, so a touched file or a
# fresh checkout does not start synthesis again.
$(BUILD)/%/synth/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(call synth_rtl,$*) $($*_DESIGN) $($*_SDC) tools/synth.tcl tools/synth.mk scripts/cell_report.py \
	    $(call synth_libs,$*); \
	   echo "$(call synth_settings,$*)"; gatesyn --version; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synth: inputs of $* changed"; fi

# Synthesize one level
$(BUILD)/%/synth/1_synth.v: $(BUILD)/%/synth/inputs.sha
	@echo "synth: $* at grade $(call synth_grade,$*) with $(SYNTH_THREADS) threads and flavours $(SYNTH_VT)\
	  $(if $($*_REGISTER_ONLY_VT),($($*_REGISTER_ONLY_VT) for registers alone))"
	@rm -rf $(@D)/stages
	@set -o pipefail; SYNTH_TOP=$(call synth_top,$*) SYNTH_OUT=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(call synth_libs,$*)" SYNTH_RTL="$(call synth_rtl,$*)" \
	SYNTH_BLACKBOX="$($*_BLACKBOX)" SYNTH_RESETS="$($*_RESETS)" SYNTH_SDC=$($*_SDC) \
	SYNTH_REGISTER_ONLY_VT="$($*_REGISTER_ONLY_VT)" HIZ_GRADE=$(call synth_grade,$*) HIZ_VARIANT=$(call synth_variant,$*) \
	gatesyn --run-record $(@D)/synth.run.json tools/synth.tcl 2>&1 | tee $(@D)/synth.log
	@python3 scripts/cell_report.py $@ --depth 2 -o $(@D)/cell_report_depth2.txt > /dev/null
	@python3 scripts/cell_report.py $@ -o $(@D)/cell_report.txt --max-slvt $(SYNTH_MAX_SLVT_PCT)

# Write the reference and the job
# gatesyn ref writes the RTL as one flat module of word-level cells. Where its
# findings name an x or an incomplete case, the job lets an x of the RTL take
# any value, as the RTL allows. eqcheck refuses paths through links and
# inputs in its own folder, so each job runs in the real folder with its
# inputs in in/.
eq_ref = gatesyn ref --top $(call synth_top,$(1)) $(foreach lib,$(2),--lib $(lib)) $(foreach box,$($(1)_BLACKBOX),--blackbox $(box)) \
  --findings $(3).findings -o $(3) $(4) $(call synth_rtl,$(1))
eq_job = sed -e "s|@TOP@|$(call synth_top,$(1))|g" -e "s|@LIBS@|$(call yaml_list,$(2))|" -e "s|@CLOCKS@|$(call yaml_list,$($(1)_CLOCKS))|" \
  -e "s|@CONTROL_RULE@|$($(1)_CONTROL_RULE)|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" -e "s|@WALL@|$(EQCHECK_WALL_S)|" \
  -e "s|@GOLDEN_X@|$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(5).findings && echo dont_care || echo free)|" $(3) > $(4)

# Prove the synthesized netlist
$(BUILD)/%/synth/eq/passed: $(BUILD)/%/synth/1_synth.v tools/eqcheck/synth.yaml.in
	@echo "eqcheck: $* synthesized netlist against its RTL"
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(call eq_ref,$*,$(call synth_libs,$*),$(@D)/in/ref.v,)
	cp $< $(@D)/in/net.v
	cp -r $(<D)/stages $(@D)/in/stages
	$(call eq_job,$*,$(call synth_libs,$*),tools/eqcheck/synth.yaml.in,$(@D)/job.yaml,$(@D)/in/ref.v)
	set -o pipefail; cd "$$(realpath $(@D))" && eqcheck --config job.yaml 2>&1 | tee eqcheck.log
	touch $@

# Prove the last netlist of the layout flow
# scan_en is held low and the scan outputs are taken off both designs, so
# the functional logic is compared with the chains stitched. The lock-up
# latches lie only on scan links, which scan_en held low leaves unread, and
# the checker refuses a latch with no partner in the RTL, so each is replaced
# by a wire.
$(BUILD)/%/synth/flow_eq/passed: $(BUILD)/%/synth/1_synth.v FORCE
	@echo "eqcheck: $* layout netlist $($*_FLOW_NETLIST) against its RTL"
	@test -f "$($*_FLOW_NETLIST)" || { echo "eqcheck: $($*_FLOW_NETLIST) is missing"; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(call eq_ref,$*,$(call flow_libs,$*),$(@D)/in/ref.v,--remove-port scan_out)
	python3 tools/eqcheck/drop_port.py $($*_FLOW_NETLIST) scan_out -o $(@D)/in/scan.v
	python3 tools/eqcheck/bypass_latches.py $(@D)/in/scan.v -o $(@D)/in/net.v
	rm $(@D)/in/scan.v
	cp -r $(BUILD)/$*/synth/stages $(@D)/in/stages
	$(call eq_job,$*,$(call flow_libs,$*),tools/eqcheck/flow.yaml.in,$(@D)/job.yaml,$(@D)/in/ref.v)
	set -o pipefail; cd "$$(realpath $(@D))" && eqcheck --config job.yaml 2>&1 | tee eqcheck.log
	touch $@
