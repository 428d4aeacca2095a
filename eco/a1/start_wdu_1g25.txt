# written by make metal-digest from build/eco_1g25/final.def: what patch_wdu_1g25.tcl reads of it
inst _29048_ OR2x2_ASAP7_75t_L 88560 160920 MY A=net4050 B=_01360_ VDD=VDD VSS=VSS Y=_09760_
inst _29049_ NOR2x1_ASAP7_75t_L 88128 173070 R180 A=_09760_ B=_01361_ VDD=VDD VSS=VSS Y=_09761_
inst _32313_ INVx1_ASAP7_75t_R 82566 178740 MY A=_12556_ VDD=VDD VSS=VSS Y=_12557_
inst _32314_ AO221x1_ASAP7_75t_R 82026 178740 MY A1=_12557_ A2=_11800_ B1=_07187_ B2=net627 C=net626 VDD=VDD VSS=VSS Y=_12558_
inst _32325_ INVx1_ASAP7_75t_R 82566 179820 MY A=_12569_ VDD=VDD VSS=VSS Y=_12570_
inst _32329_ OA332x1_ASAP7_75t_R 83538 179820 R0 A1=_12562_ A2=_01140_ A3=_01140_ B1=_12572_ B2=_01188_ B3=_01188_ C1=_12573_ C2=_07188_ VDD=VDD VSS=VSS Y=_12574_
inst _32333_ OA222x2_ASAP7_75t_R 80136 180630 R180 A1=_01141_ A2=_12562_ B1=_01189_ B2=_12572_ C1=_07189_ C2=_12573_ VDD=VDD VSS=VSS Y=_12579_
inst _33105_ AO21x2_ASAP7_75t_SL 79056 177660 R0 A1=_13307_ A2=_13304_ B=net5460 VDD=VDD VSS=VSS Y=_13364_
inst _33168_ OA211x2_ASAP7_75t_R 88560 164430 MX A1=_13079_ A2=_13413_ B=net5466 C=_09760_ VDD=VDD VSS=VSS Y=_13427_
inst _33169_ AOI211x1_ASAP7_75t_R 87480 173070 MX A1=_01361_ A2=_09760_ B=net5501 C=_09761_ VDD=VDD VSS=VSS Y=_13428_
inst _33199_ FAx1_ASAP7_75t_L 78246 189810 R180 A=net5928 B=net3634 CI=_01376_ CON=_13458_ SN=_13459_ VDD=VDD VSS=VSS
inst _33200_ AND2x2_ASAP7_75t_R 78138 189540 MY A=_13459_ B=net5482 VDD=VDD VSS=VSS Y=_13460_
inst _33201_ AND2x2_ASAP7_75t_L 78516 190080 R0 A=_13458_ B=_13111_ VDD=VDD VSS=VSS Y=_13461_
inst _33203_ OA211x2_ASAP7_75t_R 78354 190350 R180 A1=_13458_ A2=_13111_ B=net5482 C=_13462_ VDD=VDD VSS=VSS Y=_13463_
inst spare_01_06_and20 AND2x2_ASAP7_75t_L 56538 179820 R0 A=spare_01_06_low B=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nand40 NAND4xp75_ASAP7_75t_L 61182 178740 R0 A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor40 NOR4xp75_ASAP7_75t_L 59130 179820 R0 A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor41 NOR4xp75_ASAP7_75t_L 59346 176850 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor42 NOR4xp75_ASAP7_75t_L 60156 179280 R0 A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor43 NOR4xp75_ASAP7_75t_L 60588 176850 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_and20 AND2x2_ASAP7_75t_L 56700 208170 R180 A=spare_01_07_low B=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nand40 NAND4xp75_ASAP7_75t_L 60804 207360 R0 A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor40 NOR4xp75_ASAP7_75t_L 58968 207900 R0 A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor41 NOR4xp75_ASAP7_75t_L 59400 204930 MX A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor42 NOR4xp75_ASAP7_75t_L 60210 207630 MX A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor43 NOR4xp75_ASAP7_75t_L 60372 205740 R0 A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_and40 AND4x1_ASAP7_75t_L 87588 149310 MX A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nor40 NOR4xp75_ASAP7_75t_L 85968 150120 R0 A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nor41 NOR4xp75_ASAP7_75t_L 86832 149310 R180 A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nor42 NOR4xp75_ASAP7_75t_L 86724 150120 R0 A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nor43 NOR4xp75_ASAP7_75t_L 87264 149040 R0 A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_or20 OR2x2_ASAP7_75t_L 84456 150120 R0 A=spare_02_05_low B=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_and20 AND2x2_ASAP7_75t_L 84132 178200 R0 A=spare_02_06_low B=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nand40 NAND4xp75_ASAP7_75t_L 87696 178200 R0 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor40 NOR4xp75_ASAP7_75t_L 86184 178200 R0 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor41 NOR4xp75_ASAP7_75t_L 85968 177660 R0 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor42 NOR4xp75_ASAP7_75t_L 86940 178200 R0 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor43 NOR4xp75_ASAP7_75t_L 87426 177930 MX A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_and20 AND2x2_ASAP7_75t_L 84510 204660 MY A=spare_02_07_low B=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_and21 AND2x2_ASAP7_75t_L 84132 204930 R180 A=spare_02_07_low B=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_and40 AND4x1_ASAP7_75t_L 87966 204390 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nand40 NAND4xp75_ASAP7_75t_L 87480 204120 R0 A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor40 NOR4xp75_ASAP7_75t_L 85158 204930 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor41 NOR4xp75_ASAP7_75t_L 86670 204930 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor42 NOR4xp75_ASAP7_75t_L 87426 204930 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor43 NOR4xp75_ASAP7_75t_L 87210 204390 R180 A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_or20 OR2x2_ASAP7_75t_L 84348 204390 R180 A=spare_02_07_low B=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_and20 AND2x2_ASAP7_75t_L 113022 177930 R180 A=spare_03_06_low B=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nand40 NAND4xp75_ASAP7_75t_L 115992 178200 R0 A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor40 NOR4xp75_ASAP7_75t_L 114480 178200 R0 A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor41 NOR4xp75_ASAP7_75t_L 114912 177930 MX A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor42 NOR4xp75_ASAP7_75t_L 115236 178200 R0 A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor43 NOR4xp75_ASAP7_75t_L 115668 177930 MX A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 89424 180900 R0 CLK=clknet_leaf_40_clk D=_13366_ QN=_01344_ SE=net2201 SI=_01345_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 87372 188190 MX CLK=clknet_leaf_46_clk D=_13398_ QN=_01354_ SE=net2216 SI=_01353_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 85644 188190 MX CLK=clknet_leaf_42_clk D=_13401_ QN=_01355_ SE=net2216 SI=_01255_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 87318 188730 MX CLK=clknet_leaf_46_clk D=_13405_ QN=_01356_ SE=net2216 SI=_01354_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 85644 190080 R0 CLK=clknet_leaf_46_clk D=_13407_ QN=_01357_ SE=net2216 SI=_01358_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 87048 189270 R180 CLK=clknet_leaf_46_clk D=_13410_ QN=_01358_ SE=net2216 SI=_01356_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 84564 189810 R180 CLK=clknet_leaf_46_clk D=_13412_ QN=_01359_ SE=net2216 SI=_01357_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 89748 181170 MX CLK=clknet_leaf_40_clk D=_13368_ QN=_01345_ SE=net2201 SI=_01346_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 89694 181980 R0 CLK=clknet_leaf_40_clk D=_13372_ QN=_01346_ SE=net2201 SI=_01349_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 89424 183060 R0 CLK=clknet_leaf_40_clk D=_13374_ QN=_01347_ SE=net2201 SI=_01370_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 90396 183600 R0 CLK=clknet_leaf_40_clk D=_13378_ QN=_01348_ SE=net2201 SI=_01375_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 88668 185220 R0 CLK=clknet_leaf_40_clk D=_13382_ QN=_01349_ SE=net2216 SI=_01249_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 90558 186030 MX CLK=clknet_leaf_46_clk D=_13386_ QN=_01350_ SE=net2201 SI=_01359_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 88722 186570 MX CLK=clknet_leaf_46_clk D=_13388_ QN=_01351_ SE=net2216 SI=_01372_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 88722 187110 R180 CLK=clknet_leaf_46_clk D=_13392_ QN=_01352_ SE=net2216 SI=_01351_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 87912 187650 R180 CLK=clknet_leaf_46_clk D=_13395_ QN=_01353_ SE=net2216 SI=_01352_ VDD=VDD VSS=VSS
inst u_regs.fill_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 82512 184410 MX CLK=clknet_leaf_1_pclk D=_27480_ QN=_07187_ SE=net2200 SI=_01163_ VDD=VDD VSS=VSS
inst u_regs.read_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 84132 181440 MY CLK=clknet_leaf_6_pclk D=_27508_ QN=_07188_ SE=net2257 SI=_07233_ VDD=VDD VSS=VSS
inst u_regs.release_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74790 190080 R0 CLK=clknet_leaf_2_pclk D=_27537_ QN=_07189_ SE=net2200 SI=_01091_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[16\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81432 181170 R180 CLK=clknet_leaf_2__08919_ D=_12697_ QN=_01139_ SE=net2149 SI=_01141_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[17\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 82296 180360 R0 CLK=clknet_leaf_2__08919_ D=_12699_ QN=_01140_ SE=net2149 SI=_01143_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[18\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81162 180900 MY CLK=clknet_leaf_2__08919_ D=_12701_ QN=_01141_ SE=net2149 SI=_01124_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[19\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81540 183330 R180 CLK=clknet_leaf_2__08919_ D=_12703_ QN=_01142_ SE=net2149 SI=_01147_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[20\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 82566 180900 R0 CLK=clknet_leaf_2__08919_ D=_12705_ QN=_01143_ SE=net2149 SI=net10860 VDD=VDD VSS=VSS
inst u_regs.status_copy\[21\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 84024 186570 R180 CLK=clknet_leaf_3__08919_ D=_12707_ QN=_01144_ SE=net2257 SI=_01145_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[22\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 84564 184410 R180 CLK=clknet_leaf_3__08919_ D=_12709_ QN=_01145_ SE=net2257 SI=_01170_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[23\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 83916 183600 MY CLK=clknet_leaf_3__08919_ D=_12711_ QN=_01146_ SE=net2257 SI=_01164_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[24\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81486 184140 R0 CLK=clknet_leaf_2__08919_ D=_12713_ QN=_01147_ SE=net2149 SI=_01131_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[25\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 84240 187110 MX CLK=clknet_leaf_3__08919_ D=_12715_ QN=_01148_ SE=net2257 SI=_01144_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[26\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 83214 187650 R180 CLK=clknet_leaf_3__08919_ D=_12717_ QN=_01149_ SE=net2203 SI=_01195_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[27\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80460 186030 R180 CLK=clknet_leaf_2__08919_ D=_12719_ QN=_01150_ SE=net2203 SI=_01142_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[28\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81918 188190 R180 CLK=clknet_leaf_3__08919_ D=_12721_ QN=_01151_ SE=net2203 SI=_01196_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[29\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80676 185760 MY CLK=clknet_leaf_3__08919_ D=_12723_ QN=_01152_ SE=net2203 SI=_01199_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[30\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81432 187650 R180 CLK=clknet_leaf_3__08919_ D=_12725_ QN=_01153_ SE=net2203 SI=_01151_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[31\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81000 187920 R0 CLK=clknet_leaf_3__08919_ D=_12727_ QN=_01154_ SE=net2203 SI=_01153_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[32\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 85050 174690 MX CLK=clknet_leaf_4__08919_ D=_12729_ QN=_01155_ SE=net2222 SI=_01190_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[33\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 83916 177930 MX CLK=clknet_leaf_4__08919_ D=_12731_ QN=_01156_ SE=net2218 SI=_01194_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[34\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 85320 176850 MX CLK=clknet_leaf_4__08919_ D=_12733_ QN=_01157_ SE=net2218 SI=_01222_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[35\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 85158 177390 MX CLK=clknet_leaf_4__08919_ D=_12735_ QN=_01158_ SE=net2218 SI=_01157_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[36\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 86562 178470 MX CLK=clknet_leaf_4__08919_ D=_12737_ QN=_01159_ SE=net2218 SI=_01191_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[37\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 87372 183870 MX CLK=clknet_leaf_3__08919_ D=_12739_ QN=_01160_ SE=net2257 SI=_01166_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[38\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 87588 180900 R0 CLK=clknet_leaf_4__08919_ D=_12741_ QN=_01161_ SE=net2218 SI=_01169_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[39\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 86400 179280 R0 CLK=clknet_leaf_4__08919_ D=_12743_ QN=_01162_ SE=net2218 SI=_01159_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[40\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 84240 181980 MY CLK=clknet_leaf_3__08919_ D=_12745_ QN=_01163_ SE=net2257 SI=_01165_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[41\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 84132 183060 MY CLK=clknet_leaf_3__08919_ D=_12747_ QN=_01164_ SE=net2257 SI=_01168_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[42\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 88074 184410 R180 CLK=clknet_leaf_3__08919_ D=_12749_ QN=_01165_ SE=net2257 SI=_01160_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[43\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 87264 185490 R180 CLK=clknet_leaf_3__08919_ D=_12751_ QN=_01166_ SE=net2257 SI=_01167_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[44\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 86292 186840 MY CLK=clknet_leaf_3__08919_ D=_12753_ QN=_01167_ SE=net2257 SI=_01152_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[45\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 83970 182520 MY CLK=clknet_leaf_3__08919_ D=_12755_ QN=_01168_ SE=net2257 SI=_01224_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[46\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 86562 181170 R180 CLK=clknet_leaf_4__08919_ D=_12757_ QN=_01169_ SE=net2218 SI=_01162_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[47\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 84186 183870 R180 CLK=clknet_leaf_3__08919_ D=_12759_ QN=_01170_ SE=net2257 SI=_01146_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[48\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76032 189270 R180 CLK=clknet_leaf_1__08919_ D=_12761_ QN=_01171_ SE=net2202 SI=_01202_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[49\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75168 192510 R180 CLK=clknet_leaf_1__08919_ D=_12763_ QN=_01172_ SE=net2202 SI=_01173_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[50\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74466 191970 MX CLK=clknet_leaf_1__08919_ D=_12765_ QN=_01173_ SE=net2202 SI=_01181_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[51\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76194 192780 R0 CLK=clknet_leaf_1__08919_ D=_12767_ QN=_01174_ SE=net2202 SI=_01172_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[52\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75384 189810 MX CLK=clknet_leaf_1__08919_ D=_12769_ QN=_01175_ SE=net2202 SI=_01171_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[53\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71658 193590 MX CLK=clknet_leaf_0__08919_ D=_12771_ QN=_01176_ SE=net2212 SI=_01214_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[54\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70632 190620 R0 CLK=clknet_leaf_1__08919_ D=_12773_ QN=_01177_ SE=net2213 SI=net10859 VDD=VDD VSS=VSS
inst u_regs.status_copy\[55\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71010 190890 MX CLK=clknet_leaf_1__08919_ D=_12775_ QN=_01178_ SE=net2213 SI=_01177_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[56\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71658 191430 MX CLK=clknet_leaf_1__08919_ D=_12777_ QN=_01179_ SE=net2213 SI=_01178_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[57\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72306 193860 R0 CLK=clknet_leaf_0__08919_ D=_12779_ QN=_01180_ SE=net2212 SI=_01176_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[58\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72846 193050 R180 CLK=clknet_leaf_1__08919_ D=_12781_ QN=_01181_ SE=net2212 SI=_01179_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[59\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73008 193590 R180 CLK=clknet_leaf_0__08919_ D=_12783_ QN=_01182_ SE=net2212 SI=_01180_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[60\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74412 195210 MX CLK=clknet_leaf_0__08919_ D=_12785_ QN=_01183_ SE=net2211 SI=_01184_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[61\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75168 195480 MY CLK=clknet_leaf_0__08919_ D=_12787_ QN=_01184_ SE=net2211 SI=_01207_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[62\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73548 195750 R180 CLK=clknet_leaf_0__08919_ D=_12789_ QN=_01185_ SE=net2211 SI=_01183_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[63\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73116 196020 MY CLK=clknet_leaf_0__08919_ D=_12791_ QN=_01186_ SE=net2211 SI=_01185_ VDD=VDD VSS=VSS
inst u_regs.u_revision.g_bit\[0\].g_tie.u_cell TIEHIx1_ASAP7_75t_L 82728 178740 MY H=_12556_ VDD=VDD VSS=VSS
inst u_regs.u_revision.g_bit\[1\].g_tie.u_cell TIELOx1_ASAP7_75t_L 82728 179820 MY L=_12569_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L 92124 154170 R180 CLK=clknet_leaf_35_clk D=_13427_ QN=_01360_ SE=net2246 SI=net12327 VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L 90126 183330 MX CLK=clknet_leaf_40_clk D=_13446_ QN=_01370_ SE=net2201 SI=_01348_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L 90072 186570 R180 CLK=clknet_leaf_46_clk D=_13449_ QN=_01371_ SE=net2201 SI=net6468 VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L 89532 186300 MY CLK=clknet_leaf_46_clk D=_13451_ QN=_01372_ SE=net2201 SI=_01371_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L 90612 185490 R180 CLK=clknet_leaf_40_clk D=_13453_ QN=_01373_ SE=net2201 SI=net10861 VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L 90990 184950 R180 CLK=clknet_leaf_40_clk D=_13456_ QN=_01374_ SE=net2201 SI=_01373_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L 90936 184140 R0 CLK=clknet_leaf_40_clk D=_13457_ QN=_01375_ SE=net2201 SI=_01374_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L 86994 173340 MY CLK=clknet_leaf_38_clk D=_13428_ QN=_01361_ SE=net2222 SI=_07238_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L 88398 174690 MX CLK=clknet_leaf_38_clk D=_13430_ QN=_01362_ SE=net2222 SI=_01396_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L 87156 176310 MX CLK=clknet_leaf_38_clk D=_13431_ QN=_01363_ SE=net2222 SI=_01295_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L 88074 178470 R180 CLK=clknet_leaf_40_clk D=_13433_ QN=_01364_ SE=net2218 SI=_01261_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L 88884 180090 R180 CLK=clknet_leaf_40_clk D=_13435_ QN=_01365_ SE=net2218 SI=_01344_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L 89910 178470 MX CLK=clknet_leaf_40_clk D=_13438_ QN=_01366_ SE=net2218 SI=_07203_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L 90126 179010 MX CLK=clknet_leaf_40_clk D=_13440_ QN=_01367_ SE=net2218 SI=_01366_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L 90126 179820 MY CLK=clknet_leaf_40_clk D=_13442_ QN=_01368_ SE=net2218 SI=_01367_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L 90558 182250 MX CLK=clknet_leaf_40_clk D=_13444_ QN=_01369_ SE=net2201 SI=_01368_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L 73170 191700 MY CLK=clknet_leaf_43_clk D=_13484_ QN=_01386_ SE=net2212 SI=_01384_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L 75330 193590 R180 CLK=clknet_leaf_42_clk D=_13487_ QN=_01387_ SE=net2212 SI=_01408_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L 77166 194940 R0 CLK=clknet_leaf_44_clk D=_13489_ QN=_01388_ SE=net2211 SI=_01309_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L 77544 194400 MY CLK=clknet_leaf_44_clk D=_13492_ QN=_01389_ SE=net2212 SI=_01307_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L 76356 196290 R180 CLK=clknet_leaf_44_clk D=_13495_ QN=_01390_ SE=net2211 SI=_01308_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L 75006 196290 R180 CLK=clknet_leaf_44_clk D=_13496_ QN=_01391_ SE=net2211 SI=_01310_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L 76896 190620 MY CLK=clknet_leaf_42_clk D=_13463_ QN=_01377_ SE=net2212 SI=_01376_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L 78246 191700 MY CLK=clknet_leaf_42_clk D=_13465_ QN=_01378_ SE=net2212 SI=_01274_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L 78894 191160 R0 CLK=clknet_leaf_42_clk D=_13468_ QN=_01379_ SE=net2212 SI=_01378_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L 72792 188460 MY CLK=clknet_leaf_43_clk D=_13471_ QN=_01380_ SE=net2213 SI=_01382_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L 72414 189540 MY CLK=clknet_leaf_43_clk D=_13473_ QN=_01381_ SE=net2213 SI=_01380_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L 71766 188190 MX CLK=clknet_leaf_43_clk D=_13476_ QN=_01382_ SE=net2213 SI=_01240_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L 74574 189000 MY CLK=clknet_leaf_42_clk D=_13478_ QN=_01383_ SE=net2202 SI=_01277_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L 73980 189810 MX CLK=clknet_leaf_43_clk D=_13480_ QN=_01384_ SE=net2202 SI=_01385_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L 72846 190080 R0 CLK=clknet_leaf_43_clk D=_13482_ QN=_01385_ SE=net2212 SI=_01281_ VDD=VDD VSS=VSS
net _01139_ _28254_/B _32319_/B1 _47002_/A2 u_regs.status_copy\[16\]$_SDFF_PP0_/QN u_regs.status_copy\[2\]$_SDFF_PP0_/SI
net _01140_ _32329_/A2 _32329_/A3 _47004_/B u_regs.status_copy\[17\]$_SDFF_PP0_/QN u_regs.status_copy\[1\]$_SDFF_PP0_/SI
net _01141_ _32333_/A1 _47003_/B u_regs.status_copy\[16\]$_SDFF_PP0_/SI u_regs.status_copy\[18\]$_SDFF_PP0_/QN
net _01142_ _32339_/A1 _47005_/B u_regs.status_copy\[19\]$_SDFF_PP0_/QN u_regs.status_copy\[27\]$_SDFF_PP0_/SI
net _01143_ _32342_/A2 _32342_/A3 _47006_/B u_regs.status_copy\[17\]$_SDFF_PP0_/SI u_regs.status_copy\[20\]$_SDFF_PP0_/QN
net _01144_ _32346_/A2 _32346_/A3 _46994_/B u_regs.status_copy\[21\]$_SDFF_PP0_/QN u_regs.status_copy\[25\]$_SDFF_PP0_/SI
net _01145_ _32350_/A2 _32350_/A3 _46996_/B u_regs.status_copy\[21\]$_SDFF_PP0_/SI u_regs.status_copy\[22\]$_SDFF_PP0_/QN
net _01146_ _32354_/A2 _32354_/A3 _46998_/B u_regs.status_copy\[23\]$_SDFF_PP0_/QN u_regs.status_copy\[47\]$_SDFF_PP0_/SI
net _01147_ _32358_/A2 _32358_/A3 _46997_/B u_regs.status_copy\[19\]$_SDFF_PP0_/SI u_regs.status_copy\[24\]$_SDFF_PP0_/QN
net _01148_ _32362_/A2 _32362_/A3 _47009_/B u_regs.status_copy\[25\]$_SDFF_PP0_/QN u_regs.status_copy\[72\]$_SDFF_PP0_/SI
net _01149_ _32364_/A2 _32364_/A3 _46999_/B u_regs.status_copy\[26\]$_SDFF_PP0_/QN u_regs.status_copy\[73\]$_SDFF_PP0_/SI
net _01150_ _32367_/A2 _46992_/B u_regs.status_copy\[27\]$_SDFF_PP0_/QN u_regs.status_copy\[75\]$_SDFF_PP0_/SI
net _01151_ _32370_/A2 _32370_/A3 _46993_/B u_regs.status_copy\[28\]$_SDFF_PP0_/QN u_regs.status_copy\[30\]$_SDFF_PP0_/SI
net _01152_ _32373_/A2 _32373_/A3 _47010_/B u_regs.status_copy\[29\]$_SDFF_PP0_/QN u_regs.status_copy\[44\]$_SDFF_PP0_/SI
net _01153_ _32376_/A2 _32376_/A3 _47008_/B u_regs.status_copy\[30\]$_SDFF_PP0_/QN u_regs.status_copy\[31\]$_SDFF_PP0_/SI
net _01154_ _32379_/C2 _46991_/B u_regs.status_copy\[31\]$_SDFF_PP0_/QN u_regs.status_copy\[78\]$_SDFF_PP0_/SI
net _01155_ _32315_/B3 _46839_/B _47033_/A2 u_regs.status_copy\[100\]$_SDFF_PP0_/SI u_regs.status_copy\[32\]$_SDFF_PP0_/QN
net _01156_ _32326_/B2 _32326_/B3 _47035_/B u_regs.status_copy\[33\]$_SDFF_PP0_/QN u_regs.status_copy\[96\]$_SDFF_PP0_/SI
net _01157_ _32332_/B2 _32332_/B3 _47034_/B u_regs.status_copy\[34\]$_SDFF_PP0_/QN u_regs.status_copy\[35\]$_SDFF_PP0_/SI
net _01158_ _32335_/A2 _47036_/B u_regs.status_copy\[35\]$_SDFF_PP0_/QN u_regs.status_copy\[70\]$_SDFF_PP0_/SI
net _01159_ _32341_/B2 _32341_/B3 _47037_/B u_regs.status_copy\[36\]$_SDFF_PP0_/QN u_regs.status_copy\[39\]$_SDFF_PP0_/SI
net _01160_ _32345_/B2 _32345_/B3 _47026_/B u_regs.status_copy\[37\]$_SDFF_PP0_/QN u_regs.status_copy\[42\]$_SDFF_PP0_/SI
net _01161_ _32349_/B1 _47028_/B u_regs.status_copy\[38\]$_SDFF_PP0_/QN u_regs.status_copy\[69\]$_SDFF_PP0_/SI
net _01162_ _32353_/C1 _47030_/B u_regs.status_copy\[39\]$_SDFF_PP0_/QN u_regs.status_copy\[46\]$_SDFF_PP0_/SI
net _01163_ _32357_/B2 _32357_/B3 _47029_/B u_regs.fill_error$_SDFF_PP0_/SI u_regs.status_copy\[40\]$_SDFF_PP0_/QN
net _01164_ _32361_/C1 _47040_/B u_regs.status_copy\[23\]$_SDFF_PP0_/SI u_regs.status_copy\[41\]$_SDFF_PP0_/QN
net _01165_ _32364_/C2 _47031_/B u_regs.status_copy\[40\]$_SDFF_PP0_/SI u_regs.status_copy\[42\]$_SDFF_PP0_/QN
net _01166_ _32367_/C2 _47024_/B u_regs.status_copy\[37\]$_SDFF_PP0_/SI u_regs.status_copy\[43\]$_SDFF_PP0_/QN
net _01167_ _32370_/C2 _47025_/B u_regs.status_copy\[43\]$_SDFF_PP0_/SI u_regs.status_copy\[44\]$_SDFF_PP0_/QN
net _01168_ _32373_/C2 _47041_/B u_regs.status_copy\[41\]$_SDFF_PP0_/SI u_regs.status_copy\[45\]$_SDFF_PP0_/QN
net _01169_ _32376_/C2 _47039_/B u_regs.status_copy\[38\]$_SDFF_PP0_/SI u_regs.status_copy\[46\]$_SDFF_PP0_/QN
net _01170_ _32379_/B2 _32379_/B3 _47023_/B u_regs.status_copy\[22\]$_SDFF_PP0_/SI u_regs.status_copy\[47\]$_SDFF_PP0_/QN
net _01171_ _32382_/B2 _46767_/B _47062_/A2 u_regs.status_copy\[48\]$_SDFF_PP0_/QN u_regs.status_copy\[52\]$_SDFF_PP0_/SI
net _01172_ _32383_/B2 _47064_/B u_regs.status_copy\[49\]$_SDFF_PP0_/QN u_regs.status_copy\[51\]$_SDFF_PP0_/SI
net _01173_ _32385_/A2 _32385_/A3 _47063_/B u_regs.status_copy\[49\]$_SDFF_PP0_/SI u_regs.status_copy\[50\]$_SDFF_PP0_/QN
net _01174_ _32387_/B2 _47065_/B u_regs.status_copy\[51\]$_SDFF_PP0_/QN u_regs.status_copy\[82\]$_SDFF_PP0_/SI
net _01175_ _32388_/B2 _47066_/B u_regs.status_copy\[14\]$_SDFF_PP0_/SI u_regs.status_copy\[52\]$_SDFF_PP0_/QN
net _01176_ _32389_/B2 _47054_/B u_regs.status_copy\[53\]$_SDFF_PP0_/QN u_regs.status_copy\[57\]$_SDFF_PP0_/SI
net _01177_ _32390_/A2 _32390_/A3 _47056_/B u_regs.status_copy\[54\]$_SDFF_PP0_/QN u_regs.status_copy\[55\]$_SDFF_PP0_/SI
net _01178_ _32392_/B2 _47058_/B u_regs.status_copy\[55\]$_SDFF_PP0_/QN u_regs.status_copy\[56\]$_SDFF_PP0_/SI
net _01179_ _32393_/A2 _32393_/A3 _47057_/B u_regs.status_copy\[56\]$_SDFF_PP0_/QN u_regs.status_copy\[58\]$_SDFF_PP0_/SI
net _01180_ _32395_/B2 _32395_/B3 _47069_/B u_regs.status_copy\[57\]$_SDFF_PP0_/QN u_regs.status_copy\[59\]$_SDFF_PP0_/SI
net _01181_ _32397_/A2 _32397_/A3 _47059_/B u_regs.status_copy\[50\]$_SDFF_PP0_/SI u_regs.status_copy\[58\]$_SDFF_PP0_/QN
net _01182_ _32399_/B2 _47052_/B u_regs.read_data_q\[17\]$_SDFF_PP0_/SI u_regs.status_copy\[59\]$_SDFF_PP0_/QN
net _01183_ _32400_/A2 _32400_/A3 _47053_/B u_regs.status_copy\[60\]$_SDFF_PP0_/QN u_regs.status_copy\[62\]$_SDFF_PP0_/SI
net _01184_ _32402_/B2 _47070_/B u_regs.status_copy\[60\]$_SDFF_PP0_/SI u_regs.status_copy\[61\]$_SDFF_PP0_/QN
net _01185_ _32403_/A2 _32403_/A3 _47068_/B u_regs.status_copy\[62\]$_SDFF_PP0_/QN u_regs.status_copy\[63\]$_SDFF_PP0_/SI
net _01186_ _32405_/B2 _47051_/B u_regs.status_copy\[63\]$_SDFF_PP0_/QN u_regs.status_copy\[88\]$_SDFF_PP0_/SI
net _01344_ _32787_/A _33107_/A3 _33108_/A2 _33108_/A3 _33111_/A u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_/QN u_tiles.read_error_count_q\[5\]$_DFF_P_/SI
net _01345_ _32789_/A _33108_/B1 _33111_/B u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_/QN
net _01346_ _32791_/A _33111_/C u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_/QN
net _01347_ _32793_/A _33114_/A _33116_/B u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_/QN u_regs.status_held\[37\]$_DFFE_PP_/SI
net _01348_ _32795_/A _33118_/B1 u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_/QN u_tiles.read_error_count_q\[10\]$_DFF_P_/SI
net _01349_ _32797_/A u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_/QN
net _01350_ _32799_/A hold12517/A u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_/QN
net _01351_ _32801_/A _33128_/B3 u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_/SI
net _01352_ _32803_/A u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_/SI
net _01353_ _32805_/A _33135_/A1 u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_/QN
net _01354_ _32807_/A u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_/SI
net _01355_ _32809_/A _33140_/B _33141_/A1 u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_/QN u_regs.status_held\[74\]$_DFFE_PP_/SI
net _01356_ _32811_/A u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_/SI
net _01357_ _32813_/A _33147_/B1 _33149_/C u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_/SI
net _01358_ _32816_/A _33149_/B u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_/QN
net _01359_ _32818_/A _33152_/A u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_/SI
net _01360_ _29048_/B _32820_/A u_fetch.bitmap_entry_q\[1\]\[11\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[0\]$_DFF_P_/QN
net _01361_ _29049_/B _32822_/A _33169_/A1 u_regs.status_held\[67\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[1\]$_DFF_P_/QN
net _01362_ _29050_/A u_tiles.read_error_count_q\[2\]$_DFF_P_/QN u_tiles.row_count_q\[5\]$_DFF_P_/SI
net _01363_ _29052_/A _33172_/B2 u_regs.status_held\[65\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[3\]$_DFF_P_/QN
net _01364_ _32826_/A u_regs.restart_pending$_DFFE_PP_/SI u_tiles.read_error_count_q\[4\]$_DFF_P_/QN
net _01365_ _32828_/A _33175_/B _33176_/A1 u_regs.status_held\[69\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[5\]$_DFF_P_/QN
net _01366_ _32830_/A u_tiles.read_error_count_q\[6\]$_DFF_P_/QN u_tiles.read_error_count_q\[7\]$_DFF_P_/SI
net _01367_ _32832_/A _33180_/B u_tiles.read_error_count_q\[7\]$_DFF_P_/QN u_tiles.read_error_count_q\[8\]$_DFF_P_/SI
net _01368_ _32834_/A _33182_/B _33183_/A1 u_tiles.read_error_count_q\[8\]$_DFF_P_/QN u_tiles.read_error_count_q\[9\]$_DFF_P_/SI
net _01369_ _32836_/A u_regs.status_held\[38\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[9\]$_DFF_P_/QN
net _01370_ _32838_/A _33186_/B _33187_/A1 u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[10\]$_DFF_P_/QN
net _01371_ _32840_/A u_tiles.read_error_count_q\[11\]$_DFF_P_/QN u_tiles.read_error_count_q\[12\]$_DFF_P_/SI
net _01372_ _32842_/A _33191_/B u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[12\]$_DFF_P_/QN
net _01373_ _32844_/A _33194_/A1 u_tiles.read_error_count_q\[13\]$_DFF_P_/QN u_tiles.read_error_count_q\[14\]$_DFF_P_/SI
net _01374_ _32846_/A u_tiles.read_error_count_q\[14\]$_DFF_P_/QN u_tiles.read_error_count_q\[15\]$_DFF_P_/SI
net _01375_ _32848_/A _33198_/B2 u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[15\]$_DFF_P_/QN
net _01377_ _32852_/A u_regs.status_held\[50\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[1\]$_DFF_P_/QN
net _01378_ _32854_/A _33204_/A u_tiles.release_error_count_q\[2\]$_DFF_P_/QN u_tiles.release_error_count_q\[3\]$_DFF_P_/SI
net _01379_ _32856_/A _33206_/A u_regs.status_held\[79\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[3\]$_DFF_P_/QN
net _01380_ _32858_/A _33209_/A u_tiles.release_error_count_q\[4\]$_DFF_P_/QN u_tiles.release_error_count_q\[5\]$_DFF_P_/SI
net _01381_ _32860_/A _33212_/A _33213_/A2 u_regs.status_held\[56\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[5\]$_DFF_P_/QN
net _01382_ _32862_/A u_tiles.release_error_count_q\[4\]$_DFF_P_/SI u_tiles.release_error_count_q\[6\]$_DFF_P_/QN
net _01383_ _32864_/A _33217_/A u_ingress.good_fill_count_q\[12\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[7\]$_DFF_P_/QN
net _01384_ _32866_/A _33219_/A _33220_/A1 u_tiles.release_error_count_q\[10\]$_DFF_P_/SI u_tiles.release_error_count_q\[8\]$_DFF_P_/QN
net _01385_ _32868_/A u_tiles.release_error_count_q\[8\]$_DFF_P_/SI u_tiles.release_error_count_q\[9\]$_DFF_P_/QN
net _01386_ _32870_/A _33224_/A1 u_regs.status_held\[58\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[10\]$_DFF_P_/QN
net _01387_ _32872_/A u_regs.status_held\[48\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[11\]$_DFF_P_/QN
net _01388_ _32874_/A _33228_/A u_tiles.release_error_count_q\[12\]$_DFF_P_/QN u_tiles.row_count_q\[20\]$_DFF_P_/SI
net _01389_ _32876_/A _33230_/A _33231_/A1 u_regs.status_held\[84\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[13\]$_DFF_P_/QN
net _01390_ _32878_/A u_tiles.release_error_count_q\[14\]$_DFF_P_/QN u_tiles.row_count_q\[21\]$_DFF_P_/SI
net _01391_ _32880_/A _33236_/B2 u_regs.status_held\[86\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[15\]$_DFF_P_/QN
net _07187_ _32314_/B1 _47021_/A1 _47021_/C1 u_regs.fill_error$_SDFF_PP0_/QN u_regs.read_data_q\[7\]$_SDFF_PP0_/SI
net _07188_ _32329_/C2 _47049_/A1 _47049_/C1 hold12516/A u_regs.read_error$_SDFF_PP0_/QN
net _07189_ _32333_/C1 _47078_/A1 _47078_/C1 u_regs.read_data_q\[16\]$_SDFF_PP0_/SI u_regs.release_error$_SDFF_PP0_/QN
net _09760_ _29048_/Y _29049_/A _33168_/C _33169_/A2
net _12556_ _32313_/A u_regs.u_revision.g_bit\[0\].g_tie.u_cell/H
net _12569_ _32325_/A u_regs.u_revision.g_bit\[1\].g_tie.u_cell/L
net _13307_ _33048_/Y _33105_/A1 _46097_/B2 _46098_/B2 _46099_/B2 _46100_/B2 _46101_/B2 _46102_/B2 _46103_/B2 _46104_/B2 _46105_/B1 _47083_/B2
net _13458_ _33199_/CON _33201_/A _33203_/A1
net _13459_ _33199_/SN _33200_/A
net spare_01_06_low spare_01_06_and20/A spare_01_06_and20/B spare_01_06_and21/A spare_01_06_and21/B spare_01_06_and40/A spare_01_06_and40/B spare_01_06_and40/C spare_01_06_and40/D spare_01_06_aoi220/A1 spare_01_06_aoi220/A2 spare_01_06_aoi220/B1 spare_01_06_aoi220/B2 spare_01_06_buf0/A spare_01_06_flop0/CLK spare_01_06_flop0/D spare_01_06_inv0/A spare_01_06_inv1/A spare_01_06_nand20/A spare_01_06_nand20/B spare_01_06_nand21/A spare_01_06_nand21/B spare_01_06_nand40/A spare_01_06_nand40/B spare_01_06_nand40/C spare_01_06_nand40/D spare_01_06_nor20/A spare_01_06_nor20/B spare_01_06_nor21/A spare_01_06_nor21/B spare_01_06_nor40/A spare_01_06_nor40/B spare_01_06_nor40/C spare_01_06_nor40/D spare_01_06_nor41/A spare_01_06_nor41/B spare_01_06_nor41/C spare_01_06_nor41/D spare_01_06_nor42/A spare_01_06_nor42/B spare_01_06_nor42/C spare_01_06_nor42/D spare_01_06_nor43/A spare_01_06_nor43/B spare_01_06_nor43/C spare_01_06_nor43/D spare_01_06_oai220/A1 spare_01_06_oai220/A2 spare_01_06_oai220/B1 spare_01_06_oai220/B2 spare_01_06_or20/A spare_01_06_or20/B spare_01_06_or21/A spare_01_06_or21/B spare_01_06_tielo0/L spare_01_06_xnor20/A spare_01_06_xnor20/B spare_01_06_xor20/A spare_01_06_xor20/B
net spare_01_07_low spare_01_07_and20/A spare_01_07_and20/B spare_01_07_and21/A spare_01_07_and21/B spare_01_07_and40/A spare_01_07_and40/B spare_01_07_and40/C spare_01_07_and40/D spare_01_07_aoi220/A1 spare_01_07_aoi220/A2 spare_01_07_aoi220/B1 spare_01_07_aoi220/B2 spare_01_07_buf0/A spare_01_07_flop0/CLK spare_01_07_flop0/D spare_01_07_inv0/A spare_01_07_inv1/A spare_01_07_nand20/A spare_01_07_nand20/B spare_01_07_nand21/A spare_01_07_nand21/B spare_01_07_nand40/A spare_01_07_nand40/B spare_01_07_nand40/C spare_01_07_nand40/D spare_01_07_nor20/A spare_01_07_nor20/B spare_01_07_nor21/A spare_01_07_nor21/B spare_01_07_nor40/A spare_01_07_nor40/B spare_01_07_nor40/C spare_01_07_nor40/D spare_01_07_nor41/A spare_01_07_nor41/B spare_01_07_nor41/C spare_01_07_nor41/D spare_01_07_nor42/A spare_01_07_nor42/B spare_01_07_nor42/C spare_01_07_nor42/D spare_01_07_nor43/A spare_01_07_nor43/B spare_01_07_nor43/C spare_01_07_nor43/D spare_01_07_oai220/A1 spare_01_07_oai220/A2 spare_01_07_oai220/B1 spare_01_07_oai220/B2 spare_01_07_or20/A spare_01_07_or20/B spare_01_07_or21/A spare_01_07_or21/B spare_01_07_tielo0/L spare_01_07_xnor20/A spare_01_07_xnor20/B spare_01_07_xor20/A spare_01_07_xor20/B
net spare_02_05_low spare_02_05_and20/A spare_02_05_and20/B spare_02_05_and21/A spare_02_05_and21/B spare_02_05_and40/A spare_02_05_and40/B spare_02_05_and40/C spare_02_05_and40/D spare_02_05_aoi220/A1 spare_02_05_aoi220/A2 spare_02_05_aoi220/B1 spare_02_05_aoi220/B2 spare_02_05_buf0/A spare_02_05_flop0/CLK spare_02_05_flop0/D spare_02_05_inv0/A spare_02_05_inv1/A spare_02_05_nand20/A spare_02_05_nand20/B spare_02_05_nand21/A spare_02_05_nand21/B spare_02_05_nand40/A spare_02_05_nand40/B spare_02_05_nand40/C spare_02_05_nand40/D spare_02_05_nor20/A spare_02_05_nor20/B spare_02_05_nor21/A spare_02_05_nor21/B spare_02_05_nor40/A spare_02_05_nor40/B spare_02_05_nor40/C spare_02_05_nor40/D spare_02_05_nor41/A spare_02_05_nor41/B spare_02_05_nor41/C spare_02_05_nor41/D spare_02_05_nor42/A spare_02_05_nor42/B spare_02_05_nor42/C spare_02_05_nor42/D spare_02_05_nor43/A spare_02_05_nor43/B spare_02_05_nor43/C spare_02_05_nor43/D spare_02_05_oai220/A1 spare_02_05_oai220/A2 spare_02_05_oai220/B1 spare_02_05_oai220/B2 spare_02_05_or20/A spare_02_05_or20/B spare_02_05_or21/A spare_02_05_or21/B spare_02_05_tielo0/L spare_02_05_xnor20/A spare_02_05_xnor20/B spare_02_05_xor20/A spare_02_05_xor20/B
net spare_02_06_low spare_02_06_and20/A spare_02_06_and20/B spare_02_06_and21/A spare_02_06_and21/B spare_02_06_and40/A spare_02_06_and40/B spare_02_06_and40/C spare_02_06_and40/D spare_02_06_aoi220/A1 spare_02_06_aoi220/A2 spare_02_06_aoi220/B1 spare_02_06_aoi220/B2 spare_02_06_buf0/A spare_02_06_flop0/CLK spare_02_06_flop0/D spare_02_06_inv0/A spare_02_06_inv1/A spare_02_06_nand20/A spare_02_06_nand20/B spare_02_06_nand21/A spare_02_06_nand21/B spare_02_06_nand40/A spare_02_06_nand40/B spare_02_06_nand40/C spare_02_06_nand40/D spare_02_06_nor20/A spare_02_06_nor20/B spare_02_06_nor21/A spare_02_06_nor21/B spare_02_06_nor40/A spare_02_06_nor40/B spare_02_06_nor40/C spare_02_06_nor40/D spare_02_06_nor41/A spare_02_06_nor41/B spare_02_06_nor41/C spare_02_06_nor41/D spare_02_06_nor42/A spare_02_06_nor42/B spare_02_06_nor42/C spare_02_06_nor42/D spare_02_06_nor43/A spare_02_06_nor43/B spare_02_06_nor43/C spare_02_06_nor43/D spare_02_06_oai220/A1 spare_02_06_oai220/A2 spare_02_06_oai220/B1 spare_02_06_oai220/B2 spare_02_06_or20/A spare_02_06_or20/B spare_02_06_or21/A spare_02_06_or21/B spare_02_06_tielo0/L spare_02_06_xnor20/A spare_02_06_xnor20/B spare_02_06_xor20/A spare_02_06_xor20/B
net spare_02_07_low spare_02_07_and20/A spare_02_07_and20/B spare_02_07_and21/A spare_02_07_and21/B spare_02_07_and40/A spare_02_07_and40/B spare_02_07_and40/C spare_02_07_and40/D spare_02_07_aoi220/A1 spare_02_07_aoi220/A2 spare_02_07_aoi220/B1 spare_02_07_aoi220/B2 spare_02_07_buf0/A spare_02_07_flop0/CLK spare_02_07_flop0/D spare_02_07_inv0/A spare_02_07_inv1/A spare_02_07_nand20/A spare_02_07_nand20/B spare_02_07_nand21/A spare_02_07_nand21/B spare_02_07_nand40/A spare_02_07_nand40/B spare_02_07_nand40/C spare_02_07_nand40/D spare_02_07_nor20/A spare_02_07_nor20/B spare_02_07_nor21/A spare_02_07_nor21/B spare_02_07_nor40/A spare_02_07_nor40/B spare_02_07_nor40/C spare_02_07_nor40/D spare_02_07_nor41/A spare_02_07_nor41/B spare_02_07_nor41/C spare_02_07_nor41/D spare_02_07_nor42/A spare_02_07_nor42/B spare_02_07_nor42/C spare_02_07_nor42/D spare_02_07_nor43/A spare_02_07_nor43/B spare_02_07_nor43/C spare_02_07_nor43/D spare_02_07_oai220/A1 spare_02_07_oai220/A2 spare_02_07_oai220/B1 spare_02_07_oai220/B2 spare_02_07_or20/A spare_02_07_or20/B spare_02_07_or21/A spare_02_07_or21/B spare_02_07_tielo0/L spare_02_07_xnor20/A spare_02_07_xnor20/B spare_02_07_xor20/A spare_02_07_xor20/B
net spare_03_06_low spare_03_06_and20/A spare_03_06_and20/B spare_03_06_and21/A spare_03_06_and21/B spare_03_06_and40/A spare_03_06_and40/B spare_03_06_and40/C spare_03_06_and40/D spare_03_06_aoi220/A1 spare_03_06_aoi220/A2 spare_03_06_aoi220/B1 spare_03_06_aoi220/B2 spare_03_06_buf0/A spare_03_06_flop0/CLK spare_03_06_flop0/D spare_03_06_inv0/A spare_03_06_inv1/A spare_03_06_nand20/A spare_03_06_nand20/B spare_03_06_nand21/A spare_03_06_nand21/B spare_03_06_nand40/A spare_03_06_nand40/B spare_03_06_nand40/C spare_03_06_nand40/D spare_03_06_nor20/A spare_03_06_nor20/B spare_03_06_nor21/A spare_03_06_nor21/B spare_03_06_nor40/A spare_03_06_nor40/B spare_03_06_nor40/C spare_03_06_nor40/D spare_03_06_nor41/A spare_03_06_nor41/B spare_03_06_nor41/C spare_03_06_nor41/D spare_03_06_nor42/A spare_03_06_nor42/B spare_03_06_nor42/C spare_03_06_nor42/D spare_03_06_nor43/A spare_03_06_nor43/B spare_03_06_nor43/C spare_03_06_nor43/D spare_03_06_oai220/A1 spare_03_06_oai220/A2 spare_03_06_oai220/B1 spare_03_06_oai220/B2 spare_03_06_or20/A spare_03_06_or20/B spare_03_06_or21/A spare_03_06_or21/B spare_03_06_tielo0/L spare_03_06_xnor20/A spare_03_06_xnor20/B spare_03_06_xor20/A spare_03_06_xor20/B
