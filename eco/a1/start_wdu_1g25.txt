# written by make metal-digest from build/eco_1g25/final.def: what patch_wdu_1g25.tcl reads of it
inst _34103_ INVx1_ASAP7_75t_R 71874 197910 MX A=_07706_ VDD=VDD VSS=VSS Y=_13368_
inst _34106_ AO332x1_ASAP7_75t_R 72036 197910 MX A1=_13367_ A2=net666 A3=_13368_ B1=_12800_ B2=net665 B3=_13369_ C1=_13370_ C2=_13371_ VDD=VDD VSS=VSS Y=_13372_
inst _34121_ INVx1_ASAP7_75t_R 77814 197910 MX A=_13387_ VDD=VDD VSS=VSS Y=_13388_
inst _34124_ OA222x2_ASAP7_75t_R 77976 197910 MX A1=_13384_ A2=_01124_ B1=_13386_ B2=_13388_ C1=_13390_ C2=_07707_ VDD=VDD VSS=VSS Y=_13391_
inst _34135_ OA332x1_ASAP7_75t_R 75222 197910 R180 A1=_13384_ A2=_01125_ A3=_01125_ B1=_13390_ B2=_07708_ B3=_07708_ C1=_13386_ C2=_13402_ VDD=VDD VSS=VSS Y=_13403_
inst _34761_ AO21x2_ASAP7_75t_SL 76464 182520 R0 A1=net4458 A2=_13985_ B=net5071 VDD=VDD VSS=VSS Y=_14045_
inst _34762_ INVx2_ASAP7_75t_SL 82080 190890 MX A=_14045_ VDD=VDD VSS=VSS Y=_14046_
inst _34763_ AO32x1_ASAP7_75t_R 85212 192780 R0 A1=_14045_ A2=net5076 A3=_01344_ B1=_13748_ B2=_14046_ VDD=VDD VSS=VSS Y=_14047_
inst _34766_ AO32x1_ASAP7_75t_R 85644 192780 MY A1=_14045_ A2=net5076 A3=_14049_ B1=_13750_ B2=_14046_ VDD=VDD VSS=VSS Y=_14050_
inst _34770_ AO32x1_ASAP7_75t_R 84348 192510 MX A1=_14045_ A2=_14053_ A3=_14053_ B1=_13752_ B2=_14046_ VDD=VDD VSS=VSS Y=_14054_
inst _34773_ AO32x1_ASAP7_75t_R 84672 191970 R180 A1=_14045_ A2=_14056_ A3=_14056_ B1=_13754_ B2=_14046_ VDD=VDD VSS=VSS Y=_14057_
inst _34776_ AND4x1_ASAP7_75t_R 83754 191430 R180 A=_14045_ B=net5076 C=_14058_ D=_14059_ VDD=VDD VSS=VSS Y=_14060_
inst _34780_ AND4x1_ASAP7_75t_R 83646 190890 MX A=_14045_ B=_14062_ C=_14063_ D=net5077 VDD=VDD VSS=VSS Y=_14064_
inst _34785_ AO32x1_ASAP7_75t_R 81864 190350 MX A1=_14045_ A2=_14068_ A3=_14068_ B1=_13760_ B2=_14046_ VDD=VDD VSS=VSS Y=_14069_
inst _34801_ AO32x1_ASAP7_75t_R 81324 190350 R180 A1=_14045_ A2=_14084_ A3=_14084_ B1=_13762_ B2=_14046_ VDD=VDD VSS=VSS Y=_14085_
inst _34804_ AO32x1_ASAP7_75t_R 80028 190350 MX A1=_14045_ A2=_14087_ A3=_14087_ B1=_13764_ B2=_14046_ VDD=VDD VSS=VSS Y=_14088_
inst _34808_ AO32x1_ASAP7_75t_R 79110 190620 R0 A1=_14045_ A2=_14091_ A3=_14091_ B1=_13766_ B2=_14046_ VDD=VDD VSS=VSS Y=_14092_
inst _34812_ AO32x1_ASAP7_75t_R 78084 190890 MX A1=_14045_ A2=_14095_ A3=_14095_ B1=_13768_ B2=_14046_ VDD=VDD VSS=VSS Y=_14096_
inst _34816_ AO32x1_ASAP7_75t_R 78408 191430 R180 A1=_14045_ A2=_14099_ A3=_14099_ B1=_13770_ B2=_14046_ VDD=VDD VSS=VSS Y=_14100_
inst _34820_ AO32x1_ASAP7_75t_R 76788 191160 R0 A1=_14045_ A2=_14103_ A3=_14103_ B1=_13772_ B2=_14046_ VDD=VDD VSS=VSS Y=_14104_
inst _34824_ AO32x1_ASAP7_75t_R 76464 191430 MX A1=_14045_ A2=_14107_ A3=_14107_ B1=_13774_ B2=_14046_ VDD=VDD VSS=VSS Y=_14108_
inst _34826_ AO332x1_ASAP7_75t_R 76410 191970 MX A1=_13776_ A2=_14046_ A3=_14046_ B1=_01358_ B2=_14109_ B3=_14045_ C1=_13776_ C2=_14106_ VDD=VDD VSS=VSS Y=_14110_
inst _34829_ AO32x1_ASAP7_75t_R 77112 192510 R180 A1=_14045_ A2=_14112_ A3=net5076 B1=_13778_ B2=_14046_ VDD=VDD VSS=VSS Y=_14113_
inst _34831_ OR2x2_ASAP7_75t_L 86994 191160 R0 A=net4152 B=_01360_ VDD=VDD VSS=VSS Y=_14115_
inst _34832_ INVx1_ASAP7_75t_L 87912 196830 MX A=_14115_ VDD=VDD VSS=VSS Y=_14116_
inst _34833_ OA211x2_ASAP7_75t_R 86238 191160 MY A1=_13780_ A2=_14114_ B=net5077 C=_14115_ VDD=VDD VSS=VSS Y=_14117_
inst _34875_ FAx1_ASAP7_75t_L 92394 200070 R180 A=net3708 B=net3707 CI=_01376_ CON=_14159_ SN=_14160_ VDD=VDD VSS=VSS
inst _34876_ AND2x2_ASAP7_75t_R 91962 200070 R180 A=net5076 B=_14160_ VDD=VDD VSS=VSS Y=_14161_
inst _34877_ AND2x2_ASAP7_75t_SL 78246 200070 R180 A=_13814_ B=_14159_ VDD=VDD VSS=VSS Y=_14162_
inst _34879_ OA211x2_ASAP7_75t_R 77814 200070 R180 A1=_14159_ A2=_13814_ B=_14163_ C=net5075 VDD=VDD VSS=VSS Y=_14164_
inst spare_01_06_and20 AND2x2_ASAP7_75t_L 56592 178470 R180 A=spare_01_06_low B=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_and40 AND4x1_ASAP7_75t_L 60750 177660 R0 A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nand20 NAND2x1_ASAP7_75t_L 56214 178470 R180 A=spare_01_06_low B=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor40 NOR4xp75_ASAP7_75t_L 58590 178470 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor41 NOR4xp75_ASAP7_75t_L 58914 177660 R0 A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor42 NOR4xp75_ASAP7_75t_L 59508 178470 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor43 NOR4xp75_ASAP7_75t_L 59832 177660 R0 A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_and20 AND2x2_ASAP7_75t_L 56916 207090 R180 A=spare_01_07_low B=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nand40 NAND4xp75_ASAP7_75t_L 60426 206820 R0 A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor40 NOR4xp75_ASAP7_75t_L 58590 207090 MX A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor41 NOR4xp75_ASAP7_75t_L 58860 205740 R0 A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor42 NOR4xp75_ASAP7_75t_L 59778 205740 R0 A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor43 NOR4xp75_ASAP7_75t_L 59454 207090 MX A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_and20 AND2x2_ASAP7_75t_L 83862 178470 R180 A=spare_02_06_low B=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_and21 AND2x2_ASAP7_75t_L 84780 177930 R180 A=spare_02_06_low B=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_and40 AND4x1_ASAP7_75t_L 88020 177930 MX A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor40 NOR4xp75_ASAP7_75t_L 86184 178200 R0 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor41 NOR4xp75_ASAP7_75t_L 86454 177930 MX A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor42 NOR4xp75_ASAP7_75t_L 86940 178200 R0 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor43 NOR4xp75_ASAP7_75t_L 87264 177930 MX A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_or20 OR2x2_ASAP7_75t_L 85428 178470 R180 A=spare_02_06_low B=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_or21 OR2x2_ASAP7_75t_L 85266 178200 MY A=spare_02_06_low B=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_and40 AND4x1_ASAP7_75t_L 88020 204390 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nand40 NAND4xp75_ASAP7_75t_L 87642 204930 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor40 NOR4xp75_ASAP7_75t_L 87048 204660 MY A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor41 NOR4xp75_ASAP7_75t_L 85860 204930 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor42 NOR4xp75_ASAP7_75t_L 86886 204930 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor43 NOR4xp75_ASAP7_75t_L 86346 204390 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_and20 AND2x2_ASAP7_75t_L 112536 177930 R180 A=spare_03_06_low B=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nand40 NAND4xp75_ASAP7_75t_L 115992 178200 R0 A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor40 NOR4xp75_ASAP7_75t_L 114480 178200 R0 A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor41 NOR4xp75_ASAP7_75t_L 114750 177930 MX A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor42 NOR4xp75_ASAP7_75t_L 115236 178200 R0 A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor43 NOR4xp75_ASAP7_75t_L 115506 177930 MX A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_and20 AND2x2_ASAP7_75t_L 112428 204390 MX A=spare_03_07_low B=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nand40 NAND4xp75_ASAP7_75t_L 116046 204930 MX A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nor40 NOR4xp75_ASAP7_75t_L 114480 204930 MX A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nor41 NOR4xp75_ASAP7_75t_L 114750 204660 MY A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nor42 NOR4xp75_ASAP7_75t_L 115236 204930 MX A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nor43 NOR4xp75_ASAP7_75t_L 115506 204660 R0 A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 84402 193050 MX CLK=clknet_leaf_41_clk D=_14047_ QN=_01344_ SE=net2355 SI=_01291_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 77598 190620 R0 CLK=clknet_leaf_38_clk D=_14096_ QN=_01354_ SE=net2378 SI=_01356_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 81000 191430 R180 CLK=clknet_leaf_38_clk D=_14100_ QN=_01355_ SE=net2378 SI=_01248_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 76086 190620 R0 CLK=clknet_leaf_38_clk D=_14104_ QN=_01356_ SE=net2378 SI=_01230_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 75114 191430 R180 CLK=clknet_leaf_38_clk D=_14108_ QN=_01357_ SE=net2355 SI=_01358_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 74790 192240 MY CLK=clknet_leaf_38_clk D=_14111_ QN=_01358_ SE=net2355 SI=_01229_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 77112 193320 R0 CLK=clknet_leaf_38_clk D=_14113_ QN=_01359_ SE=net2355 SI=_01241_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 85050 193590 R180 CLK=clknet_leaf_41_clk D=_14050_ QN=_01345_ SE=net2355 SI=_01243_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 82080 195750 MX CLK=clknet_leaf_41_clk D=_14054_ QN=_01346_ SE=net2355 SI=_01397_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 84348 191430 R180 CLK=clknet_leaf_41_clk D=_14057_ QN=_01347_ SE=net2355 SI=_01392_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 82296 190890 MX CLK=clknet_leaf_38_clk D=_14061_ QN=_01348_ SE=net2378 SI=_01354_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 84078 190620 R0 CLK=clknet_leaf_41_clk D=_14065_ QN=_01349_ SE=net2378 SI=_01347_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 81486 189000 R0 CLK=clknet_leaf_38_clk D=_14069_ QN=_01350_ SE=net2378 SI=_01325_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 80784 189810 R180 CLK=clknet_leaf_38_clk D=_14085_ QN=_01351_ SE=net2378 SI=_01355_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 79434 189810 MX CLK=clknet_leaf_38_clk D=_14088_ QN=_01352_ SE=net2378 SI=_01351_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 78894 189000 R0 CLK=clknet_leaf_38_clk D=_14092_ QN=_01353_ SE=net2378 SI=_01352_ VDD=VDD VSS=VSS
inst u_regs.fill_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77814 195750 R180 CLK=clknet_leaf_5_pclk D=_28965_ QN=_07706_ SE=net2372 SI=_01150_ VDD=VDD VSS=VSS
inst u_regs.read_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79974 199530 MX CLK=clknet_leaf_2_pclk D=_28996_ QN=_07707_ SE=net2368 SI=_01091_ VDD=VDD VSS=VSS
inst u_regs.release_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72630 200070 MX CLK=clknet_leaf_2_pclk D=_29026_ QN=_07708_ SE=net2362 SI=_01185_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[16\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80136 196290 MX CLK=clknet_leaf_3__09441_ D=_13546_ QN=_01139_ SE=net2376 SI=_01191_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[17\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81864 194670 R180 CLK=clknet_leaf_3__09441_ D=_13548_ QN=_01140_ SE=net2375 SI=_01190_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[18\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 82512 195210 R180 CLK=clknet_leaf_3__09441_ D=_13550_ QN=_01141_ SE=net2375 SI=_01189_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[19\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81648 193590 R180 CLK=clknet_leaf_3__09441_ D=_13552_ QN=_01142_ SE=net2376 SI=_01143_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[20\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81324 193320 MY CLK=clknet_leaf_3__09441_ D=_13554_ QN=_01143_ SE=net2375 SI=_01147_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[21\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79164 193050 MX CLK=clknet_leaf_3__09441_ D=_13556_ QN=_01144_ SE=net2375 SI=_01153_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[22\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76626 193590 MX CLK=clknet_leaf_1__09441_ D=_13558_ QN=_01145_ SE=net2375 SI=_01128_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[23\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80514 193050 R180 CLK=clknet_leaf_3__09441_ D=_13560_ QN=_01146_ SE=net2375 SI=_01188_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[24\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80568 193860 MY CLK=clknet_leaf_3__09441_ D=_13562_ QN=_01147_ SE=net2375 SI=_01146_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[25\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78732 196290 R180 CLK=clknet_leaf_3__09441_ D=_13564_ QN=_01148_ SE=net2372 SI=_01139_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[26\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74736 196830 R180 CLK=clknet_leaf_1__09441_ D=_13566_ QN=_01149_ SE=net2357 SI=_01136_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[27\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76734 195480 R0 CLK=clknet_leaf_1__09441_ D=_13568_ QN=_01150_ SE=net2375 SI=_01152_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[28\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76032 193860 R0 CLK=clknet_leaf_1__09441_ D=_13570_ QN=_01151_ SE=net2375 SI=_01145_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[29\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75816 196560 R0 CLK=clknet_leaf_1__09441_ D=_13572_ QN=_01152_ SE=net2372 SI=_01149_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[30\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79110 195480 R0 CLK=clknet_leaf_3__09441_ D=_13574_ QN=_01153_ SE=net2375 SI=_01148_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[31\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73440 196290 MX CLK=clknet_leaf_1__09441_ D=_13576_ QN=_01154_ SE=net2375 SI=_01137_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[32\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80244 197910 R180 CLK=clknet_leaf_4__09441_ D=_13578_ QN=_01155_ SE=net2368 SI=_01195_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[33\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 82512 197100 MY CLK=clknet_leaf_4__09441_ D=_13580_ QN=_01156_ SE=net2376 SI=_01159_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[34\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80892 197370 R180 CLK=clknet_leaf_4__09441_ D=_13582_ QN=_01157_ SE=net2357 SI=_01158_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[35\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80568 198180 MY CLK=clknet_leaf_4__09441_ D=_13584_ QN=_01158_ SE=net2368 SI=_01155_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[36\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81648 196830 R180 CLK=clknet_leaf_4__09441_ D=_13586_ QN=_01159_ SE=net2376 SI=_01194_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[37\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 82620 199260 MY CLK=clknet_leaf_4__09441_ D=_13588_ QN=_01160_ SE=net2368 SI=_01162_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[38\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 83700 200610 R180 CLK=clknet_leaf_4__09441_ D=_13590_ QN=_01161_ SE=net2368 SI=_01164_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[39\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 82404 198990 MX CLK=clknet_leaf_4__09441_ D=_13592_ QN=_01162_ SE=net2368 SI=_01196_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[40\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81162 199260 R0 CLK=clknet_leaf_4__09441_ D=_13594_ QN=_01163_ SE=net2368 SI=_01198_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[41\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 83376 200340 MY CLK=clknet_leaf_4__09441_ D=_13596_ QN=_01164_ SE=net2368 SI=_01197_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[42\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80838 202770 R180 CLK=clknet_leaf_4__09441_ D=_13598_ QN=_01165_ SE=net2373 SI=_01168_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[43\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77652 200610 R180 CLK=clknet_leaf_4__09441_ D=_13600_ QN=_01166_ SE=net2362 SI=_01169_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[44\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 83322 201960 R0 CLK=clknet_leaf_4__09441_ D=_13602_ QN=_01167_ SE=net2363 SI=_01161_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[45\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80784 201960 MY CLK=clknet_leaf_4__09441_ D=_13604_ QN=_01168_ SE=net2373 SI=_01167_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[46\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78570 202500 MY CLK=clknet_leaf_4__09441_ D=_13606_ QN=_01169_ SE=net2362 SI=_01170_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[47\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81108 203040 MY CLK=clknet_leaf_4__09441_ D=_13608_ QN=_01170_ SE=net2373 SI=_01165_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[48\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78246 199800 MY CLK=clknet_leaf_4__09441_ D=_13610_ QN=_01171_ SE=net2372 SI=_01166_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[49\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73710 203310 MX CLK=clknet_leaf_2__09441_ D=_13612_ QN=_01172_ SE=net2364 SI=_01175_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[50\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74574 203040 R0 CLK=clknet_leaf_2__09441_ D=_13614_ QN=_01173_ SE=net2364 SI=_01172_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[51\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73764 203850 MX CLK=clknet_leaf_0__09441_ D=_13616_ QN=_01174_ SE=net2364 SI=_01216_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[52\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73224 203040 MY CLK=clknet_leaf_2__09441_ D=_13618_ QN=_01175_ SE=net2364 SI=net10247 VDD=VDD VSS=VSS
inst u_regs.status_copy\[53\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71712 202230 MX CLK=clknet_leaf_0__09441_ D=_13620_ QN=_01176_ SE=net2362 SI=_01178_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[54\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76572 199530 MX CLK=clknet_leaf_0__09441_ D=_13622_ QN=_01177_ SE=net2362 SI=_01163_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[55\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71712 201690 MX CLK=clknet_leaf_0__09441_ D=_13624_ QN=_01178_ SE=net2362 SI=_01181_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[56\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70200 201690 R180 CLK=clknet_leaf_0__09441_ D=_13626_ QN=_01179_ SE=net2362 SI=_01174_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[57\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72630 199260 R0 CLK=clknet_leaf_0__09441_ D=_13628_ QN=_01180_ SE=net2362 SI=_01138_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[58\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73224 199530 MX CLK=clknet_leaf_0__09441_ D=_13630_ QN=_01181_ SE=net2362 SI=_01180_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[59\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71388 197370 MX CLK=clknet_leaf_0__09441_ D=_13632_ QN=_01182_ SE=net2357 SI=_01187_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[60\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70902 197640 R0 CLK=clknet_leaf_0__09441_ D=_13634_ QN=_01183_ SE=net2357 SI=_01182_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[61\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70038 200610 MX CLK=clknet_leaf_0__09441_ D=_13636_ QN=_01184_ SE=net2362 SI=_01179_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[62\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 69714 200340 R0 CLK=clknet_leaf_0__09441_ D=_13638_ QN=_01185_ SE=net2362 SI=_01184_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[63\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70956 202770 MX CLK=clknet_leaf_0__09441_ D=_13640_ QN=_01186_ SE=net2364 SI=_01176_ VDD=VDD VSS=VSS
inst u_regs.u_revision.g_bit\[0\].g_tie.u_cell TIEHIx1_ASAP7_75t_L 72630 197910 R180 H=_13371_ VDD=VDD VSS=VSS
inst u_regs.u_revision.g_bit\[1\].g_tie.u_cell TIELOx1_ASAP7_75t_L 77652 197910 MX L=_13387_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L 85698 191430 MX CLK=clknet_leaf_41_clk D=_14117_ QN=_01360_ SE=net2378 SI=_01393_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L 85698 203040 MY CLK=clknet_leaf_42_clk D=_14144_ QN=_01370_ SE=net2363 SI=_01373_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L 86292 202230 MX CLK=clknet_leaf_42_clk D=_14147_ QN=_01371_ SE=net2363 SI=_01370_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L 85212 201690 MX CLK=clknet_leaf_39_clk D=_14150_ QN=_01372_ SE=net2363 SI=_01266_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L 86346 203310 R180 CLK=clknet_leaf_42_clk D=_14153_ QN=_01373_ SE=net2363 SI=_00617_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L 84132 203850 MX CLK=clknet_leaf_39_clk D=_14156_ QN=_01374_ SE=net2363 SI=_01404_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83808 203040 R0 CLK=clknet_leaf_39_clk D=_14158_ QN=_01375_ SE=net2363 SI=_01372_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L 87750 197370 MX CLK=clknet_leaf_41_clk D=_14120_ QN=_01361_ SE=net2367 SI=_01401_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L 87210 198180 MY CLK=clknet_leaf_41_clk D=_14123_ QN=_01362_ SE=net2367 SI=_01258_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L 88344 198720 MY CLK=clknet_leaf_41_clk D=_14125_ QN=_01363_ SE=net2367 SI=_01260_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L 88398 199530 MX CLK=clknet_leaf_41_clk D=_14128_ QN=_01364_ SE=net2367 SI=_01363_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L 87102 200070 MX CLK=clknet_leaf_41_clk D=_14130_ QN=_01365_ SE=net2367 SI=_01273_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L 86724 200880 MY CLK=clknet_leaf_41_clk D=_14132_ QN=_01366_ SE=net2368 SI=_01365_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L 88074 201420 MY CLK=clknet_leaf_43_clk D=_14135_ QN=_01367_ SE=net2367 SI=_01368_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L 88236 201690 R180 CLK=clknet_leaf_43_clk D=_14138_ QN=_01368_ SE=net2367 SI=_01369_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L 87102 202500 MY CLK=clknet_leaf_43_clk D=_14141_ QN=_01369_ SE=net2367 SI=net13951 VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L 69120 196290 R180 CLK=clknet_leaf_36_clk D=_14188_ QN=_01386_ SE=net2354 SI=_01240_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L 68526 196020 R0 CLK=clknet_leaf_36_clk D=_14191_ QN=_01387_ SE=net2354 SI=_01386_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L 67500 196830 MX CLK=clknet_leaf_36_clk D=_14194_ QN=_01388_ SE=net2364 SI=_01284_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L 69012 198720 MY CLK=clknet_leaf_36_clk D=_14197_ QN=_01389_ SE=net2364 SI=net13100 VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L 68850 199530 R180 CLK=clknet_leaf_36_clk D=_14200_ QN=_01390_ SE=net2364 SI=_01282_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L 68148 201150 R180 CLK=clknet_leaf_36_clk D=_14202_ QN=_01391_ SE=net2361 SI=_01287_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L 75924 198720 MY CLK=clknet_leaf_39_clk D=_14164_ QN=_01377_ SE=net2372 SI=_01384_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L 76464 200340 R0 CLK=clknet_leaf_39_clk D=_14167_ QN=_01378_ SE=net2372 SI=_01279_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L 76410 202500 MY CLK=clknet_leaf_39_clk D=_14170_ QN=_01379_ SE=net2372 SI=_01276_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L 73332 201960 R0 CLK=clknet_leaf_39_clk D=_14173_ QN=_01380_ SE=net2362 SI=_01274_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L 76734 201150 R180 CLK=clknet_leaf_39_clk D=_14175_ QN=_01381_ SE=net2372 SI=_01378_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L 77490 200880 MY CLK=clknet_leaf_39_clk D=_14177_ QN=_01382_ SE=net2372 SI=_01381_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L 74898 200610 MX CLK=clknet_leaf_39_clk D=_14180_ QN=_01383_ SE=net2372 SI=_01305_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L 75438 198990 MX CLK=clknet_leaf_39_clk D=_14182_ QN=_01384_ SE=net2372 SI=_01380_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L 70362 198180 MY CLK=clknet_leaf_36_clk D=_14185_ QN=_01385_ SE=net2357 SI=_01283_ VDD=VDD VSS=VSS
net _01139_ _34109_/A _49438_/B1 u_regs.status_copy\[16\]$_SDFF_PP0_/QN u_regs.status_copy\[25\]$_SDFF_PP0_/SI
net _01140_ _34132_/A2 _34132_/A3 _49439_/A u_regs.status_copy\[17\]$_SDFF_PP0_/QN u_regs.status_copy\[68\]$_SDFF_PP0_/SI
net _01141_ _34136_/C1 _49440_/A u_regs.status_copy\[18\]$_SDFF_PP0_/QN u_regs.status_copy\[70\]$_SDFF_PP0_/SI
net _01142_ _34143_/B2 _34143_/B3 _49441_/A u_regs.status_copy\[19\]$_SDFF_PP0_/QN u_regs.status_copy\[66\]$_SDFF_PP0_/SI
net _01143_ _34147_/A2 _34147_/A3 _49442_/A u_regs.status_copy\[19\]$_SDFF_PP0_/SI u_regs.status_copy\[20\]$_SDFF_PP0_/QN
net _01144_ _34151_/A2 _34151_/A3 _49452_/A u_regs.status_copy\[21\]$_SDFF_PP0_/QN u_regs.status_copy\[72\]$_SDFF_PP0_/SI
net _01145_ _34155_/A2 _34155_/A3 _49451_/A u_regs.status_copy\[22\]$_SDFF_PP0_/QN u_regs.status_copy\[28\]$_SDFF_PP0_/SI
net _01146_ _34159_/C1 _49454_/A u_regs.status_copy\[23\]$_SDFF_PP0_/QN u_regs.status_copy\[24\]$_SDFF_PP0_/SI
net _01147_ _34163_/C1 _49453_/A u_regs.status_copy\[20\]$_SDFF_PP0_/SI u_regs.status_copy\[24\]$_SDFF_PP0_/QN
net _01148_ _34167_/C1 _49446_/A u_regs.status_copy\[25\]$_SDFF_PP0_/QN u_regs.status_copy\[30\]$_SDFF_PP0_/SI
net _01149_ _34170_/A u_regs.status_copy\[26\]$_SDFF_PP0_/QN u_regs.status_copy\[29\]$_SDFF_PP0_/SI
net _01150_ _34178_/A _49447_/B u_regs.fill_error$_SDFF_PP0_/SI u_regs.status_copy\[27\]$_SDFF_PP0_/QN
net _01151_ _34183_/A u_regs.status_copy\[12\]$_SDFF_PP0_/SI u_regs.status_copy\[28\]$_SDFF_PP0_/QN
net _01152_ _34189_/A u_regs.status_copy\[27\]$_SDFF_PP0_/SI u_regs.status_copy\[29\]$_SDFF_PP0_/QN
net _01153_ _34194_/C1 _49458_/A u_regs.status_copy\[21\]$_SDFF_PP0_/SI u_regs.status_copy\[30\]$_SDFF_PP0_/QN
net _01154_ _34199_/A _49456_/B u_regs.status_copy\[31\]$_SDFF_PP0_/QN u_regs.status_primed$_DFF_P_/SI
net _01155_ _34111_/B3 _49468_/A _49470_/B1 u_regs.status_copy\[32\]$_SDFF_PP0_/QN u_regs.status_copy\[35\]$_SDFF_PP0_/SI
net _01156_ _34132_/B2 _34132_/B3 _49471_/A u_regs.status_copy\[33\]$_SDFF_PP0_/QN u_regs.status_copy\[73\]$_SDFF_PP0_/SI
net _01157_ _34136_/B1 _49472_/A u_regs.status_copy\[34\]$_SDFF_PP0_/QN u_regs.status_copy\[71\]$_SDFF_PP0_/SI
net _01158_ _34143_/A2 _34143_/A3 _49473_/A u_regs.status_copy\[34\]$_SDFF_PP0_/SI u_regs.status_copy\[35\]$_SDFF_PP0_/QN
net _01159_ _34147_/B2 _34147_/B3 _49474_/A u_regs.status_copy\[33\]$_SDFF_PP0_/SI u_regs.status_copy\[36\]$_SDFF_PP0_/QN
net _01160_ _34151_/B2 _34151_/B3 _49482_/A u_regs.status_copy\[37\]$_SDFF_PP0_/QN u_regs.status_copy\[74\]$_SDFF_PP0_/SI
net _01161_ _34155_/B2 _34155_/B3 _49481_/A u_regs.status_copy\[38\]$_SDFF_PP0_/QN u_regs.status_copy\[44\]$_SDFF_PP0_/SI
net _01162_ _34159_/B1 _49484_/A u_regs.status_copy\[37\]$_SDFF_PP0_/SI u_regs.status_copy\[39\]$_SDFF_PP0_/QN
net _01163_ _34163_/B1 _49483_/A u_regs.status_copy\[40\]$_SDFF_PP0_/QN u_regs.status_copy\[54\]$_SDFF_PP0_/SI
net _01164_ _34167_/B1 _49477_/A u_regs.status_copy\[38\]$_SDFF_PP0_/SI u_regs.status_copy\[41\]$_SDFF_PP0_/QN
net _01165_ _34173_/A _49476_/B u_regs.status_copy\[42\]$_SDFF_PP0_/QN u_regs.status_copy\[47\]$_SDFF_PP0_/SI
net _01166_ _34176_/A u_regs.status_copy\[43\]$_SDFF_PP0_/QN u_regs.status_copy\[48\]$_SDFF_PP0_/SI
net _01167_ _34182_/A u_regs.status_copy\[44\]$_SDFF_PP0_/QN u_regs.status_copy\[45\]$_SDFF_PP0_/SI
net _01168_ _34188_/A _49488_/B u_regs.status_copy\[42\]$_SDFF_PP0_/SI u_regs.status_copy\[45\]$_SDFF_PP0_/QN
net _01169_ _34195_/A2 _34195_/A3 _49486_/A u_regs.status_copy\[43\]$_SDFF_PP0_/SI u_regs.status_copy\[46\]$_SDFF_PP0_/QN
net _01170_ _34197_/A _49487_/A u_regs.status_copy\[46\]$_SDFF_PP0_/SI u_regs.status_copy\[47\]$_SDFF_PP0_/QN
net _01171_ _34203_/B2 _49134_/A2 _49500_/A2 u_regs.status_copy\[48\]$_SDFF_PP0_/QN u_regs.status_copy\[75\]$_SDFF_PP0_/SI
net _01172_ _34204_/B2 _49501_/A u_regs.status_copy\[49\]$_SDFF_PP0_/QN u_regs.status_copy\[50\]$_SDFF_PP0_/SI
net _01173_ _34206_/A _49502_/B u_regs.status_copy\[50\]$_SDFF_PP0_/QN u_regs.status_copy\[81\]$_SDFF_PP0_/SI
net _01174_ _34209_/B2 _49503_/A u_regs.status_copy\[51\]$_SDFF_PP0_/QN u_regs.status_copy\[56\]$_SDFF_PP0_/SI
net _01175_ _34210_/B2 _49504_/A u_regs.status_copy\[49\]$_SDFF_PP0_/SI u_regs.status_copy\[52\]$_SDFF_PP0_/QN
net _01176_ _34211_/B2 _49512_/A u_regs.status_copy\[53\]$_SDFF_PP0_/QN u_regs.status_copy\[63\]$_SDFF_PP0_/SI
net _01177_ _34213_/A _49511_/A u_regs.status_copy\[2\]$_SDFF_PP0_/SI u_regs.status_copy\[54\]$_SDFF_PP0_/QN
net _01178_ _34215_/B2 _49514_/A u_regs.status_copy\[53\]$_SDFF_PP0_/SI u_regs.status_copy\[55\]$_SDFF_PP0_/QN
net _01179_ _34217_/A _49513_/B u_regs.status_copy\[56\]$_SDFF_PP0_/QN u_regs.status_copy\[61\]$_SDFF_PP0_/SI
net _01180_ _34220_/A _49507_/B u_regs.status_copy\[57\]$_SDFF_PP0_/QN u_regs.status_copy\[58\]$_SDFF_PP0_/SI
net _01181_ _34222_/A u_regs.status_copy\[55\]$_SDFF_PP0_/SI u_regs.status_copy\[58\]$_SDFF_PP0_/QN
net _01182_ _34225_/B2 _49508_/A u_regs.status_copy\[59\]$_SDFF_PP0_/QN u_regs.status_copy\[60\]$_SDFF_PP0_/SI
net _01183_ _34227_/A _49509_/B u_regs.status_copy\[15\]$_SDFF_PP0_/SI u_regs.status_copy\[60\]$_SDFF_PP0_/QN
net _01184_ _34229_/B2 _49518_/A u_regs.status_copy\[61\]$_SDFF_PP0_/QN u_regs.status_copy\[62\]$_SDFF_PP0_/SI
net _01185_ _34231_/A _49516_/B u_regs.release_error$_SDFF_PP0_/SI u_regs.status_copy\[62\]$_SDFF_PP0_/QN
net _01186_ _34233_/B2 _49517_/A u_regs.status_copy\[63\]$_SDFF_PP0_/QN u_regs.status_copy\[91\]$_SDFF_PP0_/SI
net _01344_ _34467_/A _34763_/A3 _34765_/A1 u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_/QN u_regs.status_held\[67\]$_DFFE_PP_/SI
net _01345_ _34469_/A _34765_/B2 u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_/QN u_regs.status_held\[17\]$_DFFE_PP_/SI
net _01346_ _34471_/A u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_/QN u_regs.status_held\[64\]$_DFFE_PP_/SI
net _01347_ _34473_/A _34771_/B u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_/SI
net _01348_ _34475_/A _34774_/B u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_/QN u_regs.status_held\[98\]$_DFFE_PP_/SI
net _01349_ _34477_/A _34778_/B _34779_/A u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_/QN u_regs.status_held\[69\]$_DFFE_PP_/SI
net _01350_ _34479_/A _34783_/B u_fetch.value_credit_used_q\[2\]$_DFF_P_/SI u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_/QN
net _01351_ _34481_/A _34797_/B _34802_/C u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_/SI
net _01352_ _34483_/A _34802_/B u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_/SI
net _01353_ _34485_/A _34806_/B u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_/QN u_regs.status_held\[6\]$_DFFE_PP_/SI
net _01354_ _34487_/A _34810_/B u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_/SI
net _01355_ _34489_/A _34814_/B u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_/SI
net _01356_ _34491_/A _34818_/B u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_/QN
net _01357_ _34493_/A _34822_/B u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_/QN u_ingress.good_fill_count_q\[4\]$_DFFE_PP_/SI
net _01358_ _34495_/A _34826_/B1 _34828_/C2 u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_/QN
net _01359_ _34497_/A _34828_/B2 u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_/QN u_regs.status_held\[20\]$_DFFE_PP_/SI
net _01360_ _34499_/A _34831_/B u_tiles.read_error_count_q\[0\]$_DFF_P_/QN u_tiles.row_count_q\[0\]$_DFF_P_/SI
net _01361_ _34501_/A u_tiles.read_error_count_q\[1\]$_DFF_P_/QN u_tiles.row_count_q\[7\]$_DFF_P_/SI
net _01362_ _34503_/A u_regs.status_held\[35\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[2\]$_DFF_P_/QN
net _01363_ _34505_/A _34840_/B u_tiles.read_error_count_q\[3\]$_DFF_P_/QN u_tiles.read_error_count_q\[4\]$_DFF_P_/SI
net _01364_ _34507_/A _34843_/B u_regs.status_held\[48\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[4\]$_DFF_P_/QN
net _01365_ _34509_/A _34845_/B _34846_/A1 _34847_/C u_tiles.read_error_count_q\[5\]$_DFF_P_/QN u_tiles.read_error_count_q\[6\]$_DFF_P_/SI
net _01366_ _34511_/A _34847_/B u_regs.status_held\[38\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[6\]$_DFF_P_/QN
net _01367_ _34513_/A _34850_/B u_act.rank1_q\[54\]$_DFF_P_/SI u_tiles.read_error_count_q\[7\]$_DFF_P_/QN
net _01368_ _34515_/A _34853_/B u_tiles.read_error_count_q\[7\]$_DFF_P_/SI u_tiles.read_error_count_q\[8\]$_DFF_P_/QN
net _01369_ _34517_/A _34856_/B u_tiles.read_error_count_q\[8\]$_DFF_P_/SI u_tiles.read_error_count_q\[9\]$_DFF_P_/QN
net _01370_ _34519_/A _34859_/B _34861_/C u_tiles.read_error_count_q\[10\]$_DFF_P_/QN u_tiles.read_error_count_q\[11\]$_DFF_P_/SI
net _01371_ _34521_/A _34861_/B hold17049/A u_tiles.read_error_count_q\[11\]$_DFF_P_/QN
net _01372_ _34523_/A _34865_/B u_tiles.read_error_count_q\[12\]$_DFF_P_/QN u_tiles.read_error_count_q\[15\]$_DFF_P_/SI
net _01373_ _34525_/A _34868_/B u_tiles.read_error_count_q\[10\]$_DFF_P_/SI u_tiles.read_error_count_q\[13\]$_DFF_P_/QN
net _01374_ _34527_/A _34871_/B u_regs.status_held\[76\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[14\]$_DFF_P_/QN
net _01375_ _34529_/A _34874_/B3 u_regs.status_held\[47\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[15\]$_DFF_P_/QN
net _01377_ _34533_/A u_regs.status_held\[2\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[1\]$_DFF_P_/QN
net _01378_ _34535_/A u_tiles.release_error_count_q\[2\]$_DFF_P_/QN u_tiles.release_error_count_q\[5\]$_DFF_P_/SI
net _01379_ _34537_/A u_regs.status_held\[50\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[3\]$_DFF_P_/QN
net _01380_ _34539_/A u_tiles.release_error_count_q\[4\]$_DFF_P_/QN u_tiles.release_error_count_q\[8\]$_DFF_P_/SI
net _01381_ _34541_/A _34889_/B u_tiles.release_error_count_q\[5\]$_DFF_P_/QN u_tiles.release_error_count_q\[6\]$_DFF_P_/SI
net _01382_ _34543_/A _34892_/A2 u_regs.restart_pending$_DFFE_PP_/SI u_tiles.release_error_count_q\[6\]$_DFF_P_/QN
net _01383_ _34545_/A u_regs.status_held\[55\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[7\]$_DFF_P_/QN
net _01384_ _34547_/A _34896_/B u_tiles.release_error_count_q\[1\]$_DFF_P_/SI u_tiles.release_error_count_q\[8\]$_DFF_P_/QN
net _01385_ _34549_/A _34899_/B _34901_/C u_regs.status_held\[0\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[9\]$_DFF_P_/QN
net _01386_ _34551_/A _34901_/B u_tiles.release_error_count_q\[10\]$_DFF_P_/QN u_tiles.release_error_count_q\[11\]$_DFF_P_/SI
net _01387_ _34553_/A _34905_/B u_fetch.bitmap_address_q\[6\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[11\]$_DFF_P_/QN
net _01388_ _34555_/A _34908_/B u_fetch.bitmap_address_q\[7\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[12\]$_DFF_P_/QN
net _01389_ _34557_/A _34911_/B u_regs.status_held\[58\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[13\]$_DFF_P_/QN
net _01390_ _34559_/A _34914_/B rebuffer5648/A u_tiles.release_error_count_q\[14\]$_DFF_P_/QN
net _01391_ _34561_/A _34917_/B3 u_regs.status_held\[63\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[15\]$_DFF_P_/QN
net _07706_ _34103_/A _49434_/B u_regs.fill_error$_SDFF_PP0_/QN u_regs.status_ack$_SDFF_PP0_/SI
net _07707_ _34124_/C2 _49497_/A1 _49497_/C1 u_regs.read_data_q\[6\]$_SDFF_PP0_/SI u_regs.read_error$_SDFF_PP0_/QN
net _07708_ _34135_/B2 _34135_/B3 _49527_/A1 u_regs.read_data_q\[0\]$_SDFF_PP0_/SI u_regs.release_error$_SDFF_PP0_/QN
net _13371_ _34106_/C2 u_regs.u_revision.g_bit\[0\].g_tie.u_cell/H
net _13387_ _34121_/A u_regs.u_revision.g_bit\[1\].g_tie.u_cell/L
net _14045_ _34761_/Y _34762_/A _34763_/A1 _34766_/A1 _34770_/A1 _34773_/A1 _34776_/A _34780_/A _34785_/A1 _34801_/A1 _34804_/A1 _34808_/A1 _34812_/A1 _34816_/A1 _34820_/A1 _34824_/A1 _34826_/B3 _34829_/A1
net _14115_ _34831_/Y _34832_/A _34833_/C
net _14159_ _34875_/CON _34877_/B _34879_/A1
net _14160_ _34875_/SN _34876_/B
net net5076 _34763_/A2 _34766_/A2 _34769_/B _34772_/B _34776_/B _34815_/C _34819_/C _34823_/C _34829_/A3 _34836_/B _34839_/B _34841_/B _34844_/C _34848_/C _34851_/C _34854_/C _34857_/C _34860_/C _34863_/B _34866_/C _34869_/C _34872_/C _34874_/A1 _34874_/B1 _34876_/A _34882_/C _34923_/C _34928_/C _34933_/C _34936_/C _34939_/B _34941_/C _34943_/A1 _34943_/B1 _34947_/B _34948_/A1 _34948_/B1 _34952_/C _34955_/C _34957_/B _34962_/C _34965_/C rebuffer5076/Y
net spare_01_06_low spare_01_06_and20/A spare_01_06_and20/B spare_01_06_and21/A spare_01_06_and21/B spare_01_06_and40/A spare_01_06_and40/B spare_01_06_and40/C spare_01_06_and40/D spare_01_06_aoi220/A1 spare_01_06_aoi220/A2 spare_01_06_aoi220/B1 spare_01_06_aoi220/B2 spare_01_06_buf0/A spare_01_06_flop0/CLK spare_01_06_flop0/D spare_01_06_inv0/A spare_01_06_inv1/A spare_01_06_nand20/A spare_01_06_nand20/B spare_01_06_nand21/A spare_01_06_nand21/B spare_01_06_nand40/A spare_01_06_nand40/B spare_01_06_nand40/C spare_01_06_nand40/D spare_01_06_nor20/A spare_01_06_nor20/B spare_01_06_nor21/A spare_01_06_nor21/B spare_01_06_nor40/A spare_01_06_nor40/B spare_01_06_nor40/C spare_01_06_nor40/D spare_01_06_nor41/A spare_01_06_nor41/B spare_01_06_nor41/C spare_01_06_nor41/D spare_01_06_nor42/A spare_01_06_nor42/B spare_01_06_nor42/C spare_01_06_nor42/D spare_01_06_nor43/A spare_01_06_nor43/B spare_01_06_nor43/C spare_01_06_nor43/D spare_01_06_oai220/A1 spare_01_06_oai220/A2 spare_01_06_oai220/B1 spare_01_06_oai220/B2 spare_01_06_or20/A spare_01_06_or20/B spare_01_06_or21/A spare_01_06_or21/B spare_01_06_tielo0/L spare_01_06_xnor20/A spare_01_06_xnor20/B spare_01_06_xor20/A spare_01_06_xor20/B
net spare_01_07_low spare_01_07_and20/A spare_01_07_and20/B spare_01_07_and21/A spare_01_07_and21/B spare_01_07_and40/A spare_01_07_and40/B spare_01_07_and40/C spare_01_07_and40/D spare_01_07_aoi220/A1 spare_01_07_aoi220/A2 spare_01_07_aoi220/B1 spare_01_07_aoi220/B2 spare_01_07_buf0/A spare_01_07_flop0/CLK spare_01_07_flop0/D spare_01_07_inv0/A spare_01_07_inv1/A spare_01_07_nand20/A spare_01_07_nand20/B spare_01_07_nand21/A spare_01_07_nand21/B spare_01_07_nand40/A spare_01_07_nand40/B spare_01_07_nand40/C spare_01_07_nand40/D spare_01_07_nor20/A spare_01_07_nor20/B spare_01_07_nor21/A spare_01_07_nor21/B spare_01_07_nor40/A spare_01_07_nor40/B spare_01_07_nor40/C spare_01_07_nor40/D spare_01_07_nor41/A spare_01_07_nor41/B spare_01_07_nor41/C spare_01_07_nor41/D spare_01_07_nor42/A spare_01_07_nor42/B spare_01_07_nor42/C spare_01_07_nor42/D spare_01_07_nor43/A spare_01_07_nor43/B spare_01_07_nor43/C spare_01_07_nor43/D spare_01_07_oai220/A1 spare_01_07_oai220/A2 spare_01_07_oai220/B1 spare_01_07_oai220/B2 spare_01_07_or20/A spare_01_07_or20/B spare_01_07_or21/A spare_01_07_or21/B spare_01_07_tielo0/L spare_01_07_xnor20/A spare_01_07_xnor20/B spare_01_07_xor20/A spare_01_07_xor20/B
net spare_02_06_low spare_02_06_and20/A spare_02_06_and20/B spare_02_06_and21/A spare_02_06_and21/B spare_02_06_and40/A spare_02_06_and40/B spare_02_06_and40/C spare_02_06_and40/D spare_02_06_aoi220/A1 spare_02_06_aoi220/A2 spare_02_06_aoi220/B1 spare_02_06_aoi220/B2 spare_02_06_buf0/A spare_02_06_flop0/CLK spare_02_06_flop0/D spare_02_06_inv0/A spare_02_06_inv1/A spare_02_06_nand20/A spare_02_06_nand20/B spare_02_06_nand21/A spare_02_06_nand21/B spare_02_06_nand40/A spare_02_06_nand40/B spare_02_06_nand40/C spare_02_06_nand40/D spare_02_06_nor20/A spare_02_06_nor20/B spare_02_06_nor21/A spare_02_06_nor21/B spare_02_06_nor40/A spare_02_06_nor40/B spare_02_06_nor40/C spare_02_06_nor40/D spare_02_06_nor41/A spare_02_06_nor41/B spare_02_06_nor41/C spare_02_06_nor41/D spare_02_06_nor42/A spare_02_06_nor42/B spare_02_06_nor42/C spare_02_06_nor42/D spare_02_06_nor43/A spare_02_06_nor43/B spare_02_06_nor43/C spare_02_06_nor43/D spare_02_06_oai220/A1 spare_02_06_oai220/A2 spare_02_06_oai220/B1 spare_02_06_oai220/B2 spare_02_06_or20/A spare_02_06_or20/B spare_02_06_or21/A spare_02_06_or21/B spare_02_06_tielo0/L spare_02_06_xnor20/A spare_02_06_xnor20/B spare_02_06_xor20/A spare_02_06_xor20/B
net spare_02_07_low spare_02_07_and20/A spare_02_07_and20/B spare_02_07_and21/A spare_02_07_and21/B spare_02_07_and40/A spare_02_07_and40/B spare_02_07_and40/C spare_02_07_and40/D spare_02_07_aoi220/A1 spare_02_07_aoi220/A2 spare_02_07_aoi220/B1 spare_02_07_aoi220/B2 spare_02_07_buf0/A spare_02_07_flop0/CLK spare_02_07_flop0/D spare_02_07_inv0/A spare_02_07_inv1/A spare_02_07_nand20/A spare_02_07_nand20/B spare_02_07_nand21/A spare_02_07_nand21/B spare_02_07_nand40/A spare_02_07_nand40/B spare_02_07_nand40/C spare_02_07_nand40/D spare_02_07_nor20/A spare_02_07_nor20/B spare_02_07_nor21/A spare_02_07_nor21/B spare_02_07_nor40/A spare_02_07_nor40/B spare_02_07_nor40/C spare_02_07_nor40/D spare_02_07_nor41/A spare_02_07_nor41/B spare_02_07_nor41/C spare_02_07_nor41/D spare_02_07_nor42/A spare_02_07_nor42/B spare_02_07_nor42/C spare_02_07_nor42/D spare_02_07_nor43/A spare_02_07_nor43/B spare_02_07_nor43/C spare_02_07_nor43/D spare_02_07_oai220/A1 spare_02_07_oai220/A2 spare_02_07_oai220/B1 spare_02_07_oai220/B2 spare_02_07_or20/A spare_02_07_or20/B spare_02_07_or21/A spare_02_07_or21/B spare_02_07_tielo0/L spare_02_07_xnor20/A spare_02_07_xnor20/B spare_02_07_xor20/A spare_02_07_xor20/B
net spare_03_06_low spare_03_06_and20/A spare_03_06_and20/B spare_03_06_and21/A spare_03_06_and21/B spare_03_06_and40/A spare_03_06_and40/B spare_03_06_and40/C spare_03_06_and40/D spare_03_06_aoi220/A1 spare_03_06_aoi220/A2 spare_03_06_aoi220/B1 spare_03_06_aoi220/B2 spare_03_06_buf0/A spare_03_06_flop0/CLK spare_03_06_flop0/D spare_03_06_inv0/A spare_03_06_inv1/A spare_03_06_nand20/A spare_03_06_nand20/B spare_03_06_nand21/A spare_03_06_nand21/B spare_03_06_nand40/A spare_03_06_nand40/B spare_03_06_nand40/C spare_03_06_nand40/D spare_03_06_nor20/A spare_03_06_nor20/B spare_03_06_nor21/A spare_03_06_nor21/B spare_03_06_nor40/A spare_03_06_nor40/B spare_03_06_nor40/C spare_03_06_nor40/D spare_03_06_nor41/A spare_03_06_nor41/B spare_03_06_nor41/C spare_03_06_nor41/D spare_03_06_nor42/A spare_03_06_nor42/B spare_03_06_nor42/C spare_03_06_nor42/D spare_03_06_nor43/A spare_03_06_nor43/B spare_03_06_nor43/C spare_03_06_nor43/D spare_03_06_oai220/A1 spare_03_06_oai220/A2 spare_03_06_oai220/B1 spare_03_06_oai220/B2 spare_03_06_or20/A spare_03_06_or20/B spare_03_06_or21/A spare_03_06_or21/B spare_03_06_tielo0/L spare_03_06_xnor20/A spare_03_06_xnor20/B spare_03_06_xor20/A spare_03_06_xor20/B
net spare_03_07_low spare_03_07_and20/A spare_03_07_and20/B spare_03_07_and21/A spare_03_07_and21/B spare_03_07_and40/A spare_03_07_and40/B spare_03_07_and40/C spare_03_07_and40/D spare_03_07_aoi220/A1 spare_03_07_aoi220/A2 spare_03_07_aoi220/B1 spare_03_07_aoi220/B2 spare_03_07_buf0/A spare_03_07_flop0/CLK spare_03_07_flop0/D spare_03_07_inv0/A spare_03_07_inv1/A spare_03_07_nand20/A spare_03_07_nand20/B spare_03_07_nand21/A spare_03_07_nand21/B spare_03_07_nand40/A spare_03_07_nand40/B spare_03_07_nand40/C spare_03_07_nand40/D spare_03_07_nor20/A spare_03_07_nor20/B spare_03_07_nor21/A spare_03_07_nor21/B spare_03_07_nor40/A spare_03_07_nor40/B spare_03_07_nor40/C spare_03_07_nor40/D spare_03_07_nor41/A spare_03_07_nor41/B spare_03_07_nor41/C spare_03_07_nor41/D spare_03_07_nor42/A spare_03_07_nor42/B spare_03_07_nor42/C spare_03_07_nor42/D spare_03_07_nor43/A spare_03_07_nor43/B spare_03_07_nor43/C spare_03_07_nor43/D spare_03_07_oai220/A1 spare_03_07_oai220/A2 spare_03_07_oai220/B1 spare_03_07_oai220/B2 spare_03_07_or20/A spare_03_07_or20/B spare_03_07_or21/A spare_03_07_or21/B spare_03_07_tielo0/L spare_03_07_xnor20/A spare_03_07_xnor20/B spare_03_07_xor20/A spare_03_07_xor20/B
