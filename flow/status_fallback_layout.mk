# ----------------------------------------------------------------------------
# status_fallback_layout.mk  -  metal-only ECO of STATUS FALLBACK on the base
# ----------------------------------------------------------------------------
# The ECO starts from the base's routed database. It finds the nets that it
# joins by their functions, maps the change onto the base's spares, routes
# the new connections with every other wire held, and times the result.

FALLBACK_LAYOUT  := $(FALLBACK_DIR)/layout
FALLBACK_DONE    := $(FALLBACK_LAYOUT)/done
FALLBACK_DEF     := $(FALLBACK_LAYOUT)/$(TOP).def
FALLBACK_NETLIST := $(FALLBACK_LAYOUT)/$(TOP).v
FALLBACK_GDS     := $(FALLBACK_DIR)/final/$(TOP).gds
FALLBACK_SIGNOFF := signoff/$(TOP)_status_fallback.toml
SPARES_BASE      := $(SPARES_DIR)/eco
SPARES_SS_LIBS   := $(filter %.lib.gz,$(SLOW_LIBS))
SPARE_PREFIX     := spare_

FALLBACK_LAYOUT_ENV := FALLBACK_LAYOUT=$(FALLBACK_LAYOUT) SPARES_BUILD=$(SPARES_DIR) \
  GRADE_SETTINGS=$(SPARES_SETTINGS) RELEASE_DEF=$(FINAL_DEF)

.PHONY: fallback-eco fallback-gds fallback-scan-check fallback-netlist-check fallback-signoff-run
.PHONY: fallback-compare fallback-bad-inputs fallback-spare-check fallback-base-ports fallback-port-check
.PHONY: fallback-port-bad-input
.PHONY: fallback-signoff-ci

# ----------------------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------------------
# The base's final DEF and netlist are inputs, so the ECO follows the base.
$(STAMPS)/fallback_layout.sha: FORCE | spares-eco
	$(call stamp,$@,$(SPARES_BASE)/$(TOP).def $(SPARES_BASE)/$(TOP).v $(SPARES_BASE)/after.rpt \
	  $(SPARES_DIR)/place/spare_islands.rpt flow/settings.tcl $(SPARES_SETTINGS) $(GRADE_SETTINGS_FILE) \
	  flow/net_functions.py flow/status_fallback_taps.txt flow/status_fallback_map.tcl flow/metal_eco.mk \
	  flow/metal_eco_edit.tcl flow/metal_eco.tcl flow/metal_eco_splice.tcl flow/metal_eco_check.tcl \
	  flow/def_wiring.py flow/status_fallback_timing.tcl flow/port_slack.tcl $(GRADE_SDC))

$(STAMPS)/fallback_gds.sha: $(STAMPS)/fallback_layout.sha FORCE
	$(call stamp,$@,$< flow/gds.py)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
fallback-eco: $(FALLBACK_DONE)

$(FALLBACK_DONE): private export FALLBACK_LAYOUT := $(FALLBACK_LAYOUT)
$(FALLBACK_DONE): private export SPARES_BUILD := $(SPARES_DIR)
$(FALLBACK_DONE): private export GRADE_SETTINGS := $(SPARES_SETTINGS)
$(FALLBACK_DONE): private export RELEASE_DEF := $(FINAL_DEF)
$(FALLBACK_DONE): $(STAMPS)/fallback_layout.sha
	rm -rf $(FALLBACK_LAYOUT)
	mkdir -p $(FALLBACK_LAYOUT)
	python3 flow/net_functions.py $(SPARES_BASE)/$(TOP).v flow/status_fallback_taps.txt \
	  $(FALLBACK_LAYOUT)/taps.txt $(SPARES_SS_LIBS)
	$(call layout_stage,flow/status_fallback_map.tcl,,$(FALLBACK_LAYOUT)/map.log)
	$(MAKE) --no-print-directory metal-eco METAL_ECO_BASE=$(SPARES_BASE) \
	  METAL_ECO_EDITS=$(FALLBACK_LAYOUT)/edits.txt METAL_ECO_DIR=$(FALLBACK_LAYOUT)
	grep -h '^PASS\|^FAIL\|rerouted\|changed' $(FALLBACK_LAYOUT)/compare.rpt
	$(call layout_stage,flow/status_fallback_timing.tcl,,$(FALLBACK_LAYOUT)/timing.log)
	$(MAKE) --no-print-directory fallback-port-check
	touch $@

# Every port's setup slack at SS, in the base and in the ECO. A port may lose
# at most 10 ps, the block's own hold margin, or a tenth of its slack where
# that is more, because the base's timing views, which chip integration
# reads, do not show the loss. The ECO is timed with the base's constraints
# as the base's run resolved them, so both count from the same reference
# registers. Both name the base's settings themselves, so that a make of
# the check alone reads the grade's constraints too.
fallback-base-ports fallback-port-check: private export GRADE_SETTINGS := $(SPARES_SETTINGS)
fallback-base-ports fallback-port-check: private export RELEASE_DEF := $(FINAL_DEF)

fallback-base-ports: private export PORT_DATABASE := $(SPARES_BASE)/$(TOP).odb
fallback-base-ports: private export PORT_OUT := $(FALLBACK_LAYOUT)/base_ports.txt
fallback-base-ports: private export PORT_SDC_OUT := $(FALLBACK_LAYOUT)/base_ports.sdc
fallback-base-ports:
	$(call layout_stage,flow/port_slack.tcl,,$(FALLBACK_LAYOUT)/base_ports.log)

FALLBACK_PORT_DIR  ?= $(FALLBACK_LAYOUT)
FALLBACK_PORT_BASE ?= $(FALLBACK_LAYOUT)/base_ports.txt

fallback-port-check: private export PORT_DATABASE := $(FALLBACK_LAYOUT)/$(TOP).odb
fallback-port-check: private export PORT_OUT := $(FALLBACK_PORT_DIR)/ports.txt
fallback-port-check: private export PORT_BASE := $(FALLBACK_PORT_BASE)
fallback-port-check: private export PORT_SDC := $(FALLBACK_LAYOUT)/base_ports.sdc
fallback-port-check: private export PORT_LIMIT_PS := 10
fallback-port-check: fallback-base-ports
	@mkdir -p $(FALLBACK_PORT_DIR)
	$(call layout_stage,flow/port_slack.tcl,,$(FALLBACK_PORT_DIR)/ports.log)
	grep -h '^Port slack' $(FALLBACK_PORT_DIR)/ports.log

# The same check must stop the ECO against a base whose llr_evt_flags[3]
# had 50 ps more slack.
FALLBACK_PORT_BAD := $(FALLBACK_LAYOUT)/bad_ports

fallback-port-bad-input: fallback-base-ports
	@mkdir -p $(FALLBACK_PORT_BAD)
	@awk '$$1 == "llr_evt_flags[3]" { $$2 = sprintf("%.1f", $$2 + 50) } { printf "%-24s %10s\n", $$1, $$2 }' \
	  $(FALLBACK_LAYOUT)/base_ports.txt > $(FALLBACK_PORT_BAD)/base_ports.txt
	@$(MAKE) --no-print-directory fallback-port-check FALLBACK_PORT_DIR=$(FALLBACK_PORT_BAD) \
	  FALLBACK_PORT_BASE=$(FALLBACK_PORT_BAD)/base_ports.txt > $(FALLBACK_PORT_BAD)/make.log 2>&1 \
	  && { echo "FAIL port bad input: the raised base passed"; exit 1; } \
	  || grep -h 'Port slack: .* lost more than .*llr_evt_flags\[3\] ' $(FALLBACK_PORT_BAD)/make.log
	@echo "PASS port bad input: the raised base was stopped"

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
fallback-gds: $(FALLBACK_GDS)

$(FALLBACK_GDS): $(STAMPS)/fallback_gds.sha $(FALLBACK_DONE)
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) flow/gds.py $(FALLBACK_DEF) $@ $(TOP) > $(dir $@)gds.log 2>&1 \
	  || { tail -20 $(dir $@)gds.log; exit 1; }
	tail -1 $(dir $@)gds.log

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# The spare flops that the ECO took stay in their chains, so the chains of
# the base still shift through the ECO's netlist.
fallback-scan-check: $(FALLBACK_DONE)
	@mkdir -p $(FALLBACK_CHECKS)/scan
	@python3 tests/scan/prepare_scan.py $(FALLBACK_NETLIST) $(SPARES_DIR)/stitch/scan_chains.txt \
	  $(FALLBACK_CHECKS)/scan $(CELL_MODELS)
	@$(call scan_simulation,$(FALLBACK_CHECKS)/scan,$(FALLBACK_NETLIST))

# The ECO's bench run must fail on the base's netlist, at a FALLBACK check,
# and pass on the ECO's netlist.
FALLBACK_NETLIST_RUN := fallback

fallback-netlist-check: $(call built,$(FALLBACK_DONE)) $(FALLBACK_SRC_DONE)
	@mkdir -p $(FALLBACK_CHECKS)/base_netlist $(FALLBACK_CHECKS)/eco_netlist
	@python3 tests/reset/prepare_reset.py $(SPARES_BASE)/$(TOP).v \
	  $(FALLBACK_CHECKS)/base_netlist/cell_models.v $(CELL_MODELS)
	@python3 tests/reset/prepare_reset.py $(FALLBACK_NETLIST) \
	  $(FALLBACK_CHECKS)/eco_netlist/cell_models.v $(CELL_MODELS)
	@$(call netlist_simulation,$(FALLBACK_CHECKS)/base_netlist,$(SPARES_BASE)/$(TOP).v,$(FALLBACK_NETLIST_RUN),$(FALLBACK_SRC)/tb,$(FALLBACK_CASES)); \
	  failure=$$(grep -h -m 1 '^BENCH FAIL.*FALLBACK' $(FALLBACK_CHECKS)/base_netlist/$(FALLBACK_NETLIST_RUN).log); \
	  if [ -n "$$failure" ]; then \
	    echo "PASS fallback_netlist: the base's netlist fails the $(FALLBACK_NETLIST_RUN) run, $$failure"; \
	  else \
	    echo "FAIL fallback_netlist: the base's netlist shows no FALLBACK miss, last line" \
	      "'$$(tail -n 1 $(FALLBACK_CHECKS)/base_netlist/$(FALLBACK_NETLIST_RUN).log)'"; exit 1; fi
	@$(call netlist_simulation,$(FALLBACK_CHECKS)/eco_netlist,$(FALLBACK_NETLIST),$(FALLBACK_NETLIST_RUN),$(FALLBACK_SRC)/tb,$(FALLBACK_CASES)); \
	  status=$$?; last=$$(tail -n 1 $(FALLBACK_CHECKS)/eco_netlist/$(FALLBACK_NETLIST_RUN).log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "PASS fallback_netlist: the ECO's netlist passes the $(FALLBACK_NETLIST_RUN) run"; \
	  else \
	    grep -h 'BENCH FAIL\|error' $(FALLBACK_CHECKS)/eco_netlist/$(FALLBACK_NETLIST_RUN).log | head -5; \
	    echo "FAIL fallback_netlist: the ECO's netlist, exit $$status, last line '$$last'"; exit 1; fi

# The final DEF against the base: cells, places and fill, pins, supply
# wiring, every untouched net byte for byte, and M5 to M9 and V4 to V8 net
# by net. The same comparison must stop a moved M5 shape and a lost via.
fallback-compare: $(call built,$(FALLBACK_DONE))
	@mkdir -p $(FALLBACK_CHECKS)
	@$(PYTHON_EXE) flow/def_wiring.py compare --base $(SPARES_BASE)/$(TOP).def --result $(FALLBACK_DEF) \
	  --touched $(FALLBACK_LAYOUT)/touched.txt --report $(FALLBACK_CHECKS)/compare.rpt \
	  --lef $(METAL_ECO_LEFS) > $(FALLBACK_CHECKS)/compare.log 2>&1; status=$$?; \
	  grep '^PASS\|^FAIL\|^COMPONENTS\|^nets rerouted\|^layers\|^M5\|metal ECO' $(FALLBACK_CHECKS)/compare.log; \
	  exit $$status

# The spare check of the base, on the ECO's database, with the spares that
# the ECO took named as used
fallback-spare-check: $(FALLBACK_DONE)
	@$(MAKE) --no-print-directory spares-spare-check SPARE_DATABASE=$(REAL_BUILD)/status_fallback/layout/$(TOP).odb \
	  SPARE_USED="$$(awk '$$1 == "connect" && $$2 ~ /^$(SPARE_PREFIX)/ { print $$2 }' $(FALLBACK_LAYOUT)/edits.txt \
	  | sort -u | tr '\n' ' ')"

fallback-bad-inputs: $(FALLBACK_DONE)
	@$(MAKE) --no-print-directory metal-eco-bad-inputs METAL_ECO_BASE=$(SPARES_BASE) \
	  METAL_ECO_DIR=$(FALLBACK_LAYOUT) | grep '^PASS\|^FAIL'

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
fallback-signoff-run: $(FALLBACK_SRC_DONE)
	signoff run $(FALLBACK_SIGNOFF) -j 4 --out $(FALLBACK_DIR)/signoff

fallback-signoff-ci: $(FALLBACK_SRC_DONE)
	signoff run $(FALLBACK_SIGNOFF) --only lock,design,bench,coverage,mutants -j 8 --out $(FALLBACK_DIR)/signoff-ci

# Steps of make signoff
FALLBACK_SIGNOFF_STEPS := fallback-unit-check fallback-unit-mutants fallback-unpatched-check \
                          fallback-latency-check fallback-reset-check fallback-scan-check \
                          fallback-netlist-check fallback-compare fallback-bad-inputs fallback-spare-check \
                          fallback-views-check fallback-reports-bad-input fallback-port-bad-input \
                          fallback-port-models-bad-inputs

SIGNOFF_GROUPS += fallback

fallback.after  := spares
fallback.build  := fallback-source fallback-synth fallback-eco fallback-gds fallback-views
fallback.checks := $(FALLBACK_SIGNOFF_STEPS)
fallback.run    := fallback-signoff-run
