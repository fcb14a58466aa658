add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps on M5 and M6, M7 straps across the M6 pairs, mesh on M8 and M9 with the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 pairs join the M6 straps to the M8 mesh. A stack from M5 straight to M8 leaves a 1.6 um tall M6
# pad under each M8 strap, over the deck's 640 nm for M6 across its direction (M6.W.2), and V7 arrays
# that M7 does not enclose (V7.M7.EN.1). 0.544 um lies under M7's limit of 640 nm across.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 21.6 -offset 5.4
# M8 and M9 pairs every 10.8 um: at 21.6 um the queue macros' current ran up to 10.8 um along the M7 straps, and the
# worst drop was 3.3% with sign-off's macro power; at 10.8 um it was 2.25%, and 1.36% with the queue macros' own grid
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.1
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# cut pitches keep V6, V7 and V8 arrays at the deck's spacing (32 nm cuts, 45 nm apart; V8 57 nm)
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The queue register files draw 4.7 mW each on 8.36 x 28 um, and one core M5 strap at their edge carried all of it,
# so they get M5 straps every 1.08 um and M6 straps every 2.7 um of their own, joined to the core's M7 straps.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells {fakeregfile_64x64} -orient {R0 MY} -halo {2 2 2 2}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch 0.078

# the other macros' supply pins are M4 bars under the core's M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {2 2 2 2} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
