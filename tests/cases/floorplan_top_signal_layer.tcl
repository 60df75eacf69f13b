# bad input: the top routed up to M8, into the layer of its own straps
# fails: settings route drv_top up to M8, target M7
set signal_layers(drv_top) {M2 M8}
