# ----------------------------------------------------------------------------
# stack.tcl  Seven-layer ASAP7 stack from the installed kit
# ----------------------------------------------------------------------------

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set out_dir      [lindex $argv 0]
set top_layer    M7

if {$out_dir eq ""} {
  puts stderr "usage: tclsh flow/stack.tcl OUT_DIR"
  exit 1
}
file mkdir $out_dir

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

# Split the LEF into top-level statements. A block runs from its keyword line
# to the END line that repeats its name, so the LAYER lines inside
# PROPERTYDEFINITIONS, VIA and VIARULE bodies are never taken as layers.
set tech_lef    $platform_dir/lef/asap7_tech_1x_201209.lef
set statements  {}
set block       {}
set block_end   ""
foreach line [split [read_file $tech_lef] \n] {
  if {$block_end ne ""} {
    lappend block $line
    if {[regexp "^\\s*END\\s+$block_end\\s*\$" $line]} {
      lappend statements $block
      set block {}
      set block_end ""
    }
    continue
  }
  if {[regexp {^\s*(LAYER|VIA|VIARULE|NONDEFAULTRULE|SITE|MACRO)\s+(\S+)} $line -> kind name]} {
    set block     [list $line]
    set block_end [string map {. \\.} $name]
  } elseif {[regexp {^\s*(PROPERTYDEFINITIONS|UNITS|SPACING)\s*$} $line -> kind]} {
    set block     [list $line]
    set block_end $kind
  } else {
    lappend statements [list $line]
  }
}
if {$block_end ne ""} {
  error "$tech_lef: no END $block_end"
}

# Every layer listed after the top layer goes, cuts included
set layers  {}
foreach statement $statements {
  if {[regexp {^\s*LAYER\s+(\S+)} [lindex $statement 0] -> name] && [llength $statement] > 1} {
    lappend layers $name
  }
}
set top_index [lsearch -exact $layers $top_layer]
if {$top_index < 0} {
  error "$tech_lef: no layer $top_layer"
}
set removed [lrange $layers [expr {$top_index + 1}] end]
foreach name {M8 M9 V7 V8} {
  if {$name ni $removed} {
    error "$tech_lef: $name is not above $top_layer"
  }
}

proc names_removed {lines removed} {
  set found {}
  foreach line $lines {
    regsub {#.*$} $line {} line
    foreach word [regexp -all -inline {[A-Za-z0-9_]+} $line] {
      if {$word in $removed && $word ni $found} {
        lappend found $word
      }
    }
  }
  return $found
}

# Drop removed layers and every via, via rule or non-default rule on them
set kept    {}
set dropped {}
set gap     0
foreach statement $statements {
  set head [lindex $statement 0]
  if {$gap && $statement eq [list ""]} {
    set gap 0
    continue
  }
  set gap 0
  if {[llength $statement] > 1 && [regexp {^\s*(LAYER|VIA|VIARULE|NONDEFAULTRULE)\s+(\S+)} $head -> kind name]} {
    if {$kind eq "LAYER" && $name in $removed} {
      lappend dropped "$kind $name"
      set gap 1
      continue
    }
    if {$kind ne "LAYER" && [llength [names_removed $statement $removed]]} {
      lappend dropped "$kind $name"
      set gap 1
      continue
    }
  }
  set used [names_removed $statement $removed]
  if {[llength $used]} {
    error "$tech_lef: a kept statement names [join $used {, }]: [string trim $head]"
  }
  lappend kept {*}$statement
}

set lef_text [join $kept \n]
set header "# Derived from [file tail $tech_lef] by stack.tcl with [join $removed {, }] removed\n"
write_file $out_dir/asap7_tech_7m.lef "$header$lef_text"

# ----------------------------------------------------------------------------
# Routing tracks
# ----------------------------------------------------------------------------

set tracks {}
foreach line [split [string trimright [read_file $platform_dir/openRoad/make_tracks.tcl]] \n] {
  if {[regexp {^\s*make_tracks\s+(\S+)} $line -> name] && $name in $removed} {
    continue
  }
  lappend tracks $line
}
write_file $out_dir/make_tracks.tcl "[join $tracks \n]\n"

# ----------------------------------------------------------------------------
# Layer and via RC
# ----------------------------------------------------------------------------

set rc {}
foreach line [split [string trimright [read_file $platform_dir/setRC.tcl]] \n] {
  if {[regexp {^\s*set_layer_rc\s+.*-(layer|via)\s+(\S+)} $line -> kind name] && $name in $removed} {
    continue
  }
  lappend rc $line
}
write_file $out_dir/setRC.tcl "[join $rc \n]\n"

puts "stack: removed [join $removed {, }]"
puts "stack: dropped [join $dropped {, }]"
puts "stack: wrote $out_dir/asap7_tech_7m.lef, make_tracks.tcl, setRC.tcl"
