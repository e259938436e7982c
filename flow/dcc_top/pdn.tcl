# Top power grid

# Supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Channel grid: M1 and M2 rails under the rows and M7 straps over the
# whole block, which are the block's supply pins. No strap runs on M3 to M6,
# which carry the straight links into the partitions and the chains.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The straps repeat every 10.656 um, a twentieth of the partitions' pitch
# (106.56 um), so that each partition meets them at the same place, and
# stand 1.2 um into each half-pitch from the first partition's west edge,
# which keeps them clear of every partition's west and east edge (the
# partitions east of the gap fall 0.432 um later). The chain pins on those
# edges are reached from M7 tracks just inside them, and a strap over
# them left the router no way in.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.784 -pitch 10.656 -offset 2.496
add_pdn_connect -grid core -layers {M1 M2}
# Space the stack's V6 cuts 78 nm apart, since the generated arrays put
# them 70 nm apart and the deck asks 45 nm between cuts of 32 nm.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078

# Partition grids: the M7 straps join each partition's M6 straps. The cut
# pitch keeps the V6 cuts of wide vias far enough apart for the deck.
define_pdn_grid -name partition -macro -cells dcc_channel -voltage_domains CORE -halo 0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
