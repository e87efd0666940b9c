# Spare cells taken by the release 1.2 fix, written by scripts/eco2_spare_table.py; do not edit
engine,fix_cell,spare,cluster,x_um,y_um,longest_net_um,reach_um
0,fours_0,spare_r8_c8_flop1,r8_c8,113.89,110.43,68.8,13.2
0,fours_1,spare_r7_c8_flop0,r7_c8,114.43,97.74,65.4,15.2
0,fours_2,spare_r7_c9_flop0,r7_c9,127.55,98.82,15.3,13.4
0,fours_3,spare_r7_c9_flop1,r7_c9,127.55,99.09,33.2,1.6
0,fours_4,spare_r8_c9_flop1,r8_c9,127.55,112.05,55.8,23.5
0,fours_5,spare_r8_c9_flop0,r8_c9,127.55,111.78,16.5,10.9
0,_066_,spare_r8_c10_inv0,r8_c10,141.10,111.51,68.8,28.2
0,_067_,spare_r8_c10_mux_select,r8_c10,141.97,110.97,68.9,29.6
0,_068_,spare_r9_c9_mux,r9_c9,127.98,126.63,68.9,29.6
0,_069_,spare_r7_c8_nand1,r7_c8,114.53,98.55,47.6,26.9
0,_070_,spare_r8_c9_mux_select,r8_c9,128.14,112.59,41.9,1.4
0,_071_,spare_r7_c9_inv0,r7_c9,127.87,99.36,41.6,12.3
0,_072_,spare_r6_c9_nor0,r6_c9,129.11,85.59,55.8,24.8
0,_073_,spare_r6_c9_nand0,r6_c9,128.47,85.59,41.9,25.9
0,_074_,spare_r6_c9_inv0,r6_c9,128.79,85.59,65.4,25.3
0,_075_,spare_r8_c10_nor1,r8_c10,141.91,111.24,68.9,13.5
0,_076_,spare_r7_c10_nand1,r7_c10,141.37,98.28,39.3,13.4
0,_077_,spare_r7_c10_nor0,r7_c10,141.75,98.55,28.6,0.5
0,_078_,spare_r7_c10_inv1,r7_c10,141.70,99.36,28.6,1.6
0,_079_,spare_r7_c10_nor1,r7_c10,140.94,98.55,27.7,25.4
0,_080_,spare_r7_c9_mux_select,r7_c9,129.06,98.82,13.3,1.2
0,_081_,spare_r8_c9_inv0,r8_c9,128.36,112.32,16.5,1.5
0,_082_,spare_r7_c9_mux,r7_c9,128.14,98.55,16.5,13.8
0,_083_,spare_r7_c9_inv1,r7_c9,128.90,98.82,27.8,27.5
0,_084_,spare_r7_c9_nand1,r7_c9,127.22,98.82,33.2,1.7
0,_085_,spare_r7_c8_nand0,r7_c8,114.70,99.09,68.9,25.5
0,_086_,spare_r7_c9_nor0,r7_c9,128.36,99.36,14.2,13.9
0,_087_,spare_r7_c9_nand0,r7_c9,128.03,99.36,68.8,15.2
0,_088_,spare_r8_c9_nor1,r8_c9,128.47,111.51,41.9,12.6
0,_089_,spare_r8_c9_nand0,r8_c9,128.03,112.32,14.4,13.3
0,_090_,spare_r9_c9_nand0,r9_c9,127.60,125.01,27.8,27.5
0,_091_,spare_r8_c9_nor0,r8_c9,127.66,111.51,15.1,1.5
0,_092_,spare_r8_c9_inv1,r8_c9,127.39,111.78,16.1,1.2
0,_093_,spare_r8_c8_mux_select,r8_c8,116.42,110.97,121.3,31.2
0,_094_,spare_r8_c9_nand1,r8_c9,128.03,111.24,16.1,1.2
0,_095_,spare_r8_c9_mux,r8_c9,127.98,111.51,41.6,15.3
0,_096_,spare_r8_c8_nor0,r8_c8,113.51,110.70,16.0,15.3
0,_097_,spare_r7_c11_mux_select,r7_c11,154.98,99.90,28.2,1.8
0,_098_,spare_r7_c11_mux,r7_c11,154.49,98.55,65.4,27.3
0,_099_,spare_r8_c10_nand0,r8_c10,141.75,111.51,55.2,27.1
0,_100_,spare_r6_c10_nor0,r6_c10,139.75,86.40,55.2,25.4
0,_101_,spare_r6_c8_mux,r6_c8,114.64,86.13,55.2,25.9
0,_102_,spare_r8_c8_nand0,r8_c8,114.16,111.51,26.3,25.9
0,_103_,spare_r8_c8_inv0,r8_c8,115.78,111.51,110.6,12.3
0,_104_,spare_r7_c8_nor1,r7_c8,115.18,98.01,27.2,14.5
0,_105_,spare_r7_c10_mux,r7_c10,141.26,98.55,39.3,14.0
0,_106_,spare_r6_c9_nand1,r6_c9,129.01,86.13,42.8,10.7
0,_107_,spare_r6_c8_inv1,r6_c8,115.56,85.86,25.5,16.0
0,_108_,spare_r6_c8_nand0,r6_c8,114.70,86.40,41.8,1.4
0,_109_,spare_r6_c9_inv1,r6_c9,129.17,86.40,13.5,2.5
0,_110_,spare_r7_c10_inv0,r7_c10,142.18,98.82,42.8,15.2
0,_111_,spare_r6_c10_mux,r6_c10,139.70,86.13,42.8,38.3
0,_112_,spare_r8_c8_nand1,r8_c8,115.72,111.24,110.6,12.4
0,_113_,spare_r7_c8_nor0,r7_c8,114.91,99.63,38.6,38.3
0,_114_,spare_r7_c8_mux_select,r7_c8,113.40,99.09,33.2,3.0
0,_115_,spare_r7_c8_mux,r7_c8,115.61,98.28,33.2,25.9
0,_116_,spare_r6_c9_mux_select,r6_c9,127.28,85.05,27.3,0.8
0,_117_,spare_r6_c9_mux,r6_c9,127.76,85.32,27.3,13.6
0,_118_,spare_r7_c9_nor1,r7_c9,128.36,98.28,29.4,14.8
0,_119_,spare_r6_c9_nor1,r6_c9,129.33,86.13,41.5,28.5
0,_120_,spare_r7_c10_nand0,r7_c10,141.37,99.36,39.6,26.8
0,_121_,spare_r7_c10_mux_select,r7_c10,141.21,98.28,55.8,39.0
0,_122_,spare_r9_c9_nor1,r9_c9,127.28,123.39,39.1,39.0
0,_123_,spare_r7_c8_inv0,r7_c8,115.45,98.82,39.6,38.5
0,_124_,spare_r8_c10_mux,r8_c10,141.26,111.51,39.6,38.5
0,_125_,spare_r8_c8_inv1,r8_c8,114.10,110.16,30.6,2.7
0,_126_,spare_r7_c8_inv1,r7_c8,114.59,99.90,41.5,12.5
0,_127_,spare_r8_c8_mux,r8_c8,114.91,112.05,41.5,12.5
0,_128_,spare_r9_c8_nor0,r9_c8,114.59,122.58,27.2,23.5
0,_129_,spare_r8_c8_nor1,r8_c8,116.96,112.05,23.9,23.6
0,_130_,spare_r7_c7_inv1,r7_c7,102.11,99.36,47.6,0.9
0,_131_,spare_r6_c8_mux_select,r6_c8,115.29,86.13,52.7,26.2
0,_132_,spare_r7_c7_mux,r7_c7,101.79,98.82,52.7,26.2
0,_133_,spare_r6_c8_nor1,r6_c8,114.70,85.05,26.3,24.7
0,_134_,spare_r5_c9_inv1,r5_c9,127.87,73.71,12.2,3.4
0,_135_,spare_r6_c8_nor0,r6_c8,114.53,85.32,41.8,1.2
0,_136_,spare_r6_c8_nand1,r6_c8,114.32,86.13,26.8,26.9
0,_137_,spare_r5_c9_nand0,r5_c9,128.03,72.90,26.8,26.9
0,_138_,spare_r5_c9_nor0,r5_c9,128.03,73.71,28.2,24.7
1,fours_0,spare_r5_c8_flop0,r5_c8,113.40,72.63,42.6,26.6
1,fours_1,spare_r4_c7_flop0,r4_c7,99.79,59.40,61.1,11.2
1,fours_2,spare_r5_c7_flop0,r5_c7,101.09,72.90,42.6,28.5
1,fours_3,spare_r5_c8_flop1,r5_c8,113.62,71.82,46.3,35.8
1,fours_4,spare_r4_c7_flop1,r4_c7,99.74,58.86,45.1,15.0
1,fours_5,spare_r5_c7_flop1,r5_c7,102.11,72.36,13.3,13.4
1,_066_,spare_r6_c8_inv0,r6_c8,115.02,85.32,42.6,38.9
1,_067_,spare_r4_c9_mux_select,r4_c9,128.52,61.02,103.4,23.8
1,_068_,spare_r5_c10_mux,r5_c10,140.99,72.36,103.4,38.9
1,_069_,spare_r5_c8_nand1,r5_c8,114.59,73.98,93.1,12.9
1,_070_,spare_r5_c7_mux_select,r5_c7,102.76,72.90,30.0,13.7
1,_071_,spare_r4_c8_inv1,r4_c8,114.48,61.56,56.3,14.4
1,_072_,spare_r5_c6_nor1,r5_c6,88.40,73.44,46.3,12.6
1,_073_,spare_r6_c7_nand1,r6_c7,101.41,86.40,28.5,26.0
1,_074_,spare_r5_c9_inv0,r5_c9,127.33,72.63,61.1,13.0
1,_075_,spare_r5_c9_nor1,r5_c9,129.11,72.90,103.4,12.4
1,_076_,spare_r5_c9_nand1,r5_c9,128.79,72.90,46.9,1.6
1,_077_,spare_r6_c7_nor1,r6_c7,101.09,86.13,42.6,40.4
1,_078_,spare_r6_c7_inv0,r6_c7,102.22,85.86,41.1,1.0
1,_079_,spare_r6_c7_nor0,r6_c7,101.09,85.59,27.6,12.6
1,_080_,spare_r4_c7_mux_select,r4_c7,101.25,58.32,27.6,15.2
1,_081_,spare_r5_c7_inv1,r5_c7,101.25,71.82,6.1,1.4
1,_082_,spare_r5_c7_mux,r5_c7,100.93,73.17,27.6,15.2
1,_083_,spare_r5_c7_inv0,r5_c7,100.28,72.90,13.2,12.0
1,_084_,spare_r5_c7_nand0,r5_c7,100.44,72.90,46.3,15.6
1,_085_,spare_r4_c8_nand1,r4_c8,113.94,58.86,103.4,16.7
1,_086_,spare_r5_c8_nor0,r5_c8,115.72,73.17,16.6,16.1
1,_087_,spare_r5_c8_nand0,r5_c8,114.59,72.36,61.1,13.6
1,_088_,spare_r5_c7_nor1,r5_c7,102.06,73.44,28.5,13.6
1,_089_,spare_r5_c7_nand1,r5_c7,102.44,72.90,16.9,13.6
1,_090_,spare_r5_c6_nand0,r5_c6,88.29,72.90,24.3,24.2
1,_091_,spare_r5_c7_nor0,r5_c7,101.41,71.82,28.7,11.8
1,_092_,spare_r4_c7_inv0,r4_c7,101.25,60.21,28.7,11.8
1,_093_,spare_r4_c7_inv1,r4_c7,102.55,59.94,53.1,3.0
1,_094_,spare_r4_c7_nand1,r4_c7,100.93,61.02,30.0,1.9
1,_095_,spare_r4_c7_mux,r4_c7,101.74,59.94,56.3,14.4
1,_096_,spare_r4_c7_nor0,r4_c7,99.74,59.67,26.6,26.6
1,_097_,spare_r3_c8_inv0,r3_c8,116.37,46.44,46.9,5.6
1,_098_,spare_r3_c8_mux,r3_c8,114.32,42.93,61.1,42.7
1,_099_,spare_r4_c8_nand0,r4_c8,114.91,58.86,56.3,16.3
1,_100_,spare_r3_c8_nor0,r3_c8,112.16,45.36,43.0,12.2
1,_101_,spare_r3_c7_mux,r3_c7,101.90,47.25,93.1,27.3
1,_102_,spare_r4_c6_nand1,r4_c6,88.13,60.75,28.1,27.3
1,_103_,spare_r3_c7_mux_select,r3_c7,101.90,48.06,53.1,12.2
1,_104_,spare_r4_c6_nor1,r4_c6,88.61,59.40,27.3,24.6
1,_105_,spare_r5_c9_mux,r5_c9,127.76,72.36,45.2,39.0
1,_106_,spare_r3_c8_nand0,r3_c8,112.21,47.79,43.0,27.9
1,_107_,spare_r5_c6_inv1,r5_c6,87.75,73.44,41.4,33.0
1,_108_,spare_r5_c6_nand1,r5_c6,87.86,72.63,93.1,39.7
1,_109_,spare_r4_c8_inv0,r4_c8,115.83,60.48,31.0,2.3
1,_110_,spare_r4_c8_mux_select,r4_c8,115.29,58.32,43.0,14.3
1,_111_,spare_r4_c9_mux,r4_c9,127.98,59.94,43.0,14.6
1,_112_,spare_r4_c7_nand0,r4_c7,102.22,59.94,53.1,12.9
1,_113_,spare_r4_c8_nor0,r4_c8,114.97,58.32,28.3,28.5
1,_114_,spare_r6_c7_mux_select,r6_c7,101.25,86.40,46.3,1.1
1,_115_,spare_r6_c7_mux,r6_c7,101.52,85.59,46.3,25.5
1,_116_,spare_r5_c8_inv0,r5_c8,114.37,72.90,42.1,11.6
1,_117_,spare_r4_c8_mux,r4_c8,114.64,61.56,42.1,26.6
1,_118_,spare_r3_c7_nor0,r3_c7,102.38,47.25,37.2,35.8
1,_119_,spare_r4_c8_nor1,r4_c8,114.48,57.78,42.1,15.9
1,_120_,spare_r6_c7_nand0,r6_c7,101.52,86.13,41.1,1.1
1,_121_,spare_r5_c6_inv0,r5_c6,87.97,73.17,45.1,28.1
1,_122_,spare_r5_c8_nor1,r5_c8,116.05,73.17,32.7,29.1
1,_123_,spare_r6_c7_inv1,r6_c7,100.71,85.86,27.7,26.5
1,_124_,spare_r5_c6_mux,r5_c6,87.21,72.90,32.5,29.1
1,_125_,spare_r5_c8_inv1,r5_c8,114.43,72.36,31.2,1.4
1,_126_,spare_r5_c8_mux_select,r5_c8,113.62,72.90,17.6,1.7
1,_127_,spare_r5_c8_mux,r5_c8,114.75,73.44,43.4,41.0
1,_128_,spare_r3_c7_nor1,r3_c7,101.52,45.63,43.4,41.0
1,_129_,spare_r4_c7_nor1,r4_c7,100.33,60.75,24.3,24.2
1,_130_,spare_r5_c9_mux_select,r5_c9,128.36,73.71,86.6,52.5
1,_131_,spare_r6_c6_inv1,r6_c6,89.10,85.86,47.2,1.1
1,_132_,spare_r6_c6_mux,r6_c6,88.29,86.13,86.6,52.5
1,_133_,spare_r7_c7_nor0,r7_c7,101.90,98.28,53.8,53.9
1,_134_,spare_r4_c9_inv1,r4_c9,127.12,59.40,27.8,26.8
1,_135_,spare_r5_c6_nor0,r5_c6,87.91,73.44,93.1,39.7
1,_136_,spare_r7_c7_nand1,r7_c7,102.28,98.82,64.8,64.6
1,_137_,spare_r5_c10_nand1,r5_c10,140.67,72.63,64.8,64.6
1,_138_,spare_r6_c10_nor1,r6_c10,141.26,83.70,53.8,53.9
1,drop_event_n,spare_r6_c10_mux_select,r6_c10,140.83,84.24,29.1,19.0
2,fours_0,spare_r7_c11_flop1,r7_c11,155.41,98.28,67.1,12.4
2,fours_1,spare_r8_c11_flop0,r8_c11,154.17,111.78,31.1,13.6
2,fours_2,spare_r8_c11_flop1,r8_c11,154.17,111.24,47.8,11.8
2,fours_3,spare_r9_c12_flop1,r9_c12,164.48,124.74,52.1,22.1
2,fours_4,spare_r7_c12_flop1,r7_c12,168.64,99.63,53.2,14.7
2,fours_5,spare_r8_c12_flop1,r8_c12,164.27,110.97,24.1,16.4
2,_066_,spare_r8_c10_inv1,r8_c10,142.29,112.32,67.1,51.8
2,_067_,spare_r6_c11_inv0,r6_c11,154.76,86.40,106.8,39.4
2,_068_,spare_r7_c13_mux,r7_c13,181.17,99.36,106.8,51.8
2,_069_,spare_r7_c11_nand1,r7_c11,154.17,98.55,94.0,25.9
2,_070_,spare_r8_c12_mux_select,r8_c12,167.83,112.59,41.7,1.8
2,_071_,spare_r8_c11_mux_select,r8_c11,155.52,111.78,38.9,12.4
2,_072_,spare_r8_c13_nor0,r8_c13,181.39,112.59,53.2,8.1
2,_073_,spare_r8_c13_nand0,r8_c13,181.39,112.32,41.7,38.1
2,_074_,spare_r9_c11_inv0,r9_c11,153.74,124.74,31.1,13.3
2,_075_,spare_r8_c10_nor0,r8_c10,141.97,112.32,106.8,24.4
2,_076_,spare_r9_c11_nand0,r9_c11,153.90,124.74,39.1,16.0
2,_077_,spare_r9_c12_nor0,r9_c12,169.34,125.28,47.8,13.9
2,_078_,spare_r9_c12_mux_select,r9_c12,167.02,125.28,15.9,3.2
2,_079_,spare_r9_c11_nor0,r9_c11,155.14,124.20,38.5,38.1
2,_080_,spare_r8_c11_inv0,r8_c11,154.76,112.59,13.4,1.2
2,_081_,spare_r8_c12_inv0,r8_c12,167.89,112.05,24.1,4.7
2,_082_,spare_r8_c11_mux,r8_c11,154.60,111.51,24.1,12.5
2,_083_,spare_r8_c11_inv1,r8_c11,154.01,111.78,27.7,27.5
2,_084_,spare_r8_c11_nand0,r8_c11,154.76,112.05,52.1,22.4
2,_085_,spare_r7_c11_nand0,r7_c11,155.20,99.09,106.8,14.0
2,_086_,spare_r8_c11_nor1,r8_c11,155.09,111.51,13.2,13.4
2,_087_,spare_r8_c11_nand1,r8_c11,154.66,112.32,67.1,14.3
2,_088_,spare_r8_c12_nor0,r8_c12,167.62,110.97,41.7,14.3
2,_089_,spare_r8_c12_nand1,r8_c12,167.94,110.97,16.1,13.4
2,_090_,spare_r9_c12_nand0,r9_c12,167.78,125.55,27.9,27.5
2,_091_,spare_r8_c12_nor1,r8_c12,167.08,111.51,16.1,1.4
2,_092_,spare_r8_c12_inv1,r8_c12,167.18,111.78,15.4,0.8
2,_093_,spare_r7_c12_inv1,r7_c12,168.75,99.36,54.0,0.3
2,_094_,spare_r8_c12_nand0,r8_c12,167.99,111.78,21.7,0.8
2,_095_,spare_r8_c12_mux,r8_c12,167.67,111.51,38.9,13.4
2,_096_,spare_r7_c12_nor1,r7_c12,167.24,98.55,14.0,13.4
2,_097_,spare_r10_c11_inv0,r10_c11,151.69,137.43,39.1,0.5
2,_098_,spare_r10_c11_mux,r10_c11,151.69,137.97,54.2,15.3
2,_099_,spare_r8_c13_nand1,r8_c13,181.22,111.24,67.4,41.2
2,_100_,spare_r9_c11_nor1,r9_c11,154.06,125.28,67.4,39.5
2,_101_,spare_r6_c11_mux,r6_c11,154.01,85.86,83.3,39.5
2,_102_,spare_r7_c12_nand0,r7_c12,168.43,99.09,27.2,27.6
2,_103_,spare_r7_c12_inv0,r7_c12,168.10,97.74,54.0,12.3
2,_104_,spare_r7_c11_nor1,r7_c11,153.85,98.55,27.3,15.1
2,_105_,spare_r10_c12_mux,r10_c12,165.46,135.27,47.8,20.5
2,_106_,spare_r9_c11_nand1,r9_c11,155.52,124.74,54.9,14.6
2,_107_,spare_r6_c10_inv1,r6_c10,142.29,86.94,18.3,13.0
2,_108_,spare_r6_c11_nand0,r6_c11,154.49,86.13,83.3,1.1
2,_109_,spare_r9_c11_inv1,r9_c11,155.84,124.74,30.0,1.9
2,_110_,spare_r9_c11_mux_select,r9_c11,153.79,124.47,54.9,12.6
2,_111_,spare_r9_c10_mux,r9_c10,141.21,124.47,54.9,38.0
2,_112_,spare_r7_c12_nand1,r7_c12,168.43,99.36,54.0,14.3
2,_113_,spare_r7_c11_nor0,r7_c11,154.66,99.90,37.7,38.0
2,_114_,spare_r9_c12_inv1,r9_c12,168.21,125.82,52.1,2.5
2,_115_,spare_r9_c12_mux,r9_c12,168.86,123.93,52.1,3.2
2,_116_,spare_r7_c11_inv0,r7_c11,155.84,98.82,42.2,27.3
2,_117_,spare_r9_c11_mux,r9_c11,154.22,124.47,42.2,27.3
2,_118_,spare_r8_c11_nor0,r8_c11,155.09,112.05,27.4,22.1
2,_119_,spare_r9_c12_nor1,r9_c12,168.80,123.66,42.2,14.0
2,_120_,spare_r9_c12_nand1,r9_c12,169.45,125.01,53.2,25.6
2,_121_,spare_r8_c13_inv0,r8_c13,181.93,112.32,53.2,1.9
2,_122_,spare_r8_c13_nor1,r8_c13,181.33,110.97,15.4,14.8
2,_123_,spare_r7_c11_inv1,r7_c11,156.01,98.82,53.2,38.2
2,_124_,spare_r8_c13_mux,r8_c13,181.55,111.51,53.2,38.2
2,_125_,spare_r7_c12_mux_select,r7_c12,168.26,97.74,27.9,1.7
2,_126_,spare_r9_c12_inv0,r9_c12,167.94,123.93,26.4,24.8
2,_127_,spare_r7_c12_mux,r7_c12,167.94,99.09,27.9,24.8
2,_128_,spare_r6_c12_nor0,r6_c12,167.13,86.40,27.3,14.7
2,_129_,spare_r7_c12_nor0,r7_c12,168.75,99.09,27.9,27.4
2,_130_,spare_r6_c11_inv1,r6_c11,154.44,85.32,94.0,13.4
2,_131_,spare_r6_c10_inv0,r6_c10,141.43,87.21,46.5,28.3
2,_132_,spare_r6_c12_mux,r6_c12,167.56,85.05,94.0,28.3
2,_133_,spare_r6_c11_nor0,r6_c11,153.68,85.86,24.8,24.1
2,_134_,spare_r6_c11_mux_select,r6_c11,154.39,85.05,27.0,15.5
2,_135_,spare_r6_c11_nor1,r6_c11,155.09,86.67,83.3,1.1
2,_136_,spare_r6_c11_nand1,r6_c11,155.03,85.59,16.0,15.6
2,_137_,spare_r6_c10_nand1,r6_c10,141.32,87.48,16.0,15.6
2,_138_,spare_r5_c10_nor1,r5_c10,141.43,73.98,27.5,24.1
3,fours_0,spare_r4_c10_flop0,r4_c10,140.83,59.94,70.6,5.6
3,fours_1,spare_r5_c11_flop0,r5_c11,153.85,74.79,65.6,28.8
3,fours_2,spare_r5_c11_flop1,r5_c11,155.63,71.01,38.3,15.1
3,fours_3,spare_r4_c11_flop1,r4_c11,154.17,58.86,42.1,16.1
3,fours_4,spare_r3_c11_flop0,r3_c11,154.17,46.98,38.7,1.4
3,fours_5,spare_r4_c11_flop0,r4_c11,153.85,59.40,16.6,13.7
3,_066_,spare_r5_c10_inv1,r5_c10,140.51,72.63,70.6,52.9
3,_067_,spare_r3_c10_inv1,r3_c10,142.45,46.44,73.7,24.7
3,_068_,spare_r2_c11_mux,r2_c11,154.76,34.02,73.7,52.9
3,_069_,spare_r5_c10_nand0,r5_c10,141.70,73.17,97.4,14.3
3,_070_,spare_r4_c11_inv0,r4_c11,155.52,59.94,54.1,14.4
3,_071_,spare_r5_c11_inv1,r5_c11,154.55,71.55,38.5,11.7
3,_072_,spare_r3_c10_nor1,r3_c10,142.34,47.25,42.1,23.4
3,_073_,spare_r3_c10_nand1,r3_c10,141.75,47.79,54.1,50.1
3,_074_,spare_r4_c12_inv0,r4_c12,168.26,59.67,65.6,26.9
3,_075_,spare_r3_c10_nor0,r3_c10,141.21,48.06,73.7,12.3
3,_076_,spare_r3_c12_nand1,r3_c12,167.99,47.79,39.5,25.9
3,_077_,spare_r4_c12_nor1,r4_c12,167.67,58.86,38.3,11.5
3,_078_,spare_r3_c11_mux_select,r3_c11,154.76,47.79,38.3,25.2
3,_079_,spare_r5_c12_nor1,r5_c12,167.24,72.36,50.0,50.1
3,_080_,spare_r5_c11_mux_select,r5_c11,155.68,72.09,15.1,0.9
3,_081_,spare_r4_c11_inv1,r4_c11,154.60,59.13,16.6,1.6
3,_082_,spare_r5_c11_mux,r5_c11,155.74,72.90,16.6,14.9
3,_083_,spare_r5_c11_inv0,r5_c11,155.03,72.09,13.7,12.8
3,_084_,spare_r4_c11_nand1,r4_c11,154.12,59.94,42.1,6.5
3,_085_,spare_r4_c10_nand1,r4_c10,141.37,60.48,73.7,14.2
3,_086_,spare_r4_c11_nor0,r4_c11,154.17,59.67,13.9,14.4
3,_087_,spare_r5_c11_nand1,r5_c11,155.36,73.71,70.6,15.9
3,_088_,spare_r5_c11_nor0,r5_c11,155.14,73.98,54.1,14.3
3,_089_,spare_r5_c11_nand0,r5_c11,155.03,73.17,28.0,14.4
3,_090_,spare_r5_c12_nand0,r5_c12,167.56,72.36,38.9,38.8
3,_091_,spare_r4_c11_nor1,r4_c11,153.79,59.94,28.0,14.5
3,_092_,spare_r4_c11_mux_select,r4_c11,154.87,60.75,27.4,1.9
3,_093_,spare_r4_c10_mux_select,r4_c10,142.18,59.94,68.8,1.0
3,_094_,spare_r4_c11_nand0,r4_c11,154.49,59.67,27.4,1.5
3,_095_,spare_r4_c11_mux,r4_c11,154.44,59.94,38.5,13.0
3,_096_,spare_r4_c10_nor0,r4_c10,141.75,60.21,13.4,13.0
3,_097_,spare_r3_c10_mux_select,r3_c10,142.07,47.79,27.4,0.8
3,_098_,spare_r3_c10_mux,r3_c10,141.26,47.79,65.6,30.5
3,_099_,spare_r3_c11_nand0,r3_c11,154.93,46.44,38.5,14.6
3,_100_,spare_r3_c12_nor0,r3_c12,168.48,47.52,41.9,15.0
3,_101_,spare_r2_c12_mux,r2_c12,167.29,33.75,97.4,34.2
3,_102_,spare_r3_c11_nand1,r3_c11,154.28,47.25,27.4,26.5
3,_103_,spare_r4_c10_inv1,r4_c10,141.70,59.40,68.8,25.5
3,_104_,spare_r3_c11_nor0,r3_c11,155.09,47.25,28.7,28.8
3,_105_,spare_r3_c12_mux,r3_c12,167.83,47.52,39.5,13.3
3,_106_,spare_r4_c12_nand1,r4_c12,168.75,59.94,41.9,11.6
3,_107_,spare_r4_c9_inv0,r4_c9,128.30,60.21,36.4,32.1
3,_108_,spare_r3_c10_nand0,r3_c10,142.02,47.25,97.4,25.5
3,_109_,spare_r5_c12_inv1,r5_c12,168.75,72.36,26.1,0.5
3,_110_,spare_r4_c12_mux_select,r4_c12,167.89,59.13,41.9,13.2
3,_111_,spare_r4_c13_mux,r4_c13,180.31,59.94,53.1,50.8
3,_112_,spare_r4_c10_nand0,r4_c10,141.37,59.40,68.8,13.4
3,_113_,spare_r5_c10_nor0,r5_c10,141.37,71.82,53.1,50.8
3,_114_,spare_r4_c12_inv1,r4_c12,167.62,59.94,42.1,0.2
3,_115_,spare_r4_c12_mux,r4_c12,167.78,59.94,42.1,13.0
3,_116_,spare_r5_c10_inv0,r5_c10,141.97,72.90,41.6,26.8
3,_117_,spare_r5_c12_mux,r5_c12,168.26,72.36,41.6,26.8
3,_118_,spare_r5_c11_nor1,r5_c11,154.93,74.25,29.1,16.1
3,_119_,spare_r5_c12_nor0,r5_c12,167.83,71.82,41.6,37.6
3,_120_,spare_r4_c12_nand0,r4_c12,168.43,59.94,40.1,27.4
3,_121_,spare_r3_c11_inv0,r3_c11,155.52,46.98,38.7,24.3
3,_122_,spare_r4_c12_nor0,r4_c12,166.86,59.94,27.7,25.9
3,_123_,spare_r5_c10_mux_select,r5_c10,141.21,71.82,40.1,11.7
3,_124_,spare_r4_c10_mux,r4_c10,141.26,60.21,40.1,25.9
3,_125_,spare_r4_c10_inv0,r4_c10,141.21,59.40,27.1,25.5
3,_126_,spare_r3_c11_inv1,r3_c11,154.49,47.52,38.4,0.4
3,_127_,spare_r3_c11_mux,r3_c11,154.60,47.25,38.4,25.5
3,_128_,spare_r3_c11_nor1,r3_c11,154.66,46.17,26.6,1.5
3,_129_,spare_r4_c10_nor1,r4_c10,140.94,60.21,38.9,38.8
3,_130_,spare_r5_c12_mux_select,r5_c12,168.86,73.44,64.7,12.6
3,_131_,spare_r6_c12_mux_select,r6_c12,167.83,84.51,57.3,24.7
3,_132_,spare_r5_c13_mux,r5_c13,180.68,72.63,83.3,53.7
3,_133_,spare_r4_c9_nor1,r4_c9,129.17,59.67,83.3,63.6
3,_134_,spare_r5_c12_inv0,r5_c12,168.37,73.71,39.5,24.4
3,_135_,spare_r4_c9_nor0,r4_c9,129.22,59.94,97.4,36.9
3,_136_,spare_r6_c10_nand0,r6_c10,140.18,85.86,83.3,37.2
3,_137_,spare_r6_c12_nand1,r6_c12,167.99,84.51,29.3,29.2
3,_138_,spare_r6_c12_nor1,r6_c12,167.08,85.32,63.2,63.6
