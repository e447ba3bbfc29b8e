# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry the chip's supply and nothing else. Their straps repeat
# every 10 um, so each rail's bumps on the chip's 50 um grid land on every
# fifth strap. At 1.6 um every 25 um they limited the static drop to 3.87%
# (VDD) and 3.65% (VSS) against 3% in run r18; 1.8 um every 10 um (the
# kit's widest M8 and M9 line is 2 um, and a wide line wants 1 um of space)
# gave 2.2% and 1.8% in a trial of the same analysis on r18's tree
# database with a 2 um strap, before run r19.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 10.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the kit's cut spacing on V6 and between the
# two top layers, so both connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The fakeregfile supply pins are horizontal M4 bars across the whole
# macro. Dense M5 straps over each macro pick them up and join the core
# M6 straps.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# CLOCK CONTROLLERS
source [file join [file dirname [info script]] controllers.tcl]
