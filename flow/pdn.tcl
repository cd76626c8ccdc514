# Power grid

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps in the free part of each band period
# The bands are the M7 obstructions; straps start 3 um east of a band's end
# and the second pair ends 1.3 um short of the next band.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x0 [[$block getCoreArea] xMin]
set pitch [expr {round($::env(M7_BAND_PITCH_UM) * $dbu)}]
set band_end ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} { set band_end [$box xMax] }
}
if {$band_end eq ""} { utl::error FLW 150 "no M7 bands: reserve them before the grid" }
set m7_offset [expr {double((($band_end + 3 * $dbu - $core_x0) % $pitch + $pitch) % $pitch) / $dbu}]

# core grid, block pins on M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 runs over the macros too and picks up their M4 supply pins. Each SRAM
# draws 4 to 8 mW into one node at its centre, so the pitches are the part's own.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH_UM) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH_UM) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.0 -pitch $::env(M7_BAND_PITCH_UM) -offset $m7_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.0 -pitch $::env(M7_BAND_PITCH_UM) -offset [expr {$m7_offset + $::env(PDN_M7_PAIR_UM)}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays put cuts 34 nm apart, under the 45 nm that the rule deck wants.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# macros: M5 straps meet their M4 supply pins
define_pdn_grid -name macro -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macro -layers {M4 M5}

