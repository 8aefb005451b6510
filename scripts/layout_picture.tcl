# ============================================================================
# layout_picture.tcl         Layout picture of a database
# ============================================================================

# Usage: PICTURE_ODB=... PICTURE_FILE=....png PICTURE_RESOLUTION=0.32 (um a pixel)
#        QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl

read_db $::env(PICTURE_ODB)

gui::show "
  gui::set_display_controls {Misc/Instances/names} visible false
  gui::set_display_controls {Layers/*} visible false
  gui::set_display_controls {Layers/M4} visible true
  gui::set_display_controls {Layers/M6} visible true
  gui::fit
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
  gui::hide
" false
