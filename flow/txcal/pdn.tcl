# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2 wherever there are rows (south band, channels, port strip), M5 and M6
# straps for the south band's logic and the SRAMs, and a mesh on M7 to M9 over the whole die.
# The M9 straps are the top's supply pins, where the chip grid joins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 every 2.7 um, so that rows cut short by an SRAM's or a partition's keep-out end within 2.7 um
# of a strap (rail_ends.tcl). At 5.4 um a clock buffer at the end of a row beside the lag store,
# 5 um past the last strap, dropped 16.7 mV (2.4%) in the first full pass.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2
# M7 repeats nine times in the partition pitch (105.84 um), with a VSS and a VDD strap 0.4 um to
# either side of each partition's middle, so that the four instances see the same straps above
# them. At a pitch of 10.8 um the straps fell 0.2 pitch further along at each partition, and the
# drop at the partitions' supply points went from 4.9 mV (u_chan3, a strap beside its middle) to
# 11.0 mV (u_chan0, the nearest strap 5 um away along the partition's M6).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 11.76 -offset 4.616
# M8 and M9 repeat every 7.2 um. At 21.6 um the eight register files, 3 mW each side by side in
# the band's east end, dropped 2.05% of the supply (first full pass), most of it along M8, and
# along M7 between M8 crossings 21.6 um apart; a strap's own drop grows with the square of the
# pitch, and neither layer carries signals at the top.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.0 -pitch 7.2 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.0 -pitch 7.2 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 and V8 cuts at wider pitches than pdngen's own, which the rule deck rejects.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMS
# The SRAMs' supply pins run along M4; M5 straps across them reach the M6 straps above.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeregfile_128x64} -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# PARTITIONS
# The partitions' M6 straps are their supply pins; the M7 straps land on them.
define_pdn_grid -name partition -macro -cells {txcal_chan} -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
