# written by make metal-digest from build/eco_1g25/final.def: what patch_wdu_1g25.tcl reads of it
inst _33216_ INVx1_ASAP7_75t_R 71874 123120 MY A=_13114_ VDD=VDD VSS=VSS Y=_13115_
inst _33217_ AO221x1_ASAP7_75t_R 71334 123120 MY A1=_13115_ A2=_09679_ B1=_07184_ B2=net720 C=net2563 VDD=VDD VSS=VSS Y=_13116_
inst _33224_ INVx1_ASAP7_75t_R 69660 131220 MY A=_13123_ VDD=VDD VSS=VSS Y=_13124_
inst _33227_ OA332x1_ASAP7_75t_R 70686 131220 R0 A1=net4899 A2=_01140_ A3=_01140_ B1=_09684_ B2=_01188_ B3=_01188_ C1=_13126_ C2=_07185_ VDD=VDD VSS=VSS Y=_13127_
inst _33229_ OA332x1_ASAP7_75t_R 71442 132300 R0 A1=net4899 A2=_01141_ A3=_01141_ B1=_09684_ B2=_01189_ B3=_01189_ C1=_13126_ C2=_07186_ VDD=VDD VSS=VSS Y=_13129_
inst _34233_ AO21x2_ASAP7_75t_SL 79542 173610 R180 A1=_14097_ A2=net6263 B=_14148_ VDD=VDD VSS=VSS Y=_14149_
inst _34287_ OR2x2_ASAP7_75t_SL 87480 125550 R180 A=net8305 B=_01360_ VDD=VDD VSS=VSS Y=_14203_
inst _34288_ OA211x2_ASAP7_75t_R 87426 125820 MY A1=_13880_ A2=_14202_ B=net8405 C=_14203_ VDD=VDD VSS=VSS Y=_14204_
inst _34289_ NOR2x1_ASAP7_75t_SL 76626 126360 MY A=_14203_ B=_01361_ VDD=VDD VSS=VSS Y=_14205_
inst _34290_ AOI211x1_ASAP7_75t_R 76572 126090 R180 A1=_01361_ A2=_14203_ B=net4747 C=_14205_ VDD=VDD VSS=VSS Y=_14206_
inst _34322_ FAx1_ASAP7_75t_L 86292 110160 R0 A=net3730 B=_01425_ CI=_01376_ CON=_14238_ SN=_14239_ VDD=VDD VSS=VSS
inst _34323_ AND2x2_ASAP7_75t_R 87804 109620 R0 A=_14239_ B=net8405 VDD=VDD VSS=VSS Y=_14240_
inst _34324_ AND2x2_ASAP7_75t_L 81864 117990 R180 A=_14238_ B=_13913_ VDD=VDD VSS=VSS Y=_14241_
inst _34326_ OA211x2_ASAP7_75t_R 81432 117990 R180 A1=_14238_ A2=_13913_ B=net4742 C=_14242_ VDD=VDD VSS=VSS Y=_14243_
inst spare_01_03_and20 AND2x2_ASAP7_75t_L 56754 93960 MY A=spare_01_03_low B=spare_01_03_low VDD=VDD VSS=VSS Y=-
inst spare_01_03_nand40 NAND4xp75_ASAP7_75t_L 61614 93960 R0 A=spare_01_03_low B=spare_01_03_low C=spare_01_03_low D=spare_01_03_low VDD=VDD VSS=VSS Y=-
inst spare_01_03_nor40 NOR4xp75_ASAP7_75t_L 59184 94770 MX A=spare_01_03_low B=spare_01_03_low C=spare_01_03_low D=spare_01_03_low VDD=VDD VSS=VSS Y=-
inst spare_01_03_nor41 NOR4xp75_ASAP7_75t_L 59184 91800 R0 A=spare_01_03_low B=spare_01_03_low C=spare_01_03_low D=spare_01_03_low VDD=VDD VSS=VSS Y=-
inst spare_01_03_nor42 NOR4xp75_ASAP7_75t_L 60534 94770 MX A=spare_01_03_low B=spare_01_03_low C=spare_01_03_low D=spare_01_03_low VDD=VDD VSS=VSS Y=-
inst spare_01_03_nor43 NOR4xp75_ASAP7_75t_L 61236 92340 R0 A=spare_01_03_low B=spare_01_03_low C=spare_01_03_low D=spare_01_03_low VDD=VDD VSS=VSS Y=-
inst spare_01_04_and40 AND4x1_ASAP7_75t_L 61830 120690 MX A=spare_01_04_low B=spare_01_04_low C=spare_01_04_low D=spare_01_04_low VDD=VDD VSS=VSS Y=-
inst spare_01_04_nand40 NAND4xp75_ASAP7_75t_L 61290 122040 R0 A=spare_01_04_low B=spare_01_04_low C=spare_01_04_low D=spare_01_04_low VDD=VDD VSS=VSS Y=-
inst spare_01_04_nor40 NOR4xp75_ASAP7_75t_L 59454 122850 MX A=spare_01_04_low B=spare_01_04_low C=spare_01_04_low D=spare_01_04_low VDD=VDD VSS=VSS Y=-
inst spare_01_04_nor41 NOR4xp75_ASAP7_75t_L 59616 120690 MX A=spare_01_04_low B=spare_01_04_low C=spare_01_04_low D=spare_01_04_low VDD=VDD VSS=VSS Y=-
inst spare_01_04_nor42 NOR4xp75_ASAP7_75t_L 60210 122850 MX A=spare_01_04_low B=spare_01_04_low C=spare_01_04_low D=spare_01_04_low VDD=VDD VSS=VSS Y=-
inst spare_01_04_nor43 NOR4xp75_ASAP7_75t_L 60426 120690 MX A=spare_01_04_low B=spare_01_04_low C=spare_01_04_low D=spare_01_04_low VDD=VDD VSS=VSS Y=-
inst spare_01_05_and40 AND4x1_ASAP7_75t_L 61074 149040 MY A=spare_01_05_low B=spare_01_05_low C=spare_01_05_low D=spare_01_05_low VDD=VDD VSS=VSS Y=-
inst spare_01_05_nor40 NOR4xp75_ASAP7_75t_L 58968 151200 R0 A=spare_01_05_low B=spare_01_05_low C=spare_01_05_low D=spare_01_05_low VDD=VDD VSS=VSS Y=-
inst spare_01_05_nor41 NOR4xp75_ASAP7_75t_L 59184 148500 R0 A=spare_01_05_low B=spare_01_05_low C=spare_01_05_low D=spare_01_05_low VDD=VDD VSS=VSS Y=-
inst spare_01_05_nor42 NOR4xp75_ASAP7_75t_L 60156 150930 MX A=spare_01_05_low B=spare_01_05_low C=spare_01_05_low D=spare_01_05_low VDD=VDD VSS=VSS Y=-
inst spare_01_05_nor43 NOR4xp75_ASAP7_75t_L 60588 148770 MX A=spare_01_05_low B=spare_01_05_low C=spare_01_05_low D=spare_01_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_03_and20 AND2x2_ASAP7_75t_L 84456 93690 R180 A=spare_02_03_low B=spare_02_03_low VDD=VDD VSS=VSS Y=-
inst spare_02_03_nand40 NAND4xp75_ASAP7_75t_L 87966 93420 R0 A=spare_02_03_low B=spare_02_03_low C=spare_02_03_low D=spare_02_03_low VDD=VDD VSS=VSS Y=-
inst spare_02_03_nor40 NOR4xp75_ASAP7_75t_L 86238 93420 R0 A=spare_02_03_low B=spare_02_03_low C=spare_02_03_low D=spare_02_03_low VDD=VDD VSS=VSS Y=-
inst spare_02_03_nor41 NOR4xp75_ASAP7_75t_L 86886 92880 R0 A=spare_02_03_low B=spare_02_03_low C=spare_02_03_low D=spare_02_03_low VDD=VDD VSS=VSS Y=-
inst spare_02_03_nor42 NOR4xp75_ASAP7_75t_L 87156 93420 R0 A=spare_02_03_low B=spare_02_03_low C=spare_02_03_low D=spare_02_03_low VDD=VDD VSS=VSS Y=-
inst spare_02_03_nor43 NOR4xp75_ASAP7_75t_L 87642 92880 R0 A=spare_02_03_low B=spare_02_03_low C=spare_02_03_low D=spare_02_03_low VDD=VDD VSS=VSS Y=-
inst spare_02_04_and20 AND2x2_ASAP7_75t_L 84348 121230 MX A=spare_02_04_low B=spare_02_04_low VDD=VDD VSS=VSS Y=-
inst spare_02_04_and21 AND2x2_ASAP7_75t_L 83430 121500 MY A=spare_02_04_low B=spare_02_04_low VDD=VDD VSS=VSS Y=-
inst spare_02_04_and40 AND4x1_ASAP7_75t_L 88128 121230 MX A=spare_02_04_low B=spare_02_04_low C=spare_02_04_low D=spare_02_04_low VDD=VDD VSS=VSS Y=-
inst spare_02_04_nor40 NOR4xp75_ASAP7_75t_L 86238 121500 R0 A=spare_02_04_low B=spare_02_04_low C=spare_02_04_low D=spare_02_04_low VDD=VDD VSS=VSS Y=-
inst spare_02_04_nor41 NOR4xp75_ASAP7_75t_L 86616 121230 MX A=spare_02_04_low B=spare_02_04_low C=spare_02_04_low D=spare_02_04_low VDD=VDD VSS=VSS Y=-
inst spare_02_04_nor42 NOR4xp75_ASAP7_75t_L 86994 121500 R0 A=spare_02_04_low B=spare_02_04_low C=spare_02_04_low D=spare_02_04_low VDD=VDD VSS=VSS Y=-
inst spare_02_04_nor43 NOR4xp75_ASAP7_75t_L 87372 121230 MX A=spare_02_04_low B=spare_02_04_low C=spare_02_04_low D=spare_02_04_low VDD=VDD VSS=VSS Y=-
inst spare_02_04_or20 OR2x2_ASAP7_75t_L 84402 121500 MY A=spare_02_04_low B=spare_02_04_low VDD=VDD VSS=VSS Y=-
inst spare_02_04_or21 OR2x2_ASAP7_75t_L 84996 121230 R180 A=spare_02_04_low B=spare_02_04_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_and20 AND2x2_ASAP7_75t_L 84834 149310 R180 A=spare_02_05_low B=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nand40 NAND4xp75_ASAP7_75t_L 87588 149850 MX A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nor40 NOR4xp75_ASAP7_75t_L 86130 150120 R0 A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nor41 NOR4xp75_ASAP7_75t_L 86562 149580 R0 A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nor42 NOR4xp75_ASAP7_75t_L 86832 149850 MX A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nor43 NOR4xp75_ASAP7_75t_L 88074 149580 R0 A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_or20 OR2x2_ASAP7_75t_L 84402 178200 R0 A=spare_02_06_low B=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 66258 139050 MX CLK=clknet_leaf_46_clk D=_14152_ QN=_01344_ SE=net2511 SI=_01347_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 71550 140670 R180 CLK=clknet_leaf_10_clk D=_14186_ QN=_01354_ SE=net2512 SI=net10908 VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 74574 141480 MY CLK=clknet_leaf_5_clk D=_14189_ QN=_01355_ SE=net2512 SI=_01356_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 73818 142020 MY CLK=clknet_leaf_5_clk D=_14193_ QN=_01356_ SE=net2512 SI=net9128 VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 73818 142830 R180 CLK=clknet_leaf_9_clk D=_14195_ QN=_01357_ SE=net2512 SI=_01358_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 74088 143370 R180 CLK=clknet_leaf_9_clk D=_14199_ QN=_01358_ SE=net2455 SI=_03927_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 72252 144450 R180 CLK=clknet_leaf_10_clk D=_14201_ QN=_01359_ SE=net2515 SI=_01256_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 66906 137700 R0 CLK=clknet_leaf_46_clk D=_14154_ QN=_01345_ SE=net2511 SI=_01245_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 66636 140670 R180 CLK=clknet_leaf_10_clk D=_14159_ QN=_01346_ SE=net2511 SI=_01328_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 66852 139320 MY CLK=clknet_leaf_46_clk D=_14163_ QN=_01347_ SE=net2517 SI=_01304_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 66690 139860 R0 CLK=clknet_leaf_10_clk D=_14165_ QN=_01348_ SE=net2517 SI=_01346_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 71118 134730 MX CLK=clknet_leaf_46_clk D=_14169_ QN=_01349_ SE=net2517 SI=_01247_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 70632 138780 MY CLK=clknet_leaf_46_clk D=_14173_ QN=_01350_ SE=net2515 SI=_01249_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 72738 135000 R0 CLK=clknet_leaf_46_clk D=_14175_ QN=_01351_ SE=net2512 SI=_01349_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 72522 136890 MX CLK=clknet_leaf_46_clk D=_14179_ QN=_01352_ SE=net2512 SI=_03892_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 72468 139590 MX CLK=clknet_leaf_46_clk D=_14182_ QN=_01353_ SE=net2512 SI=_01250_ VDD=VDD VSS=VSS
inst u_regs.fill_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70308 136350 MX CLK=clknet_leaf_7_pclk D=_27827_ QN=_07184_ SE=net2507 SI=_01112_ VDD=VDD VSS=VSS
inst u_regs.read_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72684 129600 R0 CLK=clknet_leaf_2_pclk D=_27855_ QN=_07185_ SE=net2507 SI=net16676 VDD=VDD VSS=VSS
inst u_regs.release_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73656 121500 MY CLK=clknet_leaf_8_pclk D=_27882_ QN=_07186_ SE=net2507 SI=_01111_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[16\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 69444 134730 MX CLK=clknet_leaf_1__08917_ D=_13611_ QN=_01139_ SE=net2507 SI=_01141_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[17\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 69390 135270 MX CLK=clknet_leaf_1__08917_ D=_13613_ QN=_01140_ SE=net2506 SI=_01139_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[18\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 69336 134190 MX CLK=clknet_leaf_1__08917_ D=_13615_ QN=_01141_ SE=net2506 SI=_01127_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[19\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 68958 137430 MX CLK=clknet_leaf_0__08917_ D=_13617_ QN=_01142_ SE=net2517 SI=_01202_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[20\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 69768 135540 R0 CLK=clknet_leaf_1__08917_ D=_13619_ QN=_01143_ SE=net2506 SI=_01140_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[21\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 69660 137700 R0 CLK=clknet_leaf_0__08917_ D=_13621_ QN=_01144_ SE=net2517 SI=_01142_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[22\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71118 135540 MY CLK=clknet_leaf_1__08917_ D=_13623_ QN=_01145_ SE=net2517 SI=_01143_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[23\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70740 134460 R0 CLK=clknet_leaf_1__08917_ D=_13625_ QN=_01146_ SE=net2517 SI=_01147_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[24\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71118 138240 MY CLK=clknet_leaf_1__08917_ D=_13627_ QN=_01147_ SE=net2515 SI=_01223_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[25\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 68580 139860 R0 CLK=clknet_leaf_0__08917_ D=_13629_ QN=_01148_ SE=net2515 SI=_01150_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[26\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 69606 142020 R0 CLK=clknet_leaf_0__08917_ D=_13631_ QN=_01149_ SE=net2515 SI=_01153_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[27\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 69228 141210 MX CLK=clknet_leaf_0__08917_ D=_13633_ QN=_01150_ SE=net2515 SI=_01149_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[28\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 69066 143370 MX CLK=clknet_leaf_0__08917_ D=_13634_ QN=_01151_ SE=net2515 SI=_01154_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[29\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70794 143640 MY CLK=clknet_leaf_0__08917_ D=_13636_ QN=_01152_ SE=net2515 SI=_01199_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[30\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 69390 142290 MX CLK=clknet_leaf_0__08917_ D=_13638_ QN=_01153_ SE=net2515 SI=_01224_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[31\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70416 143370 MX CLK=clknet_leaf_0__08917_ D=_13640_ QN=_01154_ SE=net2515 SI=_01152_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[32\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72522 126900 MY CLK=clknet_leaf_2__08917_ D=_13641_ QN=_01155_ SE=net2507 SI=_01212_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[33\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71442 128250 R180 CLK=clknet_leaf_4__08917_ D=_13643_ QN=_01156_ SE=net2518 SI=_01159_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[34\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70794 129060 MY CLK=clknet_leaf_4__08917_ D=_13645_ QN=_01157_ SE=net2518 SI=_01205_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[35\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72792 127710 R180 CLK=clknet_leaf_5__08917_ D=_13647_ QN=_01158_ SE=net2518 SI=_01094_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[36\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71226 128790 R180 CLK=clknet_leaf_4__08917_ D=_13649_ QN=_01159_ SE=net2518 SI=_01161_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[37\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72306 132300 MY CLK=clknet_leaf_4__08917_ D=_13651_ QN=_01160_ SE=net2506 SI=_01164_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[38\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71388 129330 R180 CLK=clknet_leaf_4__08917_ D=_13653_ QN=_01161_ SE=net2518 SI=_01162_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[39\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70794 129600 MY CLK=clknet_leaf_4__08917_ D=_13655_ QN=_01162_ SE=net2518 SI=_01157_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[40\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70254 130680 MY CLK=clknet_leaf_4__08917_ D=_13657_ QN=_01163_ SE=net2506 SI=_01192_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[41\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71820 132840 MY CLK=clknet_leaf_4__08917_ D=_13659_ QN=_01164_ SE=net2506 SI=_01170_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[42\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70092 132300 R0 CLK=clknet_leaf_1__08917_ D=_13661_ QN=_01165_ SE=net2506 SI=_01166_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[43\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70578 132570 R180 CLK=clknet_leaf_1__08917_ D=_13663_ QN=_01166_ SE=net2506 SI=_01167_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[44\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72684 133110 R180 CLK=clknet_leaf_4__08917_ D=_13665_ QN=_01167_ SE=net2517 SI=_01160_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[45\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70578 130950 MX CLK=clknet_leaf_4__08917_ D=_13667_ QN=_01168_ SE=net2517 SI=_01163_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[46\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70470 131760 R0 CLK=clknet_leaf_1__08917_ D=_13669_ QN=_01169_ SE=net2506 SI=_01165_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[47\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71226 133380 MY CLK=clknet_leaf_4__08917_ D=_13671_ QN=_01170_ SE=net2517 SI=_01168_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[48\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72954 121770 MX CLK=clknet_leaf_2__08917_ D=_13673_ QN=_01171_ SE=net2507 SI=_01185_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[49\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78138 119880 R0 CLK=clknet_leaf_5__08917_ D=_13675_ QN=_01172_ SE=net2519 SI=_01187_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[50\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77544 122040 MY CLK=clknet_leaf_5__08917_ D=_13677_ QN=_01173_ SE=net2504 SI=_01174_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[51\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77004 122580 MY CLK=clknet_leaf_5__08917_ D=_13679_ QN=_01174_ SE=net2504 SI=_01193_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[52\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77652 120690 R180 CLK=clknet_leaf_5__08917_ D=_13681_ QN=_01175_ SE=net2519 SI=_01173_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[53\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72414 119340 MY CLK=clknet_leaf_2__08917_ D=_13682_ QN=_01176_ SE=net2519 SI=_01181_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[54\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72360 122850 R180 CLK=clknet_leaf_5__08917_ D=_13684_ QN=_01177_ SE=net2504 SI=_01207_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[55\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73170 124740 MY CLK=clknet_leaf_5__08917_ D=_13686_ QN=_01178_ SE=net2518 SI=_01203_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[56\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73602 126090 MX CLK=clknet_leaf_2__08917_ D=_13688_ QN=_01179_ SE=net2518 SI=_01155_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[57\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75276 125280 MY CLK=clknet_leaf_5__08917_ D=_13690_ QN=_01180_ SE=net2518 SI=_01190_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[58\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72252 120150 R180 CLK=clknet_leaf_2__08917_ D=_13692_ QN=_01181_ SE=net2519 SI=_01186_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[59\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71712 118800 MY CLK=clknet_leaf_2__08917_ D=_13694_ QN=_01182_ SE=net2521 SI=_01176_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[60\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72954 119070 R180 CLK=clknet_leaf_5__08917_ D=_13696_ QN=_01183_ SE=net2522 SI=_01184_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[61\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76032 120420 R0 CLK=clknet_leaf_5__08917_ D=_13698_ QN=_01184_ SE=net2519 SI=_01222_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[62\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73170 123120 R0 CLK=clknet_leaf_2__08917_ D=_13700_ QN=_01185_ SE=net2504 SI=_01179_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[63\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72414 121230 MX CLK=clknet_leaf_2__08917_ D=_13702_ QN=_01186_ SE=net2504 SI=_01171_ VDD=VDD VSS=VSS
inst u_regs.u_revision.g_bit\[0\].g_tie.u_cell TIEHIx1_ASAP7_75t_L 72036 123120 MY H=_13114_ VDD=VDD VSS=VSS
inst u_regs.u_revision.g_bit\[1\].g_tie.u_cell TIELOx1_ASAP7_75t_L 69822 131220 MY L=_13123_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L 89424 126090 R180 CLK=clknet_leaf_42_clk D=_14204_ QN=_01360_ SE=net2533 SI=_06974_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L 77436 130680 R0 CLK=clknet_leaf_45_clk D=_14226_ QN=_01370_ SE=net2505 SI=_01371_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L 77490 131760 R0 CLK=clknet_leaf_45_clk D=_14229_ QN=_01371_ SE=net2512 SI=_06949_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L 78570 131490 R180 CLK=clknet_leaf_45_clk D=_14231_ QN=_01372_ SE=net2512 SI=_01270_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L 75816 132840 R0 CLK=clknet_leaf_45_clk D=_14233_ QN=_01373_ SE=net2512 SI=_01267_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L 75654 133920 R0 CLK=clknet_leaf_46_clk D=_14236_ QN=_01374_ SE=net2512 SI=_01227_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L 74196 134190 MX CLK=clknet_leaf_46_clk D=_14237_ QN=_01375_ SE=net2512 SI=_04184_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L 76302 125820 R0 CLK=clknet_leaf_42_clk D=_14206_ QN=_01361_ SE=net2506 SI=_01290_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L 74682 127710 R180 CLK=clknet_leaf_42_clk D=_14208_ QN=_01362_ SE=net2506 SI=_01363_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L 75546 128250 R180 CLK=clknet_leaf_42_clk D=_14210_ QN=_01363_ SE=net2506 SI=_01364_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L 77058 128250 MX CLK=clknet_leaf_42_clk D=_14212_ QN=_01364_ SE=net2505 SI=_01366_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L 76302 129870 MX CLK=clknet_leaf_45_clk D=_14214_ QN=_01365_ SE=net2505 SI=_01367_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L 78030 129330 MX CLK=clknet_leaf_42_clk D=_14217_ QN=_01366_ SE=net2505 SI=_01294_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L 77760 130140 MY CLK=clknet_leaf_45_clk D=_14220_ QN=_01367_ SE=net2505 SI=_01370_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L 79704 130410 MX CLK=clknet_leaf_45_clk D=_14222_ QN=_01368_ SE=net2512 SI=_01369_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L 80568 130680 MY CLK=clknet_leaf_45_clk D=_14224_ QN=_01369_ SE=net2512 SI=_06983_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L 75276 118800 MY CLK=clknet_leaf_41_clk D=_14264_ QN=_01386_ SE=net2522 SI=_01389_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L 75330 105300 R0 CLK=clknet_leaf_41_clk D=_14266_ QN=_01387_ SE=net2495 SI=_01278_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L 75330 118260 MY CLK=clknet_leaf_41_clk D=_14268_ QN=_01388_ SE=net2522 SI=_01386_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L 76086 119340 MY CLK=clknet_leaf_41_clk D=_14271_ QN=_01389_ SE=net2519 SI=_01274_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L 76086 121770 R180 CLK=clknet_leaf_42_clk D=_14274_ QN=_01390_ SE=net2504 SI=net15788 VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L 72468 120690 MX CLK=clknet_leaf_44_clk D=_14275_ QN=_01391_ SE=net2519 SI=_01418_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L 78624 118530 MX CLK=clknet_leaf_41_clk D=_14243_ QN=_01377_ SE=net2505 SI=_07188_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L 80136 118530 MX CLK=clknet_leaf_41_clk D=_14245_ QN=_01378_ SE=net2505 SI=_01273_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L 80568 119880 MY CLK=clknet_leaf_41_clk D=_14247_ QN=_01379_ SE=net2505 SI=_01289_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L 80028 121230 MX CLK=clknet_leaf_41_clk D=_14250_ QN=_01380_ SE=net2519 SI=_01381_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L 79974 121770 R180 CLK=clknet_leaf_41_clk D=_14252_ QN=_01381_ SE=net2519 SI=_07195_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L 76410 123660 R0 CLK=clknet_leaf_42_clk D=_14254_ QN=_01382_ SE=net2519 SI=_01390_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L 75384 124200 MY CLK=clknet_leaf_42_clk D=_14257_ QN=_01383_ SE=net2519 SI=_01361_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L 74466 125550 R180 CLK=clknet_leaf_44_clk D=_14259_ QN=_01384_ SE=net2518 SI=_01281_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L 73656 123930 MX CLK=clknet_leaf_44_clk D=_14262_ QN=_01385_ SE=net2504 SI=_01282_ VDD=VDD VSS=VSS
net _01139_ _33220_/B2 _47695_/B _47696_/A2 u_regs.status_copy\[16\]$_SDFF_PP0_/QN u_regs.status_copy\[17\]$_SDFF_PP0_/SI
net _01140_ _33227_/A2 _33227_/A3 _47698_/B u_regs.status_copy\[17\]$_SDFF_PP0_/QN u_regs.status_copy\[20\]$_SDFF_PP0_/SI
net _01141_ _33229_/A2 _33229_/A3 _47697_/B u_regs.status_copy\[16\]$_SDFF_PP0_/SI u_regs.status_copy\[18\]$_SDFF_PP0_/QN
net _01142_ _33237_/A1 _47699_/B u_regs.status_copy\[19\]$_SDFF_PP0_/QN u_regs.status_copy\[21\]$_SDFF_PP0_/SI
net _01143_ _33240_/A2 _33240_/A3 _47700_/B u_regs.status_copy\[20\]$_SDFF_PP0_/QN u_regs.status_copy\[22\]$_SDFF_PP0_/SI
net _01144_ _33244_/C1 _47687_/B u_regs.status_copy\[21\]$_SDFF_PP0_/QN u_regs.status_copy\[73\]$_SDFF_PP0_/SI
net _01145_ _33248_/A2 _33248_/A3 _47689_/B u_regs.status_copy\[100\]$_SDFF_PP0_/SI u_regs.status_copy\[22\]$_SDFF_PP0_/QN
net _01146_ _33252_/A2 _33252_/A3 _47691_/B u_regs.status_copy\[1\]$_SDFF_PP0_/SI u_regs.status_copy\[23\]$_SDFF_PP0_/QN
net _01147_ _33254_/A2 _33254_/A3 _47690_/B u_regs.status_copy\[23\]$_SDFF_PP0_/SI u_regs.status_copy\[24\]$_SDFF_PP0_/QN
net _01148_ _33260_/B1 _47703_/B u_regs.status_copy\[25\]$_SDFF_PP0_/QN u_regs.status_copy\[79\]$_SDFF_PP0_/SI
net _01149_ _33262_/A2 _33262_/A3 _47692_/B u_regs.status_copy\[26\]$_SDFF_PP0_/QN u_regs.status_copy\[27\]$_SDFF_PP0_/SI
net _01150_ _33266_/A2 _33266_/A3 _47686_/B u_regs.status_copy\[25\]$_SDFF_PP0_/SI u_regs.status_copy\[27\]$_SDFF_PP0_/QN
net _01151_ _29320_/A2 _29320_/A3 _29537_/A u_regs.status_copy\[28\]$_SDFF_PP0_/QN u_regs.status_copy\[6\]$_SDFF_PP0_/SI
net _01152_ _33602_/A2 _33602_/A3 _47704_/B u_regs.status_copy\[29\]$_SDFF_PP0_/QN u_regs.status_copy\[31\]$_SDFF_PP0_/SI
net _01153_ _33634_/A2 _33634_/A3 _47702_/B u_regs.status_copy\[26\]$_SDFF_PP0_/SI u_regs.status_copy\[30\]$_SDFF_PP0_/QN
net _01154_ _33637_/A2 _33637_/A3 _47685_/B u_regs.status_copy\[28\]$_SDFF_PP0_/SI u_regs.status_copy\[31\]$_SDFF_PP0_/QN
net _01155_ _28793_/B _33218_/B3 _47727_/A2 u_regs.status_copy\[32\]$_SDFF_PP0_/QN u_regs.status_copy\[56\]$_SDFF_PP0_/SI
net _01156_ _33225_/B2 _33225_/B3 _47729_/B u_regs.status_copy\[33\]$_SDFF_PP0_/QN u_regs.status_copy\[65\]$_SDFF_PP0_/SI
net _01157_ _33231_/B2 _33231_/B3 _47728_/B u_regs.status_copy\[34\]$_SDFF_PP0_/QN u_regs.status_copy\[39\]$_SDFF_PP0_/SI
net _01158_ _33233_/A2 _47730_/B u_regs.status_copy\[35\]$_SDFF_PP0_/QN u_regs.status_copy\[66\]$_SDFF_PP0_/SI
net _01159_ _33239_/B2 _33239_/B3 _47731_/B u_regs.status_copy\[33\]$_SDFF_PP0_/SI u_regs.status_copy\[36\]$_SDFF_PP0_/QN
net _01160_ _33243_/B2 _33243_/B3 _47720_/B u_regs.status_copy\[37\]$_SDFF_PP0_/QN u_regs.status_copy\[44\]$_SDFF_PP0_/SI
net _01161_ _33247_/B2 _33247_/B3 _47722_/B u_regs.status_copy\[36\]$_SDFF_PP0_/SI u_regs.status_copy\[38\]$_SDFF_PP0_/QN
net _01162_ _33251_/B2 _33251_/B3 _47724_/B u_regs.status_copy\[38\]$_SDFF_PP0_/SI u_regs.status_copy\[39\]$_SDFF_PP0_/QN
net _01163_ _33256_/B2 _33256_/B3 _47723_/B u_regs.status_copy\[40\]$_SDFF_PP0_/QN u_regs.status_copy\[45\]$_SDFF_PP0_/SI
net _01164_ _33259_/B1 _47734_/B u_regs.status_copy\[37\]$_SDFF_PP0_/SI u_regs.status_copy\[41\]$_SDFF_PP0_/QN
net _01165_ _33262_/C1 _47725_/B u_regs.status_copy\[42\]$_SDFF_PP0_/QN u_regs.status_copy\[46\]$_SDFF_PP0_/SI
net _01166_ _33266_/C2 _47718_/B u_regs.status_copy\[42\]$_SDFF_PP0_/SI u_regs.status_copy\[43\]$_SDFF_PP0_/QN
net _01167_ _29320_/C2 _47719_/B u_regs.status_copy\[43\]$_SDFF_PP0_/SI u_regs.status_copy\[44\]$_SDFF_PP0_/QN
net _01168_ _33602_/C2 _47735_/B u_regs.status_copy\[45\]$_SDFF_PP0_/QN u_regs.status_copy\[47\]$_SDFF_PP0_/SI
net _01169_ _33634_/C2 _47733_/B u_regs.status_copy\[3\]$_SDFF_PP0_/SI u_regs.status_copy\[46\]$_SDFF_PP0_/QN
net _01170_ _33637_/C2 _47717_/B u_regs.status_copy\[41\]$_SDFF_PP0_/SI u_regs.status_copy\[47\]$_SDFF_PP0_/QN
net _01171_ _33640_/A2 _47451_/B _47754_/A2 u_regs.status_copy\[48\]$_SDFF_PP0_/QN u_regs.status_copy\[63\]$_SDFF_PP0_/SI
net _01172_ _33641_/A2 _47756_/B u_regs.status_copy\[49\]$_SDFF_PP0_/QN u_regs.status_copy\[99\]$_SDFF_PP0_/SI
net _01173_ _33643_/B2 _33643_/B3 _47755_/B u_regs.status_copy\[50\]$_SDFF_PP0_/QN u_regs.status_copy\[52\]$_SDFF_PP0_/SI
net _01174_ _33645_/A2 _47757_/B u_regs.status_copy\[50\]$_SDFF_PP0_/SI u_regs.status_copy\[51\]$_SDFF_PP0_/QN
net _01175_ _33646_/A2 _47758_/B u_regs.status_copy\[52\]$_SDFF_PP0_/QN u_regs.status_copy\[64\]$_SDFF_PP0_/SI
net _01176_ _32466_/A _33647_/A2 u_regs.status_copy\[53\]$_SDFF_PP0_/QN u_regs.status_copy\[59\]$_SDFF_PP0_/SI
net _01177_ _33648_/B2 _33648_/B3 _47749_/B u_regs.status_copy\[54\]$_SDFF_PP0_/QN u_regs.status_copy\[80\]$_SDFF_PP0_/SI
net _01178_ _33650_/A2 _47751_/B u_regs.status_copy\[55\]$_SDFF_PP0_/QN u_regs.status_copy\[68\]$_SDFF_PP0_/SI
net _01179_ _33651_/B2 _33651_/B3 _47750_/B u_regs.status_copy\[56\]$_SDFF_PP0_/QN u_regs.status_copy\[62\]$_SDFF_PP0_/SI
net _01180_ _33653_/B2 _33653_/B3 _47761_/B u_regs.status_copy\[57\]$_SDFF_PP0_/QN u_regs.status_copy\[71\]$_SDFF_PP0_/SI
net _01181_ _33655_/B2 _33655_/B3 _47752_/B u_regs.status_copy\[53\]$_SDFF_PP0_/SI u_regs.status_copy\[58\]$_SDFF_PP0_/QN
net _01182_ _33657_/A2 _47746_/B u_regs.status_copy\[59\]$_SDFF_PP0_/QN u_regs.status_copy\[91\]$_SDFF_PP0_/SI
net _01183_ _33658_/B2 _33658_/B3 _47747_/B u_regs.status_copy\[60\]$_SDFF_PP0_/QN u_regs.status_copy\[84\]$_SDFF_PP0_/SI
net _01184_ _33660_/A2 _47762_/B u_regs.status_copy\[60\]$_SDFF_PP0_/SI u_regs.status_copy\[61\]$_SDFF_PP0_/QN
net _01185_ _33661_/B2 _33661_/B3 _47760_/B u_regs.status_copy\[48\]$_SDFF_PP0_/SI u_regs.status_copy\[62\]$_SDFF_PP0_/QN
net _01186_ _33663_/A2 _47745_/B u_regs.status_copy\[58\]$_SDFF_PP0_/SI u_regs.status_copy\[63\]$_SDFF_PP0_/QN
net _01344_ _33934_/A _34236_/A3 _34237_/A2 _34237_/A3 u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_/QN u_ingress.good_fill_count_q\[1\]$_DFFE_PP_/SI
net _01345_ _33936_/A _34237_/B1 u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_/QN u_regs.status_held\[79\]$_DFFE_PP_/SI
net _01346_ _33938_/A u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_/SI
net _01347_ _33940_/A u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_/QN
net _01348_ _33942_/A _34248_/A1 u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_/QN u_regs.status_held\[21\]$_DFFE_PP_/SI
net _01349_ _33944_/A u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_/SI
net _01350_ _33946_/A u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_/QN u_regs.status_held\[25\]$_DFFE_PP_/SI
net _01351_ _33948_/A _34258_/B3 u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_/QN u_regs.status_held\[100\]$_DFFE_PP_/SI
net _01352_ _33950_/A u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_/QN u_regs.status_held\[24\]$_DFFE_PP_/SI
net _01353_ _33952_/A _34265_/A1 u_fetch.bitmap_entry_count_q\[0\]\[0\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_/QN
net _01354_ _33954_/A u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_/QN u_regs.status_held\[26\]$_DFFE_PP_/SI
net _01355_ _33956_/A _34272_/B3 u_fetch.bitmap_entry_q\[0\]\[58\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_/QN
net _01356_ _33958_/A u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_/QN
net _01357_ _33960_/A _34278_/B3 _34280_/C u_fetch.bitmap_entry_q\[2\]\[62\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_/QN
net _01358_ _33962_/A _34280_/B u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_/QN
net _01359_ _33964_/A _34284_/A u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_/QN u_tiles.row_count_q\[12\]$_DFF_P_/SI
net _01360_ _33966_/A _34287_/B u_fetch.bitmap_entries_q\[0\]$_DFF_P_/SI u_tiles.read_error_count_q\[0\]$_DFF_P_/QN
net _01361_ _33968_/A _34289_/B _34290_/A1 u_tiles.read_error_count_q\[1\]$_DFF_P_/QN u_tiles.release_error_count_q\[7\]$_DFF_P_/SI
net _01362_ _33970_/A u_regs.status_held\[65\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[2\]$_DFF_P_/QN
net _01363_ _33972_/A _34294_/A1 u_tiles.read_error_count_q\[2\]$_DFF_P_/SI u_tiles.read_error_count_q\[3\]$_DFF_P_/QN
net _01364_ _33974_/A u_tiles.read_error_count_q\[3\]$_DFF_P_/SI u_tiles.read_error_count_q\[4\]$_DFF_P_/QN
net _01365_ _33976_/A _34297_/B _34298_/A1 u_regs.status_held\[38\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[5\]$_DFF_P_/QN
net _01366_ _33978_/A u_tiles.read_error_count_q\[4\]$_DFF_P_/SI u_tiles.read_error_count_q\[6\]$_DFF_P_/QN
net _01367_ _33980_/A _34302_/A u_tiles.read_error_count_q\[5\]$_DFF_P_/SI u_tiles.read_error_count_q\[7\]$_DFF_P_/QN
net _01368_ _33982_/A _34305_/B u_regs.status_held\[45\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[8\]$_DFF_P_/QN
net _01369_ _33984_/A _34307_/B _34308_/A1 u_tiles.read_error_count_q\[8\]$_DFF_P_/SI u_tiles.read_error_count_q\[9\]$_DFF_P_/QN
net _01370_ _33986_/A u_tiles.read_error_count_q\[10\]$_DFF_P_/QN u_tiles.read_error_count_q\[7\]$_DFF_P_/SI
net _01371_ _33988_/A _34312_/A1 u_tiles.read_error_count_q\[10\]$_DFF_P_/SI u_tiles.read_error_count_q\[11\]$_DFF_P_/QN
net _01372_ _33990_/A hold11800/A u_tiles.read_error_count_q\[12\]$_DFF_P_/QN
net _01373_ _33992_/A2 _34316_/B _34317_/A1 u_fetch.bitmap_entry_q\[1\]\[58\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[13\]$_DFF_P_/QN
net _01374_ _33993_/A u_regs.status_held\[37\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[14\]$_DFF_P_/QN
net _01375_ _33995_/A _34321_/B3 u_regs.status_held\[44\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[15\]$_DFF_P_/QN
net _01377_ _33999_/A u_regs.status_held\[48\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[1\]$_DFF_P_/QN
net _01378_ _34001_/A _34327_/B u_regs.holdoff_count\[4\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[2\]$_DFF_P_/QN
net _01379_ _34003_/A _34330_/A1 u_regs.holdoff_count\[1\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[3\]$_DFF_P_/QN
net _01380_ _34005_/A u_regs.status_held\[50\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[4\]$_DFF_P_/QN
net _01381_ _34007_/A _34334_/A u_tiles.release_error_count_q\[4\]$_DFF_P_/SI u_tiles.release_error_count_q\[5\]$_DFF_P_/QN
net _01382_ _34009_/A _34336_/A _34337_/A1 u_regs.status_held\[102\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[6\]$_DFF_P_/QN
net _01383_ _34011_/A u_tiles.release_error_count_q\[7\]$_DFF_P_/QN u_tiles.row_count_q\[6\]$_DFF_P_/SI
net _01384_ _34013_/A _34341_/A u_regs.status_held\[35\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[8\]$_DFF_P_/QN
net _01385_ _34015_/A _34344_/B u_regs.status_held\[55\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[9\]$_DFF_P_/QN
net _01386_ _34017_/A2 _34346_/B _34347_/A1 u_tiles.release_error_count_q\[10\]$_DFF_P_/QN u_tiles.release_error_count_q\[12\]$_DFF_P_/SI
net _01387_ _34018_/A u_fetch.value_read_slot_q\[1\]\[6\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[11\]$_DFF_P_/QN
net _01388_ _34020_/A _34351_/A1 u_regs.status_held\[61\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[12\]$_DFF_P_/QN
net _01389_ _34022_/A u_tiles.release_error_count_q\[10\]$_DFF_P_/SI u_tiles.release_error_count_q\[13\]$_DFF_P_/QN
net _01390_ _34024_/A u_tiles.release_error_count_q\[14\]$_DFF_P_/QN u_tiles.release_error_count_q\[6\]$_DFF_P_/SI
net _01391_ _34026_/A _34358_/B3 u_regs.status_held\[63\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[15\]$_DFF_P_/QN
net _07184_ _33217_/B1 _47715_/A1 _47715_/C1 u_regs.fill_error$_SDFF_PP0_/QN u_regs.read_data_q\[1\]$_SDFF_PP0_/SI
net _07185_ _33227_/C2 _47743_/A1 _47743_/C1 u_regs.read_data_q\[11\]$_SDFF_PP0_/SI u_regs.read_error$_SDFF_PP0_/QN
net _07186_ _33229_/C2 _47770_/A1 _47770_/C1 u_regs.release_error$_SDFF_PP0_/QN u_regs.slave_error_q$_SDFF_PP0_/SI
net _13114_ _33216_/A u_regs.u_revision.g_bit\[0\].g_tie.u_cell/H
net _13123_ _33224_/A u_regs.u_revision.g_bit\[1\].g_tie.u_cell/L
net _14097_ _34181_/Y _34183_/C _34233_/A1
net _14203_ _34287_/Y _34288_/C _34289_/A _34290_/A2
net _14238_ _34322_/CON _34324_/A _34326_/A1
net _14239_ _34322_/SN _34323_/A
net spare_01_03_low spare_01_03_and20/A spare_01_03_and20/B spare_01_03_and21/A spare_01_03_and21/B spare_01_03_and40/A spare_01_03_and40/B spare_01_03_and40/C spare_01_03_and40/D spare_01_03_aoi220/A1 spare_01_03_aoi220/A2 spare_01_03_aoi220/B1 spare_01_03_aoi220/B2 spare_01_03_buf0/A spare_01_03_flop0/CLK spare_01_03_flop0/D spare_01_03_inv0/A spare_01_03_inv1/A spare_01_03_nand20/A spare_01_03_nand20/B spare_01_03_nand21/A spare_01_03_nand21/B spare_01_03_nand40/A spare_01_03_nand40/B spare_01_03_nand40/C spare_01_03_nand40/D spare_01_03_nor20/A spare_01_03_nor20/B spare_01_03_nor21/A spare_01_03_nor21/B spare_01_03_nor40/A spare_01_03_nor40/B spare_01_03_nor40/C spare_01_03_nor40/D spare_01_03_nor41/A spare_01_03_nor41/B spare_01_03_nor41/C spare_01_03_nor41/D spare_01_03_nor42/A spare_01_03_nor42/B spare_01_03_nor42/C spare_01_03_nor42/D spare_01_03_nor43/A spare_01_03_nor43/B spare_01_03_nor43/C spare_01_03_nor43/D spare_01_03_oai220/A1 spare_01_03_oai220/A2 spare_01_03_oai220/B1 spare_01_03_oai220/B2 spare_01_03_or20/A spare_01_03_or20/B spare_01_03_or21/A spare_01_03_or21/B spare_01_03_tielo0/L spare_01_03_xnor20/A spare_01_03_xnor20/B spare_01_03_xor20/A spare_01_03_xor20/B
net spare_01_04_low spare_01_04_and20/A spare_01_04_and20/B spare_01_04_and21/A spare_01_04_and21/B spare_01_04_and40/A spare_01_04_and40/B spare_01_04_and40/C spare_01_04_and40/D spare_01_04_aoi220/A1 spare_01_04_aoi220/A2 spare_01_04_aoi220/B1 spare_01_04_aoi220/B2 spare_01_04_buf0/A spare_01_04_flop0/CLK spare_01_04_flop0/D spare_01_04_inv0/A spare_01_04_inv1/A spare_01_04_nand20/A spare_01_04_nand20/B spare_01_04_nand21/A spare_01_04_nand21/B spare_01_04_nand40/A spare_01_04_nand40/B spare_01_04_nand40/C spare_01_04_nand40/D spare_01_04_nor20/A spare_01_04_nor20/B spare_01_04_nor21/A spare_01_04_nor21/B spare_01_04_nor40/A spare_01_04_nor40/B spare_01_04_nor40/C spare_01_04_nor40/D spare_01_04_nor41/A spare_01_04_nor41/B spare_01_04_nor41/C spare_01_04_nor41/D spare_01_04_nor42/A spare_01_04_nor42/B spare_01_04_nor42/C spare_01_04_nor42/D spare_01_04_nor43/A spare_01_04_nor43/B spare_01_04_nor43/C spare_01_04_nor43/D spare_01_04_oai220/A1 spare_01_04_oai220/A2 spare_01_04_oai220/B1 spare_01_04_oai220/B2 spare_01_04_or20/A spare_01_04_or20/B spare_01_04_or21/A spare_01_04_or21/B spare_01_04_tielo0/L spare_01_04_xnor20/A spare_01_04_xnor20/B spare_01_04_xor20/A spare_01_04_xor20/B
net spare_01_05_low spare_01_05_and20/A spare_01_05_and20/B spare_01_05_and21/A spare_01_05_and21/B spare_01_05_and40/A spare_01_05_and40/B spare_01_05_and40/C spare_01_05_and40/D spare_01_05_aoi220/A1 spare_01_05_aoi220/A2 spare_01_05_aoi220/B1 spare_01_05_aoi220/B2 spare_01_05_buf0/A spare_01_05_flop0/CLK spare_01_05_flop0/D spare_01_05_inv0/A spare_01_05_inv1/A spare_01_05_nand20/A spare_01_05_nand20/B spare_01_05_nand21/A spare_01_05_nand21/B spare_01_05_nand40/A spare_01_05_nand40/B spare_01_05_nand40/C spare_01_05_nand40/D spare_01_05_nor20/A spare_01_05_nor20/B spare_01_05_nor21/A spare_01_05_nor21/B spare_01_05_nor40/A spare_01_05_nor40/B spare_01_05_nor40/C spare_01_05_nor40/D spare_01_05_nor41/A spare_01_05_nor41/B spare_01_05_nor41/C spare_01_05_nor41/D spare_01_05_nor42/A spare_01_05_nor42/B spare_01_05_nor42/C spare_01_05_nor42/D spare_01_05_nor43/A spare_01_05_nor43/B spare_01_05_nor43/C spare_01_05_nor43/D spare_01_05_oai220/A1 spare_01_05_oai220/A2 spare_01_05_oai220/B1 spare_01_05_oai220/B2 spare_01_05_or20/A spare_01_05_or20/B spare_01_05_or21/A spare_01_05_or21/B spare_01_05_tielo0/L spare_01_05_xnor20/A spare_01_05_xnor20/B spare_01_05_xor20/A spare_01_05_xor20/B
net spare_02_03_low spare_02_03_and20/A spare_02_03_and20/B spare_02_03_and21/A spare_02_03_and21/B spare_02_03_and40/A spare_02_03_and40/B spare_02_03_and40/C spare_02_03_and40/D spare_02_03_aoi220/A1 spare_02_03_aoi220/A2 spare_02_03_aoi220/B1 spare_02_03_aoi220/B2 spare_02_03_buf0/A spare_02_03_flop0/CLK spare_02_03_flop0/D spare_02_03_inv0/A spare_02_03_inv1/A spare_02_03_nand20/A spare_02_03_nand20/B spare_02_03_nand21/A spare_02_03_nand21/B spare_02_03_nand40/A spare_02_03_nand40/B spare_02_03_nand40/C spare_02_03_nand40/D spare_02_03_nor20/A spare_02_03_nor20/B spare_02_03_nor21/A spare_02_03_nor21/B spare_02_03_nor40/A spare_02_03_nor40/B spare_02_03_nor40/C spare_02_03_nor40/D spare_02_03_nor41/A spare_02_03_nor41/B spare_02_03_nor41/C spare_02_03_nor41/D spare_02_03_nor42/A spare_02_03_nor42/B spare_02_03_nor42/C spare_02_03_nor42/D spare_02_03_nor43/A spare_02_03_nor43/B spare_02_03_nor43/C spare_02_03_nor43/D spare_02_03_oai220/A1 spare_02_03_oai220/A2 spare_02_03_oai220/B1 spare_02_03_oai220/B2 spare_02_03_or20/A spare_02_03_or20/B spare_02_03_or21/A spare_02_03_or21/B spare_02_03_tielo0/L spare_02_03_xnor20/A spare_02_03_xnor20/B spare_02_03_xor20/A spare_02_03_xor20/B
net spare_02_04_low spare_02_04_and20/A spare_02_04_and20/B spare_02_04_and21/A spare_02_04_and21/B spare_02_04_and40/A spare_02_04_and40/B spare_02_04_and40/C spare_02_04_and40/D spare_02_04_aoi220/A1 spare_02_04_aoi220/A2 spare_02_04_aoi220/B1 spare_02_04_aoi220/B2 spare_02_04_buf0/A spare_02_04_flop0/CLK spare_02_04_flop0/D spare_02_04_inv0/A spare_02_04_inv1/A spare_02_04_nand20/A spare_02_04_nand20/B spare_02_04_nand21/A spare_02_04_nand21/B spare_02_04_nand40/A spare_02_04_nand40/B spare_02_04_nand40/C spare_02_04_nand40/D spare_02_04_nor20/A spare_02_04_nor20/B spare_02_04_nor21/A spare_02_04_nor21/B spare_02_04_nor40/A spare_02_04_nor40/B spare_02_04_nor40/C spare_02_04_nor40/D spare_02_04_nor41/A spare_02_04_nor41/B spare_02_04_nor41/C spare_02_04_nor41/D spare_02_04_nor42/A spare_02_04_nor42/B spare_02_04_nor42/C spare_02_04_nor42/D spare_02_04_nor43/A spare_02_04_nor43/B spare_02_04_nor43/C spare_02_04_nor43/D spare_02_04_oai220/A1 spare_02_04_oai220/A2 spare_02_04_oai220/B1 spare_02_04_oai220/B2 spare_02_04_or20/A spare_02_04_or20/B spare_02_04_or21/A spare_02_04_or21/B spare_02_04_tielo0/L spare_02_04_xnor20/A spare_02_04_xnor20/B spare_02_04_xor20/A spare_02_04_xor20/B
net spare_02_05_low spare_02_05_and20/A spare_02_05_and20/B spare_02_05_and21/A spare_02_05_and21/B spare_02_05_and40/A spare_02_05_and40/B spare_02_05_and40/C spare_02_05_and40/D spare_02_05_aoi220/A1 spare_02_05_aoi220/A2 spare_02_05_aoi220/B1 spare_02_05_aoi220/B2 spare_02_05_buf0/A spare_02_05_flop0/CLK spare_02_05_flop0/D spare_02_05_inv0/A spare_02_05_inv1/A spare_02_05_nand20/A spare_02_05_nand20/B spare_02_05_nand21/A spare_02_05_nand21/B spare_02_05_nand40/A spare_02_05_nand40/B spare_02_05_nand40/C spare_02_05_nand40/D spare_02_05_nor20/A spare_02_05_nor20/B spare_02_05_nor21/A spare_02_05_nor21/B spare_02_05_nor40/A spare_02_05_nor40/B spare_02_05_nor40/C spare_02_05_nor40/D spare_02_05_nor41/A spare_02_05_nor41/B spare_02_05_nor41/C spare_02_05_nor41/D spare_02_05_nor42/A spare_02_05_nor42/B spare_02_05_nor42/C spare_02_05_nor42/D spare_02_05_nor43/A spare_02_05_nor43/B spare_02_05_nor43/C spare_02_05_nor43/D spare_02_05_oai220/A1 spare_02_05_oai220/A2 spare_02_05_oai220/B1 spare_02_05_oai220/B2 spare_02_05_or20/A spare_02_05_or20/B spare_02_05_or21/A spare_02_05_or21/B spare_02_05_tielo0/L spare_02_05_xnor20/A spare_02_05_xnor20/B spare_02_05_xor20/A spare_02_05_xor20/B
net spare_02_06_low spare_02_06_and20/A spare_02_06_and20/B spare_02_06_and21/A spare_02_06_and21/B spare_02_06_and40/A spare_02_06_and40/B spare_02_06_and40/C spare_02_06_and40/D spare_02_06_aoi220/A1 spare_02_06_aoi220/A2 spare_02_06_aoi220/B1 spare_02_06_aoi220/B2 spare_02_06_buf0/A spare_02_06_flop0/CLK spare_02_06_flop0/D spare_02_06_inv0/A spare_02_06_inv1/A spare_02_06_nand20/A spare_02_06_nand20/B spare_02_06_nand21/A spare_02_06_nand21/B spare_02_06_nand40/A spare_02_06_nand40/B spare_02_06_nand40/C spare_02_06_nand40/D spare_02_06_nor20/A spare_02_06_nor20/B spare_02_06_nor21/A spare_02_06_nor21/B spare_02_06_nor40/A spare_02_06_nor40/B spare_02_06_nor40/C spare_02_06_nor40/D spare_02_06_nor41/A spare_02_06_nor41/B spare_02_06_nor41/C spare_02_06_nor41/D spare_02_06_nor42/A spare_02_06_nor42/B spare_02_06_nor42/C spare_02_06_nor42/D spare_02_06_nor43/A spare_02_06_nor43/B spare_02_06_nor43/C spare_02_06_nor43/D spare_02_06_oai220/A1 spare_02_06_oai220/A2 spare_02_06_oai220/B1 spare_02_06_oai220/B2 spare_02_06_or20/A spare_02_06_or20/B spare_02_06_or21/A spare_02_06_or21/B spare_02_06_tielo0/L spare_02_06_xnor20/A spare_02_06_xnor20/B spare_02_06_xor20/A spare_02_06_xor20/B
