# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 straps stop short of the clock corridor on the core's centre line, where
# the trunk runs north on M5 between banks 1 and 2.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch 5.4
set offset 0.3
set centre [expr {double([$core dx]) / $dbu / 2}]
set west_straps [expr {int(floor(($centre - $::env(CLOCK_CORRIDOR) / 2 - $offset) / $pitch))}]
set east_offset [expr {$offset + $pitch * ceil(($centre + $::env(CLOCK_CORRIDOR) / 2 - $offset) / $pitch)}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $offset \
  -number_of_straps $west_straps
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $east_offset

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Each M8 strap lies over an M6 strap of its own net, so that the two can be
# joined through M7 landings on block tracks alone.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.184 -pitch 16.2 -offset 5.257
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 1.08
add_pdn_connect -grid macros -layers {M4 M5}
