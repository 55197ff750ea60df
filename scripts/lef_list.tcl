# ============================================================================
# lef_list.tcl : LEF files of the flow, for the picture
# ============================================================================
source [file join [file dirname [info script]] .. flow settings.tcl]
puts [concat $tech_lef $cell_lefs]
