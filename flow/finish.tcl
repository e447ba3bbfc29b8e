# SUPPLY LAYERS
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# in the final report (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# NOTCH OBSTRUCTIONS
# The L-shaped die gives the notch system-reserved obstructions on every
# layer. The flow's final report deletes every obstruction before it
# writes the DEF, and stops on those with ODB-1111 (run r18). They stay;
# the others go as before.
if {[info commands ::odb::dbObstruction_destroy_any] eq ""} {
  rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_any
  proc ::odb::dbObstruction_destroy {obstruction} {
    if {[$obstruction isSystemReserved]} {
      return
    }
    ::odb::dbObstruction_destroy_any $obstruction
  }
}
