read_liberty $::env(STD_LIB_FAST)
foreach lib $::env(MACRO_LIBS_FAST) {
  read_liberty $lib
}

# MODES
# The grade's derates follow the corner's role, so every mode is read once
# for each corner, under a mode name of its own.
foreach {mode sdc} $::env(MODE_SDCS) {
  foreach role {slow fast} {
    set ::env(SIGNOFF_ROLE) $role
    set_mode ${mode}_$role
    read_sdc $sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
}
set ::env(SIGNOFF_ROLE) slow

# SCENES
foreach {mode sdc} $::env(MODE_SDCS) {
  define_scene ${mode}_slow -mode ${mode}_slow -liberty [concat $::env(STD_LIB_SLOW) $::env(MACRO_LIBS_SLOW)]
  define_scene ${mode}_fast -mode ${mode}_fast -liberty [concat $::env(STD_LIB_FAST) $::env(MACRO_LIBS_FAST)]
}
source $::env(PLATFORM_DIR)/setRC.tcl
