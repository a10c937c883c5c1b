# ==============================================================================
# layout_image.tcl: picture of a stage's database
# ==============================================================================

set stage $::env(IMAGE_STAGE)
read_db $::env(PROJECT_ROOT)/$::env(BUILD)/$stage.odb

set view signals
if {[info exists ::env(IMAGE_VIEW)]} {
  set view $::env(IMAGE_VIEW)
}

# ------------------------------------------------------------------------------
# Display settings
# ------------------------------------------------------------------------------
# save_image applies the settings in sorted order, so a wildcard such as
# Layers/* is applied before the layer names that it covers.
switch $view {
  signals {
    # Supply straps and rails would cover the cells, so those layers are hidden.
    set settings {}
    foreach layer {Metal1 Metal4 Metal5 TopMetal1 TopMetal2} {
      lappend settings [list Layers/$layer false]
    }
  }
  grid {
    # Signal nets, fill cells and the rails are hidden. Metal3 is kept because
    # the SRAM obstructions on it fill the macros. Its only supply shapes are
    # the via stacks under the TopMetal1 straps.
    set settings {
      {Layers/*                false}
      {Layers/Metal3           true}
      {Layers/Metal5           true}
      {Layers/TopMetal1        true}
      {Nets/*                  false}
      {Nets/Power              true}
      {Nets/Ground             true}
      {Instances/Physical/*    false}
      {Blockages/*             false}
      {{Shape Types/Pins}      false}
    }
  }
  clock {
    # Clock nets alone over the macros and the cells, for the clock run records.
    set settings {
      {Layers/Metal4           false}
      {Layers/TopMetal1        false}
      {Layers/TopMetal2        false}
      {Nets/*                  false}
      {Nets/Clock              true}
      {Instances/Physical/*    false}
      {Blockages/*             false}
    }
  }
  decap {
    # Decap and filler cells alone, drawn by their Metal1 shapes, over the
    # macros. Decap cells show as solid Metal1 and plain filler as its rails.
    set settings {
      {Layers/*                false}
      {Layers/Metal1           true}
      {Nets/*                  false}
      {Instances/StdCells/*    false}
      {Blockages/*             false}
      {{Shape Types/Pins}      false}
    }
  }
  default {
    error "layout_image: unknown IMAGE_VIEW $view"
  }
}

set options {}
foreach setting $settings {
  lappend options -display_option $setting
}
set folder doc
if {[info exists ::env(IMAGE_FOLDER)]} {
  set folder $::env(IMAGE_FOLDER)
}
save_image -width 800 {*}$options $::env(PROJECT_ROOT)/$folder/layout_$::env(IMAGE_NAME).png
