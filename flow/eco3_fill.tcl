# ECO 3: FILL
# The release's fill on the sites that the spares left free.
source [file dirname [info script]]/corners.tcl
load_stage eco3_route

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

save_stage 9_fill
