# worst and total negative slack of setup and hold at each loaded corner, in ps
proc report_corners {stage} {
  foreach corner {slow fast} {
    set line [list $stage $corner]
    foreach side {max min} {
      lappend line [format "%s wns %.1f tns %.1f" [dict get {max setup min hold} $side] \
        [expr {1e12 * [sta::time_ui_sta [worst_slack -corner $corner -$side]]}] \
        [expr {1e12 * [sta::time_ui_sta [total_negative_slack -corner $corner -$side]]}]]
    }
    puts [join $line ", "]
  }
}
