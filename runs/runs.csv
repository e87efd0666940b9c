time_utc,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc_markers,design_area_um2,utilization_pct,note
2026-12-20 17:27,uncommitted,droute,,,,0,,,,"stopped at the start: DRT-0073, 4525 register file pins without access (pins off M4 tracks)"
2026-12-20 17:39,uncommitted,droute,,,,0,1373,,,router gave up after 5 rounds: M5 tracks across the north-east row's pins
2026-12-20 17:47,uncommitted,droute,5.44,0.00,-0.58,2,1,,,M2 rail end at the keep-out corner; two global route edges over on M6
2026-12-20 18:12,cdeee42,droute,9.90,0.00,1.93,0,0,30560,71,netlist before the LVT clock gates; tree from the first register file balance
2026-12-20 18:12,cdeee42,eco,9.82,0.00,2.83,0,0,30743,71,netlist before the LVT clock gates; tree from the first register file balance
2026-12-20 18:12,cdeee42,final,9.82,0.00,2.83,0,0,30743,71,netlist before the LVT clock gates; tree from the first register file balance
2026-12-20 18:26,1ab9e3d,droute,,,,0,12,,,new netlist (LVT clock gates); stopped by hand after 6 min at 12 violations: an M5 track 2 nm off a register file's pin edge
2026-12-20 18:43,a43ec9c,droute,12.64,0.00,-2.04,0,0,30033,70,"whole flow from synthesis in 9 min 58 s (make ci-flow, 8 threads)"
2026-12-20 18:42,a43ec9c,eco,12.27,0.00,3.01,0,0,30213,71,ECO: hold -2.04 to +3.01 ps and one slew miss mended
2026-12-20 18:45,a43ec9c,final,12.27,0.00,3.01,0,0,30213,71,final netlist proved equal to the RTL; GDS has nothing above M7
2026-12-20 19:05,edd89c8,droute,9.46,0.00,-0.08,0,0,30030,70,"platform without Pad and V9 (run before its commit, 76357a7); make ci-flow 9 min 53 s"
2026-12-20 19:05,edd89c8,eco,9.37,0.00,2.28,0,0,30210,71,ECO: hold -0.08 to +2.28 ps and two slew misses mended
2026-12-20 19:07,edd89c8,final,9.37,0.00,2.28,0,0,30210,71,final netlist proved equal to the RTL; GDS has nothing above M7
2026-12-20 19:52,7b4d304,final,12.27,0.00,3.01,0,0,30213,71,"platform with Pad and V9 kept (as 10762b4 restores); same netlist and results as a43ec9c; input of the whole sign-off run full1"
2026-12-20 23:32,7ce9530,final,19.32,0.00,5.14,0,0,28844,68,"closing grid, names and hold repair; 7,546 hold buffers; NOT equivalent: the scan restitch moved the scan outputs of chains 4, 7 and 17 together with inverters of the logic (engine 0), so equivalence and the final-netlist workload failed"
2026-12-21 00:38,1a0f707,final,12.63,0.00,4.72,0,0,28811,67,"flow scripts of 63cba98 (M7 0.544 um at 4 um, restitch that leaves the logic alone); 8,229 hold buffers among 122,592 cells; equivalent to the RTL (make equiv); input of the closing checks"
2026-12-21 01:13,01e0482,final,12.63,0.00,4.72,0,0,28811,67,"clean checkout of 01e0482 (flow scripts of 63cba98); same database as 1a0f707, final (identical DEF); input of the whole sign-off runs"
2026-12-21 06:54,b564119,final,12.63,0.00,4.72,0,0,28811,67,"1.0 flow rebuilt from synthesis at 8 threads, because the stack set-up named another build folder; final.odb, final.def, final.v and the SPEF are byte-identical to those of release 1.0 (close1)"
2026-12-21 08:50,75beca4,eco1,12.60,0.00,4.74,,0,29169,68,"release 1.1 ECO on the 1.0 final database (make eco1 in a clean checkout, byte-identical to the working build): 50 flops, 320 gates, 69 taps, 1 output buffer, 205 spare clusters (2,665 cells) added, no 1.0 cell moved; the incremental global route reports no overflow, the router no marker; input of the whole sign-off run of the 1.1 configuration"
2026-12-21 09:54,8a5b07b,final,12.63,0.00,4.72,,0,28811,67,"1.0 flow from synthesis in a clean checkout by make signoff (run close11), 8 threads, 12 minutes to GDS; same flow figures as b564119; final.def SHA-256 fe65a4142d71dd9c5f48d2a6e47bd948d145afc19105379fd22a58993579f9e1"
2026-12-21 09:58,8a5b07b,eco1,12.60,0.00,4.74,,0,29169,68,"release 1.1 ECO on that database in the same make signoff (run close11), 101 s; same figures as 75beca4; final.def SHA-256 78b3d2aa25391c84a60eb50d25c5a6049aee48833cde8b17c150f8a7229df0d5; input of close11 and release11"
2026-12-21 16:13,uncommitted,eco2,-72.28,-118.05,4.59,,,,68,"release 1.2 fix, first try: the fix synthesized with its budget in the wrong unit (91 gates a heap, reset at the first level) and the reset read at the 1.1 tap of the reset flop (290 um net); reset path misses setup"
2026-12-21 16:18,uncommitted,eco2,-126.39,-257.09,3.51,,,,68,"release 1.2 fix, second try: reset read at the nearest copy on the reset tree, still at the first level of the fix, now behind four tree buffers"
2026-12-21 16:21,uncommitted,eco2,-10.90,-10.90,4.92,,,,68,"release 1.2 fix, third try: budget of 300 ps in the right unit, reset 200 ps late (69 gates a heap, 13 levels); misses on drops_owed_q[2] to a count-of-fours flop on an early leaf"
2026-12-21 16:23,uncommitted,eco2,12.55,0.00,3.99,,0,,68,"release 1.2 fix with a budget of 240 ps, reset 160 ps late (73 gates a heap, 8 levels); 317 spares, no cell added or moved, no router marker; kept (runs/eco2.rst)"
2026-12-21 18:45,0b3f79c,eco2,12.55,0.00,4.11,,0,,68,"release 1.2 fix as it stands: the third flop of each heap's last owed count tied low at the nearest cluster; make eco2 in a clean checkout by make signoff (run close12), DEF identical to the working build; final.def SHA-256 77cdfde5752f1eb54681bdcb58746f4271b89ad5b28bac614180ad4ddf92a85f; the 1.0 and 1.1 DEFs have the SHA-256 of their releases (fe65a414..., 78b3d2aa...); input of close12"
2026-12-21 23:25,fbcd617,r2,20.91,0.00,7.60,0,0,29945,70,"release 2.0 run 1 (runs/release2_closure.rst): catch flop and S4 slicer, spares, SLVT flops in repair; uncommitted RTL without the snapshot change; sign-off's timing +26.1 ps setup, +7.7 ps hold"
2026-12-21 23:35,adec01a,r2,2.41,0.00,6.75,0,0,29845,70,"release 2.0 run 2: snapshot kept across a core reset, register-file inputs in LVT; worst path engine 3 factor store to u_cancel.middle_q"
2026-12-21 23:40,adec01a,r2,9.87,0.00,8.35,0,0,29870,70,"release 2.0 run 3: factor stores clocked 40 ps early; routed -8.2 ps before the ECO"
2026-12-21 23:48,fdad817,r2,9.01,0.00,7.36,0,0,30229,71,"release 2.0 run 4: factor row read at S0; three slew misses after the ECO's swap to LVT"
2026-12-21 23:53,b885bc5,r2,1.01,0.00,7.36,0,0,30229,71,"release 2.0 run 4b: swap only where slew and load hold, then 0 ps of setup kept"
2026-12-22 00:18,4bba16b,r2,10.55,0.00,7.04,0,0,30426,71,"release 2.0 run 9: repairs aim 10 ps past the period, pins of the 1.2 DEF; sign-off's timing +24.5 ps setup, +6.4 ps hold, fct_tvalid without a port buffer"
2026-12-22 00:35,3d8a883,r2,10.55,0.00,7.04,0,0,30426,71,"release 2.0 run 9b, the released layout: a buffer again at each port; make r2 in a clean checkout of cbf3bda gave the same DEF, final.def SHA-256 f475515c35c300660c5a991a361f7181301857f7b34892716f860ec0319d56ae"
2026-12-22 05:38,d93defc,eco3,12.55,0.00,4.11,,0,,68,"release 1.3 fix, first and only try: spares chosen by query (spare_r3_c10_flop0 and flop1 on clknet_leaf_13_fab_clk, spare_r1_c10_nor1 at the snapshot gate's enable), 17 pins rewired, 11 nets routed again, no cell added or moved, no router marker (runs/eco3.rst)"
2026-12-22 06:14,e4bd1de,eco3,12.55,0.00,4.11,,0,,68,"release 1.3 fix as it stands: make eco3 in a clean checkout (build of run close13) gave the DEF of the working build; final.def SHA-256 45585274d59b35e0ab0f213ee032f3280cec38f07358f68a04a3d1f6adf5d0eb; the 1.2 DEF has the SHA-256 of its release (77cdfde5...)"
2026-12-23 04:18,5d1a550,r14,16.07,0.00,2.41,0,0,29737,70,"trial of release 1.4 with the dispatch and order mends alone (1.3 register bank): pre-route at 4 threads, routing at 8; routed clean"
2026-12-23 04:21,5d1a550,r21,18.80,0.00,7.18,0,0,30438,71,"trial of release 2.1 with the dispatch and order mends alone, every stage at 8 threads; routed clean"
2026-12-23 04:45,dfaf6c9,r14,,,,0,29,,,"release 1.4 run 1, with the register-bank mends: the router gave up after 5 starts with 29 violations at the pin edges of three mirrored factor-store register files (x 10, 162 and 188 um); route_checks stopped the flow; a second router call on that route went from 15 back up to 62 and was stopped"
2026-12-23 04:45,dfaf6c9,r21,,,,1,,,,"release 2.1 run 1, with the register-bank mends: global route left 1 track over on M5 in the pin channel of engine 2's heap pair (x 213 um, y 144 um); M5 adjustment 0.2 to 0.15 at 1.25 GHz"
2026-12-23 05:08,dfaf6c9,r14,,,,2,,,,"release 1.4 run 2, synchronizer flops kept off the chains: global route left 2 edges over on M2 in the strip under the south macro rows (x 186 um); M2 adjustment 0.3 to 0.25"
2026-12-23 05:09,dfaf6c9,r14,,,,2,,,,"release 1.4 run 3: M2 over again in the same strip (x 67 um) at 0.25; M2 0.2 at 1.15 GHz"
2026-12-23 05:13,dfaf6c9,r14,,,,2,,,,"release 1.4 run 4: M2 clear, 2 edges of M4 over at the south end of engine 3's factor-store pin channel (x 187 um); M4 0.15 to 0.10, as at 1.25 GHz"
2026-12-23 05:10,dfaf6c9,r21,2.51,0.00,6.13,0,0,30219,71,"release 2.1 run 2: routed clean; superseded by the dispatcher's preference for engines with two free contexts"
2026-12-23 05:17,dfaf6c9,r14,11.83,0.00,5.98,0,0,29641,69,"release 1.4 run 5: routed clean; superseded by the dispatcher's preference for engines with two free contexts"
2026-12-23 05:26,e9beb5c,r14,,,,1,,,,"release 1.4 run 6, dispatcher preference: global route left 1 track over on M5 in the pin channel of engine 1's factor-store pair (x 15 um); M5 0.15 in both grades"
2026-12-23 05:29,e9beb5c,r21,15.48,0.00,7.12,0,0,30483,71,"release 2.1 run 3, the layout of run close21: the first router call left 30 violations over engine 3's factor store, the second cleared them; make r21-groute THREADS=4 then make r21 gave the same DEF again, final.def SHA-256 57b274174ccbc742762d19846fac137555f5152902db22cf6058ff8650729192"
2026-12-23 05:30,e9beb5c,r14,9.79,0.00,7.41,0,0,29563,69,"release 1.4 run 7, the layout of run close14: routed clean in one router call, final.def SHA-256 b45b6e00a1f54e5f6a7472a9662583231172187d3570dcae2266b6fd672e57dd"
