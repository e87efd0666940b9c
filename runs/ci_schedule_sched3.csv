step,pool,cores,start_s,end_s,status,command
platform,check,1,0,1,pass,make platform
r2_sources,check,1,1,2,pass,make r2-sources
eco1_sources,check,1,2,3,pass,make eco1-sources
eco2_sources,check,1,3,4,pass,make eco2-sources
eco3_sources,check,1,4,5,pass,make eco3-sources
shared_stamps,check,1,5,6,pass,make shared-stamps
flow_place,layout,4,6,236,pass,make flow-placed THREADS=4
r2_place,layout,4,6,258,pass,make r2-placed THREADS=4
signoff_function,check,3,6,1046,pass,"signoff run signoff/kohuhu_sd.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 3"
eco1_synth,check,4,6,80,pass,make eco1-synth THREADS=4
eco2_synth,check,4,80,148,pass,make eco2-synth THREADS=4
eco3_synth,check,4,148,218,pass,make eco3-synth THREADS=4
eco2_signoff_function,check,1,218,468,pass,"signoff run signoff/kohuhu_sd_eco2.toml --only lock,design,bench --out build/signoff/ci_eco2_function -j 1"
eco3_signoff_function,check,1,218,478,pass,"signoff run signoff/kohuhu_sd_eco3.toml --only lock,design,bench --out build/signoff/ci_eco3_function -j 1"
r2_signoff_function,check,1,218,454,pass,"signoff run signoff/kohuhu_sd_1250.toml --only lock,design,bench --out build/signoff/ci_r2_function -j 1"
eco1_signoff_function,check,1,218,459,pass,"signoff run signoff/kohuhu_sd_eco1.toml --only lock,design,bench --out build/signoff/ci_eco1_function -j 1"
flow_groute,layout,4,236,548,pass,make flow-groute THREADS=4
r2_groute,layout,4,258,687,pass,make r2-groute THREADS=4
signoff_early,check,4,478,1178,pass,make early EARLY_CORES=4
flow,layout,8,687,1012,pass,make ci-flow
flow_final,layout,8,1012,1037,pass,make build/flow/final.odb
eco1_flow,layout,8,1037,1104,pass,make build/eco1/final.odb
eco2_flow,layout,8,1104,1147,pass,make build/eco2/final.odb
eco3_flow,layout,8,1147,1189,pass,make build/eco3/final.odb
r2_signoff_early,check,4,1178,1769,pass,make r2-early EARLY_CORES=4
eco2_gds,check,1,1178,1206,pass,make eco2
eco1_gds,check,1,1178,1203,pass,make eco1
r2_flow,layout,8,1189,1407,pass,make r2-ci-flow
eco3_gds,check,1,1189,1228,pass,make eco3
r2_final,layout,8,1407,1468,pass,make r2
eco3_checks,check,4,1468,1743,pass,SIM_THREADS=4 EQUIV_THREADS=4 MASK_THREADS=4 make eco3-checks
eco2_checks,check,4,1468,1720,pass,SIM_THREADS=4 EQUIV_THREADS=4 MASK_THREADS=4 make eco2-checks
r2_checks,check,2,1468,1656,pass,make r2-checks
eco1_checks,check,4,1720,1858,pass,SIM_THREADS=4 EQUIV_THREADS=4 MASK_THREADS=4 make eco1-checks
equivalence,check,2,1720,1821,pass,make equiv
mutant_proofs,check,2,1743,1841,pass,make prove-mutants
scan_shift_test,check,2,1743,1801,pass,make test-check-scan
eco2_drops_owed,check,2,1769,1829,pass,make -C tests/unit/heap drops-owed-check
regs_core_reset_read,check,2,1769,1816,pass,make -C tests/unit/regs core-reset-read-check
floorplan_check_test,check,1,1769,1808,pass,make test-check-floorplan
flow_gds,check,1,1801,1822,pass,make flow-final
scan_shift,check,2,1808,1849,pass,make check-scan
eco2_masks_test,check,1,1816,1839,pass,make test-eco2-masks
regs_no_snapshot,check,2,1821,1839,pass,make -C tests/unit/regs core-reset-read-no-snapshot-check
thresholds_test,check,1,1821,1835,pass,make test-check-vt
gds_layers_test,check,1,1822,1852,pass,make test-check-gds
model_cases,check,1,1829,1839,pass,/usr/bin/python3 model/gen_cases.py --check
gds_layers,check,1,1829,1839,pass,make check-gds
release_inputs_test,check,1,1835,1844,pass,make test-release-inputs
floorplan_check,check,1,1839,1847,pass,make check-floorplan
model_tests,check,1,1839,1846,pass,/usr/bin/python3 -m pytest -q model
thresholds,check,1,1839,1845,pass,make check-vt
r2_pins,check,1,1839,1844,pass,make r2-pins-check
reset_check_test,check,2,1841,1844,pass,make test-check-reset
eco2_release_inputs,check,1,1841,1843,pass,make eco2-release-inputs
eco3_release_inputs,check,1,1843,1845,pass,make eco3-release-inputs
reset_check,check,2,1844,1846,pass,make check-reset
eco1_release_inputs,check,1,1844,1846,pass,make eco1-release-inputs
release_defs,check,1,1844,1846,pass,/usr/bin/python3 scripts/check_release_defs.py
power_sources,check,1,1845,1846,pass,make check-power-sources
