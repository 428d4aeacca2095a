# written by make metal-digest from build/eco/final.def: what patch_wdu.tcl reads of it
inst _31137_ INVx1_ASAP7_75t_R 87804 174420 R0 A=_11622_ VDD=VDD VSS=VSS Y=_11623_
inst _31138_ AO221x1_ASAP7_75t_R 87642 174150 R180 A1=_11623_ A2=_11049_ B1=_07187_ B2=net574 C=net573 VDD=VDD VSS=VSS Y=_11624_
inst _31150_ INVx1_ASAP7_75t_R 91638 172530 MX A=_11636_ VDD=VDD VSS=VSS Y=_11637_
inst _31154_ OA332x1_ASAP7_75t_R 89910 174690 MX A1=_11628_ A2=_01140_ A3=_01140_ B1=_11639_ B2=_01188_ B3=_01188_ C1=_11640_ C2=_07188_ VDD=VDD VSS=VSS Y=_11641_
inst _31158_ OA332x1_ASAP7_75t_R 89478 174960 R0 A1=_11628_ A2=_01141_ A3=_01141_ B1=_11639_ B2=_01189_ B3=_01189_ C1=_11640_ C2=_07189_ VDD=VDD VSS=VSS Y=_11646_
inst _31608_ FAx1_ASAP7_75t_L 100926 155790 R180 A=_01425_ B=_01376_ CI=_01424_ CON=_12109_ SN=_12110_ VDD=VDD VSS=VSS
inst _31983_ AO21x2_ASAP7_75t_L 79974 177390 MX A1=_12386_ A2=_12385_ B=net5524 VDD=VDD VSS=VSS Y=_12491_
inst _32106_ AND2x2_ASAP7_75t_L 98334 171180 MY A=_11986_ B=net3996 VDD=VDD VSS=VSS Y=_12614_
inst _32107_ INVx1_ASAP7_75t_R 98064 171990 R180 A=_12614_ VDD=VDD VSS=VSS Y=_12615_
inst _32109_ AND2x2_ASAP7_75t_L 97740 172260 MY A=_11988_ B=_12614_ VDD=VDD VSS=VSS Y=_12617_
inst _32111_ OA211x2_ASAP7_75t_R 97632 171990 R180 A1=_12614_ A2=_11988_ B=net5527 C=_12618_ VDD=VDD VSS=VSS Y=_12619_
inst _32152_ AND2x2_ASAP7_75t_R 100872 154980 R0 A=_12110_ B=net5523 VDD=VDD VSS=VSS Y=_12660_
inst rebuffer4293 BUFx2_ASAP7_75t_L 101088 156060 MY A=_12109_ VDD=VDD VSS=VSS Y=net4293
inst spare_01_06_and20 AND2x2_ASAP7_75t_L 55890 179550 R180 A=spare_01_06_low B=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nand40 NAND4xp75_ASAP7_75t_L 60912 179010 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor40 NOR4xp75_ASAP7_75t_L 58968 179550 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor41 NOR4xp75_ASAP7_75t_L 59346 176850 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor42 NOR4xp75_ASAP7_75t_L 60210 179280 R0 A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor43 NOR4xp75_ASAP7_75t_L 60210 176850 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_and20 AND2x2_ASAP7_75t_L 84294 149580 R0 A=spare_02_05_low B=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_and21 AND2x2_ASAP7_75t_L 85050 149850 MX A=spare_02_05_low B=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_and40 AND4x1_ASAP7_75t_L 87912 149580 R0 A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nand40 NAND4xp75_ASAP7_75t_L 87696 149850 MX A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nor40 NOR4xp75_ASAP7_75t_L 86184 149850 MX A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nor41 NOR4xp75_ASAP7_75t_L 86346 149580 R0 A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nor42 NOR4xp75_ASAP7_75t_L 86940 149850 MX A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nor43 NOR4xp75_ASAP7_75t_L 87102 149580 R0 A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_or20 OR2x2_ASAP7_75t_L 84726 149580 MY A=spare_02_05_low B=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_and20 AND2x2_ASAP7_75t_L 84726 178200 R0 A=spare_02_06_low B=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nand40 NAND4xp75_ASAP7_75t_L 87858 178200 R0 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor40 NOR4xp75_ASAP7_75t_L 86346 178200 R0 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor41 NOR4xp75_ASAP7_75t_L 86562 177930 MX A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor42 NOR4xp75_ASAP7_75t_L 87102 178200 R0 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor43 NOR4xp75_ASAP7_75t_L 87318 177930 MX A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_and20 AND2x2_ASAP7_75t_L 83754 204660 MY A=spare_02_07_low B=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nand40 NAND4xp75_ASAP7_75t_L 88506 204930 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor40 NOR4xp75_ASAP7_75t_L 85428 204930 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor41 NOR4xp75_ASAP7_75t_L 86346 204390 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor42 NOR4xp75_ASAP7_75t_L 86508 204660 R0 A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor43 NOR4xp75_ASAP7_75t_L 87750 204930 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_and20 AND2x2_ASAP7_75t_L 112644 177930 MX A=spare_03_06_low B=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nand40 NAND4xp75_ASAP7_75t_L 116100 178200 R0 A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor40 NOR4xp75_ASAP7_75t_L 114534 178200 R0 A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor41 NOR4xp75_ASAP7_75t_L 114804 177930 MX A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor42 NOR4xp75_ASAP7_75t_L 115344 178200 R0 A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor43 NOR4xp75_ASAP7_75t_L 115560 177930 MX A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_and20 AND2x2_ASAP7_75t_L 112212 204390 R180 A=spare_03_07_low B=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nand40 NAND4xp75_ASAP7_75t_L 116154 204660 R0 A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nor40 NOR4xp75_ASAP7_75t_L 114588 204660 R0 A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nor41 NOR4xp75_ASAP7_75t_L 114480 204930 MX A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nor42 NOR4xp75_ASAP7_75t_L 115236 204930 MX A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nor43 NOR4xp75_ASAP7_75t_L 116262 204930 MX A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 80406 177390 R180 CLK=clknet_leaf_41_clk D=_12493_ QN=_01344_ SE=net2021 SI=_07201_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 87318 182250 MX CLK=clknet_leaf_40_clk D=_12527_ QN=_01354_ SE=net2044 SI=_01273_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 88560 181170 MX CLK=clknet_leaf_40_clk D=_12599_ QN=_01355_ SE=net2044 SI=_01252_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 88344 181980 R0 CLK=clknet_leaf_40_clk D=_12604_ QN=_01356_ SE=net2044 SI=_01253_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 84132 181440 MY CLK=clknet_leaf_40_clk D=_12606_ QN=_01357_ SE=net2045 SI=_01304_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 84888 181980 MY CLK=clknet_leaf_40_clk D=_12610_ QN=_01358_ SE=net2045 SI=_01318_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 83592 181170 R180 CLK=clknet_leaf_40_clk D=_12612_ QN=_01359_ SE=net2045 SI=_01357_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 83052 177660 MY CLK=clknet_leaf_41_clk D=_12495_ QN=_01345_ SE=net2030 SI=_01321_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 82296 176580 R0 CLK=clknet_leaf_41_clk D=_12500_ QN=_01346_ SE=net2030 SI=_01244_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 80136 178470 MX CLK=clknet_leaf_41_clk D=_12503_ QN=_01347_ SE=net2021 SI=_01280_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 80730 179010 MX CLK=clknet_leaf_41_clk D=_12505_ QN=_01348_ SE=net2030 SI=_01246_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 81270 180630 MX CLK=clknet_leaf_39_clk D=_12509_ QN=_01349_ SE=net2030 SI=_07223_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 81702 180090 R180 CLK=clknet_leaf_40_clk D=_12514_ QN=_01350_ SE=net2045 SI=_01353_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 83430 180630 MX CLK=clknet_leaf_40_clk D=_12515_ QN=_01351_ SE=net2045 SI=_01359_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 83484 180090 R180 CLK=clknet_leaf_40_clk D=_12519_ QN=_01352_ SE=net2045 SI=_01351_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 82242 180360 R0 CLK=clknet_leaf_40_clk D=_12523_ QN=_01353_ SE=net2045 SI=_01352_ VDD=VDD VSS=VSS
inst u_regs.fill_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 88722 177120 MY CLK=clknet_leaf_3_pclk D=_27227_ QN=_07187_ SE=net2045 SI=_07188_ VDD=VDD VSS=VSS
inst u_regs.read_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 91692 175500 R0 CLK=clknet_leaf_3_pclk D=_27256_ QN=_07188_ SE=net2000 SI=_01126_ VDD=VDD VSS=VSS
inst u_regs.release_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81486 185220 R0 CLK=clknet_leaf_3_pclk D=_27285_ QN=_07189_ SE=net2002 SI=_01115_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[16\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 84888 177390 MX CLK=clknet_leaf_1__08919_ D=_11766_ QN=_01139_ SE=net2045 SI=_01141_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[17\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 88884 176040 R0 CLK=clknet_leaf_3__08919_ D=_11768_ QN=_01140_ SE=net2045 SI=_01145_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[18\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 87102 175770 MX CLK=clknet_leaf_1__08919_ D=_11770_ QN=_01141_ SE=net2045 SI=_01143_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[19\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 84402 177660 R0 CLK=clknet_leaf_1__08919_ D=_11772_ QN=_01142_ SE=net2045 SI=_01139_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[20\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 86940 175230 MX CLK=clknet_leaf_1__08919_ D=_11774_ QN=_01143_ SE=net2045 SI=_01224_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[21\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 85752 177660 R0 CLK=clknet_leaf_1__08919_ D=_11776_ QN=_01144_ SE=net2045 SI=_01148_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[22\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 88452 175770 MX CLK=clknet_leaf_3__08919_ D=_11778_ QN=_01145_ SE=net2045 SI=_01099_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[23\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 89802 175770 MX CLK=clknet_leaf_3__08919_ D=_11780_ QN=_01146_ SE=net2000 SI=_01152_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[24\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 90288 176040 MY CLK=clknet_leaf_3__08919_ D=_11782_ QN=_01147_ SE=net2000 SI=_01146_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[25\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 89964 178740 R0 CLK=clknet_leaf_1__08919_ D=_11784_ QN=_01148_ SE=net2000 SI=_01200_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[26\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 88290 176580 R0 CLK=clknet_leaf_3__08919_ D=_11786_ QN=_01149_ SE=net2045 SI=_01140_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[27\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 89748 180090 MX CLK=clknet_leaf_1__08919_ D=_11788_ QN=_01150_ SE=net2044 SI=_01153_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[28\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 86832 179820 R0 CLK=clknet_leaf_1__08919_ D=_11790_ QN=_01151_ SE=net2000 SI=_01154_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[29\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 89856 176850 R180 CLK=clknet_leaf_3__08919_ D=_11792_ QN=_01152_ SE=net2000 SI=_01149_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[30\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 88290 180090 MX CLK=clknet_leaf_1__08919_ D=_11794_ QN=_01153_ SE=net2044 SI=_01151_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[31\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 86130 179550 R180 CLK=clknet_leaf_1__08919_ D=_11796_ QN=_01154_ SE=net2000 SI=_01203_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[32\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 92124 174420 MY CLK=clknet_leaf_3__08919_ D=_11798_ QN=_01155_ SE=net2000 SI=_01158_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[33\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 93528 172800 MY CLK=clknet_leaf_3__08919_ D=_11800_ QN=_01156_ SE=net2033 SI=_01159_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[34\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 92610 173070 R180 CLK=clknet_leaf_3__08919_ D=_11802_ QN=_01157_ SE=net2033 SI=_01161_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[35\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 92232 174150 R180 CLK=clknet_leaf_3__08919_ D=_11804_ QN=_01158_ SE=net2000 SI=_01162_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[36\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 92178 172800 MY CLK=clknet_leaf_3__08919_ D=_11806_ QN=_01159_ SE=net2033 SI=_01157_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[37\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 94284 177390 R180 CLK=clknet_leaf_3__08919_ D=_11808_ QN=_01160_ SE=net2031 SI=_01170_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[38\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 92394 174690 R180 CLK=clknet_leaf_3__08919_ D=_11810_ QN=_01161_ SE=net2000 SI=_01155_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[39\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 93906 174150 MX CLK=clknet_leaf_3__08919_ D=_11812_ QN=_01162_ SE=net2000 SI=_01163_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[40\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 94554 176040 MY CLK=clknet_leaf_3__08919_ D=_11814_ QN=_01163_ SE=net2031 SI=_01164_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[41\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 94608 176580 MY CLK=clknet_leaf_3__08919_ D=_11816_ QN=_01164_ SE=net2031 SI=_01160_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[42\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 91260 177120 MY CLK=clknet_leaf_3__08919_ D=_11818_ QN=_01165_ SE=net2000 SI=_01168_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[43\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 93744 179010 R180 CLK=clknet_leaf_3__08919_ D=_11820_ QN=_01166_ SE=net2000 SI=_01197_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[44\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 91422 178200 MY CLK=clknet_leaf_3__08919_ D=_11822_ QN=_01167_ SE=net2000 SI=_01165_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[45\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 91476 176850 R180 CLK=clknet_leaf_3__08919_ D=_11824_ QN=_01168_ SE=net2000 SI=_01169_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[46\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 90828 176580 MY CLK=clknet_leaf_3__08919_ D=_11826_ QN=_01169_ SE=net2000 SI=_01195_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[47\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 93690 178740 MY CLK=clknet_leaf_3__08919_ D=_11828_ QN=_01170_ SE=net2000 SI=_01166_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[48\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 82512 183330 R180 CLK=clknet_leaf_1__08919_ D=_11830_ QN=_01171_ SE=net2018 SI=_01211_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[49\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81648 187920 MY CLK=clknet_leaf_0__08919_ D=_11832_ QN=_01172_ SE=net2024 SI=_01175_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[50\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79326 188190 MX CLK=clknet_leaf_0__08919_ D=_11834_ QN=_01173_ SE=net2024 SI=_01183_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[51\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79758 188730 MX CLK=clknet_leaf_0__08919_ D=_11836_ QN=_01174_ SE=net2024 SI=_01173_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[52\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81000 188190 MX CLK=clknet_leaf_0__08919_ D=_11838_ QN=_01175_ SE=net2024 SI=_01218_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[53\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75600 188460 R0 CLK=clknet_leaf_0__08919_ D=_11840_ QN=_01176_ SE=net2019 SI=_01186_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[54\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78084 188460 MY CLK=clknet_leaf_0__08919_ D=_11842_ QN=_01177_ SE=net2019 SI=_01178_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[55\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78300 189000 R0 CLK=clknet_leaf_0__08919_ D=_11844_ QN=_01178_ SE=net2024 SI=_01205_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[56\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78462 184140 R0 CLK=clknet_leaf_0__08919_ D=_11846_ QN=_01179_ SE=net2025 SI=_01213_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[57\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76572 188190 MX CLK=clknet_leaf_0__08919_ D=_11848_ QN=_01180_ SE=net2019 SI=_01208_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[58\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76680 185760 MY CLK=clknet_leaf_0__08919_ D=_11850_ QN=_01181_ SE=net2029 SI=_01217_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[59\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79002 184680 R0 CLK=clknet_leaf_0__08919_ D=_11852_ QN=_01182_ SE=net2025 SI=_01179_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[60\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79704 184950 MX CLK=clknet_leaf_0__08919_ D=_11854_ QN=_01183_ SE=net2025 SI=_01182_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[61\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75816 185490 MX CLK=clknet_leaf_0__08919_ D=_11856_ QN=_01184_ SE=net2029 SI=_01185_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[62\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75600 187110 MX CLK=clknet_leaf_0__08919_ D=_11858_ QN=_01185_ SE=net2029 SI=_01176_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[63\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75870 187920 R0 CLK=clknet_leaf_0__08919_ D=_11860_ QN=_01186_ SE=net2019 SI=_01180_ VDD=VDD VSS=VSS
inst u_regs.u_revision.g_bit\[0\].g_tie.u_cell TIEHIx1_ASAP7_75t_L 87642 174420 R0 H=_11622_ VDD=VDD VSS=VSS
inst u_regs.u_revision.g_bit\[1\].g_tie.u_cell TIELOx1_ASAP7_75t_L 91476 172530 MX L=_11636_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L 96228 171180 R0 CLK=clknet_leaf_43_clk D=_12616_ QN=_01360_ SE=net2032 SI=_01332_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L 97416 178740 R0 CLK=clknet_leaf_18_clk D=_12645_ QN=_01370_ SE=net2031 SI=_01373_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L 95580 179550 MX CLK=clknet_leaf_18_clk D=_12649_ QN=_01371_ SE=net2000 SI=_01372_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L 94230 180090 MX CLK=clknet_leaf_18_clk D=_12651_ QN=_01372_ SE=net2000 SI=_01402_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L 96768 179280 R0 CLK=clknet_leaf_18_clk D=_12655_ QN=_01373_ SE=net2031 SI=_01375_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L 97362 178200 MY CLK=clknet_leaf_18_clk D=_12658_ QN=_01374_ SE=net2031 SI=_01370_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L 96660 178470 R180 CLK=clknet_leaf_18_clk D=_12659_ QN=_01375_ SE=net2031 SI=_01272_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L 96606 171450 R180 CLK=clknet_leaf_18_clk D=_12619_ QN=_01361_ SE=net2032 SI=_01362_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L 96606 172530 R180 CLK=clknet_leaf_18_clk D=_12622_ QN=_01362_ SE=net2032 SI=_01258_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L 95742 173340 R0 CLK=clknet_leaf_18_clk D=_12624_ QN=_01363_ SE=net2032 SI=_01259_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L 97902 173880 MY CLK=clknet_leaf_18_clk D=_12627_ QN=_01364_ SE=net2032 SI=_01366_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L 96876 174690 R180 CLK=clknet_leaf_18_clk D=_12630_ QN=_01365_ SE=net2031 SI=_01263_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L 97848 174960 MY CLK=clknet_leaf_18_clk D=_12633_ QN=_01366_ SE=net2031 SI=_01266_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L 97578 176040 MY CLK=clknet_leaf_18_clk D=_12636_ QN=_01367_ SE=net2031 SI=_01368_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L 97902 176310 R180 CLK=clknet_leaf_18_clk D=_12639_ QN=_01368_ SE=net2031 SI=_01369_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L 97740 177120 MY CLK=clknet_leaf_18_clk D=_12642_ QN=_01369_ SE=net2031 SI=_01374_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L 71550 186030 MX CLK=clknet_leaf_38_clk D=_12682_ QN=_01386_ SE=net2017 SI=_06748_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L 73170 183870 MX CLK=clknet_leaf_38_clk D=_12685_ QN=_01387_ SE=net2017 SI=_01391_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L 72306 185760 MY CLK=clknet_leaf_38_clk D=_12687_ QN=_01388_ SE=net2017 SI=_01386_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L 71658 184140 MY CLK=clknet_leaf_38_clk D=_12691_ QN=_01389_ SE=net2017 SI=_06766_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L 71496 183600 R0 CLK=clknet_leaf_38_clk D=_12694_ QN=_01390_ SE=net2017 SI=_01389_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L 70902 185220 R0 CLK=clknet_leaf_38_clk D=_12695_ QN=_01391_ SE=net2017 SI=_01388_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L 89424 186300 R0 CLK=clknet_leaf_40_clk D=_12662_ QN=_01377_ SE=net2020 SI=_01407_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L 87480 187380 MY CLK=clknet_leaf_20_clk D=_12664_ QN=_01378_ SE=net7008 SI=_01413_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L 87156 187920 R0 CLK=clknet_leaf_20_clk D=_12665_ QN=_01379_ SE=net7008 SI=_01378_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L 85698 188730 MX CLK=clknet_leaf_20_clk D=_12666_ QN=_01380_ SE=net7008 SI=_01307_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L 85806 187920 MY CLK=clknet_leaf_20_clk D=_12668_ QN=_01381_ SE=net7008 SI=_01414_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L 82998 187920 R0 CLK=clknet_leaf_20_clk D=_12672_ QN=_01382_ SE=net2024 SI=_01320_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L 80892 186300 MY CLK=clknet_leaf_39_clk D=_12674_ QN=_01383_ SE=net2025 SI=_00568_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L 79542 185490 MX CLK=clknet_leaf_39_clk D=_12677_ QN=_01384_ SE=net2025 SI=_01383_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L 77274 187650 R180 CLK=clknet_leaf_39_clk D=_12680_ QN=_01385_ SE=net2019 SI=_01279_ VDD=VDD VSS=VSS
net _01139_ _31143_/B2 _46516_/B _46517_/A2 u_regs.status_copy\[16\]$_SDFF_PP0_/QN u_regs.status_copy\[19\]$_SDFF_PP0_/SI
net _01140_ _31154_/A2 _31154_/A3 _46518_/B u_regs.status_copy\[17\]$_SDFF_PP0_/QN u_regs.status_copy\[26\]$_SDFF_PP0_/SI
net _01141_ _31158_/A2 _31158_/A3 _46519_/B u_regs.status_copy\[16\]$_SDFF_PP0_/SI u_regs.status_copy\[18\]$_SDFF_PP0_/QN
net _01142_ _31164_/A1 _46521_/B u_regs.status_copy\[19\]$_SDFF_PP0_/QN u_regs.status_copy\[91\]$_SDFF_PP0_/SI
net _01143_ _31167_/A2 _31167_/A3 _46520_/B u_regs.status_copy\[18\]$_SDFF_PP0_/SI u_regs.status_copy\[20\]$_SDFF_PP0_/QN
net _01144_ _31171_/A2 _31171_/A3 _46508_/B u_regs.status_copy\[21\]$_SDFF_PP0_/QN u_regs.status_copy\[96\]$_SDFF_PP0_/SI
net _01145_ _31175_/A2 _31175_/A3 _46510_/B u_regs.status_copy\[17\]$_SDFF_PP0_/SI u_regs.status_copy\[22\]$_SDFF_PP0_/QN
net _01146_ _31179_/A2 _46512_/B u_regs.status_copy\[23\]$_SDFF_PP0_/QN u_regs.status_copy\[24\]$_SDFF_PP0_/SI
net _01147_ _31183_/A2 _46511_/B u_regs.status_copy\[24\]$_SDFF_PP0_/QN u_regs.status_copy\[72\]$_SDFF_PP0_/SI
net _01148_ _31187_/A2 _31187_/A3 _46524_/B u_regs.status_copy\[21\]$_SDFF_PP0_/SI u_regs.status_copy\[25\]$_SDFF_PP0_/QN
net _01149_ _31189_/A2 _31189_/A3 _46513_/B u_regs.status_copy\[26\]$_SDFF_PP0_/QN u_regs.status_copy\[29\]$_SDFF_PP0_/SI
net _01150_ _31192_/A2 _46506_/B u_regs.status_copy\[27\]$_SDFF_PP0_/QN u_regs.status_copy\[76\]$_SDFF_PP0_/SI
net _01151_ _31195_/A2 _31195_/A3 _46507_/B u_regs.status_copy\[28\]$_SDFF_PP0_/QN u_regs.status_copy\[30\]$_SDFF_PP0_/SI
net _01152_ _31198_/A2 _31198_/A3 _46523_/B u_regs.status_copy\[23\]$_SDFF_PP0_/SI u_regs.status_copy\[29\]$_SDFF_PP0_/QN
net _01153_ _31202_/C1 _46525_/B u_regs.status_copy\[27\]$_SDFF_PP0_/SI u_regs.status_copy\[30\]$_SDFF_PP0_/QN
net _01154_ _31205_/A2 _46505_/B u_regs.status_copy\[28\]$_SDFF_PP0_/SI u_regs.status_copy\[31\]$_SDFF_PP0_/QN
net _01155_ _31139_/B3 _46549_/B _46550_/A2 u_regs.status_copy\[32\]$_SDFF_PP0_/QN u_regs.status_copy\[38\]$_SDFF_PP0_/SI
net _01156_ _31151_/B2 _46551_/B u_regs.status_copy\[33\]$_SDFF_PP0_/QN u_regs.status_copy\[3\]$_SDFF_PP0_/SI
net _01157_ _31157_/B2 _46552_/B u_regs.status_copy\[34\]$_SDFF_PP0_/QN u_regs.status_copy\[36\]$_SDFF_PP0_/SI
net _01158_ _31160_/A2 _46554_/B u_regs.status_copy\[32\]$_SDFF_PP0_/SI u_regs.status_copy\[35\]$_SDFF_PP0_/QN
net _01159_ _31166_/B2 _31166_/B3 _46553_/B u_regs.status_copy\[33\]$_SDFF_PP0_/SI u_regs.status_copy\[36\]$_SDFF_PP0_/QN
net _01160_ _31170_/B2 _31170_/B3 _46542_/B u_regs.status_copy\[37\]$_SDFF_PP0_/QN u_regs.status_copy\[41\]$_SDFF_PP0_/SI
net _01161_ _31174_/B2 _31174_/B3 _46544_/B u_regs.status_copy\[34\]$_SDFF_PP0_/SI u_regs.status_copy\[38\]$_SDFF_PP0_/QN
net _01162_ _31178_/B2 _31178_/B3 _46546_/B u_regs.status_copy\[35\]$_SDFF_PP0_/SI u_regs.status_copy\[39\]$_SDFF_PP0_/QN
net _01163_ _31182_/B2 _31182_/B3 _46545_/B u_regs.status_copy\[39\]$_SDFF_PP0_/SI u_regs.status_copy\[40\]$_SDFF_PP0_/QN
net _01164_ _31186_/B2 _31186_/B3 _46557_/B u_regs.status_copy\[40\]$_SDFF_PP0_/SI u_regs.status_copy\[41\]$_SDFF_PP0_/QN
net _01165_ _31189_/B2 _31189_/B3 _46547_/B u_regs.status_copy\[42\]$_SDFF_PP0_/QN u_regs.status_copy\[44\]$_SDFF_PP0_/SI
net _01166_ _31192_/B2 _46540_/B u_regs.status_copy\[43\]$_SDFF_PP0_/QN u_regs.status_copy\[47\]$_SDFF_PP0_/SI
net _01167_ _31195_/B2 _31195_/B3 _46541_/B u_regs.status_copy\[44\]$_SDFF_PP0_/QN u_regs.status_copy\[73\]$_SDFF_PP0_/SI
net _01168_ _31198_/B2 _31198_/B3 _46556_/B u_regs.status_copy\[42\]$_SDFF_PP0_/SI u_regs.status_copy\[45\]$_SDFF_PP0_/QN
net _01169_ _31202_/B1 _46558_/B u_regs.status_copy\[45\]$_SDFF_PP0_/SI u_regs.status_copy\[46\]$_SDFF_PP0_/QN
net _01170_ _31205_/B2 _46539_/B u_regs.status_copy\[37\]$_SDFF_PP0_/SI u_regs.status_copy\[47\]$_SDFF_PP0_/QN
net _01171_ _31208_/B2 _46578_/B _46579_/A2 u_regs.status_copy\[48\]$_SDFF_PP0_/QN u_regs.status_copy\[93\]$_SDFF_PP0_/SI
net _01172_ _31209_/B2 _46580_/B u_regs.status_copy\[49\]$_SDFF_PP0_/QN u_regs.status_copy\[86\]$_SDFF_PP0_/SI
net _01173_ _31211_/B2 _31211_/B3 _46581_/B u_regs.status_copy\[50\]$_SDFF_PP0_/QN u_regs.status_copy\[51\]$_SDFF_PP0_/SI
net _01174_ _31213_/B2 _46583_/B u_regs.status_copy\[51\]$_SDFF_PP0_/QN u_regs.status_copy\[95\]$_SDFF_PP0_/SI
net _01175_ _31214_/B2 _46582_/B u_regs.status_copy\[49\]$_SDFF_PP0_/SI u_regs.status_copy\[52\]$_SDFF_PP0_/QN
net _01176_ _31215_/B2 _46571_/B u_regs.status_copy\[53\]$_SDFF_PP0_/QN u_regs.status_copy\[62\]$_SDFF_PP0_/SI
net _01177_ _31216_/B2 _31216_/B3 _46573_/B u_regs.status_copy\[54\]$_SDFF_PP0_/QN u_regs.status_copy\[87\]$_SDFF_PP0_/SI
net _01178_ _31218_/B2 _46575_/B u_regs.status_copy\[54\]$_SDFF_PP0_/SI u_regs.status_copy\[55\]$_SDFF_PP0_/QN
net _01179_ _31219_/A2 _31219_/A3 _46574_/B u_regs.status_copy\[56\]$_SDFF_PP0_/QN u_regs.status_copy\[59\]$_SDFF_PP0_/SI
net _01180_ _31221_/A2 _31221_/A3 _46586_/B u_regs.status_copy\[57\]$_SDFF_PP0_/QN u_regs.status_copy\[63\]$_SDFF_PP0_/SI
net _01181_ _31223_/A2 _31223_/A3 _46576_/B u_regs.read_data_q\[25\]$_SDFF_PP0_/SI u_regs.status_copy\[58\]$_SDFF_PP0_/QN
net _01182_ _31225_/B2 _46569_/B u_regs.status_copy\[59\]$_SDFF_PP0_/QN u_regs.status_copy\[60\]$_SDFF_PP0_/SI
net _01183_ _31226_/A2 _31226_/A3 _46570_/B u_regs.status_copy\[50\]$_SDFF_PP0_/SI u_regs.status_copy\[60\]$_SDFF_PP0_/QN
net _01184_ _31228_/B2 _46585_/B u_regs.status_copy\[61\]$_SDFF_PP0_/QN u_regs.status_copy\[94\]$_SDFF_PP0_/SI
net _01185_ _31229_/A2 _31229_/A3 _46587_/B u_regs.status_copy\[61\]$_SDFF_PP0_/SI u_regs.status_copy\[62\]$_SDFF_PP0_/QN
net _01186_ _31231_/B2 _46568_/B u_regs.status_copy\[53\]$_SDFF_PP0_/SI u_regs.status_copy\[63\]$_SDFF_PP0_/QN
net _01344_ _31453_/A _31985_/A3 _31986_/A2 _31986_/A3 u_fetch.pending_value_q\[0\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_/QN
net _01345_ _31455_/A _31986_/B1 u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_/QN u_regs.status_held\[31\]$_DFFE_PP_/SI
net _01346_ _31457_/A u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_/QN u_regs.status_held\[97\]$_DFFE_PP_/SI
net _01347_ _31459_/A u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_/QN u_regs.u_presetn_sync.stage2_q$_DFF_P_/SI
net _01348_ _31461_/A _31996_/A1 u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_/QN u_ingress.value_beats_q\[5\]$_DFFE_PP_/SI
net _01349_ _31463_/A u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_/QN u_regs.status_held\[92\]$_DFFE_PP_/SI
net _01350_ _31465_/A u_fetch.bitmap_credit_used_q\[1\]$_DFF_P_/SI u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_/QN
net _01351_ _31467_/A _32004_/B1 _32008_/C u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_/SI
net _01352_ _31469_/A _32008_/B _32010_/A1 u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_/SI
net _01353_ _31471_/A u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_/QN
net _01354_ _31473_/A u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_/QN u_regs.status_held\[76\]$_DFFE_PP_/SI
net _01355_ _31475_/A _32020_/B u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_/QN u_regs.status_held\[28\]$_DFFE_PP_/SI
net _01356_ _31477_/A u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_/QN u_tiles.row_count_q\[12\]$_DFF_P_/SI
net _01357_ _31479_/A _32097_/B1 _32099_/C u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_/SI
net _01358_ _31481_/A _32099_/B u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_/QN u_regs.status_held\[20\]$_DFFE_PP_/SI
net _01359_ _31483_/A u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_/SI
net _01360_ _31485_/A u_regs.status_held\[4\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[0\]$_DFF_P_/QN
net _01361_ _31487_/A u_regs.status_held\[35\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[1\]$_DFF_P_/QN
net _01362_ _31489_/A u_tiles.read_error_count_q\[1\]$_DFF_P_/SI u_tiles.read_error_count_q\[2\]$_DFF_P_/QN
net _01363_ _31491_/A _32115_/B u_regs.status_held\[36\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[3\]$_DFF_P_/QN
net _01364_ _31493_/A _32118_/A1 u_regs.status_held\[45\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[4\]$_DFF_P_/QN
net _01365_ _31495_/A u_regs.status_held\[39\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[5\]$_DFF_P_/QN
net _01366_ _31497_/A u_tiles.read_error_count_q\[4\]$_DFF_P_/SI u_tiles.read_error_count_q\[6\]$_DFF_P_/QN
net _01367_ _31499_/A output1465/A u_tiles.read_error_count_q\[7\]$_DFF_P_/QN
net _01368_ _31501_/A u_tiles.read_error_count_q\[7\]$_DFF_P_/SI u_tiles.read_error_count_q\[8\]$_DFF_P_/QN
net _01369_ _31503_/A u_tiles.read_error_count_q\[8\]$_DFF_P_/SI u_tiles.read_error_count_q\[9\]$_DFF_P_/QN
net _01370_ _31505_/A u_tiles.read_error_count_q\[10\]$_DFF_P_/QN u_tiles.read_error_count_q\[14\]$_DFF_P_/SI
net _01371_ _31507_/A u_regs.status_held\[43\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[11\]$_DFF_P_/QN
net _01372_ _31509_/A _32142_/B u_tiles.read_error_count_q\[11\]$_DFF_P_/SI u_tiles.read_error_count_q\[12\]$_DFF_P_/QN
net _01373_ _31511_/A _32144_/B u_tiles.read_error_count_q\[10\]$_DFF_P_/SI u_tiles.read_error_count_q\[13\]$_DFF_P_/QN
net _01374_ _31513_/A u_tiles.read_error_count_q\[14\]$_DFF_P_/QN u_tiles.read_error_count_q\[9\]$_DFF_P_/SI
net _01375_ _31515_/A _32151_/B2 u_tiles.read_error_count_q\[13\]$_DFF_P_/SI u_tiles.read_error_count_q\[15\]$_DFF_P_/QN
net _01377_ _31519_/A u_tiles.release_error_count_q\[1\]$_DFF_P_/QN u_tiles.row_count_q\[14\]$_DFF_P_/SI
net _01378_ _31521_/A u_tiles.release_error_count_q\[2\]$_DFF_P_/QN u_tiles.release_error_count_q\[3\]$_DFF_P_/SI
net _01379_ _31523_/A u_tiles.release_error_count_q\[3\]$_DFF_P_/QN u_tiles.row_count_q\[20\]$_DFF_P_/SI
net _01380_ _31525_/A _31613_/A u_tiles.release_error_count_q\[4\]$_DFF_P_/QN u_tiles.row_count_q\[22\]$_DFF_P_/SI
net _01381_ _31527_/A _32159_/B u_tiles.release_error_count_q\[5\]$_DFF_P_/QN u_tiles.row_count_q\[23\]$_DFF_P_/SI
net _01382_ _31529_/A u_regs.status_held\[52\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[6\]$_DFF_P_/QN
net _01383_ _31531_/A _32165_/A u_tiles.release_error_count_q\[7\]$_DFF_P_/QN u_tiles.release_error_count_q\[8\]$_DFF_P_/SI
net _01384_ _31533_/A _32167_/B _32168_/A2 u_regs.status_held\[60\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[8\]$_DFF_P_/QN
net _01385_ _31535_/A u_regs.status_held\[55\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[9\]$_DFF_P_/QN
net _01386_ _31537_/A _32174_/B2 u_tiles.release_error_count_q\[10\]$_DFF_P_/QN u_tiles.release_error_count_q\[12\]$_DFF_P_/SI
net _01387_ _31539_/A u_ingress.popcount_q\[0\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[11\]$_DFF_P_/QN
net _01388_ _31541_/A _32178_/B u_tiles.release_error_count_q\[12\]$_DFF_P_/QN u_tiles.release_error_count_q\[15\]$_DFF_P_/SI
net _01389_ _31543_/A _32180_/B u_tiles.release_error_count_q\[13\]$_DFF_P_/QN u_tiles.release_error_count_q\[14\]$_DFF_P_/SI
net _01390_ _31545_/A _32184_/A u_ingress.bitmap_beats_q\[4\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[14\]$_DFF_P_/QN
net _01391_ _31547_/A _32187_/B3 u_tiles.release_error_count_q\[11\]$_DFF_P_/SI u_tiles.release_error_count_q\[15\]$_DFF_P_/QN
net _07187_ _31138_/B1 _46537_/A1 _46537_/C1 u_regs.fill_error$_SDFF_PP0_/QN u_regs.read_data_q\[28\]$_SDFF_PP0_/SI
net _07188_ _31154_/C2 _46566_/A1 _46566_/C1 u_regs.fill_error$_SDFF_PP0_/SI u_regs.read_error$_SDFF_PP0_/QN
net _07189_ _31158_/C2 _46595_/A1 _46595_/C1 u_regs.release_error$_SDFF_PP0_/QN u_regs.status_copy\[92\]$_SDFF_PP0_/SI
net _11622_ _31137_/A u_regs.u_revision.g_bit\[0\].g_tie.u_cell/H
net _11636_ _31150_/A u_regs.u_revision.g_bit\[1\].g_tie.u_cell/L
net _12109_ _31608_/CON rebuffer4293/A
net _12110_ _31608_/SN _32152_/A
net _12386_ _31880_/Y _31881_/A _31888_/A _31983_/A1 _45498_/B2 _45499_/B2 _45500_/B2 _45502_/A1 _45503_/B2 _45504_/B2 _45505_/B2 _45506_/A1 _45508_/A1 _45855_/B2 _45856_/B _45857_/A1 _45857_/B1 _46598_/B2
net _12614_ _32106_/Y _32107_/A _32109_/B _32111_/A1
net spare_01_06_low spare_01_06_and20/A spare_01_06_and20/B spare_01_06_and21/A spare_01_06_and21/B spare_01_06_and40/A spare_01_06_and40/B spare_01_06_and40/C spare_01_06_and40/D spare_01_06_aoi220/A1 spare_01_06_aoi220/A2 spare_01_06_aoi220/B1 spare_01_06_aoi220/B2 spare_01_06_buf0/A spare_01_06_flop0/CLK spare_01_06_flop0/D spare_01_06_inv0/A spare_01_06_inv1/A spare_01_06_nand20/A spare_01_06_nand20/B spare_01_06_nand21/A spare_01_06_nand21/B spare_01_06_nand40/A spare_01_06_nand40/B spare_01_06_nand40/C spare_01_06_nand40/D spare_01_06_nor20/A spare_01_06_nor20/B spare_01_06_nor21/A spare_01_06_nor21/B spare_01_06_nor40/A spare_01_06_nor40/B spare_01_06_nor40/C spare_01_06_nor40/D spare_01_06_nor41/A spare_01_06_nor41/B spare_01_06_nor41/C spare_01_06_nor41/D spare_01_06_nor42/A spare_01_06_nor42/B spare_01_06_nor42/C spare_01_06_nor42/D spare_01_06_nor43/A spare_01_06_nor43/B spare_01_06_nor43/C spare_01_06_nor43/D spare_01_06_oai220/A1 spare_01_06_oai220/A2 spare_01_06_oai220/B1 spare_01_06_oai220/B2 spare_01_06_or20/A spare_01_06_or20/B spare_01_06_or21/A spare_01_06_or21/B spare_01_06_tielo0/L spare_01_06_xnor20/A spare_01_06_xnor20/B spare_01_06_xor20/A spare_01_06_xor20/B
net spare_02_05_low spare_02_05_and20/A spare_02_05_and20/B spare_02_05_and21/A spare_02_05_and21/B spare_02_05_and40/A spare_02_05_and40/B spare_02_05_and40/C spare_02_05_and40/D spare_02_05_aoi220/A1 spare_02_05_aoi220/A2 spare_02_05_aoi220/B1 spare_02_05_aoi220/B2 spare_02_05_buf0/A spare_02_05_flop0/CLK spare_02_05_flop0/D spare_02_05_inv0/A spare_02_05_inv1/A spare_02_05_nand20/A spare_02_05_nand20/B spare_02_05_nand21/A spare_02_05_nand21/B spare_02_05_nand40/A spare_02_05_nand40/B spare_02_05_nand40/C spare_02_05_nand40/D spare_02_05_nor20/A spare_02_05_nor20/B spare_02_05_nor21/A spare_02_05_nor21/B spare_02_05_nor40/A spare_02_05_nor40/B spare_02_05_nor40/C spare_02_05_nor40/D spare_02_05_nor41/A spare_02_05_nor41/B spare_02_05_nor41/C spare_02_05_nor41/D spare_02_05_nor42/A spare_02_05_nor42/B spare_02_05_nor42/C spare_02_05_nor42/D spare_02_05_nor43/A spare_02_05_nor43/B spare_02_05_nor43/C spare_02_05_nor43/D spare_02_05_oai220/A1 spare_02_05_oai220/A2 spare_02_05_oai220/B1 spare_02_05_oai220/B2 spare_02_05_or20/A spare_02_05_or20/B spare_02_05_or21/A spare_02_05_or21/B spare_02_05_tielo0/L spare_02_05_xnor20/A spare_02_05_xnor20/B spare_02_05_xor20/A spare_02_05_xor20/B
net spare_02_06_low spare_02_06_and20/A spare_02_06_and20/B spare_02_06_and21/A spare_02_06_and21/B spare_02_06_and40/A spare_02_06_and40/B spare_02_06_and40/C spare_02_06_and40/D spare_02_06_aoi220/A1 spare_02_06_aoi220/A2 spare_02_06_aoi220/B1 spare_02_06_aoi220/B2 spare_02_06_buf0/A spare_02_06_flop0/CLK spare_02_06_flop0/D spare_02_06_inv0/A spare_02_06_inv1/A spare_02_06_nand20/A spare_02_06_nand20/B spare_02_06_nand21/A spare_02_06_nand21/B spare_02_06_nand40/A spare_02_06_nand40/B spare_02_06_nand40/C spare_02_06_nand40/D spare_02_06_nor20/A spare_02_06_nor20/B spare_02_06_nor21/A spare_02_06_nor21/B spare_02_06_nor40/A spare_02_06_nor40/B spare_02_06_nor40/C spare_02_06_nor40/D spare_02_06_nor41/A spare_02_06_nor41/B spare_02_06_nor41/C spare_02_06_nor41/D spare_02_06_nor42/A spare_02_06_nor42/B spare_02_06_nor42/C spare_02_06_nor42/D spare_02_06_nor43/A spare_02_06_nor43/B spare_02_06_nor43/C spare_02_06_nor43/D spare_02_06_oai220/A1 spare_02_06_oai220/A2 spare_02_06_oai220/B1 spare_02_06_oai220/B2 spare_02_06_or20/A spare_02_06_or20/B spare_02_06_or21/A spare_02_06_or21/B spare_02_06_tielo0/L spare_02_06_xnor20/A spare_02_06_xnor20/B spare_02_06_xor20/A spare_02_06_xor20/B
net spare_02_07_low spare_02_07_and20/A spare_02_07_and20/B spare_02_07_and21/A spare_02_07_and21/B spare_02_07_and40/A spare_02_07_and40/B spare_02_07_and40/C spare_02_07_and40/D spare_02_07_aoi220/A1 spare_02_07_aoi220/A2 spare_02_07_aoi220/B1 spare_02_07_aoi220/B2 spare_02_07_buf0/A spare_02_07_flop0/CLK spare_02_07_flop0/D spare_02_07_inv0/A spare_02_07_inv1/A spare_02_07_nand20/A spare_02_07_nand20/B spare_02_07_nand21/A spare_02_07_nand21/B spare_02_07_nand40/A spare_02_07_nand40/B spare_02_07_nand40/C spare_02_07_nand40/D spare_02_07_nor20/A spare_02_07_nor20/B spare_02_07_nor21/A spare_02_07_nor21/B spare_02_07_nor40/A spare_02_07_nor40/B spare_02_07_nor40/C spare_02_07_nor40/D spare_02_07_nor41/A spare_02_07_nor41/B spare_02_07_nor41/C spare_02_07_nor41/D spare_02_07_nor42/A spare_02_07_nor42/B spare_02_07_nor42/C spare_02_07_nor42/D spare_02_07_nor43/A spare_02_07_nor43/B spare_02_07_nor43/C spare_02_07_nor43/D spare_02_07_oai220/A1 spare_02_07_oai220/A2 spare_02_07_oai220/B1 spare_02_07_oai220/B2 spare_02_07_or20/A spare_02_07_or20/B spare_02_07_or21/A spare_02_07_or21/B spare_02_07_tielo0/L spare_02_07_xnor20/A spare_02_07_xnor20/B spare_02_07_xor20/A spare_02_07_xor20/B
net spare_03_06_low spare_03_06_and20/A spare_03_06_and20/B spare_03_06_and21/A spare_03_06_and21/B spare_03_06_and40/A spare_03_06_and40/B spare_03_06_and40/C spare_03_06_and40/D spare_03_06_aoi220/A1 spare_03_06_aoi220/A2 spare_03_06_aoi220/B1 spare_03_06_aoi220/B2 spare_03_06_buf0/A spare_03_06_flop0/CLK spare_03_06_flop0/D spare_03_06_inv0/A spare_03_06_inv1/A spare_03_06_nand20/A spare_03_06_nand20/B spare_03_06_nand21/A spare_03_06_nand21/B spare_03_06_nand40/A spare_03_06_nand40/B spare_03_06_nand40/C spare_03_06_nand40/D spare_03_06_nor20/A spare_03_06_nor20/B spare_03_06_nor21/A spare_03_06_nor21/B spare_03_06_nor40/A spare_03_06_nor40/B spare_03_06_nor40/C spare_03_06_nor40/D spare_03_06_nor41/A spare_03_06_nor41/B spare_03_06_nor41/C spare_03_06_nor41/D spare_03_06_nor42/A spare_03_06_nor42/B spare_03_06_nor42/C spare_03_06_nor42/D spare_03_06_nor43/A spare_03_06_nor43/B spare_03_06_nor43/C spare_03_06_nor43/D spare_03_06_oai220/A1 spare_03_06_oai220/A2 spare_03_06_oai220/B1 spare_03_06_oai220/B2 spare_03_06_or20/A spare_03_06_or20/B spare_03_06_or21/A spare_03_06_or21/B spare_03_06_tielo0/L spare_03_06_xnor20/A spare_03_06_xnor20/B spare_03_06_xor20/A spare_03_06_xor20/B
net spare_03_07_low spare_03_07_and20/A spare_03_07_and20/B spare_03_07_and21/A spare_03_07_and21/B spare_03_07_and40/A spare_03_07_and40/B spare_03_07_and40/C spare_03_07_and40/D spare_03_07_aoi220/A1 spare_03_07_aoi220/A2 spare_03_07_aoi220/B1 spare_03_07_aoi220/B2 spare_03_07_buf0/A spare_03_07_flop0/CLK spare_03_07_flop0/D spare_03_07_inv0/A spare_03_07_inv1/A spare_03_07_nand20/A spare_03_07_nand20/B spare_03_07_nand21/A spare_03_07_nand21/B spare_03_07_nand40/A spare_03_07_nand40/B spare_03_07_nand40/C spare_03_07_nand40/D spare_03_07_nor20/A spare_03_07_nor20/B spare_03_07_nor21/A spare_03_07_nor21/B spare_03_07_nor40/A spare_03_07_nor40/B spare_03_07_nor40/C spare_03_07_nor40/D spare_03_07_nor41/A spare_03_07_nor41/B spare_03_07_nor41/C spare_03_07_nor41/D spare_03_07_nor42/A spare_03_07_nor42/B spare_03_07_nor42/C spare_03_07_nor42/D spare_03_07_nor43/A spare_03_07_nor43/B spare_03_07_nor43/C spare_03_07_nor43/D spare_03_07_oai220/A1 spare_03_07_oai220/A2 spare_03_07_oai220/B1 spare_03_07_oai220/B2 spare_03_07_or20/A spare_03_07_or20/B spare_03_07_or21/A spare_03_07_or21/B spare_03_07_tielo0/L spare_03_07_xnor20/A spare_03_07_xnor20/B spare_03_07_xor20/A spare_03_07_xor20/B
