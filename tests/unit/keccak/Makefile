# ----------------------------------------------------------------------------
# Makefile  Round stage ring unit test
# ----------------------------------------------------------------------------

ROOT     := ../../..
BUILD    := $(ROOT)/build/unit_keccak
KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_SEQ   = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
STAGES   := 3 4 6
VECTORS  := sha3_vectors.hex

RTL := $(ROOT)/rtl/mpv_keccak_round.sv \
       $(ROOT)/rtl/mpv_keccak_pipe.sv \
       $(ROOT)/rtl/mpv_clock_gate.sv

VERILATOR_FLAGS := --binary --timing -Wall --timescale 1ns/1ps --build-jobs 4 \
                   --top-module tb_keccak_pipe

.PHONY: all run vectors synth $(addprefix run_,$(STAGES)) $(addprefix synth_,$(STAGES))
.SECONDARY:

all: run

run: $(addprefix run_,$(STAGES))

# ----------------------------------------------------------------------------
# Simulation, one build per ring size
# ----------------------------------------------------------------------------

# The package is copied with ROUND_STAGES replaced, so the repository default
# stays as it is and each size is built on its own.
$(BUILD)/stages_%/mpv_pkg.sv: $(ROOT)/rtl/mpv_pkg.sv
	@test -f "$(KIT_CELLS)" || { echo "missing kit cell models: $(KIT_CELLS)"; exit 1; }
	mkdir -p $(@D)
	sed -E 's/(localparam int ROUND_STAGES *= *)[0-9]+;/\1$*;/' $< > $@
	grep -Eq 'localparam int ROUND_STAGES *= *$*;' $@

$(BUILD)/stages_%/obj_dir/tb_keccak_pipe: $(BUILD)/stages_%/mpv_pkg.sv $(RTL) tb_keccak_pipe.sv waivers.vlt
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/stages_$*/obj_dir -o tb_keccak_pipe \
	    waivers.vlt $< $(RTL) $(KIT_CELLS) tb_keccak_pipe.sv

$(addprefix run_,$(STAGES)): run_%: $(BUILD)/stages_%/obj_dir/tb_keccak_pipe $(VECTORS)
	$< +vectors=$(VECTORS) | tee $(BUILD)/stages_$*/sim.log
	grep -q '^PASS' $(BUILD)/stages_$*/sim.log

vectors:
	python3 gen_vectors.py $(VECTORS)

# ----------------------------------------------------------------------------
# Generic synthesis at the package ring size
# ----------------------------------------------------------------------------

synth:
	@test -f "$(KIT_SEQ)" || { echo "missing kit library: $(KIT_SEQ)"; exit 1; }
	mkdir -p $(BUILD)/synth
	yosys -l $(BUILD)/synth/yosys.log -p "read_liberty -lib $(KIT_SEQ); \
	    read_slang $(ROOT)/rtl/mpv_pkg.sv $(RTL) --top mpv_keccak_pipe; \
	    synth -flatten -top mpv_keccak_pipe; \
	    tee -o $(BUILD)/synth/stat.txt stat"

# Same check for each allowed ring size
$(addprefix synth_,$(STAGES)): synth_%: $(BUILD)/stages_%/mpv_pkg.sv
	@test -f "$(KIT_SEQ)" || { echo "missing kit library: $(KIT_SEQ)"; exit 1; }
	yosys -l $(BUILD)/stages_$*/yosys.log -p "read_liberty -lib $(KIT_SEQ); \
	    read_slang $< $(RTL) --top mpv_keccak_pipe; \
	    synth -flatten -top mpv_keccak_pipe; \
	    tee -o $(BUILD)/stages_$*/stat.txt stat"
