# The first detailed route of the index stalled in one spot: the staging registers east of
# the tables' middle, where cells filled 63% of the area after repair (582 hold buffers and
# 523 large drive buffers among them) and 70% of the violations stood. A lower target
# density spreads the cells into the index's empty areas, and routability-driven placement
# inflates the cells where the router's estimate crowds.
set place_density 0.48
lappend timing_driven -routability_driven
# Each pipeline has clock gates for its input, slot, look-up and lane registers.
set scan_by_clock_net 1
