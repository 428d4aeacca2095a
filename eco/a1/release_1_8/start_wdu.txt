# written by make metal-digest from build/eco/final.def: what patch_wdu.tcl reads of it
inst _30496_ INVx1_ASAP7_75t_R 79218 181440 MY A=_11551_ VDD=VDD VSS=VSS Y=_11552_
inst _30498_ OA331x1_ASAP7_75t_R 78732 181170 R180 A1=net623 A2=net624 A3=_11552_ B1=net623 B2=_10280_ B3=_07183_ C1=_11553_ VDD=VDD VSS=VSS Y=_11554_
inst _30509_ INVx1_ASAP7_75t_R 75492 182790 R180 A=_11565_ VDD=VDD VSS=VSS Y=_11566_
inst _30518_ OA332x1_ASAP7_75t_R 77436 183330 MX A1=_11568_ A2=_01140_ A3=_01140_ B1=_11573_ B2=_01188_ B3=_01188_ C1=_11574_ C2=_07184_ VDD=VDD VSS=VSS Y=_11575_
inst _30519_ NAND2x1_ASAP7_75t_R 75384 183330 R180 A=_11575_ B=_11567_ VDD=VDD VSS=VSS Y=_11576_
inst _30522_ OA222x2_ASAP7_75t_R 77166 182520 MY A1=_11568_ A2=_01141_ B1=_11573_ B2=_01189_ C1=_11574_ C2=_07185_ VDD=VDD VSS=VSS Y=_11580_
inst _31160_ OA21x2_ASAP7_75t_L 77544 177930 MX A1=_12171_ A2=_12234_ B=net7241 VDD=VDD VSS=VSS Y=_12235_
inst _31161_ INVx2_ASAP7_75t_L 78840 189000 R0 A=_12235_ VDD=VDD VSS=VSS Y=_12236_
inst _31162_ AO32x1_ASAP7_75t_R 79812 184410 MX A1=_12236_ A2=net4901 A3=_01344_ B1=_11938_ B2=_12235_ VDD=VDD VSS=VSS Y=_12237_
inst _31165_ AO32x1_ASAP7_75t_R 80028 184140 MY A1=_12236_ A2=net4901 A3=_12239_ B1=_11940_ B2=_12235_ VDD=VDD VSS=VSS Y=_12240_
inst _31169_ AO32x1_ASAP7_75t_R 80568 184140 MY A1=_12236_ A2=_12243_ A3=_12243_ B1=_11942_ B2=_12235_ VDD=VDD VSS=VSS Y=_12244_
inst _31172_ AO32x1_ASAP7_75t_R 79866 185490 MX A1=_12236_ A2=_12246_ A3=_12246_ B1=_11944_ B2=_12235_ VDD=VDD VSS=VSS Y=_12247_
inst _31176_ AO21x1_ASAP7_75t_R 80730 186300 R0 A1=_11946_ A2=_12235_ B=_12250_ VDD=VDD VSS=VSS Y=_12251_
inst _31180_ AO21x1_ASAP7_75t_R 80514 187110 R180 A1=_11948_ A2=_12235_ B=_12254_ VDD=VDD VSS=VSS Y=_12255_
inst _31184_ AO32x1_ASAP7_75t_R 79002 188190 MX A1=_12236_ A2=_12258_ A3=_12258_ B1=_11950_ B2=_12235_ VDD=VDD VSS=VSS Y=_12259_
inst _31188_ AO32x1_ASAP7_75t_R 80676 188190 R180 A1=_12236_ A2=_12262_ A3=_12262_ B1=_11952_ B2=_12235_ VDD=VDD VSS=VSS Y=_12263_
inst _31192_ AO32x1_ASAP7_75t_R 79056 189000 R0 A1=_12236_ A2=_12266_ A3=_12266_ B1=_11954_ B2=_12235_ VDD=VDD VSS=VSS Y=_12267_
inst _31196_ AO32x1_ASAP7_75t_R 79650 189810 MX A1=_12236_ A2=_12270_ A3=_12270_ B1=_11956_ B2=_12235_ VDD=VDD VSS=VSS Y=_12271_
inst _31200_ AO32x1_ASAP7_75t_R 80784 190350 R180 A1=_12236_ A2=_12274_ A3=_12274_ B1=_11958_ B2=_12235_ VDD=VDD VSS=VSS Y=_12275_
inst _31204_ AO32x1_ASAP7_75t_R 80028 191160 R0 A1=_12236_ A2=_12278_ A3=_12278_ B1=_11960_ B2=_12235_ VDD=VDD VSS=VSS Y=_12279_
inst _31208_ AO32x1_ASAP7_75t_L 80730 190620 MY A1=_12236_ A2=_12282_ A3=_12282_ B1=_11962_ B2=_12235_ VDD=VDD VSS=VSS Y=_12283_
inst _31212_ AO32x1_ASAP7_75t_L 77598 190620 R0 A1=_12236_ A2=_12286_ A3=_12286_ B1=_11964_ B2=_12235_ VDD=VDD VSS=VSS Y=_12287_
inst _31214_ AO332x1_ASAP7_75t_L 77328 191430 MX A1=_11966_ A2=_12285_ A3=_12285_ B1=_12236_ B2=_01358_ B3=_12288_ C1=_11966_ C2=_12235_ VDD=VDD VSS=VSS Y=_12289_
inst _31217_ AO32x1_ASAP7_75t_L 77922 191430 R180 A1=_12236_ A2=net4901 A3=_12291_ B1=_11968_ B2=_12235_ VDD=VDD VSS=VSS Y=_12292_
inst _31219_ OR2x2_ASAP7_75t_L 129330 155520 MY A=_07203_ B=_01360_ VDD=VDD VSS=VSS Y=_12294_
inst _31220_ OA211x2_ASAP7_75t_R 128682 155520 MY A1=_11970_ A2=_12293_ B=net6163 C=_12294_ VDD=VDD VSS=VSS Y=_12295_
inst _31221_ INVx1_ASAP7_75t_R 88506 182790 R180 A=_12294_ VDD=VDD VSS=VSS Y=_12296_
inst _31222_ OR2x2_ASAP7_75t_L 88668 182790 R180 A=_12294_ B=_01361_ VDD=VDD VSS=VSS Y=_12297_
inst _31263_ FAx1_ASAP7_75t_L 100494 158760 R0 A=net3444 B=net3443 CI=_01376_ CON=_12338_ SN=_12339_ VDD=VDD VSS=VSS
inst _31264_ AND2x2_ASAP7_75t_R 100170 157680 MY A=_12339_ B=net6157 VDD=VDD VSS=VSS Y=_12340_
inst rebuffer4831 BUFx2_ASAP7_75t_L 100602 159030 R180 A=_12338_ VDD=VDD VSS=VSS Y=net4831
inst spare_01_06_and20 AND2x2_ASAP7_75t_L 57024 179550 MX A=spare_01_06_low B=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nand40 NAND4xp75_ASAP7_75t_L 61128 178740 R0 A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor40 NOR4xp75_ASAP7_75t_L 58590 179550 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor41 NOR4xp75_ASAP7_75t_L 59238 176850 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor42 NOR4xp75_ASAP7_75t_L 60264 179280 R0 A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor43 NOR4xp75_ASAP7_75t_L 60264 176850 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_and20 AND2x2_ASAP7_75t_L 56754 207900 R0 A=spare_01_07_low B=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nand40 NAND4xp75_ASAP7_75t_L 60858 207090 MX A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor40 NOR4xp75_ASAP7_75t_L 59076 207900 R0 A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor41 NOR4xp75_ASAP7_75t_L 59508 204930 MX A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor42 NOR4xp75_ASAP7_75t_L 59994 207630 MX A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor43 NOR4xp75_ASAP7_75t_L 60102 205470 R180 A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_or20 OR2x2_ASAP7_75t_L 57078 207900 MY A=spare_01_07_low B=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_and20 AND2x2_ASAP7_75t_L 84402 149850 MX A=spare_02_05_low B=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_and21 AND2x2_ASAP7_75t_L 84078 149850 R180 A=spare_02_05_low B=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_and40 AND4x1_ASAP7_75t_L 88074 149580 MY A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nand40 NAND4xp75_ASAP7_75t_L 87750 149850 MX A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nor40 NOR4xp75_ASAP7_75t_L 86508 149580 R0 A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nor41 NOR4xp75_ASAP7_75t_L 86238 149850 MX A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nor42 NOR4xp75_ASAP7_75t_L 87318 149580 R0 A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nor43 NOR4xp75_ASAP7_75t_L 86994 149850 MX A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_or20 OR2x2_ASAP7_75t_L 84672 149580 MY A=spare_02_05_low B=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_and20 AND2x2_ASAP7_75t_L 84402 178470 R180 A=spare_02_06_low B=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_and40 AND4x1_ASAP7_75t_L 88074 177930 MX A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor40 NOR4xp75_ASAP7_75t_L 86184 178200 R0 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor41 NOR4xp75_ASAP7_75t_L 86346 177930 MX A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor42 NOR4xp75_ASAP7_75t_L 86940 178200 R0 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor43 NOR4xp75_ASAP7_75t_L 87102 177930 MX A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_or20 OR2x2_ASAP7_75t_L 85158 178200 R0 A=spare_02_06_low B=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_and20 AND2x2_ASAP7_75t_L 84834 204660 R0 A=spare_02_07_low B=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nand40 NAND4xp75_ASAP7_75t_L 88668 204660 R0 A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor40 NOR4xp75_ASAP7_75t_L 86130 204660 R0 A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor41 NOR4xp75_ASAP7_75t_L 85914 204930 R180 A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor42 NOR4xp75_ASAP7_75t_L 87804 204930 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor43 NOR4xp75_ASAP7_75t_L 86616 204390 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_05_or20 OR2x2_ASAP7_75t_L 113616 149580 R0 A=spare_03_05_low B=spare_03_05_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_and40 AND4x1_ASAP7_75t_L 116424 177930 MX A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor40 NOR4xp75_ASAP7_75t_L 114534 178200 R0 A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor41 NOR4xp75_ASAP7_75t_L 114804 177930 MX A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor42 NOR4xp75_ASAP7_75t_L 115290 178200 R0 A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor43 NOR4xp75_ASAP7_75t_L 115560 177930 MX A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 79488 184950 MX CLK=clknet_leaf_33_clk D=_12237_ QN=_01344_ SE=net2108 SI=_01346_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 81594 190350 R180 CLK=clknet_leaf_36_clk D=_12275_ QN=_01354_ SE=net2111 SI=_01296_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 79758 191430 MX CLK=clknet_leaf_34_clk D=_12279_ QN=_01355_ SE=net2123 SI=_01298_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 81054 190890 MX CLK=clknet_leaf_34_clk D=_12283_ QN=_01356_ SE=net2111 SI=_01297_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 74250 190620 R0 CLK=clknet_leaf_32_clk D=_12287_ QN=_01357_ SE=net2115 SI=_01251_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 76626 191160 R0 CLK=clknet_leaf_34_clk D=_12290_ QN=_01358_ SE=net2123 SI=_01379_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 77760 191970 R180 CLK=clknet_leaf_34_clk D=_12292_ QN=_01359_ SE=net2123 SI=_01252_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 80082 183330 R180 CLK=clknet_leaf_33_clk D=_12240_ QN=_01345_ SE=net2108 SI=_01326_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 80568 183870 MX CLK=clknet_leaf_33_clk D=_12244_ QN=_01346_ SE=net2108 SI=_01345_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 78948 186030 R180 CLK=clknet_leaf_33_clk D=_12247_ QN=_01347_ SE=net2125 SI=_01244_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 80028 186570 R180 CLK=clknet_leaf_33_clk D=_12251_ QN=_01348_ SE=net2124 SI=_01347_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 79164 187110 MX CLK=clknet_leaf_34_clk D=_12255_ QN=_01349_ SE=net2124 SI=_01248_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 78624 187920 R0 CLK=clknet_leaf_34_clk D=_12259_ QN=_01350_ SE=net2124 SI=_01352_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 80568 188460 MY CLK=clknet_leaf_34_clk D=_12263_ QN=_01351_ SE=net2124 SI=_01245_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 78462 189270 MX CLK=clknet_leaf_34_clk D=_12267_ QN=_01352_ SE=net2124 SI=_01353_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 78786 190080 MY CLK=clknet_leaf_34_clk D=_12271_ QN=_01353_ SE=net2124 SI=_01250_ VDD=VDD VSS=VSS
inst u_regs.fill_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77814 187110 MX CLK=clknet_leaf_1_pclk D=_26664_ QN=_07183_ SE=net2110 SI=_01115_ VDD=VDD VSS=VSS
inst u_regs.release_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74520 194940 R0 CLK=clknet_leaf_2_pclk D=_26723_ QN=_07185_ SE=net2110 SI=_07253_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[16\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78030 182790 R180 CLK=clknet_leaf_4__08918_ D=_11731_ QN=_01139_ SE=net2110 SI=net9661 VDD=VDD VSS=VSS
inst u_regs.status_copy\[17\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77652 184680 R0 CLK=clknet_leaf_2__08918_ D=_11733_ QN=_01140_ SE=net2110 SI=_01123_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[18\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79380 182790 MX CLK=clknet_leaf_4__08918_ D=_11735_ QN=_01141_ SE=net2120 SI=_01139_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[19\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76086 184950 MX CLK=clknet_leaf_2__08918_ D=_11737_ QN=_01142_ SE=net2107 SI=_01143_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[20\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76680 185490 MX CLK=clknet_leaf_2__08918_ D=_11739_ QN=_01143_ SE=net2125 SI=_01146_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[21\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80892 187650 MX CLK=clknet_leaf_4__08918_ D=_11741_ QN=_01144_ SE=net2124 SI=_01193_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[22\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75816 188460 R0 CLK=clknet_leaf_2__08918_ D=_11743_ QN=_01145_ SE=net2124 SI=_01147_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[23\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76464 186300 MY CLK=clknet_leaf_2__08918_ D=_11745_ QN=_01146_ SE=net2125 SI=_01161_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[24\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74574 187650 R180 CLK=clknet_leaf_2__08918_ D=_11747_ QN=_01147_ SE=net2124 SI=_01132_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[25\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74520 190350 R180 CLK=clknet_leaf_3__08918_ D=_11749_ QN=_01148_ SE=net2115 SI=_01151_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[26\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72360 191160 R0 CLK=clknet_leaf_0__08918_ D=_11751_ QN=_01149_ SE=net2087 SI=_01150_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[27\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73710 191160 MY CLK=clknet_leaf_0__08918_ D=_11753_ QN=_01150_ SE=net2087 SI=_01153_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[28\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75330 190890 R180 CLK=clknet_leaf_3__08918_ D=_11755_ QN=_01151_ SE=net2115 SI=_01211_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[29\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76032 192780 R0 CLK=clknet_leaf_3__08918_ D=_11757_ QN=_01152_ SE=net2115 SI=_01201_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[30\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73278 191970 MX CLK=clknet_leaf_0__08918_ D=_11759_ QN=_01153_ SE=net2087 SI=_01197_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[31\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74304 192510 R180 CLK=clknet_leaf_0__08918_ D=_11761_ QN=_01154_ SE=net2115 SI=_01133_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[32\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 83484 183060 MY CLK=clknet_leaf_4__08918_ D=_11763_ QN=_01155_ SE=net2110 SI=_01188_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[33\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 82728 183330 R180 CLK=clknet_leaf_4__08918_ D=_11765_ QN=_01156_ SE=net2110 SI=_01155_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[34\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81864 183060 MY CLK=clknet_leaf_4__08918_ D=_11767_ QN=_01157_ SE=net2114 SI=_01156_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[35\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81918 183870 R180 CLK=clknet_leaf_4__08918_ D=_11769_ QN=_01158_ SE=net2114 SI=_01191_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[36\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81486 184140 MY CLK=clknet_leaf_4__08918_ D=_11771_ QN=_01159_ SE=net2114 SI=_01158_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[37\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81324 185760 MY CLK=clknet_leaf_4__08918_ D=_11773_ QN=_01160_ SE=net2114 SI=_01224_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[38\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 83052 186840 MY CLK=clknet_leaf_4__08918_ D=_11775_ QN=_01161_ SE=net2111 SI=_01165_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[39\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81432 184680 MY CLK=clknet_leaf_4__08918_ D=_11777_ QN=_01162_ SE=net2114 SI=_01159_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[40\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81702 186300 MY CLK=clknet_leaf_4__08918_ D=_11779_ QN=_01163_ SE=net2111 SI=_01192_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[41\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 82242 187650 R180 CLK=clknet_leaf_4__08918_ D=_11781_ QN=_01164_ SE=net2111 SI=_01144_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[42\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 84132 188730 MX CLK=clknet_leaf_4__08918_ D=_11783_ QN=_01165_ SE=net2112 SI=_01170_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[43\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 82458 188460 MY CLK=clknet_leaf_4__08918_ D=_11785_ QN=_01166_ SE=net2111 SI=_01164_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[44\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80892 189270 R180 CLK=clknet_leaf_3__08918_ D=_11787_ QN=_01167_ SE=net2111 SI=_01196_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[45\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 83160 189270 R180 CLK=clknet_leaf_4__08918_ D=_11789_ QN=_01168_ SE=net2112 SI=_01166_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[46\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 83322 189810 R180 CLK=clknet_leaf_3__08918_ D=_11791_ QN=_01169_ SE=net2112 SI=_01195_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[47\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 83322 189540 MY CLK=clknet_leaf_4__08918_ D=_11793_ QN=_01170_ SE=net2112 SI=_01168_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[48\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74682 194130 R180 CLK=clknet_leaf_0__08918_ D=_11795_ QN=_01171_ SE=net2115 SI=_01154_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[49\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73926 196020 MY CLK=clknet_leaf_0__08918_ D=_11797_ QN=_01172_ SE=net2121 SI=_01208_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[50\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76410 196560 MY CLK=clknet_leaf_3__08918_ D=_11799_ QN=_01173_ SE=net2121 SI=_01207_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[51\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75924 196830 MX CLK=clknet_leaf_1__08918_ D=_11801_ QN=_01174_ SE=net2121 SI=_01175_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[52\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74520 196830 MX CLK=clknet_leaf_1__08918_ D=_11803_ QN=_01175_ SE=net2121 SI=_01183_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[53\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72414 194940 R0 CLK=clknet_leaf_0__08918_ D=_11805_ QN=_01176_ SE=net2122 SI=_01177_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[54\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71280 197370 MX CLK=clknet_leaf_0__08918_ D=_11807_ QN=_01177_ SE=net2122 SI=_01179_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[55\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72252 196560 R0 CLK=clknet_leaf_0__08918_ D=_11809_ QN=_01178_ SE=net2122 SI=_01203_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[56\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70632 196560 R0 CLK=clknet_leaf_0__08918_ D=_11811_ QN=_01179_ SE=net2122 SI=_01178_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[57\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72738 198450 MX CLK=clknet_leaf_1__08918_ D=_11813_ QN=_01180_ SE=net2121 SI=_01182_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[58\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 69930 200070 MX CLK=clknet_leaf_1__08918_ D=_11815_ QN=_01181_ SE=net2088 SI=net9557 VDD=VDD VSS=VSS
inst u_regs.status_copy\[59\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73764 198180 R0 CLK=clknet_leaf_1__08918_ D=_11817_ QN=_01182_ SE=net2121 SI=_01205_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[60\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70956 199800 MY CLK=clknet_leaf_1__08918_ D=_11819_ QN=_01183_ SE=net2123 SI=_01180_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[61\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71820 200880 R0 CLK=clknet_leaf_1__08918_ D=_11821_ QN=_01184_ SE=net2088 SI=_01213_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[62\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72468 202230 R180 CLK=clknet_leaf_1__08918_ D=_11823_ QN=_01185_ SE=net2121 SI=_01186_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[63\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72414 201420 R0 CLK=clknet_leaf_1__08918_ D=_11825_ QN=_01186_ SE=net2088 SI=_01184_ VDD=VDD VSS=VSS
inst u_regs.u_revision.g_bit\[0\].g_tie.u_cell TIEHIx1_ASAP7_75t_L 79380 181440 MY H=_11551_ VDD=VDD VSS=VSS
inst u_regs.u_revision.g_bit\[1\].g_tie.u_cell TIELOx1_ASAP7_75t_L 75654 182790 R180 L=_11565_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[0\]$_DFF_P_ SDFHx2_ASAP7_75t_L 128358 155250 MX CLK=clknet_leaf_22_clk D=_12295_ QN=_01360_ SE=net2052 SI=net7689 VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L 88830 187650 R180 CLK=clknet_leaf_36_clk D=_12324_ QN=_01370_ SE=net2111 SI=_01266_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L 88182 188460 MY CLK=clknet_leaf_36_clk D=_12326_ QN=_01371_ SE=net2111 SI=_01370_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L 87210 188730 R180 CLK=clknet_leaf_36_clk D=_12329_ QN=_01372_ SE=net2111 SI=_01373_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L 86940 189540 MY CLK=clknet_leaf_36_clk D=_12332_ QN=_01373_ SE=net2111 SI=_01270_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L 86994 190620 MY CLK=clknet_leaf_36_clk D=_12335_ QN=_01374_ SE=net2111 SI=_01368_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L 85752 190890 MX CLK=clknet_leaf_36_clk D=_12337_ QN=_01375_ SE=net2111 SI=_01374_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L 87372 183060 MY CLK=clknet_leaf_33_clk D=_12299_ QN=_01361_ SE=net2108 SI=_01293_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L 84780 184410 MX CLK=clknet_leaf_33_clk D=_12301_ QN=_01362_ SE=net2108 SI=_07199_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L 87210 183870 MX CLK=clknet_leaf_33_clk D=_12304_ QN=_01363_ SE=net2114 SI=_01361_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L 88938 184680 MY CLK=clknet_leaf_33_clk D=_12307_ QN=_01364_ SE=net2114 SI=_01260_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L 87534 184950 MX CLK=clknet_leaf_33_clk D=_12309_ QN=_01365_ SE=net2114 SI=_01264_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L 89856 185490 R180 CLK=clknet_leaf_36_clk D=_12311_ QN=_01366_ SE=net2114 SI=_01367_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L 89694 186300 MY CLK=clknet_leaf_36_clk D=_12314_ QN=_01367_ SE=net2114 SI=_01263_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L 87264 186030 MX CLK=clknet_leaf_36_clk D=_12317_ QN=_01368_ SE=net2114 SI=_01397_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L 86508 187110 R180 CLK=clknet_leaf_36_clk D=_12320_ QN=_01369_ SE=net2111 SI=_01398_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L 68256 198990 R180 CLK=clknet_leaf_35_clk D=_12369_ QN=_01386_ SE=net2122 SI=_01283_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L 70470 199260 MY CLK=clknet_leaf_35_clk D=_12372_ QN=_01387_ SE=net2123 SI=_01285_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L 73656 199260 MY CLK=clknet_leaf_35_clk D=_12375_ QN=_01388_ SE=net2121 SI=_01286_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L 74304 200610 R180 CLK=clknet_leaf_35_clk D=_12378_ QN=_01389_ SE=net2121 SI=_01315_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L 73440 202500 MY CLK=clknet_leaf_35_clk D=_12381_ QN=_01390_ SE=net2121 SI=_01287_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L 73926 201690 MX CLK=clknet_leaf_35_clk D=_12383_ QN=_01391_ SE=net2121 SI=_01288_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L 82836 194400 R0 CLK=clknet_leaf_36_clk D=_12344_ QN=_01377_ SE=net2111 SI=_01405_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L 78948 194400 MY CLK=clknet_leaf_34_clk D=_12347_ QN=_01378_ SE=net2115 SI=_01302_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L 77598 194400 R0 CLK=clknet_leaf_34_clk D=_12350_ QN=_01379_ SE=net2115 SI=_01303_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L 76842 193860 R0 CLK=clknet_leaf_34_clk D=_12353_ QN=_01380_ SE=net2115 SI=_01275_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L 71280 194130 R180 CLK=clknet_leaf_32_clk D=_12356_ QN=_01381_ SE=net2087 SI=_01249_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L 69336 194670 MX CLK=clknet_leaf_32_clk D=_12359_ QN=_01382_ SE=net2087 SI=_01278_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L 70362 195480 MY CLK=clknet_leaf_32_clk D=_12361_ QN=_01383_ SE=net2122 SI=_01281_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L 69174 196560 R0 CLK=clknet_leaf_32_clk D=_12364_ QN=_01384_ SE=net2122 SI=_01280_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L 69120 197910 MX CLK=clknet_leaf_32_clk D=_12367_ QN=_01385_ SE=net2122 SI=_01384_ VDD=VDD VSS=VSS
net _01139_ _30499_/A1 _45357_/A2 _45358_/A2 u_regs.status_copy\[16\]$_SDFF_PP0_/QN u_regs.status_copy\[18\]$_SDFF_PP0_/SI
net _01140_ _30518_/A2 _30518_/A3 _45359_/A u_regs.status_copy\[17\]$_SDFF_PP0_/QN u_regs.status_copy\[6\]$_SDFF_PP0_/SI
net _01141_ _30522_/A2 _45360_/A u_regs.status_copy\[18\]$_SDFF_PP0_/QN u_regs.status_primed$_DFF_P_/SI
net _01142_ _30536_/B1 _45361_/A u_regs.status_copy\[19\]$_SDFF_PP0_/QN u_regs.status_copy\[5\]$_SDFF_PP0_/SI
net _01143_ _30540_/B2 _30540_/B3 _45362_/A u_regs.status_copy\[19\]$_SDFF_PP0_/SI u_regs.status_copy\[20\]$_SDFF_PP0_/QN
net _01144_ _30544_/B1 _45348_/A u_regs.status_copy\[21\]$_SDFF_PP0_/QN u_regs.status_copy\[41\]$_SDFF_PP0_/SI
net _01145_ _30548_/B1 _45347_/A u_regs.status_copy\[22\]$_SDFF_PP0_/QN u_regs.status_copy\[2\]$_SDFF_PP0_/SI
net _01146_ _30552_/A2 _30552_/A3 _45350_/A u_regs.status_copy\[20\]$_SDFF_PP0_/SI u_regs.status_copy\[23\]$_SDFF_PP0_/QN
net _01147_ _30556_/B1 _45349_/A u_regs.status_copy\[22\]$_SDFF_PP0_/SI u_regs.status_copy\[24\]$_SDFF_PP0_/QN
net _01148_ _30560_/B1 _45343_/A u_regs.status_copy\[25\]$_SDFF_PP0_/QN u_regs.status_copy\[73\]$_SDFF_PP0_/SI
net _01149_ _30564_/B2 _30564_/B3 _45342_/A u_regs.status_copy\[14\]$_SDFF_PP0_/SI u_regs.status_copy\[26\]$_SDFF_PP0_/QN
net _01150_ _30568_/A2 _30568_/A3 _45344_/A u_regs.status_copy\[26\]$_SDFF_PP0_/SI u_regs.status_copy\[27\]$_SDFF_PP0_/QN
net _01151_ _30572_/B1 _45345_/A u_regs.status_copy\[25\]$_SDFF_PP0_/SI u_regs.status_copy\[28\]$_SDFF_PP0_/QN
net _01152_ _30576_/A2 _30576_/A3 _45354_/A u_regs.status_copy\[29\]$_SDFF_PP0_/QN u_regs.status_copy\[77\]$_SDFF_PP0_/SI
net _01153_ _30580_/B1 _45352_/A u_regs.status_copy\[27\]$_SDFF_PP0_/SI u_regs.status_copy\[30\]$_SDFF_PP0_/QN
net _01154_ _30584_/A2 _30584_/A3 _45353_/A u_regs.status_copy\[31\]$_SDFF_PP0_/QN u_regs.status_copy\[48\]$_SDFF_PP0_/SI
net _01155_ _30495_/B3 _45375_/A2 _45376_/A2 u_regs.status_copy\[32\]$_SDFF_PP0_/QN u_regs.status_copy\[33\]$_SDFF_PP0_/SI
net _01156_ _30510_/B2 _45377_/A u_regs.status_copy\[33\]$_SDFF_PP0_/QN u_regs.status_copy\[34\]$_SDFF_PP0_/SI
net _01157_ _30521_/C2 _45378_/A u_regs.status_copy\[34\]$_SDFF_PP0_/QN u_regs.status_copy\[68\]$_SDFF_PP0_/SI
net _01158_ _30536_/A2 _30536_/A3 _45379_/A u_regs.status_copy\[35\]$_SDFF_PP0_/QN u_regs.status_copy\[36\]$_SDFF_PP0_/SI
net _01159_ _30539_/B2 _30539_/B3 _45380_/A u_regs.status_copy\[36\]$_SDFF_PP0_/QN u_regs.status_copy\[39\]$_SDFF_PP0_/SI
net _01160_ _30543_/B2 _30543_/B3 _45388_/A u_regs.status_copy\[37\]$_SDFF_PP0_/QN u_regs.status_copy\[69\]$_SDFF_PP0_/SI
net _01161_ _30547_/B2 _45387_/A u_regs.status_copy\[23\]$_SDFF_PP0_/SI u_regs.status_copy\[38\]$_SDFF_PP0_/QN
net _01162_ _30551_/B2 _30551_/B3 _45390_/A u_regs.status_copy\[101\]$_SDFF_PP0_/SI u_regs.status_copy\[39\]$_SDFF_PP0_/QN
net _01163_ _30555_/B2 _45389_/A u_regs.status_copy\[40\]$_SDFF_PP0_/QN u_regs.status_copy\[71\]$_SDFF_PP0_/SI
net _01164_ _30559_/B2 _30559_/B3 _45383_/A u_regs.status_copy\[41\]$_SDFF_PP0_/QN u_regs.status_copy\[43\]$_SDFF_PP0_/SI
net _01165_ _30563_/A1 _45382_/A u_regs.status_copy\[38\]$_SDFF_PP0_/SI u_regs.status_copy\[42\]$_SDFF_PP0_/QN
net _01166_ _30567_/B1 _45384_/A u_regs.status_copy\[43\]$_SDFF_PP0_/QN u_regs.status_copy\[45\]$_SDFF_PP0_/SI
net _01167_ _30571_/C1 _45385_/A u_regs.status_copy\[44\]$_SDFF_PP0_/QN u_regs.status_copy\[72\]$_SDFF_PP0_/SI
net _01168_ _30575_/B1 _45393_/B u_regs.status_copy\[45\]$_SDFF_PP0_/QN u_regs.status_copy\[47\]$_SDFF_PP0_/SI
net _01169_ _30579_/B1 _45394_/B u_regs.read_data_q\[6\]$_SDFF_PP0_/SI u_regs.status_copy\[46\]$_SDFF_PP0_/QN
net _01170_ _30583_/B1 _45392_/B u_regs.status_copy\[42\]$_SDFF_PP0_/SI u_regs.status_copy\[47\]$_SDFF_PP0_/QN
net _01171_ _30586_/B2 _45404_/A2 _45405_/A2 u_regs.status_copy\[48\]$_SDFF_PP0_/QN u_regs.status_copy\[85\]$_SDFF_PP0_/SI
net _01172_ _30587_/B2 _45406_/A u_regs.status_copy\[49\]$_SDFF_PP0_/QN u_regs.status_copy\[80\]$_SDFF_PP0_/SI
net _01173_ _30589_/A2 _30589_/A3 _45407_/A u_regs.status_copy\[50\]$_SDFF_PP0_/QN u_regs.status_copy\[88\]$_SDFF_PP0_/SI
net _01174_ _30591_/B2 _45408_/A u_regs.read_data_q\[18\]$_SDFF_PP0_/SI u_regs.status_copy\[51\]$_SDFF_PP0_/QN
net _01175_ _30592_/B2 _45409_/A u_regs.status_copy\[51\]$_SDFF_PP0_/SI u_regs.status_copy\[52\]$_SDFF_PP0_/QN
net _01176_ _30593_/B2 _45417_/A u_regs.status_copy\[53\]$_SDFF_PP0_/QN u_regs.status_copy\[79\]$_SDFF_PP0_/SI
net _01177_ _30594_/A2 _30594_/A3 _45416_/A u_regs.status_copy\[53\]$_SDFF_PP0_/SI u_regs.status_copy\[54\]$_SDFF_PP0_/QN
net _01178_ _30596_/B2 _45419_/A u_regs.status_copy\[55\]$_SDFF_PP0_/QN u_regs.status_copy\[56\]$_SDFF_PP0_/SI
net _01179_ _30597_/A2 _30597_/A3 _45418_/A u_regs.status_copy\[54\]$_SDFF_PP0_/SI u_regs.status_copy\[56\]$_SDFF_PP0_/QN
net _01180_ _30616_/B2 _30616_/B3 _45412_/A u_regs.status_copy\[57\]$_SDFF_PP0_/QN u_regs.status_copy\[60\]$_SDFF_PP0_/SI
net _01181_ _30618_/B2 _45411_/A u_regs.status_copy\[58\]$_SDFF_PP0_/QN u_regs.status_copy\[89\]$_SDFF_PP0_/SI
net _01182_ _30620_/B2 _45413_/A u_regs.status_copy\[57\]$_SDFF_PP0_/SI u_regs.status_copy\[59\]$_SDFF_PP0_/QN
net _01183_ _30621_/A2 _30621_/A3 _45414_/A u_regs.status_copy\[52\]$_SDFF_PP0_/SI u_regs.status_copy\[60\]$_SDFF_PP0_/QN
net _01184_ _30623_/B2 _45422_/B u_regs.status_copy\[61\]$_SDFF_PP0_/QN u_regs.status_copy\[63\]$_SDFF_PP0_/SI
net _01185_ _30624_/A2 _30624_/A3 _45423_/B u_regs.status_copy\[62\]$_SDFF_PP0_/QN u_regs.status_copy\[95\]$_SDFF_PP0_/SI
net _01186_ _30626_/B2 _45421_/B u_regs.status_copy\[62\]$_SDFF_PP0_/SI u_regs.status_copy\[63\]$_SDFF_PP0_/QN
net _01344_ _30866_/A _31162_/A3 _31164_/B2 u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_/QN u_regs.status_held\[19\]$_DFFE_PP_/SI
net _01345_ _30868_/A _31164_/A1 u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_/SI
net _01346_ _30870_/A u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_/QN
net _01347_ _30872_/A _31170_/B u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_/SI
net _01348_ _30874_/A _31173_/B u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_/QN u_regs.u_presetn_sync.stage2_q$_DFF_P_/SI
net _01349_ _30876_/A _31177_/B _31178_/A u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_/QN u_regs.status_held\[20\]$_DFFE_PP_/SI
net _01350_ _30878_/A _31182_/B u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_/QN u_regs.status_held\[23\]$_DFFE_PP_/SI
net _01351_ _30880_/A _31186_/B u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_/QN u_regs.status_held\[21\]$_DFFE_PP_/SI
net _01352_ _30882_/A _31190_/B u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_/QN
net _01353_ _30884_/A _31194_/B u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_/QN
net _01354_ _30886_/A _31198_/B u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_/QN u_tiles.row_count_q\[12\]$_DFF_P_/SI
net _01355_ _30888_/A _31202_/B u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_/QN u_regs.status_held\[28\]$_DFFE_PP_/SI
net _01356_ _30890_/A _31206_/B u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_/QN u_regs.status_held\[75\]$_DFFE_PP_/SI
net _01357_ _30892_/A _31210_/B u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_/QN u_regs.status_held\[29\]$_DFFE_PP_/SI
net _01358_ _30894_/A _31214_/B2 _31216_/C2 u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_/QN u_regs.status_held\[30\]$_DFFE_PP_/SI
net _01359_ _30896_/A _31216_/B1 u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_/QN u_regs.status_held\[25\]$_DFFE_PP_/SI
net _01360_ _30898_/A _31219_/B hold11168/A u_tiles.read_error_count_q\[0\]$_DFF_P_/QN
net _01361_ _30900_/A _31222_/B u_tiles.read_error_count_q\[1\]$_DFF_P_/QN u_tiles.read_error_count_q\[3\]$_DFF_P_/SI
net _01362_ _30902_/A _31225_/B u_regs.status_held\[102\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[2\]$_DFF_P_/QN
net _01363_ _30904_/A _31228_/B u_regs.status_held\[35\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[3\]$_DFF_P_/QN
net _01364_ _30906_/A _31231_/B u_regs.status_held\[39\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[4\]$_DFF_P_/QN
net _01365_ _30908_/A _31234_/A1 _31235_/C u_regs.status_held\[37\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[5\]$_DFF_P_/QN
net _01366_ _30910_/A _31235_/B u_tiles.read_error_count_q\[6\]$_DFF_P_/QN u_tiles.row_count_q\[5\]$_DFF_P_/SI
net _01367_ _30912_/A _31238_/B u_tiles.read_error_count_q\[6\]$_DFF_P_/SI u_tiles.read_error_count_q\[7\]$_DFF_P_/QN
net _01368_ _30914_/A _31241_/B u_tiles.read_error_count_q\[14\]$_DFF_P_/SI u_tiles.read_error_count_q\[8\]$_DFF_P_/QN
net _01369_ _30916_/A _31244_/B u_regs.status_held\[42\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[9\]$_DFF_P_/QN
net _01370_ _30918_/A _31250_/C u_tiles.read_error_count_q\[10\]$_DFF_P_/QN u_tiles.read_error_count_q\[11\]$_DFF_P_/SI
net _01371_ _30920_/A _31250_/B u_regs.status_held\[38\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[11\]$_DFF_P_/QN
net _01372_ _30922_/A _31253_/B u_regs.status_held\[41\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[12\]$_DFF_P_/QN
net _01373_ _30924_/A _31256_/B u_tiles.read_error_count_q\[12\]$_DFF_P_/SI u_tiles.read_error_count_q\[13\]$_DFF_P_/QN
net _01374_ _30926_/A _31259_/B u_tiles.read_error_count_q\[14\]$_DFF_P_/QN u_tiles.read_error_count_q\[15\]$_DFF_P_/SI
net _01375_ _30928_/A _31262_/B3 u_regs.status_held\[46\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[15\]$_DFF_P_/QN
net _01377_ _30931_/A u_tiles.release_error_count_q\[1\]$_DFF_P_/QN u_tiles.row_count_q\[15\]$_DFF_P_/SI
net _01378_ _30933_/A u_regs.status_held\[80\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[2\]$_DFF_P_/QN
net _01379_ _30935_/A u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[3\]$_DFF_P_/QN
net _01380_ _30937_/A u_regs.status_held\[78\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[4\]$_DFF_P_/QN
net _01381_ _30939_/A u_regs.status_held\[53\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[5\]$_DFF_P_/QN
net _01382_ _30941_/A u_regs.status_held\[55\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[6\]$_DFF_P_/QN
net _01383_ _30943_/A _31285_/B2 u_ingress.good_fill_count_q\[7\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[7\]$_DFF_P_/QN
net _01384_ _30945_/A u_tiles.release_error_count_q\[8\]$_DFF_P_/QN u_tiles.release_error_count_q\[9\]$_DFF_P_/SI
net _01385_ _30947_/A _31289_/B u_regs.status_held\[59\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[9\]$_DFF_P_/QN
net _01386_ _30949_/A _31292_/B u_fetch.bitmap_address_q\[7\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[10\]$_DFF_P_/QN
net _01387_ _30951_/A _31295_/B u_regs.status_held\[57\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[11\]$_DFF_P_/QN
net _01388_ _30953_/A _31298_/B u_regs.status_held\[60\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[12\]$_DFF_P_/QN
net _01389_ _30955_/A _31301_/B u_regs.status_held\[63\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[13\]$_DFF_P_/QN
net _01390_ _30957_/A _31304_/B u_regs.status_held\[61\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[14\]$_DFF_P_/QN
net _01391_ _30959_/A _31307_/B3 u_regs.status_held\[62\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[15\]$_DFF_P_/QN
net _07183_ _30498_/B3 _45373_/B u_regs.fill_error$_SDFF_PP0_/QN u_regs.read_data_q\[7\]$_SDFF_PP0_/SI
net _07185_ _30522_/C2 _45432_/B u_regs.read_data_q\[19\]$_SDFF_PP0_/SI u_regs.release_error$_SDFF_PP0_/QN
net _11551_ _30496_/A u_regs.u_revision.g_bit\[0\].g_tie.u_cell/H
net _11565_ _30509_/A u_regs.u_revision.g_bit\[1\].g_tie.u_cell/L
net _11574_ _30517_/Y _30518_/C1 _30522_/C1 _30540_/A2 _30540_/A3 _30544_/A2 _30548_/A2 _30548_/A3 _30552_/C1 _30556_/A2 _30556_/A3 _30560_/A1
net _11575_ _30518_/Y _30519_/A
net _12235_ _31160_/Y _31161_/A _31162_/B2 _31165_/B2 _31169_/B2 _31172_/B2 _31176_/A2 _31180_/A2 _31184_/B2 _31188_/B2 _31192_/B2 _31196_/B2 _31200_/B2 _31204_/B2 _31208_/B2 _31212_/B2 _31214_/C2 _31217_/B2
net _12294_ _31219_/Y _31220_/C _31221_/A _31222_/A
net _12338_ _31263_/CON rebuffer4831/A
net _12339_ _31263_/SN _31264_/A
net net4901 _31148_/C _31152_/B _31155_/A1 _31155_/B1 _31158_/A3 _31162_/A2 _31165_/A2 _31171_/B _31175_/B _31179_/C _31183_/C _31187_/C _31191_/C _31195_/C _31199_/B _31203_/C _31207_/C _31211_/B _31215_/A _31217_/A2 _31329_/A3 _31331_/C _31333_/C _31338_/C _31340_/C _31343_/C _31347_/A _31351_/C _31352_/A1 _31352_/B1 _31356_/A _31359_/C rebuffer4901/Y
net spare_01_06_low spare_01_06_and20/A spare_01_06_and20/B spare_01_06_and21/A spare_01_06_and21/B spare_01_06_and40/A spare_01_06_and40/B spare_01_06_and40/C spare_01_06_and40/D spare_01_06_aoi220/A1 spare_01_06_aoi220/A2 spare_01_06_aoi220/B1 spare_01_06_aoi220/B2 spare_01_06_buf0/A spare_01_06_flop0/CLK spare_01_06_flop0/D spare_01_06_inv0/A spare_01_06_inv1/A spare_01_06_nand20/A spare_01_06_nand20/B spare_01_06_nand21/A spare_01_06_nand21/B spare_01_06_nand40/A spare_01_06_nand40/B spare_01_06_nand40/C spare_01_06_nand40/D spare_01_06_nor20/A spare_01_06_nor20/B spare_01_06_nor21/A spare_01_06_nor21/B spare_01_06_nor40/A spare_01_06_nor40/B spare_01_06_nor40/C spare_01_06_nor40/D spare_01_06_nor41/A spare_01_06_nor41/B spare_01_06_nor41/C spare_01_06_nor41/D spare_01_06_nor42/A spare_01_06_nor42/B spare_01_06_nor42/C spare_01_06_nor42/D spare_01_06_nor43/A spare_01_06_nor43/B spare_01_06_nor43/C spare_01_06_nor43/D spare_01_06_oai220/A1 spare_01_06_oai220/A2 spare_01_06_oai220/B1 spare_01_06_oai220/B2 spare_01_06_or20/A spare_01_06_or20/B spare_01_06_or21/A spare_01_06_or21/B spare_01_06_tielo0/L spare_01_06_xnor20/A spare_01_06_xnor20/B spare_01_06_xor20/A spare_01_06_xor20/B
net spare_01_07_low spare_01_07_and20/A spare_01_07_and20/B spare_01_07_and21/A spare_01_07_and21/B spare_01_07_and40/A spare_01_07_and40/B spare_01_07_and40/C spare_01_07_and40/D spare_01_07_aoi220/A1 spare_01_07_aoi220/A2 spare_01_07_aoi220/B1 spare_01_07_aoi220/B2 spare_01_07_buf0/A spare_01_07_flop0/CLK spare_01_07_flop0/D spare_01_07_inv0/A spare_01_07_inv1/A spare_01_07_nand20/A spare_01_07_nand20/B spare_01_07_nand21/A spare_01_07_nand21/B spare_01_07_nand40/A spare_01_07_nand40/B spare_01_07_nand40/C spare_01_07_nand40/D spare_01_07_nor20/A spare_01_07_nor20/B spare_01_07_nor21/A spare_01_07_nor21/B spare_01_07_nor40/A spare_01_07_nor40/B spare_01_07_nor40/C spare_01_07_nor40/D spare_01_07_nor41/A spare_01_07_nor41/B spare_01_07_nor41/C spare_01_07_nor41/D spare_01_07_nor42/A spare_01_07_nor42/B spare_01_07_nor42/C spare_01_07_nor42/D spare_01_07_nor43/A spare_01_07_nor43/B spare_01_07_nor43/C spare_01_07_nor43/D spare_01_07_oai220/A1 spare_01_07_oai220/A2 spare_01_07_oai220/B1 spare_01_07_oai220/B2 spare_01_07_or20/A spare_01_07_or20/B spare_01_07_or21/A spare_01_07_or21/B spare_01_07_tielo0/L spare_01_07_xnor20/A spare_01_07_xnor20/B spare_01_07_xor20/A spare_01_07_xor20/B
net spare_02_05_low spare_02_05_and20/A spare_02_05_and20/B spare_02_05_and21/A spare_02_05_and21/B spare_02_05_and40/A spare_02_05_and40/B spare_02_05_and40/C spare_02_05_and40/D spare_02_05_aoi220/A1 spare_02_05_aoi220/A2 spare_02_05_aoi220/B1 spare_02_05_aoi220/B2 spare_02_05_buf0/A spare_02_05_flop0/CLK spare_02_05_flop0/D spare_02_05_inv0/A spare_02_05_inv1/A spare_02_05_nand20/A spare_02_05_nand20/B spare_02_05_nand21/A spare_02_05_nand21/B spare_02_05_nand40/A spare_02_05_nand40/B spare_02_05_nand40/C spare_02_05_nand40/D spare_02_05_nor20/A spare_02_05_nor20/B spare_02_05_nor21/A spare_02_05_nor21/B spare_02_05_nor40/A spare_02_05_nor40/B spare_02_05_nor40/C spare_02_05_nor40/D spare_02_05_nor41/A spare_02_05_nor41/B spare_02_05_nor41/C spare_02_05_nor41/D spare_02_05_nor42/A spare_02_05_nor42/B spare_02_05_nor42/C spare_02_05_nor42/D spare_02_05_nor43/A spare_02_05_nor43/B spare_02_05_nor43/C spare_02_05_nor43/D spare_02_05_oai220/A1 spare_02_05_oai220/A2 spare_02_05_oai220/B1 spare_02_05_oai220/B2 spare_02_05_or20/A spare_02_05_or20/B spare_02_05_or21/A spare_02_05_or21/B spare_02_05_tielo0/L spare_02_05_xnor20/A spare_02_05_xnor20/B spare_02_05_xor20/A spare_02_05_xor20/B
net spare_02_06_low spare_02_06_and20/A spare_02_06_and20/B spare_02_06_and21/A spare_02_06_and21/B spare_02_06_and40/A spare_02_06_and40/B spare_02_06_and40/C spare_02_06_and40/D spare_02_06_aoi220/A1 spare_02_06_aoi220/A2 spare_02_06_aoi220/B1 spare_02_06_aoi220/B2 spare_02_06_buf0/A spare_02_06_flop0/CLK spare_02_06_flop0/D spare_02_06_inv0/A spare_02_06_inv1/A spare_02_06_nand20/A spare_02_06_nand20/B spare_02_06_nand21/A spare_02_06_nand21/B spare_02_06_nand40/A spare_02_06_nand40/B spare_02_06_nand40/C spare_02_06_nand40/D spare_02_06_nor20/A spare_02_06_nor20/B spare_02_06_nor21/A spare_02_06_nor21/B spare_02_06_nor40/A spare_02_06_nor40/B spare_02_06_nor40/C spare_02_06_nor40/D spare_02_06_nor41/A spare_02_06_nor41/B spare_02_06_nor41/C spare_02_06_nor41/D spare_02_06_nor42/A spare_02_06_nor42/B spare_02_06_nor42/C spare_02_06_nor42/D spare_02_06_nor43/A spare_02_06_nor43/B spare_02_06_nor43/C spare_02_06_nor43/D spare_02_06_oai220/A1 spare_02_06_oai220/A2 spare_02_06_oai220/B1 spare_02_06_oai220/B2 spare_02_06_or20/A spare_02_06_or20/B spare_02_06_or21/A spare_02_06_or21/B spare_02_06_tielo0/L spare_02_06_xnor20/A spare_02_06_xnor20/B spare_02_06_xor20/A spare_02_06_xor20/B
net spare_02_07_low spare_02_07_and20/A spare_02_07_and20/B spare_02_07_and21/A spare_02_07_and21/B spare_02_07_and40/A spare_02_07_and40/B spare_02_07_and40/C spare_02_07_and40/D spare_02_07_aoi220/A1 spare_02_07_aoi220/A2 spare_02_07_aoi220/B1 spare_02_07_aoi220/B2 spare_02_07_buf0/A spare_02_07_flop0/CLK spare_02_07_flop0/D spare_02_07_inv0/A spare_02_07_inv1/A spare_02_07_nand20/A spare_02_07_nand20/B spare_02_07_nand21/A spare_02_07_nand21/B spare_02_07_nand40/A spare_02_07_nand40/B spare_02_07_nand40/C spare_02_07_nand40/D spare_02_07_nor20/A spare_02_07_nor20/B spare_02_07_nor21/A spare_02_07_nor21/B spare_02_07_nor40/A spare_02_07_nor40/B spare_02_07_nor40/C spare_02_07_nor40/D spare_02_07_nor41/A spare_02_07_nor41/B spare_02_07_nor41/C spare_02_07_nor41/D spare_02_07_nor42/A spare_02_07_nor42/B spare_02_07_nor42/C spare_02_07_nor42/D spare_02_07_nor43/A spare_02_07_nor43/B spare_02_07_nor43/C spare_02_07_nor43/D spare_02_07_oai220/A1 spare_02_07_oai220/A2 spare_02_07_oai220/B1 spare_02_07_oai220/B2 spare_02_07_or20/A spare_02_07_or20/B spare_02_07_or21/A spare_02_07_or21/B spare_02_07_tielo0/L spare_02_07_xnor20/A spare_02_07_xnor20/B spare_02_07_xor20/A spare_02_07_xor20/B
net spare_03_05_low spare_03_05_and20/A spare_03_05_and20/B spare_03_05_and21/A spare_03_05_and21/B spare_03_05_and40/A spare_03_05_and40/B spare_03_05_and40/C spare_03_05_and40/D spare_03_05_aoi220/A1 spare_03_05_aoi220/A2 spare_03_05_aoi220/B1 spare_03_05_aoi220/B2 spare_03_05_buf0/A spare_03_05_flop0/CLK spare_03_05_flop0/D spare_03_05_inv0/A spare_03_05_inv1/A spare_03_05_nand20/A spare_03_05_nand20/B spare_03_05_nand21/A spare_03_05_nand21/B spare_03_05_nand40/A spare_03_05_nand40/B spare_03_05_nand40/C spare_03_05_nand40/D spare_03_05_nor20/A spare_03_05_nor20/B spare_03_05_nor21/A spare_03_05_nor21/B spare_03_05_nor40/A spare_03_05_nor40/B spare_03_05_nor40/C spare_03_05_nor40/D spare_03_05_nor41/A spare_03_05_nor41/B spare_03_05_nor41/C spare_03_05_nor41/D spare_03_05_nor42/A spare_03_05_nor42/B spare_03_05_nor42/C spare_03_05_nor42/D spare_03_05_nor43/A spare_03_05_nor43/B spare_03_05_nor43/C spare_03_05_nor43/D spare_03_05_oai220/A1 spare_03_05_oai220/A2 spare_03_05_oai220/B1 spare_03_05_oai220/B2 spare_03_05_or20/A spare_03_05_or20/B spare_03_05_or21/A spare_03_05_or21/B spare_03_05_tielo0/L spare_03_05_xnor20/A spare_03_05_xnor20/B spare_03_05_xor20/A spare_03_05_xor20/B
net spare_03_06_low spare_03_06_and20/A spare_03_06_and20/B spare_03_06_and21/A spare_03_06_and21/B spare_03_06_and40/A spare_03_06_and40/B spare_03_06_and40/C spare_03_06_and40/D spare_03_06_aoi220/A1 spare_03_06_aoi220/A2 spare_03_06_aoi220/B1 spare_03_06_aoi220/B2 spare_03_06_buf0/A spare_03_06_flop0/CLK spare_03_06_flop0/D spare_03_06_inv0/A spare_03_06_inv1/A spare_03_06_nand20/A spare_03_06_nand20/B spare_03_06_nand21/A spare_03_06_nand21/B spare_03_06_nand40/A spare_03_06_nand40/B spare_03_06_nand40/C spare_03_06_nand40/D spare_03_06_nor20/A spare_03_06_nor20/B spare_03_06_nor21/A spare_03_06_nor21/B spare_03_06_nor40/A spare_03_06_nor40/B spare_03_06_nor40/C spare_03_06_nor40/D spare_03_06_nor41/A spare_03_06_nor41/B spare_03_06_nor41/C spare_03_06_nor41/D spare_03_06_nor42/A spare_03_06_nor42/B spare_03_06_nor42/C spare_03_06_nor42/D spare_03_06_nor43/A spare_03_06_nor43/B spare_03_06_nor43/C spare_03_06_nor43/D spare_03_06_oai220/A1 spare_03_06_oai220/A2 spare_03_06_oai220/B1 spare_03_06_oai220/B2 spare_03_06_or20/A spare_03_06_or20/B spare_03_06_or21/A spare_03_06_or21/B spare_03_06_tielo0/L spare_03_06_xnor20/A spare_03_06_xnor20/B spare_03_06_xor20/A spare_03_06_xor20/B
