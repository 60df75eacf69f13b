# the fclk window at the top is the lanes' own, carried to the pins through one port buffer on each dac
# bit and one on each fclk, all of the one type that the floorplan gave every port; they are held while the
# rest is repaired, since with both corners loaded the flow cannot judge the window, so that the pins keep
# the lanes' window (measured one corner a session on the routed top)
set window_ports {dac*_data[*] dac*_valid}
set forwarded_port {fclk*}
