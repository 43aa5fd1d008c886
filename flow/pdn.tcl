# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row. Sparse M5 straps, 5.4 um apart, cross
# every macro at least once a net and feed its M4 pins. The M8 and M9 mesh
# takes the supply from the bumps above and meets the M5 straps in stacked
# vias. M6 and M7 keep only those vias and stay free for signals.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Mesh straps as wide as M8 allows, three a net every 21.6 um. On M9 the
# VSS straps stand at 3.08 + 7.2 k um and the VDD straps 3.2 um east of them,
# so that every bump site column of the integration notes lies on a strap of
# its own net.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 7.2 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Stacks from M5 to M8 keep six cuts a layer. A full array across the 2.0 um
# strap would leave an M6 landing taller than the 0.64 um that M6.W.2 allows
# and V7 end cuts without M7 beyond them (V7.M7.EN.1). Six rows give a 0.444 um
# landing with 11 nm of M7 past the end cuts. The default arrays between M6
# and M7 stand 34 nm apart against a 45 nm rule, and those between M8 and M9
# break the wire check, so both take a wider cut pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The macros' supply pins are M4 bars across their width. The core grid's M5
# straps pass over them, and only the M4 to M5 vias are added here.
define_pdn_grid -name macros_upright -voltage_domains CORE -macro \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros_upright -layers {M4 M5}
define_pdn_grid -name macros_turned -voltage_domains CORE -macro \
  -orient {R90 R270 MXR90 MYR90} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros_turned -layers {M4 M5}
