# Supplies of added cells and the spine's density caps
# Port and repair buffers come without supply nets, and the flow connects them only
# in its final step, so connect them here for the checks of the placed design.
global_connect

# Lift the density caps on the spine
# They only steer global placement. The detailed placer treats a capped area as full, and
# the survivor logic and the repair buffers must be legalized there.
set lifted 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && ![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr lifted
  }
}
puts "connect_supplies: $lifted capped blockages lifted"
