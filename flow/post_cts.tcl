# ----------------------------------------------------------------------------
# post_cts.tcl  Setup and hold repair on the built tree
# ----------------------------------------------------------------------------

source flow/route_setup.tcl

load_route_stage 5_1_cts

# The SDC measures the port budgets from the register mean arrival once the
# tree is built
set ::clock_tree_built 1
read_constraints
check_constraints 5_2_post_cts
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

report_stage_slack 5_2_before

# ----------------------------------------------------------------------------
# Clock edges
# ----------------------------------------------------------------------------

# The tree builder sizes for 60 ps at its own estimate, and a few nets come
# out slower at the typical corner (the clk_noc leaf buffers' inputs, behind
# the repeaters of the trunk that spans the die). Their drivers are taken up
# to x16, or x24 if already there.
set upsized 0
foreach {slew name} [clock_slews] {
  if {$slew <= 55.0 || [string first / $name] < 0} {
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set driver ""
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set master [[$driver getMaster] getName]
  set bigger ""
  if {[regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    set bigger [expr {$drive < 16 ? "BUFx16f_ASAP7_75t_$flavour" : "BUFx24_ASAP7_75t_$flavour"}]
  } elseif {$master eq "ICGx4_ASAP7_75t_L"} {
    set bigger ICGx8DC_ASAP7_75t_L
  }
  if {$bigger ne "" && $bigger ne $master && [[ord::get_db] findMaster $bigger] ne "NULL"} {
    $driver swapMaster [[ord::get_db] findMaster $bigger]
    incr upsized
  }
}
puts "clock: $upsized clock drivers taken one size up for slew"

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------

source flow/scan_order.tcl
reorder_scan_chains
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# XOR gates with slack to spare
# ----------------------------------------------------------------------------

# Synthesis maps the permutation's parity and chi trees to XNOR2x2 and
# XOR2x2 (16,160 and 3,377 cells, 16.5 and 3.2 mW of run S10.2), and most of
# them have more than 150 ps of slack at the slow corner once the tree is
# built. The xp5 size has the same input capacitance and about 40% of the
# internal energy a toggle at the typical corner. Each such gate with more
# slack than XOR_DOWNSIZE_SLACK_PS at its output takes the xp5 size, unless
# its net then misses a slew or capacitance limit, and the setup repair
# below sizes up again on any path that this leaves short.
proc downsize_xor_gates {threshold} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set sizes [dict create XNOR2x2_ASAP7_75t_L XNOR2xp5_ASAP7_75t_L XOR2x2_ASAP7_75t_L XOR2xp5_ASAP7_75t_L]
  set names {}
  foreach inst [get_cells -filter "ref_name =~ X*OR2x2_ASAP7_75t_L"] {
    set slack [get_property [get_pins [get_full_name $inst]/Y] slack_max]
    if {$slack ne "INF" && $slack > $threshold} {
      lappend names [get_full_name $inst]
    }
  }
  set swapped [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "xor: [llength $names] gates listed, $name not found"
    }
    set master [[$inst getMaster] getName]
    $inst swapMaster [$db findMaster [dict get $sizes $master]]
    dict set swapped $name $master
  }
  estimate_parasitics -placement

  # A gate whose net then misses the slew or capacitance limit, with the
  # 10% margin of the electrical repair, keeps its x2 size: a buffer there
  # would cost more than the size saves.
  set reverted 0
  set_max_transition 288 [current_design]
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    set failed [catch {report_check_types $check -violators -corner slow -format end} message]
    set text [sta::redirect_string_end]
    if {$failed} {
      error "xor: report_check_types $check failed: $message"
    }
    foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+} $text] {
      set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin]]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm $pin]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach candidate [[$iterm getNet] getITerms] {
        set name [[$candidate getInst] getName]
        if {[$candidate isOutputSignal] && [dict exists $swapped $name]} {
          [$candidate getInst] swapMaster [$db findMaster [dict get $swapped $name]]
          dict unset swapped $name
          incr reverted
        }
      }
    }
  }
  set_max_transition 320 [current_design]
  return [list [dict size $swapped] $reverted]
}

if {$::env(XOR_DOWNSIZE_SLACK_PS) ne ""} {
  lassign [downsize_xor_gates $::env(XOR_DOWNSIZE_SLACK_PS)] downsized reverted
  estimate_parasitics -placement
  puts "xor: $downsized XOR gates with over $::env(XOR_DOWNSIZE_SLACK_PS) ps of slack taken to xp5, $reverted kept at x2 for slew or capacitance"
  report_stage_slack 5_2_xor
} else {
  puts "xor: XOR gates keep their sizes (XOR_DOWNSIZE_SLACK_PS empty)"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every SRAM input needs about 50 ps of hold, so most hold buffers land in
# the pin channels. The margin covers the gap to extracted parasitics.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 25

# ----------------------------------------------------------------------------
# Legalize and report
# ----------------------------------------------------------------------------

detailed_placement
check_placement
estimate_parasitics -placement

report_stage_slack 5_2_post_cts
report_clock_tree 5_2_post_cts
save_stage 5_2_post_cts
