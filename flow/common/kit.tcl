set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_flavours {L R SL}
set kit_macros {fakeram7_128x64}

proc kit_liberty_files {corner} {
  global kit_dir kit_flavours kit_macros
  set process [dict get {slow SS fast FF typical TT} $corner]
  set files {}
  foreach flavour $kit_flavours {
    set vt ${flavour}VT
    foreach group {AO OA SIMPLE} {
      lappend files $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
    }
    lappend files $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    lappend files $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  # the macro ships a typical view only, used at every corner
  foreach macro $kit_macros {
    lappend files $kit_dir/lib/NLDM/$macro.lib
  }
  return $files
}

proc read_kit_lefs {} {
  global kit_dir kit_flavours kit_macros
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $kit_flavours {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $kit_macros {
    read_lef $kit_dir/lef/$macro.lef
  }
}

proc read_kit_liberty {corners} {
  suppress_message STA 1212
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [kit_liberty_files $corner] {
        read_liberty -corner $corner $file
      }
    }
  } else {
    foreach file [kit_liberty_files [lindex $corners 0]] {
      read_liberty $file
    }
  }
}

# a stage's session: database, Liberty, constraints and wire parasitics
proc load_stage {database sdc {corners slow}} {
  global kit_dir
  read_db $database
  read_kit_liberty $corners
  read_sdc $sdc
  source $kit_dir/setRC.tcl
}

# every endpoint constrained and every register clocked, else the stage stops
proc require_constrained {report} {
  check_setup -verbose > $report
  if {[file size $report] > 0} {
    error "check_setup found unconstrained or unclocked points, listed in $report"
  }
}
