step,first_s,last_s,cpu_s,mean_cores,peak_cores,peak_rss_gb
platform,0,0,0,0.02,0.00,0.00
eco1_sources,2,2,0,0.03,0.00,0.00
eco3_sources,4,4,0,0.04,0.00,0.00
flow_place,6,195,528,2.79,4.01,1.88
r2_place,6,205,560,2.81,3.97,1.97
signoff_function,6,923,2572,2.80,5.12,3.74
eco1_synth,6,57,81,1.59,3.41,1.00
eco2_synth,59,107,82,1.69,3.26,0.99
eco3_synth,112,177,107,1.65,3.52,1.01
eco2_signoff_function,179,437,259,1.00,1.12,3.16
eco3_signoff_function,179,429,251,1.00,1.10,3.16
r2_signoff_function,179,406,228,1.00,1.19,3.16
eco1_signoff_function,179,398,220,1.00,1.20,2.95
flow_groute,197,498,970,3.23,4.02,2.82
r2_groute,207,618,1349,3.28,4.24,3.06
signoff_early,439,1067,1525,2.43,4.96,5.21
flow,620,923,1090,3.60,8.02,3.07
flow_final,925,946,85,4.18,7.26,1.98
eco1_flow,948,1017,234,3.38,7.63,3.54
eco2_flow,1021,1069,190,3.89,7.59,2.68
r2_signoff_early,1069,1631,1387,2.47,5.00,4.69
eco1_gds,1069,1100,31,1.02,1.04,0.51
equivalence,1069,1202,248,1.87,4.53,2.72
eco3_flow,1071,1114,182,4.22,7.32,2.43
eco2_gds,1102,1127,25,1.00,1.02,0.52
r2_flow,1117,1292,853,4.87,7.90,3.16
eco3_gds,1129,1153,25,1.02,1.05,0.51
r2_final,1294,1346,155,2.94,6.92,2.10
eco3_checks,1351,1637,783,2.74,4.03,1.10
eco2_checks,1351,1608,732,2.84,4.03,1.12
r2_checks,1351,1552,333,1.66,4.31,2.54
eco1_checks,1610,1773,343,2.11,5.38,3.01
mutant_proofs,1610,1739,141,1.10,3.51,0.31
scan_shift_test,1635,1704,102,1.47,2.81,1.13
eco2_drops_owed,1635,1708,118,1.60,2.02,0.58
regs_core_reset_read,1639,1692,81,1.52,2.02,0.53
floorplan_check_test,1639,1680,42,1.04,1.01,0.40
flow_gds,1639,1657,20,1.08,1.01,0.51
scan_shift,1661,1692,52,1.69,2.83,0.93
gds_layers_test,1682,1708,27,1.01,1.04,0.76
eco2_masks_test,1694,1716,28,1.24,1.49,0.46
regs_no_snapshot,1696,1712,28,1.69,2.01,0.53
thresholds_test,1696,1704,10,1.18,1.02,0.24
model_cases,1708,1716,10,1.20,1.01,0.04
gds_layers,1708,1716,10,1.19,1.01,0.39
release_inputs_test,1708,1714,13,2.12,1.81,0.14
floorplan_check,1710,1718,9,1.09,1.01,0.29
model_tests,1710,1714,5,1.13,1.00,0.05
thresholds,1710,1712,3,1.37,1.00,0.16
r2_pins,1714,1718,5,1.16,1.00,0.01
ci_test,1714,1714,0,0.10,0.00,0.03
reset_check_test,1716,1716,2,0.91,0.00,0.19
eco2_release_inputs,1716,1716,2,0.81,0.00,0.05
reset_check,1718,1718,2,0.83,0.00,0.20
eco1_release_inputs,1718,1718,1,0.41,0.00,0.05
release_defs,1718,1718,1,0.45,0.00,0.13
(machine),0,1775,16332,9.20,15.22,18.32
