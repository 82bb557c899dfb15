# Port buffers and repair cells come after the power grid, so they join the
# supply nets here.
global_connect

# Setup repair on the legal placement. Without it the placed core_clk slack
# was -71.1 ps on 27 endpoints (place-10); a trial on that database reached
# -3.9 ps in 39 s with 16 cells resized and one buffer removed. Clocks are
# still ideal here.
source $::env(TAGMATCH_SDC)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement
estimate_parasitics -placement
global_connect
