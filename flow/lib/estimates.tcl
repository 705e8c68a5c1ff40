# Placement estimates fitted to the extraction of run eq_lane 19 (record "eq_lane, placement
# parasitic estimates against extraction"). Routes run 12 to 26% longer than their Steiner
# trees, so the signal capacitance per estimated um is raised to what the extraction finds per
# Steiner um, and the kit's resistance, about twice the extracted one, is lowered.
set_wire_rc -signal -resistance 1.73E-03 -capacitance 2.06E-04
set_wire_rc -clock -resistance 2.40E-03 -capacitance 1.58E-04

# Repair before routing aims this far above zero, since the fitted estimate still reads the
# worst few hundred endpoints about 0.2 ns (mean) better than the extraction. The margin
# ends at global route.
set preroute_setup_margin 0.3
