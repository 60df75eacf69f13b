# the split stage after the eco (flow/slew_split.tcl): the buffer that takes each group of a net's loads,
# and the most loads a group may have; 16 scan-enable loads on a BUFx12f keep the slew well inside the
# limit, where 66 on a BUFx24 stood 27 ps over it at FF (run lane-signoff-12)
set split_cell BUFx12f_ASAP7_75t_R
set split_loads 16
