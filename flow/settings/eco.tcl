# slew repair on the extracted parasitics keeps this share of the limit in hand, because routing
# left a few pins a few ps over it
set eco_slew_margin 5
