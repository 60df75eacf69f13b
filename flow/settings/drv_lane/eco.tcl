# the lane's eco stage, read after flow/settings/eco.tcl
#
# a repeater on each routed net that repair_design leaves over the slew limit, and a third round that
# times the second round's route: on the lane rebuilt at commit c5d42b5, the scan-enable nets of the gate
# table and of a mixer, each a BUFx24 from placement into 66 to 68 loads, stood up to 17.3 ps over the
# limit at FF on 28 pins, which the two rounds' repair left as they were (run lane-signoff-11)
set eco_repeater_cell BUFx12f_ASAP7_75t_R
set eco_rounds 3
