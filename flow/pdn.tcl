# ============================================================================
# pdn.tcl: power grid of piautos_cce
# ============================================================================
# The flow runs pdngen after these definitions.

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# The block's supply pins are the M9 straps. M8 and M9 carry power only.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
# M6, M8 and M9 are twice as dense as the first grid, which left 3.1% of
# static drop at the 64x21 macros against the 2% limit (run ir_grid).
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 10.8 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the deck's via spacing above M6, so these
# two connections take the cut pitch that the deck allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- macro grids
# The fakeram supply pins are M4 rails across the macro, joined by M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram7_64x256} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 1.000
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# A 64x21 is only 5.5 um wide, so at the large macros' pitch two straps of
# each net carried its whole current along their length, and its pins read
# 3.1% of drop. Straps five times as dense share that current.
define_pdn_grid -name sram_small -voltage_domains CORE -macro \
    -cells {fakeram7_64x21} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram_small -layer M5 -width 0.120 -spacing 0.072 -pitch 0.54 -offset 1.000
add_pdn_connect -grid sram_small -layers {M4 M5}
add_pdn_connect -grid sram_small -layers {M5 M6}

