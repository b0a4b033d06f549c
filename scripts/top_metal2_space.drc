source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep

# the kit's deck measures TM2.bR as a separation between the layer and its own wide part, which
# reports a line beside a wide part only where that line is not itself over 5 um wide, and so
# misses a pair of two wide lines; here the edges of the parts over 5 um wide
# are held to every edge of the layer, so that the run is counted along the wide part alone
top_metal2 = input(134, 0)
wide = top_metal2.sized(-2.5.um).sized(2.5.um)
wide_edges = top_metal2.edges & wide.edges
pairs = wide_edges.separation(top_metal2.edges, 5.0.um, projection, projection_limits(50.001.um, nil))
pairs.polygons.merged.output("TM2.bR", "space under 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um")
