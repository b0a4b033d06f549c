# repair on the global routes
# the extracted routes of release 2 read 0.2 to 0.5 ns better than its global routes, so setup is
# repaired to -0.1 ns there; a margin of 0.3 ns grew the tracker's cells by 1.6 to 2.3% and took it
# past the floorplan's utilization
set groute_setup_margin -0.1

# the released reset
# the tracker's view of rst_sys_n carries its test bypass into the reset tree, and the top must
# deliver the reset that much earlier within its 3 ns bound to the tracker pins; the flow bounds
# the path at 2.8 ns, where the sign-off keeps the 5 ns of the constraints
set flow_reset_bound 2.8
