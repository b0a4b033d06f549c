# repair on the global routes
# after repair the extracted routes of release 2 read 0.1 to 0.3 ns better than its global routes,
# so setup is repaired to 0 there; the margin of 0.3 ns grew the tracker's cells by 1.6% and took
# it past the floorplan's utilization
set groute_setup_margin 0.0
