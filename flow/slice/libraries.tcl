# ==========================================================================
# libraries.tcl : kit Liberty files of one corner
# ==========================================================================

# $process is SS, TT or FF, and $corner names the timer's corner where a
# session holds several. The SRAM view is typical only and serves every
# corner.
proc read_corner_libraries {process {corner ""}} {
  set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach flavour {RVT LVT SLVT} {
    foreach {family issue} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set file [glob -nocomplain $folder/asap7sc7p5t_${family}_${flavour}_${process}_nldm_${issue}.lib*]
      if {[llength $file] != 1} {
        error "expected one $family $flavour $process library, found {$file}"
      }
      read_liberty {*}$scope $file
    }
  }
  read_liberty {*}$scope $folder/fakeram_256x128.lib
}

# Patterns of flow/dont_use.txt, the one list of unused cells
proc dont_use_patterns {} {
  set stream [open flow/dont_use.txt]
  set patterns {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lappend patterns [lindex $line 0]
  }
  close $stream
  if {$patterns eq ""} {
    error "flow/dont_use.txt lists no cells"
  }
  return $patterns
}
