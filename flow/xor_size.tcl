# ----------------------------------------------------------------------------
# xor_size.tcl  XOR gates with slack to spare take the xp5 size
# ----------------------------------------------------------------------------

# Synthesis maps the permutation's parity and chi trees to XNOR2x2 and
# XOR2x2 (16,160 and 3,377 cells, 16.5 and 3.2 mW of run S10.2). The xp5
# size has the same input capacitance and about 40% of the internal energy a
# toggle at the typical corner. Each gate with more than $threshold ps of
# slack at its output takes the xp5 size, and the wires are estimated again
# ($parasitics, -placement or -global_routing) after each change, since a
# changed cell's nets lose their parasitics.
#
# A path through several such gates loses the delay of each, so with $keep
# set, every gate so sized whose output then reads less than $keep ps goes
# back to x2, and this repeats until no gate goes back (at most six passes).
# A gate whose net then misses the slew or capacitance limit, with the 10%
# margin of the electrical repair, also keeps its x2 size: a buffer there
# would cost more than the size saves. The setup repair that follows sizes up
# again on any path that this leaves short.
proc downsize_xor_gates {threshold keep parasitics} {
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
  estimate_parasitics $parasitics

  # Slack: gates whose output fell under $keep go back, pass by pass
  set slack_reverted 0
  if {$keep ne ""} {
    for {set pass 1} {$pass <= 6} {incr pass} {
      set back {}
      dict for {name master} $swapped {
        set slack [get_property [get_pins $name/Y] slack_max]
        if {$slack ne "INF" && $slack < $keep} {
          lappend back $name
        }
      }
      puts "xor: pass $pass, [llength $back] of [dict size $swapped] sized gates under $keep ps go back to x2"
      if {[llength $back] == 0} {
        break
      }
      foreach name $back {
        [$block findInst $name] swapMaster [$db findMaster [dict get $swapped $name]]
        dict unset swapped $name
        incr slack_reverted
      }
      estimate_parasitics $parasitics
    }
    if {[llength $back] != 0} {
      error "xor: gates still under $keep ps after six passes"
    }
  }

  # Slew and capacitance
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
  if {$keep ne ""} {
    puts "xor: $slack_reverted sized gates went back to x2 for slack"
  }
  return [list [dict size $swapped] $reverted]
}
