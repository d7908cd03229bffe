# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M5 and M6 straps feed the top's rows. M7 crosses every partition, and M8 and M9 carry the
# bump current down to it. Straps of 1.6 um on M8 and M9 need 1.0 um to their neighbour. The first M5
# pair stands 2 um in, clear of the snoop pins' line ends on the left edge.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
# Each package bump lands on an M8 and M9 crossing of its own net, so bump_sites.py must move with
# any change to these two layers' offsets or pitch.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 25.0 -offset 6.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 25.0 -offset 6.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default via arrays between M6 and M7, and between M8 and M9, break the cut spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# BANKS
# The banks' supply pins are horizontal M6 straps, which the top's M7 crosses.
define_pdn_grid -name banks -macro -cells sf_bank -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

# DISCOVERY
# Its supply pins are vertical M5 straps, parallel to M7, so horizontal M6 straps over the
# partition join the two.
define_pdn_grid -name discovery -macro -cells sf_discovery -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid discovery -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid discovery -layers {M5 M6}
add_pdn_connect -grid discovery -layers {M6 M7} -cut_pitch 0.078
