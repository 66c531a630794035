read_db $::env(RESULTS_DIR)/$::env(ULTX_IMAGE_STAGE).odb

# placed cells and macros, without supplies, taps or names
set view {
  {{Misc/Detailed view} true}
  {Misc/Instances/Names false}
  {Misc/Instances/Pins false}
  {Instances/Physical/* false}
}
set cells {}
foreach option $view {
  lappend cells -display_option $option
}
set grid $cells
lappend cells -display_option {Layers/* true}
lappend cells -display_option {Nets/Power false} -display_option {Nets/Ground false}

# The supply straps on their own layers, to be laid lightly over the cells.
# Options stay set from one image to the next, so each image sets its own.
lappend grid -display_option {Nets/Power true} -display_option {Nets/Ground true}
lappend grid -display_option {Layers/* false}
foreach layer $::env(ULTX_IMAGE_LAYERS) {
  lappend grid -display_option [list Layers/$layer true]
}

save_image -width $::env(ULTX_IMAGE_WIDTH) {*}$cells $::env(OBJECTS_DIR)/image_cells.png
save_image -width $::env(ULTX_IMAGE_WIDTH) {*}$grid $::env(OBJECTS_DIR)/image_grid.png
