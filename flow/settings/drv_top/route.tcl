# the top's detailed route on six threads: about 50,000 cells and four lane abstracts; the lane's
# four-thread run took 47 minutes at 33,000 cells and 16 GB, six threads 35 minutes at 22 GB
set route_threads 6

# the top's global route keeps 15% of each layer's tracks in reserve where the lane keeps 25%: the strip's
# horizontal layers (M2, M4, M6) carry the traffic between its halves, and at 25% the router still
# overflowed by 18,771 after three rounds on the placed top (run top-route-probe)
set route_adjustment 0.15
