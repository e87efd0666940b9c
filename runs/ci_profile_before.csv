step,first_s,last_s,cpu_s,mean_cores,peak_cores,peak_rss_gb
model_tests,8,8,0,0.04,0.00,0.01
eco2_sources,8,8,0,0.04,0.00,0.00
flow,8,985,2392,2.45,5.91,3.09
r2_flow,8,997,2612,2.64,5.72,3.22
eco3_sources,8,8,0,0.04,0.00,0.00
r2_signoff_function,8,210,232,1.15,3.07,2.76
eco1_sources,8,8,0,0.04,0.00,0.00
eco1_signoff_function,10,1024,2592,2.56,6.05,4.16
eco2_drops_owed,10,109,148,1.50,2.04,0.57
eco3_signoff_function,10,1060,2651,2.52,5.71,4.08
model_cases,14,26,13,1.07,1.03,0.04
reset_check_test,29,31,5,2.33,2.25,0.22
mutant_proofs,33,202,152,0.90,2.27,0.31
eco2_signoff_function,111,1137,2574,2.51,9.87,4.10
signoff_function,204,1204,2520,2.52,6.86,4.85
floorplan_check,987,997,6,0.62,0.69,0.28
floorplan_check_test,999,1050,49,0.96,1.01,0.42
gds_layers,1052,1101,119,2.45,6.88,1.81
gds_layers_test,1103,1129,26,1.00,1.03,0.76
scan_shift,1131,1160,44,1.55,2.69,0.98
scan_shift_test,1162,1218,82,1.45,3.16,0.99
thresholds,1220,1220,2,0.98,0.00,0.14
thresholds_test,1222,1230,9,1.06,1.00,0.24
eco1_flow,1232,1368,325,2.39,6.71,3.62
signoff_early,1232,1682,1336,2.97,7.05,7.60
r2_final,1232,1291,160,2.72,6.81,2.23
r2_checks,1293,1441,352,2.38,9.58,3.42
eco2_flow,1370,1470,220,2.22,7.42,2.65
eco3_flow,1472,1559,210,2.42,7.12,2.44
eco1_checks,1561,1672,265,2.38,8.48,3.06
eco2_checks,1561,1804,628,2.58,4.03,1.07
eco3_checks,1561,1828,666,2.49,4.03,1.08
eco1_signoff_early,1674,2110,1307,3.00,6.64,9.81
equivalence,1684,1747,191,3.02,6.49,3.30
regs_core_reset_read,1749,1796,66,1.41,2.00,0.50
regs_no_snapshot,1798,1812,22,1.57,2.01,0.52
eco2_masks_test,1806,1822,21,1.32,1.97,0.47
eco2_signoff_early,1824,2243,1299,3.10,7.02,10.24
eco3_signoff_early,1830,2257,1309,3.07,6.98,9.88
release_defs,2259,2259,2,0.77,0.00,0.17
r2_pins,2261,2264,4,1.95,1.00,0.01
r2_signoff_early,2266,2672,1319,3.24,7.03,7.94
(machine),0,2674,26163,9.78,15.44,23.22
