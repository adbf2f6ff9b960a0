# Stage targets of a hardened level on top of OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PYTHON ?= python3
PLATFORM := ihp-sg13g2

STAMP := $(PYTHON) $(CADC_HOME)/flow/common/stamp.py

# ORFS stages behind each of our stages, and what each must leave behind
STAGES := synth floorplan gp place cts grt route finish

ORFS_synth := do-yosys-canonicalize do-yosys do-1_synth
ORFS_floorplan := do-floorplan
ORFS_gp := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
ORFS_place := do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
ORFS_cts := do-cts
ORFS_grt := do-5_1_grt
ORFS_route := do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
ORFS_finish := do-finish do-gds

OUTPUTS_synth := 1_2_yosys.v 1_synth.odb 1_synth.sdc
OUTPUTS_floorplan := 2_floorplan.odb 2_floorplan.sdc
OUTPUTS_gp := 3_3_place_gp.odb
OUTPUTS_place := 3_place.odb 3_place.sdc
OUTPUTS_cts := 4_cts.odb 4_cts.sdc
OUTPUTS_grt := 5_1_grt.odb
OUTPUTS_route := 5_route.odb 5_route.sdc
OUTPUTS_finish := 6_final.odb 6_final.sdc 6_final.v 6_final.gds

PREVIOUS_floorplan := synth
PREVIOUS_gp := floorplan
PREVIOUS_place := gp
PREVIOUS_cts := place
PREVIOUS_grt := cts
PREVIOUS_route := grt
PREVIOUS_finish := route

# Threads of each level's flow. The detailed router's result depends on the
# thread count, so it is fixed per level for the layouts to repeat.
cadc_tile_CORES ?= 6
cadc_top_CORES ?= 8

# $(call orfs,LEVEL): the ORFS make command for the level in its variant
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CADC_HOME)/flow/common/dump.mk \
	DESIGN_CONFIG=$(CADC_HOME)/flow/$(1)/config.mk \
	WORK_HOME=$($(1)_WORK) FLOW_VARIANT=$($(1)_VARIANT) \
	NUM_CORES=$($(1)_CORES) CADC_HOME=$(CADC_HOME)

# $(call stamp,check|commit,LEVEL,STAGE,PREVIOUS)
stamp = $(STAMP) $(1) $($(2)_STAMPS)/$(3).sha256 --stage $(3) \
	--vars $($(2)_STAMPS)/vars.txt \
	$(if $(4),--previous $($(2)_STAMPS)/$(4).sha256) \
	--files $($(2)_$(3)_FILES) \
	--assign $($(2)_ASSIGN) \
	--outputs $(addprefix $($(2)_RESULTS)/,$(OUTPUTS_$(3)))

# $(call staged,LEVEL,STAGE,PREVIOUS,COMMAND): run COMMAND when the stamp is stale.
# The stamp check exits 10 for a stale stage and with any other code on an error.
define staged
.PHONY: $(1)-$(2)
$(1)-$(2): $(if $(3),$(1)-$(3),$(1)-vars)
	@rc=0; $$(call stamp,check,$(1),$(2),$(3)) || rc=$$$$?; \
	if [ $$$$rc -eq 10 ]; then \
	  start=$$$$(date +%s); \
	  $(4) && $$(call stamp,commit,$(1),$(2),$(3)) && \
	  echo "$(1) $(2): done in $$$$(( $$$$(date +%s) - start )) s"; \
	else exit $$$$rc; fi
endef

# $(call level,LEVEL): every stage target of a level, LEVEL-synth to LEVEL-finish
define level
$(1)_VARIANT ?= base
$(1)_WORK := $(CADC_HOME)/build/$(1)
$(1)_RESULTS = $$($(1)_WORK)/results/$(PLATFORM)/$(1)/$$($(1)_VARIANT)
$(1)_REPORTS = $$($(1)_WORK)/reports/$(PLATFORM)/$(1)/$$($(1)_VARIANT)
$(1)_LOGS = $$($(1)_WORK)/logs/$(PLATFORM)/$(1)/$$($(1)_VARIANT)
$(1)_STAMPS = $$($(1)_WORK)/stamps/$$($(1)_VARIANT)

.PHONY: $(1)-vars
$(1)-vars:
	@mkdir -p $$($(1)_STAMPS)
	@$$(call orfs,$(1)) cadc-vars CADC_VARS_FILE=$$($(1)_STAMPS)/vars.txt

$(foreach stage,$(STAGES),$(eval $(call staged,$(1),$(stage),$(PREVIOUS_$(stage)),$$(call orfs,$(1)) $(ORFS_$(stage)))))
endef
