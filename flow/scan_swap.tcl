# ----------------------------------------------------------------------------
# scan_swap.tcl  DFFHQN to SDFH swap before placement
# ----------------------------------------------------------------------------

# scan_replace fails on ASAP7, so each flop is rebuilt as the scan flop of
# like drive. SE goes to scan_en and SI to one tie cell until the chains are
# stitched after placement. Reset synchronizer flops keep their plain flop
# and stay out of every chain.

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net in {"" NULL}} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

lassign $::env(TIELO_CELL) tie_cell
set tie_master [[ord::get_db] findMaster $tie_cell]
set tie_inst   [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net    [odb::dbNet_create $block scan_tie_low]
foreach iterm [$tie_inst getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm connect $tie_net
  }
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[string match *sync_stage* $name]} {
    lappend kept $name
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$scan_master eq ""} {
    error "no scan flop SDFH${drive}_ASAP7_75t_$vt for $name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ni {"" NULL}} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}

if {$swapped == 0} {
  error "no DFFHQN flop found to swap"
}
puts "scan: $swapped flops swapped to SDFH, [llength $kept] synchronizer flops kept: [join $kept {, }]"
