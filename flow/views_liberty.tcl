# One corner in this session. With several loaded, the fast view takes the
# slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(VIEWS_CORNER)
if {[llength $::env(VIEWS_LIBS)] == 0} {
  error "views: VIEWS_LIBS names no Liberty file"
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
  puts "views: parasitics from $::env(VIEWS_SPEF)"
} else {
  estimate_parasitics -placement
  puts "views: parasitics estimated from placement"
}

set ::clock_tree_built 1
source [file join [file dirname [info script]] views.sdc]

# The constraints as the model sees them must put no driving cell on a clock.
set sdc_file $::env(VIEWS_DIR)/logs/liberty_$corner.sdc
write_sdc -no_timestamp $sdc_file
set file [open $sdc_file]
set text [read $file]
close $file
foreach port $::views_clock_ports {
  if {[regexp "set_driving_cell \[^\\n\]*\\\{$port\\\}" $text]} {
    error "views: $sdc_file still puts a driving cell on $port"
  }
}

set lib_file $::env(VIEWS_DIR)/seamark_tl.$corner.lib
write_timing_model -library_name seamark_tl_$corner -cell_name seamark_tl $lib_file

# SUPPLY VOLTAGE
# Taken from the cell libraries, the ones that map their supplies. The
# register files' view has no voltage map and is typical at every corner.
set voltages {}
foreach lib $::env(VIEWS_LIBS) {
  set file [open $lib]
  if {[string match *.gz $lib]} {
    zlib push gunzip $file
  }
  set head [read $file 20000]
  close $file
  if {[regexp {voltage_map\s*\(} $head] && [regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> voltage]} {
    lappend voltages $voltage
  }
}
set voltages [lsort -unique -real $voltages]
if {[llength $voltages] != 1} {
  error "views: the $corner cell libraries give nominal voltages {$voltages}, expected one"
}
set voltage [lindex $voltages 0]

# SUPPLY PINS
# write_timing_model gives the supply ports as plain input pins. They are
# rewritten as pg_pin groups, with a voltage map and the related supplies
# on every signal pin.
set power {}
set ground {}
foreach term [[ord::get_db_block] getBTerms] {
  switch [$term getSigType] {
    POWER {lappend power [$term getName]}
    GROUND {lappend ground [$term getName]}
  }
}
if {[llength $power] != 1 || [llength $ground] != 1} {
  error "views: expected one power and one ground port, found {$power} and {$ground}"
}

set file [open $lib_file]
set text [read $file]
close $file

foreach name [list $power $ground] type {primary_power primary_ground} {
  set group "(?w)^(\[ \t\]*)pin\\(\"?$name\"?\\)\\s*\\{\[^{}\]*\\}"
  if {[regsub $group $text "\\1pg_pin(\"$name\") {\n\\1  voltage_name : $name;\n\\1  pg_type : $type;\n\\1}" text] != 1} {
    error "views: $lib_file holds no plain pin $name to turn into a pg_pin"
  }
}
set nominal {(?w)^([ \t]*)(nom_voltage\s*:\s*([0-9.]+)\s*;)}
if {![regexp $nominal $text -> indent line model_voltage] || $model_voltage != $voltage} {
  error "views: $lib_file gives no nom_voltage of $voltage"
}
regsub $nominal $text "\\1\\2\n\\1voltage_map ($power, $voltage);\n\\1voltage_map ($ground, 0);" text
regsub -all {(?w)^([ \t]*)(pin\("[^"]*"\)\s*\{)$} $text \
  "\\1\\2\n\\1  related_power_pin : $power;\n\\1  related_ground_pin : $ground;" text

set file [open $lib_file w]
puts -nonewline $file $text
close $file
puts "views: supplies $power and $ground as pg_pin at $voltage V and 0 V"

# Every signal port must appear as a pin of the model.
if {![regexp {cell\s*\(\s*"?seamark_tl"?\s*\)} $text]} {
  error "views: $lib_file holds no cell seamark_tl"
}
set missing {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  regsub {\[[0-9]+\]$} $name {} bus
  if {![regexp "pin\\s*\\(\\s*\"?[string map {[ \\[ ] \\]} $name]\"?\\s*\\)" $text]
      && ![regexp "bus\\s*\\(\\s*\"?$bus\"?\\s*\\)" $text]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "views: [llength $missing] ports are missing from $lib_file: [lrange $missing 0 9]"
}
puts "views: $lib_file written for the $corner corner"
