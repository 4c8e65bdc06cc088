# ----------------------------------------------------------------------------
# fallback_reports.mk  -  change report and spare inventory of the ECO
# ----------------------------------------------------------------------------

FALLBACK_REPORT_DIR := $(FALLBACK_DIR)/views
FALLBACK_REPORTS    := $(FALLBACK_REPORT_DIR)/$(TOP)_changes.rpt $(FALLBACK_REPORT_DIR)/$(TOP)_spares.rpt
FALLBACK_REPORT_BAD := $(FALLBACK_CHECKS)/reports_bad_input

.PHONY: fallback-reports fallback-reports-bad-input

# Both reports from one run: edit list, changes report, spares report
define fallback_reports
$(PYTHON_EXE) flow/eco_reports.py --build $(FALLBACK_DIR) --prefix $(SPARE_PREFIX) --edits $(1) \
  --mapping $(FALLBACK_LAYOUT)/mapping.rpt --plan $(FALLBACK_LAYOUT)/plan.rpt \
  --touched $(FALLBACK_LAYOUT)/touched.txt --compare $(FALLBACK_LAYOUT)/compare.rpt \
  --def $(FALLBACK_DEF) --base-def $(SPARES_BASE)/$(TOP).def \
  --islands $(SPARES_DIR)/place/spare_islands.rpt --lef $(METAL_ECO_LEFS) --changes $(2) --spares $(3)
endef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
fallback-reports: $(FALLBACK_REPORTS)

# The layout's files come with $(FALLBACK_DONE), whose input hash also holds
# the base's DEF and island plan, so they are not listed one by one. Listing
# them would make a parallel make look for them before the layout writes them.
$(FALLBACK_REPORTS) &: $(FALLBACK_DONE) flow/eco_reports.py flow/def_wiring.py
	@mkdir -p $(FALLBACK_REPORT_DIR)
	$(call fallback_reports,$(FALLBACK_LAYOUT)/edits.txt,$(word 1,$(FALLBACK_REPORTS)),$(word 2,$(FALLBACK_REPORTS)))

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# The first spare of the edit list is renamed to one that no island holds,
# and the run must stop on it and write no report.
fallback-reports-bad-input: $(call built,$(FALLBACK_DONE))
	@rm -rf $(FALLBACK_REPORT_BAD)
	@mkdir -p $(FALLBACK_REPORT_BAD)
	@spare=$$(awk '$$1 == "release" && $$2 ~ /^$(SPARE_PREFIX)/ { print $$2; exit }' $(FALLBACK_LAYOUT)/edits.txt); \
	  missing=$${spare%_*}_99; \
	  awk -v spare="$$spare" -v missing="$$missing" '{ for (i = 1; i <= NF; i++) if ($$i == spare) $$i = missing; print }' \
	    $(FALLBACK_LAYOUT)/edits.txt > $(FALLBACK_REPORT_BAD)/edits.txt; \
	  $(call fallback_reports,$(FALLBACK_REPORT_BAD)/edits.txt,$(FALLBACK_REPORT_BAD)/changes.rpt,$(FALLBACK_REPORT_BAD)/spares.rpt) \
	    > $(FALLBACK_REPORT_BAD)/run.log 2>&1; status=$$?; \
	  failure=$$(grep -h '^FAIL eco_reports:' $(FALLBACK_REPORT_BAD)/run.log); \
	  if [ -z "$$spare" ]; then \
	    echo "FAIL fallback_reports_bad_input: the edit list releases no spare to rename"; exit 1; \
	  elif [ $$status -eq 1 ] && echo "$$failure" | grep -qF "$$missing" \
	      && [ ! -e $(FALLBACK_REPORT_BAD)/changes.rpt ] && [ ! -e $(FALLBACK_REPORT_BAD)/spares.rpt ]; then \
	    echo "PASS fallback_reports_bad_input: $$spare renamed $$missing stopped the run, $$failure"; \
	  else \
	    echo "FAIL fallback_reports_bad_input: exit $$status, last line '$$(tail -n 1 $(FALLBACK_REPORT_BAD)/run.log)'"; \
	    exit 1; fi
