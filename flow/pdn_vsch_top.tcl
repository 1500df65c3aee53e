# Top grid

# Rails, straps in the band and strip, and meshes on M7 to M9. M5 and M7
# both run north-south, so M6 straps join them in the band and strip. The M9
# mesh is the top's supply pin, where the bumps land. M8 and M9 carry most
# of the drop, spreading from bumps 100 um apart per rail, so their straps
# are as wide as the rules allow at the 1.0 um spacing of wide metal (M8 at
# most 2.0 um). M5 in the band keeps room between its pairs for the straps
# that the hot-spot ECO adds along the clock trunk.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.224 -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 3.0 -spacing 1.0 -pitch 8.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# M7 straps reach each partition's M6 supply pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $v6_cut_pitch
