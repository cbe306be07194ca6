# Top grid: rails on M1 and M2 with M5 and M6 straps in the top's own areas,
# M7 straps across the whole die that land on the partitions' M6 pins, and a
# mesh on M8 and M9 that the bumps feed. Via pitches above M6 follow the
# deck's cut spacing. M6 and M7 are at half the pitch of the first grid,
# which read 2.5% at the table's memory with one M6 strap of each net across
# it; signals used under 6% of either layer. The M8 and M9 mesh is at the
# 12.5 um pitch of the Valaam-COR implementation plan ("Clock, test and
# power"): at 25 um the top read 2.28% (run t2), almost all of it between the
# bumps and the partitions' M6 pins.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 12.5 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M6 supply pins join the M7 straps. The straps of the
# channels and strips stop half a row pitch from a partition, closer than the
# rows' halo, so that the rail of the row next to a partition gets its vias
# too; with the rows' halo the VSS rail there was fed only from its ends.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells vcor_part \
    -halo [list $::env(TOP_PDN_PART_HALO) $::env(TOP_PDN_PART_HALO) $::env(TOP_PDN_PART_HALO) $::env(TOP_PDN_PART_HALO)]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# Memories: M5 straps across each memory join its M4 supply pins to the M6
# straps. Without straps of their own, the table was fed through the few core
# straps at its edges. The table is small, so its straps are five times
# denser: with one M6 strap of each net across it, the drop was in the
# two-cut vias between its M5 and M6 straps.
set memory_halo [list $::env(MACRO_ROW_HALO_X) $::env(MACRO_ROW_HALO_Y) $::env(MACRO_ROW_HALO_X) $::env(MACRO_ROW_HALO_Y)]
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_256x32 -halo $memory_halo
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

define_pdn_grid -name table -voltage_domains CORE -macro -cells fakeram7_64x28 -halo $memory_halo
add_pdn_stripe -grid table -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}
