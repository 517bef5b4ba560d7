source [file dirname [info script]]/corners.tcl
load_stage 8_eco

# PLACEMENT BLOCKAGES
# The blockages on the macros' pin sides hold no cells, and fillers would
# leave them empty too, which cuts the n-wells of the rows across them off
# from the taps at the row ends. They have served by now, so they go before
# the fill.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# FILLER CELLS
# Plain fillers only: decap cells added after routing can break spacing to
# the wires above them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

save_stage 9_fill
