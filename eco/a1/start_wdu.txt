# written by make metal-digest from build/eco/final.def: what patch_wdu.tcl reads of it
inst _30583_ INVx1_ASAP7_75t_R 69552 125010 MX A=_10927_ VDD=VDD VSS=VSS Y=_10928_
inst _30585_ OA331x1_ASAP7_75t_R 69714 125010 MX A1=net629 A2=net630 A3=_10928_ B1=net629 B2=_10361_ B3=_07184_ C1=_10929_ VDD=VDD VSS=VSS Y=_10930_
inst _30601_ INVx1_ASAP7_75t_R 74844 126630 R180 A=_10946_ VDD=VDD VSS=VSS Y=_10947_
inst _30607_ OA332x1_ASAP7_75t_R 74250 126090 MX A1=_10949_ A2=_01140_ A3=_01140_ B1=_10951_ B2=_01188_ B3=_01188_ C1=_07185_ C2=_10952_ VDD=VDD VSS=VSS Y=_10953_
inst _30611_ OA332x1_ASAP7_75t_R 74466 127170 R180 A1=_10949_ A2=_01141_ A3=_01141_ B1=_10951_ B2=_01189_ B3=_01189_ C1=_07186_ C2=_10952_ VDD=VDD VSS=VSS Y=_10958_
inst _31208_ AO21x1_ASAP7_75t_L 81054 163350 R180 A1=net4495 A2=_11512_ B=net5571 VDD=VDD VSS=VSS Y=_11573_
inst _31264_ AND2x2_ASAP7_75t_L 75276 119070 R180 A=_11316_ B=net6647 VDD=VDD VSS=VSS Y=_11629_
inst _31265_ INVx1_ASAP7_75t_R 75006 120150 MX A=_11629_ VDD=VDD VSS=VSS Y=_11630_
inst _31267_ AND2x2_ASAP7_75t_L 74628 120150 R180 A=_11318_ B=_11629_ VDD=VDD VSS=VSS Y=_11632_
inst _31269_ OA211x2_ASAP7_75t_R 74250 120420 MY A1=_11629_ A2=_11318_ B=net5579 C=_11633_ VDD=VDD VSS=VSS Y=_11634_
inst _31310_ FAx1_ASAP7_75t_L 85212 159030 MX A=net7020 B=net6632 CI=_01376_ CON=_11675_ SN=_11676_ VDD=VDD VSS=VSS
inst _31311_ AND2x2_ASAP7_75t_R 85968 159030 MX A=net5585 B=_11676_ VDD=VDD VSS=VSS Y=_11677_
inst _31312_ AND2x2_ASAP7_75t_L 84024 159300 MY A=_11348_ B=_11675_ VDD=VDD VSS=VSS Y=_11678_
inst _31314_ OA211x2_ASAP7_75t_R 83592 159300 MY A1=_11675_ A2=_11348_ B=_11679_ C=net7844 VDD=VDD VSS=VSS Y=_11680_
inst spare_01_04_nand40 NAND4xp75_ASAP7_75t_L 61020 122040 R0 A=spare_01_04_low B=spare_01_04_low C=spare_01_04_low D=spare_01_04_low VDD=VDD VSS=VSS Y=-
inst spare_01_04_nor40 NOR4xp75_ASAP7_75t_L 58590 123120 R0 A=spare_01_04_low B=spare_01_04_low C=spare_01_04_low D=spare_01_04_low VDD=VDD VSS=VSS Y=-
inst spare_01_04_nor41 NOR4xp75_ASAP7_75t_L 59346 120150 MX A=spare_01_04_low B=spare_01_04_low C=spare_01_04_low D=spare_01_04_low VDD=VDD VSS=VSS Y=-
inst spare_01_04_nor42 NOR4xp75_ASAP7_75t_L 60318 122310 MX A=spare_01_04_low B=spare_01_04_low C=spare_01_04_low D=spare_01_04_low VDD=VDD VSS=VSS Y=-
inst spare_01_04_nor43 NOR4xp75_ASAP7_75t_L 60102 120150 MX A=spare_01_04_low B=spare_01_04_low C=spare_01_04_low D=spare_01_04_low VDD=VDD VSS=VSS Y=-
inst spare_01_05_and20 AND2x2_ASAP7_75t_L 56700 151200 MY A=spare_01_05_low B=spare_01_05_low VDD=VDD VSS=VSS Y=-
inst spare_01_05_nand40 NAND4xp75_ASAP7_75t_L 60966 150390 MX A=spare_01_05_low B=spare_01_05_low C=spare_01_05_low D=spare_01_05_low VDD=VDD VSS=VSS Y=-
inst spare_01_05_nor40 NOR4xp75_ASAP7_75t_L 58428 151200 R0 A=spare_01_05_low B=spare_01_05_low C=spare_01_05_low D=spare_01_05_low VDD=VDD VSS=VSS Y=-
inst spare_01_05_nor41 NOR4xp75_ASAP7_75t_L 59184 148230 MX A=spare_01_05_low B=spare_01_05_low C=spare_01_05_low D=spare_01_05_low VDD=VDD VSS=VSS Y=-
inst spare_01_05_nor42 NOR4xp75_ASAP7_75t_L 60048 150930 MX A=spare_01_05_low B=spare_01_05_low C=spare_01_05_low D=spare_01_05_low VDD=VDD VSS=VSS Y=-
inst spare_01_05_nor43 NOR4xp75_ASAP7_75t_L 60318 149040 R0 A=spare_01_05_low B=spare_01_05_low C=spare_01_05_low D=spare_01_05_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_and20 AND2x2_ASAP7_75t_L 56646 179820 R0 A=spare_01_06_low B=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nand40 NAND4xp75_ASAP7_75t_L 60804 178740 R0 A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor40 NOR4xp75_ASAP7_75t_L 58968 179550 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor41 NOR4xp75_ASAP7_75t_L 59238 176310 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor42 NOR4xp75_ASAP7_75t_L 60102 179280 R0 A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor43 NOR4xp75_ASAP7_75t_L 60534 176850 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_03_and20 AND2x2_ASAP7_75t_L 84510 93690 R180 A=spare_02_03_low B=spare_02_03_low VDD=VDD VSS=VSS Y=-
inst spare_02_03_nand40 NAND4xp75_ASAP7_75t_L 87750 93420 R0 A=spare_02_03_low B=spare_02_03_low C=spare_02_03_low D=spare_02_03_low VDD=VDD VSS=VSS Y=-
inst spare_02_03_nor40 NOR4xp75_ASAP7_75t_L 86238 93420 R0 A=spare_02_03_low B=spare_02_03_low C=spare_02_03_low D=spare_02_03_low VDD=VDD VSS=VSS Y=-
inst spare_02_03_nor41 NOR4xp75_ASAP7_75t_L 86670 93150 MX A=spare_02_03_low B=spare_02_03_low C=spare_02_03_low D=spare_02_03_low VDD=VDD VSS=VSS Y=-
inst spare_02_03_nor42 NOR4xp75_ASAP7_75t_L 86994 93420 R0 A=spare_02_03_low B=spare_02_03_low C=spare_02_03_low D=spare_02_03_low VDD=VDD VSS=VSS Y=-
inst spare_02_03_nor43 NOR4xp75_ASAP7_75t_L 87480 92880 R0 A=spare_02_03_low B=spare_02_03_low C=spare_02_03_low D=spare_02_03_low VDD=VDD VSS=VSS Y=-
inst spare_02_04_and20 AND2x2_ASAP7_75t_L 83808 121770 R180 A=spare_02_04_low B=spare_02_04_low VDD=VDD VSS=VSS Y=-
inst spare_02_04_nand40 NAND4xp75_ASAP7_75t_L 87696 121500 R0 A=spare_02_04_low B=spare_02_04_low C=spare_02_04_low D=spare_02_04_low VDD=VDD VSS=VSS Y=-
inst spare_02_04_nor40 NOR4xp75_ASAP7_75t_L 86184 121500 R0 A=spare_02_04_low B=spare_02_04_low C=spare_02_04_low D=spare_02_04_low VDD=VDD VSS=VSS Y=-
inst spare_02_04_nor41 NOR4xp75_ASAP7_75t_L 86508 121230 MX A=spare_02_04_low B=spare_02_04_low C=spare_02_04_low D=spare_02_04_low VDD=VDD VSS=VSS Y=-
inst spare_02_04_nor42 NOR4xp75_ASAP7_75t_L 86940 121500 R0 A=spare_02_04_low B=spare_02_04_low C=spare_02_04_low D=spare_02_04_low VDD=VDD VSS=VSS Y=-
inst spare_02_04_nor43 NOR4xp75_ASAP7_75t_L 87264 121230 MX A=spare_02_04_low B=spare_02_04_low C=spare_02_04_low D=spare_02_04_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_and20 AND2x2_ASAP7_75t_L 84024 149850 R180 A=spare_02_05_low B=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_and21 AND2x2_ASAP7_75t_L 84942 149040 MY A=spare_02_05_low B=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_and40 AND4x1_ASAP7_75t_L 88128 149580 R0 A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nand40 NAND4xp75_ASAP7_75t_L 87750 149850 MX A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nor40 NOR4xp75_ASAP7_75t_L 86670 150120 R0 A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nor41 NOR4xp75_ASAP7_75t_L 86994 149850 MX A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nor42 NOR4xp75_ASAP7_75t_L 87642 150120 R0 A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nor43 NOR4xp75_ASAP7_75t_L 87372 149580 R0 A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_or20 OR2x2_ASAP7_75t_L 83970 149580 R0 A=spare_02_05_low B=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_and20 AND2x2_ASAP7_75t_L 84672 177930 MX A=spare_02_06_low B=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 71010 130680 R0 CLK=clknet_leaf_48_clk D=_11575_ QN=_01344_ SE=net2187 SI=_01244_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 74358 135270 R180 CLK=clknet_leaf_48_clk D=_11610_ QN=_01354_ SE=net2199 SI=_01358_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 73116 135000 R0 CLK=clknet_leaf_48_clk D=_11614_ QN=_01355_ SE=net2197 SI=_01349_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 72468 135810 MX CLK=clknet_leaf_48_clk D=_11618_ QN=_01356_ SE=net2197 SI=_01251_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 73440 137700 MY CLK=clknet_leaf_48_clk D=_11622_ QN=_01357_ SE=net2199 SI=_01299_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 74844 137700 R0 CLK=clknet_leaf_48_clk D=_11625_ QN=_01358_ SE=net2199 SI=_01255_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 74250 139320 R0 CLK=clknet_leaf_49_clk D=_11627_ QN=_01359_ SE=net2199 SI=_01338_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 71226 129060 MY CLK=clknet_leaf_48_clk D=_11578_ QN=_01345_ SE=net2187 SI=_01243_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 70632 129870 R180 CLK=clknet_leaf_48_clk D=_11581_ QN=_01346_ SE=net2187 SI=_01344_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 72630 130950 MX CLK=clknet_leaf_48_clk D=_11585_ QN=_01347_ SE=net2197 SI=_01245_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 74574 129870 MX CLK=clknet_leaf_48_clk D=_11589_ QN=_01348_ SE=net2197 SI=_01246_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 75924 129870 R180 CLK=clknet_leaf_48_clk D=_11593_ QN=_01349_ SE=net2197 SI=_01395_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 75546 131220 MY CLK=clknet_leaf_48_clk D=_11596_ QN=_01350_ SE=net2197 SI=_01249_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 76356 132840 R0 CLK=clknet_leaf_48_clk D=_11600_ QN=_01351_ SE=net2197 SI=_01248_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 77598 134190 R180 CLK=clknet_leaf_47_clk D=_11603_ QN=_01352_ SE=net2197 SI=_01325_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 74628 134460 MY CLK=clknet_leaf_48_clk D=_11607_ QN=_01353_ SE=net2197 SI=_01354_ VDD=VDD VSS=VSS
inst u_regs.fill_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73548 131760 MY CLK=clknet_leaf_4_pclk D=_27348_ QN=_07184_ SE=net2188 SI=_01126_ VDD=VDD VSS=VSS
inst u_regs.read_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74304 125010 R180 CLK=clknet_leaf_3_pclk D=_27381_ QN=_07185_ SE=net2193 SI=_01102_ VDD=VDD VSS=VSS
inst u_regs.release_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75762 154440 MY CLK=clknet_leaf_5_pclk D=_27411_ QN=_07186_ SE=net2188 SI=_01108_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[16\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71334 127710 MX CLK=clknet_leaf_1__08917_ D=_11082_ QN=_01139_ SE=net2192 SI=_01141_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[17\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72954 127710 MX CLK=clknet_leaf_3__08917_ D=_11084_ QN=_01140_ SE=net2195 SI=_01142_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[18\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72576 127980 R0 CLK=clknet_leaf_1__08917_ D=_11086_ QN=_01141_ SE=net2195 SI=_01191_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[19\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73602 128520 R0 CLK=clknet_leaf_3__08917_ D=_11088_ QN=_01142_ SE=net2190 SI=_01143_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[20\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75114 128790 MX CLK=clknet_leaf_3__08917_ D=_11090_ QN=_01143_ SE=net2190 SI=_01146_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[21\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76950 130680 R0 CLK=clknet_leaf_3__08917_ D=_11092_ QN=_01144_ SE=net2197 SI=_01128_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[22\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77382 132570 MX CLK=clknet_leaf_3__08917_ D=_11094_ QN=_01145_ SE=net2190 SI=_01129_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[23\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76032 130140 R0 CLK=clknet_leaf_3__08917_ D=_11096_ QN=_01146_ SE=net2197 SI=_01145_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[24\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76842 131490 R180 CLK=clknet_leaf_3__08917_ D=_11098_ QN=_01147_ SE=net2197 SI=_01144_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[25\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77382 134460 R0 CLK=clknet_leaf_0__08917_ D=_11100_ QN=_01148_ SE=net2197 SI=_01223_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[26\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72576 132840 MY CLK=clknet_leaf_0__08917_ D=_11102_ QN=_01149_ SE=net2190 SI=_01150_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[27\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71712 133650 R180 CLK=clknet_leaf_0__08917_ D=_11104_ QN=_01150_ SE=net2190 SI=_01192_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[28\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72090 136620 MY CLK=clknet_leaf_0__08917_ D=_11106_ QN=_01151_ SE=net2197 SI=_01195_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[29\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74250 136080 R0 CLK=clknet_leaf_0__08917_ D=_11108_ QN=_01152_ SE=net2199 SI=_01151_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[30\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75276 136620 MY CLK=clknet_leaf_0__08917_ D=_11110_ QN=_01153_ SE=net2199 SI=_01154_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[31\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74574 136350 MX CLK=clknet_leaf_0__08917_ D=_11112_ QN=_01154_ SE=net2199 SI=_01152_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[32\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72522 124200 MY CLK=clknet_leaf_1__08917_ D=_11114_ QN=_01155_ SE=net2192 SI=_01123_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[33\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73332 125280 R0 CLK=clknet_leaf_1__08917_ D=_11116_ QN=_01156_ SE=net2195 SI=_01159_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[34\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73872 123390 MX CLK=clknet_leaf_1__08917_ D=_11118_ QN=_01157_ SE=net2195 SI=_01158_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[35\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73116 123930 R180 CLK=clknet_leaf_1__08917_ D=_11120_ QN=_01158_ SE=net2195 SI=_01155_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[36\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73980 125550 MX CLK=clknet_leaf_1__08917_ D=_11122_ QN=_01159_ SE=net2195 SI=_01162_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[37\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75222 123390 MX CLK=clknet_leaf_1__08917_ D=_11124_ QN=_01160_ SE=net2195 SI=_01157_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[38\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76086 123660 MY CLK=clknet_leaf_1__08917_ D=_11126_ QN=_01161_ SE=net2187 SI=_01160_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[39\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75330 125550 MX CLK=clknet_leaf_1__08917_ D=_11128_ QN=_01162_ SE=net2195 SI=_01161_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[40\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74358 126360 MY CLK=clknet_leaf_3__08917_ D=_11130_ QN=_01163_ SE=net2187 SI=_01140_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[41\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77652 125820 MY CLK=clknet_leaf_3__08917_ D=_11132_ QN=_01164_ SE=net2187 SI=_01167_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[42\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77220 126360 R0 CLK=clknet_leaf_3__08917_ D=_11134_ QN=_01165_ SE=net2187 SI=_01163_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[43\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75708 126360 R0 CLK=clknet_leaf_3__08917_ D=_11136_ QN=_01166_ SE=net2187 SI=_01189_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[44\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77922 126090 R180 CLK=clknet_leaf_3__08917_ D=_11138_ QN=_01167_ SE=net2187 SI=_01165_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[45\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75762 127440 R0 CLK=clknet_leaf_3__08917_ D=_11140_ QN=_01168_ SE=net2190 SI=_01166_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[46\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76518 127980 R0 CLK=clknet_leaf_3__08917_ D=_11142_ QN=_01169_ SE=net2197 SI=_01170_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[47\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76194 127170 MX CLK=clknet_leaf_3__08917_ D=_11144_ QN=_01170_ SE=net2190 SI=_01168_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[48\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80244 156870 MX CLK=clknet_leaf_4__08917_ D=_11146_ QN=_01171_ SE=net2055 SI=_01209_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[49\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80136 159570 R180 CLK=clknet_leaf_4__08917_ D=_11148_ QN=_01172_ SE=net2049 SI=_01204_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[50\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79218 157950 R180 CLK=clknet_leaf_4__08917_ D=_11150_ QN=_01173_ SE=net2055 SI=_01203_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[51\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79164 158490 MX CLK=clknet_leaf_4__08917_ D=_11152_ QN=_01174_ SE=net2049 SI=_01173_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[52\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79272 160110 R180 CLK=clknet_leaf_4__08917_ D=_11154_ QN=_01175_ SE=net2049 SI=_01174_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[53\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78354 156330 R180 CLK=clknet_leaf_4__08917_ D=_11156_ QN=_01176_ SE=net2055 SI=_01177_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[54\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77490 156600 MY CLK=clknet_leaf_4__08917_ D=_11158_ QN=_01177_ SE=net2055 SI=_01178_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[55\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77760 155250 R180 CLK=clknet_leaf_4__08917_ D=_11160_ QN=_01178_ SE=net2062 SI=_01202_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[56\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75276 153630 R180 CLK=clknet_leaf_2__08917_ D=_11162_ QN=_01179_ SE=net2062 SI=_01183_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[57\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75978 156870 R180 CLK=clknet_leaf_4__08917_ D=_11164_ QN=_01180_ SE=net2055 SI=_01172_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[58\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74088 156060 R0 CLK=clknet_leaf_4__08917_ D=_11166_ QN=_01181_ SE=net2065 SI=_01185_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[59\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72522 153360 R0 CLK=clknet_leaf_2__08917_ D=_11168_ QN=_01182_ SE=net2064 SI=_01213_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[60\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72630 153900 R0 CLK=clknet_leaf_2__08917_ D=_11170_ QN=_01183_ SE=net2064 SI=_01182_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[61\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72630 156060 R0 CLK=clknet_leaf_4__08917_ D=_11172_ QN=_01184_ SE=net2066 SI=_01186_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[62\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75276 156330 MX CLK=clknet_leaf_4__08917_ D=_11174_ QN=_01185_ SE=net2065 SI=_01180_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[63\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74034 156600 MY CLK=clknet_leaf_4__08917_ D=_11176_ QN=_01186_ SE=net2065 SI=_01181_ VDD=VDD VSS=VSS
inst u_regs.u_revision.g_bit\[0\].g_tie.u_cell TIEHIx1_ASAP7_75t_L 69390 125010 MX H=_10927_ VDD=VDD VSS=VSS
inst u_regs.u_revision.g_bit\[1\].g_tie.u_cell TIELOx1_ASAP7_75t_L 75006 126630 R180 L=_10946_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L 74520 120690 MX CLK=clknet_leaf_43_clk D=_11631_ QN=_01360_ SE=net2204 SI=_01289_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L 80190 123390 R180 CLK=clknet_leaf_45_clk D=_11660_ QN=_01370_ SE=net2203 SI=_06950_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L 81810 123930 R180 CLK=clknet_leaf_45_clk D=_11663_ QN=_01371_ SE=net2203 SI=_01373_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L 81810 123390 MX CLK=clknet_leaf_45_clk D=_11666_ QN=_01372_ SE=net2203 SI=_01371_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L 81702 125010 MX CLK=clknet_leaf_45_clk D=_11669_ QN=_01373_ SE=net2203 SI=_01374_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L 81162 125820 R0 CLK=clknet_leaf_45_clk D=_11672_ QN=_01374_ SE=net2203 SI=_01226_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83214 125550 R180 CLK=clknet_leaf_45_clk D=_11674_ QN=_01375_ SE=net2210 SI=_06972_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L 73602 120960 R0 CLK=clknet_leaf_45_clk D=_11634_ QN=_01361_ SE=net2204 SI=_01257_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L 75060 119340 MY CLK=clknet_leaf_43_clk D=_11636_ QN=_01362_ SE=net2206 SI=_01324_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L 72414 123120 R0 CLK=clknet_leaf_45_clk D=_11639_ QN=_01363_ SE=net2204 SI=_01259_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L 71766 125280 MY CLK=clknet_leaf_45_clk D=_11642_ QN=_01364_ SE=net2195 SI=_01326_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L 78624 121770 MX CLK=clknet_leaf_45_clk D=_11645_ QN=_01365_ SE=net2206 SI=_01368_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L 79218 121230 R180 CLK=clknet_leaf_43_clk D=_11648_ QN=_01366_ SE=net2206 SI=_01394_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L 77868 121230 MX CLK=clknet_leaf_43_clk D=_11651_ QN=_01367_ SE=net2206 SI=_01291_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L 79164 122310 R180 CLK=clknet_leaf_45_clk D=_11654_ QN=_01368_ SE=net2206 SI=_01369_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L 79542 122850 R180 CLK=clknet_leaf_45_clk D=_11657_ QN=_01369_ SE=net2203 SI=_01370_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L 74682 153900 R0 CLK=clknet_leaf_22_clk D=_11705_ QN=_01386_ SE=net2065 SI=_01387_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L 74250 154170 R180 CLK=clknet_leaf_22_clk D=_11707_ QN=_01387_ SE=net2065 SI=_01283_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L 73602 153090 R180 CLK=clknet_leaf_22_clk D=_11710_ QN=_01388_ SE=net2064 SI=net1517 VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L 73440 155520 MY CLK=clknet_leaf_21_clk D=_11713_ QN=_01389_ SE=net2065 SI=_01390_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L 75276 158760 MY CLK=clknet_leaf_21_clk D=_11716_ QN=_01390_ SE=net2056 SI=_06750_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L 74142 157950 MX CLK=clknet_leaf_21_clk D=_11719_ QN=_01391_ SE=net2065 SI=_01287_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L 82350 160110 R180 CLK=clknet_leaf_21_clk D=_11680_ QN=_01377_ SE=net2052 SI=_01378_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L 82458 159570 R180 CLK=clknet_leaf_21_clk D=_11683_ QN=_01378_ SE=net2052 SI=_01321_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L 81000 158490 MX CLK=clknet_leaf_21_clk D=_11686_ QN=_01379_ SE=net2049 SI=_01380_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L 81000 157680 MY CLK=clknet_leaf_21_clk D=_11689_ QN=_01380_ SE=net2055 SI=_01408_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L 78354 152010 MX CLK=clknet_leaf_22_clk D=_11692_ QN=_01381_ SE=net2130 SI=_01303_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L 78732 152550 R180 CLK=clknet_leaf_22_clk D=_11695_ QN=_01382_ SE=net2130 SI=_01383_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L 77922 152280 MY CLK=clknet_leaf_22_clk D=_11698_ QN=_01383_ SE=net2130 SI=_01381_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L 76086 152280 MY CLK=clknet_leaf_22_clk D=_11700_ QN=_01384_ SE=net2062 SI=_01312_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L 76302 151470 R180 CLK=clknet_leaf_22_clk D=_11702_ QN=_01385_ SE=net2062 SI=_01384_ VDD=VDD VSS=VSS
net _01139_ _30586_/A2 _30586_/A3 _46756_/A _46758_/B1 u_regs.status_copy\[101\]$_SDFF_PP0_/SI u_regs.status_copy\[16\]$_SDFF_PP0_/QN
net _01140_ _30607_/A2 _30607_/A3 _46759_/A u_regs.status_copy\[17\]$_SDFF_PP0_/QN u_regs.status_copy\[40\]$_SDFF_PP0_/SI
net _01141_ _30611_/A2 _30611_/A3 _46760_/A u_regs.status_copy\[16\]$_SDFF_PP0_/SI u_regs.status_copy\[18\]$_SDFF_PP0_/QN
net _01142_ _30617_/B1 _46761_/A u_regs.status_copy\[17\]$_SDFF_PP0_/SI u_regs.status_copy\[19\]$_SDFF_PP0_/QN
net _01143_ _30621_/A2 _30621_/A3 _46762_/A u_regs.status_copy\[19\]$_SDFF_PP0_/SI u_regs.status_copy\[20\]$_SDFF_PP0_/QN
net _01144_ _30625_/A2 _30625_/A3 _46748_/A u_regs.status_copy\[21\]$_SDFF_PP0_/QN u_regs.status_copy\[24\]$_SDFF_PP0_/SI
net _01145_ _30629_/A2 _30629_/A3 _46747_/A u_regs.status_copy\[22\]$_SDFF_PP0_/QN u_regs.status_copy\[23\]$_SDFF_PP0_/SI
net _01146_ _30631_/A2 _30631_/A3 _46750_/A u_regs.status_copy\[20\]$_SDFF_PP0_/SI u_regs.status_copy\[23\]$_SDFF_PP0_/QN
net _01147_ _30637_/A2 _30637_/A3 _46749_/A u_regs.status_copy\[24\]$_SDFF_PP0_/QN u_regs.status_copy\[6\]$_SDFF_PP0_/SI
net _01148_ _30641_/B3 _46743_/A u_regs.status_copy\[25\]$_SDFF_PP0_/QN u_regs.status_copy\[8\]$_SDFF_PP0_/SI
net _01149_ _30645_/B2 _30645_/B3 _46742_/A u_regs.status_copy\[26\]$_SDFF_PP0_/QN u_regs.status_copy\[9\]$_SDFF_PP0_/SI
net _01150_ _30649_/B2 _30649_/B3 _46744_/A u_regs.status_copy\[26\]$_SDFF_PP0_/SI u_regs.status_copy\[27\]$_SDFF_PP0_/QN
net _01151_ _30653_/B2 _30653_/B3 _46745_/A u_regs.status_copy\[28\]$_SDFF_PP0_/QN u_regs.status_copy\[29\]$_SDFF_PP0_/SI
net _01152_ _30657_/A2 _30657_/A3 _46754_/A u_regs.status_copy\[29\]$_SDFF_PP0_/QN u_regs.status_copy\[31\]$_SDFF_PP0_/SI
net _01153_ _30661_/B2 _30661_/B3 _46752_/A u_regs.status_copy\[14\]$_SDFF_PP0_/SI u_regs.status_copy\[30\]$_SDFF_PP0_/QN
net _01154_ _30665_/B2 _30665_/B3 _46753_/A u_regs.status_copy\[30\]$_SDFF_PP0_/SI u_regs.status_copy\[31\]$_SDFF_PP0_/QN
net _01155_ _30582_/B3 _46789_/A _46791_/B1 u_regs.status_copy\[32\]$_SDFF_PP0_/QN u_regs.status_copy\[35\]$_SDFF_PP0_/SI
net _01156_ _30602_/B2 _30602_/B3 _46792_/A u_regs.status_copy\[33\]$_SDFF_PP0_/QN u_regs.status_copy\[68\]$_SDFF_PP0_/SI
net _01157_ _30610_/B2 _30610_/B3 _46793_/A u_regs.status_copy\[34\]$_SDFF_PP0_/QN u_regs.status_copy\[37\]$_SDFF_PP0_/SI
net _01158_ _30617_/A1 _46794_/A u_regs.status_copy\[34\]$_SDFF_PP0_/SI u_regs.status_copy\[35\]$_SDFF_PP0_/QN
net _01159_ _30620_/B2 _30620_/B3 _46795_/A u_regs.status_copy\[33\]$_SDFF_PP0_/SI u_regs.status_copy\[36\]$_SDFF_PP0_/QN
net _01160_ _30624_/B2 _30624_/B3 _46779_/A u_regs.status_copy\[37\]$_SDFF_PP0_/QN u_regs.status_copy\[38\]$_SDFF_PP0_/SI
net _01161_ _30628_/B2 _30628_/B3 _46778_/A u_regs.status_copy\[38\]$_SDFF_PP0_/QN u_regs.status_copy\[39\]$_SDFF_PP0_/SI
net _01162_ _30633_/B2 _30633_/B3 _46781_/A u_regs.status_copy\[36\]$_SDFF_PP0_/SI u_regs.status_copy\[39\]$_SDFF_PP0_/QN
net _01163_ _30636_/B2 _30636_/B3 _46780_/A u_regs.status_copy\[40\]$_SDFF_PP0_/QN u_regs.status_copy\[42\]$_SDFF_PP0_/SI
net _01164_ _30640_/B2 _30640_/B3 _46783_/A u_regs.status_copy\[1\]$_SDFF_PP0_/SI u_regs.status_copy\[41\]$_SDFF_PP0_/QN
net _01165_ _30644_/B2 _30644_/B3 _46786_/A u_regs.status_copy\[42\]$_SDFF_PP0_/QN u_regs.status_copy\[44\]$_SDFF_PP0_/SI
net _01166_ _30648_/B2 _46784_/A u_regs.status_copy\[43\]$_SDFF_PP0_/QN u_regs.status_copy\[45\]$_SDFF_PP0_/SI
net _01167_ _30652_/B2 _30652_/B3 _46785_/A u_regs.status_copy\[41\]$_SDFF_PP0_/SI u_regs.status_copy\[44\]$_SDFF_PP0_/QN
net _01168_ _30656_/B2 _30656_/B3 _46799_/B u_regs.status_copy\[45\]$_SDFF_PP0_/QN u_regs.status_copy\[47\]$_SDFF_PP0_/SI
net _01169_ _30660_/B2 _30660_/B3 _46800_/B u_regs.status_copy\[46\]$_SDFF_PP0_/QN u_regs.status_copy\[4\]$_SDFF_PP0_/SI
net _01170_ _30664_/B2 _30664_/B3 _46798_/B u_regs.status_copy\[46\]$_SDFF_PP0_/SI u_regs.status_copy\[47\]$_SDFF_PP0_/QN
net _01171_ _30667_/B2 _46825_/A _46827_/B1 u_regs.status_copy\[48\]$_SDFF_PP0_/QN u_regs.status_copy\[96\]$_SDFF_PP0_/SI
net _01172_ _30668_/B2 _46828_/A u_regs.status_copy\[49\]$_SDFF_PP0_/QN u_regs.status_copy\[57\]$_SDFF_PP0_/SI
net _01173_ _30670_/A2 _30670_/A3 _46829_/A u_regs.status_copy\[50\]$_SDFF_PP0_/QN u_regs.status_copy\[51\]$_SDFF_PP0_/SI
net _01174_ _30672_/B2 _46830_/A u_regs.status_copy\[51\]$_SDFF_PP0_/QN u_regs.status_copy\[52\]$_SDFF_PP0_/SI
net _01175_ _30673_/B2 _46831_/A u_regs.status_copy\[52\]$_SDFF_PP0_/QN u_regs.status_copy\[83\]$_SDFF_PP0_/SI
net _01176_ _30674_/B2 _46817_/A u_regs.status_copy\[53\]$_SDFF_PP0_/QN u_regs.status_copy\[86\]$_SDFF_PP0_/SI
net _01177_ _30675_/A2 _30675_/A3 _46816_/A u_regs.status_copy\[53\]$_SDFF_PP0_/SI u_regs.status_copy\[54\]$_SDFF_PP0_/QN
net _01178_ _30677_/B2 _46819_/A u_regs.status_copy\[54\]$_SDFF_PP0_/SI u_regs.status_copy\[55\]$_SDFF_PP0_/QN
net _01179_ _30678_/A2 _30678_/A3 _46818_/A u_regs.status_copy\[56\]$_SDFF_PP0_/QN u_regs.status_copy\[97\]$_SDFF_PP0_/SI
net _01180_ _30680_/A2 _30680_/A3 _46812_/A u_regs.status_copy\[57\]$_SDFF_PP0_/QN u_regs.status_copy\[62\]$_SDFF_PP0_/SI
net _01181_ _30682_/A2 _30682_/A3 _46811_/A u_regs.status_copy\[58\]$_SDFF_PP0_/QN u_regs.status_copy\[63\]$_SDFF_PP0_/SI
net _01182_ _30684_/B2 _46813_/A u_regs.status_copy\[59\]$_SDFF_PP0_/QN u_regs.status_copy\[60\]$_SDFF_PP0_/SI
net _01183_ _30685_/A2 _30685_/A3 _46814_/A u_regs.status_copy\[56\]$_SDFF_PP0_/SI u_regs.status_copy\[60\]$_SDFF_PP0_/QN
net _01184_ _30687_/B2 _46823_/A u_regs.read_data_q\[21\]$_SDFF_PP0_/SI u_regs.status_copy\[61\]$_SDFF_PP0_/QN
net _01185_ _30688_/A2 _30688_/A3 _46821_/A u_regs.status_copy\[58\]$_SDFF_PP0_/SI u_regs.status_copy\[62\]$_SDFF_PP0_/QN
net _01186_ _30690_/B2 _46822_/A u_regs.status_copy\[61\]$_SDFF_PP0_/SI u_regs.status_copy\[63\]$_SDFF_PP0_/QN
net _01344_ _30924_/A _31210_/A3 _31212_/A1 u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_/SI
net _01345_ _30926_/A _31212_/A2 u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_/QN u_regs.status_held\[17\]$_DFFE_PP_/SI
net _01346_ _30928_/A u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_/QN u_regs.status_held\[18\]$_DFFE_PP_/SI
net _01347_ _30930_/A _31218_/B u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_/QN u_regs.status_held\[19\]$_DFFE_PP_/SI
net _01348_ _30932_/A _31221_/B u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_/QN u_regs.status_held\[20\]$_DFFE_PP_/SI
net _01349_ _30934_/A _31225_/B _31226_/A u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_/QN
net _01350_ _30936_/A u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_/QN u_regs.status_held\[21\]$_DFFE_PP_/SI
net _01351_ _30938_/A _31233_/B u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_/QN u_regs.status_held\[24\]$_DFFE_PP_/SI
net _01352_ _30940_/A _31237_/A2 u_fetch.bitmap_entry_q\[3\]\[57\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_/QN
net _01353_ _30942_/A u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_/QN u_regs.status_held\[25\]$_DFFE_PP_/SI
net _01354_ _30944_/A u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_/SI
net _01355_ _30946_/A _31247_/B u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_/QN u_regs.status_held\[26\]$_DFFE_PP_/SI
net _01356_ _30948_/A _31251_/B u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_/QN u_regs.status_held\[28\]$_DFFE_PP_/SI
net _01357_ _30950_/A _31255_/B u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_/QN u_regs.status_held\[30\]$_DFFE_PP_/SI
net _01358_ _30952_/A _31259_/A2 _31261_/C2 u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_/QN
net _01359_ _30954_/A _31261_/B1 u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_/QN u_regs.status_held\[12\]$_DFFE_PP_/SI
net _01360_ _30956_/A u_regs.status_held\[66\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[0\]$_DFF_P_/QN
net _01361_ _30958_/A u_regs.status_held\[38\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[1\]$_DFF_P_/QN
net _01362_ _30960_/A _31270_/B u_regs.status_held\[64\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[2\]$_DFF_P_/QN
net _01363_ _30962_/A _31273_/B u_regs.status_held\[35\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[3\]$_DFF_P_/QN
net _01364_ _30964_/A _31276_/B u_regs.status_held\[39\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[4\]$_DFF_P_/QN
net _01365_ _30966_/A _31279_/B _31281_/C u_fetch.value_count_q\[3\]$_DFF_P_/SI u_tiles.read_error_count_q\[5\]$_DFF_P_/QN
net _01366_ _30968_/A _31281_/B u_regs.holdoff_count\[2\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[6\]$_DFF_P_/QN
net _01367_ _30970_/A _31285_/B u_tiles.read_error_count_q\[7\]$_DFF_P_/QN u_tiles.row_count_q\[2\]$_DFF_P_/SI
net _01368_ _30972_/A _31288_/B u_tiles.read_error_count_q\[5\]$_DFF_P_/SI u_tiles.read_error_count_q\[8\]$_DFF_P_/QN
net _01369_ _30974_/A _31291_/B u_tiles.read_error_count_q\[8\]$_DFF_P_/SI u_tiles.read_error_count_q\[9\]$_DFF_P_/QN
net _01370_ _30976_/A _31294_/B _31296_/C u_tiles.read_error_count_q\[10\]$_DFF_P_/QN u_tiles.read_error_count_q\[9\]$_DFF_P_/SI
net _01371_ _30978_/A _31296_/B u_tiles.read_error_count_q\[11\]$_DFF_P_/QN u_tiles.read_error_count_q\[12\]$_DFF_P_/SI
net _01372_ _30980_/A _31300_/B u_fetch.value_count_q\[2\]$_DFF_P_/SI u_tiles.read_error_count_q\[12\]$_DFF_P_/QN
net _01373_ _30982_/A _31303_/B u_tiles.read_error_count_q\[11\]$_DFF_P_/SI u_tiles.read_error_count_q\[13\]$_DFF_P_/QN
net _01374_ _30984_/A _31306_/B u_tiles.read_error_count_q\[13\]$_DFF_P_/SI u_tiles.read_error_count_q\[14\]$_DFF_P_/QN
net _01375_ _30986_/B1 _31308_/A _31309_/A1 u_fetch.value_pop_q\[1\]$_DFF_P_/SI u_tiles.read_error_count_q\[15\]$_DFF_P_/QN
net _01377_ _30988_/A u_regs.status_held\[49\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[1\]$_DFF_P_/QN
net _01378_ _30990_/A u_tiles.release_error_count_q\[1\]$_DFF_P_/SI u_tiles.release_error_count_q\[2\]$_DFF_P_/QN
net _01379_ _30992_/A u_regs.status_held\[50\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[3\]$_DFF_P_/QN
net _01380_ _30994_/A u_tiles.release_error_count_q\[3\]$_DFF_P_/SI u_tiles.release_error_count_q\[4\]$_DFF_P_/QN
net _01381_ _30996_/A u_tiles.release_error_count_q\[5\]$_DFF_P_/QN u_tiles.release_error_count_q\[7\]$_DFF_P_/SI
net _01382_ _30998_/A u_regs.status_held\[97\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[6\]$_DFF_P_/QN
net _01383_ _31000_/A u_tiles.release_error_count_q\[6\]$_DFF_P_/SI u_tiles.release_error_count_q\[7\]$_DFF_P_/QN
net _01384_ _31002_/A _31333_/B u_tiles.release_error_count_q\[8\]$_DFF_P_/QN u_tiles.release_error_count_q\[9\]$_DFF_P_/SI
net _01385_ _31004_/A _31336_/A1 u_regs.status_held\[88\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[9\]$_DFF_P_/QN
net _01386_ _31006_/A u_regs.status_held\[56\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[10\]$_DFF_P_/QN
net _01387_ _31008_/A _31340_/B u_tiles.release_error_count_q\[10\]$_DFF_P_/SI u_tiles.release_error_count_q\[11\]$_DFF_P_/QN
net _01388_ _31010_/A _31343_/B u_regs.status_held\[54\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[12\]$_DFF_P_/QN
net _01389_ _31012_/A _31346_/B hold8787/A u_tiles.release_error_count_q\[13\]$_DFF_P_/QN
net _01390_ _31014_/A _31349_/B u_tiles.release_error_count_q\[13\]$_DFF_P_/SI u_tiles.release_error_count_q\[14\]$_DFF_P_/QN
net _01391_ _31016_/A _31353_/A1 u_ingress.value_beats_q\[8\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[15\]$_DFF_P_/QN
net _07184_ _30585_/B3 _46776_/B u_regs.fill_error$_SDFF_PP0_/QN u_regs.read_data_q\[2\]$_SDFF_PP0_/SI
net _07185_ _30607_/C1 _46809_/A2 _46809_/A3 u_regs.read_error$_SDFF_PP0_/QN u_regs.status_idle_seen$_SDFFE_PP0P_/SI
net _07186_ _30611_/C1 _46839_/B u_regs.read_data_q\[3\]$_SDFF_PP0_/SI u_regs.release_error$_SDFF_PP0_/QN
net _10927_ _30583_/A u_regs.u_revision.g_bit\[0\].g_tie.u_cell/H
net _10946_ _30601_/A u_regs.u_revision.g_bit\[1\].g_tie.u_cell/L
net _11512_ _31148_/A _31208_/A2 remap7634/Y
net _11629_ _31264_/Y _31265_/A _31267_/B _31269_/A1
net _11675_ _31310_/CON _31312_/B _31314_/A1
net _11676_ _31310_/SN _31311_/B
net spare_01_04_low spare_01_04_and20/A spare_01_04_and20/B spare_01_04_and21/A spare_01_04_and21/B spare_01_04_and40/A spare_01_04_and40/B spare_01_04_and40/C spare_01_04_and40/D spare_01_04_aoi220/A1 spare_01_04_aoi220/A2 spare_01_04_aoi220/B1 spare_01_04_aoi220/B2 spare_01_04_buf0/A spare_01_04_flop0/CLK spare_01_04_flop0/D spare_01_04_inv0/A spare_01_04_inv1/A spare_01_04_nand20/A spare_01_04_nand20/B spare_01_04_nand21/A spare_01_04_nand21/B spare_01_04_nand40/A spare_01_04_nand40/B spare_01_04_nand40/C spare_01_04_nand40/D spare_01_04_nor20/A spare_01_04_nor20/B spare_01_04_nor21/A spare_01_04_nor21/B spare_01_04_nor40/A spare_01_04_nor40/B spare_01_04_nor40/C spare_01_04_nor40/D spare_01_04_nor41/A spare_01_04_nor41/B spare_01_04_nor41/C spare_01_04_nor41/D spare_01_04_nor42/A spare_01_04_nor42/B spare_01_04_nor42/C spare_01_04_nor42/D spare_01_04_nor43/A spare_01_04_nor43/B spare_01_04_nor43/C spare_01_04_nor43/D spare_01_04_oai220/A1 spare_01_04_oai220/A2 spare_01_04_oai220/B1 spare_01_04_oai220/B2 spare_01_04_or20/A spare_01_04_or20/B spare_01_04_or21/A spare_01_04_or21/B spare_01_04_tielo0/L spare_01_04_xnor20/A spare_01_04_xnor20/B spare_01_04_xor20/A spare_01_04_xor20/B
net spare_01_05_low spare_01_05_and20/A spare_01_05_and20/B spare_01_05_and21/A spare_01_05_and21/B spare_01_05_and40/A spare_01_05_and40/B spare_01_05_and40/C spare_01_05_and40/D spare_01_05_aoi220/A1 spare_01_05_aoi220/A2 spare_01_05_aoi220/B1 spare_01_05_aoi220/B2 spare_01_05_buf0/A spare_01_05_flop0/CLK spare_01_05_flop0/D spare_01_05_inv0/A spare_01_05_inv1/A spare_01_05_nand20/A spare_01_05_nand20/B spare_01_05_nand21/A spare_01_05_nand21/B spare_01_05_nand40/A spare_01_05_nand40/B spare_01_05_nand40/C spare_01_05_nand40/D spare_01_05_nor20/A spare_01_05_nor20/B spare_01_05_nor21/A spare_01_05_nor21/B spare_01_05_nor40/A spare_01_05_nor40/B spare_01_05_nor40/C spare_01_05_nor40/D spare_01_05_nor41/A spare_01_05_nor41/B spare_01_05_nor41/C spare_01_05_nor41/D spare_01_05_nor42/A spare_01_05_nor42/B spare_01_05_nor42/C spare_01_05_nor42/D spare_01_05_nor43/A spare_01_05_nor43/B spare_01_05_nor43/C spare_01_05_nor43/D spare_01_05_oai220/A1 spare_01_05_oai220/A2 spare_01_05_oai220/B1 spare_01_05_oai220/B2 spare_01_05_or20/A spare_01_05_or20/B spare_01_05_or21/A spare_01_05_or21/B spare_01_05_tielo0/L spare_01_05_xnor20/A spare_01_05_xnor20/B spare_01_05_xor20/A spare_01_05_xor20/B
net spare_01_06_low spare_01_06_and20/A spare_01_06_and20/B spare_01_06_and21/A spare_01_06_and21/B spare_01_06_and40/A spare_01_06_and40/B spare_01_06_and40/C spare_01_06_and40/D spare_01_06_aoi220/A1 spare_01_06_aoi220/A2 spare_01_06_aoi220/B1 spare_01_06_aoi220/B2 spare_01_06_buf0/A spare_01_06_flop0/CLK spare_01_06_flop0/D spare_01_06_inv0/A spare_01_06_inv1/A spare_01_06_nand20/A spare_01_06_nand20/B spare_01_06_nand21/A spare_01_06_nand21/B spare_01_06_nand40/A spare_01_06_nand40/B spare_01_06_nand40/C spare_01_06_nand40/D spare_01_06_nor20/A spare_01_06_nor20/B spare_01_06_nor21/A spare_01_06_nor21/B spare_01_06_nor40/A spare_01_06_nor40/B spare_01_06_nor40/C spare_01_06_nor40/D spare_01_06_nor41/A spare_01_06_nor41/B spare_01_06_nor41/C spare_01_06_nor41/D spare_01_06_nor42/A spare_01_06_nor42/B spare_01_06_nor42/C spare_01_06_nor42/D spare_01_06_nor43/A spare_01_06_nor43/B spare_01_06_nor43/C spare_01_06_nor43/D spare_01_06_oai220/A1 spare_01_06_oai220/A2 spare_01_06_oai220/B1 spare_01_06_oai220/B2 spare_01_06_or20/A spare_01_06_or20/B spare_01_06_or21/A spare_01_06_or21/B spare_01_06_tielo0/L spare_01_06_xnor20/A spare_01_06_xnor20/B spare_01_06_xor20/A spare_01_06_xor20/B
net spare_02_03_low spare_02_03_and20/A spare_02_03_and20/B spare_02_03_and21/A spare_02_03_and21/B spare_02_03_and40/A spare_02_03_and40/B spare_02_03_and40/C spare_02_03_and40/D spare_02_03_aoi220/A1 spare_02_03_aoi220/A2 spare_02_03_aoi220/B1 spare_02_03_aoi220/B2 spare_02_03_buf0/A spare_02_03_flop0/CLK spare_02_03_flop0/D spare_02_03_inv0/A spare_02_03_inv1/A spare_02_03_nand20/A spare_02_03_nand20/B spare_02_03_nand21/A spare_02_03_nand21/B spare_02_03_nand40/A spare_02_03_nand40/B spare_02_03_nand40/C spare_02_03_nand40/D spare_02_03_nor20/A spare_02_03_nor20/B spare_02_03_nor21/A spare_02_03_nor21/B spare_02_03_nor40/A spare_02_03_nor40/B spare_02_03_nor40/C spare_02_03_nor40/D spare_02_03_nor41/A spare_02_03_nor41/B spare_02_03_nor41/C spare_02_03_nor41/D spare_02_03_nor42/A spare_02_03_nor42/B spare_02_03_nor42/C spare_02_03_nor42/D spare_02_03_nor43/A spare_02_03_nor43/B spare_02_03_nor43/C spare_02_03_nor43/D spare_02_03_oai220/A1 spare_02_03_oai220/A2 spare_02_03_oai220/B1 spare_02_03_oai220/B2 spare_02_03_or20/A spare_02_03_or20/B spare_02_03_or21/A spare_02_03_or21/B spare_02_03_tielo0/L spare_02_03_xnor20/A spare_02_03_xnor20/B spare_02_03_xor20/A spare_02_03_xor20/B
net spare_02_04_low spare_02_04_and20/A spare_02_04_and20/B spare_02_04_and21/A spare_02_04_and21/B spare_02_04_and40/A spare_02_04_and40/B spare_02_04_and40/C spare_02_04_and40/D spare_02_04_aoi220/A1 spare_02_04_aoi220/A2 spare_02_04_aoi220/B1 spare_02_04_aoi220/B2 spare_02_04_buf0/A spare_02_04_flop0/CLK spare_02_04_flop0/D spare_02_04_inv0/A spare_02_04_inv1/A spare_02_04_nand20/A spare_02_04_nand20/B spare_02_04_nand21/A spare_02_04_nand21/B spare_02_04_nand40/A spare_02_04_nand40/B spare_02_04_nand40/C spare_02_04_nand40/D spare_02_04_nor20/A spare_02_04_nor20/B spare_02_04_nor21/A spare_02_04_nor21/B spare_02_04_nor40/A spare_02_04_nor40/B spare_02_04_nor40/C spare_02_04_nor40/D spare_02_04_nor41/A spare_02_04_nor41/B spare_02_04_nor41/C spare_02_04_nor41/D spare_02_04_nor42/A spare_02_04_nor42/B spare_02_04_nor42/C spare_02_04_nor42/D spare_02_04_nor43/A spare_02_04_nor43/B spare_02_04_nor43/C spare_02_04_nor43/D spare_02_04_oai220/A1 spare_02_04_oai220/A2 spare_02_04_oai220/B1 spare_02_04_oai220/B2 spare_02_04_or20/A spare_02_04_or20/B spare_02_04_or21/A spare_02_04_or21/B spare_02_04_tielo0/L spare_02_04_xnor20/A spare_02_04_xnor20/B spare_02_04_xor20/A spare_02_04_xor20/B
net spare_02_05_low spare_02_05_and20/A spare_02_05_and20/B spare_02_05_and21/A spare_02_05_and21/B spare_02_05_and40/A spare_02_05_and40/B spare_02_05_and40/C spare_02_05_and40/D spare_02_05_aoi220/A1 spare_02_05_aoi220/A2 spare_02_05_aoi220/B1 spare_02_05_aoi220/B2 spare_02_05_buf0/A spare_02_05_flop0/CLK spare_02_05_flop0/D spare_02_05_inv0/A spare_02_05_inv1/A spare_02_05_nand20/A spare_02_05_nand20/B spare_02_05_nand21/A spare_02_05_nand21/B spare_02_05_nand40/A spare_02_05_nand40/B spare_02_05_nand40/C spare_02_05_nand40/D spare_02_05_nor20/A spare_02_05_nor20/B spare_02_05_nor21/A spare_02_05_nor21/B spare_02_05_nor40/A spare_02_05_nor40/B spare_02_05_nor40/C spare_02_05_nor40/D spare_02_05_nor41/A spare_02_05_nor41/B spare_02_05_nor41/C spare_02_05_nor41/D spare_02_05_nor42/A spare_02_05_nor42/B spare_02_05_nor42/C spare_02_05_nor42/D spare_02_05_nor43/A spare_02_05_nor43/B spare_02_05_nor43/C spare_02_05_nor43/D spare_02_05_oai220/A1 spare_02_05_oai220/A2 spare_02_05_oai220/B1 spare_02_05_oai220/B2 spare_02_05_or20/A spare_02_05_or20/B spare_02_05_or21/A spare_02_05_or21/B spare_02_05_tielo0/L spare_02_05_xnor20/A spare_02_05_xnor20/B spare_02_05_xor20/A spare_02_05_xor20/B
net spare_02_06_low spare_02_06_and20/A spare_02_06_and20/B spare_02_06_and21/A spare_02_06_and21/B spare_02_06_and40/A spare_02_06_and40/B spare_02_06_and40/C spare_02_06_and40/D spare_02_06_aoi220/A1 spare_02_06_aoi220/A2 spare_02_06_aoi220/B1 spare_02_06_aoi220/B2 spare_02_06_buf0/A spare_02_06_flop0/CLK spare_02_06_flop0/D spare_02_06_inv0/A spare_02_06_inv1/A spare_02_06_nand20/A spare_02_06_nand20/B spare_02_06_nand21/A spare_02_06_nand21/B spare_02_06_nand40/A spare_02_06_nand40/B spare_02_06_nand40/C spare_02_06_nand40/D spare_02_06_nor20/A spare_02_06_nor20/B spare_02_06_nor21/A spare_02_06_nor21/B spare_02_06_nor40/A spare_02_06_nor40/B spare_02_06_nor40/C spare_02_06_nor40/D spare_02_06_nor41/A spare_02_06_nor41/B spare_02_06_nor41/C spare_02_06_nor41/D spare_02_06_nor42/A spare_02_06_nor42/B spare_02_06_nor42/C spare_02_06_nor42/D spare_02_06_nor43/A spare_02_06_nor43/B spare_02_06_nor43/C spare_02_06_nor43/D spare_02_06_oai220/A1 spare_02_06_oai220/A2 spare_02_06_oai220/B1 spare_02_06_oai220/B2 spare_02_06_or20/A spare_02_06_or20/B spare_02_06_or21/A spare_02_06_or21/B spare_02_06_tielo0/L spare_02_06_xnor20/A spare_02_06_xnor20/B spare_02_06_xor20/A spare_02_06_xor20/B
