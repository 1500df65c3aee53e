# Partition grid

# Rails and straps; the M6 straps are the partition's supply pins. M5 pairs
# stand 2.7 um apart, because the rails between their vias carry most of the
# drop beside a strong cell, and each gap keeps room for the pair that the
# hot-spot ECO adds in its middle.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width $m3_width -spacing 0.216 -pitch $m3_pitch -offset 2.7
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M5 straps over each SRAM's M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $key_master $context_master] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing 0.072 -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
