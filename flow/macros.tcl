set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set notch_x [expr {$width / 2.0}]
set notch_y [expr {$height / 2.0}]
set site_width 0.054
set row_height 0.270
set channel 8.64
set macro_grid 2.16

# The macros of one memory, by instance name, in column order
proc memory_macros {memory master} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master && [string match "${memory}.*gen_col*u_macro" [$inst getName]]} {
      lappend macros [$inst getName]
    }
  }
  return [lsort -dictionary $macros]
}

# A row of macros starting at its lower left corner. Every fakeregfile pin
# is on its left edge (R0). With face "pairs" the macros stand in
# back-to-back pairs, the first of a pair R0 and the second mirrored (MY),
# and the channel between pairs takes the pins of both. With face "east"
# every macro is mirrored towards logic on its right, with a channel after
# each one.
proc place_memory {memory master x y {face pairs}} {
  global dbu site_width row_height channel macro_grid
  set macros [memory_macros $memory $master]
  if {[llength $macros] == 0} {
    error "No $master macros under $memory"
  }
  set lib_master [[ord::get_db] findMaster $master]
  set macro_width [expr {ceil([$lib_master getWidth] / ($dbu * $site_width)) * $site_width}]
  set index 0
  foreach name $macros {
    if {$face == "east"} {
      set left [expr {$x + $index * ($macro_width + $channel)}]
      set left [expr {round($left / $site_width) * $site_width}]
      set orientation MY
    } else {
      set left [expr {$x + ($index / 2) * (2 * $macro_width + $channel)}]
      set left [expr {round($left / $site_width) * $site_width + ($index % 2) * $macro_width}]
      set orientation [expr {$index % 2 ? "MY" : "R0"}]
    }
    # The pins lie on the M4 tracks (every 0.048 um) counted from the
    # macro's own origin, so its bottom goes on a multiple of both that and
    # the row height: 2.16 um. Off that grid (runs r15, r16) the router
    # found no path to the pins of four of the five memories; u_rob1, on
    # it by chance, had none of those failures.
    set bottom [expr {round($y / $macro_grid) * $macro_grid}]
    place_macro -macro_name $name -location [list $left $bottom] -orientation $orientation -exact
    incr index
  }
}

# REORDER BUFFER
# Between the target logic along the top edge and the receive logic by the
# notch's left edge. Bank 0 above bank 1, so they sit under different bumps.
# Both banks are read and written by logic to their right, so they face east.
place_memory u_rob0 fakeregfile_128x64 [expr {0.06 * $width}] [expr {$notch_y + 0.10 * $height}] east
place_memory u_rob1 fakeregfile_128x64 [expr {0.06 * $width}] [expr {0.28 * $height}] east

# TAG TABLE
place_memory u_tagtab fakeregfile_128x64 [expr {0.32 * $width}] [expr {$notch_y + 0.24 * $height}]

# INBOUND QUEUE
# Written by the receive parser below it, read by the fabric logic above.
# Its logic lies towards the notch, so every macro faces east.
place_memory u_inq fakeregfile_64x64 [expr {0.31 * $width}] [expr {$notch_y + 0.04 * $height}] east

# OUTBOUND QUEUE
# Above the transmit pins on the notch's upper edge, read by the packetizer.
place_memory u_outq fakeregfile_64x64 [expr {$notch_x + 0.16 * $width}] [expr {$notch_y + 0.14 * $height}]

# Fix them, so the macro placer that follows has nothing left to move.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
