# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M9 straps are the macro's supply pins and M8 spreads them, both over the
# whole die. Between M8 and the rails only M5 carries supply, which keeps M6
# free for the west-east buses over the banks. Vias at M6 and above take a
# wider cut pitch than pdngen's default, which breaks the deck's spacing.
# The first pass's static drop was worst, 2.37%, at the ends of rows in the
# gaps between bank macros, where large clock and wire buffers sat up to
# 2.7 um of rail from the nearest M5 strap of their net. The M5 straps are
# therefore 2.7 um apart, which halves that rail; M5 runs north-south, across
# the congested west-east cut, and the spine's north-south signals are few.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 5.9 -pitch 15.0 -offset 3.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# An M5 strap meets an M8 strap in a single column of cuts. With all the
# rows that the crossing holds, the M6 pads of the stack stood 1.5 um tall,
# above the deck's 0.64 um for M6, and the top V7 cut lost its enclosure by
# M7; the first pass's GDS had 558 and 174 such markers in the windows the
# deck sampled. Six rows keep the pads 0.44 um tall and the M7 pad 11 nm
# beyond the last cut.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tile's supply pins are its M6 straps. M7 straps over the tile land on
# them and on the top's M8.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells kabru_tile
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8} -cut_pitch 0.078

# SRAMS
# The SRAMs' supply pins are M4 rails, crossed by the core grid's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram_256x128 fakeram_256x64}
add_pdn_connect -grid sram -layers {M4 M5}
