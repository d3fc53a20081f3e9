# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# lower straps
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# top straps at their densest legal pattern, 0.04 um apart and nets alternating
set top_width 0.48
set top_pitch 0.52
set top_offset 0.3
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing [expr {$top_pitch - $top_width}] \
    -pitch [expr {2 * $top_pitch}] -offset $top_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing [expr {$top_pitch - $top_width}] \
    -pitch [expr {2 * $top_pitch}] -offset $top_offset

# M6 runs at 5.2 um, five M8 pitches of one net, in place of 5.4 um, so that
# every M6 strap lies centred under an M8 strap of its own net
set m6_width 0.288
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {5 * $top_pitch - $m6_width}] \
    -pitch [expr {10 * $top_pitch}] -offset $top_offset

# vias; the cut pitches keep V5 to V8 at the deck's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# M8 comes down in stacks where it crosses the M5 straps of its net, through
# M6 and small M7 pads; M6 and M8 are not joined along their length, since the
# M7 bar of such a via would close every vertical M7 track
# Each stack keeps two rows of cuts, not the six that the M8 strap's width
# allows. With six, the M6 pads were 0.444 um tall, one every 0.52 um along a
# VDD and VSS pair, and left 26 of the 447 M6 tracks over the macro row free
# across each pair, where M6 is the only horizontal layer. Two rows leave 269,
# at about 1.6 mV more drop at the macros.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2

# macros: their M4 rails meet the M5 straps
if {![info exists ::env(MACRO_CELL)]} {
    set ::env(MACRO_CELL) fakeregfile_128x64
}
define_pdn_grid -name macros -macro -cells $::env(MACRO_CELL) -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
