# ============================================================================
# layout_image.tcl : PNG of a layout from its DEF
# ============================================================================
# Run in openroad with QT_QPA_PLATFORM=offscreen. Arguments come from the
# environment: IMAGE_DEF, IMAGE_PNG, IMAGE_LEFS and IMAGE_WIDTH.
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells and macros over the ring and top straps, without signal nets or rails
set options {}
foreach {control visible} {
  "Nets/Signal" false  "Nets/Clock" false  "Layers/Metal1" false  "Layers/Metal2" false
  "Layers/Metal3" false  "Layers/Metal5" false
  "Misc/Instances/Names" false  "Misc/Scale bar" true
} {
  lappend options -display_option [list $control $visible]
}
save_image {*}$options -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
