# ----------------------------------------------------------------------------
# signoff.mk  Sign-off run and own checks on the final layout
# ----------------------------------------------------------------------------

.PHONY: signoff own-checks check-own-faults
.PHONY: own-floorplan own-vt-share own-gds-layers own-spacing own-scan own-reset own-reset-netlist own-latency own-views

OWN_DIR       = build/own_checks
OWN_ODB      ?= $(BUILD_DIR)/final.odb
OWN_GDS      ?= $(BUILD_DIR)/final.gds
OWN_NETLIST  ?= $(BUILD_DIR)/final.v
OWN_VIEWS    ?= $(BUILD_DIR)/views
OWN_CHECKS   ?= floorplan vt-share gds-layers spacing scan reset reset-netlist latency views
PYTHON       ?= $(or $(PYTHON_EXE),python3)
GDS_TECH      = $(PLATFORM_DIR)/KLayout/asap7.lyt
SIGNOFF_OUT   = build/signoff/mpv
SIGNOFF_LOG   = $(OWN_DIR)/signoff.log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# An OPEN verdict counts as done, because each of its misses stands in
# signoff/pending. Every own check runs whatever the sign-off verdict is.
# The sign-off run and the own checks sit on separate lines, because make -n
# still runs any line that holds $(MAKE).
# The run reads the final database, GDS, netlists and views, so they are
# brought up to date first, from synthesis on if need be
SIGNOFF_BUILD ?= views

signoff: $(SIGNOFF_BUILD)
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/signoff.status $(OWN_DIR)/own_checks.status
	@echo "signoff run $(SIGNOFF_CONFIG), log in $(SIGNOFF_LOG)"
	-signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(NUM_THREADS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOG) 2>&1; echo $$? > $(OWN_DIR)/signoff.status
	-$(MAKE) --no-print-directory own-checks; echo $$? > $(OWN_DIR)/own_checks.status
	@status=$$(cat $(OWN_DIR)/signoff.status 2>/dev/null || echo none); \
	verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(SIGNOFF_LOG) 2>/dev/null | tail -1); \
	failed=$$(cat $(OWN_DIR)/own_checks.status 2>/dev/null || echo 1); \
	echo; cat $(OWN_DIR)/summary.txt; \
	printf '%-14s %s\n' signoff "$${verdict:-SIGNOFF ERROR, no verdict line, exit status $$status}"; \
	case "$$verdict" in \
	  "SIGNOFF PASS"*|"SIGNOFF OPEN"*) test "$$status" = 0 || failed=1 ;; \
	  *) failed=1 ;; \
	esac; \
	test "$$failed" = 0

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Each check runs in its own make with its output in a log. Files from the
# flow are never prerequisites here, so that a check can't start a stage,
# and a missing file fails its check.
own-checks:
	@mkdir -p $(OWN_DIR)/logs
	@rm -f $(OWN_DIR)/summary.txt
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  log=$(OWN_DIR)/logs/$$check.log; \
	  if $(MAKE) --no-print-directory own-$$check > $$log 2>&1; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-14s %-4s  %s\n' $$check $$result "$$(grep -v '^make' $$log | grep . | tail -1 | cut -c1-150)" | tee -a $(OWN_DIR)/summary.txt; \
	done; \
	echo "own checks: $$failed failed, logs in $(OWN_DIR)/logs"; \
	test $$failed -eq 0

# Utilization, outline, macros, pins, chains, stack and strap share
own-floorplan:
	@test -f $(OWN_ODB) || { echo "check_floorplan: FAIL no database $(OWN_ODB)"; exit 1; }
	CHECK_ODB=$(OWN_ODB) $(OPENROAD) scripts/check_floorplan.tcl

own-vt-share:
	CHECK_ODB=$(OWN_ODB) VT_REPORT=$(OWN_DIR)/vt_share.txt $(OPENROAD) scripts/vt_share.tcl

own-gds-layers:
	$(PYTHON) scripts/gds_layers.py --tech $(GDS_TECH) $(OWN_GDS)

# M1 to M3 spacing by edge length over the whole die, which the sign-off
# DRC's deck leaves out where a short edge faces another edge
own-spacing:
	$(PYTHON) scripts/gds_spacing.py $(OWN_GDS) --report $(OWN_DIR)/spacing.txt

own-scan:
	$(MAKE) --no-print-directory check-scan CHECK_DIR=$(OWN_DIR)/checks SCAN_ODB=$(OWN_ODB) SCAN_NETLIST=

own-reset:
	$(MAKE) --no-print-directory check-reset CHECK_DIR=$(OWN_DIR)/checks

# The netlist is marked old with -o, so that no rule can start to build it
own-reset-netlist:
	@test -f $(OWN_NETLIST) || { echo "reset_4state: FAIL no netlist $(OWN_NETLIST)"; exit 1; }
	$(MAKE) --no-print-directory -o $(OWN_NETLIST) check-reset-netlist CHECK_DIR=$(OWN_DIR)/checks RESET_NETLIST=$(OWN_NETLIST)

own-latency:
	$(MAKE) --no-print-directory check-latency CHECK_DIR=$(OWN_DIR)/checks

# Agreement of the hand-off views that make views writes
own-views:
	$(MAKE) --no-print-directory check-views VIEW_DIR=$(OWN_VIEWS)

# ----------------------------------------------------------------------------
# Own checks on bad inputs
# ----------------------------------------------------------------------------

FAULT_DIR  = $(OWN_DIR)/faults
FAULT_ODB ?= $(BUILD_DIR)/3_4_dpl.odb

# Runs one case and compares its outcome and verdict line with the expected
define fault_case
	@if $(2) > $(FAULT_DIR)/$(1).log 2>&1; then outcome=passes; else outcome=fails; fi; \
	if [ $$outcome = $(3) ] && grep -q -E '$(4)' $(FAULT_DIR)/$(1).log; then \
	  printf '%-18s %-6s as expected\n' $(1) $$outcome; \
	else \
	  printf '%-18s %-6s NOT AS EXPECTED\n' $(1) $$outcome; tail -3 $(FAULT_DIR)/$(1).log; echo $(1) >> $(FAULT_DIR)/unexpected; \
	fi
endef

check-own-faults:
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	@test -f $(FAULT_ODB) || { echo "check-own-faults: no placed database $(FAULT_ODB)"; exit 1; }
	FAULT_ODB=$(FAULT_ODB) FAULT_OUT=$(FAULT_DIR)/slvt.odb $(OPENROAD) tests/own_checks/slvt_swap.tcl > $(FAULT_DIR)/slvt_swap.log 2>&1 || tail -5 $(FAULT_DIR)/slvt_swap.log
	$(PYTHON) tests/own_checks/write_gds.py $(FAULT_DIR)
	$(call fault_case,vt-placed,CHECK_ODB=$(FAULT_ODB) VT_REPORT=$(FAULT_DIR)/vt_placed.txt $(OPENROAD) scripts/vt_share.tcl,passes,vt_share: PASS)
	$(call fault_case,vt-slvt,CHECK_ODB=$(FAULT_DIR)/slvt.odb VT_REPORT=$(FAULT_DIR)/vt_slvt.txt $(OPENROAD) scripts/vt_share.tcl,fails,vt_share: FAIL SLVT [0-9.]+% of)
	$(call fault_case,vt-missing,CHECK_ODB=$(FAULT_DIR)/missing.odb $(OPENROAD) scripts/vt_share.tcl,fails,vt_share: FAIL no database)
	$(call fault_case,gds-clean,$(PYTHON) scripts/gds_layers.py --tech $(GDS_TECH) $(FAULT_DIR)/clean.gds,passes,gds_layers: PASS)
	$(call fault_case,gds-m8,$(PYTHON) scripts/gds_layers.py --tech $(GDS_TECH) $(FAULT_DIR)/m8.gds,fails,above M7 on M8 drawing \(80/0\))
	$(call fault_case,gds-via7,$(PYTHON) scripts/gds_layers.py --tech $(GDS_TECH) $(FAULT_DIR)/via7.gds,fails,above M7 on V7 drawing \(75/0\))
	$(call fault_case,gds-unmapped,$(PYTHON) scripts/gds_layers.py --tech $(GDS_TECH) $(FAULT_DIR)/unmapped.gds,fails,not in the layer map: 123/7)
	$(call fault_case,gds-empty,$(PYTHON) scripts/gds_layers.py --tech $(GDS_TECH) $(FAULT_DIR)/empty.gds,fails,gds_layers: FAIL .*no shapes)
	$(call fault_case,gds-missing,$(PYTHON) scripts/gds_layers.py --tech $(GDS_TECH) $(FAULT_DIR)/missing.gds,fails,gds_layers: FAIL no GDS)
	$(call fault_case,spacing-clean,$(PYTHON) scripts/gds_spacing.py $(FAULT_DIR)/spacing_clean.gds,passes,gds_spacing: PASS)
	$(call fault_case,spacing-tip,$(PYTHON) scripts/gds_spacing.py $(FAULT_DIR)/spacing_tip.gds,fails,M1.S.2 +gap 20.0 nm < 25 nm)
	$(call fault_case,spacing-mid,$(PYTHON) scripts/gds_spacing.py $(FAULT_DIR)/spacing_mid.gds,fails,M3.S.3 +gap 25.0 nm < 27 nm)
	$(call fault_case,spacing-missing,$(PYTHON) scripts/gds_spacing.py $(FAULT_DIR)/missing.gds,fails,gds_spacing: FAIL no GDS)
	$(call fault_case,own-checks-runner,$(MAKE) --no-print-directory own-checks OWN_DIR=$(FAULT_DIR)/runner OWN_CHECKS="gds-layers vt-share" OWN_ODB=$(FAULT_ODB) OWN_GDS=$(FAULT_DIR)/m8.gds,fails,^vt-share +PASS)
	$(call fault_case,signoff-error,$(MAKE) --no-print-directory signoff SIGNOFF_BUILD= SIGNOFF_CONFIG=$(FAULT_DIR)/missing.toml SIGNOFF_OUT=$(FAULT_DIR)/signoff OWN_DIR=$(FAULT_DIR)/signoff_run OWN_CHECKS=vt-share OWN_ODB=$(FAULT_ODB),fails,^signoff +SIGNOFF ERROR)
	$(PYTHON) tests/own_checks/write_views.py $(FAULT_DIR)/views
	$(call fault_case,views-clean,$(PYTHON) scripts/check_views.py $(FAULT_DIR)/views/clean --source-pins $(FAULT_DIR)/views/source.pins,passes,check_views: PASS 11 signal ports)
	$(call fault_case,views-edge,$(PYTHON) scripts/check_views.py $(FAULT_DIR)/views/edge,fails,din\[2\]: LEF shape on M4 .* is not on the west edge)
	$(call fault_case,views-layer,$(PYTHON) scripts/check_views.py $(FAULT_DIR)/views/layer,fails,dout\[1\]: LEF shape on M3 .* the pin order gives M4)
	$(call fault_case,views-direction,$(PYTHON) scripts/check_views.py $(FAULT_DIR)/views/direction,fails,rst_n: direction differs: .*output in mpv_slow.lib)
	$(call fault_case,views-missing,$(PYTHON) scripts/check_views.py $(FAULT_DIR)/views/missing,fails,mpv_fast.lib: no such file)
	$(call fault_case,views-unparsed,$(PYTHON) scripts/check_views.py $(FAULT_DIR)/views/unparsed,fails,mpv.lef line [0-9]+: cannot read .WIDGET 3 ;.)
	$(call fault_case,views-empty,$(PYTHON) scripts/check_views.py $(FAULT_DIR)/views/empty,fails,mpv.v: no signal port)
	$(call fault_case,views-bus,$(PYTHON) scripts/check_views.py $(FAULT_DIR)/views/bus,fails,din\[3\]: missing from mpv_typical.lib)
	$(call fault_case,views-copy,$(PYTHON) scripts/check_views.py $(FAULT_DIR)/views/copy --source-pins $(FAULT_DIR)/views/source.pins,fails,mpv.pins differs from)
	$(call fault_case,views-runner,$(MAKE) --no-print-directory own-checks OWN_DIR=$(FAULT_DIR)/views_runner OWN_CHECKS=views OWN_VIEWS=$(FAULT_DIR)/views/missing,fails,^views +FAIL +check_views: FAIL)
	@test ! -s $(FAULT_DIR)/unexpected
	@echo "check-own-faults: every case as expected"
