# written by make metal-digest from build/eco/final.def: what patch_wdu.tcl reads of it
inst _30150_ INVx1_ASAP7_75t_R 70200 121500 R0 A=_11339_ VDD=VDD VSS=VSS Y=_11340_
inst _30152_ OA331x1_ASAP7_75t_R 70362 121500 R0 A1=net598 A2=net599 A3=_11340_ B1=net598 B2=_10772_ B3=_07183_ C1=_11341_ VDD=VDD VSS=VSS Y=_11342_
inst _30167_ INVx1_ASAP7_75t_R 69660 124740 R0 A=_11357_ VDD=VDD VSS=VSS Y=_11358_
inst _30173_ OA332x1_ASAP7_75t_R 72198 123390 MX A1=_11360_ A2=_01140_ A3=_01140_ B1=net4664 B2=_01188_ B3=_01188_ C1=_11363_ C2=_07184_ VDD=VDD VSS=VSS Y=_11364_
inst _30177_ OA332x1_ASAP7_75t_R 71280 123390 MX A1=_11360_ A2=_01141_ A3=_01141_ B1=net4664 B2=_01189_ B3=_01189_ C1=_11363_ C2=_07185_ VDD=VDD VSS=VSS Y=_11369_
inst _30178_ NAND2x1_ASAP7_75t_R 69606 123390 R180 A=_11369_ B=_11368_ VDD=VDD VSS=VSS Y=_11370_
inst _30878_ AO32x1_ASAP7_75t_L 86130 170100 R0 A1=net6194 A2=_11923_ A3=_11926_ B1=_12135_ B2=_12135_ VDD=VDD VSS=VSS Y=_12136_
inst _30937_ AND2x2_ASAP7_75t_L 81918 112590 R180 A=_11726_ B=_12194_ VDD=VDD VSS=VSS Y=_12195_
inst _30938_ INVx1_ASAP7_75t_R 81918 112860 R0 A=_12195_ VDD=VDD VSS=VSS Y=_12196_
inst _30939_ OA211x2_ASAP7_75t_R 81918 108540 MY A1=_11726_ A2=_12194_ B=net5345 C=_12196_ VDD=VDD VSS=VSS Y=_12197_
inst _30940_ AND2x2_ASAP7_75t_R 78894 121770 R180 A=_11728_ B=_12195_ VDD=VDD VSS=VSS Y=_12198_
inst _30942_ OA211x2_ASAP7_75t_R 78894 121500 MY A1=_12195_ A2=_11728_ B=net6192 C=_12199_ VDD=VDD VSS=VSS Y=_12200_
inst _30981_ FAx1_ASAP7_75t_L 86238 125010 MX A=net3178 B=net5412 CI=_01376_ CON=_12239_ SN=_12240_ VDD=VDD VSS=VSS
inst _30982_ AND2x2_ASAP7_75t_R 84780 125280 R0 A=net5345 B=_12240_ VDD=VDD VSS=VSS Y=_12241_
inst rebuffer4209 BUFx3_ASAP7_75t_L 86346 125280 MY A=_12239_ VDD=VDD VSS=VSS Y=net4209
inst rebuffer6548 BUFx3_ASAP7_75t_L 85806 170100 R0 A=_12136_ VDD=VDD VSS=VSS Y=net6549
inst spare_01_04_and20 AND2x2_ASAP7_75t_L 56808 122850 R180 A=spare_01_04_low B=spare_01_04_low VDD=VDD VSS=VSS Y=-
inst spare_01_04_and21 AND2x2_ASAP7_75t_L 56970 119610 MX A=spare_01_04_low B=spare_01_04_low VDD=VDD VSS=VSS Y=-
inst spare_01_04_and40 AND4x1_ASAP7_75t_L 61830 120690 MX A=spare_01_04_low B=spare_01_04_low C=spare_01_04_low D=spare_01_04_low VDD=VDD VSS=VSS Y=-
inst spare_01_04_nor40 NOR4xp75_ASAP7_75t_L 58968 122850 MX A=spare_01_04_low B=spare_01_04_low C=spare_01_04_low D=spare_01_04_low VDD=VDD VSS=VSS Y=-
inst spare_01_04_nor41 NOR4xp75_ASAP7_75t_L 59238 120150 MX A=spare_01_04_low B=spare_01_04_low C=spare_01_04_low D=spare_01_04_low VDD=VDD VSS=VSS Y=-
inst spare_01_04_nor42 NOR4xp75_ASAP7_75t_L 60588 122580 R0 A=spare_01_04_low B=spare_01_04_low C=spare_01_04_low D=spare_01_04_low VDD=VDD VSS=VSS Y=-
inst spare_01_04_nor43 NOR4xp75_ASAP7_75t_L 60156 120150 MX A=spare_01_04_low B=spare_01_04_low C=spare_01_04_low D=spare_01_04_low VDD=VDD VSS=VSS Y=-
inst spare_01_05_nand40 NAND4xp75_ASAP7_75t_L 60804 150660 R0 A=spare_01_05_low B=spare_01_05_low C=spare_01_05_low D=spare_01_05_low VDD=VDD VSS=VSS Y=-
inst spare_01_05_nor40 NOR4xp75_ASAP7_75t_L 58968 151200 R0 A=spare_01_05_low B=spare_01_05_low C=spare_01_05_low D=spare_01_05_low VDD=VDD VSS=VSS Y=-
inst spare_01_05_nor41 NOR4xp75_ASAP7_75t_L 59616 148230 MX A=spare_01_05_low B=spare_01_05_low C=spare_01_05_low D=spare_01_05_low VDD=VDD VSS=VSS Y=-
inst spare_01_05_nor42 NOR4xp75_ASAP7_75t_L 60156 150930 MX A=spare_01_05_low B=spare_01_05_low C=spare_01_05_low D=spare_01_05_low VDD=VDD VSS=VSS Y=-
inst spare_01_05_nor43 NOR4xp75_ASAP7_75t_L 60102 148770 MX A=spare_01_05_low B=spare_01_05_low C=spare_01_05_low D=spare_01_05_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nand40 NAND4xp75_ASAP7_75t_L 61236 178740 R0 A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor40 NOR4xp75_ASAP7_75t_L 58968 179550 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor41 NOR4xp75_ASAP7_75t_L 59238 176850 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor42 NOR4xp75_ASAP7_75t_L 60642 179280 R0 A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor43 NOR4xp75_ASAP7_75t_L 60588 176850 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_04_and20 AND2x2_ASAP7_75t_L 84402 121500 MY A=spare_02_04_low B=spare_02_04_low VDD=VDD VSS=VSS Y=-
inst spare_02_04_and21 AND2x2_ASAP7_75t_L 84348 121230 R180 A=spare_02_04_low B=spare_02_04_low VDD=VDD VSS=VSS Y=-
inst spare_02_04_and40 AND4x1_ASAP7_75t_L 88128 121230 MX A=spare_02_04_low B=spare_02_04_low C=spare_02_04_low D=spare_02_04_low VDD=VDD VSS=VSS Y=-
inst spare_02_04_inv0 INVx1_ASAP7_75t_L 83916 121500 R0 A=spare_02_04_low VDD=VDD VSS=VSS Y=-
inst spare_02_04_nand20 NAND2x1_ASAP7_75t_L 83700 121230 R180 A=spare_02_04_low B=spare_02_04_low VDD=VDD VSS=VSS Y=-
inst spare_02_04_nand40 NAND4xp75_ASAP7_75t_L 87750 121500 R0 A=spare_02_04_low B=spare_02_04_low C=spare_02_04_low D=spare_02_04_low VDD=VDD VSS=VSS Y=-
inst spare_02_04_nor20 NOR2x1_ASAP7_75t_L 83430 121770 R180 A=spare_02_04_low B=spare_02_04_low VDD=VDD VSS=VSS Y=-
inst spare_02_04_nor21 NOR2x1_ASAP7_75t_L 84726 121500 R0 A=spare_02_04_low B=spare_02_04_low VDD=VDD VSS=VSS Y=-
inst spare_02_04_nor40 NOR4xp75_ASAP7_75t_L 85860 121230 MX A=spare_02_04_low B=spare_02_04_low C=spare_02_04_low D=spare_02_04_low VDD=VDD VSS=VSS Y=-
inst spare_02_04_nor41 NOR4xp75_ASAP7_75t_L 86616 121230 MX A=spare_02_04_low B=spare_02_04_low C=spare_02_04_low D=spare_02_04_low VDD=VDD VSS=VSS Y=-
inst spare_02_04_nor42 NOR4xp75_ASAP7_75t_L 86994 121500 R0 A=spare_02_04_low B=spare_02_04_low C=spare_02_04_low D=spare_02_04_low VDD=VDD VSS=VSS Y=-
inst spare_02_04_nor43 NOR4xp75_ASAP7_75t_L 87372 121230 MX A=spare_02_04_low B=spare_02_04_low C=spare_02_04_low D=spare_02_04_low VDD=VDD VSS=VSS Y=-
inst spare_02_04_or20 OR2x2_ASAP7_75t_L 84024 121230 R180 A=spare_02_04_low B=spare_02_04_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_and20 AND2x2_ASAP7_75t_L 84024 149580 MY A=spare_02_05_low B=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nand40 NAND4xp75_ASAP7_75t_L 88020 150390 MX A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nor40 NOR4xp75_ASAP7_75t_L 85968 150120 R0 A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nor41 NOR4xp75_ASAP7_75t_L 86076 149580 R0 A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nor42 NOR4xp75_ASAP7_75t_L 86778 149850 MX A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nor43 NOR4xp75_ASAP7_75t_L 87210 149580 R0 A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_or20 OR2x2_ASAP7_75t_L 84132 150120 R0 A=spare_02_05_low B=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_and20 AND2x2_ASAP7_75t_L 85050 178470 MX A=spare_02_06_low B=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_and40 AND4x1_ASAP7_75t_L 88398 177930 MX A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nand40 NAND4xp75_ASAP7_75t_L 87534 178200 MY A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor40 NOR4xp75_ASAP7_75t_L 85698 178470 MX A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor41 NOR4xp75_ASAP7_75t_L 86454 177930 MX A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor42 NOR4xp75_ASAP7_75t_L 87210 178470 R180 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor43 NOR4xp75_ASAP7_75t_L 87480 177930 MX A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_or20 OR2x2_ASAP7_75t_L 84726 178470 R180 A=spare_02_06_low B=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 78084 124200 R0 CLK=clknet_leaf_8_clk D=_12138_ QN=_01344_ SE=net2098 SI=_01364_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 78246 127440 R0 CLK=clknet_leaf_8_clk D=_12176_ QN=_01354_ SE=net2099 SI=_01359_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 79974 127170 MX CLK=clknet_leaf_9_clk D=_12180_ QN=_01355_ SE=net2099 SI=_03990_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 79326 128250 MX CLK=clknet_leaf_8_clk D=_12184_ QN=_01356_ SE=net2099 SI=_01247_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 75816 129060 R0 CLK=clknet_leaf_8_clk D=_12188_ QN=_01357_ SE=net2099 SI=_01366_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 78786 128790 R180 CLK=clknet_leaf_11_clk D=_12191_ QN=_01358_ SE=net2108 SI=_03919_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 77706 129330 MX CLK=clknet_leaf_8_clk D=_12193_ QN=_01359_ SE=net2108 SI=_01255_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 78840 123120 R0 CLK=clknet_leaf_8_clk D=_12141_ QN=_01345_ SE=net2098 SI=_01348_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 80136 123390 R180 CLK=clknet_leaf_9_clk D=_12145_ QN=_01346_ SE=net2098 SI=_04327_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 80838 124200 R0 CLK=clknet_leaf_9_clk D=_12148_ QN=_01347_ SE=net2098 SI=_01346_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 78894 124470 MX CLK=clknet_leaf_8_clk D=_12152_ QN=_01348_ SE=net2098 SI=_01344_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 78030 125280 R0 CLK=clknet_leaf_8_clk D=_12156_ QN=_01349_ SE=net2099 SI=_01350_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 76518 125280 MY CLK=clknet_leaf_8_clk D=_12160_ QN=_01350_ SE=net2099 SI=_01248_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 81162 125010 R180 CLK=clknet_leaf_9_clk D=_12164_ QN=_01351_ SE=net2099 SI=_01347_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 81432 126090 MX CLK=clknet_leaf_9_clk D=_12168_ QN=_01352_ SE=net2099 SI=_01351_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 77598 126630 R180 CLK=clknet_leaf_8_clk D=_12172_ QN=_01353_ SE=net2099 SI=_01365_ VDD=VDD VSS=VSS
inst u_regs.fill_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74304 125550 R180 CLK=clknet_leaf_1_pclk D=_26517_ QN=_07183_ SE=net2118 SI=_01101_ VDD=VDD VSS=VSS
inst u_regs.read_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71820 129600 R0 CLK=clknet_leaf_3_pclk D=_26547_ QN=_07184_ SE=net2118 SI=_01192_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[16\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72900 124200 MY CLK=clknet_leaf_2__08914_ D=_11493_ QN=_01139_ SE=net2118 SI=_01159_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[17\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72090 123660 R0 CLK=clknet_leaf_2__08914_ D=_11495_ QN=_01140_ SE=net2115 SI=_01189_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[18\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75222 122580 R0 CLK=clknet_leaf_2__08914_ D=_11497_ QN=_01141_ SE=net2118 SI=_01142_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[19\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75654 124200 MY CLK=clknet_leaf_2__08914_ D=_11499_ QN=_01142_ SE=net2099 SI=_01154_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[20\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 69984 125820 MY CLK=clknet_leaf_2__08914_ D=_11501_ QN=_01143_ SE=net2115 SI=_01157_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[21\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72792 126360 MY CLK=clknet_leaf_2__08914_ D=_11503_ QN=_01144_ SE=net2099 SI=_01146_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[22\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75114 127170 R180 CLK=clknet_leaf_2__08914_ D=_11505_ QN=_01145_ SE=net2099 SI=_01147_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[23\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72738 125820 MY CLK=clknet_leaf_2__08914_ D=_11507_ QN=_01146_ SE=net2099 SI=net7601 VDD=VDD VSS=VSS
inst u_regs.status_copy\[24\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72576 126900 MY CLK=clknet_leaf_2__08914_ D=_11509_ QN=_01147_ SE=net2099 SI=_01144_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[25\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75114 127980 MY CLK=clknet_leaf_2__08914_ D=_11511_ QN=_01148_ SE=net2097 SI=_01145_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[26\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70632 127710 MX CLK=clknet_leaf_1__08914_ D=_11513_ QN=_01149_ SE=net2097 SI=_01123_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[27\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71658 129060 MY CLK=clknet_leaf_1__08914_ D=_11515_ QN=_01150_ SE=net2099 SI=_01153_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[28\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73116 128790 R180 CLK=clknet_leaf_1__08914_ D=_11517_ QN=_01151_ SE=net2097 SI=_01139_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[29\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74574 128790 R180 CLK=clknet_leaf_2__08914_ D=_11519_ QN=_01152_ SE=net2097 SI=_01148_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[30\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72036 129330 R180 CLK=clknet_leaf_1__08914_ D=_11521_ QN=_01153_ SE=net2115 SI=_01151_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[31\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74628 129870 R180 CLK=clknet_leaf_2__08914_ D=_11523_ QN=_01154_ SE=net2097 SI=_01152_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[32\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71874 120960 MY CLK=clknet_leaf_2__08914_ D=_11525_ QN=_01155_ SE=net2118 SI=_01221_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[33\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71064 123930 R180 CLK=clknet_leaf_2__08914_ D=_11527_ QN=_01156_ SE=net2115 SI=_01140_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[34\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 69390 125010 R180 CLK=clknet_leaf_2__08914_ D=_11529_ QN=_01157_ SE=net2115 SI=_01158_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[35\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70200 124470 R180 CLK=clknet_leaf_2__08914_ D=_11531_ QN=_01158_ SE=net2118 SI=_01156_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[36\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 69012 126090 R180 CLK=clknet_leaf_2__08914_ D=_11533_ QN=_01159_ SE=net2115 SI=_01143_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[37\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 69768 130140 MY CLK=clknet_leaf_1__08914_ D=_11535_ QN=_01160_ SE=net2115 SI=_01191_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[38\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70200 131220 MY CLK=clknet_leaf_1__08914_ D=_11537_ QN=_01161_ SE=net2099 SI=_01193_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[39\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 68796 129870 MX CLK=clknet_leaf_1__08914_ D=_11539_ QN=_01162_ SE=net2115 SI=_01160_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[40\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71334 131760 R0 CLK=clknet_leaf_1__08914_ D=_11541_ QN=_01163_ SE=net2097 SI=_01166_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[41\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 68580 136350 MX CLK=clknet_leaf_0__08914_ D=_11543_ QN=_01164_ SE=net2109 SI=_01169_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[42\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 69390 135810 MX CLK=clknet_leaf_1__08914_ D=_11545_ QN=_01165_ SE=net2097 SI=_01129_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[43\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71874 134190 R180 CLK=clknet_leaf_1__08914_ D=_11547_ QN=_01166_ SE=net2097 SI=_01195_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[44\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 69444 136080 R0 CLK=clknet_leaf_1__08914_ D=_11549_ QN=_01167_ SE=net2115 SI=_01165_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[45\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70740 135810 MX CLK=clknet_leaf_1__08914_ D=_11551_ QN=_01168_ SE=net2097 SI=_01167_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[46\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70200 136890 MX CLK=clknet_leaf_0__08914_ D=_11553_ QN=_01169_ SE=net2110 SI=_01223_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[47\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70578 138780 MY CLK=clknet_leaf_0__08914_ D=_11555_ QN=_01170_ SE=net2110 SI=_01198_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[48\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81486 174420 MY CLK=clknet_leaf_4__08914_ D=_11557_ QN=_01171_ SE=net2255 SI=_01205_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[49\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 82944 176040 R0 CLK=clknet_leaf_4__08914_ D=_11559_ QN=_01172_ SE=net2257 SI=_01175_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[50\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81000 175230 R180 CLK=clknet_leaf_4__08914_ D=_11561_ QN=_01173_ SE=net2353 SI=_01207_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[51\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 84024 176310 MX CLK=clknet_leaf_4__08914_ D=_11563_ QN=_01174_ SE=net2257 SI=_01172_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[52\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81594 176040 R0 CLK=clknet_leaf_4__08914_ D=_11565_ QN=_01175_ SE=net2353 SI=_01177_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[53\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80568 177120 R0 CLK=clknet_leaf_3__08914_ D=_11567_ QN=_01176_ SE=net2353 SI=_01179_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[54\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76086 177120 MY CLK=clknet_leaf_4__08914_ D=_11569_ QN=_01177_ SE=net2345 SI=_01178_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[55\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76194 176580 MY CLK=clknet_leaf_4__08914_ D=_11571_ QN=_01178_ SE=net2345 SI=_01219_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[56\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80838 177660 R0 CLK=clknet_leaf_3__08914_ D=_11573_ QN=_01179_ SE=net2353 SI=_01180_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[57\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81648 177930 MX CLK=clknet_leaf_3__08914_ D=_11575_ QN=_01180_ SE=net2353 SI=_01211_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[58\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77004 178740 MY CLK=clknet_leaf_3__08914_ D=_11577_ QN=_01181_ SE=net2259 SI=_01184_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[59\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77274 178200 MY CLK=clknet_leaf_3__08914_ D=_11579_ QN=_01182_ SE=net2259 SI=_01181_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[60\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77652 178470 R180 CLK=clknet_leaf_3__08914_ D=_11581_ QN=_01183_ SE=net2259 SI=_01182_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[61\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76572 179280 MY CLK=clknet_leaf_3__08914_ D=_11583_ QN=_01184_ SE=net2345 SI=net7466 VDD=VDD VSS=VSS
inst u_regs.status_copy\[62\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79218 181170 R180 CLK=clknet_leaf_3__08914_ D=_11585_ QN=_01185_ SE=net2353 SI=_01186_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[63\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78678 180630 R180 CLK=clknet_leaf_3__08914_ D=_11587_ QN=_01186_ SE=net2353 SI=_01214_ VDD=VDD VSS=VSS
inst u_regs.u_revision.g_bit\[0\].g_tie.u_cell TIEHIx1_ASAP7_75t_L 70038 121500 R0 H=_11339_ VDD=VDD VSS=VSS
inst u_regs.u_revision.g_bit\[1\].g_tie.u_cell TIELOx1_ASAP7_75t_L 69498 124740 R0 L=_11357_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L 81216 105030 MX CLK=clknet_leaf_7_clk D=_12197_ QN=_01360_ SE=net2098 SI=_06266_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L 73116 133650 MX CLK=clknet_leaf_12_clk D=_12225_ QN=_01370_ SE=net2111 SI=_01268_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L 74250 134460 R0 CLK=clknet_leaf_12_clk D=_12227_ QN=_01371_ SE=net2111 SI=_01369_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L 70092 134460 MY CLK=clknet_leaf_12_clk D=_12230_ QN=_01372_ SE=net2111 SI=_01270_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L 72468 135540 R0 CLK=clknet_leaf_12_clk D=_12233_ QN=_01373_ SE=net2101 SI=_01374_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L 72846 136350 MX CLK=clknet_leaf_12_clk D=_12236_ QN=_01374_ SE=net2101 SI=_06984_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L 72144 136890 MX CLK=clknet_leaf_12_clk D=_12238_ QN=_01375_ SE=net2101 SI=_01325_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L 77490 121230 R180 CLK=clknet_leaf_8_clk D=_12200_ QN=_01361_ SE=net2098 SI=_01395_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L 77328 123120 R0 CLK=clknet_leaf_8_clk D=_12203_ QN=_01362_ SE=net2098 SI=_01363_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L 78462 122850 R180 CLK=clknet_leaf_8_clk D=_12206_ QN=_01363_ SE=net2098 SI=_01345_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L 78138 125010 R180 CLK=clknet_leaf_8_clk D=_12209_ QN=_01364_ SE=net2098 SI=_01349_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L 77274 127170 MX CLK=clknet_leaf_8_clk D=_12212_ QN=_01365_ SE=net2099 SI=_01354_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L 75168 129600 MY CLK=clknet_leaf_8_clk D=_12215_ QN=_01366_ SE=net2111 SI=_01398_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L 73332 130950 R180 CLK=clknet_leaf_8_clk D=_12218_ QN=_01367_ SE=net2111 SI=_01293_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L 73710 131760 MY CLK=clknet_leaf_8_clk D=_12220_ QN=_01368_ SE=net2111 SI=_01296_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L 73656 133110 MX CLK=clknet_leaf_12_clk D=_12223_ QN=_01369_ SE=net2111 SI=_01370_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L 81972 178740 MY CLK=clknet_leaf_25_clk D=_12270_ QN=_01386_ SE=net2353 SI=_01385_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83322 179550 R180 CLK=clknet_leaf_25_clk D=_12273_ QN=_01387_ SE=net2268 SI=_01313_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L 81648 179820 R0 CLK=clknet_leaf_25_clk D=_12276_ QN=_01388_ SE=net2353 SI=_01389_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L 81000 179280 R0 CLK=clknet_leaf_25_clk D=_12279_ QN=_01389_ SE=net2353 SI=_01285_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L 80514 180630 R180 CLK=clknet_leaf_25_clk D=_12282_ QN=_01390_ SE=net2366 SI=_01391_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L 81594 181170 MX CLK=clknet_leaf_25_clk D=_12284_ QN=_01391_ SE=net2366 SI=_01388_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L 86616 173610 MX CLK=clknet_leaf_25_clk D=_12244_ QN=_01377_ SE=net2330 SI=_06816_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83700 173880 MY CLK=clknet_leaf_25_clk D=_12247_ QN=_01378_ SE=net2255 SI=_01274_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L 84348 175230 MX CLK=clknet_leaf_25_clk D=_12250_ QN=_01379_ SE=net2257 SI=_01275_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L 88344 174960 R0 CLK=clknet_leaf_25_clk D=_12253_ QN=_01380_ SE=net2257 SI=_01410_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L 88776 178200 MY CLK=clknet_leaf_25_clk D=_12256_ QN=_01381_ SE=net2257 SI=_01310_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[6\]$_DFF_P_ SDFHx4_ASAP7_75t_L 87102 178740 MY CLK=clknet_leaf_25_clk D=_12259_ QN=_01382_ SE=net2257 SI=_01415_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L 86238 179280 MY CLK=clknet_leaf_25_clk D=_12262_ QN=_01383_ SE=net2268 SI=net1486 VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L 85698 179010 R180 CLK=clknet_leaf_25_clk D=_12265_ QN=_01384_ SE=net2268 SI=_01383_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L 84672 177660 R0 CLK=clknet_leaf_25_clk D=_12268_ QN=_01385_ SE=net2268 SI=_01281_ VDD=VDD VSS=VSS
net _01139_ _30157_/A1 _45077_/A2 _45078_/A2 u_regs.status_copy\[16\]$_SDFF_PP0_/QN u_regs.status_copy\[28\]$_SDFF_PP0_/SI
net _01140_ _30173_/A2 _30173_/A3 _45071_/A u_regs.status_copy\[17\]$_SDFF_PP0_/QN u_regs.status_copy\[33\]$_SDFF_PP0_/SI
net _01141_ _30177_/A2 _30177_/A3 _45072_/A u_regs.status_copy\[18\]$_SDFF_PP0_/QN u_regs.status_copy\[65\]$_SDFF_PP0_/SI
net _01142_ _30183_/A1 _45073_/A u_regs.status_copy\[18\]$_SDFF_PP0_/SI u_regs.status_copy\[19\]$_SDFF_PP0_/QN
net _01143_ _30186_/C1 _45074_/A u_regs.status_copy\[20\]$_SDFF_PP0_/QN u_regs.status_copy\[36\]$_SDFF_PP0_/SI
net _01144_ _30190_/C1 _45085_/A u_regs.status_copy\[21\]$_SDFF_PP0_/QN u_regs.status_copy\[24\]$_SDFF_PP0_/SI
net _01145_ _30194_/A2 _30194_/A3 _45084_/A u_regs.status_copy\[22\]$_SDFF_PP0_/QN u_regs.status_copy\[25\]$_SDFF_PP0_/SI
net _01146_ _30198_/C1 _45087_/A u_regs.status_copy\[21\]$_SDFF_PP0_/SI u_regs.status_copy\[23\]$_SDFF_PP0_/QN
net _01147_ _30202_/C1 _45086_/A u_regs.status_copy\[22\]$_SDFF_PP0_/SI u_regs.status_copy\[24\]$_SDFF_PP0_/QN
net _01148_ _30206_/A1 _45080_/A u_regs.status_copy\[25\]$_SDFF_PP0_/QN u_regs.status_copy\[29\]$_SDFF_PP0_/SI
net _01149_ _30210_/B1 _45079_/A u_regs.status_copy\[1\]$_SDFF_PP0_/SI u_regs.status_copy\[26\]$_SDFF_PP0_/QN
net _01150_ _30214_/B2 _30214_/B3 _45081_/A u_regs.status_copy\[27\]$_SDFF_PP0_/QN u_regs.status_copy\[68\]$_SDFF_PP0_/SI
net _01151_ _30218_/A2 _30218_/A3 _45082_/A u_regs.status_copy\[28\]$_SDFF_PP0_/QN u_regs.status_copy\[30\]$_SDFF_PP0_/SI
net _01152_ _30222_/A2 _30222_/A3 _45091_/A u_regs.status_copy\[29\]$_SDFF_PP0_/QN u_regs.status_copy\[31\]$_SDFF_PP0_/SI
net _01153_ _30226_/B2 _30226_/B3 _45089_/A u_regs.status_copy\[27\]$_SDFF_PP0_/SI u_regs.status_copy\[30\]$_SDFF_PP0_/QN
net _01154_ _30230_/B1 _45090_/A u_regs.status_copy\[19\]$_SDFF_PP0_/SI u_regs.status_copy\[31\]$_SDFF_PP0_/QN
net _01155_ _30149_/B3 _45105_/A2 _45106_/A2 u_regs.status_copy\[32\]$_SDFF_PP0_/QN u_regs.status_copy\[64\]$_SDFF_PP0_/SI
net _01156_ _30168_/B2 _30168_/B3 _45107_/A u_regs.status_copy\[33\]$_SDFF_PP0_/QN u_regs.status_copy\[35\]$_SDFF_PP0_/SI
net _01157_ _30176_/B2 _30176_/B3 _45108_/A u_regs.status_copy\[20\]$_SDFF_PP0_/SI u_regs.status_copy\[34\]$_SDFF_PP0_/QN
net _01158_ _30182_/B2 _30182_/B3 _45109_/A u_regs.status_copy\[34\]$_SDFF_PP0_/SI u_regs.status_copy\[35\]$_SDFF_PP0_/QN
net _01159_ _30185_/B2 _30185_/B3 _45110_/A u_regs.status_copy\[16\]$_SDFF_PP0_/SI u_regs.status_copy\[36\]$_SDFF_PP0_/QN
net _01160_ _30189_/B2 _30189_/B3 _45122_/A u_regs.status_copy\[37\]$_SDFF_PP0_/QN u_regs.status_copy\[39\]$_SDFF_PP0_/SI
net _01161_ _30193_/B2 _45121_/A u_regs.status_copy\[38\]$_SDFF_PP0_/QN u_regs.status_copy\[71\]$_SDFF_PP0_/SI
net _01162_ _30197_/B2 _45124_/A u_regs.status_copy\[39\]$_SDFF_PP0_/QN u_regs.status_copy\[3\]$_SDFF_PP0_/SI
net _01163_ _30201_/B2 _30201_/B3 _45123_/A u_regs.status_copy\[40\]$_SDFF_PP0_/QN u_regs.status_copy\[70\]$_SDFF_PP0_/SI
net _01164_ _30205_/B2 _30205_/B3 _45117_/A u_regs.status_copy\[41\]$_SDFF_PP0_/QN u_regs.status_copy\[5\]$_SDFF_PP0_/SI
net _01165_ _30209_/C1 _45116_/A u_regs.status_copy\[42\]$_SDFF_PP0_/QN u_regs.status_copy\[44\]$_SDFF_PP0_/SI
net _01166_ _30213_/B1 _45118_/A u_regs.status_copy\[40\]$_SDFF_PP0_/SI u_regs.status_copy\[43\]$_SDFF_PP0_/QN
net _01167_ _30217_/B1 _45119_/A u_regs.status_copy\[44\]$_SDFF_PP0_/QN u_regs.status_copy\[45\]$_SDFF_PP0_/SI
net _01168_ _30221_/B1 _45113_/B u_regs.status_copy\[45\]$_SDFF_PP0_/QN u_regs.status_copy\[72\]$_SDFF_PP0_/SI
net _01169_ _30225_/B1 _45114_/B u_regs.status_copy\[41\]$_SDFF_PP0_/SI u_regs.status_copy\[46\]$_SDFF_PP0_/QN
net _01170_ _30229_/B1 _45112_/B u_regs.status_copy\[100\]$_SDFF_PP0_/SI u_regs.status_copy\[47\]$_SDFF_PP0_/QN
net _01171_ _30232_/B2 _45145_/A2 _45146_/A2 u_regs.read_data_q\[17\]$_SDFF_PP0_/SI u_regs.status_copy\[48\]$_SDFF_PP0_/QN
net _01172_ _30233_/B2 _45147_/A u_regs.status_copy\[49\]$_SDFF_PP0_/QN u_regs.status_copy\[51\]$_SDFF_PP0_/SI
net _01173_ _30235_/A2 _30235_/A3 _45148_/A u_regs.status_copy\[50\]$_SDFF_PP0_/QN u_regs.status_copy\[82\]$_SDFF_PP0_/SI
net _01174_ _30237_/B2 _45149_/A u_regs.status_copy\[51\]$_SDFF_PP0_/QN u_regs.status_copy\[81\]$_SDFF_PP0_/SI
net _01175_ _30238_/B2 _45150_/A u_regs.status_copy\[49\]$_SDFF_PP0_/SI u_regs.status_copy\[52\]$_SDFF_PP0_/QN
net _01176_ _30239_/B2 _45141_/A u_regs.status_copy\[53\]$_SDFF_PP0_/QN u_regs.status_copy\[86\]$_SDFF_PP0_/SI
net _01177_ _30240_/A2 _30240_/A3 _45140_/A u_regs.status_copy\[52\]$_SDFF_PP0_/SI u_regs.status_copy\[54\]$_SDFF_PP0_/QN
net _01178_ _30242_/B2 _45143_/A u_regs.status_copy\[54\]$_SDFF_PP0_/SI u_regs.status_copy\[55\]$_SDFF_PP0_/QN
net _01179_ _30243_/A2 _30243_/A3 _45142_/A u_regs.status_copy\[53\]$_SDFF_PP0_/SI u_regs.status_copy\[56\]$_SDFF_PP0_/QN
net _01180_ _30245_/A2 _30245_/A3 _45136_/A u_regs.status_copy\[56\]$_SDFF_PP0_/SI u_regs.status_copy\[57\]$_SDFF_PP0_/QN
net _01181_ _30247_/A2 _30247_/A3 _45135_/A u_regs.status_copy\[58\]$_SDFF_PP0_/QN u_regs.status_copy\[59\]$_SDFF_PP0_/SI
net _01182_ _30249_/B2 _45137_/A u_regs.status_copy\[59\]$_SDFF_PP0_/QN u_regs.status_copy\[60\]$_SDFF_PP0_/SI
net _01183_ _30250_/A1 _45138_/A u_regs.status_copy\[60\]$_SDFF_PP0_/QN u_regs.status_copy\[94\]$_SDFF_PP0_/SI
net _01184_ _30252_/B2 _45153_/A u_regs.status_copy\[58\]$_SDFF_PP0_/SI u_regs.status_copy\[61\]$_SDFF_PP0_/QN
net _01185_ _30253_/B1 _45154_/B u_regs.status_copy\[62\]$_SDFF_PP0_/QN u_regs.status_copy\[88\]$_SDFF_PP0_/SI
net _01186_ _30255_/B2 _45152_/A u_regs.status_copy\[62\]$_SDFF_PP0_/SI u_regs.status_copy\[63\]$_SDFF_PP0_/QN
net _01344_ _30489_/A _30880_/A3 _30882_/A1 u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_/SI
net _01345_ _30491_/A _30882_/A2 u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_/QN u_tiles.read_error_count_q\[3\]$_DFF_P_/SI
net _01346_ _30493_/A u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_/SI
net _01347_ _30495_/A _30888_/A u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_/SI
net _01348_ _30497_/A _30891_/A _30892_/A u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_/QN
net _01349_ _30499_/A _30895_/A _30896_/A u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_/QN u_tiles.read_error_count_q\[4\]$_DFF_P_/SI
net _01350_ _30501_/A _30900_/A u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_/QN
net _01351_ _30503_/A _30904_/A u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_/SI
net _01352_ _30505_/A _30908_/A u_fetch.bitmap_entry_q\[2\]\[50\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_/QN
net _01353_ _30507_/A _30912_/A u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_/QN u_regs.status_held\[24\]$_DFFE_PP_/SI
net _01354_ _30509_/A _30916_/A u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_/QN u_tiles.read_error_count_q\[5\]$_DFF_P_/SI
net _01355_ _30511_/A _30920_/A u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_/QN u_realign.pointer_select_q\[3\]\[4\]$_DFF_P_/SI
net _01356_ _30513_/A _30924_/A u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_/QN u_tiles.row_count_q\[2\]$_DFF_P_/SI
net _01357_ _30515_/A _30928_/A u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_/QN u_regs.status_held\[30\]$_DFFE_PP_/SI
net _01358_ _30517_/A _30932_/B2 _30934_/C2 u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_/QN u_tiles.row_count_q\[4\]$_DFF_P_/SI
net _01359_ _30519_/A _30934_/B2 u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_/QN
net _01360_ _30521_/A u_fetch.value_write_slot_q\[2\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[0\]$_DFF_P_/QN
net _01361_ _30523_/A u_regs.status_held\[65\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[1\]$_DFF_P_/QN
net _01362_ _30525_/A u_regs.status_held\[19\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[2\]$_DFF_P_/QN
net _01363_ _30527_/A u_tiles.read_error_count_q\[2\]$_DFF_P_/SI u_tiles.read_error_count_q\[3\]$_DFF_P_/QN
net _01364_ _30529_/A u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[4\]$_DFF_P_/QN
net _01365_ _30531_/A u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[5\]$_DFF_P_/QN
net _01366_ _30533_/A u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[6\]$_DFF_P_/QN
net _01367_ _30535_/A u_regs.status_held\[71\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[7\]$_DFF_P_/QN
net _01368_ _30537_/A _30961_/B u_regs.status_held\[69\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[8\]$_DFF_P_/QN
net _01369_ _30539_/A _30964_/B u_tiles.read_error_count_q\[11\]$_DFF_P_/SI u_tiles.read_error_count_q\[9\]$_DFF_P_/QN
net _01370_ _30541_/A _30967_/A1 _30968_/C u_tiles.read_error_count_q\[10\]$_DFF_P_/QN u_tiles.read_error_count_q\[9\]$_DFF_P_/SI
net _01371_ _30543_/A _30968_/B u_fetch.value_count_q\[0\]$_DFF_P_/SI u_tiles.read_error_count_q\[11\]$_DFF_P_/QN
net _01372_ _30545_/A _30971_/B u_regs.status_held\[44\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[12\]$_DFF_P_/QN
net _01373_ _30547_/A _30974_/B u_regs.status_held\[46\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[13\]$_DFF_P_/QN
net _01374_ _30549_/A _30977_/B u_tiles.read_error_count_q\[13\]$_DFF_P_/SI u_tiles.read_error_count_q\[14\]$_DFF_P_/QN
net _01375_ _30551_/A _30980_/B3 u_fetch.bitmap_entries_q\[1\]$_DFF_P_/SI u_tiles.read_error_count_q\[15\]$_DFF_P_/QN
net _01377_ _30555_/A u_fetch.fill_tiles_q\[1\]\[1\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[1\]$_DFF_P_/QN
net _01378_ _30557_/A u_ingress.nonzero_q\[14\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[2\]$_DFF_P_/QN
net _01379_ _30559_/A u_regs.status_held\[81\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[3\]$_DFF_P_/QN
net _01380_ _30561_/A u_tiles.release_error_count_q\[4\]$_DFF_P_/QN u_tiles.row_count_q\[20\]$_DFF_P_/SI
net _01381_ _30563_/A u_regs.status_held\[86\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[5\]$_DFF_P_/QN
net _01382_ _30565_/A output1488/A u_tiles.release_error_count_q\[6\]$_DFF_P_/QN
net _01383_ _30567_/A u_tiles.release_error_count_q\[7\]$_DFF_P_/QN u_tiles.release_error_count_q\[8\]$_DFF_P_/SI
net _01384_ _30569_/A u_tiles.release_error_count_q\[8\]$_DFF_P_/QN u_tiles.row_count_q\[25\]$_DFF_P_/SI
net _01385_ _30571_/A _31007_/B u_tiles.release_error_count_q\[10\]$_DFF_P_/SI u_tiles.release_error_count_q\[9\]$_DFF_P_/QN
net _01386_ _30573_/A _31010_/B u_regs.status_held\[57\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[10\]$_DFF_P_/QN
net _01387_ _30575_/A _31013_/A u_regs.status_held\[87\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[11\]$_DFF_P_/QN
net _01388_ _30577_/A _31015_/B u_tiles.release_error_count_q\[12\]$_DFF_P_/QN u_tiles.release_error_count_q\[15\]$_DFF_P_/SI
net _01389_ _30579_/A _31019_/B u_tiles.release_error_count_q\[12\]$_DFF_P_/SI u_tiles.release_error_count_q\[13\]$_DFF_P_/QN
net _01390_ _30581_/A _31022_/B u_regs.status_held\[62\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[14\]$_DFF_P_/QN
net _01391_ _30583_/A _31025_/B2 u_tiles.release_error_count_q\[14\]$_DFF_P_/SI u_tiles.release_error_count_q\[15\]$_DFF_P_/QN
net _07183_ _30152_/B3 _45101_/B hold8580/A u_regs.fill_error$_SDFF_PP0_/QN
net _07184_ _30173_/C2 _45131_/B u_regs.read_data_q\[15\]$_SDFF_PP0_/SI u_regs.read_error$_SDFF_PP0_/QN
net _11339_ _30150_/A u_regs.u_revision.g_bit\[0\].g_tie.u_cell/H
net _11357_ _30167_/A u_regs.u_revision.g_bit\[1\].g_tie.u_cell/L
net _11363_ _30172_/Y _30173_/C1 _30177_/C1 _30186_/A1 _30190_/A1 _30194_/B2 _30194_/B3 _30198_/A1 _30202_/B2 _30202_/B3 _30206_/B2 _30206_/B3
net _11369_ _30177_/Y _30178_/A
net _12136_ _30878_/Y rebuffer6548/A
net _12195_ _30937_/Y _30938_/A _30940_/B _30942_/A1
net _12197_ _30939_/Y u_tiles.read_error_count_q\[0\]$_DFF_P_/D
net _12239_ _30981_/CON rebuffer4209/A
net _12240_ _30981_/SN _30982_/B
net net6194 _30877_/A _30878_/A1 _30985_/C _30988_/C _30991_/C _30994_/C _30997_/C _31000_/C _31003_/C _31006_/C _31009_/C _31011_/B _31014_/B _31017_/B _31020_/C _31023_/C _31025_/A1 _31025_/B1 _31076_/C _31079_/B _31082_/B _31087_/C _31090_/C _31095_/B _31097_/C _31100_/A1 _31100_/B1 _31103_/C _31105_/C _31107_/A1 _31107_/B1 _31110_/C _31112_/A1 _31112_/B1 _44158_/A _44160_/A _44170_/C _44176_/A _44304_/A2 _44309_/A2 _44316_/A2 _44638_/A3 _44639_/A1 _45189_/B rebuffer6194/Y
net spare_01_04_low spare_01_04_and20/A spare_01_04_and20/B spare_01_04_and21/A spare_01_04_and21/B spare_01_04_and40/A spare_01_04_and40/B spare_01_04_and40/C spare_01_04_and40/D spare_01_04_aoi220/A1 spare_01_04_aoi220/A2 spare_01_04_aoi220/B1 spare_01_04_aoi220/B2 spare_01_04_buf0/A spare_01_04_flop0/CLK spare_01_04_flop0/D spare_01_04_inv0/A spare_01_04_inv1/A spare_01_04_nand20/A spare_01_04_nand20/B spare_01_04_nand21/A spare_01_04_nand21/B spare_01_04_nand40/A spare_01_04_nand40/B spare_01_04_nand40/C spare_01_04_nand40/D spare_01_04_nor20/A spare_01_04_nor20/B spare_01_04_nor21/A spare_01_04_nor21/B spare_01_04_nor40/A spare_01_04_nor40/B spare_01_04_nor40/C spare_01_04_nor40/D spare_01_04_nor41/A spare_01_04_nor41/B spare_01_04_nor41/C spare_01_04_nor41/D spare_01_04_nor42/A spare_01_04_nor42/B spare_01_04_nor42/C spare_01_04_nor42/D spare_01_04_nor43/A spare_01_04_nor43/B spare_01_04_nor43/C spare_01_04_nor43/D spare_01_04_oai220/A1 spare_01_04_oai220/A2 spare_01_04_oai220/B1 spare_01_04_oai220/B2 spare_01_04_or20/A spare_01_04_or20/B spare_01_04_or21/A spare_01_04_or21/B spare_01_04_tielo0/L spare_01_04_xnor20/A spare_01_04_xnor20/B spare_01_04_xor20/A spare_01_04_xor20/B
net spare_01_05_low spare_01_05_and20/A spare_01_05_and20/B spare_01_05_and21/A spare_01_05_and21/B spare_01_05_and40/A spare_01_05_and40/B spare_01_05_and40/C spare_01_05_and40/D spare_01_05_aoi220/A1 spare_01_05_aoi220/A2 spare_01_05_aoi220/B1 spare_01_05_aoi220/B2 spare_01_05_buf0/A spare_01_05_flop0/CLK spare_01_05_flop0/D spare_01_05_inv0/A spare_01_05_inv1/A spare_01_05_nand20/A spare_01_05_nand20/B spare_01_05_nand21/A spare_01_05_nand21/B spare_01_05_nand40/A spare_01_05_nand40/B spare_01_05_nand40/C spare_01_05_nand40/D spare_01_05_nor20/A spare_01_05_nor20/B spare_01_05_nor21/A spare_01_05_nor21/B spare_01_05_nor40/A spare_01_05_nor40/B spare_01_05_nor40/C spare_01_05_nor40/D spare_01_05_nor41/A spare_01_05_nor41/B spare_01_05_nor41/C spare_01_05_nor41/D spare_01_05_nor42/A spare_01_05_nor42/B spare_01_05_nor42/C spare_01_05_nor42/D spare_01_05_nor43/A spare_01_05_nor43/B spare_01_05_nor43/C spare_01_05_nor43/D spare_01_05_oai220/A1 spare_01_05_oai220/A2 spare_01_05_oai220/B1 spare_01_05_oai220/B2 spare_01_05_or20/A spare_01_05_or20/B spare_01_05_or21/A spare_01_05_or21/B spare_01_05_tielo0/L spare_01_05_xnor20/A spare_01_05_xnor20/B spare_01_05_xor20/A spare_01_05_xor20/B
net spare_01_06_low spare_01_06_and20/A spare_01_06_and20/B spare_01_06_and21/A spare_01_06_and21/B spare_01_06_and40/A spare_01_06_and40/B spare_01_06_and40/C spare_01_06_and40/D spare_01_06_aoi220/A1 spare_01_06_aoi220/A2 spare_01_06_aoi220/B1 spare_01_06_aoi220/B2 spare_01_06_buf0/A spare_01_06_flop0/CLK spare_01_06_flop0/D spare_01_06_inv0/A spare_01_06_inv1/A spare_01_06_nand20/A spare_01_06_nand20/B spare_01_06_nand21/A spare_01_06_nand21/B spare_01_06_nand40/A spare_01_06_nand40/B spare_01_06_nand40/C spare_01_06_nand40/D spare_01_06_nor20/A spare_01_06_nor20/B spare_01_06_nor21/A spare_01_06_nor21/B spare_01_06_nor40/A spare_01_06_nor40/B spare_01_06_nor40/C spare_01_06_nor40/D spare_01_06_nor41/A spare_01_06_nor41/B spare_01_06_nor41/C spare_01_06_nor41/D spare_01_06_nor42/A spare_01_06_nor42/B spare_01_06_nor42/C spare_01_06_nor42/D spare_01_06_nor43/A spare_01_06_nor43/B spare_01_06_nor43/C spare_01_06_nor43/D spare_01_06_oai220/A1 spare_01_06_oai220/A2 spare_01_06_oai220/B1 spare_01_06_oai220/B2 spare_01_06_or20/A spare_01_06_or20/B spare_01_06_or21/A spare_01_06_or21/B spare_01_06_tielo0/L spare_01_06_xnor20/A spare_01_06_xnor20/B spare_01_06_xor20/A spare_01_06_xor20/B
net spare_02_04_low spare_02_04_and20/A spare_02_04_and20/B spare_02_04_and21/A spare_02_04_and21/B spare_02_04_and40/A spare_02_04_and40/B spare_02_04_and40/C spare_02_04_and40/D spare_02_04_aoi220/A1 spare_02_04_aoi220/A2 spare_02_04_aoi220/B1 spare_02_04_aoi220/B2 spare_02_04_buf0/A spare_02_04_flop0/CLK spare_02_04_flop0/D spare_02_04_inv0/A spare_02_04_inv1/A spare_02_04_nand20/A spare_02_04_nand20/B spare_02_04_nand21/A spare_02_04_nand21/B spare_02_04_nand40/A spare_02_04_nand40/B spare_02_04_nand40/C spare_02_04_nand40/D spare_02_04_nor20/A spare_02_04_nor20/B spare_02_04_nor21/A spare_02_04_nor21/B spare_02_04_nor40/A spare_02_04_nor40/B spare_02_04_nor40/C spare_02_04_nor40/D spare_02_04_nor41/A spare_02_04_nor41/B spare_02_04_nor41/C spare_02_04_nor41/D spare_02_04_nor42/A spare_02_04_nor42/B spare_02_04_nor42/C spare_02_04_nor42/D spare_02_04_nor43/A spare_02_04_nor43/B spare_02_04_nor43/C spare_02_04_nor43/D spare_02_04_oai220/A1 spare_02_04_oai220/A2 spare_02_04_oai220/B1 spare_02_04_oai220/B2 spare_02_04_or20/A spare_02_04_or20/B spare_02_04_or21/A spare_02_04_or21/B spare_02_04_tielo0/L spare_02_04_xnor20/A spare_02_04_xnor20/B spare_02_04_xor20/A spare_02_04_xor20/B
net spare_02_05_low spare_02_05_and20/A spare_02_05_and20/B spare_02_05_and21/A spare_02_05_and21/B spare_02_05_and40/A spare_02_05_and40/B spare_02_05_and40/C spare_02_05_and40/D spare_02_05_aoi220/A1 spare_02_05_aoi220/A2 spare_02_05_aoi220/B1 spare_02_05_aoi220/B2 spare_02_05_buf0/A spare_02_05_flop0/CLK spare_02_05_flop0/D spare_02_05_inv0/A spare_02_05_inv1/A spare_02_05_nand20/A spare_02_05_nand20/B spare_02_05_nand21/A spare_02_05_nand21/B spare_02_05_nand40/A spare_02_05_nand40/B spare_02_05_nand40/C spare_02_05_nand40/D spare_02_05_nor20/A spare_02_05_nor20/B spare_02_05_nor21/A spare_02_05_nor21/B spare_02_05_nor40/A spare_02_05_nor40/B spare_02_05_nor40/C spare_02_05_nor40/D spare_02_05_nor41/A spare_02_05_nor41/B spare_02_05_nor41/C spare_02_05_nor41/D spare_02_05_nor42/A spare_02_05_nor42/B spare_02_05_nor42/C spare_02_05_nor42/D spare_02_05_nor43/A spare_02_05_nor43/B spare_02_05_nor43/C spare_02_05_nor43/D spare_02_05_oai220/A1 spare_02_05_oai220/A2 spare_02_05_oai220/B1 spare_02_05_oai220/B2 spare_02_05_or20/A spare_02_05_or20/B spare_02_05_or21/A spare_02_05_or21/B spare_02_05_tielo0/L spare_02_05_xnor20/A spare_02_05_xnor20/B spare_02_05_xor20/A spare_02_05_xor20/B
net spare_02_06_low spare_02_06_and20/A spare_02_06_and20/B spare_02_06_and21/A spare_02_06_and21/B spare_02_06_and40/A spare_02_06_and40/B spare_02_06_and40/C spare_02_06_and40/D spare_02_06_aoi220/A1 spare_02_06_aoi220/A2 spare_02_06_aoi220/B1 spare_02_06_aoi220/B2 spare_02_06_buf0/A spare_02_06_flop0/CLK spare_02_06_flop0/D spare_02_06_inv0/A spare_02_06_inv1/A spare_02_06_nand20/A spare_02_06_nand20/B spare_02_06_nand21/A spare_02_06_nand21/B spare_02_06_nand40/A spare_02_06_nand40/B spare_02_06_nand40/C spare_02_06_nand40/D spare_02_06_nor20/A spare_02_06_nor20/B spare_02_06_nor21/A spare_02_06_nor21/B spare_02_06_nor40/A spare_02_06_nor40/B spare_02_06_nor40/C spare_02_06_nor40/D spare_02_06_nor41/A spare_02_06_nor41/B spare_02_06_nor41/C spare_02_06_nor41/D spare_02_06_nor42/A spare_02_06_nor42/B spare_02_06_nor42/C spare_02_06_nor42/D spare_02_06_nor43/A spare_02_06_nor43/B spare_02_06_nor43/C spare_02_06_nor43/D spare_02_06_oai220/A1 spare_02_06_oai220/A2 spare_02_06_oai220/B1 spare_02_06_oai220/B2 spare_02_06_or20/A spare_02_06_or20/B spare_02_06_or21/A spare_02_06_or21/B spare_02_06_tielo0/L spare_02_06_xnor20/A spare_02_06_xnor20/B spare_02_06_xor20/A spare_02_06_xor20/B
