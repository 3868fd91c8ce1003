# ----------------------------------------------------------------------------
# Makefile  Build flow of the verifier slice
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

include flow/config.mk

.DEFAULT_GOAL := synth
.PHONY: stack check-stack synth synth-units clean-stack clean-synth FORCE
.PHONY: check-model check-cases check-unit function early ci

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage depends on its stamp alone. The stamp holds the hashes of the
# stage's input files and settings, and is rewritten only when they change,
# so a fresh checkout with new file dates rebuilds nothing.
define update_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

FORCE:

# ----------------------------------------------------------------------------
# Seven-layer stack
# ----------------------------------------------------------------------------

STACK_VIEWS = $(TECH_LEF) $(TRACKS_TCL) $(RC_TCL)

stack: $(STACK_VIEWS)

$(STACK_DIR)/inputs.sha: flow/stack.tcl $(KIT_TECH_LEF) $(KIT_TRACKS_TCL) $(KIT_RC_TCL) FORCE
	$(call update_stamp)

$(STACK_VIEWS) &: $(STACK_DIR)/inputs.sha
	tclsh flow/stack.tcl $(STACK_DIR) | tee $(STACK_DIR)/stack.log

check-stack: $(STACK_VIEWS)
	openroad -no_init -exit tests/stack/check_stack.tcl | tee $(STACK_DIR)/check_stack.log

clean-stack:
	rm -rf $(STACK_DIR)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_SETTINGS = $(DESIGN_NAME) $(SYNTH_VT) $(ABC_DELAY_PS) $(ABC_DRIVER_CELL) $(ABC_LOAD_FF) \
                 $(TIEHI_CELL) $(TIELO_CELL) $(BUFFER_CELL) $(DONT_USE_CELLS) $(SYNTH_FLOP_DONT_USE)

synth: $(SYNTH_NETLIST)

$(BUILD_DIR)/synth_inputs.sha: flow/synth.tcl $(RTL_FILES) $(SYNTH_LIBS) $(SYNTH_LIB_CELLS) FORCE
	$(call update_stamp,$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(BUILD_DIR)/synth_inputs.sha
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	TMPDIR=/tmp yosys -c flow/synth.tcl > $(LOG_DIR)/1_synth.log 2>&1 || { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }
	@grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $(REPORT_DIR)/synth_stat.txt

# Per-unit cell counts from a separate pass that maps without flattening
synth-units: $(REPORT_DIR)/synth_units.txt

$(REPORT_DIR)/synth_units.txt: $(BUILD_DIR)/synth_inputs.sha
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	SYNTH_UNITS=1 TMPDIR=/tmp yosys -c flow/synth.tcl > $(LOG_DIR)/1_synth_units.log 2>&1 || { tail -20 $(LOG_DIR)/1_synth_units.log; exit 1; }

clean-synth:
	rm -f $(SYNTH_NETLIST) $(BUILD_DIR)/synth_inputs.sha $(REPORT_DIR)/synth_*.txt

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

-include flow/pnr.mk
-include flow/route.mk

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

-include flow/checks.mk
-include flow/signoff.mk

# ----------------------------------------------------------------------------
# Model, bench and sign-off function checks
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/mpv.toml

check-model:
	python3 model/test_model.py

# The committed cases must equal what the generator writes now
check-cases:
	@rm -rf $(BUILD_DIR)/cases && mkdir -p $(BUILD_DIR)/cases
	python3 model/gen_cases.py --out $(BUILD_DIR)/cases
	diff -r -q tests/cases $(BUILD_DIR)/cases

check-unit:
	$(MAKE) -C tests/unit/keccak

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff_function

# Constraints and taps on the placed database
early: $(BUILD_DIR)/3_4_dpl.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_4_dpl.odb

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_STEPS = check-stack check-model check-cases check-unit check-assertions check-powerup function place check-feeds check-floorplan check-own-faults early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
