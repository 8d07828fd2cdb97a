# pin sides, with the data pins centred on their edges
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc bus_names {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set original_pins [bus_names {orig_*}]
set south_pins [bus_names {recon_*}]
set west_pins [bus_names {s_axi_* clk axi_clk rst_n axi_rst_n}]
set scan_pins [bus_names {scan_*}]
set die_width [expr {[[$block getDieArea] xMax] / double($micron)}]
set die_height [expr {[[$block getDieArea] yMax] / double($micron)}]
set row_ys {}
foreach row [$block getRows] {
  lappend row_ys [expr {[[$row getBBox] yMin] / double($micron)}]
}
set row_ys [lsort -real -unique $row_ys]
set south_top 0
set north_bottom 0
foreach low [lrange $row_ys 0 end-1] high [lrange $row_ys 1 end] {
  if {$high - $low > $north_bottom - $south_top} {
    set south_top [expr {$low + 0.27}]
    set north_bottom $high
  }
}
set centre [expr {$die_width / 2}]
# original rows and write data over the broadcast fence, predictions over their own, candidates
# west of them over the candidate unit
# The results stand east of the predictions, where the compare is placed, which keeps res_ready's
# path to the result buffer's count short.
set original_left [expr {$centre - 0.24 * [llength $original_pins] - 1}]
set_io_pin_constraint -pin_names [bus_names {cand_*}] -region top:[expr {$original_left - 16}]-$original_left
set_io_pin_constraint -pin_names $original_pins -region top:$original_left-$centre
set_io_pin_constraint -pin_names [bus_names {pred_*}] -region top:$centre-[expr {$centre + 68}]
set_io_pin_constraint -pin_names [bus_names {res_*}] -region top:[expr {$centre + 68}]-[expr {$centre + 84}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$centre - 0.24 * [llength $south_pins] - 1}]-$centre
set_io_pin_constraint -pin_names $west_pins -region left:$north_bottom-$die_height
set_io_pin_constraint -pin_names $scan_pins -region left:0-$south_top
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

