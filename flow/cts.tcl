# ----------------------------------------------------------------------------
# cts.tcl  Clock trees with the SRAM clock buffers
# ----------------------------------------------------------------------------

source flow/route_setup.tcl

load_route_stage 3_4_dpl
read_constraints
set_dont_use $::env(DONT_USE_CELLS)

set block        [ord::get_db_block]
set clock_buffer BUFx12_ASAP7_75t_L

# ----------------------------------------------------------------------------
# SRAM clock buffers
# ----------------------------------------------------------------------------

# Each SRAM clock pin (25 fF) gets a BUFx24 of its own just outside the
# halo, level with the pin. Taken alone, the tree builder puts the SRAMs on
# a macro tree clocked well ahead of the registers. Behind a buffer, an SRAM
# is a branch like a clock gate, and the tree builder balances that branch's
# latency against the registers.
set sram_master   [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set halo          2.16
foreach inst [macro_instances] {
  set iterm [$inst findITerm clk]
  if {[[$iterm getNet] getName] ne "clk_core"} {
    error "[$inst getName]/clk is not on clk_core"
  }
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {[um [$box xMin]] - $halo - [um [$sram_master getWidth]]}]
  } else {
    set x [expr {[um [$box xMax]] + $halo}]
  }

  set buffer [odb::dbInst_create $block $sram_master "[$inst getName]_clock_buffer"]
  set net    [odb::dbNet_create $block "[$inst getName]_clock"]
  $buffer setLocation [dbu $x] $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$iterm getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
}

connect_supplies

# The channels between the tall macros hold no rows, so a buffer whose pin
# faces one lands on the nearest row outside the macro block.
detailed_placement -max_displacement {2000 400}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# A tree of BUFx12 with clock wires estimated on M5. The root nets keep the
# default rule, because repair_timing stops with ODB-0445 on a tree built
# with one. Dummy loads are left out, since the tree builder finds no
# physical master for its INVx3 load (CTS-0118).
configure_cts_characterization -max_slew 60e-12
clock_tree_synthesis \
  -root_buf                      $clock_buffer \
  -buf_list                      $clock_buffer \
  -sink_clustering_enable \
  -macro_clustering_max_diameter 40 \
  -distance_between_buffers      40 \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -apply_ndr                     none

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The branches across the wall still carry wires too long for the 60 ps
# slew limit, and get repeaters.
repair_clock_nets -max_wire_length 50

# ----------------------------------------------------------------------------
# Legalize and report
# ----------------------------------------------------------------------------

detailed_placement -max_displacement {2000 400}
check_placement
estimate_parasitics -placement

report_clock_tree 5_1_cts
save_stage 5_1_cts
