# ============================================================================
# pdn.tcl : power grid from M1 rails to M9 supply pins
# ============================================================================

# ---- connections -----------------------------------------------------------
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- core grid -------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5   -pitch 21.6 -offset 2.0
# M8 runs at half the M9 pitch because it carries no signals. The offset
# places a VSS and a VDD strap inside both the top and the bottom core edge.
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 0.8
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches are given because the default via arrays break V6 and V8
# spacing in the kit's deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---- macro grid ------------------------------------------------------------
# M5 straps pick up the register files' horizontal M4 supply bars, and M7
# straps carry the current from the core's M6 to M8. The halo is kept at
# 0.5 um because a macro's grid clears its neighbour's straps inside it, and
# at 2 um the abutting columns lost their shared straps.
define_pdn_grid -name macros -macro -voltage_domains CORE -halo {0.5 0.5 0.5 0.5} \
  -cells {fakeregfile_32x46 fakeregfile_64x64}
add_pdn_stripe -grid macros -layer M5 -width 0.12  -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.5   -pitch 2.7  -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid macros -layers {M7 M8}

pdngen
