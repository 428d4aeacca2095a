# written by make metal-digest from build/eco_1g25/final.def: what patch_wdu_1g25.tcl reads of it
inst _31538_ INVx1_ASAP7_75t_R 69822 12690 MX A=_11796_ VDD=VDD VSS=VSS Y=_11797_
inst _31540_ OA331x1_ASAP7_75t_R 69984 12690 MX A1=net680 A2=net681 A3=_11797_ B1=net680 B2=_11221_ B3=_07184_ C1=_11798_ VDD=VDD VSS=VSS Y=_11799_
inst _31552_ INVx1_ASAP7_75t_R 75600 19440 R0 A=_11811_ VDD=VDD VSS=VSS Y=_11812_
inst _31561_ OA332x1_ASAP7_75t_R 75330 15120 R0 A1=_11818_ A2=_07185_ A3=_07185_ B1=_11805_ B2=_11794_ B3=_01140_ C1=net4814 C2=_01188_ VDD=VDD VSS=VSS Y=_11821_
inst _31566_ OA332x1_ASAP7_75t_R 75492 16470 MX A1=net4814 A2=_01189_ A3=_01189_ B1=_07186_ B2=_11818_ B3=_11818_ C1=_01141_ C2=_11826_ VDD=VDD VSS=VSS Y=_11827_
inst _31567_ NAND2x1_ASAP7_75t_R 75168 16470 R180 A=_11825_ B=_11827_ VDD=VDD VSS=VSS Y=_11828_
inst _32157_ AO21x2_ASAP7_75t_SL 80082 165240 MY A1=net4540 A2=_12372_ B=net7311 VDD=VDD VSS=VSS Y=_12433_
inst _32314_ AND2x2_ASAP7_75t_L 84348 21600 MY A=_12166_ B=net10413 VDD=VDD VSS=VSS Y=_12592_
inst _32315_ INVx1_ASAP7_75t_L 84240 21330 R180 A=_12592_ VDD=VDD VSS=VSS Y=_12593_
inst _32318_ OA211x2_ASAP7_75t_R 83916 21060 R0 A1=_12592_ A2=_12168_ B=net5640 C=_12595_ VDD=VDD VSS=VSS Y=_12596_
inst _32356_ FAx1_ASAP7_75t_L 81432 32400 R0 A=net5844 B=net5843 CI=_01376_ CON=_12634_ SN=_12635_ VDD=VDD VSS=VSS
inst _32357_ AND2x2_ASAP7_75t_R 83268 32400 R0 A=net5624 B=_12635_ VDD=VDD VSS=VSS Y=_12636_
inst _32358_ AND2x2_ASAP7_75t_L 76032 31860 MY A=_12199_ B=_12634_ VDD=VDD VSS=VSS Y=_12637_
inst _32360_ OA211x2_ASAP7_75t_R 75600 31860 MY A1=_12634_ A2=_12199_ B=_12638_ C=net5633 VDD=VDD VSS=VSS Y=_12639_
inst spare_01_00_nand40 NAND4xp75_ASAP7_75t_L 60804 8910 MX A=spare_01_00_low B=spare_01_00_low C=spare_01_00_low D=spare_01_00_low VDD=VDD VSS=VSS Y=-
inst spare_01_00_nor40 NOR4xp75_ASAP7_75t_L 58806 9720 R0 A=spare_01_00_low B=spare_01_00_low C=spare_01_00_low D=spare_01_00_low VDD=VDD VSS=VSS Y=-
inst spare_01_00_nor41 NOR4xp75_ASAP7_75t_L 59616 6750 MX A=spare_01_00_low B=spare_01_00_low C=spare_01_00_low D=spare_01_00_low VDD=VDD VSS=VSS Y=-
inst spare_01_00_nor42 NOR4xp75_ASAP7_75t_L 60048 9450 MX A=spare_01_00_low B=spare_01_00_low C=spare_01_00_low D=spare_01_00_low VDD=VDD VSS=VSS Y=-
inst spare_01_00_nor43 NOR4xp75_ASAP7_75t_L 60588 7560 R0 A=spare_01_00_low B=spare_01_00_low C=spare_01_00_low D=spare_01_00_low VDD=VDD VSS=VSS Y=-
inst spare_01_01_and20 AND2x2_ASAP7_75t_L 56646 38610 MX A=spare_01_01_low B=spare_01_01_low VDD=VDD VSS=VSS Y=-
inst spare_01_01_nand40 NAND4xp75_ASAP7_75t_L 61614 37260 R0 A=spare_01_01_low B=spare_01_01_low C=spare_01_01_low D=spare_01_01_low VDD=VDD VSS=VSS Y=-
inst spare_01_01_nor40 NOR4xp75_ASAP7_75t_L 59238 38340 MY A=spare_01_01_low B=spare_01_01_low C=spare_01_01_low D=spare_01_01_low VDD=VDD VSS=VSS Y=-
inst spare_01_01_nor41 NOR4xp75_ASAP7_75t_L 59400 35910 MX A=spare_01_01_low B=spare_01_01_low C=spare_01_01_low D=spare_01_01_low VDD=VDD VSS=VSS Y=-
inst spare_01_01_nor42 NOR4xp75_ASAP7_75t_L 60534 38340 R0 A=spare_01_01_low B=spare_01_01_low C=spare_01_01_low D=spare_01_01_low VDD=VDD VSS=VSS Y=-
inst spare_01_01_nor43 NOR4xp75_ASAP7_75t_L 61074 35640 R0 A=spare_01_01_low B=spare_01_01_low C=spare_01_01_low D=spare_01_01_low VDD=VDD VSS=VSS Y=-
inst spare_01_01_or20 OR2x2_ASAP7_75t_L 57510 38610 MX A=spare_01_01_low B=spare_01_01_low VDD=VDD VSS=VSS Y=-
inst spare_01_03_buf0 BUFx2_ASAP7_75t_L 55890 92610 R180 A=spare_01_03_low VDD=VDD VSS=VSS Y=-
inst spare_02_00_and20 AND2x2_ASAP7_75t_L 84996 10260 R0 A=spare_02_00_low B=spare_02_00_low VDD=VDD VSS=VSS Y=-
inst spare_02_00_nand40 NAND4xp75_ASAP7_75t_L 89046 9720 R0 A=spare_02_00_low B=spare_02_00_low C=spare_02_00_low D=spare_02_00_low VDD=VDD VSS=VSS Y=-
inst spare_02_00_nor40 NOR4xp75_ASAP7_75t_L 85968 9720 R0 A=spare_02_00_low B=spare_02_00_low C=spare_02_00_low D=spare_02_00_low VDD=VDD VSS=VSS Y=-
inst spare_02_00_nor41 NOR4xp75_ASAP7_75t_L 87156 9720 R0 A=spare_02_00_low B=spare_02_00_low C=spare_02_00_low D=spare_02_00_low VDD=VDD VSS=VSS Y=-
inst spare_02_00_nor42 NOR4xp75_ASAP7_75t_L 86724 9990 MX A=spare_02_00_low B=spare_02_00_low C=spare_02_00_low D=spare_02_00_low VDD=VDD VSS=VSS Y=-
inst spare_02_00_nor43 NOR4xp75_ASAP7_75t_L 88290 9720 R0 A=spare_02_00_low B=spare_02_00_low C=spare_02_00_low D=spare_02_00_low VDD=VDD VSS=VSS Y=-
inst spare_02_01_and20 AND2x2_ASAP7_75t_L 84024 36450 R180 A=spare_02_01_low B=spare_02_01_low VDD=VDD VSS=VSS Y=-
inst spare_02_01_and21 AND2x2_ASAP7_75t_L 84078 36720 MY A=spare_02_01_low B=spare_02_01_low VDD=VDD VSS=VSS Y=-
inst spare_02_01_and40 AND4x1_ASAP7_75t_L 88128 36450 MX A=spare_02_01_low B=spare_02_01_low C=spare_02_01_low D=spare_02_01_low VDD=VDD VSS=VSS Y=-
inst spare_02_01_nand40 NAND4xp75_ASAP7_75t_L 87750 36720 R0 A=spare_02_01_low B=spare_02_01_low C=spare_02_01_low D=spare_02_01_low VDD=VDD VSS=VSS Y=-
inst spare_02_01_nor40 NOR4xp75_ASAP7_75t_L 86238 36720 R0 A=spare_02_01_low B=spare_02_01_low C=spare_02_01_low D=spare_02_01_low VDD=VDD VSS=VSS Y=-
inst spare_02_01_nor41 NOR4xp75_ASAP7_75t_L 86508 36450 MX A=spare_02_01_low B=spare_02_01_low C=spare_02_01_low D=spare_02_01_low VDD=VDD VSS=VSS Y=-
inst spare_02_01_nor42 NOR4xp75_ASAP7_75t_L 86994 36720 R0 A=spare_02_01_low B=spare_02_01_low C=spare_02_01_low D=spare_02_01_low VDD=VDD VSS=VSS Y=-
inst spare_02_01_nor43 NOR4xp75_ASAP7_75t_L 87264 36450 MX A=spare_02_01_low B=spare_02_01_low C=spare_02_01_low D=spare_02_01_low VDD=VDD VSS=VSS Y=-
inst spare_02_01_or20 OR2x2_ASAP7_75t_L 83754 36720 R0 A=spare_02_01_low B=spare_02_01_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_and20 AND2x2_ASAP7_75t_L 84456 149580 R0 A=spare_02_05_low B=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_03_00_and20 AND2x2_ASAP7_75t_L 111564 9990 MX A=spare_03_00_low B=spare_03_00_low VDD=VDD VSS=VSS Y=-
inst spare_03_00_nand40 NAND4xp75_ASAP7_75t_L 116478 10260 R0 A=spare_03_00_low B=spare_03_00_low C=spare_03_00_low D=spare_03_00_low VDD=VDD VSS=VSS Y=-
inst spare_03_00_nor40 NOR4xp75_ASAP7_75t_L 114102 9720 R0 A=spare_03_00_low B=spare_03_00_low C=spare_03_00_low D=spare_03_00_low VDD=VDD VSS=VSS Y=-
inst spare_03_00_nor41 NOR4xp75_ASAP7_75t_L 114858 9720 R0 A=spare_03_00_low B=spare_03_00_low C=spare_03_00_low D=spare_03_00_low VDD=VDD VSS=VSS Y=-
inst spare_03_00_nor42 NOR4xp75_ASAP7_75t_L 115452 9990 MX A=spare_03_00_low B=spare_03_00_low C=spare_03_00_low D=spare_03_00_low VDD=VDD VSS=VSS Y=-
inst spare_03_00_nor43 NOR4xp75_ASAP7_75t_L 117072 9720 R0 A=spare_03_00_low B=spare_03_00_low C=spare_03_00_low D=spare_03_00_low VDD=VDD VSS=VSS Y=-
inst spare_03_01_and20 AND2x2_ASAP7_75t_L 112644 36450 MX A=spare_03_01_low B=spare_03_01_low VDD=VDD VSS=VSS Y=-
inst spare_03_01_nand40 NAND4xp75_ASAP7_75t_L 116100 36720 R0 A=spare_03_01_low B=spare_03_01_low C=spare_03_01_low D=spare_03_01_low VDD=VDD VSS=VSS Y=-
inst spare_03_01_nor40 NOR4xp75_ASAP7_75t_L 114534 36720 R0 A=spare_03_01_low B=spare_03_01_low C=spare_03_01_low D=spare_03_01_low VDD=VDD VSS=VSS Y=-
inst spare_03_01_nor41 NOR4xp75_ASAP7_75t_L 114804 36450 MX A=spare_03_01_low B=spare_03_01_low C=spare_03_01_low D=spare_03_01_low VDD=VDD VSS=VSS Y=-
inst spare_03_01_nor42 NOR4xp75_ASAP7_75t_L 115344 36720 R0 A=spare_03_01_low B=spare_03_01_low C=spare_03_01_low D=spare_03_01_low VDD=VDD VSS=VSS Y=-
inst spare_03_01_nor43 NOR4xp75_ASAP7_75t_L 115614 36450 MX A=spare_03_01_low B=spare_03_01_low C=spare_03_01_low D=spare_03_01_low VDD=VDD VSS=VSS Y=-
inst u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 76356 12150 MX CLK=clknet_leaf_56_clk D=_12435_ QN=_01344_ SE=net2316 SI=_01248_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 75276 8100 MY CLK=clknet_leaf_56_clk D=_12573_ QN=_01354_ SE=net2316 SI=_01253_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 77652 7560 MY CLK=clknet_leaf_60_clk D=_12577_ QN=_01355_ SE=net2316 SI=_01299_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 76518 6210 MX CLK=clknet_leaf_56_clk D=_12581_ QN=_01356_ SE=net2316 SI=_01358_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 76842 5940 MY CLK=clknet_leaf_60_clk D=_12585_ QN=net1567 SE=net2316 SI=_01355_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 75438 5940 R0 CLK=clknet_leaf_56_clk D=_12588_ QN=_01358_ SE=net2316 SI=_01354_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 75168 6480 R0 CLK=clknet_leaf_56_clk D=_12590_ QN=_01359_ SE=net2316 SI=net13782 VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 78030 12420 MY CLK=clknet_leaf_59_clk D=_12438_ QN=_01345_ SE=net2316 SI=_01348_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 76842 9990 R180 CLK=clknet_leaf_60_clk D=_12442_ QN=_01346_ SE=net2316 SI=net1567 VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 76194 11070 MX CLK=clknet_leaf_56_clk D=_12445_ QN=_01347_ SE=net2316 SI=_01244_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 77760 13500 R0 CLK=clknet_leaf_59_clk D=_12449_ QN=_01348_ SE=net2321 SI=_01298_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 79380 12690 R180 CLK=clknet_leaf_60_clk D=_12452_ QN=_01349_ SE=net2315 SI=_01300_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 78678 9180 R0 CLK=clknet_leaf_60_clk D=_12456_ QN=_01350_ SE=net2315 SI=_01304_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 77436 13230 MX CLK=clknet_leaf_59_clk D=_12459_ QN=_01351_ SE=net2321 SI=_01345_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 78246 10530 R180 CLK=clknet_leaf_60_clk D=_12462_ QN=_01352_ SE=net2316 SI=_01349_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 75978 9450 MX CLK=clknet_leaf_56_clk D=_12570_ QN=_01353_ SE=net2316 SI=_01347_ VDD=VDD VSS=VSS
inst u_regs.fill_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72684 10800 R0 CLK=clknet_leaf_2_pclk D=_27483_ QN=_07184_ SE=net2316 SI=net13943 VDD=VDD VSS=VSS
inst u_regs.read_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76518 17280 R0 CLK=clknet_leaf_2_pclk D=_27515_ QN=_07185_ SE=net2314 SI=_01099_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[16\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72306 13500 MY CLK=clknet_leaf_3__08917_ D=_11951_ QN=_01139_ SE=net2321 SI=_01140_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[17\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72576 12150 MX CLK=clknet_leaf_3__08917_ D=_11953_ QN=_01140_ SE=net2316 SI=_01142_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[18\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76680 14580 MY CLK=clknet_leaf_4__08917_ D=_11955_ QN=_01141_ SE=net2321 SI=_01147_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[19\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72576 11610 R180 CLK=clknet_leaf_3__08917_ D=_11957_ QN=_01142_ SE=net2322 SI=_01148_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[20\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73926 14310 MX CLK=clknet_leaf_3__08917_ D=_11959_ QN=_01143_ SE=net2321 SI=_01139_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[21\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72792 14580 R0 CLK=clknet_leaf_0__08917_ D=_11961_ QN=_01144_ SE=net2321 SI=_01141_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[22\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76086 10530 MX CLK=clknet_leaf_3__08917_ D=_11963_ QN=_01145_ SE=net2316 SI=_01143_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[23\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75006 14580 MY CLK=clknet_leaf_4__08917_ D=_11965_ QN=_01146_ SE=net2321 SI=_01205_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[24\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75114 14040 R0 CLK=clknet_leaf_4__08917_ D=_11967_ QN=_01147_ SE=net2321 SI=_01146_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[25\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72576 10530 MX CLK=clknet_leaf_3__08917_ D=_11969_ QN=_01148_ SE=net2322 SI=_01200_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[26\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75816 8910 R180 CLK=clknet_leaf_3__08917_ D=_11971_ QN=_01149_ SE=net2316 SI=_01145_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[27\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73224 7830 MX CLK=clknet_leaf_3__08917_ D=_11973_ QN=_01150_ SE=net2316 SI=_01153_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[28\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72630 8100 MY CLK=clknet_leaf_3__08917_ D=_11975_ QN=_01151_ SE=net2316 SI=_01150_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[29\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76086 8640 R0 CLK=clknet_leaf_3__08917_ D=_11977_ QN=_01152_ SE=net2316 SI=_01149_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[30\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73116 8640 MY CLK=clknet_leaf_3__08917_ D=_11979_ QN=_01153_ SE=net2322 SI=_01154_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[31\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74628 8370 R180 CLK=clknet_leaf_3__08917_ D=_11981_ QN=_01154_ SE=net2322 SI=_01152_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[32\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75924 19980 MY CLK=clknet_leaf_5__08917_ D=_11983_ QN=_01155_ SE=net2314 SI=_01206_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[33\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75924 19710 R180 CLK=clknet_leaf_5__08917_ D=_11985_ QN=_01156_ SE=net2314 SI=_01124_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[34\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78786 19980 MY CLK=clknet_leaf_5__08917_ D=_11987_ QN=_01157_ SE=net2324 SI=_01156_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[35\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76842 18630 R180 CLK=clknet_leaf_4__08917_ D=_11989_ QN=_01158_ SE=net2314 SI=_01160_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[36\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81108 19440 R0 CLK=clknet_leaf_5__08917_ D=_11991_ QN=_01159_ SE=net2314 SI=_01193_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[37\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77058 17820 MY CLK=clknet_leaf_4__08917_ D=_11993_ QN=_01160_ SE=net2314 SI=_01162_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[38\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76086 17010 R180 CLK=clknet_leaf_4__08917_ D=_11995_ QN=_01161_ SE=net2314 SI=net11054 VDD=VDD VSS=VSS
inst u_regs.status_copy\[39\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79164 18090 R180 CLK=clknet_leaf_4__08917_ D=_11997_ QN=_01162_ SE=net2324 SI=_01164_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[40\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77112 16740 MY CLK=clknet_leaf_4__08917_ D=_11999_ QN=_01163_ SE=net2321 SI=_01161_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[41\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80028 16470 R180 CLK=clknet_leaf_4__08917_ D=_12001_ QN=_01164_ SE=net2324 SI=_01195_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[42\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77058 16200 MY CLK=clknet_leaf_4__08917_ D=_12003_ QN=_01165_ SE=net2321 SI=_01166_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[43\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77220 16470 R180 CLK=clknet_leaf_4__08917_ D=_12005_ QN=_01166_ SE=net2321 SI=_01163_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[44\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77490 15390 R180 CLK=clknet_leaf_4__08917_ D=_12007_ QN=_01167_ SE=net2321 SI=_01165_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[45\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78030 14580 MY CLK=clknet_leaf_4__08917_ D=_12009_ QN=_01168_ SE=net2321 SI=_01169_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[46\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77328 14850 R180 CLK=clknet_leaf_4__08917_ D=_12011_ QN=_01169_ SE=net2321 SI=_01167_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[47\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79326 14850 R180 CLK=clknet_leaf_4__08917_ D=_12013_ QN=_01170_ SE=net2315 SI=_01196_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[48\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73494 25110 R180 CLK=clknet_leaf_2__08917_ D=_12014_ QN=_01171_ SE=net2314 SI=_01173_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[49\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75222 25920 R0 CLK=clknet_leaf_2__08917_ D=_12015_ QN=_01172_ SE=net2314 SI=_01208_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[50\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73926 26460 MY CLK=clknet_leaf_2__08917_ D=_12016_ QN=_01173_ SE=net2314 SI=_01123_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[51\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72684 24840 MY CLK=clknet_leaf_2__08917_ D=_12017_ QN=_01174_ SE=net2314 SI=_01209_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[52\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71928 28620 MY CLK=clknet_leaf_1__08917_ D=_12018_ QN=_01175_ SE=net2313 SI=_01179_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[53\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72090 26460 R0 CLK=clknet_leaf_2__08917_ D=_12019_ QN=_01176_ SE=net2313 SI=_01174_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[54\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 69768 27270 MX CLK=clknet_leaf_2__08917_ D=_12020_ QN=_01177_ SE=net2313 SI=_01207_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[55\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71334 23490 MX CLK=clknet_leaf_0__08917_ D=_12021_ QN=_01178_ SE=net2313 SI=_01210_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[56\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71280 28080 MY CLK=clknet_leaf_1__08917_ D=_12022_ QN=_01179_ SE=net2313 SI=_01180_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[57\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70146 29430 MX CLK=clknet_leaf_1__08917_ D=_12023_ QN=_01180_ SE=net2313 SI=_01212_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[58\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70038 23760 R0 CLK=clknet_leaf_0__08917_ D=_12024_ QN=_01181_ SE=net2314 SI=_01178_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[59\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 69660 27000 R0 CLK=clknet_leaf_2__08917_ D=_12025_ QN=_01182_ SE=net2313 SI=_01177_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[60\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 69714 24840 R0 CLK=clknet_leaf_0__08917_ D=_12026_ QN=_01183_ SE=net2313 SI=_01181_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[61\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70200 21870 MX CLK=clknet_leaf_0__08917_ D=_12027_ QN=_01184_ SE=net2314 SI=_01185_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[62\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70200 20250 MX CLK=clknet_leaf_0__08917_ D=_12028_ QN=_01185_ SE=net2314 SI=_01186_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[63\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70470 18630 MX CLK=clknet_leaf_0__08917_ D=_12029_ QN=_01186_ SE=net2314 SI=_01216_ VDD=VDD VSS=VSS
inst u_regs.u_revision.g_bit\[0\].g_tie.u_cell TIEHIx1_ASAP7_75t_L 69660 12690 MX H=_11796_ VDD=VDD VSS=VSS
inst u_regs.u_revision.g_bit\[1\].g_tie.u_cell TIELOx1_ASAP7_75t_L 75438 19440 R0 L=_11811_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83646 22140 R0 CLK=clknet_leaf_58_clk D=_12594_ QN=_01360_ SE=net2328 SI=_01361_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L 84240 16200 MY CLK=clknet_leaf_61_clk D=_12620_ QN=_01370_ SE=net2324 SI=_01369_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83970 15660 R0 CLK=clknet_leaf_61_clk D=_12622_ QN=_01371_ SE=net2324 SI=_01370_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83268 14850 MX CLK=clknet_leaf_61_clk D=_12625_ QN=_01372_ SE=net2315 SI=_01366_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83322 14040 R0 CLK=clknet_leaf_61_clk D=_12628_ QN=_01373_ SE=net2315 SI=_01372_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83214 13230 MX CLK=clknet_leaf_61_clk D=_12631_ QN=_01374_ SE=net2315 SI=_01373_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L 82134 12960 R0 CLK=clknet_leaf_61_clk D=_12633_ QN=_01375_ SE=net2315 SI=_01374_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83754 20790 R180 CLK=clknet_leaf_58_clk D=_12596_ QN=_01361_ SE=net2324 SI=_01407_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83916 19980 MY CLK=clknet_leaf_61_clk D=_12599_ QN=_01362_ SE=net2324 SI=_01364_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L 81648 19980 MY CLK=clknet_leaf_61_clk D=_12602_ QN=_01363_ SE=net2324 SI=_01362_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83754 19170 MX CLK=clknet_leaf_61_clk D=_12605_ QN=_01364_ SE=net2324 SI=_01365_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83862 18630 MX CLK=clknet_leaf_61_clk D=_12606_ QN=_01365_ SE=net2324 SI=_01367_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L 82998 18360 R0 CLK=clknet_leaf_61_clk D=_12609_ QN=_01366_ SE=net2324 SI=_01363_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83916 17550 R180 CLK=clknet_leaf_61_clk D=_12612_ QN=_01367_ SE=net2324 SI=_01368_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83862 17010 MX CLK=clknet_leaf_61_clk D=_12615_ QN=_01368_ SE=net2324 SI=_01371_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83916 16470 MX CLK=clknet_leaf_61_clk D=_12618_ QN=_01369_ SE=net2324 SI=_01266_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L 67500 27540 R0 CLK=clknet_leaf_51_clk D=_12661_ QN=_01386_ SE=net2313 SI=_01284_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L 67608 26730 R180 CLK=clknet_leaf_51_clk D=_12664_ QN=_01387_ SE=net2313 SI=_01386_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L 67770 24030 R180 CLK=clknet_leaf_51_clk D=_12666_ QN=_01388_ SE=net2313 SI=_01285_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L 68634 22680 MY CLK=clknet_leaf_53_clk D=_12669_ QN=_01389_ SE=net2314 SI=_01286_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L 68850 21600 R0 CLK=clknet_leaf_53_clk D=_12672_ QN=_01390_ SE=net2314 SI=_01420_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L 69444 19710 R180 CLK=clknet_leaf_54_clk D=_12674_ QN=_01391_ SE=net2314 SI=_01288_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L 74574 31590 R180 CLK=clknet_leaf_50_clk D=_12639_ QN=_01377_ SE=net2312 SI=_06968_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L 74736 30240 MY CLK=clknet_leaf_52_clk D=_12641_ QN=_01378_ SE=net2312 SI=_01225_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L 73656 29160 MY CLK=clknet_leaf_52_clk D=_12643_ QN=_01379_ SE=net2312 SI=_01275_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L 74412 30780 R0 CLK=clknet_leaf_52_clk D=_12646_ QN=_01380_ SE=net2312 SI=_01378_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L 73494 30510 MX CLK=clknet_leaf_52_clk D=_12648_ QN=_01381_ SE=net2312 SI=_01380_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L 72738 30780 R0 CLK=clknet_leaf_52_clk D=_12650_ QN=_01382_ SE=net2312 SI=_01274_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L 71928 31050 R180 CLK=clknet_leaf_52_clk D=_12653_ QN=_01383_ SE=net2312 SI=_01382_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L 70578 28620 MY CLK=clknet_leaf_51_clk D=_12655_ QN=_01384_ SE=net2326 SI=_01280_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L 71550 30240 MY CLK=clknet_leaf_52_clk D=_12658_ QN=_01385_ SE=net2312 SI=_01383_ VDD=VDD VSS=VSS
net _01139_ _31541_/A1 _46514_/A _46516_/B1 u_regs.status_copy\[16\]$_SDFF_PP0_/QN u_regs.status_copy\[20\]$_SDFF_PP0_/SI
net _01140_ _31561_/B3 _46517_/A u_regs.status_copy\[16\]$_SDFF_PP0_/SI u_regs.status_copy\[17\]$_SDFF_PP0_/QN
net _01141_ _31566_/C1 _46518_/A u_regs.status_copy\[18\]$_SDFF_PP0_/QN u_regs.status_copy\[21\]$_SDFF_PP0_/SI
net _01142_ _31573_/A1 _46519_/A u_regs.status_copy\[17\]$_SDFF_PP0_/SI u_regs.status_copy\[19\]$_SDFF_PP0_/QN
net _01143_ _31576_/B3 _46520_/A u_regs.status_copy\[20\]$_SDFF_PP0_/QN u_regs.status_copy\[22\]$_SDFF_PP0_/SI
net _01144_ _31580_/B3 _46504_/A u_regs.status_copy\[21\]$_SDFF_PP0_/QN u_regs.status_copy\[95\]$_SDFF_PP0_/SI
net _01145_ _31584_/B3 _46503_/A u_regs.status_copy\[22\]$_SDFF_PP0_/QN u_regs.status_copy\[26\]$_SDFF_PP0_/SI
net _01146_ _31588_/B3 _46506_/A u_regs.status_copy\[23\]$_SDFF_PP0_/QN u_regs.status_copy\[24\]$_SDFF_PP0_/SI
net _01147_ _31592_/B3 _46505_/A u_regs.status_copy\[18\]$_SDFF_PP0_/SI u_regs.status_copy\[24\]$_SDFF_PP0_/QN
net _01148_ _31596_/B3 _46508_/A u_regs.status_copy\[19\]$_SDFF_PP0_/SI u_regs.status_copy\[25\]$_SDFF_PP0_/QN
net _01149_ _31600_/B2 _31600_/B3 _46511_/A u_regs.status_copy\[26\]$_SDFF_PP0_/QN u_regs.status_copy\[29\]$_SDFF_PP0_/SI
net _01150_ _31604_/A2 _31604_/A3 _46509_/A u_regs.status_copy\[27\]$_SDFF_PP0_/QN u_regs.status_copy\[28\]$_SDFF_PP0_/SI
net _01151_ _31608_/B2 _31608_/B3 _46510_/A u_regs.status_copy\[28\]$_SDFF_PP0_/QN u_regs.status_copy\[78\]$_SDFF_PP0_/SI
net _01152_ _31612_/B1 _46523_/B u_regs.status_copy\[29\]$_SDFF_PP0_/QN u_regs.status_copy\[31\]$_SDFF_PP0_/SI
net _01153_ _31616_/A1 _46524_/B u_regs.status_copy\[27\]$_SDFF_PP0_/SI u_regs.status_copy\[30\]$_SDFF_PP0_/QN
net _01154_ _31620_/B1 _46525_/A u_regs.status_copy\[30\]$_SDFF_PP0_/SI u_regs.status_copy\[31\]$_SDFF_PP0_/QN
net _01155_ _31537_/B3 _47019_/A _47021_/B1 u_regs.status_copy\[32\]$_SDFF_PP0_/QN u_regs.status_copy\[67\]$_SDFF_PP0_/SI
net _01156_ _31556_/C2 _47022_/A u_regs.status_copy\[33\]$_SDFF_PP0_/QN u_regs.status_copy\[34\]$_SDFF_PP0_/SI
net _01157_ _31564_/C2 _47023_/A u_regs.status_copy\[34\]$_SDFF_PP0_/QN u_regs.status_copy\[65\]$_SDFF_PP0_/SI
net _01158_ _31572_/A2 _31572_/A3 _47024_/A u_regs.status_copy\[35\]$_SDFF_PP0_/QN u_regs.status_copy\[66\]$_SDFF_PP0_/SI
net _01159_ _31575_/C2 _47025_/A u_regs.status_copy\[12\]$_SDFF_PP0_/SI u_regs.status_copy\[36\]$_SDFF_PP0_/QN
net _01160_ _31579_/C2 _47033_/A u_regs.status_copy\[35\]$_SDFF_PP0_/SI u_regs.status_copy\[37\]$_SDFF_PP0_/QN
net _01161_ _31583_/C2 _47032_/A u_regs.status_copy\[38\]$_SDFF_PP0_/QN u_regs.status_copy\[40\]$_SDFF_PP0_/SI
net _01162_ _31587_/C2 _47035_/A u_regs.status_copy\[37\]$_SDFF_PP0_/SI u_regs.status_copy\[39\]$_SDFF_PP0_/QN
net _01163_ _31591_/C2 _47034_/A u_regs.status_copy\[40\]$_SDFF_PP0_/QN u_regs.status_copy\[43\]$_SDFF_PP0_/SI
net _01164_ _31595_/C2 _47028_/A u_regs.status_copy\[39\]$_SDFF_PP0_/SI u_regs.status_copy\[41\]$_SDFF_PP0_/QN
net _01165_ _31599_/B2 _31599_/B3 _47027_/A u_regs.status_copy\[42\]$_SDFF_PP0_/QN u_regs.status_copy\[44\]$_SDFF_PP0_/SI
net _01166_ _31603_/B2 _47029_/A u_regs.status_copy\[42\]$_SDFF_PP0_/SI u_regs.status_copy\[43\]$_SDFF_PP0_/QN
net _01167_ _31607_/B2 _31607_/B3 _47030_/A u_regs.status_copy\[44\]$_SDFF_PP0_/QN u_regs.status_copy\[46\]$_SDFF_PP0_/SI
net _01168_ _31611_/B2 _47039_/A u_regs.status_copy\[45\]$_SDFF_PP0_/QN u_regs.status_copy\[73\]$_SDFF_PP0_/SI
net _01169_ _31615_/B2 _31615_/B3 _47037_/A u_regs.status_copy\[45\]$_SDFF_PP0_/SI u_regs.status_copy\[46\]$_SDFF_PP0_/QN
net _01170_ _31619_/B2 _31619_/B3 _47038_/A u_regs.status_copy\[47\]$_SDFF_PP0_/QN u_regs.status_copy\[72\]$_SDFF_PP0_/SI
net _01171_ _29446_/A _29447_/B1 _31622_/B1 u_regs.status_copy\[48\]$_SDFF_PP0_/QN u_regs.status_copy\[86\]$_SDFF_PP0_/SI
net _01172_ _29448_/A _31623_/B2 u_regs.status_copy\[14\]$_SDFF_PP0_/SI u_regs.status_copy\[49\]$_SDFF_PP0_/QN
net _01173_ _29449_/A _31625_/B1 u_regs.status_copy\[48\]$_SDFF_PP0_/SI u_regs.status_copy\[50\]$_SDFF_PP0_/QN
net _01174_ _29450_/A _31627_/B2 u_regs.status_copy\[51\]$_SDFF_PP0_/QN u_regs.status_copy\[53\]$_SDFF_PP0_/SI
net _01175_ _29451_/A _31628_/B2 u_regs.status_copy\[101\]$_SDFF_PP0_/SI u_regs.status_copy\[52\]$_SDFF_PP0_/QN
net _01176_ _29459_/A _31629_/B2 u_regs.status_copy\[53\]$_SDFF_PP0_/QN u_regs.status_copy\[84\]$_SDFF_PP0_/SI
net _01177_ _29458_/A _31630_/A2 _31630_/A3 u_regs.status_copy\[54\]$_SDFF_PP0_/QN u_regs.status_copy\[59\]$_SDFF_PP0_/SI
net _01178_ _29461_/A _31632_/B2 u_regs.status_copy\[55\]$_SDFF_PP0_/QN u_regs.status_copy\[58\]$_SDFF_PP0_/SI
net _01179_ _29460_/A _31633_/A2 _31633_/A3 u_regs.status_copy\[52\]$_SDFF_PP0_/SI u_regs.status_copy\[56\]$_SDFF_PP0_/QN
net _01180_ _29454_/A _31635_/B1 u_regs.status_copy\[56\]$_SDFF_PP0_/SI u_regs.status_copy\[57\]$_SDFF_PP0_/QN
net _01181_ _29453_/A _31637_/B1 u_regs.status_copy\[58\]$_SDFF_PP0_/QN u_regs.status_copy\[60\]$_SDFF_PP0_/SI
net _01182_ _29455_/A _31639_/B2 u_regs.status_copy\[59\]$_SDFF_PP0_/QN u_regs.status_copy\[91\]$_SDFF_PP0_/SI
net _01183_ _29456_/A _31640_/B1 u_regs.status_copy\[3\]$_SDFF_PP0_/SI u_regs.status_copy\[60\]$_SDFF_PP0_/QN
net _01184_ _29465_/A _31642_/B2 u_regs.status_copy\[61\]$_SDFF_PP0_/QN u_regs.status_copy\[92\]$_SDFF_PP0_/SI
net _01185_ _29463_/A _31643_/A2 _31643_/A3 u_regs.status_copy\[61\]$_SDFF_PP0_/SI u_regs.status_copy\[62\]$_SDFF_PP0_/QN
net _01186_ _29464_/A _31645_/B2 u_regs.status_copy\[62\]$_SDFF_PP0_/SI u_regs.status_copy\[63\]$_SDFF_PP0_/QN
net _01344_ _31860_/A _32159_/A3 _32161_/A1 u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_/QN u_regs.status_held\[19\]$_DFFE_PP_/SI
net _01345_ _31862_/A _32161_/A2 u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_/SI
net _01346_ _31864_/A u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_/QN u_tiles.row_count_q\[10\]$_DFF_P_/SI
net _01347_ _31866_/A _32167_/B u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_/SI
net _01348_ _31868_/A _32170_/B u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_/QN
net _01349_ _31870_/A _32174_/B _32175_/A1 u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_/SI
net _01350_ _31872_/A u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_/QN u_regs.status_held\[74\]$_DFFE_PP_/SI
net _01351_ _31874_/A _32181_/B u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_/QN u_regs.status_held\[18\]$_DFFE_PP_/SI
net _01352_ _31876_/A _32185_/A1 _32185_/C1 u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_/QN u_regs.status_held\[22\]$_DFFE_PP_/SI
net _01353_ _31878_/A u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_/QN u_regs.status_held\[26\]$_DFFE_PP_/SI
net _01354_ _31880_/A _32293_/B u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_/SI
net _01355_ _31882_/A _32297_/B u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_/SI
net _01356_ _31884_/A _32301_/B u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_/QN u_regs.status_held\[16\]$_DFFE_PP_/SI
net _01358_ _31888_/A _32309_/B1 _32311_/C2 u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_/QN
net _01359_ _31890_/A _32311_/B2 u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_/QN u_regs.status_held\[27\]$_DFFE_PP_/SI
net _01360_ _31892_/A u_tiles.read_error_count_q\[0\]$_DFF_P_/QN u_tiles.row_count_q\[5\]$_DFF_P_/SI
net _01361_ _31894_/A _32317_/B u_tiles.read_error_count_q\[0\]$_DFF_P_/SI u_tiles.read_error_count_q\[1\]$_DFF_P_/QN
net _01362_ _31896_/A _32319_/B u_tiles.read_error_count_q\[2\]$_DFF_P_/QN u_tiles.read_error_count_q\[3\]$_DFF_P_/SI
net _01363_ _31898_/A _32322_/A1 u_tiles.read_error_count_q\[3\]$_DFF_P_/QN u_tiles.read_error_count_q\[6\]$_DFF_P_/SI
net _01364_ _31900_/A u_tiles.read_error_count_q\[2\]$_DFF_P_/SI u_tiles.read_error_count_q\[4\]$_DFF_P_/QN
net _01365_ _31902_/A _32328_/B2 _32329_/C u_tiles.read_error_count_q\[4\]$_DFF_P_/SI u_tiles.read_error_count_q\[5\]$_DFF_P_/QN
net _01366_ _31904_/A _32329_/B u_tiles.read_error_count_q\[12\]$_DFF_P_/SI u_tiles.read_error_count_q\[6\]$_DFF_P_/QN
net _01367_ _31906_/A _32333_/B u_tiles.read_error_count_q\[5\]$_DFF_P_/SI u_tiles.read_error_count_q\[7\]$_DFF_P_/QN
net _01368_ _31908_/A _32336_/B u_tiles.read_error_count_q\[7\]$_DFF_P_/SI u_tiles.read_error_count_q\[8\]$_DFF_P_/QN
net _01369_ _31910_/A _32339_/B u_tiles.read_error_count_q\[10\]$_DFF_P_/SI u_tiles.read_error_count_q\[9\]$_DFF_P_/QN
net _01370_ _31912_/A _32342_/A1 _32343_/C u_tiles.read_error_count_q\[10\]$_DFF_P_/QN u_tiles.read_error_count_q\[11\]$_DFF_P_/SI
net _01371_ _31914_/A _32343_/B u_tiles.read_error_count_q\[11\]$_DFF_P_/QN u_tiles.read_error_count_q\[8\]$_DFF_P_/SI
net _01372_ _31916_/A _32346_/B u_tiles.read_error_count_q\[12\]$_DFF_P_/QN u_tiles.read_error_count_q\[13\]$_DFF_P_/SI
net _01373_ _31918_/A _32349_/B u_tiles.read_error_count_q\[13\]$_DFF_P_/QN u_tiles.read_error_count_q\[14\]$_DFF_P_/SI
net _01374_ _31920_/A _32352_/B u_tiles.read_error_count_q\[14\]$_DFF_P_/QN u_tiles.read_error_count_q\[15\]$_DFF_P_/SI
net _01375_ _31922_/A _32355_/B3 hold18296/A u_tiles.read_error_count_q\[15\]$_DFF_P_/QN
net _01377_ _31925_/A u_regs.status_held\[101\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[1\]$_DFF_P_/QN
net _01378_ _31927_/A _32361_/B u_tiles.release_error_count_q\[2\]$_DFF_P_/QN u_tiles.release_error_count_q\[4\]$_DFF_P_/SI
net _01379_ _31929_/A _32364_/A2 u_tiles.release_error_count_q\[3\]$_DFF_P_/QN u_tiles.row_count_q\[24\]$_DFF_P_/SI
net _01380_ _31931_/A u_tiles.release_error_count_q\[4\]$_DFF_P_/QN u_tiles.release_error_count_q\[5\]$_DFF_P_/SI
net _01381_ _31933_/A _32368_/B u_regs.status_held\[49\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[5\]$_DFF_P_/QN
net _01382_ _31935_/A _32371_/A2 u_tiles.release_error_count_q\[6\]$_DFF_P_/QN u_tiles.release_error_count_q\[7\]$_DFF_P_/SI
net _01383_ _31937_/A u_tiles.release_error_count_q\[7\]$_DFF_P_/QN u_tiles.release_error_count_q\[9\]$_DFF_P_/SI
net _01384_ _31939_/A _32375_/B u_regs.status_held\[57\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[8\]$_DFF_P_/QN
net _01385_ _31941_/A _32378_/A1 u_regs.status_held\[50\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[9\]$_DFF_P_/QN
net _01386_ _31943_/A u_tiles.release_error_count_q\[10\]$_DFF_P_/QN u_tiles.release_error_count_q\[11\]$_DFF_P_/SI
net _01387_ _31945_/A u_regs.status_held\[91\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[11\]$_DFF_P_/QN
net _01388_ _31947_/A _32386_/B u_regs.status_held\[58\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[12\]$_DFF_P_/QN
net _01389_ _31949_/A _32389_/B u_tiles.release_error_count_q\[13\]$_DFF_P_/QN u_tiles.row_count_q\[30\]$_DFF_P_/SI
net _01390_ _31951_/A _32392_/B u_regs.status_held\[62\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[14\]$_DFF_P_/QN
net _01391_ _31953_/A _32395_/B3 u_tiles.release_error_count_q\[15\]$_DFF_P_/QN u_tiles.row_count_q\[31\]$_DFF_P_/SI
net _07184_ _31540_/B3 _46534_/A2 _46534_/A3 u_regs.fill_error$_SDFF_PP0_/QN u_regs.read_data_q\[19\]$_SDFF_PP0_/SI
net _07185_ _31561_/A2 _31561_/A3 _47048_/A1 _47048_/C1 hold12537/A u_regs.read_error$_SDFF_PP0_/QN
net _11796_ _31538_/A u_regs.u_revision.g_bit\[0\].g_tie.u_cell/H
net _11811_ _31552_/A u_regs.u_revision.g_bit\[1\].g_tie.u_cell/L
net _11818_ _31558_/Y _31561_/A1 _31566_/B2 _31566_/B3 _31576_/A1 _31580_/A1 _31584_/A1 _31588_/A1 _31592_/A1 _31596_/A1
net _11827_ _31566_/Y _31567_/B
net _12372_ _32097_/A _32157_/A2 remap10033/Y
net _12592_ _32314_/Y _32315_/A _32318_/A1
net _12634_ _32356_/CON _32358_/B _32360_/A1
net _12635_ _32356_/SN _32357_/B
net net1567 _31886_/A _32304_/B u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_/SI
net spare_01_00_low spare_01_00_and20/A spare_01_00_and20/B spare_01_00_and21/A spare_01_00_and21/B spare_01_00_and40/A spare_01_00_and40/B spare_01_00_and40/C spare_01_00_and40/D spare_01_00_aoi220/A1 spare_01_00_aoi220/A2 spare_01_00_aoi220/B1 spare_01_00_aoi220/B2 spare_01_00_buf0/A spare_01_00_flop0/CLK spare_01_00_flop0/D spare_01_00_inv0/A spare_01_00_inv1/A spare_01_00_nand20/A spare_01_00_nand20/B spare_01_00_nand21/A spare_01_00_nand21/B spare_01_00_nand40/A spare_01_00_nand40/B spare_01_00_nand40/C spare_01_00_nand40/D spare_01_00_nor20/A spare_01_00_nor20/B spare_01_00_nor21/A spare_01_00_nor21/B spare_01_00_nor40/A spare_01_00_nor40/B spare_01_00_nor40/C spare_01_00_nor40/D spare_01_00_nor41/A spare_01_00_nor41/B spare_01_00_nor41/C spare_01_00_nor41/D spare_01_00_nor42/A spare_01_00_nor42/B spare_01_00_nor42/C spare_01_00_nor42/D spare_01_00_nor43/A spare_01_00_nor43/B spare_01_00_nor43/C spare_01_00_nor43/D spare_01_00_oai220/A1 spare_01_00_oai220/A2 spare_01_00_oai220/B1 spare_01_00_oai220/B2 spare_01_00_or20/A spare_01_00_or20/B spare_01_00_or21/A spare_01_00_or21/B spare_01_00_tielo0/L spare_01_00_xnor20/A spare_01_00_xnor20/B spare_01_00_xor20/A spare_01_00_xor20/B
net spare_01_01_low spare_01_01_and20/A spare_01_01_and20/B spare_01_01_and21/A spare_01_01_and21/B spare_01_01_and40/A spare_01_01_and40/B spare_01_01_and40/C spare_01_01_and40/D spare_01_01_aoi220/A1 spare_01_01_aoi220/A2 spare_01_01_aoi220/B1 spare_01_01_aoi220/B2 spare_01_01_buf0/A spare_01_01_flop0/CLK spare_01_01_flop0/D spare_01_01_inv0/A spare_01_01_inv1/A spare_01_01_nand20/A spare_01_01_nand20/B spare_01_01_nand21/A spare_01_01_nand21/B spare_01_01_nand40/A spare_01_01_nand40/B spare_01_01_nand40/C spare_01_01_nand40/D spare_01_01_nor20/A spare_01_01_nor20/B spare_01_01_nor21/A spare_01_01_nor21/B spare_01_01_nor40/A spare_01_01_nor40/B spare_01_01_nor40/C spare_01_01_nor40/D spare_01_01_nor41/A spare_01_01_nor41/B spare_01_01_nor41/C spare_01_01_nor41/D spare_01_01_nor42/A spare_01_01_nor42/B spare_01_01_nor42/C spare_01_01_nor42/D spare_01_01_nor43/A spare_01_01_nor43/B spare_01_01_nor43/C spare_01_01_nor43/D spare_01_01_oai220/A1 spare_01_01_oai220/A2 spare_01_01_oai220/B1 spare_01_01_oai220/B2 spare_01_01_or20/A spare_01_01_or20/B spare_01_01_or21/A spare_01_01_or21/B spare_01_01_tielo0/L spare_01_01_xnor20/A spare_01_01_xnor20/B spare_01_01_xor20/A spare_01_01_xor20/B
net spare_01_03_low spare_01_03_and20/A spare_01_03_and20/B spare_01_03_and21/A spare_01_03_and21/B spare_01_03_and40/A spare_01_03_and40/B spare_01_03_and40/C spare_01_03_and40/D spare_01_03_aoi220/A1 spare_01_03_aoi220/A2 spare_01_03_aoi220/B1 spare_01_03_aoi220/B2 spare_01_03_buf0/A spare_01_03_flop0/CLK spare_01_03_flop0/D spare_01_03_inv0/A spare_01_03_inv1/A spare_01_03_nand20/A spare_01_03_nand20/B spare_01_03_nand21/A spare_01_03_nand21/B spare_01_03_nand40/A spare_01_03_nand40/B spare_01_03_nand40/C spare_01_03_nand40/D spare_01_03_nor20/A spare_01_03_nor20/B spare_01_03_nor21/A spare_01_03_nor21/B spare_01_03_nor40/A spare_01_03_nor40/B spare_01_03_nor40/C spare_01_03_nor40/D spare_01_03_nor41/A spare_01_03_nor41/B spare_01_03_nor41/C spare_01_03_nor41/D spare_01_03_nor42/A spare_01_03_nor42/B spare_01_03_nor42/C spare_01_03_nor42/D spare_01_03_nor43/A spare_01_03_nor43/B spare_01_03_nor43/C spare_01_03_nor43/D spare_01_03_oai220/A1 spare_01_03_oai220/A2 spare_01_03_oai220/B1 spare_01_03_oai220/B2 spare_01_03_or20/A spare_01_03_or20/B spare_01_03_or21/A spare_01_03_or21/B spare_01_03_tielo0/L spare_01_03_xnor20/A spare_01_03_xnor20/B spare_01_03_xor20/A spare_01_03_xor20/B
net spare_02_00_low spare_02_00_and20/A spare_02_00_and20/B spare_02_00_and21/A spare_02_00_and21/B spare_02_00_and40/A spare_02_00_and40/B spare_02_00_and40/C spare_02_00_and40/D spare_02_00_aoi220/A1 spare_02_00_aoi220/A2 spare_02_00_aoi220/B1 spare_02_00_aoi220/B2 spare_02_00_buf0/A spare_02_00_flop0/CLK spare_02_00_flop0/D spare_02_00_inv0/A spare_02_00_inv1/A spare_02_00_nand20/A spare_02_00_nand20/B spare_02_00_nand21/A spare_02_00_nand21/B spare_02_00_nand40/A spare_02_00_nand40/B spare_02_00_nand40/C spare_02_00_nand40/D spare_02_00_nor20/A spare_02_00_nor20/B spare_02_00_nor21/A spare_02_00_nor21/B spare_02_00_nor40/A spare_02_00_nor40/B spare_02_00_nor40/C spare_02_00_nor40/D spare_02_00_nor41/A spare_02_00_nor41/B spare_02_00_nor41/C spare_02_00_nor41/D spare_02_00_nor42/A spare_02_00_nor42/B spare_02_00_nor42/C spare_02_00_nor42/D spare_02_00_nor43/A spare_02_00_nor43/B spare_02_00_nor43/C spare_02_00_nor43/D spare_02_00_oai220/A1 spare_02_00_oai220/A2 spare_02_00_oai220/B1 spare_02_00_oai220/B2 spare_02_00_or20/A spare_02_00_or20/B spare_02_00_or21/A spare_02_00_or21/B spare_02_00_tielo0/L spare_02_00_xnor20/A spare_02_00_xnor20/B spare_02_00_xor20/A spare_02_00_xor20/B
net spare_02_01_low spare_02_01_and20/A spare_02_01_and20/B spare_02_01_and21/A spare_02_01_and21/B spare_02_01_and40/A spare_02_01_and40/B spare_02_01_and40/C spare_02_01_and40/D spare_02_01_aoi220/A1 spare_02_01_aoi220/A2 spare_02_01_aoi220/B1 spare_02_01_aoi220/B2 spare_02_01_buf0/A spare_02_01_flop0/CLK spare_02_01_flop0/D spare_02_01_inv0/A spare_02_01_inv1/A spare_02_01_nand20/A spare_02_01_nand20/B spare_02_01_nand21/A spare_02_01_nand21/B spare_02_01_nand40/A spare_02_01_nand40/B spare_02_01_nand40/C spare_02_01_nand40/D spare_02_01_nor20/A spare_02_01_nor20/B spare_02_01_nor21/A spare_02_01_nor21/B spare_02_01_nor40/A spare_02_01_nor40/B spare_02_01_nor40/C spare_02_01_nor40/D spare_02_01_nor41/A spare_02_01_nor41/B spare_02_01_nor41/C spare_02_01_nor41/D spare_02_01_nor42/A spare_02_01_nor42/B spare_02_01_nor42/C spare_02_01_nor42/D spare_02_01_nor43/A spare_02_01_nor43/B spare_02_01_nor43/C spare_02_01_nor43/D spare_02_01_oai220/A1 spare_02_01_oai220/A2 spare_02_01_oai220/B1 spare_02_01_oai220/B2 spare_02_01_or20/A spare_02_01_or20/B spare_02_01_or21/A spare_02_01_or21/B spare_02_01_tielo0/L spare_02_01_xnor20/A spare_02_01_xnor20/B spare_02_01_xor20/A spare_02_01_xor20/B
net spare_02_05_low spare_02_05_and20/A spare_02_05_and20/B spare_02_05_and21/A spare_02_05_and21/B spare_02_05_and40/A spare_02_05_and40/B spare_02_05_and40/C spare_02_05_and40/D spare_02_05_aoi220/A1 spare_02_05_aoi220/A2 spare_02_05_aoi220/B1 spare_02_05_aoi220/B2 spare_02_05_buf0/A spare_02_05_flop0/CLK spare_02_05_flop0/D spare_02_05_inv0/A spare_02_05_inv1/A spare_02_05_nand20/A spare_02_05_nand20/B spare_02_05_nand21/A spare_02_05_nand21/B spare_02_05_nand40/A spare_02_05_nand40/B spare_02_05_nand40/C spare_02_05_nand40/D spare_02_05_nor20/A spare_02_05_nor20/B spare_02_05_nor21/A spare_02_05_nor21/B spare_02_05_nor40/A spare_02_05_nor40/B spare_02_05_nor40/C spare_02_05_nor40/D spare_02_05_nor41/A spare_02_05_nor41/B spare_02_05_nor41/C spare_02_05_nor41/D spare_02_05_nor42/A spare_02_05_nor42/B spare_02_05_nor42/C spare_02_05_nor42/D spare_02_05_nor43/A spare_02_05_nor43/B spare_02_05_nor43/C spare_02_05_nor43/D spare_02_05_oai220/A1 spare_02_05_oai220/A2 spare_02_05_oai220/B1 spare_02_05_oai220/B2 spare_02_05_or20/A spare_02_05_or20/B spare_02_05_or21/A spare_02_05_or21/B spare_02_05_tielo0/L spare_02_05_xnor20/A spare_02_05_xnor20/B spare_02_05_xor20/A spare_02_05_xor20/B
net spare_03_00_low spare_03_00_and20/A spare_03_00_and20/B spare_03_00_and21/A spare_03_00_and21/B spare_03_00_and40/A spare_03_00_and40/B spare_03_00_and40/C spare_03_00_and40/D spare_03_00_aoi220/A1 spare_03_00_aoi220/A2 spare_03_00_aoi220/B1 spare_03_00_aoi220/B2 spare_03_00_buf0/A spare_03_00_flop0/CLK spare_03_00_flop0/D spare_03_00_inv0/A spare_03_00_inv1/A spare_03_00_nand20/A spare_03_00_nand20/B spare_03_00_nand21/A spare_03_00_nand21/B spare_03_00_nand40/A spare_03_00_nand40/B spare_03_00_nand40/C spare_03_00_nand40/D spare_03_00_nor20/A spare_03_00_nor20/B spare_03_00_nor21/A spare_03_00_nor21/B spare_03_00_nor40/A spare_03_00_nor40/B spare_03_00_nor40/C spare_03_00_nor40/D spare_03_00_nor41/A spare_03_00_nor41/B spare_03_00_nor41/C spare_03_00_nor41/D spare_03_00_nor42/A spare_03_00_nor42/B spare_03_00_nor42/C spare_03_00_nor42/D spare_03_00_nor43/A spare_03_00_nor43/B spare_03_00_nor43/C spare_03_00_nor43/D spare_03_00_oai220/A1 spare_03_00_oai220/A2 spare_03_00_oai220/B1 spare_03_00_oai220/B2 spare_03_00_or20/A spare_03_00_or20/B spare_03_00_or21/A spare_03_00_or21/B spare_03_00_tielo0/L spare_03_00_xnor20/A spare_03_00_xnor20/B spare_03_00_xor20/A spare_03_00_xor20/B
net spare_03_01_low spare_03_01_and20/A spare_03_01_and20/B spare_03_01_and21/A spare_03_01_and21/B spare_03_01_and40/A spare_03_01_and40/B spare_03_01_and40/C spare_03_01_and40/D spare_03_01_aoi220/A1 spare_03_01_aoi220/A2 spare_03_01_aoi220/B1 spare_03_01_aoi220/B2 spare_03_01_buf0/A spare_03_01_flop0/CLK spare_03_01_flop0/D spare_03_01_inv0/A spare_03_01_inv1/A spare_03_01_nand20/A spare_03_01_nand20/B spare_03_01_nand21/A spare_03_01_nand21/B spare_03_01_nand40/A spare_03_01_nand40/B spare_03_01_nand40/C spare_03_01_nand40/D spare_03_01_nor20/A spare_03_01_nor20/B spare_03_01_nor21/A spare_03_01_nor21/B spare_03_01_nor40/A spare_03_01_nor40/B spare_03_01_nor40/C spare_03_01_nor40/D spare_03_01_nor41/A spare_03_01_nor41/B spare_03_01_nor41/C spare_03_01_nor41/D spare_03_01_nor42/A spare_03_01_nor42/B spare_03_01_nor42/C spare_03_01_nor42/D spare_03_01_nor43/A spare_03_01_nor43/B spare_03_01_nor43/C spare_03_01_nor43/D spare_03_01_oai220/A1 spare_03_01_oai220/A2 spare_03_01_oai220/B1 spare_03_01_oai220/B2 spare_03_01_or20/A spare_03_01_or20/B spare_03_01_or21/A spare_03_01_or21/B spare_03_01_tielo0/L spare_03_01_xnor20/A spare_03_01_xnor20/B spare_03_01_xor20/A spare_03_01_xor20/B
