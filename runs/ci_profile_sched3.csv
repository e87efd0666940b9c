step,first_s,last_s,cpu_s,mean_cores,peak_cores,peak_rss_gb
platform,0,0,0,0.06,0.00,0.00
eco1_sources,2,2,0,0.07,0.00,0.00
eco3_sources,4,4,0,0.09,0.00,0.00
flow_place,6,234,612,2.68,3.99,1.89
r2_place,6,257,656,2.62,3.93,1.95
signoff_function,6,1045,2675,2.57,5.75,3.74
eco1_synth,6,79,118,1.61,3.48,1.00
eco2_synth,81,147,109,1.66,3.31,1.01
eco3_synth,149,216,109,1.62,3.62,1.01
eco2_signoff_function,220,467,250,1.01,1.19,3.16
eco3_signoff_function,220,477,260,1.01,1.06,3.16
r2_signoff_function,220,453,235,1.01,1.14,3.16
eco1_signoff_function,220,457,240,1.01,1.15,2.95
flow_groute,236,547,1011,3.26,4.03,2.80
r2_groute,259,685,1422,3.34,3.98,3.03
signoff_early,479,1175,1721,2.47,4.99,4.85
flow,687,1010,1177,3.64,8.04,3.08
flow_final,1012,1035,92,4.10,7.66,1.86
eco1_flow,1037,1102,223,3.44,7.60,3.62
eco2_flow,1104,1144,144,3.53,7.44,2.70
eco3_flow,1149,1187,165,4.27,7.62,2.44
r2_signoff_early,1179,1768,1476,2.51,5.00,4.85
eco2_gds,1179,1203,26,1.05,1.02,0.52
eco1_gds,1179,1201,23,1.05,1.01,0.51
r2_flow,1189,1407,1073,4.93,7.99,3.20
eco3_gds,1189,1226,37,1.01,1.05,0.52
r2_final,1409,1465,168,2.96,7.65,2.06
eco3_checks,1470,1741,711,2.62,4.04,1.08
eco2_checks,1470,1719,675,2.71,4.03,1.16
r2_checks,1470,1654,303,1.64,4.72,2.78
eco1_checks,1721,1857,286,2.10,5.25,2.91
equivalence,1721,1819,183,1.87,3.95,2.61
mutant_proofs,1743,1839,101,1.06,2.82,0.25
scan_shift_test,1743,1800,82,1.44,2.69,1.12
eco2_drops_owed,1770,1827,94,1.66,2.02,0.56
regs_core_reset_read,1770,1815,66,1.48,2.01,0.52
floorplan_check_test,1770,1806,37,1.01,1.01,0.35
flow_gds,1802,1821,19,1.05,1.01,0.51
scan_shift,1808,1849,57,1.40,2.45,1.01
eco2_masks_test,1817,1837,26,1.27,1.69,0.46
regs_no_snapshot,1823,1839,24,1.45,1.99,0.41
thresholds_test,1823,1835,13,1.10,1.00,0.24
gds_layers_test,1823,1851,29,1.01,1.02,0.76
model_cases,1831,1839,9,1.15,1.00,0.04
gds_layers,1831,1839,9,1.16,1.00,0.37
release_inputs_test,1837,1843,12,2.03,1.86,0.14
floorplan_check,1841,1845,6,1.37,1.00,0.23
model_tests,1841,1845,5,1.35,1.00,0.05
thresholds,1841,1843,3,1.71,1.01,0.14
r2_pins,1841,1843,3,1.66,0.92,0.01
reset_check_test,1843,1843,3,1.50,0.00,0.19
reset_check,1845,1845,1,0.56,0.00,0.13
eco1_release_inputs,1845,1845,1,0.29,0.00,0.05
release_defs,1845,1845,1,0.28,0.00,0.06
(machine),0,1859,16987,9.14,14.70,20.58
