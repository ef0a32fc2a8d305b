# ============================================================================
# cut_resistance.tcl    Via resistance of the kit for the extractor
# ============================================================================

# The technology LEF gives the cut layers no resistance, and the extraction
# rules hold none for vias, so each via takes the platform's value per cut
# (stated there in kohm). The estimates read it from set_layer_rc, but the
# extractor reads only the database.
proc set_cut_resistance {platform_dir} {
  set channel [open $platform_dir/setRC.tcl]
  set cuts 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> layer kohm]} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {$tech_layer eq "NULL"} {
        error "setRC.tcl names a via layer $layer that the technology lacks"
      }
      $tech_layer setResistance [expr {1000.0 * $kohm}]
      incr cuts
    }
  }
  close $channel
  if {$cuts == 0} {
    error "no via resistance found in $platform_dir/setRC.tcl"
  }
}
