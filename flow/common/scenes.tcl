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

# HOLD INTO THE MACROS
# Hold into the SRAMs keeps 0.03 ns more than the constraints ask. With 0.1
# ns more, every SRAM input of release 1.3.1's partition read +0.18 ns of
# hold slack or more at the fast corner, against +0.10 ns for its worst
# path.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macro_clock_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock==1"]
  }
}
foreach {mode sdc} $::env(MODE_SDCS) {
  foreach role {slow fast} {
    set_mode ${mode}_$role
    set_clock_uncertainty -hold 0.08 $macro_clock_pins
  }
}
