# written by make metal-digest from build/eco_1g25/final.def: what patch_wdu_1g25.tcl reads of it
inst _31106_ INVx1_ASAP7_75t_R 70038 197640 R0 A=_11808_ VDD=VDD VSS=VSS Y=_11809_
inst _31108_ OA331x1_ASAP7_75t_R 70038 197910 MX A1=net649 A2=net650 A3=_11809_ B1=net649 B2=_11239_ B3=_07183_ C1=_11810_ VDD=VDD VSS=VSS Y=_11811_
inst _31124_ INVx1_ASAP7_75t_R 75168 195750 MX A=_11827_ VDD=VDD VSS=VSS Y=_11828_
inst _31131_ OA332x1_ASAP7_75t_R 74682 196290 MX A1=_11830_ A2=_01140_ A3=_01140_ B1=_11833_ B2=_01188_ B3=_01188_ C1=_11834_ C2=_07184_ VDD=VDD VSS=VSS Y=_11835_
inst _31135_ OA332x1_ASAP7_75t_R 75600 196290 MX A1=_11830_ A2=_01141_ A3=_01141_ B1=_11833_ B2=_01189_ B3=_01189_ C1=_11834_ C2=_07185_ VDD=VDD VSS=VSS Y=_11840_
inst _31752_ AO21x1_ASAP7_75t_SL 75816 183600 MY A1=_12415_ A2=net4345 B=_12475_ VDD=VDD VSS=VSS Y=_12476_
inst _31753_ INVx2_ASAP7_75t_SL 72738 189270 R180 A=_12476_ VDD=VDD VSS=VSS Y=_12477_
inst _31799_ AO32x1_ASAP7_75t_R 72360 189810 MX A1=_12477_ A2=_12522_ A3=_12522_ B1=_12208_ B2=_12476_ VDD=VDD VSS=VSS Y=_12523_
inst _31803_ AO32x1_ASAP7_75t_L 72360 189540 R0 A1=_12526_ A2=_12526_ A3=_12477_ B1=_12210_ B2=_12476_ VDD=VDD VSS=VSS Y=_12527_
inst _31813_ OR3x1_ASAP7_75t_SL 85104 197370 MX A=_01360_ B=_01361_ C=net6388 VDD=VDD VSS=VSS Y=_12537_
inst _31854_ FAx1_ASAP7_75t_L 82728 203850 MX A=net4887 B=net4886 CI=_01376_ CON=_12578_ SN=_12579_ VDD=VDD VSS=VSS
inst _31855_ AND2x2_ASAP7_75t_R 82998 203580 R0 A=_12579_ B=net4326 VDD=VDD VSS=VSS Y=_12580_
inst _31856_ AND2x2_ASAP7_75t_L 82350 203850 R180 A=_12250_ B=_12578_ VDD=VDD VSS=VSS Y=_12581_
inst _31858_ OA211x2_ASAP7_75t_R 81918 203850 R180 A1=_12578_ A2=_12250_ B=net4326 C=_12582_ VDD=VDD VSS=VSS Y=_12583_
inst rebuffer5000 INVx1_ASAP7_75t_R 85428 197370 R180 A=net6388 VDD=VDD VSS=VSS Y=net5000
inst rebuffer6388 BUFx2_ASAP7_75t_SL 129654 197370 R180 A=_07204_ VDD=VDD VSS=VSS Y=net6388
inst spare_01_06_and40 AND4x1_ASAP7_75t_L 61830 177390 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor40 NOR4xp75_ASAP7_75t_L 58752 179550 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor41 NOR4xp75_ASAP7_75t_L 59508 176850 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor42 NOR4xp75_ASAP7_75t_L 60480 179280 R0 A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor43 NOR4xp75_ASAP7_75t_L 60426 176850 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_and20 AND2x2_ASAP7_75t_L 56646 208170 MX A=spare_01_07_low B=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_and21 AND2x2_ASAP7_75t_L 57186 204930 R180 A=spare_01_07_low B=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nand40 NAND4xp75_ASAP7_75t_L 60804 207090 MX A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor40 NOR4xp75_ASAP7_75t_L 59076 207900 R0 A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor41 NOR4xp75_ASAP7_75t_L 59184 204930 MX A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor42 NOR4xp75_ASAP7_75t_L 60264 207630 MX A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor43 NOR4xp75_ASAP7_75t_L 60372 205740 R0 A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_and20 AND2x2_ASAP7_75t_L 84348 177930 MX A=spare_02_06_low B=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_and21 AND2x2_ASAP7_75t_L 84024 177930 R180 A=spare_02_06_low B=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_and40 AND4x1_ASAP7_75t_L 88128 177930 MX A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor40 NOR4xp75_ASAP7_75t_L 86238 178200 R0 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor41 NOR4xp75_ASAP7_75t_L 86508 177930 MX A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor42 NOR4xp75_ASAP7_75t_L 86994 178200 R0 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor43 NOR4xp75_ASAP7_75t_L 87372 177930 MX A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_or20 OR2x2_ASAP7_75t_L 85374 178200 R0 A=spare_02_06_low B=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_and20 AND2x2_ASAP7_75t_L 82944 204390 MX A=spare_02_07_low B=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_and21 AND2x2_ASAP7_75t_L 84078 204390 MX A=spare_02_07_low B=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_and40 AND4x1_ASAP7_75t_L 88560 204390 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nand40 NAND4xp75_ASAP7_75t_L 88290 204660 R0 A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor40 NOR4xp75_ASAP7_75t_L 86022 204930 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor41 NOR4xp75_ASAP7_75t_L 86778 204930 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor42 NOR4xp75_ASAP7_75t_L 87534 204930 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor43 NOR4xp75_ASAP7_75t_L 86184 204660 R0 A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_or20 OR2x2_ASAP7_75t_L 84294 204660 MY A=spare_02_07_low B=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_or21 OR2x2_ASAP7_75t_L 84996 204120 R0 A=spare_02_07_low B=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nand40 NAND4xp75_ASAP7_75t_L 116100 178200 R0 A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor40 NOR4xp75_ASAP7_75t_L 114372 178200 R0 A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor41 NOR4xp75_ASAP7_75t_L 114750 177930 MX A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor42 NOR4xp75_ASAP7_75t_L 115344 178200 R0 A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor43 NOR4xp75_ASAP7_75t_L 115506 177930 MX A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nand40 NAND4xp75_ASAP7_75t_L 117072 204930 MX A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nor40 NOR4xp75_ASAP7_75t_L 113886 204930 MX A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nor41 NOR4xp75_ASAP7_75t_L 114966 204930 MX A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nor42 NOR4xp75_ASAP7_75t_L 115722 204930 MX A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nor43 NOR4xp75_ASAP7_75t_L 115506 204660 R0 A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 67500 192780 R0 CLK=clknet_leaf_47_clk D=_12478_ QN=_01344_ SE=net2318 SI=_01347_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 72792 191160 MY CLK=clknet_leaf_47_clk D=_12515_ QN=_01354_ SE=net2315 SI=_01250_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 70038 191430 MX CLK=clknet_leaf_47_clk D=_12519_ QN=_01355_ SE=net2315 SI=_01247_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 70848 189810 MX CLK=clknet_leaf_47_clk D=_12523_ QN=_01356_ SE=net2318 SI=_01357_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 71388 189270 R180 CLK=clknet_leaf_47_clk D=_12527_ QN=_01357_ SE=net2315 SI=_01226_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 72684 190620 MY CLK=clknet_leaf_47_clk D=_12530_ QN=_01358_ SE=net2315 SI=_01354_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 71388 193860 R0 CLK=clknet_leaf_47_clk D=_12532_ QN=_01359_ SE=net2315 SI=_01251_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 67716 193320 R0 CLK=clknet_leaf_47_clk D=_12481_ QN=_01345_ SE=net2318 SI=_01346_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 67446 193050 R180 CLK=clknet_leaf_47_clk D=_12485_ QN=_01346_ SE=net2289 SI=_01344_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 67662 190890 R180 CLK=clknet_leaf_47_clk D=_12488_ QN=_01347_ SE=net2318 SI=_01348_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 67716 190620 MY CLK=clknet_leaf_47_clk D=_12492_ QN=_01348_ SE=net2318 SI=_01349_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 68202 189810 R180 CLK=clknet_leaf_47_clk D=_12496_ QN=_01349_ SE=net2318 SI=_06734_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 68634 189000 MY CLK=clknet_leaf_47_clk D=_12501_ QN=_01350_ SE=net2318 SI=_01351_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 68904 188730 MX CLK=clknet_leaf_47_clk D=_12504_ QN=_01351_ SE=net2318 SI=_01352_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 69930 188190 R180 CLK=clknet_leaf_47_clk D=_12508_ QN=_01352_ SE=net2318 SI=_01353_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 69336 187920 R0 CLK=clknet_leaf_47_clk D=_12511_ QN=_01353_ SE=net2318 SI=net15008 VDD=VDD VSS=VSS
inst u_regs.fill_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71118 195750 MX CLK=clknet_leaf_2_pclk D=_27008_ QN=_07183_ SE=net2306 SI=_01098_ VDD=VDD VSS=VSS
inst u_regs.read_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80892 194670 MX CLK=clknet_leaf_5_pclk D=_27037_ QN=_07184_ SE=net2303 SI=_01100_ VDD=VDD VSS=VSS
inst u_regs.release_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75924 205740 MY CLK=clknet_leaf_3_pclk D=_27067_ QN=_07185_ SE=net2304 SI=_01108_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[16\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 69228 197100 R0 CLK=clknet_leaf_0__08914_ D=_11964_ QN=_01139_ SE=net2306 SI=_01141_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[17\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70146 196830 MX CLK=clknet_leaf_0__08914_ D=_11966_ QN=_01140_ SE=net2304 SI=_01142_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[18\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 69984 196290 MX CLK=clknet_leaf_0__08914_ D=_11968_ QN=_01141_ SE=net2304 SI=_01140_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[19\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70632 196560 R0 CLK=clknet_leaf_0__08914_ D=_11970_ QN=_01142_ SE=net2304 SI=_01154_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[20\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70254 194940 R0 CLK=clknet_leaf_1__08914_ D=_11972_ QN=_01143_ SE=net2303 SI=_01146_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[21\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74196 193860 R0 CLK=clknet_leaf_1__08914_ D=_11974_ QN=_01144_ SE=net2303 SI=_01147_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[22\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73548 194940 R0 CLK=clknet_leaf_3__08914_ D=_11976_ QN=_01145_ SE=net2303 SI=_01150_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[23\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70794 193590 MX CLK=clknet_leaf_1__08914_ D=_11978_ QN=_01146_ SE=net2315 SI=_01151_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[24\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74304 193590 MX CLK=clknet_leaf_1__08914_ D=_11980_ QN=_01147_ SE=net2303 SI=_01149_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[25\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75060 192780 R0 CLK=clknet_leaf_1__08914_ D=_11982_ QN=_01148_ SE=net2303 SI=_01126_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[26\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74790 193050 MX CLK=clknet_leaf_1__08914_ D=_11984_ QN=_01149_ SE=net2315 SI=_01148_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[27\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74520 195210 MX CLK=clknet_leaf_3__08914_ D=_11986_ QN=_01150_ SE=net2315 SI=_01192_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[28\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73116 193050 MX CLK=clknet_leaf_1__08914_ D=_11988_ QN=_01151_ SE=net2315 SI=_01144_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[29\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73008 196290 MX CLK=clknet_leaf_0__08914_ D=_11990_ QN=_01152_ SE=net2304 SI=_01194_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[30\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73548 195750 MX CLK=clknet_leaf_1__08914_ D=_11992_ QN=_01153_ SE=net2303 SI=_01143_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[31\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71766 196830 MX CLK=clknet_leaf_0__08914_ D=_11994_ QN=_01154_ SE=net2304 SI=_01152_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[32\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80784 197910 R180 CLK=clknet_leaf_3__08914_ D=_11996_ QN=_01155_ SE=net2312 SI=_01196_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[33\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78948 196020 MY CLK=clknet_leaf_3__08914_ D=_11998_ QN=_01156_ SE=net2303 SI=_01197_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[34\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79164 195210 R180 CLK=clknet_leaf_3__08914_ D=_12000_ QN=_01157_ SE=net2303 SI=_01159_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[35\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81972 196830 MX CLK=clknet_leaf_3__08914_ D=_12002_ QN=_01158_ SE=net2312 SI=_01155_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[36\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80514 195210 MX CLK=clknet_leaf_3__08914_ D=_12004_ QN=_01159_ SE=net2303 SI=net9734 VDD=VDD VSS=VSS
inst u_regs.status_copy\[37\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81540 190620 MY CLK=clknet_leaf_4__08914_ D=_12006_ QN=_01160_ SE=net2303 SI=_01167_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[38\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80568 191160 MY CLK=clknet_leaf_4__08914_ D=_12008_ QN=_01161_ SE=net2303 SI=_01163_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[39\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81594 189540 MY CLK=clknet_leaf_4__08914_ D=_12010_ QN=_01162_ SE=net2303 SI=_01160_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[40\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80568 190080 MY CLK=clknet_leaf_4__08914_ D=_12012_ QN=_01163_ SE=net2303 SI=_01134_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[41\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79866 191430 R180 CLK=clknet_leaf_4__08914_ D=_12014_ QN=_01164_ SE=net2303 SI=_01161_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[42\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81756 193320 MY CLK=clknet_leaf_4__08914_ D=_12016_ QN=_01165_ SE=net2312 SI=_01166_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[43\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79758 192510 R180 CLK=clknet_leaf_4__08914_ D=_12018_ QN=_01166_ SE=net2303 SI=_01164_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[44\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 83214 191970 R180 CLK=clknet_leaf_4__08914_ D=_12020_ QN=_01167_ SE=net2312 SI=_01165_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[45\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79110 193860 MY CLK=clknet_leaf_3__08914_ D=_12022_ QN=_01168_ SE=net2303 SI=_01170_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[46\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79650 193050 R180 CLK=clknet_leaf_3__08914_ D=_12024_ QN=_01169_ SE=net2303 SI=_01168_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[47\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79110 194400 MY CLK=clknet_leaf_3__08914_ D=_12026_ QN=_01170_ SE=net2303 SI=_01157_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[48\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75654 205200 MY CLK=clknet_leaf_2__08914_ D=_12028_ QN=_01171_ SE=net2306 SI=net9687 VDD=VDD VSS=VSS
inst u_regs.status_copy\[49\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78354 205200 R0 CLK=clknet_leaf_2__08914_ D=_12030_ QN=_01172_ SE=net2306 SI=_01186_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[50\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79434 206010 R180 CLK=clknet_leaf_2__08914_ D=_12032_ QN=_01173_ SE=net2305 SI=_01204_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[51\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76896 206010 R180 CLK=clknet_leaf_2__08914_ D=_12034_ QN=_01174_ SE=net2306 SI=_01203_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[52\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77544 207630 R180 CLK=clknet_leaf_2__08914_ D=_12036_ QN=_01175_ SE=net2306 SI=_01209_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[53\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76896 208170 R180 CLK=clknet_leaf_2__08914_ D=_12038_ QN=_01176_ SE=net2306 SI=_01175_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[54\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75276 208980 MY CLK=clknet_leaf_2__08914_ D=_12040_ QN=_01177_ SE=net2306 SI=_01178_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[55\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75870 209520 MY CLK=clknet_leaf_2__08914_ D=_12042_ QN=_01178_ SE=net2306 SI=_01179_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[56\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76896 208710 R180 CLK=clknet_leaf_2__08914_ D=_12044_ QN=_01179_ SE=net2306 SI=_01176_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[57\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73710 208710 MX CLK=clknet_leaf_2__08914_ D=_12046_ QN=_01180_ SE=net2306 SI=_01177_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[58\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72414 209520 R0 CLK=clknet_leaf_2__08914_ D=_12048_ QN=_01181_ SE=net2306 SI=_01183_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[59\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72360 208710 MX CLK=clknet_leaf_2__08914_ D=_12050_ QN=_01182_ SE=net2306 SI=_01180_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[60\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72360 208980 R0 CLK=clknet_leaf_2__08914_ D=_12052_ QN=_01183_ SE=net2306 SI=_01182_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[61\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71820 206280 MY CLK=clknet_leaf_2__08914_ D=_12054_ QN=_01184_ SE=net2306 SI=_01181_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[62\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71226 205470 R180 CLK=clknet_leaf_0__08914_ D=_12056_ QN=_01185_ SE=net2306 SI=_01214_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[63\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75168 206010 R180 CLK=clknet_leaf_2__08914_ D=_12058_ QN=_01186_ SE=net2306 SI=_01212_ VDD=VDD VSS=VSS
inst u_regs.u_revision.g_bit\[0\].g_tie.u_cell TIEHIx1_ASAP7_75t_L 69876 197640 R0 H=_11808_ VDD=VDD VSS=VSS
inst u_regs.u_revision.g_bit\[1\].g_tie.u_cell TIELOx1_ASAP7_75t_L 75006 195750 MX L=_11827_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83538 198180 MY CLK=clknet_leaf_48_clk D=_12536_ QN=_01360_ SE=net2312 SI=_01258_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L 85968 192240 MY CLK=clknet_leaf_48_clk D=_12564_ QN=_01370_ SE=net2312 SI=_01371_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L 85374 192780 MY CLK=clknet_leaf_48_clk D=_12566_ QN=_01371_ SE=net2312 SI=_01372_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L 85968 193590 MX CLK=clknet_leaf_48_clk D=_12569_ QN=_01372_ SE=net2312 SI=_01373_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L 85212 194400 R0 CLK=clknet_leaf_48_clk D=_12572_ QN=_01373_ SE=net2312 SI=_01363_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L 84132 193050 MX CLK=clknet_leaf_48_clk D=_12575_ QN=_01374_ SE=net2312 SI=net6674 VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L 84240 194670 MX CLK=clknet_leaf_48_clk D=_12577_ QN=_01375_ SE=net2312 SI=_01270_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L 84024 197100 MY CLK=clknet_leaf_48_clk D=_12538_ QN=_01361_ SE=net2312 SI=_01362_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L 84294 196020 R0 CLK=clknet_leaf_48_clk D=_12541_ QN=_01362_ SE=net2312 SI=_01259_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L 84942 195210 MX CLK=clknet_leaf_48_clk D=_12544_ QN=_01363_ SE=net2312 SI=_01409_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83322 194940 MY CLK=clknet_leaf_48_clk D=_12547_ QN=_01364_ SE=net2312 SI=_01375_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L 84348 191430 R180 CLK=clknet_leaf_46_clk D=_12549_ QN=_01365_ SE=net2312 SI=_01366_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L 84348 190620 MY CLK=clknet_leaf_46_clk D=_12552_ QN=_01366_ SE=net2303 SI=_01265_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L 84834 189270 MX CLK=clknet_leaf_46_clk D=_12555_ QN=_01367_ SE=net2303 SI=_01368_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L 85428 190080 MY CLK=clknet_leaf_46_clk D=_12558_ QN=_01368_ SE=net2303 SI=_01369_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L 85968 191160 R0 CLK=clknet_leaf_46_clk D=_12561_ QN=_01369_ SE=net2312 SI=_01365_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L 74574 210060 R0 CLK=clknet_leaf_50_clk D=_12607_ QN=_01386_ SE=net2310 SI=_01282_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L 73062 210600 MY CLK=clknet_leaf_50_clk D=_12610_ QN=_01387_ SE=net2310 SI=_01279_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L 75924 207630 R180 CLK=clknet_leaf_50_clk D=_12613_ QN=_01388_ SE=net2310 SI=_01278_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L 75924 204120 MY CLK=clknet_leaf_49_clk D=_12616_ QN=_01389_ SE=net2305 SI=_01309_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L 74304 205200 MY CLK=clknet_leaf_50_clk D=_12619_ QN=_01390_ SE=net2305 SI=_01288_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L 72900 204390 R180 CLK=clknet_leaf_50_clk D=_12621_ QN=_01391_ SE=net2305 SI=_01317_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L 80946 203580 MY CLK=clknet_leaf_52_clk D=_12583_ QN=_01377_ SE=net2313 SI=_01378_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L 80136 204390 MX CLK=clknet_leaf_52_clk D=_12586_ QN=_01378_ SE=net2305 SI=_01273_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L 80028 207630 R180 CLK=clknet_leaf_52_clk D=_12589_ QN=_01379_ SE=net2310 SI=_01381_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L 79110 208170 MX CLK=clknet_leaf_52_clk D=_12592_ QN=_01380_ SE=net2310 SI=_01277_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L 79434 209250 MX CLK=clknet_leaf_52_clk D=_12594_ QN=_01381_ SE=net2310 SI=_01382_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L 79272 208710 MX CLK=clknet_leaf_52_clk D=_12596_ QN=_01382_ SE=net2310 SI=_01380_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L 76572 210870 MX CLK=clknet_leaf_50_clk D=_12599_ QN=_01383_ SE=net2306 SI=net1537 VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L 76086 210060 R0 CLK=clknet_leaf_50_clk D=_12601_ QN=_01384_ SE=net2310 SI=_01383_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L 75438 211140 MY CLK=clknet_leaf_50_clk D=_12604_ QN=net1537 SE=net2306 SI=_01281_ VDD=VDD VSS=VSS
net _01139_ _31109_/B2 _45924_/A2 _45925_/A2 u_regs.control_enable$_SDFF_PP0_/SI u_regs.status_copy\[16\]$_SDFF_PP0_/QN
net _01140_ _31131_/A2 _31131_/A3 _45926_/A u_regs.status_copy\[17\]$_SDFF_PP0_/QN u_regs.status_copy\[18\]$_SDFF_PP0_/SI
net _01141_ _31135_/A2 _31135_/A3 _45927_/A u_regs.status_copy\[16\]$_SDFF_PP0_/SI u_regs.status_copy\[18\]$_SDFF_PP0_/QN
net _01142_ _31141_/B1 _45928_/A u_regs.status_copy\[17\]$_SDFF_PP0_/SI u_regs.status_copy\[19\]$_SDFF_PP0_/QN
net _01143_ _31145_/A1 _45929_/A u_regs.status_copy\[20\]$_SDFF_PP0_/QN u_regs.status_copy\[30\]$_SDFF_PP0_/SI
net _01144_ _31149_/C1 _45937_/A u_regs.status_copy\[21\]$_SDFF_PP0_/QN u_regs.status_copy\[28\]$_SDFF_PP0_/SI
net _01145_ _31153_/B3 _45936_/A u_regs.status_copy\[22\]$_SDFF_PP0_/QN u_regs.status_copy\[98\]$_SDFF_PP0_/SI
net _01146_ _31157_/B3 _45939_/A u_regs.status_copy\[20\]$_SDFF_PP0_/SI u_regs.status_copy\[23\]$_SDFF_PP0_/QN
net _01147_ _31161_/B1 _45938_/A u_regs.status_copy\[21\]$_SDFF_PP0_/SI u_regs.status_copy\[24\]$_SDFF_PP0_/QN
net _01148_ _31165_/A2 _31165_/A3 _45932_/A u_regs.status_copy\[25\]$_SDFF_PP0_/QN u_regs.status_copy\[26\]$_SDFF_PP0_/SI
net _01149_ _31169_/B1 _45931_/A u_regs.status_copy\[24\]$_SDFF_PP0_/SI u_regs.status_copy\[26\]$_SDFF_PP0_/QN
net _01150_ _31173_/B2 _31173_/B3 _45933_/A u_regs.status_copy\[22\]$_SDFF_PP0_/SI u_regs.status_copy\[27\]$_SDFF_PP0_/QN
net _01151_ _31177_/B1 _45934_/A u_regs.status_copy\[23\]$_SDFF_PP0_/SI u_regs.status_copy\[28\]$_SDFF_PP0_/QN
net _01152_ _31181_/B1 _45919_/B u_regs.status_copy\[29\]$_SDFF_PP0_/QN u_regs.status_copy\[31\]$_SDFF_PP0_/SI
net _01153_ _31185_/B1 _45920_/B u_regs.status_copy\[1\]$_SDFF_PP0_/SI u_regs.status_copy\[30\]$_SDFF_PP0_/QN
net _01154_ _31189_/B2 _31189_/B3 _45918_/B u_regs.status_copy\[19\]$_SDFF_PP0_/SI u_regs.status_copy\[31\]$_SDFF_PP0_/QN
net _01155_ _31105_/B3 _46104_/A2 _46105_/A2 u_regs.status_copy\[32\]$_SDFF_PP0_/QN u_regs.status_copy\[35\]$_SDFF_PP0_/SI
net _01156_ _31125_/B2 _31125_/B3 _46099_/A u_regs.status_copy\[33\]$_SDFF_PP0_/QN u_regs.status_copy\[72\]$_SDFF_PP0_/SI
net _01157_ _31134_/B2 _31134_/B3 _46100_/A u_regs.status_copy\[34\]$_SDFF_PP0_/QN u_regs.status_copy\[47\]$_SDFF_PP0_/SI
net _01158_ _31139_/A _46101_/B u_regs.status_copy\[35\]$_SDFF_PP0_/QN u_regs.status_copy\[70\]$_SDFF_PP0_/SI
net _01159_ _31144_/B1 _46102_/A u_regs.status_copy\[34\]$_SDFF_PP0_/SI u_regs.status_copy\[36\]$_SDFF_PP0_/QN
net _01160_ _31148_/B2 _31148_/B3 _46091_/A u_regs.status_copy\[37\]$_SDFF_PP0_/QN u_regs.status_copy\[39\]$_SDFF_PP0_/SI
net _01161_ _31152_/B2 _31152_/B3 _46090_/A u_regs.status_copy\[38\]$_SDFF_PP0_/QN u_regs.status_copy\[41\]$_SDFF_PP0_/SI
net _01162_ _31156_/C2 _46093_/A u_regs.status_copy\[10\]$_SDFF_PP0_/SI u_regs.status_copy\[39\]$_SDFF_PP0_/QN
net _01163_ _31160_/B2 _31160_/B3 _46092_/A u_regs.status_copy\[38\]$_SDFF_PP0_/SI u_regs.status_copy\[40\]$_SDFF_PP0_/QN
net _01164_ _31164_/B2 _46086_/A u_regs.status_copy\[41\]$_SDFF_PP0_/QN u_regs.status_copy\[43\]$_SDFF_PP0_/SI
net _01165_ _31168_/B2 _46085_/A u_regs.status_copy\[42\]$_SDFF_PP0_/QN u_regs.status_copy\[44\]$_SDFF_PP0_/SI
net _01166_ _31172_/B1 _46087_/A u_regs.status_copy\[42\]$_SDFF_PP0_/SI u_regs.status_copy\[43\]$_SDFF_PP0_/QN
net _01167_ _31176_/B2 _31176_/B3 _46088_/A u_regs.status_copy\[37\]$_SDFF_PP0_/SI u_regs.status_copy\[44\]$_SDFF_PP0_/QN
net _01168_ _31180_/C2 _46097_/B u_regs.status_copy\[45\]$_SDFF_PP0_/QN u_regs.status_copy\[46\]$_SDFF_PP0_/SI
net _01169_ _31184_/C2 _46095_/B u_regs.status_copy\[46\]$_SDFF_PP0_/QN u_regs.status_primed$_DFF_P_/SI
net _01170_ _31188_/C2 _46096_/B u_regs.status_copy\[45\]$_SDFF_PP0_/SI u_regs.status_copy\[47\]$_SDFF_PP0_/QN
net _01171_ _31191_/A2 _46118_/A u_regs.status_copy\[48\]$_SDFF_PP0_/QN u_regs.status_copy\[84\]$_SDFF_PP0_/SI
net _01172_ _31192_/A2 _46116_/A u_regs.status_copy\[49\]$_SDFF_PP0_/QN u_regs.status_copy\[81\]$_SDFF_PP0_/SI
net _01173_ _31194_/A2 _31194_/A3 _46114_/A _46117_/B1 u_regs.read_data_q\[28\]$_SDFF_PP0_/SI u_regs.status_copy\[50\]$_SDFF_PP0_/QN
net _01174_ _31196_/A2 _46119_/A u_regs.status_copy\[51\]$_SDFF_PP0_/QN u_regs.status_copy\[86\]$_SDFF_PP0_/SI
net _01175_ _31197_/A2 _46120_/A u_regs.status_copy\[52\]$_SDFF_PP0_/QN u_regs.status_copy\[53\]$_SDFF_PP0_/SI
net _01176_ _31198_/A2 _46128_/A u_regs.status_copy\[53\]$_SDFF_PP0_/QN u_regs.status_copy\[56\]$_SDFF_PP0_/SI
net _01177_ _31199_/A2 _31199_/A3 _46127_/A u_regs.status_copy\[54\]$_SDFF_PP0_/QN u_regs.status_copy\[57\]$_SDFF_PP0_/SI
net _01178_ _31201_/A2 _46130_/A u_regs.status_copy\[54\]$_SDFF_PP0_/SI u_regs.status_copy\[55\]$_SDFF_PP0_/QN
net _01179_ _31202_/B2 _31202_/B3 _46129_/A u_regs.status_copy\[55\]$_SDFF_PP0_/SI u_regs.status_copy\[56\]$_SDFF_PP0_/QN
net _01180_ _31204_/A2 _31204_/A3 _46123_/A u_regs.status_copy\[57\]$_SDFF_PP0_/QN u_regs.status_copy\[59\]$_SDFF_PP0_/SI
net _01181_ _31206_/A2 _31206_/A3 _46122_/A u_regs.status_copy\[58\]$_SDFF_PP0_/QN u_regs.status_copy\[61\]$_SDFF_PP0_/SI
net _01182_ _31208_/A2 _46124_/A u_regs.status_copy\[59\]$_SDFF_PP0_/QN u_regs.status_copy\[60\]$_SDFF_PP0_/SI
net _01183_ _31209_/A2 _31209_/A3 _46125_/A u_regs.status_copy\[58\]$_SDFF_PP0_/SI u_regs.status_copy\[60\]$_SDFF_PP0_/QN
net _01184_ _31211_/A2 _46134_/A u_regs.status_copy\[61\]$_SDFF_PP0_/QN u_regs.status_copy\[89\]$_SDFF_PP0_/SI
net _01185_ _31212_/A2 _31212_/A3 _46132_/A u_regs.status_copy\[62\]$_SDFF_PP0_/QN u_regs.status_copy\[95\]$_SDFF_PP0_/SI
net _01186_ _31214_/A2 _46133_/A u_regs.status_copy\[49\]$_SDFF_PP0_/SI u_regs.status_copy\[63\]$_SDFF_PP0_/QN
net _01344_ _31464_/A _31754_/A3 _31756_/A1 u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_/SI
net _01345_ _31466_/A _31756_/A2 u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_/QN u_regs.status_held\[21\]$_DFFE_PP_/SI
net _01346_ _31468_/A u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_/QN
net _01347_ _31470_/A _31762_/A u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_/QN
net _01348_ _31472_/A _31765_/A u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_/QN
net _01349_ _31474_/A _31769_/B _31770_/A u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_/QN
net _01350_ _31476_/A u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_/QN u_ingress.bitmap_address_q\[2\]$_DFFE_PP_/SI
net _01351_ _31478_/A _31778_/B _31781_/C u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_/QN
net _01352_ _31480_/A _31781_/B _31783_/A1 _31783_/C1 u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_/QN
net _01353_ _31482_/A _31785_/B u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_/QN
net _01354_ _31484_/A _31789_/B u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_/SI
net _01355_ _31486_/A _31793_/B u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_/QN u_regs.status_held\[24\]$_DFFE_PP_/SI
net _01356_ _31488_/A _31797_/B u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_/QN u_tiles.row_count_q\[31\]$_DFF_P_/SI
net _01357_ _31490_/A _31801_/B u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_/QN
net _01358_ _31492_/A _31805_/A2 _31807_/C2 u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_/QN u_regs.status_held\[15\]$_DFFE_PP_/SI
net _01359_ _31494_/A _31807_/B1 u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_/QN u_regs.status_held\[31\]$_DFFE_PP_/SI
net _01360_ _31496_/A _31813_/A u_regs.status_held\[32\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[0\]$_DFF_P_/QN
net _01361_ _31498_/A _31813_/B u_regs.status_held\[33\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[1\]$_DFF_P_/QN
net _01362_ _31500_/A _31816_/B u_tiles.read_error_count_q\[1\]$_DFF_P_/SI u_tiles.read_error_count_q\[2\]$_DFF_P_/QN
net _01363_ _31502_/A _31819_/B u_tiles.read_error_count_q\[13\]$_DFF_P_/SI u_tiles.read_error_count_q\[3\]$_DFF_P_/QN
net _01364_ _31504_/A _31822_/B u_regs.status_held\[47\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[4\]$_DFF_P_/QN
net _01365_ _31506_/A _31825_/A2 _31826_/C u_tiles.read_error_count_q\[5\]$_DFF_P_/QN u_tiles.read_error_count_q\[9\]$_DFF_P_/SI
net _01366_ _31508_/A _31826_/B u_tiles.read_error_count_q\[5\]$_DFF_P_/SI u_tiles.read_error_count_q\[6\]$_DFF_P_/QN
net _01367_ _31510_/A _31830_/B u_regs.status_held\[39\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[7\]$_DFF_P_/QN
net _01368_ _31512_/A _31833_/B u_tiles.read_error_count_q\[7\]$_DFF_P_/SI u_tiles.read_error_count_q\[8\]$_DFF_P_/QN
net _01369_ _31514_/A _31836_/B u_tiles.read_error_count_q\[8\]$_DFF_P_/SI u_tiles.read_error_count_q\[9\]$_DFF_P_/QN
net _01370_ _31516_/A _31840_/A2 _31841_/C u_act.rank1_q\[41\]$_DFF_P_/SI u_tiles.read_error_count_q\[10\]$_DFF_P_/QN
net _01371_ _31518_/A _31841_/B u_tiles.read_error_count_q\[10\]$_DFF_P_/SI u_tiles.read_error_count_q\[11\]$_DFF_P_/QN
net _01372_ _31520_/A _31844_/B u_tiles.read_error_count_q\[11\]$_DFF_P_/SI u_tiles.read_error_count_q\[12\]$_DFF_P_/QN
net _01373_ _31522_/A _31847_/B u_tiles.read_error_count_q\[12\]$_DFF_P_/SI u_tiles.read_error_count_q\[13\]$_DFF_P_/QN
net _01374_ _31524_/A _31850_/B u_regs.status_held\[44\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[14\]$_DFF_P_/QN
net _01375_ _31526_/A _31853_/B3 u_tiles.read_error_count_q\[15\]$_DFF_P_/QN u_tiles.read_error_count_q\[4\]$_DFF_P_/SI
net _01377_ _31530_/A u_regs.status_held\[49\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[1\]$_DFF_P_/QN
net _01378_ _31532_/A u_tiles.release_error_count_q\[1\]$_DFF_P_/SI u_tiles.release_error_count_q\[2\]$_DFF_P_/QN
net _01379_ _31534_/A u_act.rank1_q\[21\]$_DFF_P_/SI u_tiles.release_error_count_q\[3\]$_DFF_P_/QN
net _01380_ _31536_/A u_tiles.release_error_count_q\[4\]$_DFF_P_/QN u_tiles.release_error_count_q\[6\]$_DFF_P_/SI
net _01381_ _31538_/A _31868_/B u_tiles.release_error_count_q\[3\]$_DFF_P_/SI u_tiles.release_error_count_q\[5\]$_DFF_P_/QN
net _01382_ _31540_/A _31871_/A2 u_tiles.release_error_count_q\[5\]$_DFF_P_/SI u_tiles.release_error_count_q\[6\]$_DFF_P_/QN
net _01383_ _31542_/A u_tiles.release_error_count_q\[7\]$_DFF_P_/QN u_tiles.release_error_count_q\[8\]$_DFF_P_/SI
net _01384_ _31544_/A _31875_/B u_regs.status_held\[55\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[8\]$_DFF_P_/QN
net _01386_ _31548_/A _31880_/B u_regs.status_held\[56\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[10\]$_DFF_P_/QN
net _01387_ _31550_/A _31884_/B u_regs.status_held\[57\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[11\]$_DFF_P_/QN
net _01388_ _31552_/A _31887_/B output1529/A u_tiles.release_error_count_q\[12\]$_DFF_P_/QN
net _01389_ _31554_/A _31890_/B hold12317/A u_tiles.release_error_count_q\[13\]$_DFF_P_/QN
net _01390_ _31556_/A _31893_/B u_regs.status_held\[89\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[14\]$_DFF_P_/QN
net _01391_ _31558_/A _31896_/B3 u_regs.status_held\[62\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[15\]$_DFF_P_/QN
net _07183_ _31108_/B3 _45914_/B u_regs.fill_error$_SDFF_PP0_/QN u_regs.read_data_q\[15\]$_SDFF_PP0_/SI
net _07184_ _31131_/C2 _46112_/B hold10900/A u_regs.read_error$_SDFF_PP0_/QN
net _07185_ _31135_/C2 _46142_/B hold10853/A u_regs.release_error$_SDFF_PP0_/QN
net _11808_ _31106_/A u_regs.u_revision.g_bit\[0\].g_tie.u_cell/H
net _11827_ _31124_/A u_regs.u_revision.g_bit\[1\].g_tie.u_cell/L
net _12476_ _31752_/Y _31753_/A _31799_/B2 _31803_/B2
net _12578_ _31854_/CON _31856_/B _31858_/A1
net _12579_ _31854_/SN _31855_/A
net net1537 _31546_/A _31878_/B u_tiles.release_error_count_q\[7\]$_DFF_P_/SI u_tiles.release_error_count_q\[9\]$_DFF_P_/QN
net net6360 _31697_/A2 _31700_/A2 _31706_/B _31710_/B _31746_/C _31749_/A3 _31754_/A2 _31757_/A2 _31760_/B _31763_/B _31767_/B _31771_/B _31776_/B _31779_/C _31786_/C _31790_/C _31794_/C _31798_/C _31802_/C _31805_/A1 _31805_/B3 _31808_/A3 _46145_/B _46200_/B rebuffer6360/Y
net net6388 _31813_/C rebuffer5000/A rebuffer6388/Y
net spare_01_06_low spare_01_06_and20/A spare_01_06_and20/B spare_01_06_and21/A spare_01_06_and21/B spare_01_06_and40/A spare_01_06_and40/B spare_01_06_and40/C spare_01_06_and40/D spare_01_06_aoi220/A1 spare_01_06_aoi220/A2 spare_01_06_aoi220/B1 spare_01_06_aoi220/B2 spare_01_06_buf0/A spare_01_06_flop0/CLK spare_01_06_flop0/D spare_01_06_inv0/A spare_01_06_inv1/A spare_01_06_nand20/A spare_01_06_nand20/B spare_01_06_nand21/A spare_01_06_nand21/B spare_01_06_nand40/A spare_01_06_nand40/B spare_01_06_nand40/C spare_01_06_nand40/D spare_01_06_nor20/A spare_01_06_nor20/B spare_01_06_nor21/A spare_01_06_nor21/B spare_01_06_nor40/A spare_01_06_nor40/B spare_01_06_nor40/C spare_01_06_nor40/D spare_01_06_nor41/A spare_01_06_nor41/B spare_01_06_nor41/C spare_01_06_nor41/D spare_01_06_nor42/A spare_01_06_nor42/B spare_01_06_nor42/C spare_01_06_nor42/D spare_01_06_nor43/A spare_01_06_nor43/B spare_01_06_nor43/C spare_01_06_nor43/D spare_01_06_oai220/A1 spare_01_06_oai220/A2 spare_01_06_oai220/B1 spare_01_06_oai220/B2 spare_01_06_or20/A spare_01_06_or20/B spare_01_06_or21/A spare_01_06_or21/B spare_01_06_tielo0/L spare_01_06_xnor20/A spare_01_06_xnor20/B spare_01_06_xor20/A spare_01_06_xor20/B
net spare_01_07_low spare_01_07_and20/A spare_01_07_and20/B spare_01_07_and21/A spare_01_07_and21/B spare_01_07_and40/A spare_01_07_and40/B spare_01_07_and40/C spare_01_07_and40/D spare_01_07_aoi220/A1 spare_01_07_aoi220/A2 spare_01_07_aoi220/B1 spare_01_07_aoi220/B2 spare_01_07_buf0/A spare_01_07_flop0/CLK spare_01_07_flop0/D spare_01_07_inv0/A spare_01_07_inv1/A spare_01_07_nand20/A spare_01_07_nand20/B spare_01_07_nand21/A spare_01_07_nand21/B spare_01_07_nand40/A spare_01_07_nand40/B spare_01_07_nand40/C spare_01_07_nand40/D spare_01_07_nor20/A spare_01_07_nor20/B spare_01_07_nor21/A spare_01_07_nor21/B spare_01_07_nor40/A spare_01_07_nor40/B spare_01_07_nor40/C spare_01_07_nor40/D spare_01_07_nor41/A spare_01_07_nor41/B spare_01_07_nor41/C spare_01_07_nor41/D spare_01_07_nor42/A spare_01_07_nor42/B spare_01_07_nor42/C spare_01_07_nor42/D spare_01_07_nor43/A spare_01_07_nor43/B spare_01_07_nor43/C spare_01_07_nor43/D spare_01_07_oai220/A1 spare_01_07_oai220/A2 spare_01_07_oai220/B1 spare_01_07_oai220/B2 spare_01_07_or20/A spare_01_07_or20/B spare_01_07_or21/A spare_01_07_or21/B spare_01_07_tielo0/L spare_01_07_xnor20/A spare_01_07_xnor20/B spare_01_07_xor20/A spare_01_07_xor20/B
net spare_02_06_low spare_02_06_and20/A spare_02_06_and20/B spare_02_06_and21/A spare_02_06_and21/B spare_02_06_and40/A spare_02_06_and40/B spare_02_06_and40/C spare_02_06_and40/D spare_02_06_aoi220/A1 spare_02_06_aoi220/A2 spare_02_06_aoi220/B1 spare_02_06_aoi220/B2 spare_02_06_buf0/A spare_02_06_flop0/CLK spare_02_06_flop0/D spare_02_06_inv0/A spare_02_06_inv1/A spare_02_06_nand20/A spare_02_06_nand20/B spare_02_06_nand21/A spare_02_06_nand21/B spare_02_06_nand40/A spare_02_06_nand40/B spare_02_06_nand40/C spare_02_06_nand40/D spare_02_06_nor20/A spare_02_06_nor20/B spare_02_06_nor21/A spare_02_06_nor21/B spare_02_06_nor40/A spare_02_06_nor40/B spare_02_06_nor40/C spare_02_06_nor40/D spare_02_06_nor41/A spare_02_06_nor41/B spare_02_06_nor41/C spare_02_06_nor41/D spare_02_06_nor42/A spare_02_06_nor42/B spare_02_06_nor42/C spare_02_06_nor42/D spare_02_06_nor43/A spare_02_06_nor43/B spare_02_06_nor43/C spare_02_06_nor43/D spare_02_06_oai220/A1 spare_02_06_oai220/A2 spare_02_06_oai220/B1 spare_02_06_oai220/B2 spare_02_06_or20/A spare_02_06_or20/B spare_02_06_or21/A spare_02_06_or21/B spare_02_06_tielo0/L spare_02_06_xnor20/A spare_02_06_xnor20/B spare_02_06_xor20/A spare_02_06_xor20/B
net spare_02_07_low spare_02_07_and20/A spare_02_07_and20/B spare_02_07_and21/A spare_02_07_and21/B spare_02_07_and40/A spare_02_07_and40/B spare_02_07_and40/C spare_02_07_and40/D spare_02_07_aoi220/A1 spare_02_07_aoi220/A2 spare_02_07_aoi220/B1 spare_02_07_aoi220/B2 spare_02_07_buf0/A spare_02_07_flop0/CLK spare_02_07_flop0/D spare_02_07_inv0/A spare_02_07_inv1/A spare_02_07_nand20/A spare_02_07_nand20/B spare_02_07_nand21/A spare_02_07_nand21/B spare_02_07_nand40/A spare_02_07_nand40/B spare_02_07_nand40/C spare_02_07_nand40/D spare_02_07_nor20/A spare_02_07_nor20/B spare_02_07_nor21/A spare_02_07_nor21/B spare_02_07_nor40/A spare_02_07_nor40/B spare_02_07_nor40/C spare_02_07_nor40/D spare_02_07_nor41/A spare_02_07_nor41/B spare_02_07_nor41/C spare_02_07_nor41/D spare_02_07_nor42/A spare_02_07_nor42/B spare_02_07_nor42/C spare_02_07_nor42/D spare_02_07_nor43/A spare_02_07_nor43/B spare_02_07_nor43/C spare_02_07_nor43/D spare_02_07_oai220/A1 spare_02_07_oai220/A2 spare_02_07_oai220/B1 spare_02_07_oai220/B2 spare_02_07_or20/A spare_02_07_or20/B spare_02_07_or21/A spare_02_07_or21/B spare_02_07_tielo0/L spare_02_07_xnor20/A spare_02_07_xnor20/B spare_02_07_xor20/A spare_02_07_xor20/B
net spare_03_06_low spare_03_06_and20/A spare_03_06_and20/B spare_03_06_and21/A spare_03_06_and21/B spare_03_06_and40/A spare_03_06_and40/B spare_03_06_and40/C spare_03_06_and40/D spare_03_06_aoi220/A1 spare_03_06_aoi220/A2 spare_03_06_aoi220/B1 spare_03_06_aoi220/B2 spare_03_06_buf0/A spare_03_06_flop0/CLK spare_03_06_flop0/D spare_03_06_inv0/A spare_03_06_inv1/A spare_03_06_nand20/A spare_03_06_nand20/B spare_03_06_nand21/A spare_03_06_nand21/B spare_03_06_nand40/A spare_03_06_nand40/B spare_03_06_nand40/C spare_03_06_nand40/D spare_03_06_nor20/A spare_03_06_nor20/B spare_03_06_nor21/A spare_03_06_nor21/B spare_03_06_nor40/A spare_03_06_nor40/B spare_03_06_nor40/C spare_03_06_nor40/D spare_03_06_nor41/A spare_03_06_nor41/B spare_03_06_nor41/C spare_03_06_nor41/D spare_03_06_nor42/A spare_03_06_nor42/B spare_03_06_nor42/C spare_03_06_nor42/D spare_03_06_nor43/A spare_03_06_nor43/B spare_03_06_nor43/C spare_03_06_nor43/D spare_03_06_oai220/A1 spare_03_06_oai220/A2 spare_03_06_oai220/B1 spare_03_06_oai220/B2 spare_03_06_or20/A spare_03_06_or20/B spare_03_06_or21/A spare_03_06_or21/B spare_03_06_tielo0/L spare_03_06_xnor20/A spare_03_06_xnor20/B spare_03_06_xor20/A spare_03_06_xor20/B
net spare_03_07_low spare_03_07_and20/A spare_03_07_and20/B spare_03_07_and21/A spare_03_07_and21/B spare_03_07_and40/A spare_03_07_and40/B spare_03_07_and40/C spare_03_07_and40/D spare_03_07_aoi220/A1 spare_03_07_aoi220/A2 spare_03_07_aoi220/B1 spare_03_07_aoi220/B2 spare_03_07_buf0/A spare_03_07_flop0/CLK spare_03_07_flop0/D spare_03_07_inv0/A spare_03_07_inv1/A spare_03_07_nand20/A spare_03_07_nand20/B spare_03_07_nand21/A spare_03_07_nand21/B spare_03_07_nand40/A spare_03_07_nand40/B spare_03_07_nand40/C spare_03_07_nand40/D spare_03_07_nor20/A spare_03_07_nor20/B spare_03_07_nor21/A spare_03_07_nor21/B spare_03_07_nor40/A spare_03_07_nor40/B spare_03_07_nor40/C spare_03_07_nor40/D spare_03_07_nor41/A spare_03_07_nor41/B spare_03_07_nor41/C spare_03_07_nor41/D spare_03_07_nor42/A spare_03_07_nor42/B spare_03_07_nor42/C spare_03_07_nor42/D spare_03_07_nor43/A spare_03_07_nor43/B spare_03_07_nor43/C spare_03_07_nor43/D spare_03_07_oai220/A1 spare_03_07_oai220/A2 spare_03_07_oai220/B1 spare_03_07_oai220/B2 spare_03_07_or20/A spare_03_07_or20/B spare_03_07_or21/A spare_03_07_or21/B spare_03_07_tielo0/L spare_03_07_xnor20/A spare_03_07_xnor20/B spare_03_07_xor20/A spare_03_07_xor20/B
