run,lanes,synthesized_cells,core_um,utilisation_pct,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,global_route_overflow,drc,cell_area_um2,record
synth_lanes4,4,206222,,,synthesis,-0.52,,,,,3121757,synthesis_lanes.rst
synth_lanes3,3,192096,,,synthesis,0.16,,,,,2902790,synthesis_lanes.rst
synth_lanes2,2,162299,,,synthesis,0.18,,,,,2468130,synthesis_lanes.rst
place_lanes4_a,4,204028,2102.9 x 3156.3,64.5,placement,-0.416,-8.183,-0.456,2223,,3608134,placement_channels.rst
place_lanes4_b,4,204106,2100.5 x 3152.5,64.6,placement,-0.194,-0.496,-0.516,3427,,3611013,placement_channels.rst
place_lanes2_a,2,159727,1906.1 x 2861.5,64.0,placement,-0.950,-29.420,-0.552,2093,,2821617,placement_lanes2.rst
place_lanes2_b,2,157636,1899.8 x 2850.1,,placement,-0.622,-16.834,-0.577,3369,,,placement_lanes2.rst
place_lanes2_c,2,157636,1899.8 x 2850.1,63.8,placement,0.052,0.000,-0.572,2892,,2787207,placement_lanes2.rst
place_lanes2_d,2,157706,1900.8 x 2853.9,63.9,placement,-0.087,-0.272,-0.449,2043,,2795201,placement_lanes2.rst
place_lanes2_e,2,157706,1900.8 x 2853.9,63.9,placement,0.134,0.000,-0.497,2074,,2798425,placement_lanes2.rst
place_base_f,2,157706,1900.8 x 2853.9,63.9,placement,-0.048,-0.112,-0.500,1753,,2795796,placement_lanes2.rst
cts_base_f,2,157706,1900.8 x 2853.9,,clock tree,0.05,0.00,0.13,,,,clock_tree_first.rst
route_base_f,2,157706,1900.8 x 2853.9,65.8,detailed route,-0.531,-22.29,0.058,3778,0,2901021,route_first.rst
place_base_g,2,157706,1900.8 x 2853.9,63.9,placement,0.005,0.000,-0.476,2653,,2798643,placement_lanes2.rst
route_base_g,2,157706,1900.8 x 2853.9,,detailed route,-0.921,-110.3,0.041,2580,0,,route_first.rst
route_base_h,2,157464,,67,detailed route,-0.955,-83.13,0.073,4679,0,3632532,route_second.rst
route_margin_i,2,157464,,67,detailed route,-0.838,-83.25,0.075,4679,0,3638369,route_second.rst
route_slew_j,2,157464,,,detailed route,-0.595,-10.00,0.008,4100,0,3648061,route_third.rst
route_slew_k,2,158384,1909.9 x 2865.2,66,detailed route,0.013,0.000,0.074,1365,0,3635798,route_third.rst
eco_l,2,158384,1909.9 x 2865.2,66,routed ECO,0.013,0.000,0.074,,0,2966160,route_third.rst
eco_m,2,158384,1909.9 x 2865.2,66,routed ECO,,,,,0,,route_third.rst
spares_n,2,159677,1909.9 x 2865.2,67,detailed route,0.27,0.00,,3591,0,3676602,spare_cells.rst
no_spares_o,2,159677,1909.9 x 2865.2,67,detailed route,0.10,0.00,,3809,0,3675778,spare_cells.rst
route_s3a,2,159677,1909.9 x 2865.2,,detailed route,,,,3569,0,,route_overflow.rst
route_s3b,2,159677,1909.9 x 2865.2,69,detailed route,-0.192,,0.015,3175,0,,route_overflow.rst
route_p3,2,159677,1909.9 x 2865.2,68,detailed route,0.118,,0.066,1763,0,,route_overflow.rst
route_p4,2,159677,1909.9 x 2865.2,69,detailed route,-0.013,,0.071,1939,0,,route_overflow.rst
route_p6,2,159677,1909.9 x 2865.2,70,detailed route,0.074,,0.078,530,0,,route_overflow.rst
route_p7,2,159677,1909.9 x 2865.2,68,detailed route,0.093,,0.068,402,0,,route_overflow.rst
route_p8,2,159677,1909.9 x 2865.2,69,detailed route,0.321,,0.063,272,0,,route_overflow.rst
route_p9,2,159677,1909.9 x 2865.2,69,detailed route,0.305,,0.061,53,0,,route_overflow.rst
route_p10,2,159677,1909.9 x 2865.2,,detailed route,0.333,,0.050,36,0,,route_overflow.rst
route_p12,2,159677,1909.9 x 2865.2,,detailed route,0.439,,0.058,2,0,,route_overflow.rst
route_p15,2,159677,1909.9 x 2865.2,,detailed route,0.255,,0.069,0,0,,route_overflow.rst
tone_tag_eco,2,158598,1909.9 x 2865.2,70.0,metal-only ECO on 1.0,0.256,,0.072,,0,3160779,tone_tag.rst
census_1_1,2,97035 (units outside the lanes alone),,,unit synthesis,,,,,,1546315,unit_composition.rst
synth_2_0,2,119222,,,synthesis,0.08 (estimate),,,,,2584669,synthesis_2_0.rst
trial_2_0_place,2,119222,1740.5 x 2612.0,66.1,placement,0.211,0.000,-0.428,2764,,2333799,floorplan_2_0.rst
trial_2_0_grt,2,119222,1740.5 x 2612.0,70.0,global route after the clock tree,-1.120,,,1079,,3175895,floorplan_2_0.rst
first_pass_2_0,2,119222,1740.5 x 2612.0,70.0,routed ECO and sign-off,-0.302,-11.51,>=0 (sign-off),1079 (global),0,3175895,first_pass_2_0.rst
trial2_2_0_place,2,119222,1740.5 x 2612.0,65.6,placement,-0.004,-0.004,-0.660,4,,2312239,floorplan_2_0.rst
trial2_2_0_grt,2,119222,1740.5 x 2612.0,,global route after the clock tree,-1.496,,,39,,,floorplan_2_0.rst
pass2_2_0_place,2,119470,1740.5 x 2612.0,66.2,placement,0.295,0.000,-0.624,5,,2340757,second_pass_2_0.rst
pass2_2_0_grt,2,119470,1740.5 x 2612.0,70.0,global route after the clock tree,-0.113,,,90,,3184760,second_pass_2_0.rst
pass2_2_0,2,119470,1740.5 x 2612.0,70.0,routed ECO and sign-off,0.109,0.000,0.028,90 (global),0,3184760,second_pass_2_0.rst
clock_builder_2_0,2,119470,1740.5 x 2612.0,70.1,global route after the clock tree,-0.113,,0.092,90,,3184760,clock_tree_2_0.rst
clock_trunk_first_2_0,2,119470,1740.5 x 2612.0,72.4,clock tree,0.130,0.000,0.100,,,3291539,clock_tree_2_0.rst
clock_trunk_2_0,2,119470,1740.5 x 2612.0,72.6,global route after the clock tree,-0.262,,-0.864,2101,,3300517,clock_tree_2_0.rst
clock_trunk_buf48_2_0,2,119470,1740.5 x 2612.0,72.8,clock tree,0.020,0.000,0.100,,,3308966,clock_tree_2_0.rst
clock_trunk_buf4_2_0,2,119470,1740.5 x 2612.0,73.2,clock tree (detailed placement failed),0.199,0.000,0.100,,,3325610,clock_tree_2_0.rst
overflow_gc1_2_0,2,119470,1740.5 x 2612.0,,global route after the clock tree,,,,172,,,route_overflow_2_0.rst
overflow_gc2_2_0,2,119470,1740.5 x 2612.0,,global route after the clock tree,,,,64,,,route_overflow_2_0.rst
overflow_gc3_2_0,2,119470,1740.5 x 2612.0,,global route after the clock tree,,,,341,,,route_overflow_2_0.rst
overflow_a1_2_0,2,119470,1740.5 x 2612.0,,global route after the clock tree,-0.040,,,20,,,route_overflow_2_0.rst
overflow_a1_route_2_0,2,119470,1740.5 x 2612.0,,flow's routed layout,-0.097,,-0.249,20 (global),0,,route_overflow_2_0.rst
overflow_a2_2_0,2,119470,1740.5 x 2612.0,,global route after the clock tree,,,,138,,,route_overflow_2_0.rst
overflow_a3_2_0,2,119470,1740.5 x 2612.0,,global route after the clock tree,-0.386,,,33,,,route_overflow_2_0.rst
overflow_a4_2_0,2,119470,1740.5 x 2612.0,,global route after the clock tree,0.035,,,105,,,route_overflow_2_0.rst
overflow_a5_2_0,2,119470,1740.5 x 2612.0,,global route after the clock tree,-0.617,,,192,,,route_overflow_2_0.rst
overflow_c1_2_0,2,119470,1740.5 x 2612.0,,global route after the clock tree,-0.274,,,69,,,route_overflow_2_0.rst
overflow_c2_2_0,2,119470,1740.5 x 2612.0,,global route after the clock tree,-0.284,,,154,,,route_overflow_2_0.rst
closing_2_0,2,119470,1740.5 x 2612.0,70.1,routed ECO and sign-off (closing run),0.109,0.000,0.028,109 (global),0,2518483,closing_2_0.rst
release_2_0,2,119470,1740.5 x 2612.0,70.1,release run (d8a85a3 clean checkout),0.109,0.000,0.028,109 (global),0,2518483,release_2_0.rst
drc_extra_2_0,2,119470,1740.5 x 2612.0,70.1,kit extra DRC rules on the release layout (d8a85a3 rebuilt),,,,,0,2518483,drc_extra_2_0.rst
prefetch19_trial_2_1,2,121707,1740.5 x 2612.0,,global placement stopped: region below the SRAM band 74% (bound 72%),,,,,,,collisions_2_1.rst
eco_slew_2_1,2,119813,1740.5 x 2612.0,,routed ECO of the new RTL (slew 18 pins over after hold repair),0.104,0.000,0.023,132 (global),0,,eco_2_1.rst
eco_inputs_2_1,2,119813,1740.5 x 2612.0,,routed ECO with every input out of its hold repair,0.104,0.000,-0.015,132 (global),0,,eco_2_1.rst
record_2_1,2,119813,1740.5 x 2612.0,69.2,routed ECO and record run (f24705f clean checkout),0.105,0.000,0.023,132 (global),0,2476720,eco_2_1.rst
release_2_1,2,119813,1740.5 x 2612.0,69.2,release run (179b537 clean checkout),0.105,0.000,0.023,132 (global),0,2476720,release_2_1.rst
