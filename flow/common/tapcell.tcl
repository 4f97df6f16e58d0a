# taps and end caps
#
# Rows are cut MACRO_ROWS_HALO_X and _Y around each memory. Taps stand every
# TAP_DISTANCE um, so no cell is more than half that from one, well inside the
# kit's 30 um, also in the short rows beside a memory.

tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
