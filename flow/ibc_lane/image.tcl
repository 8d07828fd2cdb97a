# a 600 px picture of the placed lane, drawn cell by cell: macros green with their pin edge in white,
# the soft bands blue, scan flops orange, clock gates magenta, buffers cyan, taps grey, logic white
read_db $::env(LANE_BUILD)/5_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set width 600
set scale [expr {double($width) / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale))}]

set palette {
  background {0 0 0} band {20 30 90} macro {90 160 70} pin_edge {255 255 255} flop {240 140 30}
  gate {230 40 230} buffer {40 200 220} tap {90 90 90} logic {200 200 200} port {255 230 0}
}
set colour [dict create]
set index 0
foreach {name rgb} $palette {
  dict set colour $name $index
  incr index
}
set pixels [lrepeat [expr {$width * $height}] 0]

proc fill {box name} {
  global pixels width height scale die colour
  set x0 [expr {max(0, int(([$box xMin] - [$die xMin]) * $scale))}]
  set x1 [expr {min($width - 1, int(([$box xMax] - [$die xMin]) * $scale))}]
  set y0 [expr {max(0, int(([$die yMax] - [$box yMax]) * $scale))}]
  set y1 [expr {min($height - 1, int(([$die yMax] - [$box yMin]) * $scale))}]
  set value [dict get $colour $name]
  for {set y $y0} {$y <= $y1} {incr y} {
    for {set x $x0} {$x <= $x1} {incr x} {
      lset pixels [expr {$y * $width + $x}] $value
    }
  }
}

foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { fill [$blockage getBBox] band }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    fill [$inst getBBox] macro
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { fill [$iterm getBBox] pin_edge }
    }
    continue
  }
  switch -glob $master {
    SDFH* { set kind flop }
    ICG* { set kind gate }
    BUF* - HB* { set kind buffer }
    TAPCELL* { set kind tap }
    default { set kind logic }
  }
  fill [$inst getBBox] $kind
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { fill [$bterm getBBox] port }
}

# PNG with a palette: signature, header, palette, compressed rows, end
proc chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}
set rows ""
for {set y 0} {$y < $height} {incr y} {
  append rows [binary format c 0] [binary format c* [lrange $pixels [expr {$y * $width}] [expr {($y + 1) * $width - 1}]]]
}
set colours ""
foreach {name rgb} $palette {
  append colours [binary format c3 $rgb]
}
set file [open $::env(LANE_BUILD)/reports/5_place.png wb]
puts -nonewline $file "\x89PNG\r\n\x1a\n"
puts -nonewline $file [chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
puts -nonewline $file [chunk PLTE $colours]
puts -nonewline $file [chunk IDAT [zlib compress $rows 9]]
puts -nonewline $file [chunk IEND ""]
close $file
