# Hand-off views of the tile and the top, from their final layouts

VIEWS_OUT ?= build/views$(FORM_SUFFIX)
VIEWS_TILE_RESULTS ?= $(cadc_tile_RESULTS)
VIEWS_TOP_RESULTS ?= $(cadc_top_ECO_RESULTS)
VIEWS_STAGES ?= cadc_tile-abstract cadc_top-eco
VIEWS_THREADS ?= 4
VIEWS_RCX_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Corners
# Sign-off extracts with the platform's one nominal model and scales the
# capacitance, so the SPEF of each corner is scaled the same way.
VIEWS_CORNERS = slow typ fast
VIEWS_RC_slow = 1.12
VIEWS_RC_typ = 1.0
VIEWS_RC_fast = 0.88

VIEWS_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
VIEWS_LIBS_slow = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(VIEWS_SRAM_LIB)_slow_1p08V_125C.lib $(VIEWS_TILE_RESULTS)/cadc_tile_slow.lib
VIEWS_LIBS_typ = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(VIEWS_SRAM_LIB)_typ_1p20V_25C.lib $(VIEWS_TILE_RESULTS)/cadc_tile_typ.lib
VIEWS_LIBS_fast = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(VIEWS_SRAM_LIB)_fast_1p32V_m55C.lib $(VIEWS_TILE_RESULTS)/cadc_tile_fast.lib

# Views as FILE=SOURCE, FILE under VIEWS_OUT
VIEWS_COPIES = \
	cadc_tile/cadc_tile.gds=$(VIEWS_TILE_RESULTS)/6_final.gds \
	cadc_tile/cadc_tile.lef=$(VIEWS_TILE_RESULTS)/cadc_tile.lef \
	$(foreach corner,$(VIEWS_CORNERS),cadc_tile/cadc_tile_$(corner).lib=$(VIEWS_TILE_RESULTS)/cadc_tile_$(corner).lib) \
	$(if $(filter l4,$(FORM)),$(foreach corner,$(VIEWS_CORNERS),cadc_tile/cadc_tile_$(corner)_early.lib=$(VIEWS_TILE_RESULTS)/cadc_tile_$(corner)_early.lib)) \
	cadc_tile/cadc_tile.func.sdc=constraints/cadc_tile.func.sdc \
	cadc_tile/cadc_tile.shift.sdc=constraints/cadc_tile.shift.sdc \
	cadc_top/cadc_top.gds=$(VIEWS_TOP_RESULTS)/6_final.gds \
	cadc_top/cadc_top.v=$(VIEWS_TOP_RESULTS)/6_final.v \
	cadc_top/cadc_top.func.sdc=constraints/cadc_top.func.sdc \
	cadc_top/cadc_top.shift.sdc=constraints/cadc_top.shift.sdc
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),cadc_top/cadc_top_$(corner).spef=$(VIEWS_TOP_RESULTS)/6_final.odb)

VIEWS_SOURCES = $(sort $(foreach view,$(VIEWS_COPIES) $(VIEWS_SPEFS),$(lastword $(subst =, ,$(view)))) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LIBS_$(corner))) $(VIEWS_RCX_RULES))

# $(call views_extract,CORNER): the SPEF of one corner, in a session of its own
# The log must hold no warning, because read_spef reports a net or pin that
# the database lacks only as a warning.
views_extract = VIEWS_CORNER=$(1) VIEWS_RC_FACTOR=$(VIEWS_RC_$(1)) VIEWS_LIBS="$(VIEWS_LIBS_$(1))" \
	VIEWS_DB=$(VIEWS_TOP_RESULTS)/6_final.odb VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) \
	VIEWS_SPEF=$(VIEWS_OUT)/cadc_top/cadc_top_$(1).spef \
	openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(CADC_HOME)/flow/common/views_extract.tcl \
	> $(VIEWS_OUT)/logs/extract_$(1).log 2>&1 \
	&& ! grep -E '^(\[WARNING|\[ERROR|Warning|Error)' $(VIEWS_OUT)/logs/extract_$(1).log \
	&& tail -1 $(VIEWS_OUT)/logs/extract_$(1).log | grep '^views $(1): ' \
	|| { tail -20 $(VIEWS_OUT)/logs/extract_$(1).log; echo "FAIL SPEF at $(1), see $(VIEWS_OUT)/logs/extract_$(1).log"; false; }

.PHONY: views
views: $(VIEWS_STAGES)
	$(if $(VIEWS_OUT),,$(error VIEWS_OUT is empty))
	@missing=0; for source in $(VIEWS_SOURCES); do \
	  test -s $$source || { echo "missing or empty: $$source"; missing=1; }; \
	done; \
	if [ $$missing -ne 0 ]; then echo "FAIL views: sources missing, nothing written"; exit 1; fi

	rm -rf $(VIEWS_OUT)/cadc_tile $(VIEWS_OUT)/cadc_top $(VIEWS_OUT)/logs $(VIEWS_OUT)/MANIFEST.txt*
	mkdir -p $(VIEWS_OUT)/cadc_tile $(VIEWS_OUT)/cadc_top $(VIEWS_OUT)/logs
	@for view in $(VIEWS_COPIES); do cp $${view#*=} $(VIEWS_OUT)/$${view%%=*} || exit 1; done

	@$(call views_extract,slow)
	@$(call views_extract,typ)
	@$(call views_extract,fast)

# Manifest
# It is written last and under another name until every view has passed, so
# a failed run never leaves one behind.
	@commit=$$(git rev-parse HEAD) || exit 1; \
	if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then commit="$$commit + uncommitted changes"; fi; \
	{ echo "Hand-off views of $(TILE_NAME) and $(TOP_NAME)"; \
	  echo "commit  $$commit"; \
	  echo "written $$(date -u '+%Y-%m-%d %H:%M UTC') by make views"; \
	  echo "SPEF    OpenRCX with $(notdir $(VIEWS_RCX_RULES)), capacitance x$(VIEWS_RC_slow) slow, x$(VIEWS_RC_typ) typ, x$(VIEWS_RC_fast) fast"; \
	  echo; \
	  printf '%-30s %10s  %-64s  %s\n' file bytes sha256 source; \
	} > $(VIEWS_OUT)/MANIFEST.txt.part
	@for view in $(VIEWS_COPIES) $(VIEWS_SPEFS); do \
	  file=$${view%%=*}; source=$${view#*=}; \
	  test -s $(VIEWS_OUT)/$$file || { echo "FAIL views: $$file is empty" >&2; exit 1; }; \
	  printf '%-30s %10s  %-64s  %s\n' $$file $$(stat -c %s $(VIEWS_OUT)/$$file) \
	    $$(sha256sum $(VIEWS_OUT)/$$file | cut -d' ' -f1) $${source#$(CADC_HOME)/}; \
	done >> $(VIEWS_OUT)/MANIFEST.txt.part
	@mv $(VIEWS_OUT)/MANIFEST.txt.part $(VIEWS_OUT)/MANIFEST.txt
	@cat $(VIEWS_OUT)/MANIFEST.txt
