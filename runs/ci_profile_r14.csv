step,first_s,last_s,cpu_s,mean_cores,peak_cores,peak_rss_gb
platform,0,0,0,0.01,0.00,0.02
r21_sources,2,2,0,0.01,0.00,0.00
shared_stamps,4,4,0,0.03,0.00,0.00
r21_place,6,99,238,2.56,3.71,1.91
r14_signoff_function,6,730,1929,2.67,5.60,4.21
r21_signoff_function,6,704,1858,2.66,5.14,5.09
r14_place,6,93,218,2.50,3.71,1.89
r14_groute,95,222,418,3.28,3.86,2.83
r21_groute,101,259,525,3.33,3.89,3.10
r14_flow,263,354,458,5.02,8.06,3.11
r21_flow,356,473,467,3.99,8.05,3.19
r21_final,475,504,86,3.03,6.87,1.90
r14_final,506,536,84,2.77,6.46,1.85
r14_signoff_early,538,813,683,2.48,4.62,5.14
r21_signoff_early,538,817,691,2.48,4.64,5.26
port_faults,706,988,409,1.44,2.02,0.86
r14_checks,732,817,141,1.66,3.47,2.52
r21_checks,815,916,157,1.55,2.39,2.59
mutant_proofs,815,865,53,1.05,1.72,0.24
regs_reset_faults,819,894,135,1.80,2.01,0.50
drops_owed,819,851,53,1.63,2.02,0.53
scan_shift_test,819,833,18,1.30,2.15,0.70
regs_core_reset_read,835,875,61,1.50,2.00,0.49
floorplan_check_test,835,932,257,2.65,6.25,1.84
gds_layers_test,855,1107,1105,4.38,7.96,3.08
model_cases,855,857,4,1.79,1.00,0.04
regs_no_snapshot,869,875,11,1.87,1.64,0.40
thresholds_test,869,875,7,1.09,0.95,0.28
model_tests,877,877,1,0.29,0.00,0.05
ci_test,879,879,0,0.04,0.00,0.03
(machine),0,1112,10350,9.31,14.99,14.69
