read_db $::env(LANE_BUILD)/5_place.odb
save_image -width 600 -display_option {Nets/* false} $::env(LANE_BUILD)/reports/5_place.png
