.. Written by scripts/pin_locations.py from the abstracts of releases 1.1 and 2.0; do not edit.

Pin centres along their edge: y on the west edge, x on the north and south edges. The die is 383.184 x 130.680 um in release 1.1 and 377.028 x 128.520 um in release 2.0.

=================  =====  =====  ================  ================
pin                edge   layer  release 1.1 (um)  release 2.0 (um)
=================  =====  =====  ================  ================
scan_in[9]         west   M4     0.780             0.780
scan_in[8]         west   M4     0.876             0.876
scan_in[7]         west   M4     0.972             0.972
scan_in[6]         west   M4     1.068             1.068
scan_in[5]         west   M4     1.164             1.164
scan_in[4]         west   M4     1.260             1.260
scan_in[3]         west   M4     1.356             1.356
scan_in[2]         west   M4     1.452             1.452
scan_in[1]         west   M4     1.548             1.548
scan_in[15]        west   M4     1.644             1.644
scan_in[14]        west   M4     1.740             1.740
scan_in[13]        west   M4     1.836             1.836
scan_in[12]        west   M4     1.932             1.932
scan_in[11]        west   M4     2.028             2.028
scan_in[10]        west   M4     2.124             2.124
scan_in[0]         west   M4     2.220             2.220
s_axil_wdata[31]   west   M4     2.316             2.316
s_axil_wdata[30]   west   M4     2.412             2.412
s_axil_wdata[29]   west   M4     2.508             2.508
s_axil_wdata[28]   west   M4     2.604             2.604
s_axil_wdata[27]   west   M4     2.700             2.700
s_axil_wdata[26]   west   M4     2.796             2.796
s_axil_wdata[25]   west   M4     2.892             2.892
s_axil_wdata[23]   west   M4     2.988             2.988
s_axil_wdata[22]   west   M4     3.084             3.084
s_axil_wdata[21]   west   M4     3.180             3.180
s_axil_wdata[20]   west   M4     3.276             3.276
s_axil_wdata[19]   west   M4     3.372             3.372
rst_n              west   M4     4.332             4.284
sym_strobe         west   M4     15.756            15.516
s_axil_awaddr[7]   west   M4     27.852            27.372
s_axil_awaddr[6]   west   M4     27.948            27.468
s_axil_awaddr[8]   west   M4     28.044            27.564
s_axil_awaddr[9]   west   M4     28.140            27.660
s_axil_wstrb[1]    west   M4     28.236            27.756
s_axil_wdata[14]   west   M4     28.332            27.852
s_axil_awaddr[10]  west   M4     28.428            27.948
s_axil_wdata[15]   west   M4     28.524            28.044
s_axil_wdata[13]   west   M4     28.620            28.140
s_axil_wdata[11]   west   M4     28.716            28.236
s_axil_wdata[10]   west   M4     28.812            28.332
s_axil_wdata[8]    west   M4     28.908            28.428
s_axil_wdata[12]   west   M4     29.004            28.524
s_axil_wdata[9]    west   M4     29.100            28.620
s_axil_awaddr[3]   west   M4     29.196            28.716
s_axil_awaddr[2]   west   M4     29.292            28.812
s_axil_awaddr[4]   west   M4     29.388            28.908
s_axil_awaddr[11]  west   M4     29.484            29.004
s_axil_awaddr[5]   west   M4     29.580            29.100
s_axil_awvalid     west   M4     29.676            29.196
s_axil_awready     west   M4     29.772            29.292
s_axil_bvalid      west   M4     29.868            29.388
s_axil_wdata[0]    west   M4     29.964            29.484
s_axil_wvalid      west   M4     30.060            29.580
s_axil_wready      west   M4     30.156            29.676
s_axil_wdata[6]    west   M4     30.252            29.772
s_axil_bready      west   M4     30.348            29.868
s_axil_wdata[7]    west   M4     30.444            29.964
s_axil_wdata[2]    west   M4     30.540            30.060
s_axil_wdata[5]    west   M4     30.636            30.156
s_axil_wstrb[0]    west   M4     30.732            30.252
s_axil_wdata[4]    west   M4     30.828            30.348
s_axil_aresetn     west   M4     30.924            30.444
s_axil_wdata[3]    west   M4     31.020            30.540
s_axil_wdata[17]   west   M4     31.116            30.636
s_axil_wstrb[2]    west   M4     31.212            30.732
s_axil_wdata[1]    west   M4     31.308            30.828
s_axil_wdata[16]   west   M4     31.404            30.924
s_axil_wdata[24]   west   M4     31.500            31.020
s_axil_wstrb[3]    west   M4     31.596            31.116
s_axil_wdata[18]   west   M4     31.692            31.212
cfg_phase          west   M4     31.788            31.308
test_mode          west   M4     31.884            31.404
s_axil_rdata[6]    west   M4     31.980            31.500
s_axil_rdata[12]   west   M4     32.076            31.596
s_axil_rdata[3]    west   M4     32.172            31.692
s_axil_rdata[9]    west   M4     32.268            31.788
s_axil_rdata[11]   west   M4     32.364            31.884
s_axil_rdata[2]    west   M4     32.460            31.980
s_axil_rdata[13]   west   M4     32.556            32.076
s_axil_rready      west   M4     32.652            32.172
s_axil_rdata[7]    west   M4     32.748            32.268
s_axil_rvalid      west   M4     32.940            32.412
s_axil_arready     west   M4     33.036            32.508
s_axil_rdata[5]    west   M4     33.132            32.604
s_axil_arvalid     west   M4     33.228            32.700
s_axil_rdata[4]    west   M4     33.324            32.796
s_axil_rdata[10]   west   M4     33.420            32.892
s_axil_rdata[14]   west   M4     33.516            32.988
s_axil_rdata[17]   west   M4     33.612            33.084
s_axil_araddr[4]   west   M4     34.188            33.612
s_axil_araddr[11]  west   M4     34.284            33.708
s_axil_araddr[10]  west   M4     34.380            33.804
s_axil_araddr[2]   west   M4     34.476            33.900
s_axil_rdata[15]   west   M4     34.572            33.996
s_axil_rdata[24]   west   M4     34.668            34.092
s_axil_araddr[3]   west   M4     34.764            34.188
s_axil_araddr[5]   west   M4     34.956            34.380
s_axil_araddr[6]   west   M4     35.244            34.668
s_axil_araddr[7]   west   M4     35.340            34.764
s_axil_araddr[9]   west   M4     35.436            34.860
s_axil_araddr[8]   west   M4     35.532            34.956
s_axil_rdata[8]    west   M4     35.628            35.052
s_axil_rdata[0]    west   M4     36.684            36.060
s_axil_rdata[16]   west   M4     36.780            36.156
s_axil_rdata[18]   west   M4     37.740            37.116
s_axil_rdata[19]   west   M4     38.124            37.500
s_axil_rdata[20]   west   M4     38.412            37.788
s_axil_rdata[21]   west   M4     39.084            38.460
s_axil_rdata[22]   west   M4     39.852            39.180
s_axil_rdata[23]   west   M4     40.620            39.948
s_axil_rdata[1]    west   M4     41.196            40.524
s_axil_rdata[25]   west   M4     42.060            41.388
s_axil_rdata[26]   west   M4     42.540            41.820
s_axil_rdata[27]   west   M4     42.732            42.012
s_axil_rdata[28]   west   M4     43.500            42.780
s_axil_rdata[29]   west   M4     43.596            42.876
s_axil_rdata[31]   west   M4     43.692            42.972
s_axil_rdata[30]   west   M4     43.788            43.068
sym_long_prefix    west   M4     44.940            44.220
sym_number[7]      west   M4     48.108            47.292
sym_number[4]      west   M4     48.204            47.388
sym_number[6]      west   M4     48.300            47.484
sym_number[0]      west   M4     48.396            47.580
scan_out[12]       west   M4     48.780            47.964
sym_number[5]      west   M4     48.876            48.060
sym_number[2]      west   M4     49.260            48.444
sym_number[1]      west   M4     49.356            48.540
sym_number[3]      west   M4     49.452            48.636
scan_out[2]        west   M4     59.436            58.476
scan_out[6]        west   M4     59.532            58.572
scan_out[1]        west   M4     60.300            59.292
scan_out[13]       west   M4     60.876            59.868
scan_en            west   M4     62.508            61.452
s_axil_rresp[0]    west   M4     62.604            61.548
scan_out[4]        west   M4     62.700            61.644
scan_out[15]       west   M4     63.180            62.124
scan_out[5]        west   M4     63.276            62.220
scan_out[10]       west   M4     63.468            62.412
clk                west   M4     67.980            66.876
scan_out[8]        west   M4     69.036            67.884
scan_out[9]        west   M4     69.132            67.980
s_axil_rresp[1]    west   M4     69.228            68.076
s_axil_bresp[1]    west   M4     69.324            68.172
scan_out[14]       west   M4     69.420            68.268
scan_out[3]        west   M4     69.516            68.364
scan_out[11]       west   M4     69.708            68.556
scan_out[0]        west   M4     70.092            68.940
scan_out[7]        west   M4     70.188            69.036
s_axil_bresp[0]    west   M4     70.284            69.132
s_axil_awaddr[1]   west   M4     129.612           127.452
s_axil_awaddr[0]   west   M4     129.708           127.548
s_axil_araddr[1]   west   M4     129.804           127.644
s_axil_araddr[0]   west   M4     129.900           127.740
s_axis_tkeep[2]    north  M5     2.028             1.452
s_axis_tkeep[1]    north  M5     2.124             1.548
s_axis_tkeep[0]    north  M5     2.220             1.644
s_axis_tkeep[11]   north  M5     14.796            10.668
s_axis_tkeep[12]   north  M5     14.988            10.812
s_axis_tkeep[13]   north  M5     15.084            10.908
s_axis_tkeep[14]   north  M5     15.180            11.004
s_axis_tkeep[7]    north  M5     16.140            11.628
s_axis_tkeep[8]    north  M5     16.236            11.724
s_axis_tkeep[9]    north  M5     16.332            11.820
s_axis_tdata[118]  north  M5     16.428            11.916
s_axis_tdata[117]  north  M5     16.524            12.012
s_axis_tdata[116]  north  M5     16.620            12.108
s_axis_tkeep[10]   north  M5     16.716            12.204
s_axis_tdata[115]  north  M5     16.812            12.300
s_axis_tdata[112]  north  M5     16.908            12.396
s_axis_tdata[84]   north  M5     17.004            12.492
s_axis_tdata[86]   north  M5     17.100            12.588
s_axis_tdata[83]   north  M5     17.196            12.684
s_axis_tdata[108]  north  M5     17.292            12.780
s_axis_tdata[54]   north  M5     17.388            12.876
s_axis_tdata[80]   north  M5     17.484            12.972
s_axis_tdata[85]   north  M5     17.580            13.068
s_axis_tdata[53]   north  M5     17.676            13.164
s_axis_tdata[109]  north  M5     17.772            13.260
s_axis_tdata[52]   north  M5     17.868            13.356
s_axis_tdata[51]   north  M5     17.964            13.452
s_axis_tdata[48]   north  M5     18.060            13.548
s_axis_tdata[77]   north  M5     18.156            13.644
s_axis_tdata[76]   north  M5     18.252            13.740
s_axis_tkeep[3]    north  M5     18.348            13.836
s_axis_tdata[12]   north  M5     18.444            13.932
s_axis_tkeep[4]    north  M5     18.540            14.028
s_axis_tkeep[5]    north  M5     18.636            14.124
s_axis_tdata[44]   north  M5     18.732            14.220
s_axis_tkeep[6]    north  M5     18.828            14.316
s_axis_tdata[13]   north  M5     18.924            14.412
s_axis_tdata[73]   north  M5     19.116            14.508
s_axis_tdata[9]    north  M5     19.212            14.604
s_axis_tdata[105]  north  M5     19.596            14.700
s_axis_tkeep[15]   north  M5     19.692            14.796
s_axis_tdata[82]   north  M5     19.788            14.892
s_axis_tdata[114]  north  M5     19.884            14.988
s_axis_tlast       north  M5     19.980            15.084
s_axis_tdata[50]   north  M5     20.076            15.180
s_axis_tdata[45]   north  M5     20.172            15.276
s_axis_tuser       north  M5     20.556            15.372
s_axis_tdata[41]   north  M5     20.844            15.468
s_axis_tdata[103]  north  M5     20.940            15.564
s_axis_tdata[7]    north  M5     21.228            15.660
s_axis_tdata[21]   north  M5     21.516            15.756
s_axis_tdata[22]   north  M5     21.612            15.852
s_axis_tdata[38]   north  M5     21.900            15.948
s_axis_tdata[71]   north  M5     21.996            16.044
s_axis_tdata[37]   north  M5     22.092            16.140
s_axis_tdata[106]  north  M5     22.188            16.236
s_axis_tdata[39]   north  M5     22.380            16.332
s_axis_tdata[20]   north  M5     22.668            16.428
s_axis_tdata[74]   north  M5     22.764            16.524
s_axis_tdata[36]   north  M5     22.860            16.620
s_axis_tdata[10]   north  M5     23.052            16.716
s_axis_tdata[42]   north  M5     23.532            16.956
s_axis_tdata[23]   north  M5     24.012            17.292
s_axis_tdata[19]   north  M5     24.204            17.436
s_axis_tdata[35]   north  M5     24.300            17.532
s_axis_tdata[16]   north  M5     24.492            17.628
s_axis_tdata[17]   north  M5     24.588            17.724
s_axis_tdata[18]   north  M5     24.684            17.820
s_axis_tdata[47]   north  M5     24.876            17.916
s_axis_tdata[75]   north  M5     24.972            18.012
s_axis_tdata[107]  north  M5     25.164            18.108
s_axis_tdata[43]   north  M5     25.260            18.204
s_axis_tdata[15]   north  M5     25.356            18.300
s_axis_tdata[33]   north  M5     25.452            18.396
s_axis_tdata[49]   north  M5     25.548            18.492
s_axis_tdata[113]  north  M5     25.644            18.588
s_axis_tdata[79]   north  M5     25.740            18.684
s_axis_tdata[111]  north  M5     25.836            18.780
s_axis_tdata[11]   north  M5     25.932            18.876
s_axis_tdata[81]   north  M5     26.028            18.972
s_axis_tdata[55]   north  M5     26.220            19.068
s_axis_tdata[119]  north  M5     26.412            19.164
s_axis_tdata[87]   north  M5     26.508            19.260
s_axis_tdata[40]   north  M5     26.700            19.356
s_axis_tdata[72]   north  M5     26.796            19.452
s_axis_tdata[104]  north  M5     26.892            19.548
s_axis_tdata[46]   north  M5     26.988            19.644
s_axis_tdata[34]   north  M5     27.084            19.740
s_axis_tdata[32]   north  M5     27.180            19.836
s_axis_tdata[65]   north  M5     27.276            19.932
s_axis_tdata[1]    north  M5     27.372            20.028
s_axis_tdata[97]   north  M5     27.468            20.124
s_axis_tdata[67]   north  M5     27.564            20.220
s_axis_tdata[99]   north  M5     27.660            20.316
s_axis_tdata[3]    north  M5     27.756            20.412
s_axis_tdata[8]    north  M5     27.852            20.508
s_axis_tdata[68]   north  M5     28.044            20.604
s_axis_tdata[4]    north  M5     28.140            20.700
s_axis_tdata[100]  north  M5     28.236            20.796
s_axis_tdata[69]   north  M5     28.428            20.892
s_axis_tdata[101]  north  M5     28.524            20.988
s_axis_tdata[5]    north  M5     28.716            21.084
s_axis_tdata[70]   north  M5     29.100            21.180
s_axis_tdata[2]    north  M5     29.196            21.276
s_axis_tdata[78]   north  M5     29.292            21.372
s_axis_tdata[6]    north  M5     29.388            21.468
s_axis_tdata[102]  north  M5     29.484            21.564
s_axis_tdata[110]  north  M5     29.580            21.660
s_axis_tdata[98]   north  M5     29.676            21.756
s_axis_tdata[66]   north  M5     29.772            21.852
s_axis_tdata[14]   north  M5     29.868            21.948
s_axis_tdata[0]    north  M5     29.964            22.044
s_axis_tdata[64]   north  M5     30.252            22.140
s_axis_tdata[96]   north  M5     30.348            22.236
s_axis_tdata[89]   north  M5     31.020            22.332
s_axis_tdata[25]   north  M5     31.116            22.428
s_axis_tdata[57]   north  M5     31.212            22.524
s_axis_tdata[88]   north  M5     31.308            22.620
s_axis_tdata[121]  north  M5     31.404            22.716
s_axis_tdata[120]  north  M5     31.500            22.812
s_axis_tdata[24]   north  M5     31.596            22.908
s_axis_tdata[56]   north  M5     31.692            23.004
s_axis_tvalid      north  M5     32.172            23.196
s_axis_tdata[92]   north  M5     32.460            23.388
s_axis_tdata[60]   north  M5     32.556            23.484
s_axis_tdata[28]   north  M5     32.652            23.580
s_axis_tdata[124]  north  M5     32.748            23.676
s_axis_tdata[90]   north  M5     32.940            23.772
s_axis_tdata[58]   north  M5     33.036            23.868
s_axis_tdata[122]  north  M5     33.132            23.964
s_axis_tdata[26]   north  M5     33.228            24.060
s_axis_tdata[29]   north  M5     33.804            24.348
s_axis_tdata[61]   north  M5     33.900            24.444
s_axis_tdata[93]   north  M5     33.996            24.540
s_axis_tdata[125]  north  M5     34.284            24.684
s_axis_tdata[30]   north  M5     34.572            24.924
s_axis_tdata[27]   north  M5     34.860            25.116
s_axis_tdata[31]   north  M5     35.052            25.260
s_axis_tdata[123]  north  M5     35.244            25.404
s_axis_tdata[63]   north  M5     35.340            25.500
s_axis_tdata[91]   north  M5     35.436            25.596
s_axis_tdata[94]   north  M5     35.532            25.692
s_axis_tdata[62]   north  M5     35.628            25.788
s_axis_tdata[127]  north  M5     35.724            25.884
s_axis_tdata[95]   north  M5     35.820            25.980
s_axis_tdata[59]   north  M5     35.916            26.076
s_axis_tdata[126]  north  M5     36.012            26.172
s_axis_tready      north  M5     36.204            26.268
eg_valid           south  M5     368.940           358.428
eg_ready           south  M5     369.036           358.572
eg_data[22]        south  M5     370.380           360.300
eg_data[1]         south  M5     370.476           360.444
eg_data[2]         south  M5     370.572           360.588
eg_data[11]        south  M5     370.668           360.684
eg_data[26]        south  M5     370.764           360.828
eg_data[28]        south  M5     371.532           361.836
eg_axc             south  M5     371.628           361.932
eg_first           south  M5     371.724           362.076
eg_data[0]         south  M5     371.820           362.220
eg_data[4]         south  M5     372.204           362.700
eg_data[24]        south  M5     372.300           362.844
eg_data[19]        south  M5     372.492           363.084
eg_data[27]        south  M5     372.684           363.324
eg_data[31]        south  M5     373.068           363.852
eg_data[7]         south  M5     373.164           363.948
eg_data[23]        south  M5     373.836           364.812
eg_data[3]         south  M5     373.932           364.956
eg_data[5]         south  M5     374.508           365.724
eg_data[9]         south  M5     374.988           366.348
eg_data[18]        south  M5     375.468           366.972
eg_data[14]        south  M5     375.660           367.212
eg_data[6]         south  M5     375.756           367.356
eg_data[17]        south  M5     376.044           367.692
eg_data[15]        south  M5     376.428           368.220
eg_data[13]        south  M5     376.812           368.700
eg_data[16]        south  M5     376.908           368.844
eg_data[29]        south  M5     377.004           368.988
eg_data[20]        south  M5     377.100           369.084
eg_data[30]        south  M5     377.196           369.228
eg_data[21]        south  M5     377.292           369.324
eg_data[8]         south  M5     377.388           369.468
eg_data[12]        south  M5     377.484           369.612
eg_data[10]        south  M5     377.580           369.708
eg_data[25]        south  M5     377.676           369.852
=================  =====  =====  ================  ================
