# ----------------------------------------------------------------------------
# checks.mk  Reset, latency and scan shift checks
# ----------------------------------------------------------------------------

.PHONY: check-reset check-reset-netlist check-powerup check-latency check-scan check-assertions check-formal check-formal-small

CHECK_DIR     = build/checks
KIT_VERILOG   = $(PLATFORM_DIR)/verilog/stdcell
KIT_SEQ_MODEL = $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_AND_MODEL = $(CHECK_DIR)/cells/simple_L.v
KIT_AND_LIB   = $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
KIT_SEQ_LIB   = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
MACRO_MODELS  = $(foreach macro,$(MACROS),models/$(macro).v)
CELL_MODELS   = $(foreach vt,R L SL,$(CHECK_DIR)/cells/asap7_$(vt).v)

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit has Verilog for RVT cells only. LVT and SLVT cells have the same
# functions, so each gets a run-time copy with the cell names changed.
$(CHECK_DIR)/cells/asap7_%.v: $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*_RVT_TT_*.v) $(KIT_VERILOG)/empty.v
	@mkdir -p $(@D)
	cat $^ | sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@.new
	grep -q 'module SDFHx1_ASAP7_75t_$* ' $@.new
	mv -f $@.new $@

# The RTL's handshake gates are LVT kit cells, which Verilator takes from a
# copy of the simple cells alone
$(CHECK_DIR)/cells/simple_%.v: $(KIT_VERILOG)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@.new
	grep -q 'module AND2x2_ASAP7_75t_$* ' $@.new
	mv -f $@.new $@

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

check-reset: $(CHECK_DIR)/cells/asap7_R.v $(CHECK_DIR)/cells/asap7_L.v
	tclsh scripts/reset_4state.tcl -out $(CHECK_DIR)/reset_4state/rtl \
	    -rtl "$(RTL_FILES)" -liberty "$(KIT_SEQ_LIB) $(KIT_AND_LIB)" \
	    -models "$(MACRO_MODELS)" -cells "$(CHECK_DIR)/cells/asap7_R.v $(CHECK_DIR)/cells/asap7_L.v"

# The synthesized netlist by default, or a later one given as RESET_NETLIST.
# Cell functions for the proofs of the netlist run come from the Liberty files.
RESET_NETLIST ?= $(SYNTH_NETLIST)
RESET_LIBERTY  = $(call cell_libs,TT,$(VT_LIST))

check-reset-netlist: $(RESET_NETLIST) $(CELL_MODELS)
	tclsh scripts/reset_4state.tcl -out $(CHECK_DIR)/reset_4state/$(basename $(notdir $(RESET_NETLIST))) \
	    -netlist $(RESET_NETLIST) -liberty "$(RESET_LIBERTY)" \
	    -models "$(MACRO_MODELS)" -cells "$(CELL_MODELS)"

# ----------------------------------------------------------------------------
# Random power-up state
# ----------------------------------------------------------------------------

# The bench on the RTL with every flop and variable random at the start, from
# three seeds, and then all ones. Every run must end BENCH PASS.
check-powerup: $(KIT_AND_MODEL)
	tests/powerup/run.sh $(CHECK_DIR)/powerup "$(KIT_SEQ_MODEL) $(KIT_AND_MODEL)"

# ----------------------------------------------------------------------------
# Merge decision and node latency
# ----------------------------------------------------------------------------

check-latency: $(KIT_AND_MODEL)
	tclsh scripts/latency_probe.tcl -out $(CHECK_DIR)/latency \
	    -rtl "$(RTL_FILES)" -models "$(MACRO_MODELS)" -cells "$(KIT_SEQ_MODEL) $(KIT_AND_MODEL)"

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The final database by default, or a netlist given as SCAN_NETLIST
SCAN_ODB     ?= $(BUILD_DIR)/final.odb
SCAN_NETLIST ?=
SCAN_CHAINS  ?= $(REPORT_DIR)/scan_chains.txt

check-scan: $(CELL_MODELS)
	tclsh scripts/scan_shift.tcl -out $(CHECK_DIR)/scan_shift \
	    $(if $(SCAN_NETLIST),-netlist $(SCAN_NETLIST),-odb $(SCAN_ODB)) -chains $(SCAN_CHAINS) \
	    -models "$(MACRO_MODELS)" -cells "$(CELL_MODELS)"

# ----------------------------------------------------------------------------
# Assertions against the surviving mutants
# ----------------------------------------------------------------------------

# The two mutants that the bench cannot see at the ports must each stop the
# bench on an assertion; the pair-shape checker must hold in every bench run
# and stop on a merge that gives a pair job its sibling on the left
check-assertions: $(KIT_AND_MODEL)
	tests/assertions/run.sh $(CHECK_DIR)/assertions "$(KIT_SEQ_MODEL) $(KIT_AND_MODEL)"

# ----------------------------------------------------------------------------
# Pair job property at the select unit
# ----------------------------------------------------------------------------

# Unbounded proof on the whole top with smtbmc and z3. The control invariants
# are proven; the index queues' order, which carries the property, is not
# decided within the script's 30-minute limit, so the target fails (run S9.5).
check-formal:
	tests/formal/pair_job/run.sh $(CHECK_DIR)/formal

# The same property with 16-entry index queues and 5-bit indices, which
# decides in a few minutes; it does not prove the full-size design
check-formal-small:
	tests/formal/pair_job_small/run.sh $(CHECK_DIR)/formal_small
