# Hand-off views for chip integration
#
# make handoff writes the views of both levels into HANDOFF_DIR from the
# final databases of the flow and of make signoff, and make check-handoff
# reads them back. Neither target builds the flow, so run make signoff first.
# The rules run in a make of their own that reads only this file, so that a
# newer source can never restart a flow stage from here.

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)/check
SIGNOFF_DIR ?= $(BUILD)/signoff
HANDOFF_BUMPS ?= signoff/attn_top.bumps.toml
HANDOFF_LIB_CORNERS ?= SS FF
HANDOFF_SPEF_CORNERS ?= SS TT FF
HANDOFF_MODES ?= func shift

.PHONY: handoff check-handoff

ifeq ($(HANDOFF_RULES),)

# Pass the level folders to the hand-off make
handoff_make = $(MAKE) --no-print-directory -f flow/handoff.mk HANDOFF_RULES=1 \
  LANE=$(LANE) TOP=$(TOP) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR) \
  SIGNOFF_DIR=$(SIGNOFF_DIR) THREADS=$(THREADS)

handoff:
	+@$(handoff_make) handoff

check-handoff:
	+@$(handoff_make) check-handoff

else

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
THREADS ?= 1
PYTHON_EXE ?= python3
HANDOFF_OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)
HANDOFF_LEVELS := attn_lane attn_top
lower = $(shell echo $(1) | tr A-Z a-z)

# Inputs of each level: final database, its extraction, GDS, and sign-off's
# netlist and extraction of the same database
level_dir = $(if $(filter attn_top,$(1)),$(TOP),$(LANE))
level_inputs = $(call level_dir,$(1))/final.odb $(call level_dir,$(1))/final.spef \
  $(call level_dir,$(1))/final.gds $(SIGNOFF_DIR)/$(1)/layout/final.v \
  $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(SIGNOFF_DIR)/$(1)/parasitics/$(corner).spef)
HANDOFF_INPUTS := $(foreach level,$(HANDOFF_LEVELS),$(call level_inputs,$(level))) \
  $(LANE)/views/attn_lane_ss.lib $(LANE)/views/attn_lane_ff.lib $(HANDOFF_BUMPS)

# Files of the hand-off
handoff_files = $(HANDOFF_DIR)/$(1).gds $(HANDOFF_DIR)/$(1).lef $(HANDOFF_DIR)/$(1).v \
  $(foreach corner,$(HANDOFF_LIB_CORNERS),$(HANDOFF_DIR)/$(1)_func_$(call lower,$(corner)).lib) \
  $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(HANDOFF_DIR)/$(1)_$(call lower,$(corner)).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SPEF_CORNERS),\
    $(HANDOFF_DIR)/$(1)_$(mode)_$(call lower,$(corner)).sdc))
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

# Run one hand-off step, logged (log name, command)
define handoff_step
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "[handoff] $(1)"
	@if ! $(2) > $(HANDOFF_DIR)/logs/$(1).log 2>&1; then \
	  tail -n 20 $(HANDOFF_DIR)/logs/$(1).log; echo "[handoff] $(1) failed, see $(HANDOFF_DIR)/logs/$(1).log"; exit 1; \
	fi
endef

handoff: $(HANDOFF_DIR)/MANIFEST

# Record what each file was made from
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES)
	@{ echo "# Hand-off of attn_lane and attn_top, made by make handoff"; \
	  echo "# inputs"; \
	  ls -l --time-style=+%Y-%m-%dT%H:%M $(HANDOFF_INPUTS) | awk '{print $$6, $$7}'; \
	  echo "# files"; \
	  cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)); } > $@
	@echo "[handoff] $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR)"

# Refuse to start without the flow's and sign-off's outputs
$(HANDOFF_INPUTS):
	@echo "[handoff] missing $@: run make signoff first"; exit 1

# Rules of one level (level, level folder)
define handoff_level_rules
$(HANDOFF_DIR)/$(1).gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1).v: $(SIGNOFF_DIR)/$(1)/layout/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1).lef: $(2)/final.odb flow/handoff_abstract.tcl $(if $(filter attn_top,$(1)),$(HANDOFF_BUMPS))
	$$(call handoff_step,$(1)_lef,LEVEL=$(1) LANE_DIR=$(LANE) DATABASE=$(2)/final.odb \
	  BUMPS=$(HANDOFF_BUMPS) OUTPUT=$$@ $(HANDOFF_OPENROAD) flow/handoff_abstract.tcl)
endef

# Rules of one level at one corner (level, level folder, corner)
define handoff_corner_rules
$(HANDOFF_DIR)/$(1)_$(call lower,$(3)).spef: $(SIGNOFF_DIR)/$(1)/parasitics/$(3).spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)_func_$(call lower,$(3)).lib: $(2)/final.odb $(2)/final.spef flow/handoff_liberty.tcl \
  flow/sdc/$(1).func.sdc $(if $(filter attn_top,$(1)),$(LANE)/views/attn_lane_$(call lower,$(3)).lib)
	$$(call handoff_step,$(1)_func_$(call lower,$(3))_lib,LEVEL=$(1) LANE_DIR=$(LANE) CORNER=$(3) \
	  DATABASE=$(2)/final.odb SPEF=$(2)/final.spef OUTPUT=$$@ $(HANDOFF_OPENROAD) flow/handoff_liberty.tcl)

$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_rule,$(1),$(2),$(3),$(mode)))
endef

# Liberty files of one level at one corner (level, corner)
NLDM := $(PLATFORM_DIR)/lib/NLDM
corner_liberty = $(foreach tag,$(VT_TAGS),$(NLDM)/asap7sc7p5t_AO_$(tag)VT_$(2)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(tag)VT_$(2)_nldm_220122.lib.gz $(NLDM)/asap7sc7p5t_OA_$(tag)VT_$(2)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(tag)VT_$(2)_nldm_211120.lib.gz $(NLDM)/asap7sc7p5t_SEQ_$(tag)VT_$(2)_nldm_220123.lib) \
  $(NLDM)/fakeram_256x64.lib $(NLDM)/fakeram7_128x64.lib \
  $(if $(filter attn_top,$(1)),$(LANE)/views/attn_lane_$(call lower,$(2)).lib)

# Rule of one standalone SDC (level, level folder, corner, mode), written in
# sta from sign-off's netlist and extraction of the corner
define handoff_sdc_rule
$(HANDOFF_DIR)/$(1)_$(4)_$(call lower,$(3)).sdc: $(SIGNOFF_DIR)/$(1)/layout/final.v $(SIGNOFF_DIR)/$(1)/parasitics/$(3).spef \
  flow/handoff_sdc.tcl flow/sdc/$(1).$(4).sdc $(if $(filter attn_top,$(1)),$(LANE)/views/attn_lane_$(call lower,$(3)).lib)
	$$(call handoff_step,$(1)_$(4)_$(call lower,$(3))_sdc,LEVEL=$(1) CORNER=$(3) MODE=$(4) \
	  LIBERTY="$(call corner_liberty,$(1),$(3))" NETLIST=$(SIGNOFF_DIR)/$(1)/layout/final.v \
	  SPEF=$(SIGNOFF_DIR)/$(1)/parasitics/$(3).spef OUTPUT=$$@ sta -no_splash -exit -threads $(THREADS) flow/handoff_sdc.tcl)

endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rules,$(level),$(call level_dir,$(level)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(sort $(HANDOFF_LIB_CORNERS) $(HANDOFF_SPEF_CORNERS)),\
  $(eval $(call handoff_corner_rules,$(level),$(call level_dir,$(level)),$(corner)))))

# Read the views back, then see each part fail once on a bad copy. A fault
# run must end with the check's own failure (exit 1), not a crash.
check-handoff: $(HANDOFF_DIR)/MANIFEST
	$(PYTHON_EXE) checks/handoff_views.py --views $(HANDOFF_DIR) --lane-views $(LANE)/views \
	  --corners "$(HANDOFF_LIB_CORNERS)" --jobs $(THREADS) --out $(HANDOFF_CHECK_DIR)/normal
	$(PYTHON_EXE) checks/handoff_views.py --views $(HANDOFF_DIR) --lane-views $(LANE)/views \
	  --levels attn_lane --parts physical --fault lef-pin --out $(HANDOFF_CHECK_DIR)/fault_lef_pin; \
	  test $$? -eq 1
	$(PYTHON_EXE) checks/handoff_views.py --views $(HANDOFF_DIR) --lane-views $(LANE)/views \
	  --levels attn_lane --corners SS --parts timing --fault liberty-arc --out $(HANDOFF_CHECK_DIR)/fault_liberty_arc; \
	  test $$? -eq 1
	$(PYTHON_EXE) checks/handoff_views.py --views $(HANDOFF_DIR) --lane-views $(LANE)/views \
	  --levels attn_lane --corners SS --modes func --parts sdc --fault sdc-delay --out $(HANDOFF_CHECK_DIR)/fault_sdc_delay; \
	  test $$? -eq 1
	$(PYTHON_EXE) checks/handoff_views.py --views $(HANDOFF_DIR) --lane-views $(LANE)/views \
	  --corners SS --parts netlist --fault netlist-cell --out $(HANDOFF_CHECK_DIR)/fault_netlist_cell; \
	  test $$? -eq 1
	$(PYTHON_EXE) checks/handoff_views.py --views $(HANDOFF_DIR) --lane-views $(LANE)/views \
	  --levels attn_lane --parts physical --fault missing-gds --out $(HANDOFF_CHECK_DIR)/fault_missing_gds; \
	  test $$? -eq 1

endif
