# Power grid: M1 and M2 rails, M5 and M6 straps, M7 straps as the block's supply pins

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_west [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# M7 straps sit on the two free tracks between reserved ones, VSS on the west one and VDD on
# the east one. pdngen counts offsets from 48 nm inside the core's west edge and puts VSS one
# strap pitch west of VDD, which the offset below allows for. post_pdn.tcl checks the result.
set m7_reserved [expr {0.016 + $::env(LODWAR_M7_RESERVED_PHASE) * 0.064}]
set m7_period 0.192
set m7_origin [expr {$core_west + 0.048}]
set m7_vdd [expr {$m7_reserved + 0.112 + ceil(($m7_origin + 1.0 - $m7_reserved) / $m7_period) * $m7_period}]
set m7_offset [expr {$m7_vdd - $m7_origin}]
set m7_strap_pitch [expr {28 * $m7_period}]

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch $m7_strap_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock V6 arrays stand 34 nm apart, and the deck wants 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAMs: own M5 straps across their M4 supply rails
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_32x46} \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.4 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
