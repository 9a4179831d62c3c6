# Bank setup repair after placement

# The stock place stage repairs no setup, and the tag stage's read-compare-write loop loses its margin to wires here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup

# Legalize the repaired cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_wns -max
report_tns -max
