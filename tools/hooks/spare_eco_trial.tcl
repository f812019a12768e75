# laypnr: end the spare rehearsal on legal placement, a connected grid and
# clean routes, with the routing stage's messages let pass
check_run -allow {STA-1122 STA-1556 STA-9764 DRT-9890 ANT-9700} {placement power_grid routed route_violations}

# Mend the markers of the rehearsal's routes
proc finish_trial_routes {} {
  finish_route
}
