# ============================================================================
# layout_files.tcl : the kit's files for streaming the GDS
# ============================================================================
source [file join [file dirname [info script]] .. flow settings.tcl]

switch [lindex $argv 0] {
  lef  { puts [concat $tech_lef $cell_lefs] }
  gds  { puts $cell_layouts }
  tech { puts $platform_dir/sg13g2.lyt }
  map  { puts $platform_dir/sg13g2.map }
  default { error "layout_files.tcl: lef, gds, tech or map" }
}
