# ----------------------------------------------------------------------------
# spare_check.mk  -  spare cell check of the final database
# ----------------------------------------------------------------------------

SPARE_CHECK_LOG := $(FINAL_DIR)/spare_check.log

# Spare cells that an ECO has taken, which the tie and output items skip
SPARE_USED ?=

# A DEF or another database that the check reads instead of the ECO's
SPARE_DATABASE ?=

.PHONY: spare-check

# The session stops non-zero on a miss, so its exit is let pass and the
# verdict is taken from the log, after the item lines are shown.
spare-check: private export SPARE_USED := $(SPARE_USED)
spare-check: private export SPARE_DATABASE := $(SPARE_DATABASE)
spare-check: $(call built,$(ECO_DONE))
	-@$(call layout_stage,flow/spare_check.tcl,,$(SPARE_CHECK_LOG))
	@grep -h '^PASS\|^FAIL' $(SPARE_CHECK_LOG); grep -q '^PASS spare_check:' $(SPARE_CHECK_LOG)
