# Boreray-ATTN build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# Job settings
THREADS ?= 4
WIDTH ?=
CHECKS ?= warn
REPAIR_TIMING ?= 1
RTL_DIR ?= rtl
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS WIDTH CHECKS REPAIR_TIMING RTL_DIR PLATFORM_DIR

# Draw pictures without a display
export QT_QPA_PLATFORM := offscreen

# Threshold voltages, the first one for flops, ties and clock buffers
VT_TAGS ?= L R
PRIMARY_VT := $(word 1,$(VT_TAGS))
export VT_TAGS

# Liberty at the slow corner, unpacked for ABC
NLDM := $(PLATFORM_DIR)/lib/NLDM
LIB_DIR := $(BUILD)/lib
cell_lib_names = $(foreach tag,$(1),\
  asap7sc7p5t_AO_$(tag)VT_SS_nldm_211120 \
  asap7sc7p5t_INVBUF_$(tag)VT_SS_nldm_220122 \
  asap7sc7p5t_OA_$(tag)VT_SS_nldm_211120 \
  asap7sc7p5t_SIMPLE_$(tag)VT_SS_nldm_211120 \
  asap7sc7p5t_SEQ_$(tag)VT_SS_nldm_220123)
SYNTH_LIBS := $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(call cell_lib_names,$(VT_TAGS))))
MACRO_LIBS := $(NLDM)/fakeram_256x64.lib $(NLDM)/fakeram7_128x64.lib
export SYNTH_LIBS MACRO_LIBS

# Synthesis settings
export DFF_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_$(PRIMARY_VT)VT_SS_nldm_220123.lib
export ABC_DELAY ?= 800
export ADDER_PREFIX ?= kogge-stone
export ABC_DRIVER := BUFx2_ASAP7_75t_$(PRIMARY_VT)
export ABC_LOAD := 3.898
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export TIEHI := TIEHIx1_ASAP7_75t_$(PRIMARY_VT) H
export TIELO := TIELOx1_ASAP7_75t_$(PRIMARY_VT) L
export MIN_BUFFER := BUFx2_ASAP7_75t_$(PRIMARY_VT) A Y

# Build folders
LANE := $(BUILD)/attn_lane$(if $(WIDTH),_w$(WIDTH))
TOP := $(BUILD)/attn_top$(if $(WIDTH),_w$(WIDTH))
RTL_FILES := $(wildcard $(RTL_DIR)/*.v $(RTL_DIR)/*.vh)
OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)

# Run one stage of one level, logged and timed (level folder, stage name, command)
define stage
	@mkdir -p $(1)/logs $(1)/reports
	@echo "[$(notdir $(1))] $(2)"
	@start=$$(date +%s); \
	if ! LEVEL=$(word 1,$(subst _w, ,$(notdir $(1)))) BUILD_DIR=$(1) $(3) > $(1)/logs/$(2).log 2>&1; then \
	  tail -n 30 $(1)/logs/$(2).log; echo "[$(notdir $(1))] $(2) failed, see $(1)/logs/$(2).log"; exit 1; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	sed -i "/^$(2) /d" $(1)/runtime.txt 2>/dev/null || true; \
	echo "$(2) $$seconds s" >> $(1)/runtime.txt; \
	echo "[$(notdir $(1))] $(2) done in $$seconds s"
endef

.PHONY: all libs synth-lane scan-lane floorplan-lane pdn-lane global-lane place-lane abstract-lane \
	synth-top scan-top floorplan-top pdn-top global-top place-top synth-widths ci-flow \
	check-floorplan check-floorplan-lane check-floorplan-top clean-lane clean-top

all: place-top

libs: $(SYNTH_LIBS)

$(LIB_DIR)/%.lib:
	@mkdir -p $(LIB_DIR)
	@if [ -f $(NLDM)/$*.lib.gz ]; then zcat $(NLDM)/$*.lib.gz > $@; else cp $(NLDM)/$*.lib $@; fi

# Lane stages
synth-lane: $(LANE)/synth.v
scan-lane: $(LANE)/2_scan.odb
floorplan-lane: $(LANE)/3_floorplan.odb
pdn-lane: $(LANE)/4_pdn.odb
global-lane: $(LANE)/5_1_global.odb
place-lane: $(LANE)/5_2_place.odb
abstract-lane: $(LANE)/views/attn_lane.lef

$(LANE)/synth.v: $(RTL_FILES) flow/synth.tcl flow/synth_stats.tcl $(SYNTH_LIBS)
	$(call stage,$(LANE),1_synth,yosys -c flow/synth.tcl)
	@tclsh flow/synth_stats.tcl $(LANE) attn_lane | tee $(LANE)/synth_stats.txt

$(LANE)/2_scan.odb: $(LANE)/synth.v flow/scan.tcl flow/scan_chains.tcl flow/libraries.tcl
	$(call stage,$(LANE),2_scan,$(OPENROAD) flow/scan.tcl)

$(LANE)/3_floorplan.odb: $(LANE)/2_scan.odb flow/floorplan_lane.tcl
	$(call stage,$(LANE),3_floorplan,$(OPENROAD) flow/floorplan_lane.tcl)

$(LANE)/4_pdn.odb: $(LANE)/3_floorplan.odb flow/pdn_lane.tcl
	$(call stage,$(LANE),4_pdn,$(OPENROAD) flow/pdn_lane.tcl)

$(LANE)/5_1_global.odb: $(LANE)/4_pdn.odb flow/global_place.tcl flow/constraints.tcl flow/sdc/attn_lane.func.sdc
	$(call stage,$(LANE),5_1_global,$(OPENROAD) flow/global_place.tcl)

$(LANE)/5_2_place.odb: $(LANE)/5_1_global.odb flow/detail_place.tcl
	$(call stage,$(LANE),5_2_place,$(OPENROAD) flow/detail_place.tcl)
	@cat $(LANE)/reports/place_summary.txt

# Write the lane views one corner a session
$(LANE)/views/attn_lane.lef: $(LANE)/5_2_place.odb flow/abstract.tcl
	$(call stage,$(LANE),6_abstract_SS,CORNER=SS $(OPENROAD) flow/abstract.tcl)
	$(call stage,$(LANE),6_abstract_TT,CORNER=TT $(OPENROAD) flow/abstract.tcl)
	$(call stage,$(LANE),6_abstract_FF,CORNER=FF $(OPENROAD) flow/abstract.tcl)

# Lane cell counts at each width
synth-widths:
	@for width in 4 8 16; do $(MAKE) --no-print-directory WIDTH=$$width synth-lane || exit 1; done
	@for width in 4 8 16; do grep -H "^cells " $(BUILD)/attn_lane_w$$width/synth_stats.txt; done | tee $(BUILD)/synth_widths.txt

# Top stages
synth-top: $(TOP)/synth.v
scan-top: $(TOP)/2_scan.odb
floorplan-top: $(TOP)/3_floorplan.odb
pdn-top: $(TOP)/4_pdn.odb
global-top: $(TOP)/5_1_global.odb
place-top: $(TOP)/5_2_place.odb

$(TOP)/synth.v: $(RTL_FILES) flow/synth.tcl flow/synth_stats.tcl $(SYNTH_LIBS)
	$(call stage,$(TOP),1_synth,yosys -c flow/synth.tcl)
	@tclsh flow/synth_stats.tcl $(TOP) attn_top | tee $(TOP)/synth_stats.txt

$(TOP)/2_scan.odb: $(TOP)/synth.v $(LANE)/views/attn_lane.lef flow/scan.tcl flow/scan_chains.tcl flow/libraries.tcl
	$(call stage,$(TOP),2_scan,LANE_DIR=$(LANE) $(OPENROAD) flow/scan.tcl)

$(TOP)/3_floorplan.odb: $(TOP)/2_scan.odb flow/floorplan_top.tcl
	$(call stage,$(TOP),3_floorplan,LANE_DIR=$(LANE) $(OPENROAD) flow/floorplan_top.tcl)

$(TOP)/4_pdn.odb: $(TOP)/3_floorplan.odb flow/pdn_top.tcl
	$(call stage,$(TOP),4_pdn,LANE_DIR=$(LANE) $(OPENROAD) flow/pdn_top.tcl)

$(TOP)/5_1_global.odb: $(TOP)/4_pdn.odb flow/global_place.tcl flow/constraints.tcl flow/sdc/attn_top.func.sdc
	$(call stage,$(TOP),5_1_global,LANE_DIR=$(LANE) $(OPENROAD) flow/global_place.tcl)

$(TOP)/5_2_place.odb: $(TOP)/5_1_global.odb flow/detail_place.tcl
	$(call stage,$(TOP),5_2_place,LANE_DIR=$(LANE) $(OPENROAD) flow/detail_place.tcl)
	@cat $(TOP)/reports/place_summary.txt

# Floorplan and scan targets on the placed levels
check-floorplan: check-floorplan-lane check-floorplan-top

check-floorplan-lane: $(LANE)/5_1_global.odb
	LEVEL=attn_lane BUILD_DIR=$(LANE) $(OPENROAD) flow/check_floorplan.tcl

check-floorplan-top: $(TOP)/5_1_global.odb
	LEVEL=attn_top BUILD_DIR=$(TOP) LANE_DIR=$(LANE) $(OPENROAD) flow/check_floorplan.tcl

# Lane through global placement, strict about constraints, macros and supplies
ci-flow: $(LANE)/4_pdn.odb
	@rm -f $(LANE)/5_1_global.odb
	@$(MAKE) --no-print-directory CHECKS=strict global-lane
	@LEVEL=attn_lane BUILD_DIR=$(LANE) $(OPENROAD) flow/check_floorplan.tcl

clean-lane:
	rm -rf $(LANE)

clean-top:
	rm -rf $(TOP)

# Test command of the README
ci:
	bash tests/ci.sh

.PHONY: ci
