# laypnr: end the threshold swap on legal placement, a connected grid,
# routed nets, met setup and hold and the slew, capacitance and fanout
# limits, with the messages of the timing libraries let pass
check_run -allow {STA-1122 STA-1556 STA-9764} {placement power_grid routed setup hold limits}
