# ----------------------------------------------------------------------------
# check_stack.tcl  QA of the seven-layer technology views
# ----------------------------------------------------------------------------

set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc finish {} {
  global failures
  if {$failures} {
    puts "check-stack: $failures failure(s)"
    exit 1
  }
  puts "check-stack: passed"
  exit 0
}

set top_layer   M7
set gone_names  {M8 M9 V7 V8 V9 Pad}
set site_name   asap7sc7p5t

# Views under test, from flow/config.mk
foreach name {TECH_LEF TRACKS_TCL RC_TCL KIT_TECH_LEF SC_LEFS MACRO_LEFS LIB_TYPICAL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
    finish
  }
}
foreach path [list $::env(TECH_LEF) $::env(TRACKS_TCL) $::env(RC_TCL) $::env(KIT_TECH_LEF) \
                   {*}$::env(SC_LEFS) {*}$::env(MACRO_LEFS) [lindex $::env(LIB_TYPICAL) 0]] {
  if {![file readable $path]} {
    fail "cannot read $path"
    finish
  }
}

# ----------------------------------------------------------------------------
# Derived LEF and every cell and macro LEF on top of it
# ----------------------------------------------------------------------------

if {[catch {
  read_lef $::env(TECH_LEF)
  foreach path [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $path
  }
} message]} {
  fail "read_lef: $message"
  finish
}
set tech [[ord::get_db] getTech]

set kit_db   [odb::dbDatabase_create]
odb::read_lef $kit_db $::env(KIT_TECH_LEF)
set kit_tech [$kit_db getTech]

# ----------------------------------------------------------------------------
# Top routing layer
# ----------------------------------------------------------------------------

set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
}
if {[lindex $routing end] eq $top_layer && [$tech getRoutingLayerCount] == 7} {
  pass "routing layers [join $routing { }]"
} else {
  fail "routing layers are [join $routing { }], top must be $top_layer"
}

# ----------------------------------------------------------------------------
# No name of a removed layer
# ----------------------------------------------------------------------------

set gone_found {}
foreach layer [$tech getLayers] {
  if {[$layer getName] in $gone_names} {
    lappend gone_found "layer [$layer getName]"
  }
}
foreach via [$tech getVias] {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $gone_names} {
      lappend gone_found "via [$via getName]"
    }
  }
}
foreach rule [$tech getViaGenerateRules] {
  for {set i 0} {$i < [$rule getViaLayerRuleCount]} {incr i} {
    set layer [[$rule getViaLayerRule $i] getLayer]
    if {[$layer getName] in $gone_names} {
      lappend gone_found "via rule [$rule getName]"
    }
  }
}
foreach rule [$tech getViaRules] {
  for {set i 0} {$i < [$rule getViaLayerRuleCount]} {incr i} {
    set layer [[$rule getViaLayerRule $i] getLayer]
    if {[$layer getName] in $gone_names} {
      lappend gone_found "via rule [$rule getName]"
    }
  }
}
foreach rule [$tech getNonDefaultRules] {
  foreach layer_rule [$rule getLayerRules] {
    if {[[$layer_rule getLayer] getName] in $gone_names} {
      lappend gone_found "non-default rule [$rule getName]"
    }
  }
}
if {[llength $gone_found]} {
  fail "removed layers still named: [join [lsort -unique $gone_found] {, }]"
} else {
  pass "no layer, via or rule on [join $gone_names {, }]"
}

# ----------------------------------------------------------------------------
# Kept layers equal to the kit
# ----------------------------------------------------------------------------

set kit_names {}
foreach layer [$kit_tech getLayers] {
  lappend kit_names [$layer getName]
}
set expected [lrange $kit_names 0 [lsearch -exact $kit_names $top_layer]]
set names {}
foreach layer [$tech getLayers] {
  lappend names [$layer getName]
}
if {$names eq $expected} {
  pass "layer order as the kit up to $top_layer ([llength $names] layers)"
} else {
  fail "layers [join $names { }], expected [join $expected { }]"
}

set properties {getType getDirection getPitchX getPitchY getWidth getSpacing getArea getOffset getMinWidth getMaxWidth}
set differing {}
foreach layer [$tech getLayers] {
  set kit_layer [$kit_tech findLayer [$layer getName]]
  if {$kit_layer eq "NULL"} {
    lappend differing "[$layer getName] (not in the kit)"
    continue
  }
  foreach property $properties {
    if {[$layer $property] ne [$kit_layer $property]} {
      lappend differing "[$layer getName] $property [$layer $property] != [$kit_layer $property]"
    }
  }
}
if {[llength $differing]} {
  fail "layers differ from the kit: [join $differing {; }]"
} else {
  pass "pitch, width, spacing, area and offset of every kept layer as the kit"
}

set via_differing {}
foreach via [$tech getVias] {
  set kit_via [$kit_tech findVia [$via getName]]
  if {$kit_via eq "NULL"} {
    lappend via_differing "[$via getName] (not in the kit)"
    continue
  }
  set shapes {}
  foreach candidate [list $via $kit_via] {
    set boxes {}
    foreach box [$candidate getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend shapes [lsort $boxes]
  }
  if {[lindex $shapes 0] ne [lindex $shapes 1]} {
    lappend via_differing [$via getName]
  }
}
if {[llength $via_differing]} {
  fail "vias differ from the kit: [join $via_differing {, }]"
} else {
  pass "[llength [$tech getVias]] kept vias as the kit"
}

# ----------------------------------------------------------------------------
# Placement site
# ----------------------------------------------------------------------------

set site "NULL"
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site_name]
  if {$found ne "NULL"} {
    set site $found
  }
}
if {$site eq "NULL"} {
  fail "site $site_name missing"
} else {
  pass "site $site_name [$site getWidth] x [$site getHeight]"
}

# ----------------------------------------------------------------------------
# Tracks and RC on the derived stack
# ----------------------------------------------------------------------------

foreach name {TRACKS_TCL RC_TCL} {
  set channel [open $::env($name) r]
  set text [read $channel]
  close $channel
  set named {}
  foreach word [regexp -all -inline {\S+} $text] {
    if {$word in $gone_names} {
      lappend named $word
    }
  }
  if {[llength $named]} {
    fail "$name names [join [lsort -unique $named] {, }]"
  } else {
    pass "$name names no removed layer"
  }
}

# An empty linked block gives set_layer_rc and make_tracks a design to act on
set channel [file tempfile netlist stack_qa.v]
puts $channel "module stack_qa (); endmodule"
close $channel
if {[catch {
  read_liberty [lindex $::env(LIB_TYPICAL) 0]
  read_verilog $netlist
  link_design stack_qa
  initialize_floorplan -die_area {0 0 20 20} -core_area {2 2 18 18} -site $site_name
} message]} {
  fail "scratch block: $message"
  finish
}
file delete $netlist

if {[catch {source $::env(RC_TCL)} message]} {
  fail "RC set-up: $message"
} else {
  pass "RC set-up applies"
}

if {[catch {source $::env(TRACKS_TCL)} message]} {
  fail "tracks: $message"
} else {
  set with_tracks {}
  foreach grid [[ord::get_db_block] getTrackGrids] {
    lappend with_tracks [[$grid getTechLayer] getName]
  }
  set with_tracks [lsort -unique $with_tracks]
  if {$with_tracks eq [lsort $routing]} {
    pass "tracks on [join $with_tracks { }]"
  } else {
    fail "tracks on [join $with_tracks { }], expected [join [lsort $routing] { }]"
  }
}

finish
