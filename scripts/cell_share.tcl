set limit 35.0

proc stop {message} {
  puts "cell_share: FAIL $message"
  exit 1
}

# DATABASE
if {![info exists ::env(CHECK_DB)]} {
  stop "CHECK_DB names no database"
}
set db_file $::env(CHECK_DB)
if {![file isfile $db_file]} {
  stop "no database at $db_file"
}
if {[catch {read_db $db_file} message]} {
  stop "cannot read $db_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$db_file holds no block"
}

# CELLS BY THRESHOLD
# Fillers, decaps and well taps are left out, because they carry no logic
# and the flow picks their threshold by the row, not by timing.
array set count {R 0 L 0 SL 0}
set physical 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![$master isCore]} {
    incr macros
    continue
  }
  if {$type eq "CORE_SPACER" || $type eq "CORE_WELLTAP"} {
    incr physical
    continue
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> threshold]} {
    stop "master $name of [$inst getName] has no known threshold suffix"
  }
  incr count($threshold)
}
set cells [expr {$count(R) + $count(L) + $count(SL)}]
if {$cells == 0} {
  stop "$db_file has no standard cells"
}

# RESULT
set share [expr {100.0 * $count(SL) / $cells}]
puts [format "cell_share: %d standard cells, %d SLVT (%.1f%%), %d LVT, %d RVT; %d physical-only and %d non-core (macro) cells not counted" \
  $cells $count(SL) $share $count(L) $count(R) $physical $macros]
if {$share > $limit} {
  stop [format "SLVT share %.1f%% is above %.0f%% in %s" $share $limit $db_file]
}
puts [format "cell_share: pass, SLVT share %.1f%% is within %.0f%%" $share $limit]
