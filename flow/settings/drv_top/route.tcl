# the top's detailed route on twelve threads: about 50,000 cells and four lane abstracts; on six it took
# 5,590 s at a peak of 24.8 GB (run top-route-1), on eight 4,170 s at 26 GB (run top-route-2), and the
# machine has 47 GB and 15 cores
set route_threads 12

# the top's global route keeps 15% of each layer's tracks in reserve where the lane keeps 25%: the strip's
# horizontal layers (M2, M4, M6) carry the traffic between its halves, and at 25% the router still
# overflowed by 18,771 after three rounds on the placed top (run top-route-probe)
set route_adjustment 0.15

# the top's routed wires read slower than the global routes' estimate: at sign-off on top-route-1's
# database, setup was -93.5 ps at SS where the flow read -3.1 ps after global route, and 1,760 pins were
# over the slew limit where repair had left none (run top-signoff-1); repair after global route keeps
# that much more in hand, and the eco stage repairs the rest on extracted parasitics
set route_setup_margin 30
set route_slew_margin 25
set route_cap_margin 20
