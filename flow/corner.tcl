# One timing corner a session, as sign-off times the block

proc read_corner { corner { capacitance nominal } } {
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
    set lib [timer_view $lib]
    if { $capacitance == "early" } {
      set lib [early_view $lib]
    }
    read_liberty -corner $corner $lib
  }
}

# Early pin capacitances
# The kit gives each input pin a capacitance range, and the early (hold) analysis takes its
# lower end. A copy under build/ whose nominal rise and fall capacitances are those lower ends
# lets the late analysis, which write_timing_model characterizes, time the early paths.
proc early_view { lib } {
  set copy $::env(FLOW_BUILD)/liberty_early/[file rootname [file tail [string map {.gz {}} $lib]]].lib
  if { [file exists $copy] && [file mtime $copy] >= [file mtime $lib] } {
    return $copy
  }
  set stream [open $lib rb]
  if { [file extension $lib] == ".gz" } {
    zlib push gunzip $stream
  }
  set text [encoding convertfrom utf-8 [read $stream]]
  close $stream
  set number {[-+0-9.eE]+}
  set ranges [regexp -all {capacitance_range} $text]
  set count [regsub -all "(rise|fall)_capacitance : $number;\\s*\\1_capacitance_range \\(($number), $number\\);" \
    $text {\1_capacitance : \2;} text]
  if { $count != $ranges } {
    utl::error FLW 134 "$lib: $count of $ranges capacitance ranges follow their nominal value"
  }
  file mkdir [file dirname $copy]
  set stream [open $copy.[pid] w]
  puts -nonewline $stream $text
  close $stream
  file rename -force $copy.[pid] $copy
  return $copy
}
