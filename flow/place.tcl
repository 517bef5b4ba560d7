source [file dirname [info script]]/common.tcl
load_stage 4_pdn
read_constraints func

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

global_placement -timing_driven -density $place_density -random_seed $place_seed

save_stage 5_place
