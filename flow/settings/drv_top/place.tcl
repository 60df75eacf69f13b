# the top's own placement density: its region (band, strip and column, 21,930 um2) holds about 30% of
# cells and SRAMs after synthesis, and at the flow's 0.60 the placer would pack them into half of it at
# twice the wire density that the lane routes at; 0.40 spreads them over most of the strip
set place_density(drv_top) 0.40
