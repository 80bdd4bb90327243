# The gui renders off screen, because the flow sets QT_QPA_PLATFORM to offscreen without a display.
read_db $::env(RESULTS_DIR)/3_place.odb
set image [file join $::env(REPORTS_DIR) 3_place.png]
gui::show "gui::fit; gui::set_display_controls {Nets/*} visible false; save_image -resolution 0.15 $image" false
