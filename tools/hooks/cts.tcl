# laypnr: end the clock tree stage on legal placement, a connected grid, built
# trees and met setup and hold. The fast corner's newer XNOR arcs have no twin
# at the slow corner (STA-1122), and the end checks time the first of the two
# corners (STA-1556). Its timed check also counts input ports that drive
# nothing once the clocks are propagated (STA-9764), so the stage script
# checks the constraints itself instead.
check_run -allow {STA-1122 STA-1556 STA-9764} {placement power_grid clocked setup hold}
