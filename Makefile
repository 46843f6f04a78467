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
export THREADS WIDTH CHECKS REPAIR_TIMING RTL_DIR PLATFORM_DIR FLOW_HOME

# Duplicate the registers over the fanout limit after global placement, and
# place from the result (0 places from global placement as it is)
DUPLICATE_REGISTERS ?= 1
PLACE_INPUT := $(if $(filter 1,$(DUPLICATE_REGISTERS)),5_1_duplicate,5_1_global)

# Corners repaired after the tree
CORNERS ?= SS FF

# Routed database of each level that the final stage takes: the detailed
# route, or the last repair on it
LANE_ROUTED ?= 8_droute
TOP_ROUTED ?= 8_3_hold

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
LANE_VIEW_SOURCE ?= final
LANE_LIBS := $(LANE)/views/attn_lane_ss.lib $(LANE)/views/attn_lane_tt.lib $(LANE)/views/attn_lane_ff.lib

# Late clock arrival window of the lane's registers at the slow corner,
# which the top's clock stage balances to
LANE_WINDOW := $(LANE)/views/attn_lane_ss_clock.txt
OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)

# Run one stage of one level, logged and timed (level folder, stage name,
# command). A stage whose inputs have the same content as at its last run
# is not run again: its outputs only get a new date.
define stage
	@mkdir -p $(1)/logs $(1)/reports $(1)/hashes
	@digest=$$(sha256sum $^ | sha256sum | cut -d' ' -f1); \
	if [ -f $@ ] && [ -f $(1)/hashes/$(2) ] && [ "$$(cat $(1)/hashes/$(2))" = "$$digest" ]; then \
	  echo "[$(notdir $(1))] $(2) inputs unchanged, kept"; touch $@; exit 0; \
	fi; \
	echo "[$(notdir $(1))] $(2)"; \
	start=$$(date +%s); \
	if ! LEVEL=$(word 1,$(subst _w, ,$(notdir $(1)))) BUILD_DIR=$(1) $(3) > $(1)/logs/$(2).log 2>&1; then \
	  tail -n 30 $(1)/logs/$(2).log; echo "[$(notdir $(1))] $(2) failed, see $(1)/logs/$(2).log"; exit 1; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	sed -i "/^$(2) /d" $(1)/runtime.txt 2>/dev/null || true; \
	echo "$(2) $$seconds s" >> $(1)/runtime.txt; \
	echo "$$digest" > $(1)/hashes/$(2); \
	echo "[$(notdir $(1))] $(2) done in $$seconds s"
endef
.PHONY: all libs synth-lane scan-lane floorplan-lane pdn-lane global-lane duplicate-lane place-lane abstract-lane \
	cts-lane groute-lane route-lane final-lane views-lane cts-top groute-top route-top final-top \
	synth-top scan-top floorplan-top pdn-top global-top duplicate-top place-top synth-widths ci-flow \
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
duplicate-lane: $(LANE)/5_1_duplicate.odb
place-lane: $(LANE)/5_2_place.odb
abstract-lane: $(LANE)/views/attn_lane.lef
cts-lane: $(LANE)/6_cts.odb
groute-lane: $(LANE)/7_groute.odb
route-lane: $(LANE)/8_droute.odb
final-lane: $(LANE)/final.gds
views-lane: $(LANE_LIBS)

$(LANE)/synth.v: $(RTL_FILES) flow/synth.tcl flow/synth_stats.tcl $(SYNTH_LIBS)
	$(call stage,$(LANE),1_synth,yosys -c flow/synth.tcl)
	@tclsh flow/synth_stats.tcl $(LANE) attn_lane | tee $(LANE)/synth_stats.txt

$(LANE)/2_scan.odb: $(LANE)/synth.v flow/scan.tcl flow/scan_chains.tcl flow/libraries.tcl flow/attn_lane.settings.tcl
	$(call stage,$(LANE),2_scan,$(OPENROAD) flow/scan.tcl)

$(LANE)/3_floorplan.odb: $(LANE)/2_scan.odb flow/floorplan_lane.tcl flow/libraries.tcl flow/attn_lane.settings.tcl
	$(call stage,$(LANE),3_floorplan,$(OPENROAD) flow/floorplan_lane.tcl)

$(LANE)/4_pdn.odb: $(LANE)/3_floorplan.odb flow/pdn_lane.tcl flow/libraries.tcl flow/attn_lane.settings.tcl
	$(call stage,$(LANE),4_pdn,$(OPENROAD) flow/pdn_lane.tcl)

$(LANE)/5_1_global.odb: $(LANE)/4_pdn.odb flow/global_place.tcl flow/scan_chains.tcl flow/constraints.tcl flow/sdc/attn_lane.func.sdc flow/libraries.tcl flow/attn_lane.settings.tcl
	$(call stage,$(LANE),5_1_global,$(OPENROAD) flow/global_place.tcl)

$(LANE)/5_1_duplicate.odb: $(LANE)/5_1_global.odb flow/duplicate.tcl flow/scan_chains.tcl flow/constraints.tcl flow/sdc/attn_lane.func.sdc flow/libraries.tcl flow/attn_lane.settings.tcl
	$(call stage,$(LANE),5_1_duplicate,$(OPENROAD) flow/duplicate.tcl)
	@cat $(LANE)/reports/duplicate.txt

$(LANE)/5_2_place.odb: $(LANE)/$(PLACE_INPUT).odb $(LANE)/place_input.txt flow/detail_place.tcl flow/libraries.tcl flow/attn_lane.settings.tcl
	$(call stage,$(LANE),5_2_place,PLACE_INPUT=$(PLACE_INPUT) $(OPENROAD) flow/detail_place.tcl)
	@cat $(LANE)/reports/place_summary.txt

# Record the database that placement starts from, so that switching
# DUPLICATE_REGISTERS places again
$(LANE)/place_input.txt $(TOP)/place_input.txt: FORCE
	@mkdir -p $(@D)
	@echo $(PLACE_INPUT) | cmp -s - $@ || echo $(PLACE_INPUT) > $@

FORCE:

# Lane physical view, from the placed lane
$(LANE)/views/attn_lane.lef: $(LANE)/5_2_place.odb flow/abstract.tcl
	$(call stage,$(LANE),6_abstract,$(OPENROAD) flow/abstract.tcl)

# Lane clock tree, routing and final database, repaired at two corners
$(LANE)/6_cts.odb: $(LANE)/5_2_place.odb flow/cts.tcl flow/clock_report.tcl flow/tree_constraints.tcl flow/libraries.tcl flow/attn_lane.settings.tcl
	$(call stage,$(LANE),6_cts,CORNERS="$(CORNERS)" $(OPENROAD) flow/cts.tcl)
	@cat $(LANE)/reports/cts_summary.txt $(LANE)/reports/cts_latency.txt

$(LANE)/7_groute.odb: $(LANE)/6_cts.odb flow/global_route.tcl flow/tree_constraints.tcl flow/attn_lane.settings.tcl
	$(call stage,$(LANE),7_groute,CORNERS="$(CORNERS)" $(OPENROAD) flow/global_route.tcl)
	@cat $(LANE)/reports/groute_summary.txt

$(LANE)/8_droute.odb: $(LANE)/7_groute.odb flow/detail_route.tcl flow/attn_lane.settings.tcl
	$(call stage,$(LANE),8_droute,$(OPENROAD) flow/detail_route.tcl)

$(LANE)/8_droute.spef: $(LANE)/8_droute.odb flow/extract.tcl
	$(call stage,$(LANE),8_extract,EXTRACT_STAGE=8_droute $(OPENROAD) flow/extract.tcl)

$(LANE)/8_1_eco.odb: $(LANE)/8_droute.odb $(LANE)/8_droute.spef flow/eco.tcl flow/net_split.tcl flow/route_retry.tcl flow/libraries.tcl flow/attn_lane.settings.tcl
	$(call stage,$(LANE),8_1_eco,CORNERS="$(CORNERS)" $(OPENROAD) flow/eco.tcl)

$(LANE)/8_1_eco.spef: $(LANE)/8_1_eco.odb flow/extract.tcl
	$(call stage,$(LANE),8_1_extract,EXTRACT_STAGE=8_1_eco $(OPENROAD) flow/extract.tcl)

# Second repair of the lane, for a lane that the first leaves a few
# picoseconds short
$(LANE)/8_2_eco.odb: $(LANE)/8_1_eco.odb $(LANE)/8_1_eco.spef flow/eco.tcl flow/net_split.tcl flow/route_retry.tcl flow/libraries.tcl flow/attn_lane.settings.tcl
	$(call stage,$(LANE),8_2_eco,CORNERS="$(CORNERS)" ECO_INPUT=8_1_eco ECO_OUTPUT=8_2_eco $(OPENROAD) flow/eco.tcl)

$(LANE)/final.odb: $(LANE)/$(LANE_ROUTED).odb flow/final.tcl flow/tree_constraints.tcl flow/libraries.tcl flow/attn_lane.settings.tcl
	$(call stage,$(LANE),9_final,ROUTED=$(LANE_ROUTED) CORNERS="$(CORNERS)" $(OPENROAD) flow/final.tcl)
	@cat $(LANE)/reports/final_summary.txt

$(LANE)/final.gds: $(LANE)/final.odb flow/gds.sh flow/gds_dates.py
	$(call stage,$(LANE),10_gds,bash flow/gds.sh attn_lane $(LANE))

# Lane timing views, one corner a session, from the final lane or, for an
# early start of the top, from the lane's clock tree stage
$(LANE)/views/attn_lane_ss.lib: $(LANE)/$(LANE_VIEW_SOURCE).odb flow/views.tcl
	$(call stage,$(LANE),11_views_SS,VIEW_SOURCE=$(LANE_VIEW_SOURCE) CORNER=SS $(OPENROAD) flow/views.tcl)
	$(call stage,$(LANE),11_views_TT,VIEW_SOURCE=$(LANE_VIEW_SOURCE) CORNER=TT $(OPENROAD) flow/views.tcl)
	$(call stage,$(LANE),11_views_FF,VIEW_SOURCE=$(LANE_VIEW_SOURCE) CORNER=FF $(OPENROAD) flow/views.tcl)
$(LANE)/views/attn_lane_tt.lib $(LANE)/views/attn_lane_ff.lib $(LANE_WINDOW): $(LANE)/views/attn_lane_ss.lib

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
duplicate-top: $(TOP)/5_1_duplicate.odb
place-top: $(TOP)/5_2_place.odb
cts-top: $(TOP)/6_cts.odb
groute-top: $(TOP)/7_groute.odb
route-top: $(TOP)/8_droute.odb
final-top: $(TOP)/final.gds

$(TOP)/synth.v: $(RTL_FILES) flow/synth.tcl flow/synth_stats.tcl $(SYNTH_LIBS)
	$(call stage,$(TOP),1_synth,yosys -c flow/synth.tcl)
	@tclsh flow/synth_stats.tcl $(TOP) attn_top | tee $(TOP)/synth_stats.txt

$(TOP)/2_scan.odb: $(TOP)/synth.v $(LANE)/views/attn_lane.lef flow/scan.tcl flow/scan_chains.tcl flow/libraries.tcl flow/attn_top.settings.tcl | $(LANE_LIBS)
	$(call stage,$(TOP),2_scan,LANE_DIR=$(LANE) $(OPENROAD) flow/scan.tcl)

$(TOP)/3_floorplan.odb: $(TOP)/2_scan.odb flow/floorplan_top.tcl flow/libraries.tcl flow/attn_top.settings.tcl
	$(call stage,$(TOP),3_floorplan,LANE_DIR=$(LANE) $(OPENROAD) flow/floorplan_top.tcl)

$(TOP)/4_pdn.odb: $(TOP)/3_floorplan.odb flow/pdn_top.tcl flow/libraries.tcl flow/attn_top.settings.tcl
	$(call stage,$(TOP),4_pdn,LANE_DIR=$(LANE) $(OPENROAD) flow/pdn_top.tcl)

$(TOP)/5_1_global.odb: $(TOP)/4_pdn.odb $(LANE_LIBS) flow/global_place.tcl flow/scan_chains.tcl flow/constraints.tcl flow/sdc/attn_top.func.sdc flow/libraries.tcl flow/attn_top.settings.tcl
	$(call stage,$(TOP),5_1_global,LANE_DIR=$(LANE) $(OPENROAD) flow/global_place.tcl)

$(TOP)/5_1_duplicate.odb: $(TOP)/5_1_global.odb $(LANE_LIBS) flow/duplicate.tcl flow/scan_chains.tcl flow/constraints.tcl flow/sdc/attn_top.func.sdc flow/libraries.tcl flow/attn_top.settings.tcl
	$(call stage,$(TOP),5_1_duplicate,LANE_DIR=$(LANE) $(OPENROAD) flow/duplicate.tcl)
	@cat $(TOP)/reports/duplicate.txt

$(TOP)/5_2_place.odb: $(TOP)/$(PLACE_INPUT).odb $(TOP)/place_input.txt flow/detail_place.tcl flow/libraries.tcl flow/attn_top.settings.tcl
	$(call stage,$(TOP),5_2_place,LANE_DIR=$(LANE) PLACE_INPUT=$(PLACE_INPUT) $(OPENROAD) flow/detail_place.tcl)
	@cat $(TOP)/reports/place_summary.txt

# Top clock tree, routing and final database, with the lanes' timing views
$(TOP)/6_cts.odb: $(TOP)/5_2_place.odb $(LANE_LIBS) $(LANE_WINDOW) flow/cts.tcl flow/clock_report.tcl flow/top_clock.tcl flow/net_split.tcl flow/tree_constraints.tcl flow/libraries.tcl flow/attn_top.settings.tcl
	$(call stage,$(TOP),6_cts,LANE_DIR=$(LANE) CORNERS="$(CORNERS)" $(OPENROAD) flow/cts.tcl)
	@cat $(TOP)/reports/cts_summary.txt $(TOP)/reports/cts_latency.txt

$(TOP)/7_groute.odb: $(TOP)/6_cts.odb flow/global_route.tcl flow/tree_constraints.tcl flow/attn_top.settings.tcl
	$(call stage,$(TOP),7_groute,LANE_DIR=$(LANE) CORNERS="$(CORNERS)" $(OPENROAD) flow/global_route.tcl)
	@cat $(TOP)/reports/groute_summary.txt

$(TOP)/8_droute.odb: $(TOP)/7_groute.odb flow/detail_route.tcl flow/attn_top.settings.tcl
	$(call stage,$(TOP),8_droute,LANE_DIR=$(LANE) $(OPENROAD) flow/detail_route.tcl)

$(TOP)/8_droute.spef: $(TOP)/8_droute.odb flow/extract.tcl
	$(call stage,$(TOP),8_extract,LANE_DIR=$(LANE) EXTRACT_STAGE=8_droute $(OPENROAD) flow/extract.tcl)

# Top repair on the routed database: the tool's repair with a repeater on
# each slow net, on the detailed route, with the whole top routed again,
# then one more round on the first round's extraction for what remains,
# routing only its changed nets.
# ECO_BALANCE_CLOCK=1 on a round balances the top's clock to the lanes'
# registers on the extracted clock first. It is off: on clean-2's detailed
# route the balanced first round left 633 routing markers in the channel
# between the SRAM tiers that no retry cleared, and that route's late top
# sinks (630 ps) and early lanes (507 ps) would keep the flat skew over
# 100 ps, which balancing cannot lower.
# The earlier stages of flow/eco.tcl routed every data net again, and the
# new routes undid much of the repair. On top-route-20's detailed route
# (-34.5 ps, 29 pins over the slew limit), 8_1_eco gave -30.5 ps and 56
# pins, and one round of this stage gave -2.0 ps and 1 pin (fix-trial-4).
ECO_BALANCE_CLOCK ?= 0

# Record the balancing setting, so that switching it repairs again
$(TOP)/eco_balance.txt: FORCE
	@mkdir -p $(@D)
	@echo $(ECO_BALANCE_CLOCK) | cmp -s - $@ || echo $(ECO_BALANCE_CLOCK) > $@

$(TOP)/8_1_fix.odb: $(TOP)/8_droute.odb $(TOP)/8_droute.spef $(TOP)/eco_balance.txt $(LANE_WINDOW) flow/eco_fix.tcl flow/clock_balance.tcl flow/top_clock.tcl flow/net_split.tcl flow/route_retry.tcl flow/libraries.tcl flow/attn_top.settings.tcl
	$(call stage,$(TOP),8_1_fix,LANE_DIR=$(LANE) CORNERS="$(CORNERS)" ECO_INPUT=8_droute ECO_OUTPUT=8_1_fix ECO_BALANCE_CLOCK=$(ECO_BALANCE_CLOCK) $(OPENROAD) flow/eco_fix.tcl)

$(TOP)/8_1_fix.spef: $(TOP)/8_1_fix.odb flow/extract.tcl
	$(call stage,$(TOP),8_1_extract,LANE_DIR=$(LANE) EXTRACT_STAGE=8_1_fix $(OPENROAD) flow/extract.tcl)

$(TOP)/8_2_fix.odb: $(TOP)/8_1_fix.odb $(TOP)/8_1_fix.spef $(TOP)/eco_balance.txt $(LANE_WINDOW) flow/eco_fix.tcl flow/clock_balance.tcl flow/top_clock.tcl flow/net_split.tcl flow/route_retry.tcl flow/libraries.tcl flow/attn_top.settings.tcl
	$(call stage,$(TOP),8_2_fix,LANE_DIR=$(LANE) CORNERS="$(CORNERS)" ECO_INPUT=8_1_fix ECO_OUTPUT=8_2_fix ECO_KEEP_BUFFERS=1 ECO_BALANCE_CLOCK=$(ECO_BALANCE_CLOCK) $(OPENROAD) flow/eco_fix.tcl)

$(TOP)/8_2_fix.spef: $(TOP)/8_2_fix.odb flow/extract.tcl
	$(call stage,$(TOP),8_2_extract,LANE_DIR=$(LANE) EXTRACT_STAGE=8_2_fix $(OPENROAD) flow/extract.tcl)

# Flat hold repair: the last round's top linked flat with the final lane at
# FF, and a delay cell at the lane pin of each path from the top into a
# lane with under 5 ps of hold slack. The lane's view hides these paths.
$(TOP)/8_3_flat.txt: $(TOP)/8_2_fix.odb $(TOP)/8_2_fix.spef $(LANE)/final.odb flow/flat_hold.sh flow/flat_hold.tcl flow/write_netlist.tcl flow/sdc/attn_top.func.sdc flow/sdc/attn_top.shift.sdc
	$(call stage,$(TOP),8_3_flat,LANE_DIR=$(LANE) HOLD_INPUT=8_2_fix bash flow/flat_hold.sh)

$(TOP)/8_3_hold.odb: $(TOP)/8_2_fix.odb $(TOP)/8_2_fix.spef $(TOP)/8_3_flat.txt flow/hold_fix.tcl flow/route_retry.tcl flow/tree_constraints.tcl flow/libraries.tcl flow/attn_top.settings.tcl
	$(call stage,$(TOP),8_3_hold,LANE_DIR=$(LANE) CORNERS="$(CORNERS)" HOLD_INPUT=8_2_fix $(OPENROAD) flow/hold_fix.tcl)

$(TOP)/final.odb: $(TOP)/$(TOP_ROUTED).odb flow/final.tcl flow/tree_constraints.tcl flow/libraries.tcl flow/attn_top.settings.tcl
	$(call stage,$(TOP),9_final,LANE_DIR=$(LANE) ROUTED=$(TOP_ROUTED) CORNERS="$(CORNERS)" $(OPENROAD) flow/final.tcl)
	@cat $(TOP)/reports/final_summary.txt

$(TOP)/final.gds: $(TOP)/final.odb $(LANE)/final.gds flow/gds.sh flow/gds_dates.py
	$(call stage,$(TOP),10_gds,bash flow/gds.sh attn_top $(TOP) $(LANE))

# Bump sites for the top's drop analysis, from its grid
signoff/attn_top.bumps.toml: $(TOP)/4_pdn.odb flow/bumps.tcl
	LEVEL=attn_top BUILD_DIR=$(TOP) $(OPENROAD) flow/bumps.tcl > $(TOP)/logs/bumps.log

# Sign-off of both levels from a clean checkout, then the project's own
# checks on the final netlists. Use make -k to run every step past a failure.
# Each level's run keeps its exit status in a file, so that under make -k a
# failing level still lets the next run and the own checks read its files.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF := signoff run -j $(THREADS) $(SIGNOFF_FLAGS)

signoff: signoff-lane signoff-top own-checks

signoff-lane-run: $(LANE)/final.gds $(LANE_LIBS)
	@mkdir -p $(BUILD)
	$(SIGNOFF) signoff/attn_lane.toml; echo $$? > $(BUILD)/signoff_lane.status

signoff-lane: signoff-lane-run
	@exit $$(cat $(BUILD)/signoff_lane.status)

signoff-top-run: $(TOP)/final.gds signoff/attn_top.bumps.toml signoff-lane-run
	$(SIGNOFF) signoff/attn_top.toml; echo $$? > $(BUILD)/signoff_top.status

signoff-top: signoff-top-run
	@exit $$(cat $(BUILD)/signoff_top.status)

own-checks: own-report-checks own-scan-shift own-reset-x

# Each fault run below must fail, and runs whatever the normal run gave
own-report-checks: signoff-top-run
	THREADS=$(THREADS) checks/run_all.sh; normal=$$?; \
	THREADS=$(THREADS) checks/run_all.sh --must-fail && exit $$normal

# The scan shift bench takes at most four jobs
SCAN_JOBS := $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)

own-scan-shift: signoff-top-run
	tests/scan_shift.sh --lane $(LANE)/final.v --top $(TOP)/final.v --jobs $(SCAN_JOBS) --out $(BUILD)/scan_shift; normal=$$?; \
	! tests/scan_shift.sh --level lane --lane $(LANE)/final.v --fault scan-enable --out $(BUILD)/scan_shift_fault && exit $$normal

own-reset-x: signoff-top-run
	tests/reset_x.sh --level both --lane $(LANE)/final.v --top $(TOP)/final.v --out $(BUILD)/reset_x; normal=$$?; \
	! tests/reset_x.sh --level gate --lane $(LANE)/final.v --top $(TOP)/final.v --fault skip-reset --out $(BUILD)/reset_x_fault && exit $$normal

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

.PHONY: ci signoff signoff-lane signoff-lane-run signoff-top signoff-top-run own-checks \
  own-report-checks own-scan-shift own-reset-x FORCE
include flow/handoff.mk
