# One timing corner a session, as sign-off times the block

proc read_corner { corner } {
  source $::env(TECH_TCL)
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  suppress_message STA 1111
  suppress_message STA 1140
  read_lef $::tech_lef
  foreach lef [concat $::tech_cell_lefs $::tech_macro_lefs] {
    read_lef $lef
  }
  define_corners $corner
  foreach lib $::tech_libs($corner) {
    read_liberty -corner $corner [timer_view $lib]
  }
}
