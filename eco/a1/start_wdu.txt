# written by make metal-digest from build/eco/final.def: what patch_wdu.tcl reads of it
inst _30434_ INVx1_ASAP7_75t_R 72306 197370 MX A=_11413_ VDD=VDD VSS=VSS Y=_11414_
inst _30436_ OA331x1_ASAP7_75t_R 72468 197370 MX A1=net592 A2=net593 A3=_11414_ B1=net592 B2=_10846_ B3=net1478 C1=_11415_ VDD=VDD VSS=VSS Y=_11416_
inst _30450_ INVx1_ASAP7_75t_R 77058 191430 R180 A=_11430_ VDD=VDD VSS=VSS Y=_11431_
inst _30456_ OA332x1_ASAP7_75t_R 78084 192510 MX A1=_07185_ A2=_11436_ A3=_11436_ B1=_01140_ B2=_11433_ B3=_11433_ C1=_11435_ C2=_01188_ VDD=VDD VSS=VSS Y=_11437_
inst _30460_ OA332x1_ASAP7_75t_R 76842 194400 R0 A1=_01141_ A2=_11433_ A3=_11433_ B1=_11435_ B2=_01189_ B3=_01189_ C1=_11436_ C2=_07186_ VDD=VDD VSS=VSS Y=_11442_
inst _31140_ AO221x2_ASAP7_75t_L 76194 181710 MX A1=_12075_ A2=_12136_ B1=_12072_ B2=_12138_ C=net6688 VDD=VDD VSS=VSS Y=_12139_
inst _31198_ AND2x2_ASAP7_75t_L 81810 182520 MY A=_11852_ B=_12196_ VDD=VDD VSS=VSS Y=_12197_
inst _31199_ INVx1_ASAP7_75t_R 81432 183060 MY A=_12197_ VDD=VDD VSS=VSS Y=_12198_
inst _31201_ AND2x2_ASAP7_75t_L 80568 184680 MY A=_11854_ B=_12197_ VDD=VDD VSS=VSS Y=_12200_
inst _31203_ OA211x2_ASAP7_75t_R 80622 184410 R180 A1=_12197_ A2=_11854_ B=net6690 C=_12201_ VDD=VDD VSS=VSS Y=_12202_
inst _31243_ FAx1_ASAP7_75t_L 115614 155250 MX A=_01425_ B=net3166 CI=_01376_ CON=_12242_ SN=_12243_ VDD=VDD VSS=VSS
inst _31244_ AND2x2_ASAP7_75t_R 116802 154440 R0 A=net5450 B=_12243_ VDD=VDD VSS=VSS Y=_12244_
inst rebuffer4161 BUFx3_ASAP7_75t_L 115722 155520 MY A=_12242_ VDD=VDD VSS=VSS Y=net4161
inst spare_01_06_and20 AND2x2_ASAP7_75t_L 56052 179550 R180 A=spare_01_06_low B=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_and21 AND2x2_ASAP7_75t_L 57024 176580 MY A=spare_01_06_low B=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nand40 NAND4xp75_ASAP7_75t_L 61236 178740 R0 A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor40 NOR4xp75_ASAP7_75t_L 58860 179820 R0 A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor41 NOR4xp75_ASAP7_75t_L 59724 176850 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor42 NOR4xp75_ASAP7_75t_L 60426 179280 R0 A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor43 NOR4xp75_ASAP7_75t_L 60642 176850 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_and20 AND2x2_ASAP7_75t_L 56646 207900 MY A=spare_01_07_low B=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nand40 NAND4xp75_ASAP7_75t_L 60804 207090 MX A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor40 NOR4xp75_ASAP7_75t_L 58914 207900 R0 A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor41 NOR4xp75_ASAP7_75t_L 59346 204930 MX A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor42 NOR4xp75_ASAP7_75t_L 60102 207360 R0 A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor43 NOR4xp75_ASAP7_75t_L 60318 205470 MX A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_and20 AND2x2_ASAP7_75t_L 84618 177930 MX A=spare_02_06_low B=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_and21 AND2x2_ASAP7_75t_L 84726 178200 R0 A=spare_02_06_low B=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nand40 NAND4xp75_ASAP7_75t_L 87750 178200 R0 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor40 NOR4xp75_ASAP7_75t_L 86238 178200 R0 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor41 NOR4xp75_ASAP7_75t_L 86454 177930 R180 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor42 NOR4xp75_ASAP7_75t_L 86994 178200 R0 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor43 NOR4xp75_ASAP7_75t_L 87210 177930 MX A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nand40 NAND4xp75_ASAP7_75t_L 89370 204930 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor40 NOR4xp75_ASAP7_75t_L 86184 204930 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor41 NOR4xp75_ASAP7_75t_L 86562 204660 MY A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor42 NOR4xp75_ASAP7_75t_L 87210 204930 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor43 NOR4xp75_ASAP7_75t_L 87966 204930 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_05_and20 AND2x2_ASAP7_75t_L 112752 149580 R0 A=spare_03_05_low B=spare_03_05_low VDD=VDD VSS=VSS Y=-
inst spare_03_05_and21 AND2x2_ASAP7_75t_L 113778 149580 MY A=spare_03_05_low B=spare_03_05_low VDD=VDD VSS=VSS Y=-
inst spare_03_05_or20 OR2x2_ASAP7_75t_L 113346 150120 MY A=spare_03_05_low B=spare_03_05_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_and40 AND4x1_ASAP7_75t_L 116370 177930 MX A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nand40 NAND4xp75_ASAP7_75t_L 116046 178200 R0 A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor40 NOR4xp75_ASAP7_75t_L 114534 178200 R0 A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor41 NOR4xp75_ASAP7_75t_L 114858 177930 MX A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor42 NOR4xp75_ASAP7_75t_L 115290 178200 R0 A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor43 NOR4xp75_ASAP7_75t_L 115614 177930 MX A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_and20 AND2x2_ASAP7_75t_L 113778 204930 MX A=spare_03_07_low B=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nand40 NAND4xp75_ASAP7_75t_L 116262 204390 MX A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nor40 NOR4xp75_ASAP7_75t_L 114102 204930 MX A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nor41 NOR4xp75_ASAP7_75t_L 114858 204930 MX A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nor42 NOR4xp75_ASAP7_75t_L 116262 204930 MX A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nor43 NOR4xp75_ASAP7_75t_L 117018 204930 MX A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 76572 198450 R180 CLK=clknet_leaf_50_clk D=_12141_ QN=_01344_ SE=net2166 SI=_01345_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 85644 196020 R0 CLK=clknet_leaf_50_clk D=_12178_ QN=_01354_ SE=net2167 SI=_01356_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 85212 196290 MX CLK=clknet_leaf_50_clk D=_12183_ QN=_01355_ SE=net2167 SI=_01354_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 85806 197100 MY CLK=clknet_leaf_50_clk D=_12185_ QN=_01356_ SE=net2167 SI=_01357_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 85806 197370 MX CLK=clknet_leaf_50_clk D=_12189_ QN=_01357_ SE=net2167 SI=_01358_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 84996 198180 R0 CLK=clknet_leaf_50_clk D=_12193_ QN=_01358_ SE=net2167 SI=_01359_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 84024 198720 MY CLK=clknet_leaf_50_clk D=_12195_ QN=_01359_ SE=net2167 SI=_01256_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 76248 196830 R180 CLK=clknet_leaf_50_clk D=_12144_ QN=_01345_ SE=net2166 SI=_01243_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 77058 198720 R0 CLK=clknet_leaf_48_clk D=_12148_ QN=_01346_ SE=net2166 SI=_01242_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 76518 193590 R180 CLK=clknet_leaf_50_clk D=_12151_ QN=_01347_ SE=net2179 SI=_01348_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 78354 193590 R180 CLK=clknet_leaf_50_clk D=_12155_ QN=_01348_ SE=net2179 SI=_01349_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 78192 194400 R0 CLK=clknet_leaf_50_clk D=_12159_ QN=_01349_ SE=net2179 SI=_01250_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 81864 195480 MY CLK=clknet_leaf_50_clk D=_12163_ QN=_01350_ SE=net2167 SI=_01249_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 84726 193860 MY CLK=clknet_leaf_46_clk D=_12167_ QN=_01351_ SE=net2179 SI=_01294_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 85050 194940 MY CLK=clknet_leaf_50_clk D=_12171_ QN=_01352_ SE=net2167 SI=_01355_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 82512 195750 R180 CLK=clknet_leaf_50_clk D=_12175_ QN=_01353_ SE=net2167 SI=_01350_ VDD=VDD VSS=VSS
inst u_regs.fill_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77760 196560 MY CLK=clknet_leaf_2_pclk D=_26729_ QN=net1478 SE=net2165 SI=_07185_ VDD=VDD VSS=VSS
inst u_regs.read_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80568 190620 R0 CLK=clknet_leaf_2_pclk D=_26759_ QN=_07185_ SE=net2165 SI=_01147_ VDD=VDD VSS=VSS
inst u_regs.release_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77544 205470 MX CLK=clknet_leaf_4_pclk D=_26788_ QN=_07186_ SE=net2165 SI=_01106_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[16\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77598 198180 R0 CLK=clknet_leaf_0__08917_ D=_11593_ QN=_01139_ SE=net2166 SI=_01201_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[17\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74574 196830 MX CLK=clknet_leaf_0__08917_ D=_11595_ QN=_01140_ SE=net2165 SI=_01141_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[18\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75006 197100 R0 CLK=clknet_leaf_0__08917_ D=_11597_ QN=_01141_ SE=net2165 SI=_01139_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[19\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75060 194940 R0 CLK=clknet_leaf_0__08917_ D=_11599_ QN=_01142_ SE=net2165 SI=_01140_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[20\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77058 193320 R0 CLK=clknet_leaf_1__08917_ D=_11601_ QN=_01143_ SE=net2178 SI=_01138_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[21\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79002 192510 MX CLK=clknet_leaf_4__08917_ D=_11603_ QN=_01144_ SE=net2178 SI=_01155_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[22\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80460 194130 R180 CLK=clknet_leaf_3__08917_ D=_11605_ QN=_01145_ SE=net2178 SI=_01187_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[23\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79812 193050 MX CLK=clknet_leaf_4__08917_ D=_11607_ QN=_01146_ SE=net2178 SI=_01144_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[24\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79704 193590 R180 CLK=clknet_leaf_3__08917_ D=_11609_ QN=_01147_ SE=net2178 SI=_01188_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[25\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77706 195210 R180 CLK=clknet_leaf_3__08917_ D=_11611_ QN=_01148_ SE=net2178 SI=net7698 VDD=VDD VSS=VSS
inst u_regs.status_copy\[26\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79110 198180 MY CLK=clknet_leaf_3__08917_ D=_11613_ QN=_01149_ SE=net2166 SI=_01151_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[27\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77760 197370 MX CLK=clknet_leaf_3__08917_ D=_11615_ QN=_01150_ SE=net2178 SI=_01148_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[28\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78570 197640 MY CLK=clknet_leaf_3__08917_ D=_11617_ QN=_01151_ SE=net2166 SI=_01150_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[29\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81432 197910 R180 CLK=clknet_leaf_3__08917_ D=_11619_ QN=_01152_ SE=net2166 SI=_01193_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[30\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79488 198450 R180 CLK=clknet_leaf_3__08917_ D=_11621_ QN=_01153_ SE=net2166 SI=_01149_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[31\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79974 198990 R180 CLK=clknet_leaf_3__08917_ D=_11623_ QN=_01154_ SE=net2166 SI=_01153_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[32\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79218 191430 R180 CLK=clknet_leaf_4__08917_ D=_11625_ QN=_01155_ SE=net2178 SI=_01158_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[33\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77382 188730 R180 CLK=clknet_leaf_1__08917_ D=_11627_ QN=_01156_ SE=net2181 SI=_01134_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[34\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79002 186840 MY CLK=clknet_leaf_4__08917_ D=_11629_ QN=_01157_ SE=net2181 SI=_01160_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[35\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79110 191160 R0 CLK=clknet_leaf_4__08917_ D=_11631_ QN=_01158_ SE=net2178 SI=_01163_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[36\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78084 189000 MY CLK=clknet_leaf_1__08917_ D=_11633_ QN=_01159_ SE=net2158 SI=_01156_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[37\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80190 187110 MX CLK=clknet_leaf_4__08917_ D=_11635_ QN=_01160_ SE=net2181 SI=_01165_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[38\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 82134 187920 MY CLK=clknet_leaf_4__08917_ D=_11637_ QN=_01161_ SE=net2158 SI=_01164_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[39\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81756 188460 MY CLK=clknet_leaf_4__08917_ D=_11639_ QN=_01162_ SE=net2181 SI=_01161_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[40\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79218 189270 R180 CLK=clknet_leaf_4__08917_ D=_11641_ QN=_01163_ SE=net2158 SI=_01124_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[41\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 82674 188190 R180 CLK=clknet_leaf_4__08917_ D=_11643_ QN=_01164_ SE=net2180 SI=_01167_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[42\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 83376 189540 MY CLK=clknet_leaf_4__08917_ D=_11645_ QN=_01165_ SE=net2180 SI=_01221_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[43\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80568 191160 R0 CLK=clknet_leaf_4__08917_ D=_11647_ QN=_01166_ SE=net2158 SI=_01191_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[44\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 82782 189000 MY CLK=clknet_leaf_4__08917_ D=_11649_ QN=_01167_ SE=net2180 SI=_01168_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[45\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 82782 190620 MY CLK=clknet_leaf_4__08917_ D=_11651_ QN=_01168_ SE=net2158 SI=_01170_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[46\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81432 190890 R180 CLK=clknet_leaf_4__08917_ D=_11653_ QN=_01169_ SE=net2181 SI=_01166_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[47\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81594 191430 R180 CLK=clknet_leaf_4__08917_ D=_11655_ QN=_01170_ SE=net2158 SI=_01169_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[48\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78462 203040 MY CLK=clknet_leaf_2__08917_ D=_11657_ QN=_01171_ SE=net2169 SI=_01204_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[49\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76140 204390 R180 CLK=clknet_leaf_2__08917_ D=_11659_ QN=_01172_ SE=net2176 SI=_01174_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[50\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79164 204390 R180 CLK=clknet_leaf_2__08917_ D=_11661_ QN=_01173_ SE=net2169 SI=_01171_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[51\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75870 204660 MY CLK=clknet_leaf_2__08917_ D=_11663_ QN=_01174_ SE=net2175 SI=_01179_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[52\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78570 205740 MY CLK=clknet_leaf_2__08917_ D=_11665_ QN=_01175_ SE=net2169 SI=_01173_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[53\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78354 206820 MY CLK=clknet_leaf_2__08917_ D=_11667_ QN=_01176_ SE=net2169 SI=_01175_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[54\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77166 207630 R180 CLK=clknet_leaf_2__08917_ D=_11669_ QN=_01177_ SE=net2169 SI=_01181_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[55\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77166 208170 R180 CLK=clknet_leaf_2__08917_ D=_11671_ QN=_01178_ SE=net2175 SI=_01177_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[56\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75654 205470 R180 CLK=clknet_leaf_2__08917_ D=_11673_ QN=_01179_ SE=net2176 SI=_01185_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[57\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74466 208170 R180 CLK=clknet_leaf_2__08917_ D=_11675_ QN=_01180_ SE=net2175 SI=_01178_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[58\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78408 207090 R180 CLK=clknet_leaf_2__08917_ D=_11677_ QN=_01181_ SE=net2169 SI=_01176_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[59\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75276 208980 MY CLK=clknet_leaf_2__08917_ D=_11679_ QN=_01182_ SE=net2176 SI=_01183_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[60\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74898 208710 R180 CLK=clknet_leaf_2__08917_ D=_11681_ QN=_01183_ SE=net2176 SI=_01180_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[61\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74466 206010 R180 CLK=clknet_leaf_2__08917_ D=_11683_ QN=_01184_ SE=net2176 SI=_01212_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[62\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75114 205740 R0 CLK=clknet_leaf_2__08917_ D=_11685_ QN=_01185_ SE=net2169 SI=_01184_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[63\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73818 207630 R180 CLK=clknet_leaf_2__08917_ D=_11687_ QN=_01186_ SE=net2176 SI=_01182_ VDD=VDD VSS=VSS
inst u_regs.u_revision.g_bit\[0\].g_tie.u_cell TIEHIx1_ASAP7_75t_L 72144 197370 MX H=_11413_ VDD=VDD VSS=VSS
inst u_regs.u_revision.g_bit\[1\].g_tie.u_cell TIELOx1_ASAP7_75t_L 77220 191430 R180 L=_11430_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L 80514 182790 MX CLK=clknet_leaf_44_clk D=_12199_ QN=_01360_ SE=net2157 SI=_06966_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L 84834 186840 R0 CLK=clknet_leaf_46_clk D=_12227_ QN=_01370_ SE=net2180 SI=_01324_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L 85698 187380 R0 CLK=clknet_leaf_46_clk D=_12230_ QN=_01371_ SE=net2180 SI=_01370_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L 85914 188460 MY CLK=clknet_leaf_46_clk D=_12233_ QN=_01372_ SE=net2180 SI=_01371_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L 85590 189270 R180 CLK=clknet_leaf_46_clk D=_12236_ QN=_01373_ SE=net2180 SI=_01372_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L 86022 190350 MX CLK=clknet_leaf_46_clk D=_12239_ QN=_01374_ SE=net2180 SI=_01392_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L 84726 190890 R180 CLK=clknet_leaf_46_clk D=_12241_ QN=_01375_ SE=net2163 SI=_01270_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L 79272 184410 R180 CLK=clknet_leaf_44_clk D=_12202_ QN=_01361_ SE=net2157 SI=_01259_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L 80892 184680 MY CLK=clknet_leaf_44_clk D=_12204_ QN=_01362_ SE=net2157 SI=_01273_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L 81972 186030 MX CLK=clknet_leaf_44_clk D=_12207_ QN=_01363_ SE=net2157 SI=net8336 VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L 81756 187110 R180 CLK=clknet_leaf_46_clk D=_12210_ QN=_01364_ SE=net2180 SI=_01266_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83268 184680 MY CLK=clknet_leaf_44_clk D=_12213_ QN=_01365_ SE=net2157 SI=_01367_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L 81918 183330 MX CLK=clknet_leaf_44_clk D=_12216_ QN=_01366_ SE=net2157 SI=_01325_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L 82404 183870 R180 CLK=clknet_leaf_44_clk D=_12219_ QN=_01367_ SE=net2157 SI=_01366_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L 84024 185220 MY CLK=clknet_leaf_46_clk D=_12222_ QN=_01368_ SE=net2157 SI=_01245_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L 82242 185490 MX CLK=clknet_leaf_44_clk D=_12225_ QN=_01369_ SE=net2157 SI=_01363_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L 75870 210330 MX CLK=clknet_leaf_49_clk D=_12273_ QN=_01386_ SE=net2174 SI=_01387_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L 76410 210600 R0 CLK=clknet_leaf_49_clk D=_12276_ QN=_01387_ SE=net2174 SI=net1480 VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L 76950 209250 R180 CLK=clknet_leaf_49_clk D=_12279_ QN=_01388_ SE=net2174 SI=_01283_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L 74250 210330 MX CLK=clknet_leaf_49_clk D=_12282_ QN=_01389_ SE=net2176 SI=_01386_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L 74358 210060 R0 CLK=clknet_leaf_49_clk D=_12285_ QN=_01390_ SE=net2176 SI=_01389_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L 73386 208980 MY CLK=clknet_leaf_49_clk D=_12287_ QN=_01391_ SE=net2176 SI=_01390_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L 79758 203850 R180 CLK=clknet_leaf_49_clk D=_12247_ QN=_01377_ SE=net2164 SI=_01274_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L 82404 204120 MY CLK=clknet_leaf_51_clk D=_12250_ QN=_01378_ SE=net2164 SI=_01379_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L 81918 203850 R180 CLK=clknet_leaf_51_clk D=_12253_ QN=_01379_ SE=net2164 SI=_01301_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L 80406 206550 R180 CLK=clknet_leaf_51_clk D=_12256_ QN=_01380_ SE=net2174 SI=_01280_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L 79920 208710 MX CLK=clknet_leaf_51_clk D=_12259_ QN=_01381_ SE=net2174 SI=_01380_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L 80028 209790 MX CLK=clknet_leaf_51_clk D=_12261_ QN=_01382_ SE=net2174 SI=_01381_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L 78462 210330 MX CLK=clknet_leaf_49_clk D=_12265_ QN=_01383_ SE=net2174 SI=_01384_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L 79056 210060 R0 CLK=clknet_leaf_49_clk D=_12267_ QN=_01384_ SE=net2174 SI=_01279_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L 77760 210600 R0 CLK=clknet_leaf_49_clk D=_12271_ QN=net1480 SE=net2174 SI=net8281 VDD=VDD VSS=VSS
net _01139_ _30437_/A1 _45493_/A2 _45494_/A2 u_regs.status_copy\[16\]$_SDFF_PP0_/QN u_regs.status_copy\[18\]$_SDFF_PP0_/SI
net _01140_ _30456_/B1 _45495_/A u_regs.status_copy\[17\]$_SDFF_PP0_/QN u_regs.status_copy\[19\]$_SDFF_PP0_/SI
net _01141_ _30460_/A1 _45496_/A u_regs.status_copy\[17\]$_SDFF_PP0_/SI u_regs.status_copy\[18\]$_SDFF_PP0_/QN
net _01142_ _30465_/A1 _45497_/A u_regs.status_copy\[0\]$_SDFF_PP0_/SI u_regs.status_copy\[19\]$_SDFF_PP0_/QN
net _01143_ _30469_/A2 _30469_/A3 _45498_/A u_regs.status_copy\[20\]$_SDFF_PP0_/QN u_regs.status_primed$_DFF_P_/SI
net _01144_ _30473_/A2 _30473_/A3 _45501_/A u_regs.status_copy\[21\]$_SDFF_PP0_/QN u_regs.status_copy\[23\]$_SDFF_PP0_/SI
net _01145_ _30477_/B1 _45500_/A u_regs.status_copy\[22\]$_SDFF_PP0_/QN u_regs.status_copy\[66\]$_SDFF_PP0_/SI
net _01146_ _30481_/A1 _45503_/A u_regs.status_copy\[23\]$_SDFF_PP0_/QN u_regs.status_copy\[69\]$_SDFF_PP0_/SI
net _01147_ _30485_/A2 _30485_/A3 _45502_/A u_regs.read_error$_SDFF_PP0_/SI u_regs.status_copy\[24\]$_SDFF_PP0_/QN
net _01148_ _30489_/B1 _45505_/A u_regs.status_copy\[25\]$_SDFF_PP0_/QN u_regs.status_copy\[27\]$_SDFF_PP0_/SI
net _01149_ _30493_/B1 _45508_/A u_regs.status_copy\[26\]$_SDFF_PP0_/QN u_regs.status_copy\[30\]$_SDFF_PP0_/SI
net _01150_ _30497_/B1 _45506_/A u_regs.status_copy\[27\]$_SDFF_PP0_/QN u_regs.status_copy\[28\]$_SDFF_PP0_/SI
net _01151_ _30501_/B2 _30501_/B3 _45507_/A u_regs.status_copy\[26\]$_SDFF_PP0_/SI u_regs.status_copy\[28\]$_SDFF_PP0_/QN
net _01152_ _30505_/B1 _45511_/B u_regs.status_copy\[29\]$_SDFF_PP0_/QN u_regs.status_copy\[67\]$_SDFF_PP0_/SI
net _01153_ _30537_/B1 _45512_/B u_regs.status_copy\[30\]$_SDFF_PP0_/QN u_regs.status_copy\[31\]$_SDFF_PP0_/SI
net _01154_ _30541_/B1 _45510_/B u_regs.status_copy\[31\]$_SDFF_PP0_/QN u_regs.status_copy\[71\]$_SDFF_PP0_/SI
net _01155_ _30433_/B3 _45535_/A2 _45536_/A2 u_regs.status_copy\[21\]$_SDFF_PP0_/SI u_regs.status_copy\[32\]$_SDFF_PP0_/QN
net _01156_ _30451_/B2 _30451_/B3 _45537_/A u_regs.status_copy\[33\]$_SDFF_PP0_/QN u_regs.status_copy\[36\]$_SDFF_PP0_/SI
net _01157_ _30459_/B1 _45538_/A u_regs.status_copy\[100\]$_SDFF_PP0_/SI u_regs.status_copy\[34\]$_SDFF_PP0_/QN
net _01158_ _30465_/B2 _45539_/A u_regs.status_copy\[32\]$_SDFF_PP0_/SI u_regs.status_copy\[35\]$_SDFF_PP0_/QN
net _01159_ _30468_/A2 _30468_/A3 _45540_/A u_regs.status_copy\[36\]$_SDFF_PP0_/QN u_regs.status_copy\[97\]$_SDFF_PP0_/SI
net _01160_ _30472_/C1 _45531_/A u_regs.status_copy\[34\]$_SDFF_PP0_/SI u_regs.status_copy\[37\]$_SDFF_PP0_/QN
net _01161_ _30476_/C1 _45530_/A u_regs.status_copy\[38\]$_SDFF_PP0_/QN u_regs.status_copy\[39\]$_SDFF_PP0_/SI
net _01162_ _30480_/B1 _45533_/A u_regs.status_copy\[39\]$_SDFF_PP0_/QN u_regs.status_copy\[99\]$_SDFF_PP0_/SI
net _01163_ _30484_/B1 _45532_/A u_regs.status_copy\[35\]$_SDFF_PP0_/SI u_regs.status_copy\[40\]$_SDFF_PP0_/QN
net _01164_ _30488_/A2 _30488_/A3 _45526_/A u_regs.status_copy\[38\]$_SDFF_PP0_/SI u_regs.status_copy\[41\]$_SDFF_PP0_/QN
net _01165_ _30492_/C1 _45525_/A u_regs.status_copy\[37\]$_SDFF_PP0_/SI u_regs.status_copy\[42\]$_SDFF_PP0_/QN
net _01166_ _30496_/C1 _45527_/A u_regs.status_copy\[43\]$_SDFF_PP0_/QN u_regs.status_copy\[46\]$_SDFF_PP0_/SI
net _01167_ _30500_/C1 _45528_/A u_regs.status_copy\[41\]$_SDFF_PP0_/SI u_regs.status_copy\[44\]$_SDFF_PP0_/QN
net _01168_ _30504_/B1 _45543_/B u_regs.status_copy\[44\]$_SDFF_PP0_/SI u_regs.status_copy\[45\]$_SDFF_PP0_/QN
net _01169_ _30508_/A2 _30508_/A3 _45544_/B u_regs.status_copy\[46\]$_SDFF_PP0_/QN u_regs.status_copy\[47\]$_SDFF_PP0_/SI
net _01170_ _30540_/B1 _45542_/B u_regs.status_copy\[45\]$_SDFF_PP0_/SI u_regs.status_copy\[47\]$_SDFF_PP0_/QN
net _01171_ _30543_/B2 _45569_/A2 _45570_/A2 u_regs.status_copy\[48\]$_SDFF_PP0_/QN u_regs.status_copy\[50\]$_SDFF_PP0_/SI
net _01172_ _30544_/B2 _45571_/A u_regs.status_copy\[49\]$_SDFF_PP0_/QN u_regs.status_copy\[82\]$_SDFF_PP0_/SI
net _01173_ _30546_/A2 _30546_/A3 _45572_/A u_regs.status_copy\[50\]$_SDFF_PP0_/QN u_regs.status_copy\[52\]$_SDFF_PP0_/SI
net _01174_ _30548_/A2 _45573_/A u_regs.status_copy\[49\]$_SDFF_PP0_/SI u_regs.status_copy\[51\]$_SDFF_PP0_/QN
net _01175_ _30549_/B2 _45574_/A u_regs.status_copy\[52\]$_SDFF_PP0_/QN u_regs.status_copy\[53\]$_SDFF_PP0_/SI
net _01176_ _30550_/B2 _45561_/A u_regs.status_copy\[53\]$_SDFF_PP0_/QN u_regs.status_copy\[58\]$_SDFF_PP0_/SI
net _01177_ _30551_/B2 _30551_/B3 _45560_/A u_regs.status_copy\[54\]$_SDFF_PP0_/QN u_regs.status_copy\[55\]$_SDFF_PP0_/SI
net _01178_ _30553_/B2 _45563_/A u_regs.status_copy\[55\]$_SDFF_PP0_/QN u_regs.status_copy\[57\]$_SDFF_PP0_/SI
net _01179_ _30554_/A2 _30554_/A3 _45562_/A u_regs.status_copy\[51\]$_SDFF_PP0_/SI u_regs.status_copy\[56\]$_SDFF_PP0_/QN
net _01180_ _30556_/A2 _30556_/A3 _45556_/A u_regs.status_copy\[57\]$_SDFF_PP0_/QN u_regs.status_copy\[60\]$_SDFF_PP0_/SI
net _01181_ _30558_/A2 _30558_/A3 _45555_/A u_regs.status_copy\[54\]$_SDFF_PP0_/SI u_regs.status_copy\[58\]$_SDFF_PP0_/QN
net _01182_ _30560_/B2 _45557_/A u_regs.status_copy\[59\]$_SDFF_PP0_/QN u_regs.status_copy\[63\]$_SDFF_PP0_/SI
net _01183_ _30561_/A2 _30561_/A3 _45558_/A u_regs.status_copy\[59\]$_SDFF_PP0_/SI u_regs.status_copy\[60\]$_SDFF_PP0_/QN
net _01184_ _30563_/B2 _45567_/A u_regs.status_copy\[61\]$_SDFF_PP0_/QN u_regs.status_copy\[62\]$_SDFF_PP0_/SI
net _01185_ _30564_/A2 _30564_/A3 _45565_/A u_regs.status_copy\[56\]$_SDFF_PP0_/SI u_regs.status_copy\[62\]$_SDFF_PP0_/QN
net _01186_ _30566_/B2 _45566_/A u_regs.read_data_q\[18\]$_SDFF_PP0_/SI u_regs.status_copy\[63\]$_SDFF_PP0_/QN
net _01344_ _30823_/A _31142_/A3 _31144_/B2 u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_/QN u_regs.status_held\[74\]$_DFFE_PP_/SI
net _01345_ _30825_/A _31144_/A1 u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_/QN
net _01346_ _30827_/A u_fetch.bitmap_address_q\[3\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_/QN
net _01347_ _30829_/A _31150_/A u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_/QN u_regs.status_held\[19\]$_DFFE_PP_/SI
net _01348_ _30831_/A _31153_/A u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_/QN
net _01349_ _30833_/A _31157_/A _31158_/A u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_/QN
net _01350_ _30835_/A _31162_/A u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_/SI
net _01351_ _30837_/A _31166_/A u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_/QN u_regs.status_held\[66\]$_DFFE_PP_/SI
net _01352_ _30839_/A _31170_/A u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_/QN u_tiles.row_count_q\[5\]$_DFF_P_/SI
net _01353_ _30841_/A _31174_/B u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_/QN u_regs.status_held\[22\]$_DFFE_PP_/SI
net _01354_ _30843_/A _31178_/B1 u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_/SI
net _01355_ _30845_/A u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_/SI
net _01356_ _30847_/A _31185_/B2 _31188_/C u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_/QN
net _01357_ _30849_/A _31188_/B u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_/QN
net _01358_ _30851_/A _31192_/B u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_/QN
net _01359_ _30853_/A _31195_/A1 u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_/QN
net _01360_ _30855_/A u_regs.status_held\[15\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[0\]$_DFF_P_/QN
net _01361_ _30857_/A u_regs.status_held\[32\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[1\]$_DFF_P_/QN
net _01362_ _30859_/A _31204_/B u_regs.status_held\[100\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[2\]$_DFF_P_/QN
net _01363_ _30861_/A _31207_/B u_tiles.read_error_count_q\[3\]$_DFF_P_/QN u_tiles.read_error_count_q\[9\]$_DFF_P_/SI
net _01364_ _30863_/A _31210_/B u_regs.status_held\[98\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[4\]$_DFF_P_/QN
net _01365_ _30865_/A _31213_/B _31215_/C u_regs.status_held\[38\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[5\]$_DFF_P_/QN
net _01366_ _30867_/A _31215_/B u_tiles.read_error_count_q\[6\]$_DFF_P_/QN u_tiles.read_error_count_q\[7\]$_DFF_P_/SI
net _01367_ _30869_/A _31219_/B u_tiles.read_error_count_q\[5\]$_DFF_P_/SI u_tiles.read_error_count_q\[7\]$_DFF_P_/QN
net _01368_ _30871_/A _31222_/B hold8968/A u_tiles.read_error_count_q\[8\]$_DFF_P_/QN
net _01369_ _30873_/A _31225_/B u_regs.status_held\[48\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[9\]$_DFF_P_/QN
net _01370_ _30875_/A _31228_/A2 _31229_/C u_tiles.read_error_count_q\[10\]$_DFF_P_/QN u_tiles.read_error_count_q\[11\]$_DFF_P_/SI
net _01371_ _30877_/A _31229_/B u_tiles.read_error_count_q\[11\]$_DFF_P_/QN u_tiles.read_error_count_q\[12\]$_DFF_P_/SI
net _01372_ _30879_/A _31233_/B u_tiles.read_error_count_q\[12\]$_DFF_P_/QN u_tiles.read_error_count_q\[13\]$_DFF_P_/SI
net _01373_ _30881_/A _31236_/B u_regs.status_held\[44\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[13\]$_DFF_P_/QN
net _01374_ _30883_/A _31239_/B u_regs.status_held\[40\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[14\]$_DFF_P_/QN
net _01375_ _30885_/A _31242_/B3 u_regs.status_held\[46\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[15\]$_DFF_P_/QN
net _01377_ _30889_/A u_regs.status_held\[51\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[1\]$_DFF_P_/QN
net _01378_ _30891_/A u_act.rank1_q\[8\]$_DFF_P_/SI u_tiles.release_error_count_q\[2\]$_DFF_P_/QN
net _01379_ _30893_/A u_tiles.release_error_count_q\[2\]$_DFF_P_/SI u_tiles.release_error_count_q\[3\]$_DFF_P_/QN
net _01380_ _30895_/A u_tiles.release_error_count_q\[4\]$_DFF_P_/QN u_tiles.release_error_count_q\[5\]$_DFF_P_/SI
net _01381_ _30897_/A u_tiles.release_error_count_q\[5\]$_DFF_P_/QN u_tiles.release_error_count_q\[6\]$_DFF_P_/SI
net _01382_ _30899_/A _31260_/B u_regs.status_held\[50\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[6\]$_DFF_P_/QN
net _01383_ _30901_/A _31263_/B output1480/A u_tiles.release_error_count_q\[7\]$_DFF_P_/QN
net _01384_ _30903_/A _31266_/B u_tiles.release_error_count_q\[7\]$_DFF_P_/SI u_tiles.release_error_count_q\[8\]$_DFF_P_/QN
net _01386_ _30907_/A _31272_/B u_tiles.release_error_count_q\[10\]$_DFF_P_/QN u_tiles.release_error_count_q\[13\]$_DFF_P_/SI
net _01387_ _30909_/A _31275_/B u_tiles.release_error_count_q\[10\]$_DFF_P_/SI u_tiles.release_error_count_q\[11\]$_DFF_P_/QN
net _01388_ _30911_/A _31278_/B u_tiles.release_error_count_q\[12\]$_DFF_P_/QN u_tiles.row_count_q\[15\]$_DFF_P_/SI
net _01389_ _30913_/A _31281_/B u_tiles.release_error_count_q\[13\]$_DFF_P_/QN u_tiles.release_error_count_q\[14\]$_DFF_P_/SI
net _01390_ _30915_/A _31284_/A u_tiles.release_error_count_q\[14\]$_DFF_P_/QN u_tiles.release_error_count_q\[15\]$_DFF_P_/SI
net _01391_ _30917_/A _31287_/A2 u_regs.status_held\[62\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[15\]$_DFF_P_/QN
net _07185_ _30456_/A1 _45553_/B u_regs.fill_error$_SDFF_PP0_/SI u_regs.read_error$_SDFF_PP0_/QN
net _07186_ _30460_/C2 _45582_/B u_regs.read_data_q\[19\]$_SDFF_PP0_/SI u_regs.release_error$_SDFF_PP0_/QN
net _11413_ _30434_/A u_regs.u_revision.g_bit\[0\].g_tie.u_cell/H
net _11430_ _30450_/A u_regs.u_revision.g_bit\[1\].g_tie.u_cell/L
net _12136_ _31137_/Y _31140_/A2 _44520_/B2 _44521_/B2 _44522_/A1 _44523_/B2 _44524_/A1 _44525_/B2 _44526_/A1 _44527_/A1 _44528_/A2 _44973_/B2 _44975_/A1 _45587_/B2 rebuffer4228/A rebuffer4229/A
net _12138_ _31139_/Y _31140_/B2 _44445_/B _44474_/B _44542_/B1 _45617_/A2 rebuffer4487/A
net _12197_ _31198_/Y _31199_/A _31201_/B _31203_/A1
net _12242_ _31243_/CON rebuffer4161/A
net _12243_ _31243_/SN _31244_/B
net net1478 _30436_/B3 _45523_/B u_regs.fill_error$_SDFF_PP0_/QN u_regs.read_data_q\[5\]$_SDFF_PP0_/SI
net net1480 _30905_/A _31269_/A u_tiles.release_error_count_q\[11\]$_DFF_P_/SI u_tiles.release_error_count_q\[9\]$_DFF_P_/QN
net spare_01_06_low spare_01_06_and20/A spare_01_06_and20/B spare_01_06_and21/A spare_01_06_and21/B spare_01_06_and40/A spare_01_06_and40/B spare_01_06_and40/C spare_01_06_and40/D spare_01_06_aoi220/A1 spare_01_06_aoi220/A2 spare_01_06_aoi220/B1 spare_01_06_aoi220/B2 spare_01_06_buf0/A spare_01_06_flop0/CLK spare_01_06_flop0/D spare_01_06_inv0/A spare_01_06_inv1/A spare_01_06_nand20/A spare_01_06_nand20/B spare_01_06_nand21/A spare_01_06_nand21/B spare_01_06_nand40/A spare_01_06_nand40/B spare_01_06_nand40/C spare_01_06_nand40/D spare_01_06_nor20/A spare_01_06_nor20/B spare_01_06_nor21/A spare_01_06_nor21/B spare_01_06_nor40/A spare_01_06_nor40/B spare_01_06_nor40/C spare_01_06_nor40/D spare_01_06_nor41/A spare_01_06_nor41/B spare_01_06_nor41/C spare_01_06_nor41/D spare_01_06_nor42/A spare_01_06_nor42/B spare_01_06_nor42/C spare_01_06_nor42/D spare_01_06_nor43/A spare_01_06_nor43/B spare_01_06_nor43/C spare_01_06_nor43/D spare_01_06_oai220/A1 spare_01_06_oai220/A2 spare_01_06_oai220/B1 spare_01_06_oai220/B2 spare_01_06_or20/A spare_01_06_or20/B spare_01_06_or21/A spare_01_06_or21/B spare_01_06_tielo0/L spare_01_06_xnor20/A spare_01_06_xnor20/B spare_01_06_xor20/A spare_01_06_xor20/B
net spare_01_07_low spare_01_07_and20/A spare_01_07_and20/B spare_01_07_and21/A spare_01_07_and21/B spare_01_07_and40/A spare_01_07_and40/B spare_01_07_and40/C spare_01_07_and40/D spare_01_07_aoi220/A1 spare_01_07_aoi220/A2 spare_01_07_aoi220/B1 spare_01_07_aoi220/B2 spare_01_07_buf0/A spare_01_07_flop0/CLK spare_01_07_flop0/D spare_01_07_inv0/A spare_01_07_inv1/A spare_01_07_nand20/A spare_01_07_nand20/B spare_01_07_nand21/A spare_01_07_nand21/B spare_01_07_nand40/A spare_01_07_nand40/B spare_01_07_nand40/C spare_01_07_nand40/D spare_01_07_nor20/A spare_01_07_nor20/B spare_01_07_nor21/A spare_01_07_nor21/B spare_01_07_nor40/A spare_01_07_nor40/B spare_01_07_nor40/C spare_01_07_nor40/D spare_01_07_nor41/A spare_01_07_nor41/B spare_01_07_nor41/C spare_01_07_nor41/D spare_01_07_nor42/A spare_01_07_nor42/B spare_01_07_nor42/C spare_01_07_nor42/D spare_01_07_nor43/A spare_01_07_nor43/B spare_01_07_nor43/C spare_01_07_nor43/D spare_01_07_oai220/A1 spare_01_07_oai220/A2 spare_01_07_oai220/B1 spare_01_07_oai220/B2 spare_01_07_or20/A spare_01_07_or20/B spare_01_07_or21/A spare_01_07_or21/B spare_01_07_tielo0/L spare_01_07_xnor20/A spare_01_07_xnor20/B spare_01_07_xor20/A spare_01_07_xor20/B
net spare_02_06_low spare_02_06_and20/A spare_02_06_and20/B spare_02_06_and21/A spare_02_06_and21/B spare_02_06_and40/A spare_02_06_and40/B spare_02_06_and40/C spare_02_06_and40/D spare_02_06_aoi220/A1 spare_02_06_aoi220/A2 spare_02_06_aoi220/B1 spare_02_06_aoi220/B2 spare_02_06_buf0/A spare_02_06_flop0/CLK spare_02_06_flop0/D spare_02_06_inv0/A spare_02_06_inv1/A spare_02_06_nand20/A spare_02_06_nand20/B spare_02_06_nand21/A spare_02_06_nand21/B spare_02_06_nand40/A spare_02_06_nand40/B spare_02_06_nand40/C spare_02_06_nand40/D spare_02_06_nor20/A spare_02_06_nor20/B spare_02_06_nor21/A spare_02_06_nor21/B spare_02_06_nor40/A spare_02_06_nor40/B spare_02_06_nor40/C spare_02_06_nor40/D spare_02_06_nor41/A spare_02_06_nor41/B spare_02_06_nor41/C spare_02_06_nor41/D spare_02_06_nor42/A spare_02_06_nor42/B spare_02_06_nor42/C spare_02_06_nor42/D spare_02_06_nor43/A spare_02_06_nor43/B spare_02_06_nor43/C spare_02_06_nor43/D spare_02_06_oai220/A1 spare_02_06_oai220/A2 spare_02_06_oai220/B1 spare_02_06_oai220/B2 spare_02_06_or20/A spare_02_06_or20/B spare_02_06_or21/A spare_02_06_or21/B spare_02_06_tielo0/L spare_02_06_xnor20/A spare_02_06_xnor20/B spare_02_06_xor20/A spare_02_06_xor20/B
net spare_02_07_low spare_02_07_and20/A spare_02_07_and20/B spare_02_07_and21/A spare_02_07_and21/B spare_02_07_and40/A spare_02_07_and40/B spare_02_07_and40/C spare_02_07_and40/D spare_02_07_aoi220/A1 spare_02_07_aoi220/A2 spare_02_07_aoi220/B1 spare_02_07_aoi220/B2 spare_02_07_buf0/A spare_02_07_flop0/CLK spare_02_07_flop0/D spare_02_07_inv0/A spare_02_07_inv1/A spare_02_07_nand20/A spare_02_07_nand20/B spare_02_07_nand21/A spare_02_07_nand21/B spare_02_07_nand40/A spare_02_07_nand40/B spare_02_07_nand40/C spare_02_07_nand40/D spare_02_07_nor20/A spare_02_07_nor20/B spare_02_07_nor21/A spare_02_07_nor21/B spare_02_07_nor40/A spare_02_07_nor40/B spare_02_07_nor40/C spare_02_07_nor40/D spare_02_07_nor41/A spare_02_07_nor41/B spare_02_07_nor41/C spare_02_07_nor41/D spare_02_07_nor42/A spare_02_07_nor42/B spare_02_07_nor42/C spare_02_07_nor42/D spare_02_07_nor43/A spare_02_07_nor43/B spare_02_07_nor43/C spare_02_07_nor43/D spare_02_07_oai220/A1 spare_02_07_oai220/A2 spare_02_07_oai220/B1 spare_02_07_oai220/B2 spare_02_07_or20/A spare_02_07_or20/B spare_02_07_or21/A spare_02_07_or21/B spare_02_07_tielo0/L spare_02_07_xnor20/A spare_02_07_xnor20/B spare_02_07_xor20/A spare_02_07_xor20/B
net spare_03_05_low spare_03_05_and20/A spare_03_05_and20/B spare_03_05_and21/A spare_03_05_and21/B spare_03_05_and40/A spare_03_05_and40/B spare_03_05_and40/C spare_03_05_and40/D spare_03_05_aoi220/A1 spare_03_05_aoi220/A2 spare_03_05_aoi220/B1 spare_03_05_aoi220/B2 spare_03_05_buf0/A spare_03_05_flop0/CLK spare_03_05_flop0/D spare_03_05_inv0/A spare_03_05_inv1/A spare_03_05_nand20/A spare_03_05_nand20/B spare_03_05_nand21/A spare_03_05_nand21/B spare_03_05_nand40/A spare_03_05_nand40/B spare_03_05_nand40/C spare_03_05_nand40/D spare_03_05_nor20/A spare_03_05_nor20/B spare_03_05_nor21/A spare_03_05_nor21/B spare_03_05_nor40/A spare_03_05_nor40/B spare_03_05_nor40/C spare_03_05_nor40/D spare_03_05_nor41/A spare_03_05_nor41/B spare_03_05_nor41/C spare_03_05_nor41/D spare_03_05_nor42/A spare_03_05_nor42/B spare_03_05_nor42/C spare_03_05_nor42/D spare_03_05_nor43/A spare_03_05_nor43/B spare_03_05_nor43/C spare_03_05_nor43/D spare_03_05_oai220/A1 spare_03_05_oai220/A2 spare_03_05_oai220/B1 spare_03_05_oai220/B2 spare_03_05_or20/A spare_03_05_or20/B spare_03_05_or21/A spare_03_05_or21/B spare_03_05_tielo0/L spare_03_05_xnor20/A spare_03_05_xnor20/B spare_03_05_xor20/A spare_03_05_xor20/B
net spare_03_06_low spare_03_06_and20/A spare_03_06_and20/B spare_03_06_and21/A spare_03_06_and21/B spare_03_06_and40/A spare_03_06_and40/B spare_03_06_and40/C spare_03_06_and40/D spare_03_06_aoi220/A1 spare_03_06_aoi220/A2 spare_03_06_aoi220/B1 spare_03_06_aoi220/B2 spare_03_06_buf0/A spare_03_06_flop0/CLK spare_03_06_flop0/D spare_03_06_inv0/A spare_03_06_inv1/A spare_03_06_nand20/A spare_03_06_nand20/B spare_03_06_nand21/A spare_03_06_nand21/B spare_03_06_nand40/A spare_03_06_nand40/B spare_03_06_nand40/C spare_03_06_nand40/D spare_03_06_nor20/A spare_03_06_nor20/B spare_03_06_nor21/A spare_03_06_nor21/B spare_03_06_nor40/A spare_03_06_nor40/B spare_03_06_nor40/C spare_03_06_nor40/D spare_03_06_nor41/A spare_03_06_nor41/B spare_03_06_nor41/C spare_03_06_nor41/D spare_03_06_nor42/A spare_03_06_nor42/B spare_03_06_nor42/C spare_03_06_nor42/D spare_03_06_nor43/A spare_03_06_nor43/B spare_03_06_nor43/C spare_03_06_nor43/D spare_03_06_oai220/A1 spare_03_06_oai220/A2 spare_03_06_oai220/B1 spare_03_06_oai220/B2 spare_03_06_or20/A spare_03_06_or20/B spare_03_06_or21/A spare_03_06_or21/B spare_03_06_tielo0/L spare_03_06_xnor20/A spare_03_06_xnor20/B spare_03_06_xor20/A spare_03_06_xor20/B
net spare_03_07_low spare_03_07_and20/A spare_03_07_and20/B spare_03_07_and21/A spare_03_07_and21/B spare_03_07_and40/A spare_03_07_and40/B spare_03_07_and40/C spare_03_07_and40/D spare_03_07_aoi220/A1 spare_03_07_aoi220/A2 spare_03_07_aoi220/B1 spare_03_07_aoi220/B2 spare_03_07_buf0/A spare_03_07_flop0/CLK spare_03_07_flop0/D spare_03_07_inv0/A spare_03_07_inv1/A spare_03_07_nand20/A spare_03_07_nand20/B spare_03_07_nand21/A spare_03_07_nand21/B spare_03_07_nand40/A spare_03_07_nand40/B spare_03_07_nand40/C spare_03_07_nand40/D spare_03_07_nor20/A spare_03_07_nor20/B spare_03_07_nor21/A spare_03_07_nor21/B spare_03_07_nor40/A spare_03_07_nor40/B spare_03_07_nor40/C spare_03_07_nor40/D spare_03_07_nor41/A spare_03_07_nor41/B spare_03_07_nor41/C spare_03_07_nor41/D spare_03_07_nor42/A spare_03_07_nor42/B spare_03_07_nor42/C spare_03_07_nor42/D spare_03_07_nor43/A spare_03_07_nor43/B spare_03_07_nor43/C spare_03_07_nor43/D spare_03_07_oai220/A1 spare_03_07_oai220/A2 spare_03_07_oai220/B1 spare_03_07_oai220/B2 spare_03_07_or20/A spare_03_07_or20/B spare_03_07_or21/A spare_03_07_or21/B spare_03_07_tielo0/L spare_03_07_xnor20/A spare_03_07_xnor20/B spare_03_07_xor20/A spare_03_07_xor20/B
