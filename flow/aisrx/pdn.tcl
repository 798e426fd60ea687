# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# A cell rail meets a TopMetal1 strap of its own net every 37.8 um, half the platform's pitch,
# because the rails carried most of the estimated drop. The ring takes what the 43 um between
# core and pads allows: two 15 um conductors 5 um apart, the kit's recommended TopMetal2 space
# beside a line over 5 um wide on a run over 50 um (TM2.bR), 2 um outside the core and
# 5.9 um short of the pads, whose TopMetal2 pins run along that edge.
# The ring is joined to the pads' abutted supply rails by a strap at every pad. An IOPadVdd gets
# no VDD strap of its own (its vdd pin also faces the bond pad), so its current reaches the ring
# through the rails of the pads beside it.
# Metal5 straps are centred between two cell rails, so that no strap covers a rail of the other
# net and blocks its via stack to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 15.0 -spacings 5.0 \
  -core_offsets 2.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 75.6 -offset 1.89 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -pitch 37.8 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMS
# The SRAMs' supply pins run north-south on Metal4, VDD! for the 39 um next to the pin edge and
# VDDARRAY! beyond a 6.6 um break. The straps' offset puts two VDD straps on VDD! and a VDD strap
# inside the break, unrotated or mirrored, so that no strap ends half on a pin.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.12 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ENGINES
# An engine brings its own Metal5 and TopMetal1 grid with pins on TopMetal1, so the chip only drops
# vias from its TopMetal2 straps.
define_pdn_grid -name engine -macro -cells {engine} -grid_over_boundary
add_pdn_connect -grid engine -layers {TopMetal1 TopMetal2}
