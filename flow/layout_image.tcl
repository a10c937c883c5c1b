# ==============================================================================
# layout_image.tcl: picture of a stage's database for doc/
# ==============================================================================

set stage $::env(IMAGE_STAGE)
read_db $::env(PROJECT_ROOT)/$::env(BUILD)/$stage.odb

# Supply straps and rails would cover the cells, so those layers are hidden.
set options {}
foreach layer {Metal1 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 800 {*}$options $::env(PROJECT_ROOT)/doc/layout_$::env(IMAGE_NAME).png
