// ----------------------------------------------------------------------------
// waivers.vlt  Lint waivers of the ring testbench
// ----------------------------------------------------------------------------

`verilator_config

// Kit cell library
lint_off -file "*asap7sc7p5t_SEQ*"
lint_off -rule SPECIFYIGN -file "*asap7sc7p5t_SEQ*"

// Package constants used by other units
lint_off -rule UNUSEDPARAM -file "*mpv_pkg.sv"

// Testbench monitors update their counters in place
lint_off -rule BLKSEQ -file "*tb_keccak_pipe.sv"
lint_off -rule PROCASSINIT -file "*tb_keccak_pipe.sv"
