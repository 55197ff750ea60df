# ============================================================================
# corners.tcl : libraries and parasitics of one timing corner
# ============================================================================
source [file join [file dirname [info script]] .. flow settings.tcl]

# ----------------------------------------------------------------------------
# Corner of the session
# ----------------------------------------------------------------------------
# Names as the sign-off configuration gives them, with the RC of each
set corner_rc {
  slow_1p08V_125C  max
  typ_1p20V_25C    nom
  fast_1p32V_m40C  min
}
set corner $::env(CORNER)
if {![dict exists $corner_rc $corner]} {
  error "unknown corner $corner, not one of [dict keys $corner_rc]"
}

# The kit's SRAMs have no fast view at -40 C, so the fast corner takes
# their -55 C view
switch -glob $corner {
  slow_* { set corner_libs $slow_libs }
  fast_* { set corner_libs $fast_libs }
  typ_*  {
    set corner_libs [string map {slow_1p08V_3p0V_125C typ_1p2V_3p3V_25C slow_1p08V_125C typ_1p20V_25C} \
      $slow_libs]
  }
}
foreach lib $corner_libs {
  if {![file exists $lib]} {
    error "no Liberty file $lib for corner $corner"
  }
}

# ----------------------------------------------------------------------------
# Parasitics extracted by the sign-off run at this corner's RC
# ----------------------------------------------------------------------------
if {[info exists ::env(SPEF_DIR)]} {
  set corner_spef [file join $::env(SPEF_DIR) $corner.spef]
}

proc read_corner_libs {} {
  foreach lib $::corner_libs {
    read_liberty $lib
  }
}
