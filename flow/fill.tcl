source [file dirname [info script]]/corners.tcl
load_stage 8_route

# FILLER CELLS
# Plain fillers only: decap cells added after routing can break spacing to
# the wires above them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

save_stage 9_fill
