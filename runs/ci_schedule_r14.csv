step,pool,cores,start_s,end_s,status,command
platform,check,1,0,1,pass,make platform
r14_sources,check,1,1,2,pass,make r14-sources
r21_sources,check,1,2,3,pass,make r21-sources
old_sources,check,1,3,4,pass,make eco2-sources eco3-sources r2-sources
shared_stamps,check,1,4,5,pass,make shared-stamps
r21_place,layout,4,5,101,pass,make r21-placed THREADS=4
r14_signoff_function,check,3,5,731,pass,"signoff run signoff/kohuhu_sd_r14.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_r14_function -j 3"
r21_signoff_function,check,3,5,705,pass,"signoff run signoff/kohuhu_sd_r21.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_r21_function -j 3"
r14_place,layout,4,5,95,pass,make r14-placed THREADS=4
r14_groute,layout,4,95,224,pass,make r14-groute THREADS=4
r21_groute,layout,4,101,261,pass,make r21-groute THREADS=4
r14_flow,layout,8,261,355,pass,make r14-ci-flow
r21_flow,layout,8,355,474,pass,make r21-ci-flow
r21_final,layout,8,474,505,pass,make r21
r14_final,layout,8,505,536,pass,make r14
r14_signoff_early,check,4,536,814,pass,make r14-early EARLY_CORES=4
r21_signoff_early,check,4,536,818,pass,make r21-early EARLY_CORES=4
port_faults,check,4,705,990,pass,make -C tests/ports check
r14_checks,check,2,731,817,pass,make r14-checks
r21_checks,check,2,814,918,pass,make r21-checks
mutant_proofs,check,2,814,868,pass,make prove-mutants
regs_reset_faults,check,2,817,895,pass,make -C tests/unit/regs reset-faults-check
drops_owed,check,2,818,853,pass,make -C tests/unit/heap drops-owed-check
scan_shift_test,check,2,818,833,fail,make test-check-scan FLOW_DIR=build/r14
regs_core_reset_read,check,2,833,877,pass,make -C tests/unit/regs core-reset-read-check
floorplan_check_test,check,1,833,933,pass,FLOORPLAN_SPARES='spare_*' make test-check-floorplan FLOW_DIR=build/r14
gds_layers_test,check,1,853,1110,pass,make test-check-gds FLOW_DIR=build/r14
model_cases,check,1,853,858,pass,/usr/bin/python3 model/gen_cases.py --check
regs_no_snapshot,check,2,868,878,pass,make -C tests/unit/regs core-reset-read-no-snapshot-check
thresholds_test,check,1,868,877,pass,make test-check-vt FLOW_DIR=build/r14
model_tests,check,1,877,880,pass,/usr/bin/python3 -m pytest -q model
reset_check,check,2,877,878,pass,make check-reset
reset_check_test,check,2,878,880,pass,make test-check-reset
ci_test,check,1,878,881,pass,/usr/bin/python3 scripts/test_ci.py
r14_power_sources,check,1,878,879,pass,make r14-power-sources
r21_power_sources,check,1,879,880,pass,make r21-power-sources
release_defs,check,1,880,881,pass,/usr/bin/python3 scripts/check_release_defs.py
