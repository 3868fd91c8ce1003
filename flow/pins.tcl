# ----------------------------------------------------------------------------
# pins.tcl  Pins from the pin order file
# ----------------------------------------------------------------------------

set pin_order  [read_pin_order flow/mpv.pins]
set pin_length 0.3
set die        [$block getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]

# Tracks of a layer across the edge, in um
proc edge_tracks {layer edge} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {north south}} {
    set coords [$grid getGridX]
  } else {
    set coords [$grid getGridY]
  }
  set tracks {}
  foreach coord $coords {
    lappend tracks [um $coord]
  }
  return $tracks
}

array set used {}
set placed {}
foreach line $pin_order {
  lassign $line edge layer from to ports
  set tracks [edge_tracks $layer $edge]
  set length [expr {$edge in {north south} ? $die_width : $die_height}]
  set count  [llength $ports]
  set pitch  [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set first  [lindex $tracks 0]
  for {set index 0} {$index < $count} {incr index} {
    set port [lindex $ports $index]
    if {[$block findBTerm $port] eq ""} {
      error "pin order names $port, which mpv does not have"
    }
    if {$port in $placed} {
      error "pin order names $port twice"
    }
    set target [expr {($from + ($to - $from) * ($index + 0.5) / $count) * $length}]
    set track  [expr {round(($target - $first) / $pitch)}]
    # Nearest free track, searching outwards
    for {set step 0} {$step < 200} {incr step} {
      set candidate [expr {$track + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
      if {![info exists used($edge,$layer,$candidate)]} {
        break
      }
    }
    set used($edge,$layer,$candidate) $port
    set coord [expr {$first + $candidate * $pitch}]
    switch $edge {
      south { set location [list $coord 0];           set size [list 0.024 $pin_length] }
      north { set location [list $coord $die_height]; set size [list 0.024 $pin_length] }
      west  { set location [list 0 $coord];           set size [list $pin_length 0.024] }
      east  { set location [list $die_width $coord];  set size [list $pin_length 0.024] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend placed $port
  }
}

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $placed} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pin order leaves out [llength $missing] ports: [lrange $missing 0 9]"
}
puts "macros: [llength $placed] pins placed from flow/mpv.pins"
