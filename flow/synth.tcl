# ----------------------------------------------------------------------------
# synth.tcl  Yosys synthesis to ASAP7 cells
# ----------------------------------------------------------------------------

yosys -import

set top        $::env(DESIGN_NAME)
set report_dir $::env(REPORT_DIR)
set flat       [expr {![info exists ::env(SYNTH_UNITS)] || !$::env(SYNTH_UNITS)}]
file mkdir $report_dir [file dirname $::env(SYNTH_NETLIST)]

# ----------------------------------------------------------------------------
# Cells, macros and RTL
# ----------------------------------------------------------------------------

# Kit cells instantiated in the RTL and the macros are black boxes from their
# Liberty. The kit's Verilog models are never read.
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_LIB_CELLS)] {
  read_liberty -lib $lib
}

# read_slang inlines every module unless told to keep them
set hierarchy [expr {$flat ? {} : {--keep-hierarchy}}]
read_slang --top $top --threads $::env(NUM_THREADS) --ignore-assertions {*}$hierarchy \
  {*}$::env(RTL_FILES)
setattr -unset init

hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

if {$flat} {
  synth -top $top -flatten -noabc
} else {
  synth -top $top -noabc
}

chformal -remove
delete {t:$print}

# Flops take the names of the registers they drive, so that equivalence
# matches them bit by bit
splitnets
yosys rename -wire t:*DFF*

opt -purge

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

set lib_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend lib_args -liberty $lib
}

set flop_dont_use {}
foreach cell $::env(SYNTH_FLOP_DONT_USE) {
  lappend flop_dont_use -dont_use $cell
}
dfflibmap {*}$lib_args {*}$flop_dont_use
opt

setundef -zero

# ----------------------------------------------------------------------------
# Logic
# ----------------------------------------------------------------------------

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

set constraints $::env(BUILD_DIR)/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $channel "set_load $::env(ABC_LOAD_FF)"
close $channel

abc {*}$lib_args {*}$dont_use -constr $constraints -D $::env(ABC_DELAY_PS)

splitnets
opt_clean -purge

# ----------------------------------------------------------------------------
# Ties and buffers
# ----------------------------------------------------------------------------

hilomap -singleton -hicell $::env(TIEHI_CELL) H -locell $::env(TIELO_CELL) L
insbuf -buf $::env(BUFFER_CELL) A Y

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

set stat_args $lib_args
foreach lib $::env(SYNTH_LIB_CELLS) {
  lappend stat_args -liberty $lib
}

if {!$flat} {
  tee -o $report_dir/synth_units.txt stat -top $top {*}$stat_args
  exit
}

tee -o $report_dir/synth_check.txt check
tee -o $report_dir/synth_stat.txt stat {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_NETLIST)
