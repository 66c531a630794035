read_db $::env(RESULTS_DIR)/3_place.odb

# placement view: cells, macros and pins, without supply straps or taps
save_image -width 560 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  $::env(ULTX_IMAGE)
