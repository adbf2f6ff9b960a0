# Resolved settings of a level, read by the stage stamps.
# Used as a second makefile beside the ORFS Makefile.

# The names that variables.yaml knows, the corner libraries, and our own
cadc_names := $(sort $(shell $(PYTHON_EXE) $(CADC_HOME)/flow/common/stamp.py names) \
  CORNERS $(filter %_LIB_FILES ADDITIONAL_% CADC_%,$(.VARIABLES)))

.PHONY: cadc-vars
cadc-vars:
	@mkdir -p $(dir $(CADC_VARS_FILE))
	$(file >$(CADC_VARS_FILE),$(foreach name,$(cadc_names),$(name)=$(strip $($(name)))$(newline)))
	@test -s $(CADC_VARS_FILE)
