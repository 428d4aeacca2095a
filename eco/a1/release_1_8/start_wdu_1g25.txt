# written by make metal-digest from build/eco_1g25/final.def: what patch_wdu_1g25.tcl reads of it
inst _31354_ INVx1_ASAP7_75t_R 75060 186030 MX A=_11793_ VDD=VDD VSS=VSS Y=_11794_
inst _31356_ OA331x1_ASAP7_75t_R 75222 186030 MX A1=net728 A2=net729 A3=_11794_ B1=net728 B2=_11226_ B3=_07183_ C1=_11795_ VDD=VDD VSS=VSS Y=_11796_
inst _31372_ INVx1_ASAP7_75t_R 73224 187920 R0 A=_11812_ VDD=VDD VSS=VSS Y=_11813_
inst _31378_ OA222x2_ASAP7_75t_R 76572 187380 MY A1=_11815_ A2=_01140_ B1=_07184_ B2=_11818_ C1=_01188_ C2=_11817_ VDD=VDD VSS=VSS Y=_11819_
inst _31382_ OA332x1_ASAP7_75t_R 76248 186570 MX A1=_11815_ A2=_01141_ A3=_01141_ B1=_11817_ B2=_01189_ B3=_01189_ C1=_11818_ C2=_07185_ VDD=VDD VSS=VSS Y=_11824_
inst _31985_ AO21x2_ASAP7_75t_SL 78246 181170 MX A1=_12384_ A2=net5533 B=net11840 VDD=VDD VSS=VSS Y=_12444_
inst _31986_ INVx2_ASAP7_75t_SL 79326 187110 MX A=_12444_ VDD=VDD VSS=VSS Y=_12445_
inst _31987_ AO32x1_ASAP7_75t_R 82080 187380 R0 A1=_12445_ A2=net5192 A3=_01344_ B1=_12151_ B2=_12444_ VDD=VDD VSS=VSS Y=_12446_
inst _31990_ AO32x1_ASAP7_75t_R 82782 187380 MY A1=_12445_ A2=net5246 A3=_12448_ B1=_12153_ B2=_12444_ VDD=VDD VSS=VSS Y=_12449_
inst _31994_ AO32x1_ASAP7_75t_R 83970 187110 MX A1=_12445_ A2=_12452_ A3=_12452_ B1=_12155_ B2=_12444_ VDD=VDD VSS=VSS Y=_12453_
inst _31997_ AO32x1_ASAP7_75t_L 84996 187110 R180 A1=_12445_ A2=_12455_ A3=_12455_ B1=_12157_ B2=_12444_ VDD=VDD VSS=VSS Y=_12456_
inst _32001_ AO21x1_ASAP7_75t_L 85428 187110 MX A1=_12159_ A2=_12444_ B=_12459_ VDD=VDD VSS=VSS Y=_12460_
inst _32005_ AO21x1_ASAP7_75t_L 85374 188460 R0 A1=_12161_ A2=_12444_ B=_12463_ VDD=VDD VSS=VSS Y=_12464_
inst _32009_ AO32x1_ASAP7_75t_R 85158 189000 MY A1=_12445_ A2=_12467_ A3=_12467_ B1=_12163_ B2=_12444_ VDD=VDD VSS=VSS Y=_12468_
inst _32011_ AO332x1_ASAP7_75t_L 83970 189540 R0 A1=_01351_ A2=_12466_ A3=_12466_ B1=_12445_ B2=_12469_ B3=_12166_ C1=_01351_ C2=_12444_ VDD=VDD VSS=VSS Y=_12470_
inst _32015_ AO32x1_ASAP7_75t_R 85266 190080 MY A1=_12445_ A2=_12473_ A3=_12473_ B1=_12168_ B2=_12444_ VDD=VDD VSS=VSS Y=_12474_
inst _32019_ AO32x1_ASAP7_75t_R 85050 191160 MY A1=_12445_ A2=_12477_ A3=_12477_ B1=_12170_ B2=_12444_ VDD=VDD VSS=VSS Y=_12478_
inst _32023_ AO32x1_ASAP7_75t_R 83700 191430 R180 A1=_12445_ A2=_12481_ A3=_12481_ B1=_12172_ B2=_12444_ VDD=VDD VSS=VSS Y=_12482_
inst _32027_ AO32x1_ASAP7_75t_R 78246 190620 R0 A1=_12445_ A2=_12485_ A3=_12485_ B1=_12174_ B2=_12444_ VDD=VDD VSS=VSS Y=_12486_
inst _32030_ OA33x2_ASAP7_75t_R 78462 191430 MX A1=_12445_ A2=_01356_ A3=_01356_ B1=_12487_ B2=_12444_ B3=_12488_ VDD=VDD VSS=VSS Y=_12489_
inst _32035_ AO32x1_ASAP7_75t_R 80136 191970 R180 A1=_12445_ A2=_12493_ A3=_12493_ B1=_12178_ B2=_12444_ VDD=VDD VSS=VSS Y=_12494_
inst _32037_ AO32x1_ASAP7_75t_R 78246 191970 MX A1=_12445_ A2=_12495_ A3=_12495_ B1=_12180_ B2=_12444_ VDD=VDD VSS=VSS Y=_12496_
inst _32039_ AO32x1_ASAP7_75t_R 78678 191970 MX A1=_12445_ A2=_12497_ A3=net5192 B1=_12182_ B2=_12444_ VDD=VDD VSS=VSS Y=_12498_
inst _32044_ OR3x1_ASAP7_75t_SL 85644 188190 MX A=_01360_ B=_01361_ C=net4095 VDD=VDD VSS=VSS Y=_12503_
inst _32087_ FAx1_ASAP7_75t_SL 104652 174690 MX A=_01425_ B=_01424_ CI=_01376_ CON=_12546_ SN=_12547_ VDD=VDD VSS=VSS
inst _32088_ AND2x2_ASAP7_75t_R 104220 175500 MY A=_12547_ B=net5249 VDD=VDD VSS=VSS Y=_12548_
inst rebuffer7886 INVx1_ASAP7_75t_R 85698 187920 MY A=net4095 VDD=VDD VSS=VSS Y=net7886
inst rebuffer8676 BUFx3_ASAP7_75t_SL 104706 174960 MY A=_12546_ VDD=VDD VSS=VSS Y=net8676
inst spare_01_06_and20 AND2x2_ASAP7_75t_L 56700 179820 R0 A=spare_01_06_low B=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nand40 NAND4xp75_ASAP7_75t_L 61020 179010 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor40 NOR4xp75_ASAP7_75t_L 58914 179550 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor41 NOR4xp75_ASAP7_75t_L 59292 176580 R0 A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor42 NOR4xp75_ASAP7_75t_L 60048 179280 R0 A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor43 NOR4xp75_ASAP7_75t_L 60534 176850 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_and20 AND2x2_ASAP7_75t_L 56862 208170 R180 A=spare_01_07_low B=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nand40 NAND4xp75_ASAP7_75t_L 60804 207090 MX A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor40 NOR4xp75_ASAP7_75t_L 58698 207900 R0 A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor41 NOR4xp75_ASAP7_75t_L 59670 205200 R0 A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor42 NOR4xp75_ASAP7_75t_L 59994 207630 MX A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor43 NOR4xp75_ASAP7_75t_L 60372 205470 MX A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_and20 AND2x2_ASAP7_75t_L 84348 149580 R0 A=spare_02_05_low B=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nand40 NAND4xp75_ASAP7_75t_L 87750 149850 MX A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nor40 NOR4xp75_ASAP7_75t_L 86238 149850 MX A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nor41 NOR4xp75_ASAP7_75t_L 86508 149580 R0 A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nor42 NOR4xp75_ASAP7_75t_L 86994 149850 MX A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_05_nor43 NOR4xp75_ASAP7_75t_L 87264 149580 R0 A=spare_02_05_low B=spare_02_05_low C=spare_02_05_low D=spare_02_05_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_and20 AND2x2_ASAP7_75t_L 84132 177930 MX A=spare_02_06_low B=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_and40 AND4x1_ASAP7_75t_L 88128 177660 R0 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor40 NOR4xp75_ASAP7_75t_L 85968 178470 R180 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor41 NOR4xp75_ASAP7_75t_L 86616 177660 R0 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor42 NOR4xp75_ASAP7_75t_L 86292 178740 R0 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor43 NOR4xp75_ASAP7_75t_L 87372 177660 R0 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_or20 OR2x2_ASAP7_75t_L 84618 178200 R0 A=spare_02_06_low B=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_or21 OR2x2_ASAP7_75t_L 84888 177660 MY A=spare_02_06_low B=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_and40 AND4x1_ASAP7_75t_L 87750 204390 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor40 NOR4xp75_ASAP7_75t_L 85212 204930 R180 A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor41 NOR4xp75_ASAP7_75t_L 85968 204930 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor42 NOR4xp75_ASAP7_75t_L 86724 204930 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor43 NOR4xp75_ASAP7_75t_L 87480 204930 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_and20 AND2x2_ASAP7_75t_L 113346 178200 MY A=spare_03_06_low B=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_and21 AND2x2_ASAP7_75t_L 112320 178200 R0 A=spare_03_06_low B=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_and40 AND4x1_ASAP7_75t_L 116424 177930 MX A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nand40 NAND4xp75_ASAP7_75t_L 115614 177930 MX A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor40 NOR4xp75_ASAP7_75t_L 114534 178200 R0 A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor41 NOR4xp75_ASAP7_75t_L 114858 177930 MX A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor42 NOR4xp75_ASAP7_75t_L 115290 178200 R0 A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor43 NOR4xp75_ASAP7_75t_L 116046 178200 R0 A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_or20 OR2x2_ASAP7_75t_L 112212 177930 R180 A=spare_03_06_low B=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 81702 187650 MX CLK=clknet_leaf_55_clk D=_12446_ QN=_01344_ SE=net2387 SI=_01257_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 83754 191700 R0 CLK=clknet_leaf_55_clk D=_12482_ QN=_01354_ SE=net2384 SI=_01266_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 77652 190350 MX CLK=clknet_leaf_48_clk D=_12486_ QN=_01355_ SE=net2387 SI=_01247_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 77328 191700 MY CLK=clknet_leaf_48_clk D=_12490_ QN=_01356_ SE=net2385 SI=_01251_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 82026 192240 R0 CLK=clknet_leaf_55_clk D=_12494_ QN=_01357_ SE=net2384 SI=_01263_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 77598 192780 R0 CLK=clknet_leaf_51_clk D=_12496_ QN=_01358_ SE=net2385 SI=_01256_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 77328 192510 R180 CLK=clknet_leaf_48_clk D=_12498_ QN=_01359_ SE=net2385 SI=_01356_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 82782 187920 R0 CLK=clknet_leaf_55_clk D=_12449_ QN=_01345_ SE=net2387 SI=_01361_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 83538 186300 R0 CLK=clknet_leaf_55_clk D=_12453_ QN=_01346_ SE=net2341 SI=_01273_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 86076 186570 R180 CLK=clknet_leaf_55_clk D=_12456_ QN=_01347_ SE=net2387 SI=_06964_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 85698 187380 R0 CLK=clknet_leaf_55_clk D=_12460_ QN=_01348_ SE=net2387 SI=_01347_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 86022 188460 MY CLK=clknet_leaf_55_clk D=_12464_ QN=_01349_ SE=net2387 SI=_01360_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 86454 189000 MY CLK=clknet_leaf_55_clk D=_12468_ QN=_01350_ SE=net2387 SI=_01349_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 77490 190080 R0 CLK=clknet_leaf_48_clk D=_12471_ QN=_01351_ SE=net2387 SI=_01355_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 85806 190080 R0 CLK=clknet_leaf_55_clk D=_12474_ QN=_01352_ SE=net2387 SI=_01363_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 85482 191160 R0 CLK=clknet_leaf_55_clk D=_12478_ QN=_01353_ SE=net2384 SI=_01352_ VDD=VDD VSS=VSS
inst u_regs.fill_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75978 188460 MY CLK=clknet_leaf_6_pclk D=_27294_ QN=_07183_ SE=net2368 SI=_01144_ VDD=VDD VSS=VSS
inst u_regs.read_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79218 190890 MX CLK=clknet_leaf_6_pclk D=_27298_ QN=_07184_ SE=net2385 SI=_07250_ VDD=VDD VSS=VSS
inst u_regs.release_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76680 202500 MY CLK=clknet_leaf_3_pclk D=_27328_ QN=_07185_ SE=net2340 SI=_01112_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[16\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78408 187920 R0 CLK=clknet_leaf_3__08918_ D=_11948_ QN=_01139_ SE=net2387 SI=_01162_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[17\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75816 187110 MX CLK=clknet_leaf_0__08918_ D=_11950_ QN=_01140_ SE=net2368 SI=_01134_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[18\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76086 186030 MX CLK=clknet_leaf_3__08918_ D=_11952_ QN=_01141_ SE=net2368 SI=_01143_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[19\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74898 187650 R180 CLK=clknet_leaf_0__08918_ D=_11954_ QN=_01142_ SE=net2368 SI=_01123_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[20\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76842 186570 R180 CLK=clknet_leaf_3__08918_ D=_11956_ QN=_01143_ SE=net2368 SI=_01193_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[21\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78084 188190 MX CLK=clknet_leaf_3__08918_ D=_11958_ QN=_01144_ SE=net2387 SI=_01139_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[22\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74034 189270 MX CLK=clknet_leaf_0__08918_ D=_11960_ QN=_01145_ SE=net2368 SI=_01147_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[23\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74952 188730 R180 CLK=clknet_leaf_0__08918_ D=_11962_ QN=_01146_ SE=net2368 SI=_01142_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[24\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73764 189000 R0 CLK=clknet_leaf_0__08918_ D=_11964_ QN=_01147_ SE=net2368 SI=_01146_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[25\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73440 189540 MY CLK=clknet_leaf_0__08918_ D=_11966_ QN=_01148_ SE=net2368 SI=_01145_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[26\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73656 192240 R0 CLK=clknet_leaf_0__08918_ D=_11968_ QN=_01149_ SE=net2371 SI=_01151_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[27\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73386 191160 R0 CLK=clknet_leaf_0__08918_ D=_11970_ QN=_01150_ SE=net2371 SI=_01148_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[28\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73332 191700 R0 CLK=clknet_leaf_0__08918_ D=_11972_ QN=_01151_ SE=net2371 SI=_01150_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[29\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74844 193050 MX CLK=clknet_leaf_0__08918_ D=_11974_ QN=_01152_ SE=net2371 SI=_01153_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[30\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73548 192780 MY CLK=clknet_leaf_0__08918_ D=_11976_ QN=_01153_ SE=net2371 SI=_01149_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[31\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74952 193590 R180 CLK=clknet_leaf_2__08918_ D=_11978_ QN=_01154_ SE=net2371 SI=_01167_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[32\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80460 188730 R180 CLK=clknet_leaf_3__08918_ D=_11980_ QN=_01155_ SE=net2387 SI=_01194_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[33\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80028 189270 R180 CLK=clknet_leaf_3__08918_ D=_11982_ QN=_01156_ SE=net2387 SI=_01158_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[34\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80892 189000 MY CLK=clknet_leaf_3__08918_ D=_11984_ QN=_01157_ SE=net2387 SI=_01155_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[35\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79542 189810 MX CLK=clknet_leaf_3__08918_ D=_11986_ QN=_01158_ SE=net2387 SI=_01159_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[36\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81054 189810 R180 CLK=clknet_leaf_3__08918_ D=_11988_ QN=_01159_ SE=net2387 SI=_01157_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[37\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81270 191160 MY CLK=clknet_leaf_2__08918_ D=_11990_ QN=_01160_ SE=net2385 SI=_01163_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[38\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79380 192510 R180 CLK=clknet_leaf_2__08918_ D=_11992_ QN=_01161_ SE=net2385 SI=_01164_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[39\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79110 190620 MY CLK=clknet_leaf_3__08918_ D=_11994_ QN=_01162_ SE=net2385 SI=_01156_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[40\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79002 191700 MY CLK=clknet_leaf_2__08918_ D=_11996_ QN=_01163_ SE=net2385 SI=_01161_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[41\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78948 192780 MY CLK=clknet_leaf_2__08918_ D=_11998_ QN=_01164_ SE=net2385 SI=_01166_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[42\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78462 193860 MY CLK=clknet_leaf_2__08918_ D=_12000_ QN=_01165_ SE=net2385 SI=_01170_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[43\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78624 193320 MY CLK=clknet_leaf_2__08918_ D=_12002_ QN=_01166_ SE=net2385 SI=_01165_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[44\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80784 194130 MX CLK=clknet_leaf_2__08918_ D=_12004_ QN=_01167_ SE=net2385 SI=_01160_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[45\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77274 194940 MY CLK=clknet_leaf_2__08918_ D=_12006_ QN=_01168_ SE=net2386 SI=_01169_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[46\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75924 194940 MY CLK=clknet_leaf_2__08918_ D=_12008_ QN=_01169_ SE=net2386 SI=_01197_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[47\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76950 194400 MY CLK=clknet_leaf_2__08918_ D=_12010_ QN=_01170_ SE=net2386 SI=_01168_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[48\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75114 199800 MY CLK=clknet_leaf_2__08918_ D=_12012_ QN=_01171_ SE=net2373 SI=_01203_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[49\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74520 201420 MY CLK=clknet_leaf_2__08918_ D=_12014_ QN=_01172_ SE=net2373 SI=_01204_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[50\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75114 200880 MY CLK=clknet_leaf_2__08918_ D=_12016_ QN=_01173_ SE=net2373 SI=_01205_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[51\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75168 202500 MY CLK=clknet_leaf_1__08918_ D=_12018_ QN=_01174_ SE=net2373 SI=net12643 VDD=VDD VSS=VSS
inst u_regs.status_copy\[52\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74466 201960 MY CLK=clknet_leaf_1__08918_ D=_12020_ QN=_01175_ SE=net2373 SI=_01174_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[53\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73440 203310 R180 CLK=clknet_leaf_1__08918_ D=_12022_ QN=_01176_ SE=net2375 SI=_01209_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[54\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74682 204390 R180 CLK=clknet_leaf_1__08918_ D=_12024_ QN=_01177_ SE=net2373 SI=_01179_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[55\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78300 204120 MY CLK=clknet_leaf_1__08918_ D=_12026_ QN=_01178_ SE=net2340 SI=_01206_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[56\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73872 203850 R180 CLK=clknet_leaf_1__08918_ D=_12028_ QN=_01179_ SE=net2375 SI=_01176_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[57\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73818 205470 R180 CLK=clknet_leaf_1__08918_ D=_12030_ QN=_01180_ SE=net2375 SI=_01183_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[58\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74034 206010 R180 CLK=clknet_leaf_1__08918_ D=_12032_ QN=_01181_ SE=net2375 SI=_01180_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[59\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74844 206280 R0 CLK=clknet_leaf_1__08918_ D=_12034_ QN=_01182_ SE=net2376 SI=_01181_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[60\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73602 205200 MY CLK=clknet_leaf_1__08918_ D=_12036_ QN=_01183_ SE=net2375 SI=_01177_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[61\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75222 206550 R180 CLK=clknet_leaf_1__08918_ D=_12038_ QN=_01184_ SE=net2376 SI=_01182_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[62\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75222 207090 MX CLK=clknet_leaf_1__08918_ D=_12040_ QN=_01185_ SE=net2376 SI=_01184_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[63\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75006 207630 MX CLK=clknet_leaf_1__08918_ D=_12042_ QN=_01186_ SE=net2376 SI=_01185_ VDD=VDD VSS=VSS
inst u_regs.u_revision.g_bit\[0\].g_tie.u_cell TIEHIx1_ASAP7_75t_L 74898 186030 MX H=_11793_ VDD=VDD VSS=VSS
inst u_regs.u_revision.g_bit\[1\].g_tie.u_cell TIELOx1_ASAP7_75t_L 73062 187920 R0 L=_11812_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L 85860 187650 R180 CLK=clknet_leaf_55_clk D=_12502_ QN=_01360_ SE=net2387 SI=_01348_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L 84834 193860 MY CLK=clknet_leaf_55_clk D=_12531_ QN=_01370_ SE=net2384 SI=_01357_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83646 194130 MX CLK=clknet_leaf_54_clk D=_12534_ QN=_01371_ SE=net2384 SI=_01372_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83862 194940 MY CLK=clknet_leaf_54_clk D=_12537_ QN=_01372_ SE=net2384 SI=_01373_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L 82890 195210 R180 CLK=clknet_leaf_54_clk D=_12540_ QN=_01373_ SE=net2384 SI=_01374_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L 81594 195750 MX CLK=clknet_leaf_54_clk D=_12543_ QN=_01374_ SE=net2385 SI=_01283_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L 80622 194940 MY CLK=clknet_leaf_54_clk D=_12545_ QN=_01375_ SE=net2385 SI=_06099_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83808 188190 R180 CLK=clknet_leaf_55_clk D=_12504_ QN=_01361_ SE=net2387 SI=_01362_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83754 188730 MX CLK=clknet_leaf_55_clk D=_12507_ QN=_01362_ SE=net2387 SI=_01258_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L 85968 189540 R0 CLK=clknet_leaf_55_clk D=_12510_ QN=_01363_ SE=net2387 SI=_01350_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L 84726 190620 R0 CLK=clknet_leaf_55_clk D=_12513_ QN=_01364_ SE=net2384 SI=_01353_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L 86940 190350 R180 CLK=clknet_leaf_55_clk D=_12516_ QN=_01365_ SE=net2387 SI=_01366_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L 88074 190890 MX CLK=clknet_leaf_55_clk D=_12519_ QN=_01366_ SE=net2384 SI=_01367_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L 87318 191700 R0 CLK=clknet_leaf_55_clk D=_12522_ QN=_01367_ SE=net2384 SI=_01370_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L 85104 192510 R180 CLK=clknet_leaf_55_clk D=_12525_ QN=_01368_ SE=net2384 SI=_01265_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L 84348 193050 MX CLK=clknet_leaf_55_clk D=_12528_ QN=_01369_ SE=net2384 SI=_01368_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L 79974 206550 MX CLK=clknet_leaf_54_clk D=_12574_ QN=_01386_ SE=net2376 SI=_00574_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L 79110 207630 MX CLK=clknet_leaf_56_clk D=_12577_ QN=_01387_ SE=net2376 SI=_00575_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L 78516 206550 R180 CLK=clknet_leaf_54_clk D=_12579_ QN=_01388_ SE=net2376 SI=_01386_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L 77760 207630 R180 CLK=clknet_leaf_50_clk D=_12582_ QN=_01389_ SE=net2376 SI=_01286_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L 76410 207630 MX CLK=clknet_leaf_50_clk D=_12585_ QN=net1616 SE=net2376 SI=_01389_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L 69930 208170 MX CLK=clknet_leaf_50_clk D=_12587_ QN=_01391_ SE=net2374 SI=net12642 VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L 79596 199530 MX CLK=clknet_leaf_54_clk D=_12551_ QN=_01377_ SE=net2372 SI=_01408_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L 79434 201150 MX CLK=clknet_leaf_54_clk D=_12554_ QN=_01378_ SE=net2372 SI=_01275_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L 78786 201960 MY CLK=clknet_leaf_54_clk D=_12557_ QN=_01379_ SE=net2372 SI=_01380_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L 79110 202770 R180 CLK=clknet_leaf_54_clk D=_12560_ QN=_01380_ SE=net2372 SI=_01278_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L 80568 203310 R180 CLK=clknet_leaf_54_clk D=_12562_ QN=_01381_ SE=net2376 SI=_01379_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L 80892 204120 MY CLK=clknet_leaf_54_clk D=_12564_ QN=_01382_ SE=net2376 SI=_01381_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L 80244 204930 MX CLK=clknet_leaf_54_clk D=_12567_ QN=_01383_ SE=net2376 SI=_01384_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L 80568 204660 R0 CLK=clknet_leaf_54_clk D=_12569_ QN=_01384_ SE=net2376 SI=_01382_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L 80676 205470 R180 CLK=clknet_leaf_54_clk D=_12572_ QN=_01385_ SE=net2376 SI=_01383_ VDD=VDD VSS=VSS
net _01139_ _31357_/A1 _46615_/A _46617_/B1 u_regs.status_copy\[16\]$_SDFF_PP0_/QN u_regs.status_copy\[21\]$_SDFF_PP0_/SI
net _01140_ _31378_/A2 _46618_/A u_regs.read_data_q\[5\]$_SDFF_PP0_/SI u_regs.status_copy\[17\]$_SDFF_PP0_/QN
net _01141_ _31382_/A2 _31382_/A3 _46619_/A u_regs.status_copy\[18\]$_SDFF_PP0_/QN u_regs.status_copy\[68\]$_SDFF_PP0_/SI
net _01142_ _31388_/B1 _46620_/A u_regs.status_copy\[19\]$_SDFF_PP0_/QN u_regs.status_copy\[23\]$_SDFF_PP0_/SI
net _01143_ _31392_/A2 _31392_/A3 _46621_/A u_regs.status_copy\[18\]$_SDFF_PP0_/SI u_regs.status_copy\[20\]$_SDFF_PP0_/QN
net _01144_ _31396_/A2 _31396_/A3 _46611_/A u_regs.fill_error$_SDFF_PP0_/SI u_regs.status_copy\[21\]$_SDFF_PP0_/QN
net _01145_ _31400_/A2 _31400_/A3 _46610_/A u_regs.status_copy\[22\]$_SDFF_PP0_/QN u_regs.status_copy\[25\]$_SDFF_PP0_/SI
net _01146_ _31402_/B3 _46613_/A u_regs.status_copy\[23\]$_SDFF_PP0_/QN u_regs.status_copy\[24\]$_SDFF_PP0_/SI
net _01147_ _31406_/B3 _46612_/A u_regs.status_copy\[22\]$_SDFF_PP0_/SI u_regs.status_copy\[24\]$_SDFF_PP0_/QN
net _01148_ _31410_/B3 _46606_/A u_regs.status_copy\[25\]$_SDFF_PP0_/QN u_regs.status_copy\[27\]$_SDFF_PP0_/SI
net _01149_ _31416_/B1 _46605_/A u_regs.status_copy\[26\]$_SDFF_PP0_/QN u_regs.status_copy\[30\]$_SDFF_PP0_/SI
net _01150_ _31420_/B2 _31420_/B3 _46607_/A u_regs.status_copy\[27\]$_SDFF_PP0_/QN u_regs.status_copy\[28\]$_SDFF_PP0_/SI
net _01151_ _31424_/B2 _31424_/B3 _46608_/A u_regs.status_copy\[26\]$_SDFF_PP0_/SI u_regs.status_copy\[28\]$_SDFF_PP0_/QN
net _01152_ _31428_/B2 _31428_/B3 _46624_/A u_regs.status_copy\[29\]$_SDFF_PP0_/QN u_regs.status_copy\[73\]$_SDFF_PP0_/SI
net _01153_ _31432_/B2 _31432_/B3 _46625_/A u_regs.status_copy\[29\]$_SDFF_PP0_/SI u_regs.status_copy\[30\]$_SDFF_PP0_/QN
net _01154_ _31436_/B1 _46623_/B u_regs.status_copy\[31\]$_SDFF_PP0_/QN u_regs.status_copy\[72\]$_SDFF_PP0_/SI
net _01155_ _31353_/B3 _46255_/B _46256_/A2 u_regs.status_copy\[32\]$_SDFF_PP0_/QN u_regs.status_copy\[34\]$_SDFF_PP0_/SI
net _01156_ _31373_/B2 _31373_/B3 _46257_/B u_regs.status_copy\[33\]$_SDFF_PP0_/QN u_regs.status_copy\[39\]$_SDFF_PP0_/SI
net _01157_ _31381_/B2 _46258_/B u_regs.status_copy\[34\]$_SDFF_PP0_/QN u_regs.status_copy\[36\]$_SDFF_PP0_/SI
net _01158_ _31384_/A u_regs.status_copy\[33\]$_SDFF_PP0_/SI u_regs.status_copy\[35\]$_SDFF_PP0_/QN
net _01159_ _31391_/B2 _31391_/B3 _46260_/B u_regs.status_copy\[35\]$_SDFF_PP0_/SI u_regs.status_copy\[36\]$_SDFF_PP0_/QN
net _01160_ _31395_/B2 _31395_/B3 _46248_/A u_regs.status_copy\[37\]$_SDFF_PP0_/QN u_regs.status_copy\[44\]$_SDFF_PP0_/SI
net _01161_ _31399_/B2 _31399_/B3 _46247_/A u_regs.status_copy\[38\]$_SDFF_PP0_/QN u_regs.status_copy\[40\]$_SDFF_PP0_/SI
net _01162_ _31404_/B2 _31404_/B3 _46250_/A u_regs.status_copy\[16\]$_SDFF_PP0_/SI u_regs.status_copy\[39\]$_SDFF_PP0_/QN
net _01163_ _31408_/B2 _31408_/B3 _46249_/A u_regs.status_copy\[37\]$_SDFF_PP0_/SI u_regs.status_copy\[40\]$_SDFF_PP0_/QN
net _01164_ _31412_/B2 _31412_/B3 _46242_/A u_regs.status_copy\[38\]$_SDFF_PP0_/SI u_regs.status_copy\[41\]$_SDFF_PP0_/QN
net _01165_ _31415_/B2 _31415_/B3 _46245_/A u_regs.status_copy\[42\]$_SDFF_PP0_/QN u_regs.status_copy\[43\]$_SDFF_PP0_/SI
net _01166_ _31419_/B2 _31419_/B3 _46243_/A u_regs.status_copy\[41\]$_SDFF_PP0_/SI u_regs.status_copy\[43\]$_SDFF_PP0_/QN
net _01167_ _31423_/B2 _31423_/B3 _46244_/A u_regs.status_copy\[31\]$_SDFF_PP0_/SI u_regs.status_copy\[44\]$_SDFF_PP0_/QN
net _01168_ _31427_/B2 _31427_/B3 _46252_/B u_regs.status_copy\[45\]$_SDFF_PP0_/QN u_regs.status_copy\[47\]$_SDFF_PP0_/SI
net _01169_ _31431_/B2 _31431_/B3 _46253_/A _46254_/A1 u_regs.status_copy\[45\]$_SDFF_PP0_/SI u_regs.status_copy\[46\]$_SDFF_PP0_/QN
net _01170_ _31435_/B2 _31435_/B3 _46068_/A u_regs.status_copy\[42\]$_SDFF_PP0_/SI u_regs.status_copy\[47\]$_SDFF_PP0_/QN
net _01171_ _31438_/A _31439_/A1 _46640_/B1 u_regs.status_copy\[48\]$_SDFF_PP0_/QN u_regs.status_copy\[82\]$_SDFF_PP0_/SI
net _01172_ _31440_/B2 _46641_/A u_regs.status_copy\[49\]$_SDFF_PP0_/QN u_regs.status_copy\[74\]$_SDFF_PP0_/SI
net _01173_ _31442_/A2 _31442_/A3 _46642_/A u_regs.status_copy\[50\]$_SDFF_PP0_/QN u_regs.status_copy\[81\]$_SDFF_PP0_/SI
net _01174_ _31444_/B2 _46643_/A u_regs.status_copy\[51\]$_SDFF_PP0_/QN u_regs.status_copy\[52\]$_SDFF_PP0_/SI
net _01175_ _31445_/B2 _46644_/A u_regs.status_copy\[52\]$_SDFF_PP0_/QN u_regs.status_copy\[85\]$_SDFF_PP0_/SI
net _01176_ _31446_/B2 _46652_/A u_regs.status_copy\[53\]$_SDFF_PP0_/QN u_regs.status_copy\[56\]$_SDFF_PP0_/SI
net _01177_ _31447_/A2 _31447_/A3 _46651_/A u_regs.status_copy\[54\]$_SDFF_PP0_/QN u_regs.status_copy\[60\]$_SDFF_PP0_/SI
net _01178_ _31449_/B2 _46654_/A u_regs.read_data_q\[22\]$_SDFF_PP0_/SI u_regs.status_copy\[55\]$_SDFF_PP0_/QN
net _01179_ _31450_/A2 _31450_/A3 _46653_/A u_regs.status_copy\[54\]$_SDFF_PP0_/SI u_regs.status_copy\[56\]$_SDFF_PP0_/QN
net _01180_ _31452_/A2 _31452_/A3 _46647_/A u_regs.status_copy\[57\]$_SDFF_PP0_/QN u_regs.status_copy\[58\]$_SDFF_PP0_/SI
net _01181_ _31454_/A2 _31454_/A3 _46646_/A u_regs.status_copy\[58\]$_SDFF_PP0_/QN u_regs.status_copy\[59\]$_SDFF_PP0_/SI
net _01182_ _31456_/B2 _46648_/A u_regs.status_copy\[59\]$_SDFF_PP0_/QN u_regs.status_copy\[61\]$_SDFF_PP0_/SI
net _01183_ _31457_/B1 _46649_/A u_regs.status_copy\[57\]$_SDFF_PP0_/SI u_regs.status_copy\[60\]$_SDFF_PP0_/QN
net _01184_ _31459_/B2 _46658_/A u_regs.status_copy\[61\]$_SDFF_PP0_/QN u_regs.status_copy\[62\]$_SDFF_PP0_/SI
net _01185_ _31460_/A2 _31460_/A3 _46656_/A u_regs.status_copy\[62\]$_SDFF_PP0_/QN u_regs.status_copy\[63\]$_SDFF_PP0_/SI
net _01186_ _31462_/B2 _46657_/A u_regs.status_copy\[63\]$_SDFF_PP0_/QN u_regs.status_copy\[95\]$_SDFF_PP0_/SI
net _01344_ _31696_/A _31987_/A3 _31989_/A1 u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_/QN u_regs.status_held\[17\]$_DFFE_PP_/SI
net _01345_ _31698_/A _31989_/B2 u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_/QN u_regs.status_held\[32\]$_DFFE_PP_/SI
net _01346_ _31700_/A u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_/QN u_regs.status_held\[34\]$_DFFE_PP_/SI
net _01347_ _31702_/A _31995_/B u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_/SI
net _01348_ _31704_/A _31998_/B u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_/QN u_tiles.read_error_count_q\[0\]$_DFF_P_/SI
net _01349_ _31706_/A _32002_/B _32003_/A u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_/SI
net _01350_ _31708_/A _32007_/B u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_/QN u_tiles.read_error_count_q\[3\]$_DFF_P_/SI
net _01351_ _31711_/A _32011_/A1 _32011_/C1 _32013_/C u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_/QN u_regs.status_held\[24\]$_DFFE_PP_/SI
net _01352_ _31713_/A _32013_/B u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_/SI
net _01353_ _31715_/A _32017_/B u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_/QN u_tiles.read_error_count_q\[4\]$_DFF_P_/SI
net _01354_ _31717_/A _32021_/B u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_/QN u_regs.status_held\[38\]$_DFFE_PP_/SI
net _01355_ _31719_/A _32025_/B u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_/SI
net _01356_ _31721_/A _32028_/A1 _32029_/B _32030_/A2 _32030_/A3 u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_/SI
net _01357_ _31723_/A u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_/QN u_tiles.read_error_count_q\[10\]$_DFF_P_/SI
net _01358_ _31725_/A _32036_/A2 _32038_/C2 u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_/QN u_regs.status_held\[72\]$_DFFE_PP_/SI
net _01359_ _31727_/A _32038_/B1 u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_/QN u_regs.status_held\[28\]$_DFFE_PP_/SI
net _01360_ _31729_/A _32044_/A u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[0\]$_DFF_P_/QN
net _01361_ _31731_/A _32044_/B u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[1\]$_DFF_P_/QN
net _01362_ _31733_/A _32047_/B u_tiles.read_error_count_q\[1\]$_DFF_P_/SI u_tiles.read_error_count_q\[2\]$_DFF_P_/QN
net _01363_ _31735_/A _32050_/B u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[3\]$_DFF_P_/QN
net _01364_ _31737_/A _32053_/B u_regs.status_held\[36\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[4\]$_DFF_P_/QN
net _01365_ _31739_/A _32056_/B _32058_/C u_act.rank1_q\[35\]$_DFF_P_/SI u_tiles.read_error_count_q\[5\]$_DFF_P_/QN
net _01366_ _31741_/A _32058_/B u_tiles.read_error_count_q\[5\]$_DFF_P_/SI u_tiles.read_error_count_q\[6\]$_DFF_P_/QN
net _01367_ _31743_/A _32062_/B u_tiles.read_error_count_q\[6\]$_DFF_P_/SI u_tiles.read_error_count_q\[7\]$_DFF_P_/QN
net _01368_ _31745_/A _32065_/B u_tiles.read_error_count_q\[8\]$_DFF_P_/QN u_tiles.read_error_count_q\[9\]$_DFF_P_/SI
net _01369_ _31747_/A _32068_/B u_regs.status_held\[41\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[9\]$_DFF_P_/QN
net _01370_ _31749_/A _32071_/B u_tiles.read_error_count_q\[10\]$_DFF_P_/QN u_tiles.read_error_count_q\[7\]$_DFF_P_/SI
net _01371_ _31751_/A _32074_/B u_regs.status_held\[43\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[11\]$_DFF_P_/QN
net _01372_ _31753_/A _32077_/B u_tiles.read_error_count_q\[11\]$_DFF_P_/SI u_tiles.read_error_count_q\[12\]$_DFF_P_/QN
net _01373_ _31755_/A _32080_/B u_tiles.read_error_count_q\[12\]$_DFF_P_/SI u_tiles.read_error_count_q\[13\]$_DFF_P_/QN
net _01374_ _31757_/A _32083_/B u_tiles.read_error_count_q\[13\]$_DFF_P_/SI u_tiles.read_error_count_q\[14\]$_DFF_P_/QN
net _01375_ _31759_/A _32086_/B3 u_tiles.read_error_count_q\[15\]$_DFF_P_/QN u_tiles.row_count_q\[8\]$_DFF_P_/SI
net _01377_ _31763_/A u_tiles.release_error_count_q\[1\]$_DFF_P_/QN u_tiles.row_count_q\[18\]$_DFF_P_/SI
net _01378_ _31765_/A u_regs.status_held\[49\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[2\]$_DFF_P_/QN
net _01379_ _31767_/A u_tiles.release_error_count_q\[3\]$_DFF_P_/QN u_tiles.release_error_count_q\[5\]$_DFF_P_/SI
net _01380_ _31769_/A u_tiles.release_error_count_q\[3\]$_DFF_P_/SI u_tiles.release_error_count_q\[4\]$_DFF_P_/QN
net _01381_ _31771_/A _32101_/B u_tiles.release_error_count_q\[5\]$_DFF_P_/QN u_tiles.release_error_count_q\[6\]$_DFF_P_/SI
net _01382_ _31773_/A _32104_/A2 u_tiles.release_error_count_q\[6\]$_DFF_P_/QN u_tiles.release_error_count_q\[8\]$_DFF_P_/SI
net _01383_ _31775_/A u_tiles.release_error_count_q\[7\]$_DFF_P_/QN u_tiles.release_error_count_q\[9\]$_DFF_P_/SI
net _01384_ _31777_/A _32109_/B2 u_tiles.release_error_count_q\[7\]$_DFF_P_/SI u_tiles.release_error_count_q\[8\]$_DFF_P_/QN
net _01385_ _31779_/A u_act.rank1_q\[11\]$_DFF_P_/SI u_tiles.release_error_count_q\[9\]$_DFF_P_/QN
net _01386_ _31781_/A _32114_/B2 u_tiles.release_error_count_q\[10\]$_DFF_P_/QN u_tiles.release_error_count_q\[12\]$_DFF_P_/SI
net _01387_ _31783_/A hold14554/A u_tiles.release_error_count_q\[11\]$_DFF_P_/QN
net _01388_ _31785_/A _32118_/B u_regs.status_held\[59\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[12\]$_DFF_P_/QN
net _01389_ _31787_/A _32121_/B u_tiles.release_error_count_q\[13\]$_DFF_P_/QN u_tiles.release_error_count_q\[14\]$_DFF_P_/SI
net _01391_ _31791_/A _32127_/B3 u_regs.status_held\[63\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[15\]$_DFF_P_/QN
net _07183_ _31356_/B3 _46604_/B u_regs.fill_error$_SDFF_PP0_/QN u_regs.status_settle\[0\]$_DFF_P_/SI
net _07184_ _31378_/B1 _46636_/B2 u_regs.read_data_q\[2\]$_SDFF_PP0_/SI u_regs.read_error$_SDFF_PP0_/QN
net _07185_ _31382_/C2 _46666_/A1 _46666_/C1 hold14430/A u_regs.release_error$_SDFF_PP0_/QN
net _11793_ _31354_/A u_regs.u_revision.g_bit\[0\].g_tie.u_cell/H
net _11812_ _31372_/A u_regs.u_revision.g_bit\[1\].g_tie.u_cell/L
net _12444_ _31985_/Y _31986_/A _31987_/B2 _31990_/B2 _31994_/B2 _31997_/B2 _32001_/A2 _32005_/A2 _32009_/B2 _32011_/C2 _32015_/B2 _32019_/B2 _32023_/B2 _32027_/B2 _32030_/B2 _32035_/B2 _32037_/B2 _32039_/B2
net _12546_ _32087_/CON rebuffer8676/A
net _12547_ _32087_/SN _32088_/A
net net1616 _31789_/A _32124_/B u_regs.status_held\[62\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[14\]$_DFF_P_/QN
net net4095 _32044_/C rebuffer4095/Y rebuffer7886/A
net net5192 _31987_/A2 _32004_/C _32008_/C _32014_/C _32018_/B _32022_/B _32026_/C _32034_/C _32036_/A1 _32036_/B1 _32039_/A3 _32043_/B _32045_/B _32048_/B _32051_/B _32054_/C _32057_/C _32060_/B _32063_/C _32066_/C _32069_/B _32072_/C _32075_/B _32078_/B _32081_/B _32084_/B _32086_/A1 _32086_/B1 _32091_/B _32094_/B _32097_/C _32100_/B _32102_/C _32185_/C _32187_/C _32189_/A1 _32189_/B1 _32197_/C _32206_/B _32209_/C _32211_/C _32215_/B rebuffer5192/Y
net spare_01_06_low spare_01_06_and20/A spare_01_06_and20/B spare_01_06_and21/A spare_01_06_and21/B spare_01_06_and40/A spare_01_06_and40/B spare_01_06_and40/C spare_01_06_and40/D spare_01_06_aoi220/A1 spare_01_06_aoi220/A2 spare_01_06_aoi220/B1 spare_01_06_aoi220/B2 spare_01_06_buf0/A spare_01_06_flop0/CLK spare_01_06_flop0/D spare_01_06_inv0/A spare_01_06_inv1/A spare_01_06_nand20/A spare_01_06_nand20/B spare_01_06_nand21/A spare_01_06_nand21/B spare_01_06_nand40/A spare_01_06_nand40/B spare_01_06_nand40/C spare_01_06_nand40/D spare_01_06_nor20/A spare_01_06_nor20/B spare_01_06_nor21/A spare_01_06_nor21/B spare_01_06_nor40/A spare_01_06_nor40/B spare_01_06_nor40/C spare_01_06_nor40/D spare_01_06_nor41/A spare_01_06_nor41/B spare_01_06_nor41/C spare_01_06_nor41/D spare_01_06_nor42/A spare_01_06_nor42/B spare_01_06_nor42/C spare_01_06_nor42/D spare_01_06_nor43/A spare_01_06_nor43/B spare_01_06_nor43/C spare_01_06_nor43/D spare_01_06_oai220/A1 spare_01_06_oai220/A2 spare_01_06_oai220/B1 spare_01_06_oai220/B2 spare_01_06_or20/A spare_01_06_or20/B spare_01_06_or21/A spare_01_06_or21/B spare_01_06_tielo0/L spare_01_06_xnor20/A spare_01_06_xnor20/B spare_01_06_xor20/A spare_01_06_xor20/B
net spare_01_07_low spare_01_07_and20/A spare_01_07_and20/B spare_01_07_and21/A spare_01_07_and21/B spare_01_07_and40/A spare_01_07_and40/B spare_01_07_and40/C spare_01_07_and40/D spare_01_07_aoi220/A1 spare_01_07_aoi220/A2 spare_01_07_aoi220/B1 spare_01_07_aoi220/B2 spare_01_07_buf0/A spare_01_07_flop0/CLK spare_01_07_flop0/D spare_01_07_inv0/A spare_01_07_inv1/A spare_01_07_nand20/A spare_01_07_nand20/B spare_01_07_nand21/A spare_01_07_nand21/B spare_01_07_nand40/A spare_01_07_nand40/B spare_01_07_nand40/C spare_01_07_nand40/D spare_01_07_nor20/A spare_01_07_nor20/B spare_01_07_nor21/A spare_01_07_nor21/B spare_01_07_nor40/A spare_01_07_nor40/B spare_01_07_nor40/C spare_01_07_nor40/D spare_01_07_nor41/A spare_01_07_nor41/B spare_01_07_nor41/C spare_01_07_nor41/D spare_01_07_nor42/A spare_01_07_nor42/B spare_01_07_nor42/C spare_01_07_nor42/D spare_01_07_nor43/A spare_01_07_nor43/B spare_01_07_nor43/C spare_01_07_nor43/D spare_01_07_oai220/A1 spare_01_07_oai220/A2 spare_01_07_oai220/B1 spare_01_07_oai220/B2 spare_01_07_or20/A spare_01_07_or20/B spare_01_07_or21/A spare_01_07_or21/B spare_01_07_tielo0/L spare_01_07_xnor20/A spare_01_07_xnor20/B spare_01_07_xor20/A spare_01_07_xor20/B
net spare_02_05_low spare_02_05_and20/A spare_02_05_and20/B spare_02_05_and21/A spare_02_05_and21/B spare_02_05_and40/A spare_02_05_and40/B spare_02_05_and40/C spare_02_05_and40/D spare_02_05_aoi220/A1 spare_02_05_aoi220/A2 spare_02_05_aoi220/B1 spare_02_05_aoi220/B2 spare_02_05_buf0/A spare_02_05_flop0/CLK spare_02_05_flop0/D spare_02_05_inv0/A spare_02_05_inv1/A spare_02_05_nand20/A spare_02_05_nand20/B spare_02_05_nand21/A spare_02_05_nand21/B spare_02_05_nand40/A spare_02_05_nand40/B spare_02_05_nand40/C spare_02_05_nand40/D spare_02_05_nor20/A spare_02_05_nor20/B spare_02_05_nor21/A spare_02_05_nor21/B spare_02_05_nor40/A spare_02_05_nor40/B spare_02_05_nor40/C spare_02_05_nor40/D spare_02_05_nor41/A spare_02_05_nor41/B spare_02_05_nor41/C spare_02_05_nor41/D spare_02_05_nor42/A spare_02_05_nor42/B spare_02_05_nor42/C spare_02_05_nor42/D spare_02_05_nor43/A spare_02_05_nor43/B spare_02_05_nor43/C spare_02_05_nor43/D spare_02_05_oai220/A1 spare_02_05_oai220/A2 spare_02_05_oai220/B1 spare_02_05_oai220/B2 spare_02_05_or20/A spare_02_05_or20/B spare_02_05_or21/A spare_02_05_or21/B spare_02_05_tielo0/L spare_02_05_xnor20/A spare_02_05_xnor20/B spare_02_05_xor20/A spare_02_05_xor20/B
net spare_02_06_low spare_02_06_and20/A spare_02_06_and20/B spare_02_06_and21/A spare_02_06_and21/B spare_02_06_and40/A spare_02_06_and40/B spare_02_06_and40/C spare_02_06_and40/D spare_02_06_aoi220/A1 spare_02_06_aoi220/A2 spare_02_06_aoi220/B1 spare_02_06_aoi220/B2 spare_02_06_buf0/A spare_02_06_flop0/CLK spare_02_06_flop0/D spare_02_06_inv0/A spare_02_06_inv1/A spare_02_06_nand20/A spare_02_06_nand20/B spare_02_06_nand21/A spare_02_06_nand21/B spare_02_06_nand40/A spare_02_06_nand40/B spare_02_06_nand40/C spare_02_06_nand40/D spare_02_06_nor20/A spare_02_06_nor20/B spare_02_06_nor21/A spare_02_06_nor21/B spare_02_06_nor40/A spare_02_06_nor40/B spare_02_06_nor40/C spare_02_06_nor40/D spare_02_06_nor41/A spare_02_06_nor41/B spare_02_06_nor41/C spare_02_06_nor41/D spare_02_06_nor42/A spare_02_06_nor42/B spare_02_06_nor42/C spare_02_06_nor42/D spare_02_06_nor43/A spare_02_06_nor43/B spare_02_06_nor43/C spare_02_06_nor43/D spare_02_06_oai220/A1 spare_02_06_oai220/A2 spare_02_06_oai220/B1 spare_02_06_oai220/B2 spare_02_06_or20/A spare_02_06_or20/B spare_02_06_or21/A spare_02_06_or21/B spare_02_06_tielo0/L spare_02_06_xnor20/A spare_02_06_xnor20/B spare_02_06_xor20/A spare_02_06_xor20/B
net spare_02_07_low spare_02_07_and20/A spare_02_07_and20/B spare_02_07_and21/A spare_02_07_and21/B spare_02_07_and40/A spare_02_07_and40/B spare_02_07_and40/C spare_02_07_and40/D spare_02_07_aoi220/A1 spare_02_07_aoi220/A2 spare_02_07_aoi220/B1 spare_02_07_aoi220/B2 spare_02_07_buf0/A spare_02_07_flop0/CLK spare_02_07_flop0/D spare_02_07_inv0/A spare_02_07_inv1/A spare_02_07_nand20/A spare_02_07_nand20/B spare_02_07_nand21/A spare_02_07_nand21/B spare_02_07_nand40/A spare_02_07_nand40/B spare_02_07_nand40/C spare_02_07_nand40/D spare_02_07_nor20/A spare_02_07_nor20/B spare_02_07_nor21/A spare_02_07_nor21/B spare_02_07_nor40/A spare_02_07_nor40/B spare_02_07_nor40/C spare_02_07_nor40/D spare_02_07_nor41/A spare_02_07_nor41/B spare_02_07_nor41/C spare_02_07_nor41/D spare_02_07_nor42/A spare_02_07_nor42/B spare_02_07_nor42/C spare_02_07_nor42/D spare_02_07_nor43/A spare_02_07_nor43/B spare_02_07_nor43/C spare_02_07_nor43/D spare_02_07_oai220/A1 spare_02_07_oai220/A2 spare_02_07_oai220/B1 spare_02_07_oai220/B2 spare_02_07_or20/A spare_02_07_or20/B spare_02_07_or21/A spare_02_07_or21/B spare_02_07_tielo0/L spare_02_07_xnor20/A spare_02_07_xnor20/B spare_02_07_xor20/A spare_02_07_xor20/B
net spare_03_06_low spare_03_06_and20/A spare_03_06_and20/B spare_03_06_and21/A spare_03_06_and21/B spare_03_06_and40/A spare_03_06_and40/B spare_03_06_and40/C spare_03_06_and40/D spare_03_06_aoi220/A1 spare_03_06_aoi220/A2 spare_03_06_aoi220/B1 spare_03_06_aoi220/B2 spare_03_06_buf0/A spare_03_06_flop0/CLK spare_03_06_flop0/D spare_03_06_inv0/A spare_03_06_inv1/A spare_03_06_nand20/A spare_03_06_nand20/B spare_03_06_nand21/A spare_03_06_nand21/B spare_03_06_nand40/A spare_03_06_nand40/B spare_03_06_nand40/C spare_03_06_nand40/D spare_03_06_nor20/A spare_03_06_nor20/B spare_03_06_nor21/A spare_03_06_nor21/B spare_03_06_nor40/A spare_03_06_nor40/B spare_03_06_nor40/C spare_03_06_nor40/D spare_03_06_nor41/A spare_03_06_nor41/B spare_03_06_nor41/C spare_03_06_nor41/D spare_03_06_nor42/A spare_03_06_nor42/B spare_03_06_nor42/C spare_03_06_nor42/D spare_03_06_nor43/A spare_03_06_nor43/B spare_03_06_nor43/C spare_03_06_nor43/D spare_03_06_oai220/A1 spare_03_06_oai220/A2 spare_03_06_oai220/B1 spare_03_06_oai220/B2 spare_03_06_or20/A spare_03_06_or20/B spare_03_06_or21/A spare_03_06_or21/B spare_03_06_tielo0/L spare_03_06_xnor20/A spare_03_06_xnor20/B spare_03_06_xor20/A spare_03_06_xor20/B
