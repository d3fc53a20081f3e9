# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# lower straps, with M7 pairs over the M5 pairs to carry the core's current
# between M6 and M8
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M7 -width 0.16 -spacing 0.072 -pitch 5.4 -offset 0.26

# top straps at their densest legal pattern, 0.04 um apart and nets alternating
set top_width 0.48
set top_pitch 0.52
set top_offset 0.3
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing [expr {$top_pitch - $top_width}] \
    -pitch [expr {2 * $top_pitch}] -offset $top_offset
# M9 from the core's west edge as VDD, VDD, VSS sets where a block's west end
# draws its VDD current far from a VDD bump (the derivative's row), VDD and
# VSS alternating from there on
set west_sets 0
if {[info exists ::env(PDN_WEST_SETS)]} {
    set west_sets $::env(PDN_WEST_SETS)
}
if {$west_sets > 0} {
    add_pdn_stripe -grid core -layer M9 -width $top_width -spacing [expr {$top_pitch - $top_width}] \
        -pitch [expr {3 * $top_pitch}] -offset $top_offset -number_of_straps $west_sets -nets {VDD VDD VSS}
}
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing [expr {$top_pitch - $top_width}] \
    -pitch [expr {2 * $top_pitch}] -offset [expr {$top_offset + 3 * $west_sets * $top_pitch}]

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
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}

# In the core M8 reaches M5 through the M7 straps and the M6 straps, not in
# stacks at each crossing of M5 and M8. Those stacks put an M6 pad every
# 0.52 um along each M5 pair, which cost the router about three of the nine
# M6 tracks of a gcell in every strap column (two with one row of cuts), and
# the columns overflowed under the east-west wiring of the egress units. The
# M7 straps take M7 tracks in those columns instead, where vertical demand is
# low. M6 and M8 are not joined along their length, since the M7 bar of such a
# via would close every vertical M7 track.

# macros: M5 straps of their own over each macro meet its 18 M4 rails of
# each net and rise to M8
# The core's straps at 5.4 um left one or two M5 straps over a macro, so its
# current passed about 18 single cuts from M4 to M5, which was most of the
# drop below M8 at the macros. Six pairs at 1.08 um stay 1.26 um clear of
# both edges, so either orientation keeps its pin side free.
# M8 comes down to these straps in stacks where it crosses them, through M6
# and small M7 pads. Each stack keeps two rows of cuts, not the six that the
# M8 strap's width allows. With six, the M6 pads were 0.444 um tall, one every
# 0.52 um along a VDD and VSS pair, and left 26 of the 447 M6 tracks over the
# macro row free across each pair, where M6 is the only horizontal layer. Two
# rows leave 269, at about 1.6 mV more drop at the macros.
# The halo beside a macro leaves its pin channel to the pair of straps that
# the grid puts down in the channel's rows, which the macro clock buffers sit
# on. With no halo below, the rails under a macro keep their vias.
if {![info exists ::env(MACRO_CELL)]} {
    set ::env(MACRO_CELL) fakeregfile_128x64
}
define_pdn_grid -name macros -macro -cells $::env(MACRO_CELL) -voltage_domains CORE \
    -halo {2.0 0.0 2.0 0.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.324 \
    -starts_with POWER -number_of_straps 6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2
