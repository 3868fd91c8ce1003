# ----------------------------------------------------------------------------
# parasitics.tcl  Extracted parasitics at every corner, read around the SDC
# ----------------------------------------------------------------------------

# The SDC takes each port budget's reference register from the clock
# arrivals that it finds when it is read (at_mean_arrival in the sign-off
# helper), and sign-off reads its parasitics before the SDC. A session that
# read the SPEF after the SDC had its reference registers from placement
# estimates: on the route of run S13.3 it timed pt_in hold at the fast
# corner from u_passthru.bus_stage1[103] (220.0 ps) where sign-off took
# bus_stage1[183] (214.3 ps), and read +0.6 ps where sign-off read -1.6 ps.
# A SPEF read without -corner in a session of three corners left the fast
# corner's clock arrivals 6 ps apart from a session of that corner alone.

# The corners that read_route_libraries defines
set route_corners {slow typical fast}

proc read_route_spef {file} {
  foreach corner $::route_corners {
    read_spef -corner $corner $file
  }
}

# The session's wire RC, so that nets that a SPEF leaves out can be
# estimated before the constraints are read
proc set_route_rc {} {
  source $::env(RC_TCL)
  source flow/layer_rc.tcl
  set_wire_rc -clock -layer M5
}

# Constraints read on the SPEF, and the SPEF read again after them, since a
# set_load in the SDC reaches a net's reduced model only through a new read.
# With estimate set, nets that the SPEF leaves out (moved clock drivers,
# cells of this ECO) get the placement estimate first.
proc read_constraints_on_spef {file {estimate 0}} {
  if {$estimate} {
    set_route_rc
    estimate_parasitics -placement
  }
  read_route_spef $file
  read_constraints
  if {$estimate} {
    estimate_parasitics -placement
  }
  read_route_spef $file
}
