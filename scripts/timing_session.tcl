# A timing session of the project's own reports: the arguments
# slow|fast <design.odb> [<design.spef>], the kit's Liberty files of that
# corner (slow: SS, fast: FF) for the three flavours and the data macro's
# view, the database, an SDC read with the tree built, propagated clocks, and
# the SPEF or, without one, parasitics estimated from the placement. A bad
# argument or a missing file ends the script with status 1. It returns the
# corner.
proc timing_session {tool arguments sdc} {
  if {[llength $arguments] < 2 || [llength $arguments] > 3} {
    puts stderr "usage: $tool.tcl slow|fast <design.odb> \[<design.spef>\]"
    exit 1
  }
  lassign $arguments corner database spef
  foreach file [concat [list $database] [expr {$spef eq "" ? {} : [list $spef]}]] {
    if {![file isfile $file]} {
      puts stderr "$tool: $file not found"
      exit 1
    }
  }
  set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  switch $corner {
    slow { set process SS }
    fast { set process FF }
    default {
      puts stderr "$tool: unknown corner $corner"
      exit 1
    }
  }
  foreach flavour {LVT RVT SLVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set lib [glob -nocomplain $nldm/asap7sc7p5t_${group}_${flavour}_${process}_nldm_${version}.lib*]
      if {[llength $lib] != 1} {
        puts stderr "$tool: no $group $flavour $process library"
        exit 1
      }
      read_liberty $lib
    }
  }
  read_liberty $nldm/fakeram_256x128.lib

  read_db $database
  # the port budgets count from the mean register arrival once a tree is built
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {$spef ne ""} {
    read_spef $spef
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
  }
  return $corner
}
