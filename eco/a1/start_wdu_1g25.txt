# written by make metal-digest from build/eco_1g25/final.def: what patch_wdu_1g25.tcl reads of it
inst _32849_ INVx1_ASAP7_75t_R 72360 199800 R0 A=_12750_ VDD=VDD VSS=VSS Y=_12751_
inst _32850_ AO221x1_ASAP7_75t_R 70794 200610 MX A1=_12751_ A2=_12181_ B1=net1617 B2=net732 C=net731 VDD=VDD VSS=VSS Y=_12752_
inst _32859_ OA332x1_ASAP7_75t_R 77004 194400 R0 A1=net4796 A2=_01140_ A3=_01140_ B1=_12758_ B2=_01188_ B3=_01188_ C1=_12760_ C2=_07186_ VDD=VDD VSS=VSS Y=_12761_
inst _32864_ INVx1_ASAP7_75t_R 75924 195750 R180 A=_12766_ VDD=VDD VSS=VSS Y=_12767_
inst _32867_ OA332x1_ASAP7_75t_R 75816 197640 R0 A1=net4796 A2=_01141_ A3=_01141_ B1=_12758_ B2=_01189_ B3=_01189_ C1=_12760_ C2=_07187_ VDD=VDD VSS=VSS Y=_12770_
inst _33553_ FAx1_ASAP7_75t_L 81648 200610 MX A=net3746 B=_01376_ CI=net7820 CON=_13470_ SN=_13471_ VDD=VDD VSS=VSS
inst _33554_ AND2x2_ASAP7_75t_L 77814 200610 R180 A=_13264_ B=_13470_ VDD=VDD VSS=VSS Y=_13472_
inst _33627_ AO21x2_ASAP7_75t_SL 75492 185490 MX A1=_13477_ A2=_10454_ B=net5444 VDD=VDD VSS=VSS Y=_13547_
inst _33676_ AND2x2_ASAP7_75t_SL 82404 186300 MY A=_13230_ B=net6713 VDD=VDD VSS=VSS Y=_13596_
inst _33677_ INVx1_ASAP7_75t_L 82188 186570 R180 A=_13596_ VDD=VDD VSS=VSS Y=_13597_
inst _33680_ OA211x2_ASAP7_75t_R 81756 191970 R180 A1=_13232_ A2=_13596_ B=net8059 C=_13599_ VDD=VDD VSS=VSS Y=_13600_
inst _33715_ AND2x2_ASAP7_75t_R 84780 200340 R0 A=_13471_ B=net8061 VDD=VDD VSS=VSS Y=_13635_
inst _33717_ OA211x2_ASAP7_75t_R 77382 200610 R180 A1=_13264_ A2=_13470_ B=net5930 C=_13636_ VDD=VDD VSS=VSS Y=_13637_
inst spare_01_06_nand40 NAND4xp75_ASAP7_75t_L 61398 178740 R0 A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor40 NOR4xp75_ASAP7_75t_L 59940 179550 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor41 NOR4xp75_ASAP7_75t_L 59940 176850 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor42 NOR4xp75_ASAP7_75t_L 60696 179010 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor43 NOR4xp75_ASAP7_75t_L 61290 177120 R0 A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_and20 AND2x2_ASAP7_75t_L 56646 208170 R180 A=spare_01_07_low B=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nand40 NAND4xp75_ASAP7_75t_L 60804 207090 MX A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor40 NOR4xp75_ASAP7_75t_L 59130 207900 R0 A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor41 NOR4xp75_ASAP7_75t_L 59292 204930 MX A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor42 NOR4xp75_ASAP7_75t_L 60264 207630 MX A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor43 NOR4xp75_ASAP7_75t_L 60426 205470 MX A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_and20 AND2x2_ASAP7_75t_L 84078 178200 MY A=spare_02_06_low B=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_and21 AND2x2_ASAP7_75t_L 84726 178200 R0 A=spare_02_06_low B=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nand40 NAND4xp75_ASAP7_75t_L 87858 178200 R0 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor40 NOR4xp75_ASAP7_75t_L 86346 178200 R0 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor41 NOR4xp75_ASAP7_75t_L 86454 177930 MX A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor42 NOR4xp75_ASAP7_75t_L 87102 178200 R0 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor43 NOR4xp75_ASAP7_75t_L 87210 177930 MX A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_and20 AND2x2_ASAP7_75t_L 83160 204660 MY A=spare_02_07_low B=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_and21 AND2x2_ASAP7_75t_L 84402 204390 R180 A=spare_02_07_low B=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_and40 AND4x1_ASAP7_75t_L 87858 204390 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nand40 NAND4xp75_ASAP7_75t_L 88776 204930 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor40 NOR4xp75_ASAP7_75t_L 85752 204930 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor41 NOR4xp75_ASAP7_75t_L 86346 204390 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor42 NOR4xp75_ASAP7_75t_L 86832 204930 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor43 NOR4xp75_ASAP7_75t_L 87102 204390 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_or20 OR2x2_ASAP7_75t_L 83700 204390 MX A=spare_02_07_low B=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_and20 AND2x2_ASAP7_75t_L 112698 178200 MY A=spare_03_06_low B=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nand40 NAND4xp75_ASAP7_75t_L 116046 178200 R0 A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor40 NOR4xp75_ASAP7_75t_L 114534 178200 R0 A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor41 NOR4xp75_ASAP7_75t_L 114804 177930 MX A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor42 NOR4xp75_ASAP7_75t_L 115290 178200 R0 A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor43 NOR4xp75_ASAP7_75t_L 115722 177930 MX A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_and20 AND2x2_ASAP7_75t_L 111996 204930 R180 A=spare_03_07_low B=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nand40 NAND4xp75_ASAP7_75t_L 117990 204660 R0 A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nor40 NOR4xp75_ASAP7_75t_L 114372 204930 MX A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nor41 NOR4xp75_ASAP7_75t_L 115452 204930 MX A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nor42 NOR4xp75_ASAP7_75t_L 116208 204930 MX A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nor43 NOR4xp75_ASAP7_75t_L 115614 204660 R0 A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 73764 187380 R0 CLK=clknet_leaf_24_clk D=_13549_ QN=_01344_ SE=net2475 SI=_07220_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 81648 187650 MX CLK=clknet_leaf_23_clk D=_13579_ QN=_01354_ SE=net2508 SI=_01356_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 82296 188730 R180 CLK=clknet_leaf_40_clk D=_13582_ QN=_01355_ SE=net2459 SI=_01357_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 81486 187380 R0 CLK=clknet_leaf_23_clk D=_13586_ QN=_01356_ SE=net2508 SI=_01358_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 81054 189270 MX CLK=clknet_leaf_40_clk D=_13588_ QN=_01357_ SE=net2494 SI=_01251_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 81594 187110 MX CLK=clknet_leaf_23_clk D=_13592_ QN=_01358_ SE=net2459 SI=_01353_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 79488 191970 R180 CLK=clknet_leaf_40_clk D=_13594_ QN=_01359_ SE=net2494 SI=_01250_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 73008 188190 MX CLK=clknet_leaf_24_clk D=_13551_ QN=_01345_ SE=net2475 SI=_01244_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 75438 189270 MX CLK=clknet_leaf_24_clk D=_13554_ QN=_01346_ SE=net2475 SI=_01246_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 75870 188190 R180 CLK=clknet_leaf_23_clk D=_13557_ QN=_01347_ SE=net2475 SI=_01247_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 75114 187380 R0 CLK=clknet_leaf_24_clk D=_13559_ QN=_01348_ SE=net2475 SI=_01344_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 75924 186570 R180 CLK=clknet_leaf_23_clk D=_13561_ QN=_01349_ SE=net2475 SI=_01248_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 78192 187110 MX CLK=clknet_leaf_23_clk D=_13565_ QN=_01350_ SE=net2410 SI=_01347_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 79002 186840 MY CLK=clknet_leaf_23_clk D=_13567_ QN=_01351_ SE=net2459 SI=_01350_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 79704 187110 R180 CLK=clknet_leaf_23_clk D=_13571_ QN=_01352_ SE=net2508 SI=_01351_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 80568 186840 MY CLK=clknet_leaf_23_clk D=_13574_ QN=_01353_ SE=net2459 SI=_01352_ VDD=VDD VSS=VSS
inst u_regs.fill_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76842 191700 R0 CLK=clknet_leaf_2_pclk D=_27860_ QN=net1617 SE=net2495 SI=_01151_ VDD=VDD VSS=VSS
inst u_regs.read_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76788 197640 R0 CLK=clknet_leaf_2_pclk D=_27889_ QN=_07186_ SE=net2506 SI=net1617 VDD=VDD VSS=VSS
inst u_regs.release_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74358 204120 R0 CLK=clknet_leaf_4_pclk D=_27918_ QN=_07187_ SE=net2506 SI=_01104_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[16\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74034 192780 R0 CLK=clknet_leaf_0__08919_ D=_13021_ QN=_01139_ SE=net2495 SI=_01141_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[17\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75870 190620 R0 CLK=clknet_leaf_3__08919_ D=_13023_ QN=_01140_ SE=net2494 SI=_01150_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[18\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74790 192510 MX CLK=clknet_leaf_0__08919_ D=_13025_ QN=_01141_ SE=net2494 SI=_01142_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[19\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74574 191970 MX CLK=clknet_leaf_0__08919_ D=_13027_ QN=_01142_ SE=net2494 SI=net10121 VDD=VDD VSS=VSS
inst u_regs.status_copy\[20\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76410 189810 MX CLK=clknet_leaf_3__08919_ D=_13029_ QN=_01143_ SE=net2494 SI=_07232_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[21\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77490 189540 R0 CLK=clknet_leaf_3__08919_ D=_13031_ QN=_01144_ SE=net2494 SI=_01154_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[22\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78786 187920 R0 CLK=clknet_leaf_3__08919_ D=_13033_ QN=_01145_ SE=net2410 SI=_01147_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[23\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77166 186030 MX CLK=clknet_leaf_3__08919_ D=_13035_ QN=_01146_ SE=net2410 SI=_01224_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[24\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78030 189270 MX CLK=clknet_leaf_3__08919_ D=_13037_ QN=_01147_ SE=net2494 SI=_01144_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[25\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75924 192240 R0 CLK=clknet_leaf_3__08919_ D=_13039_ QN=_01148_ SE=net2494 SI=_01140_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[26\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81324 190620 R0 CLK=clknet_leaf_3__08919_ D=_13041_ QN=_01149_ SE=net2510 SI=_01195_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[27\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76248 190350 R180 CLK=clknet_leaf_3__08919_ D=_13043_ QN=_01150_ SE=net2494 SI=_01143_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[28\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80028 191430 MX CLK=clknet_leaf_3__08919_ D=_13045_ QN=_01151_ SE=net2494 SI=_01196_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[29\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75384 193050 R180 CLK=clknet_leaf_0__08919_ D=_13047_ QN=_01152_ SE=net2495 SI=_01127_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[30\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75762 192780 MY CLK=clknet_leaf_3__08919_ D=_13049_ QN=_01153_ SE=net2494 SI=_01148_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[31\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75816 193320 MY CLK=clknet_leaf_3__08919_ D=_13051_ QN=_01154_ SE=net2494 SI=_01153_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[32\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76950 198720 MY CLK=clknet_leaf_2__08919_ D=_13053_ QN=_01155_ SE=net2497 SI=_01168_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[33\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76356 195210 R180 CLK=clknet_leaf_0__08919_ D=_13055_ QN=_01156_ SE=net2494 SI=_01135_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[34\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76680 195750 R180 CLK=clknet_leaf_2__08919_ D=_13057_ QN=_01157_ SE=net2494 SI=_01160_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[35\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76518 196830 R180 CLK=clknet_leaf_2__08919_ D=_13059_ QN=_01158_ SE=net2497 SI=_01164_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[36\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78840 194670 R180 CLK=clknet_leaf_2__08919_ D=_13061_ QN=_01159_ SE=net2494 SI=_01163_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[37\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76410 196020 MY CLK=clknet_leaf_2__08919_ D=_13063_ QN=_01160_ SE=net2494 SI=_01158_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[38\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76950 194670 R180 CLK=clknet_leaf_2__08919_ D=_13065_ QN=_01161_ SE=net2494 SI=_01157_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[39\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78894 195480 MY CLK=clknet_leaf_2__08919_ D=_13067_ QN=_01162_ SE=net2494 SI=_01159_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[40\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77976 194400 MY CLK=clknet_leaf_2__08919_ D=_13069_ QN=_01163_ SE=net2494 SI=_01161_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[41\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76302 197910 R180 CLK=clknet_leaf_2__08919_ D=_13071_ QN=_01164_ SE=net2497 SI=_01166_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[42\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80082 197370 R180 CLK=clknet_leaf_2__08919_ D=_13073_ QN=_01165_ SE=net2494 SI=_01162_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[43\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76194 198180 MY CLK=clknet_leaf_2__08919_ D=_13075_ QN=_01166_ SE=net2497 SI=_01155_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[44\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81054 197640 R0 CLK=clknet_leaf_2__08919_ D=_13077_ QN=_01167_ SE=net2510 SI=_01165_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[45\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77004 199260 MY CLK=clknet_leaf_2__08919_ D=_13079_ QN=_01168_ SE=net2497 SI=_01187_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[46\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78840 200340 MY CLK=clknet_leaf_2__08919_ D=_13081_ QN=_01169_ SE=net2497 SI=_01202_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[47\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78084 199800 R0 CLK=clknet_leaf_2__08919_ D=_13083_ QN=_01170_ SE=net2497 SI=_01169_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[48\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73818 202230 MX CLK=clknet_leaf_0__08919_ D=_13085_ QN=_01171_ SE=net2506 SI=_01203_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[49\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74574 201960 MY CLK=clknet_leaf_0__08919_ D=_13087_ QN=_01172_ SE=net2497 SI=_01171_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[50\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72090 204120 R0 CLK=clknet_leaf_1__08919_ D=_13089_ QN=_01173_ SE=net2506 SI=_01176_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[51\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72198 203310 MX CLK=clknet_leaf_0__08919_ D=_13091_ QN=_01174_ SE=net2506 SI=_01172_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[52\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71658 203850 MX CLK=clknet_leaf_1__08919_ D=_13093_ QN=_01175_ SE=net2506 SI=_01173_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[53\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71820 205200 R0 CLK=clknet_leaf_1__08919_ D=_13095_ QN=_01176_ SE=net2499 SI=_01177_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[54\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71604 206280 R0 CLK=clknet_leaf_1__08919_ D=_13097_ QN=_01177_ SE=net2499 SI=_01178_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[55\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72792 206010 MX CLK=clknet_leaf_1__08919_ D=_13099_ QN=_01178_ SE=net2499 SI=_01186_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[56\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70740 208170 MX CLK=clknet_leaf_1__08919_ D=_13101_ QN=_01179_ SE=net2499 SI=_01180_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[57\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71010 207360 R0 CLK=clknet_leaf_1__08919_ D=_13103_ QN=_01180_ SE=net2499 SI=_01175_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[58\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73008 207360 R0 CLK=clknet_leaf_1__08919_ D=_13105_ QN=_01181_ SE=net2499 SI=net10236 VDD=VDD VSS=VSS
inst u_regs.status_copy\[59\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75924 204390 R180 CLK=clknet_leaf_1__08919_ D=_13107_ QN=_01182_ SE=net2497 SI=_01206_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[60\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73710 207630 R180 CLK=clknet_leaf_1__08919_ D=_13109_ QN=_01183_ SE=net2499 SI=_01185_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[61\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76140 206820 MY CLK=clknet_leaf_1__08919_ D=_13111_ QN=_01184_ SE=net2497 SI=_01208_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[62\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75276 206550 R180 CLK=clknet_leaf_1__08919_ D=_13113_ QN=_01185_ SE=net2497 SI=_01184_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[63\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72630 207090 MX CLK=clknet_leaf_1__08919_ D=_13115_ QN=_01186_ SE=net2499 SI=_01181_ VDD=VDD VSS=VSS
inst u_regs.u_revision.g_bit\[0\].g_tie.u_cell TIEHIx1_ASAP7_75t_L 72198 199800 R0 H=_12750_ VDD=VDD VSS=VSS
inst u_regs.u_revision.g_bit\[1\].g_tie.u_cell TIELOx1_ASAP7_75t_L 76086 195750 R180 L=_12766_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L 81594 185490 MX CLK=clknet_leaf_23_clk D=_13598_ QN=_01360_ SE=net2459 SI=_01295_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83322 199800 MY CLK=clknet_leaf_39_clk D=_13623_ QN=_01370_ SE=net2496 SI=_01371_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83214 200070 MX CLK=clknet_leaf_39_clk D=_13625_ QN=_01371_ SE=net2496 SI=_01405_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L 82404 198990 MX CLK=clknet_leaf_39_clk D=_13627_ QN=_01372_ SE=net2496 SI=_01376_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L 81108 200070 R180 CLK=clknet_leaf_39_clk D=_13630_ QN=_01373_ SE=net2496 SI=_01267_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L 81918 200880 R0 CLK=clknet_leaf_39_clk D=_13632_ QN=_01374_ SE=net2496 SI=_01375_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L 81702 201690 R180 CLK=clknet_leaf_39_clk D=_13634_ QN=_01375_ SE=net2507 SI=_01406_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L 80622 192780 R0 CLK=clknet_leaf_40_clk D=_13600_ QN=_01361_ SE=net2459 SI=_01362_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L 81756 193050 R180 CLK=clknet_leaf_40_clk D=_13602_ QN=_01362_ SE=net2510 SI=_01363_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L 81648 194130 MX CLK=clknet_leaf_40_clk D=_13604_ QN=_01363_ SE=net2510 SI=_01365_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L 81810 195480 MY CLK=clknet_leaf_39_clk D=_13607_ QN=_01364_ SE=net2510 SI=_01291_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L 82836 194670 MX CLK=clknet_leaf_40_clk D=_13610_ QN=_01365_ SE=net2510 SI=_01299_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L 84834 196020 MY CLK=clknet_leaf_39_clk D=_13611_ QN=_01366_ SE=net2510 SI=_01367_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L 84834 196830 R180 CLK=clknet_leaf_39_clk D=_13615_ QN=_01367_ SE=net2510 SI=_01300_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83106 197370 MX CLK=clknet_leaf_39_clk D=_13617_ QN=_01368_ SE=net2496 SI=_01265_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83538 197910 R180 CLK=clknet_leaf_39_clk D=_13619_ QN=_01369_ SE=net2496 SI=_01368_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L 76410 202770 R180 CLK=clknet_leaf_38_clk D=_13660_ QN=_01386_ SE=net2497 SI=_01389_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L 77220 202230 R180 CLK=clknet_leaf_39_clk D=_13663_ QN=_01387_ SE=net2497 SI=_01302_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L 78192 203850 R180 CLK=clknet_leaf_38_clk D=_13665_ QN=_01388_ SE=net2497 SI=_01390_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L 76194 203040 R0 CLK=clknet_leaf_38_clk D=_13668_ QN=_01389_ SE=net2497 SI=_01274_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L 77544 204930 R180 CLK=clknet_leaf_38_clk D=_13671_ QN=_01390_ SE=net2497 SI=_01391_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L 77490 205200 MY CLK=clknet_leaf_38_clk D=_13672_ QN=_01391_ SE=net2497 SI=_01308_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L 75546 200880 R0 CLK=clknet_leaf_38_clk D=_13637_ QN=_01377_ SE=net2497 SI=_01378_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L 76572 201150 MX CLK=clknet_leaf_38_clk D=_13639_ QN=_01378_ SE=net2497 SI=_01386_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L 72036 201420 MY CLK=clknet_leaf_37_clk D=_13641_ QN=_01379_ SE=net2497 SI=_01276_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L 68580 201690 MX CLK=clknet_leaf_37_clk D=_13645_ QN=_01380_ SE=net2497 SI=_01227_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L 68796 201960 MY CLK=clknet_leaf_37_clk D=_13647_ QN=_01381_ SE=net2497 SI=_01380_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L 67986 203310 R180 CLK=clknet_leaf_37_clk D=_13650_ QN=_01382_ SE=net2476 SI=_01383_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L 68310 203850 MX CLK=clknet_leaf_37_clk D=_13652_ QN=_01383_ SE=net2476 SI=net1611 VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L 70632 205740 MY CLK=clknet_leaf_38_clk D=_13656_ QN=_01384_ SE=net2499 SI=_01278_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L 71226 202500 R0 CLK=clknet_leaf_38_clk D=_13658_ QN=_01385_ SE=net2506 SI=_01275_ VDD=VDD VSS=VSS
net _01139_ _32855_/B2 _47768_/B _47769_/A2 u_regs.status_copy\[16\]$_SDFF_PP0_/QN u_regs.status_copy\[5\]$_SDFF_PP0_/SI
net _01140_ _32859_/A2 _32859_/A3 _47771_/B u_regs.status_copy\[17\]$_SDFF_PP0_/QN u_regs.status_copy\[25\]$_SDFF_PP0_/SI
net _01141_ _32867_/A2 _32867_/A3 _47770_/B u_regs.status_copy\[16\]$_SDFF_PP0_/SI u_regs.status_copy\[18\]$_SDFF_PP0_/QN
net _01142_ _32875_/A1 _47772_/B u_regs.status_copy\[18\]$_SDFF_PP0_/SI u_regs.status_copy\[19\]$_SDFF_PP0_/QN
net _01143_ _32876_/A2 _32876_/A3 _47773_/B u_regs.status_copy\[20\]$_SDFF_PP0_/QN u_regs.status_copy\[27\]$_SDFF_PP0_/SI
net _01144_ _32880_/A2 _32880_/A3 _47760_/B u_regs.status_copy\[21\]$_SDFF_PP0_/QN u_regs.status_copy\[24\]$_SDFF_PP0_/SI
net _01145_ _32884_/A2 _32884_/A3 _47762_/B u_regs.status_copy\[22\]$_SDFF_PP0_/QN u_regs.status_copy\[71\]$_SDFF_PP0_/SI
net _01146_ _32888_/A2 _47764_/B u_regs.status_copy\[23\]$_SDFF_PP0_/QN u_regs.status_primed$_DFF_P_/SI
net _01147_ _32892_/A2 _32892_/A3 _47763_/B u_regs.status_copy\[22\]$_SDFF_PP0_/SI u_regs.status_copy\[24\]$_SDFF_PP0_/QN
net _01148_ _32896_/A2 _32896_/A3 _47776_/B u_regs.status_copy\[25\]$_SDFF_PP0_/QN u_regs.status_copy\[30\]$_SDFF_PP0_/SI
net _01149_ _32900_/C1 _47765_/B u_regs.status_copy\[26\]$_SDFF_PP0_/QN u_regs.status_copy\[68\]$_SDFF_PP0_/SI
net _01150_ _32903_/A2 _32903_/A3 _47758_/B u_regs.status_copy\[17\]$_SDFF_PP0_/SI u_regs.status_copy\[27\]$_SDFF_PP0_/QN
net _01151_ _32906_/B1 _47759_/B u_regs.fill_error$_SDFF_PP0_/SI u_regs.status_copy\[28\]$_SDFF_PP0_/QN
net _01152_ _32909_/A2 _32909_/A3 _47777_/B u_regs.status_copy\[12\]$_SDFF_PP0_/SI u_regs.status_copy\[29\]$_SDFF_PP0_/QN
net _01153_ _33041_/A2 _47775_/B u_regs.status_copy\[30\]$_SDFF_PP0_/QN u_regs.status_copy\[31\]$_SDFF_PP0_/SI
net _01154_ _33044_/A2 _33044_/A3 _47757_/B u_regs.status_copy\[21\]$_SDFF_PP0_/SI u_regs.status_copy\[31\]$_SDFF_PP0_/QN
net _01155_ _32851_/B3 _47801_/B _47802_/A2 u_regs.status_copy\[32\]$_SDFF_PP0_/QN u_regs.status_copy\[43\]$_SDFF_PP0_/SI
net _01156_ _32865_/B2 _32865_/B3 _47804_/B u_regs.status_copy\[33\]$_SDFF_PP0_/QN u_regs.status_copy\[67\]$_SDFF_PP0_/SI
net _01157_ _32869_/B2 _32869_/B3 _47803_/B u_regs.status_copy\[34\]$_SDFF_PP0_/QN u_regs.status_copy\[38\]$_SDFF_PP0_/SI
net _01158_ _32871_/A2 _47805_/B u_regs.status_copy\[35\]$_SDFF_PP0_/QN u_regs.status_copy\[37\]$_SDFF_PP0_/SI
net _01159_ _32878_/B2 _32878_/B3 _47806_/B u_regs.status_copy\[36\]$_SDFF_PP0_/QN u_regs.status_copy\[39\]$_SDFF_PP0_/SI
net _01160_ _32882_/B2 _32882_/B3 _47794_/B u_regs.status_copy\[34\]$_SDFF_PP0_/SI u_regs.status_copy\[37\]$_SDFF_PP0_/QN
net _01161_ _32886_/B2 _32886_/B3 _47796_/B u_regs.status_copy\[38\]$_SDFF_PP0_/QN u_regs.status_copy\[40\]$_SDFF_PP0_/SI
net _01162_ _32890_/C1 _47798_/B u_regs.status_copy\[39\]$_SDFF_PP0_/QN u_regs.status_copy\[42\]$_SDFF_PP0_/SI
net _01163_ _32894_/B2 _32894_/B3 _47797_/B u_regs.status_copy\[36\]$_SDFF_PP0_/SI u_regs.status_copy\[40\]$_SDFF_PP0_/QN
net _01164_ _32898_/B2 _47809_/B u_regs.status_copy\[35\]$_SDFF_PP0_/SI u_regs.status_copy\[41\]$_SDFF_PP0_/QN
net _01165_ _32900_/B2 _32900_/B3 _47799_/B u_regs.status_copy\[42\]$_SDFF_PP0_/QN u_regs.status_copy\[44\]$_SDFF_PP0_/SI
net _01166_ _32903_/C2 _47792_/B u_regs.status_copy\[41\]$_SDFF_PP0_/SI u_regs.status_copy\[43\]$_SDFF_PP0_/QN
net _01167_ _32906_/C1 _47793_/B u_regs.status_copy\[44\]$_SDFF_PP0_/QN u_regs.status_copy\[75\]$_SDFF_PP0_/SI
net _01168_ _32909_/B2 _32909_/B3 _47810_/B u_regs.status_copy\[32\]$_SDFF_PP0_/SI u_regs.status_copy\[45\]$_SDFF_PP0_/QN
net _01169_ _33041_/C2 _47808_/B u_regs.status_copy\[46\]$_SDFF_PP0_/QN u_regs.status_copy\[47\]$_SDFF_PP0_/SI
net _01170_ _33044_/C2 _47791_/B u_regs.status_copy\[47\]$_SDFF_PP0_/QN u_regs.status_copy\[64\]$_SDFF_PP0_/SI
net _01171_ _33047_/A2 _47830_/B _47831_/A2 u_regs.status_copy\[48\]$_SDFF_PP0_/QN u_regs.status_copy\[49\]$_SDFF_PP0_/SI
net _01172_ _33048_/A2 _47833_/B u_regs.status_copy\[49\]$_SDFF_PP0_/QN u_regs.status_copy\[51\]$_SDFF_PP0_/SI
net _01173_ _33050_/B2 _33050_/B3 _47832_/B u_regs.status_copy\[50\]$_SDFF_PP0_/QN u_regs.status_copy\[52\]$_SDFF_PP0_/SI
net _01174_ _33052_/A2 _47834_/B u_regs.status_copy\[51\]$_SDFF_PP0_/QN u_regs.status_copy\[84\]$_SDFF_PP0_/SI
net _01175_ _33053_/A2 _47835_/B u_regs.status_copy\[52\]$_SDFF_PP0_/QN u_regs.status_copy\[57\]$_SDFF_PP0_/SI
net _01176_ _33054_/A2 _47823_/B u_regs.status_copy\[50\]$_SDFF_PP0_/SI u_regs.status_copy\[53\]$_SDFF_PP0_/QN
net _01177_ _33055_/B2 _33055_/B3 _47825_/B u_regs.status_copy\[53\]$_SDFF_PP0_/SI u_regs.status_copy\[54\]$_SDFF_PP0_/QN
net _01178_ _33057_/A2 _47827_/B u_regs.status_copy\[54\]$_SDFF_PP0_/SI u_regs.status_copy\[55\]$_SDFF_PP0_/QN
net _01179_ _33058_/B2 _33058_/B3 _47826_/B u_regs.status_copy\[56\]$_SDFF_PP0_/QN u_regs.status_copy\[93\]$_SDFF_PP0_/SI
net _01180_ _33060_/B2 _33060_/B3 _47838_/B u_regs.status_copy\[56\]$_SDFF_PP0_/SI u_regs.status_copy\[57\]$_SDFF_PP0_/QN
net _01181_ _33062_/B2 _33062_/B3 _47828_/B u_regs.status_copy\[58\]$_SDFF_PP0_/QN u_regs.status_copy\[63\]$_SDFF_PP0_/SI
net _01182_ _33064_/A2 _47821_/B u_regs.status_copy\[59\]$_SDFF_PP0_/QN u_regs.status_copy\[81\]$_SDFF_PP0_/SI
net _01183_ _33065_/B2 _33065_/B3 _47822_/B u_regs.status_copy\[60\]$_SDFF_PP0_/QN u_regs.status_copy\[92\]$_SDFF_PP0_/SI
net _01184_ _33067_/A2 _47839_/B u_regs.status_copy\[61\]$_SDFF_PP0_/QN u_regs.status_copy\[62\]$_SDFF_PP0_/SI
net _01185_ _33068_/B2 _33068_/B3 _47837_/B u_regs.status_copy\[60\]$_SDFF_PP0_/SI u_regs.status_copy\[62\]$_SDFF_PP0_/QN
net _01186_ _33070_/A2 _47820_/B u_regs.status_copy\[55\]$_SDFF_PP0_/SI u_regs.status_copy\[63\]$_SDFF_PP0_/QN
net _01344_ _30119_/A _33283_/A _33629_/A3 _33630_/A2 _33630_/A3 u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_/SI
net _01345_ _30119_/B _33285_/A _33630_/B1 u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_/QN u_regs.status_held\[20\]$_DFFE_PP_/SI
net _01346_ _30119_/C _33287_/A u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_/QN u_regs.status_held\[17\]$_DFFE_PP_/SI
net _01347_ _30120_/B _33289_/A _33636_/A u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_/SI
net _01348_ _30117_/A _33638_/A1 u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_/QN u_regs.status_held\[24\]$_DFFE_PP_/SI
net _01349_ _30118_/A u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_/QN u_regs.status_held\[22\]$_DFFE_PP_/SI
net _01350_ _33293_/A u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_/SI
net _01351_ _33295_/A _33646_/B1 u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_/SI
net _01352_ _33297_/A u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_/SI
net _01353_ _33299_/A _33653_/A1 u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_/QN
net _01354_ _33301_/A u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_/QN u_tiles.row_count_q\[0\]$_DFF_P_/SI
net _01355_ _33303_/A _33661_/B1 u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_/QN u_regs.status_held\[71\]$_DFFE_PP_/SI
net _01356_ _33305_/A u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_/QN
net _01357_ _33307_/A _33667_/B1 _33669_/C u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_/QN
net _01358_ _33309_/A _33669_/B u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_/QN
net _01359_ _33311_/A u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_/QN u_regs.status_held\[30\]$_DFFE_PP_/SI
net _01360_ _33313_/A u_regs.u_presetn_sync.stage2_q$_DFF_P_/SI u_tiles.read_error_count_q\[0\]$_DFF_P_/QN
net _01361_ _33315_/A _33679_/B u_regs.status_held\[32\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[1\]$_DFF_P_/QN
net _01362_ _33317_/A _33681_/B _33682_/A1 u_tiles.read_error_count_q\[1\]$_DFF_P_/SI u_tiles.read_error_count_q\[2\]$_DFF_P_/QN
net _01363_ _33319_/A u_tiles.read_error_count_q\[2\]$_DFF_P_/SI u_tiles.read_error_count_q\[3\]$_DFF_P_/QN
net _01364_ _33321_/A _33686_/A1 u_regs.status_held\[36\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[4\]$_DFF_P_/QN
net _01365_ _33323_/A u_tiles.read_error_count_q\[3\]$_DFF_P_/SI u_tiles.read_error_count_q\[5\]$_DFF_P_/QN
net _01366_ _33325_/A _33691_/B3 u_regs.status_held\[66\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[6\]$_DFF_P_/QN
net _01367_ _33327_/A u_tiles.read_error_count_q\[6\]$_DFF_P_/SI u_tiles.read_error_count_q\[7\]$_DFF_P_/QN
net _01368_ _33329_/A _33696_/B u_tiles.read_error_count_q\[8\]$_DFF_P_/QN u_tiles.read_error_count_q\[9\]$_DFF_P_/SI
net _01369_ _33331_/A _33699_/A2 u_regs.status_held\[76\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[9\]$_DFF_P_/QN
net _01370_ _33333_/A u_tiles.read_error_count_q\[10\]$_DFF_P_/QN u_tiles.release_error_count_q\[0\]$_DFF_P_/SI
net _01371_ _33335_/A _33704_/B u_tiles.read_error_count_q\[10\]$_DFF_P_/SI u_tiles.read_error_count_q\[11\]$_DFF_P_/QN
net _01372_ _33337_/A _33707_/A1 u_regs.status_held\[43\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[12\]$_DFF_P_/QN
net _01373_ _33339_/A u_regs.status_held\[47\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[13\]$_DFF_P_/QN
net _01374_ _33341_/A _33711_/B u_tiles.read_error_count_q\[14\]$_DFF_P_/QN u_tiles.row_count_q\[13\]$_DFF_P_/SI
net _01375_ _33343_/A _33714_/A2 u_tiles.read_error_count_q\[14\]$_DFF_P_/SI u_tiles.read_error_count_q\[15\]$_DFF_P_/QN
net _01377_ _33347_/A u_regs.status_held\[61\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[1\]$_DFF_P_/QN
net _01378_ _33349_/A _33718_/B u_tiles.release_error_count_q\[1\]$_DFF_P_/SI u_tiles.release_error_count_q\[2\]$_DFF_P_/QN
net _01379_ _33351_/A _33721_/A1 u_ingress.bitmap_address_q\[1\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[3\]$_DFF_P_/QN
net _01380_ _33353_/A u_tiles.release_error_count_q\[4\]$_DFF_P_/QN u_tiles.release_error_count_q\[5\]$_DFF_P_/SI
net _01381_ _33355_/A _33726_/B u_fetch.bitmap_address_q\[5\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[5\]$_DFF_P_/QN
net _01382_ _33357_/A _33728_/B output1611/A u_tiles.release_error_count_q\[6\]$_DFF_P_/QN
net _01383_ _33359_/A _33732_/A2 u_tiles.release_error_count_q\[6\]$_DFF_P_/SI u_tiles.release_error_count_q\[7\]$_DFF_P_/QN
net _01384_ _33361_/A u_regs.status_held\[57\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[8\]$_DFF_P_/QN
net _01385_ _33363_/A _33737_/B u_regs.status_held\[49\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[9\]$_DFF_P_/QN
net _01386_ _33365_/A _33739_/B _33740_/A1 u_tiles.release_error_count_q\[10\]$_DFF_P_/QN u_tiles.release_error_count_q\[2\]$_DFF_P_/SI
net _01387_ _33367_/A u_tiles.release_error_count_q\[11\]$_DFF_P_/QN u_tiles.row_count_q\[15\]$_DFF_P_/SI
net _01388_ _33369_/A _33744_/B u_regs.status_held\[93\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[12\]$_DFF_P_/QN
net _01389_ _33371_/A _33747_/A1 u_tiles.release_error_count_q\[10\]$_DFF_P_/SI u_tiles.release_error_count_q\[13\]$_DFF_P_/QN
net _01390_ _33373_/A u_tiles.release_error_count_q\[12\]$_DFF_P_/SI u_tiles.release_error_count_q\[14\]$_DFF_P_/QN
net _01391_ _33375_/A _33752_/B3 u_tiles.release_error_count_q\[14\]$_DFF_P_/SI u_tiles.release_error_count_q\[15\]$_DFF_P_/QN
net _07186_ _32859_/C2 _47818_/A1 _47818_/C1 u_regs.read_data_q\[4\]$_SDFF_PP0_/SI u_regs.read_error$_SDFF_PP0_/QN
net _07187_ _32867_/C2 _47847_/A1 _47847_/C1 u_regs.read_data_q\[0\]$_SDFF_PP0_/SI u_regs.release_error$_SDFF_PP0_/QN
net _12750_ _32849_/A u_regs.u_revision.g_bit\[0\].g_tie.u_cell/H
net _12766_ _32864_/A u_regs.u_revision.g_bit\[1\].g_tie.u_cell/L
net _13470_ _33553_/CON _33554_/B _33717_/A2
net _13471_ _33553_/SN _33715_/A
net _13477_ _33559_/Y _33561_/C _33627_/A1 _46847_/B2 _46848_/B2 _46849_/B2 _46850_/A2 _46851_/B2 _46852_/B2 _46853_/B2 _46854_/B2 _46861_/B2 _47196_/B2 _47197_/B _47198_/A1 _47198_/B1 _47852_/B2 rebuffer4472/A
net _13596_ _33676_/Y _33677_/A _33680_/A2
net net1617 _32850_/B1 _47789_/A1 _47789_/C1 u_regs.fill_error$_SDFF_PP0_/QN u_regs.read_error$_SDFF_PP0_/SI
net spare_01_06_low spare_01_06_and20/A spare_01_06_and20/B spare_01_06_and21/A spare_01_06_and21/B spare_01_06_and40/A spare_01_06_and40/B spare_01_06_and40/C spare_01_06_and40/D spare_01_06_aoi220/A1 spare_01_06_aoi220/A2 spare_01_06_aoi220/B1 spare_01_06_aoi220/B2 spare_01_06_buf0/A spare_01_06_flop0/CLK spare_01_06_flop0/D spare_01_06_inv0/A spare_01_06_inv1/A spare_01_06_nand20/A spare_01_06_nand20/B spare_01_06_nand21/A spare_01_06_nand21/B spare_01_06_nand40/A spare_01_06_nand40/B spare_01_06_nand40/C spare_01_06_nand40/D spare_01_06_nor20/A spare_01_06_nor20/B spare_01_06_nor21/A spare_01_06_nor21/B spare_01_06_nor40/A spare_01_06_nor40/B spare_01_06_nor40/C spare_01_06_nor40/D spare_01_06_nor41/A spare_01_06_nor41/B spare_01_06_nor41/C spare_01_06_nor41/D spare_01_06_nor42/A spare_01_06_nor42/B spare_01_06_nor42/C spare_01_06_nor42/D spare_01_06_nor43/A spare_01_06_nor43/B spare_01_06_nor43/C spare_01_06_nor43/D spare_01_06_oai220/A1 spare_01_06_oai220/A2 spare_01_06_oai220/B1 spare_01_06_oai220/B2 spare_01_06_or20/A spare_01_06_or20/B spare_01_06_or21/A spare_01_06_or21/B spare_01_06_tielo0/L spare_01_06_xnor20/A spare_01_06_xnor20/B spare_01_06_xor20/A spare_01_06_xor20/B
net spare_01_07_low spare_01_07_and20/A spare_01_07_and20/B spare_01_07_and21/A spare_01_07_and21/B spare_01_07_and40/A spare_01_07_and40/B spare_01_07_and40/C spare_01_07_and40/D spare_01_07_aoi220/A1 spare_01_07_aoi220/A2 spare_01_07_aoi220/B1 spare_01_07_aoi220/B2 spare_01_07_buf0/A spare_01_07_flop0/CLK spare_01_07_flop0/D spare_01_07_inv0/A spare_01_07_inv1/A spare_01_07_nand20/A spare_01_07_nand20/B spare_01_07_nand21/A spare_01_07_nand21/B spare_01_07_nand40/A spare_01_07_nand40/B spare_01_07_nand40/C spare_01_07_nand40/D spare_01_07_nor20/A spare_01_07_nor20/B spare_01_07_nor21/A spare_01_07_nor21/B spare_01_07_nor40/A spare_01_07_nor40/B spare_01_07_nor40/C spare_01_07_nor40/D spare_01_07_nor41/A spare_01_07_nor41/B spare_01_07_nor41/C spare_01_07_nor41/D spare_01_07_nor42/A spare_01_07_nor42/B spare_01_07_nor42/C spare_01_07_nor42/D spare_01_07_nor43/A spare_01_07_nor43/B spare_01_07_nor43/C spare_01_07_nor43/D spare_01_07_oai220/A1 spare_01_07_oai220/A2 spare_01_07_oai220/B1 spare_01_07_oai220/B2 spare_01_07_or20/A spare_01_07_or20/B spare_01_07_or21/A spare_01_07_or21/B spare_01_07_tielo0/L spare_01_07_xnor20/A spare_01_07_xnor20/B spare_01_07_xor20/A spare_01_07_xor20/B
net spare_02_06_low spare_02_06_and20/A spare_02_06_and20/B spare_02_06_and21/A spare_02_06_and21/B spare_02_06_and40/A spare_02_06_and40/B spare_02_06_and40/C spare_02_06_and40/D spare_02_06_aoi220/A1 spare_02_06_aoi220/A2 spare_02_06_aoi220/B1 spare_02_06_aoi220/B2 spare_02_06_buf0/A spare_02_06_flop0/CLK spare_02_06_flop0/D spare_02_06_inv0/A spare_02_06_inv1/A spare_02_06_nand20/A spare_02_06_nand20/B spare_02_06_nand21/A spare_02_06_nand21/B spare_02_06_nand40/A spare_02_06_nand40/B spare_02_06_nand40/C spare_02_06_nand40/D spare_02_06_nor20/A spare_02_06_nor20/B spare_02_06_nor21/A spare_02_06_nor21/B spare_02_06_nor40/A spare_02_06_nor40/B spare_02_06_nor40/C spare_02_06_nor40/D spare_02_06_nor41/A spare_02_06_nor41/B spare_02_06_nor41/C spare_02_06_nor41/D spare_02_06_nor42/A spare_02_06_nor42/B spare_02_06_nor42/C spare_02_06_nor42/D spare_02_06_nor43/A spare_02_06_nor43/B spare_02_06_nor43/C spare_02_06_nor43/D spare_02_06_oai220/A1 spare_02_06_oai220/A2 spare_02_06_oai220/B1 spare_02_06_oai220/B2 spare_02_06_or20/A spare_02_06_or20/B spare_02_06_or21/A spare_02_06_or21/B spare_02_06_tielo0/L spare_02_06_xnor20/A spare_02_06_xnor20/B spare_02_06_xor20/A spare_02_06_xor20/B
net spare_02_07_low spare_02_07_and20/A spare_02_07_and20/B spare_02_07_and21/A spare_02_07_and21/B spare_02_07_and40/A spare_02_07_and40/B spare_02_07_and40/C spare_02_07_and40/D spare_02_07_aoi220/A1 spare_02_07_aoi220/A2 spare_02_07_aoi220/B1 spare_02_07_aoi220/B2 spare_02_07_buf0/A spare_02_07_flop0/CLK spare_02_07_flop0/D spare_02_07_inv0/A spare_02_07_inv1/A spare_02_07_nand20/A spare_02_07_nand20/B spare_02_07_nand21/A spare_02_07_nand21/B spare_02_07_nand40/A spare_02_07_nand40/B spare_02_07_nand40/C spare_02_07_nand40/D spare_02_07_nor20/A spare_02_07_nor20/B spare_02_07_nor21/A spare_02_07_nor21/B spare_02_07_nor40/A spare_02_07_nor40/B spare_02_07_nor40/C spare_02_07_nor40/D spare_02_07_nor41/A spare_02_07_nor41/B spare_02_07_nor41/C spare_02_07_nor41/D spare_02_07_nor42/A spare_02_07_nor42/B spare_02_07_nor42/C spare_02_07_nor42/D spare_02_07_nor43/A spare_02_07_nor43/B spare_02_07_nor43/C spare_02_07_nor43/D spare_02_07_oai220/A1 spare_02_07_oai220/A2 spare_02_07_oai220/B1 spare_02_07_oai220/B2 spare_02_07_or20/A spare_02_07_or20/B spare_02_07_or21/A spare_02_07_or21/B spare_02_07_tielo0/L spare_02_07_xnor20/A spare_02_07_xnor20/B spare_02_07_xor20/A spare_02_07_xor20/B
net spare_03_06_low spare_03_06_and20/A spare_03_06_and20/B spare_03_06_and21/A spare_03_06_and21/B spare_03_06_and40/A spare_03_06_and40/B spare_03_06_and40/C spare_03_06_and40/D spare_03_06_aoi220/A1 spare_03_06_aoi220/A2 spare_03_06_aoi220/B1 spare_03_06_aoi220/B2 spare_03_06_buf0/A spare_03_06_flop0/CLK spare_03_06_flop0/D spare_03_06_inv0/A spare_03_06_inv1/A spare_03_06_nand20/A spare_03_06_nand20/B spare_03_06_nand21/A spare_03_06_nand21/B spare_03_06_nand40/A spare_03_06_nand40/B spare_03_06_nand40/C spare_03_06_nand40/D spare_03_06_nor20/A spare_03_06_nor20/B spare_03_06_nor21/A spare_03_06_nor21/B spare_03_06_nor40/A spare_03_06_nor40/B spare_03_06_nor40/C spare_03_06_nor40/D spare_03_06_nor41/A spare_03_06_nor41/B spare_03_06_nor41/C spare_03_06_nor41/D spare_03_06_nor42/A spare_03_06_nor42/B spare_03_06_nor42/C spare_03_06_nor42/D spare_03_06_nor43/A spare_03_06_nor43/B spare_03_06_nor43/C spare_03_06_nor43/D spare_03_06_oai220/A1 spare_03_06_oai220/A2 spare_03_06_oai220/B1 spare_03_06_oai220/B2 spare_03_06_or20/A spare_03_06_or20/B spare_03_06_or21/A spare_03_06_or21/B spare_03_06_tielo0/L spare_03_06_xnor20/A spare_03_06_xnor20/B spare_03_06_xor20/A spare_03_06_xor20/B
net spare_03_07_low spare_03_07_and20/A spare_03_07_and20/B spare_03_07_and21/A spare_03_07_and21/B spare_03_07_and40/A spare_03_07_and40/B spare_03_07_and40/C spare_03_07_and40/D spare_03_07_aoi220/A1 spare_03_07_aoi220/A2 spare_03_07_aoi220/B1 spare_03_07_aoi220/B2 spare_03_07_buf0/A spare_03_07_flop0/CLK spare_03_07_flop0/D spare_03_07_inv0/A spare_03_07_inv1/A spare_03_07_nand20/A spare_03_07_nand20/B spare_03_07_nand21/A spare_03_07_nand21/B spare_03_07_nand40/A spare_03_07_nand40/B spare_03_07_nand40/C spare_03_07_nand40/D spare_03_07_nor20/A spare_03_07_nor20/B spare_03_07_nor21/A spare_03_07_nor21/B spare_03_07_nor40/A spare_03_07_nor40/B spare_03_07_nor40/C spare_03_07_nor40/D spare_03_07_nor41/A spare_03_07_nor41/B spare_03_07_nor41/C spare_03_07_nor41/D spare_03_07_nor42/A spare_03_07_nor42/B spare_03_07_nor42/C spare_03_07_nor42/D spare_03_07_nor43/A spare_03_07_nor43/B spare_03_07_nor43/C spare_03_07_nor43/D spare_03_07_oai220/A1 spare_03_07_oai220/A2 spare_03_07_oai220/B1 spare_03_07_oai220/B2 spare_03_07_or20/A spare_03_07_or20/B spare_03_07_or21/A spare_03_07_or21/B spare_03_07_tielo0/L spare_03_07_xnor20/A spare_03_07_xnor20/B spare_03_07_xor20/A spare_03_07_xor20/B
