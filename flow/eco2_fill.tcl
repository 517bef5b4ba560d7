source [file dirname [info script]]/corners.tcl
load_stage eco2_3_route

# The halo blockages have served, as in the release's fill.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# FILLER CELLS
# The release's fill, on the sites that the ECO left free.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

save_stage 9_fill
