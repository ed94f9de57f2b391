source flow/vdsp_top/setup.tcl
load_stage floorplan

global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# The legaliser takes the gaps' partial blockages for hard ones.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Global placement leaves some cells over the partitions, where the nets
# between the two gaps pull them. They are legalised before repair, so that
# repair sees where they will stay.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {1000 300}

save_stage global_place
