# Routed layout picture
# save_image renders without a display when QT_QPA_PLATFORM is offscreen.
read_db $::env(RESULTS_DIR)/6_final.odb
set picture $::env(WORK_HOME)/$::env(DESIGN_NAME)_routed.png
save_image -width 1600 $picture
puts "picture: $picture"
