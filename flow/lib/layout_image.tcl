# a small PNG of the placed block: cell density in blue, macros in orange, placement blockages in green
# and pins in red. each bin of the given size is drawn as scale x scale pixels.
proc png_chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

proc write_layout_png {file bin_um scale} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set bin [expr {round($bin_um * $dbu)}]
  set width [expr {([$die dx] + $bin - 1) / $bin}]
  set height [expr {([$die dy] + $bin - 1) / $bin}]

  # std cell area per bin, by cell centre
  set area [lrepeat [expr {$width * $height}] 0.0]
  set colour [lrepeat [expr {$width * $height}] {}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= ([$box yMax] - 1) / $bin} {incr y} {
        for {set x [expr {[$box xMin] / $bin}]} {$x <= ([$box xMax] - 1) / $bin} {incr x} {
          lset colour [expr {$y * $width + $x}] {230 140 40}
        }
      }
      continue
    }
    set index [expr {(([$box yMin] + [$box yMax]) / 2 / $bin) * $width + ([$box xMin] + [$box xMax]) / 2 / $bin}]
    lset area $index [expr {[lindex $area $index] + double([$box getDX]) * [$box getDY]}]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    for {set y [expr {[$box yMin] / $bin}]} {$y <= ([$box yMax] - 1) / $bin} {incr y} {
      for {set x [expr {[$box xMin] / $bin}]} {$x <= ([$box xMax] - 1) / $bin} {incr x} {
        lset colour [expr {$y * $width + $x}] {60 170 80}
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set x [expr {min($width - 1, ([$box xMin] + [$box xMax]) / 2 / $bin)}]
      set y [expr {min($height - 1, ([$box yMin] + [$box yMax]) / 2 / $bin)}]
      lset colour [expr {$y * $width + $x}] {210 30 30}
    }
  }

  # rows top down, each with a filter byte
  set full [expr {double($bin) * $bin}]
  set pixels ""
  for {set y [expr {$height - 1}]} {$y >= 0} {incr y -1} {
    set row ""
    for {set x 0} {$x < $width} {incr x} {
      set index [expr {$y * $width + $x}]
      set rgb [lindex $colour $index]
      if {$rgb eq ""} {
        set density [expr {min(1.0, [lindex $area $index] / $full)}]
        set rgb [list [expr {round(255 - 200 * $density)}] [expr {round(255 - 170 * $density)}] 255]
      }
      append row [string repeat [binary format ccc {*}$rgb] $scale]
    }
    append pixels [string repeat [binary format c 0]$row $scale]
  }

  set handle [open $file wb]
  puts -nonewline $handle "\x89PNG\r\n\x1a\n"
  puts -nonewline $handle [png_chunk IHDR [binary format IIccccc [expr {$width * $scale}] [expr {$height * $scale}] 8 2 0 0 0]]
  puts -nonewline $handle [png_chunk IDAT [zlib compress $pixels]]
  puts -nonewline $handle [png_chunk IEND ""]
  close $handle
}
