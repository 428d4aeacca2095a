# written by make metal-digest from build/eco/final.def: what patch_wdu.tcl reads of it
inst _31124_ INVx1_ASAP7_75t_R 79812 183060 MY A=_11756_ VDD=VDD VSS=VSS Y=_11757_
inst _31125_ AO221x1_ASAP7_75t_R 79542 182790 R180 A1=_11757_ A2=_11185_ B1=_07185_ B2=net574 C=net573 VDD=VDD VSS=VSS Y=_11758_
inst _31137_ INVx1_ASAP7_75t_R 78516 185220 R0 A=_11770_ VDD=VDD VSS=VSS Y=_11771_
inst _31141_ OA222x2_ASAP7_75t_R 81378 182520 MY A1=_11762_ A2=_01140_ B1=_11773_ B2=_01188_ C1=_11774_ C2=_07186_ VDD=VDD VSS=VSS Y=_11775_
inst _31145_ OA332x1_ASAP7_75t_R 81000 182250 MX A1=_11762_ A2=_01141_ A3=_01141_ B1=_11773_ B2=_01189_ B3=_01189_ C1=_11774_ C2=_07187_ VDD=VDD VSS=VSS Y=_11780_
inst _31738_ AO21x2_ASAP7_75t_L 77112 176040 R0 A1=_12335_ A2=net5625 B=_12388_ VDD=VDD VSS=VSS Y=_12389_
inst _31739_ INVx3_ASAP7_75t_L 85428 184140 R0 A=_12389_ VDD=VDD VSS=VSS Y=_12390_
inst _31740_ AO32x1_ASAP7_75t_R 86670 183600 MY A1=_12390_ A2=net5627 A3=_01344_ B1=_12089_ B2=_12389_ VDD=VDD VSS=VSS Y=_12391_
inst _31742_ AO32x1_ASAP7_75t_R 86886 183060 MY A1=_12390_ A2=net5627 A3=_12392_ B1=_12091_ B2=_12389_ VDD=VDD VSS=VSS Y=_12393_
inst _31746_ AO21x1_ASAP7_75t_R 87156 182790 MX A1=_12093_ A2=_12389_ B=_12396_ VDD=VDD VSS=VSS Y=_12397_
inst _31750_ AO32x1_ASAP7_75t_R 85968 184140 MY A1=_12390_ A2=_12399_ A3=_12400_ B1=_12096_ B2=_12389_ VDD=VDD VSS=VSS Y=_12401_
inst _31752_ AO32x1_ASAP7_75t_R 85644 184950 MX A1=_12390_ A2=_12402_ A3=_12402_ B1=_12098_ B2=_12389_ VDD=VDD VSS=VSS Y=_12403_
inst _31756_ AO32x1_ASAP7_75t_R 86886 184950 R180 A1=_12390_ A2=_12405_ A3=_12406_ B1=_12100_ B2=_12389_ VDD=VDD VSS=VSS Y=_12407_
inst _31760_ AO32x1_ASAP7_75t_R 86994 185490 R180 A1=_12390_ A2=_12410_ A3=_12410_ B1=_12102_ B2=_12389_ VDD=VDD VSS=VSS Y=_12411_
inst _31761_ AO332x1_ASAP7_75t_L 86832 186300 MY A1=_12104_ A2=_12389_ A3=_12389_ B1=_01351_ B2=_12408_ B3=_12390_ C1=_12104_ C2=_12409_ VDD=VDD VSS=VSS Y=_12412_
inst _31768_ AO32x1_ASAP7_75t_R 86292 186570 MX A1=_12417_ A2=_12390_ A3=_12418_ B1=_12106_ B2=_12389_ VDD=VDD VSS=VSS Y=_12419_
inst _31772_ AO32x1_ASAP7_75t_R 85806 186840 R0 A1=_12390_ A2=_12422_ A3=_12422_ B1=_12108_ B2=_12389_ VDD=VDD VSS=VSS Y=_12423_
inst _31776_ AO32x1_ASAP7_75t_R 86724 188730 R180 A1=_12390_ A2=_12426_ A3=_12426_ B1=_12110_ B2=_12389_ VDD=VDD VSS=VSS Y=_12427_
inst _31780_ AO32x1_ASAP7_75t_R 86292 189270 R180 A1=_12390_ A2=_12430_ A3=_12430_ B1=_12112_ B2=_12389_ VDD=VDD VSS=VSS Y=_12431_
inst _31784_ AO32x1_ASAP7_75t_R 85536 189540 MY A1=_12390_ A2=_12434_ A3=_12434_ B1=_12114_ B2=_12389_ VDD=VDD VSS=VSS Y=_12435_
inst _31786_ AO32x1_ASAP7_75t_R 84186 189540 R0 A1=_12390_ A2=_12436_ A3=_12436_ B1=_12116_ B2=_12389_ VDD=VDD VSS=VSS Y=_12437_
inst _31790_ AO21x1_ASAP7_75t_R 84996 189540 R0 A1=_12118_ A2=_12389_ B=_12440_ VDD=VDD VSS=VSS Y=_12441_
inst _31792_ AO32x1_ASAP7_75t_R 84186 189270 MX A1=_12390_ A2=_12442_ A3=net5627 B1=_12120_ B2=_12389_ VDD=VDD VSS=VSS Y=_12443_
inst _31794_ AND2x2_ASAP7_75t_L 87264 173880 MY A=_12122_ B=net4106 VDD=VDD VSS=VSS Y=_12445_
inst _31795_ INVx1_ASAP7_75t_R 87102 173880 R0 A=_12445_ VDD=VDD VSS=VSS Y=_12446_
inst _31797_ AND2x2_ASAP7_75t_R 86886 187380 MY A=_12124_ B=_12445_ VDD=VDD VSS=VSS Y=_12448_
inst _31799_ OA211x2_ASAP7_75t_R 87372 187380 R0 A1=_12445_ A2=_12124_ B=net6001 C=_12449_ VDD=VDD VSS=VSS Y=_12450_
inst _31839_ FAx1_ASAP7_75t_L 87912 184410 MX A=_01425_ B=_01376_ CI=_01424_ CON=_12490_ SN=_12491_ VDD=VDD VSS=VSS
inst _31840_ AND2x2_ASAP7_75t_R 87588 184410 R180 A=net6001 B=_12491_ VDD=VDD VSS=VSS Y=_12492_
inst _31841_ AND2x2_ASAP7_75t_L 76356 194130 R180 A=_12490_ B=_12155_ VDD=VDD VSS=VSS Y=_12493_
inst _31843_ OA211x2_ASAP7_75t_R 75924 194130 R180 A1=_12490_ A2=_12155_ B=_12494_ C=net6968 VDD=VDD VSS=VSS Y=_12495_
inst remap7269 AND3x1_ASAP7_75t_L 86508 188460 R0 A=_12124_ B=_12126_ C=_12445_ VDD=VDD VSS=VSS Y=_12451_
inst spare_01_06_nand40 NAND4xp75_ASAP7_75t_L 60804 178740 R0 A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor40 NOR4xp75_ASAP7_75t_L 58860 179550 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor41 NOR4xp75_ASAP7_75t_L 59616 176850 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor42 NOR4xp75_ASAP7_75t_L 59994 179280 R0 A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor43 NOR4xp75_ASAP7_75t_L 60210 177390 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_and20 AND2x2_ASAP7_75t_L 56700 208170 R180 A=spare_01_07_low B=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nand40 NAND4xp75_ASAP7_75t_L 60804 207090 MX A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor40 NOR4xp75_ASAP7_75t_L 58752 208170 MX A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor41 NOR4xp75_ASAP7_75t_L 59184 204930 MX A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor42 NOR4xp75_ASAP7_75t_L 60480 207630 MX A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor43 NOR4xp75_ASAP7_75t_L 60372 205470 MX A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_and20 AND2x2_ASAP7_75t_L 84186 178470 R180 A=spare_02_06_low B=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_and21 AND2x2_ASAP7_75t_L 84294 177660 MY A=spare_02_06_low B=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_and40 AND4x1_ASAP7_75t_L 87588 178200 R0 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor40 NOR4xp75_ASAP7_75t_L 86076 178200 R0 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor41 NOR4xp75_ASAP7_75t_L 86562 177930 MX A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor42 NOR4xp75_ASAP7_75t_L 86832 178200 R0 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor43 NOR4xp75_ASAP7_75t_L 87318 177930 MX A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_or20 OR2x2_ASAP7_75t_L 84996 178200 R0 A=spare_02_06_low B=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_and20 AND2x2_ASAP7_75t_L 83430 204660 MY A=spare_02_07_low B=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_and21 AND2x2_ASAP7_75t_L 84618 204390 MX A=spare_02_07_low B=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_and40 AND4x1_ASAP7_75t_L 87534 204390 R180 A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nand40 NAND4xp75_ASAP7_75t_L 88020 204930 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor40 NOR4xp75_ASAP7_75t_L 85590 204660 R0 A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor41 NOR4xp75_ASAP7_75t_L 86400 204390 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor42 NOR4xp75_ASAP7_75t_L 86616 204930 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor43 NOR4xp75_ASAP7_75t_L 88074 204660 R0 A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_or20 OR2x2_ASAP7_75t_L 84618 204930 R180 A=spare_02_07_low B=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_and20 AND2x2_ASAP7_75t_L 112698 178200 R0 A=spare_03_06_low B=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nand40 NAND4xp75_ASAP7_75t_L 116046 178200 R0 A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor40 NOR4xp75_ASAP7_75t_L 114804 177930 MX A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor41 NOR4xp75_ASAP7_75t_L 114534 178200 R0 A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor42 NOR4xp75_ASAP7_75t_L 115290 178200 R0 A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor43 NOR4xp75_ASAP7_75t_L 115722 177930 MX A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_and20 AND2x2_ASAP7_75t_L 112860 204390 R180 A=spare_03_07_low B=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nand40 NAND4xp75_ASAP7_75t_L 116532 204930 MX A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nor40 NOR4xp75_ASAP7_75t_L 114750 204930 MX A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nor41 NOR4xp75_ASAP7_75t_L 115506 204930 MX A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nor42 NOR4xp75_ASAP7_75t_L 114858 204390 MX A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nor43 NOR4xp75_ASAP7_75t_L 115830 204660 R0 A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 86886 184140 MY CLK=clknet_leaf_39_clk D=_12391_ QN=_01344_ SE=net2061 SI=_01349_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 87156 188730 MX CLK=clknet_leaf_38_clk D=_12427_ QN=_01354_ SE=net2063 SI=_01362_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 86724 189270 R180 CLK=clknet_leaf_38_clk D=_12431_ QN=_01355_ SE=net2063 SI=_01354_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 85212 190080 MY CLK=clknet_leaf_38_clk D=_12435_ QN=_01356_ SE=net2062 SI=_01355_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 83808 190080 R0 CLK=clknet_leaf_38_clk D=_12437_ QN=_01357_ SE=net2062 SI=_01364_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 84888 190350 MX CLK=clknet_leaf_38_clk D=_12441_ QN=_01358_ SE=net2062 SI=_01356_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 82242 189270 R180 CLK=clknet_leaf_38_clk D=_12443_ QN=_01359_ SE=net2062 SI=_01253_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 86832 182520 R0 CLK=clknet_leaf_39_clk D=_12393_ QN=_01345_ SE=net2061 SI=_01346_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 87480 182790 MX CLK=clknet_leaf_39_clk D=_12397_ QN=_01346_ SE=net2061 SI=_01376_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 85914 183870 MX CLK=clknet_leaf_39_clk D=_12401_ QN=_01347_ SE=net2061 SI=_01345_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 84726 185760 MY CLK=clknet_leaf_39_clk D=_12403_ QN=_01348_ SE=net2063 SI=_01247_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 86886 184680 R0 CLK=clknet_leaf_39_clk D=_12407_ QN=_01349_ SE=net2061 SI=_01351_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 87426 185490 MX CLK=clknet_leaf_39_clk D=_12411_ QN=_01350_ SE=net2063 SI=_01273_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 87264 186030 R180 CLK=clknet_leaf_39_clk D=_12413_ QN=_01351_ SE=net2063 SI=_01350_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 85968 187650 MX CLK=clknet_leaf_38_clk D=_12419_ QN=_01352_ SE=net2063 SI=_01353_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 85428 187110 MX CLK=clknet_leaf_38_clk D=_12423_ QN=_01353_ SE=net2063 SI=_01258_ VDD=VDD VSS=VSS
inst u_regs.fill_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80568 184140 MY CLK=clknet_leaf_6_pclk D=_27089_ QN=_07185_ SE=net2060 SI=_07234_ VDD=VDD VSS=VSS
inst u_regs.read_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80082 190350 MX CLK=clknet_leaf_6_pclk D=_27118_ QN=_07186_ SE=net2060 SI=_07185_ VDD=VDD VSS=VSS
inst u_regs.release_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77328 197370 MX CLK=clknet_leaf_4_pclk D=_27147_ QN=_07187_ SE=net2060 SI=_01113_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[16\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80190 183330 R180 CLK=clknet_leaf_3__08919_ D=_11902_ QN=_01139_ SE=net2000 SI=_01145_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[17\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 82566 182250 MX CLK=clknet_leaf_3__08919_ D=_11904_ QN=_01140_ SE=net2060 SI=_01194_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[18\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 83592 182520 R0 CLK=clknet_leaf_3__08919_ D=_11906_ QN=_01141_ SE=net2060 SI=_01193_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[19\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81432 182790 R180 CLK=clknet_leaf_3__08919_ D=_11908_ QN=_01142_ SE=net2000 SI=_01143_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[20\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 82242 182520 MY CLK=clknet_leaf_3__08919_ D=_11910_ QN=_01143_ SE=net2000 SI=_01140_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[21\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79758 184950 MX CLK=clknet_leaf_2__08919_ D=_11912_ QN=_01144_ SE=net2000 SI=_01126_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[22\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81054 183600 MY CLK=clknet_leaf_3__08919_ D=_11914_ QN=_01145_ SE=net2000 SI=_01142_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[23\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79920 183870 R180 CLK=clknet_leaf_3__08919_ D=_11916_ QN=_01146_ SE=net2000 SI=_01139_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[24\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80784 185490 R180 CLK=clknet_leaf_3__08919_ D=_11918_ QN=_01147_ SE=net2000 SI=_01146_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[25\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78246 186300 R0 CLK=clknet_leaf_2__08919_ D=_11920_ QN=_01148_ SE=net2000 SI=_01157_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[26\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78894 187110 R180 CLK=clknet_leaf_2__08919_ D=_11922_ QN=_01149_ SE=net2062 SI=_01152_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[27\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79272 188730 R180 CLK=clknet_leaf_2__08919_ D=_11924_ QN=_01150_ SE=net2062 SI=_01154_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[28\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80568 188460 MY CLK=clknet_leaf_2__08919_ D=_11926_ QN=_01151_ SE=net2062 SI=_01159_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[29\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78894 187650 R180 CLK=clknet_leaf_2__08919_ D=_11928_ QN=_01152_ SE=net2062 SI=_01150_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[30\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80568 187650 R180 CLK=clknet_leaf_2__08919_ D=_11930_ QN=_01153_ SE=net2062 SI=_01158_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[31\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78948 189000 MY CLK=clknet_leaf_2__08919_ D=_11932_ QN=_01154_ SE=net2062 SI=_01162_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[32\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80568 181710 MX CLK=clknet_leaf_3__08919_ D=_11934_ QN=_01155_ SE=net2060 SI=_01123_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[33\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81594 187380 MY CLK=clknet_leaf_2__08919_ D=_11936_ QN=_01156_ SE=net2000 SI=_01151_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[34\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78516 186570 R180 CLK=clknet_leaf_2__08919_ D=_11938_ QN=_01157_ SE=net2000 SI=_01149_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[35\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79218 185490 MX CLK=clknet_leaf_2__08919_ D=_11940_ QN=_01158_ SE=net2000 SI=_01144_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[36\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80784 187920 MY CLK=clknet_leaf_2__08919_ D=_11942_ QN=_01159_ SE=net2062 SI=_01153_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[37\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76896 191700 R0 CLK=clknet_leaf_1__08919_ D=_11944_ QN=_01160_ SE=net2005 SI=_01169_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[38\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77220 190350 R180 CLK=clknet_leaf_2__08919_ D=_11946_ QN=_01161_ SE=net2062 SI=_01164_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[39\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78948 190620 MY CLK=clknet_leaf_2__08919_ D=_11948_ QN=_01162_ SE=net2062 SI=_01197_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[40\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80136 191430 R180 CLK=clknet_leaf_2__08919_ D=_11950_ QN=_01163_ SE=net2062 SI=_01131_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[41\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77058 191160 MY CLK=clknet_leaf_2__08919_ D=_11952_ QN=_01164_ SE=net2005 SI=_01099_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[42\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76194 192780 R0 CLK=clknet_leaf_1__08919_ D=_11954_ QN=_01165_ SE=net2005 SI=_01170_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[43\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76464 191970 R180 CLK=clknet_leaf_1__08919_ D=_11956_ QN=_01166_ SE=net2005 SI=_01165_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[44\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75060 191970 R180 CLK=clknet_leaf_1__08919_ D=_11958_ QN=_01167_ SE=net2017 SI=_01168_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[45\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74844 191430 R180 CLK=clknet_leaf_1__08919_ D=_11960_ QN=_01168_ SE=net2017 SI=_01132_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[46\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76518 191430 R180 CLK=clknet_leaf_1__08919_ D=_11962_ QN=_01169_ SE=net2005 SI=_01166_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[47\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75114 193050 R180 CLK=clknet_leaf_1__08919_ D=_11964_ QN=_01170_ SE=net2017 SI=_01167_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[48\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74466 193860 MY CLK=clknet_leaf_1__08919_ D=_11966_ QN=_01171_ SE=net2014 SI=_01160_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[49\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72792 195480 MY CLK=clknet_leaf_1__08919_ D=_11968_ QN=_01172_ SE=net2014 SI=_01204_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[50\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72792 196020 MY CLK=clknet_leaf_1__08919_ D=_11970_ QN=_01173_ SE=net2014 SI=_01172_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[51\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73278 196830 R180 CLK=clknet_leaf_1__08919_ D=_11972_ QN=_01174_ SE=net2014 SI=_01173_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[52\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72900 197640 MY CLK=clknet_leaf_0__08919_ D=_11974_ QN=_01175_ SE=net2014 SI=net9074 VDD=VDD VSS=VSS
inst u_regs.status_copy\[53\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72846 201150 R180 CLK=clknet_leaf_0__08919_ D=_11976_ QN=_01176_ SE=net2007 SI=_01180_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[54\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72900 198720 MY CLK=clknet_leaf_0__08919_ D=_11978_ QN=_01177_ SE=net2007 SI=_01175_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[55\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72900 199260 MY CLK=clknet_leaf_0__08919_ D=_11980_ QN=_01178_ SE=net2007 SI=_01177_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[56\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73494 198450 MX CLK=clknet_leaf_0__08919_ D=_11982_ QN=_01179_ SE=net2007 SI=_01206_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[57\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72792 200610 R180 CLK=clknet_leaf_0__08919_ D=_11984_ QN=_01180_ SE=net2007 SI=_01185_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[58\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74358 203040 MY CLK=clknet_leaf_0__08919_ D=_11986_ QN=_01181_ SE=net2007 SI=_01184_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[59\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73710 202230 MX CLK=clknet_leaf_0__08919_ D=_11988_ QN=_01182_ SE=net2007 SI=_01186_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[60\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72684 201960 MY CLK=clknet_leaf_0__08919_ D=_11990_ QN=_01183_ SE=net2007 SI=_01176_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[61\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74304 202770 R180 CLK=clknet_leaf_0__08919_ D=_11992_ QN=_01184_ SE=net2007 SI=_01182_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[62\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72900 200070 R180 CLK=clknet_leaf_0__08919_ D=_11994_ QN=_01185_ SE=net2007 SI=_01178_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[63\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72900 202770 MX CLK=clknet_leaf_0__08919_ D=_11996_ QN=_01186_ SE=net2007 SI=_01183_ VDD=VDD VSS=VSS
inst u_regs.u_revision.g_bit\[0\].g_tie.u_cell TIEHIx1_ASAP7_75t_L 79974 183060 MY H=_11756_ VDD=VDD VSS=VSS
inst u_regs.u_revision.g_bit\[1\].g_tie.u_cell TIELOx1_ASAP7_75t_L 78354 185220 R0 L=_11770_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L 86130 173340 MY CLK=clknet_leaf_37_clk D=_12447_ QN=_01360_ SE=net2055 SI=_06966_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L 79758 194130 R180 CLK=clknet_leaf_38_clk D=_12475_ QN=_01370_ SE=net2005 SI=_01262_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L 79434 195210 MX CLK=clknet_leaf_38_clk D=_12478_ QN=_01371_ SE=net2005 SI=_01372_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L 76680 194940 MY CLK=clknet_leaf_38_clk D=_12480_ QN=_01372_ SE=net2005 SI=_01269_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L 76788 195750 MX CLK=clknet_leaf_36_clk D=_12484_ QN=_01373_ SE=net2005 SI=_01379_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L 78462 196020 R0 CLK=clknet_leaf_36_clk D=_12487_ QN=_01374_ SE=net2005 SI=_01272_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L 77706 194670 MX CLK=clknet_leaf_38_clk D=_12488_ QN=_01375_ SE=net2005 SI=_01267_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L 87102 187110 MX CLK=clknet_leaf_38_clk D=_12450_ QN=_01361_ SE=net2063 SI=_01248_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L 87156 187920 MY CLK=clknet_leaf_38_clk D=_12453_ QN=_01362_ SE=net2063 SI=_01352_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L 85212 190890 R180 CLK=clknet_leaf_38_clk D=_12456_ QN=_01363_ SE=net2062 SI=_01358_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L 84348 191700 MY CLK=clknet_leaf_38_clk D=_12458_ QN=_01364_ SE=net2062 SI=_01363_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83376 192510 R180 CLK=clknet_leaf_38_clk D=_12461_ QN=_01365_ SE=net2062 SI=_01401_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L 82620 193050 R180 CLK=clknet_leaf_38_clk D=_12463_ QN=_01366_ SE=net2005 SI=_01367_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L 82404 193860 MY CLK=clknet_leaf_38_clk D=_12466_ QN=_01367_ SE=net2005 SI=_01368_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L 81648 194400 MY CLK=clknet_leaf_38_clk D=_12469_ QN=_01368_ SE=net2005 SI=_01369_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L 81648 194940 R0 CLK=clknet_leaf_38_clk D=_12472_ QN=_01369_ SE=net2005 SI=_00593_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L 77652 200880 MY CLK=clknet_leaf_36_clk D=_12520_ QN=_01386_ SE=net2007 SI=_01286_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L 78516 203310 MX CLK=clknet_leaf_36_clk D=_12524_ QN=_01387_ SE=net2007 SI=net1461 VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L 77328 203040 R0 CLK=clknet_leaf_36_clk D=_12526_ QN=_01388_ SE=net2007 SI=_01288_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L 77598 201960 MY CLK=clknet_leaf_36_clk D=_12530_ QN=_01389_ SE=net2007 SI=_01388_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L 80568 203040 R0 CLK=clknet_leaf_36_clk D=_12532_ QN=_01390_ SE=net2007 SI=_01391_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L 79110 203040 R0 CLK=clknet_leaf_36_clk D=_12534_ QN=_01391_ SE=net2007 SI=_01387_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L 73008 193860 R0 CLK=clknet_leaf_31_clk D=_12495_ QN=_01377_ SE=net2014 SI=_01378_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L 74898 194940 R0 CLK=clknet_leaf_31_clk D=_12497_ QN=_01378_ SE=net2014 SI=_01225_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L 77544 196560 MY CLK=clknet_leaf_36_clk D=_12501_ QN=_01379_ SE=net2005 SI=_01374_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L 75978 196830 R180 CLK=clknet_leaf_36_clk D=_12504_ QN=_01380_ SE=net2005 SI=_01270_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L 77976 198990 MX CLK=clknet_leaf_36_clk D=_12507_ QN=_01381_ SE=net2007 SI=_01287_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L 78300 197910 R180 CLK=clknet_leaf_36_clk D=_12510_ QN=_01382_ SE=net2007 SI=_01381_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L 76518 198990 R180 CLK=clknet_leaf_36_clk D=_12512_ QN=_01383_ SE=net2007 SI=_01384_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L 76518 197910 R180 CLK=clknet_leaf_36_clk D=_12515_ QN=_01384_ SE=net2005 SI=_01281_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L 76194 199800 MY CLK=clknet_leaf_36_clk D=_12518_ QN=_01385_ SE=net2007 SI=_01280_ VDD=VDD VSS=VSS
net _01139_ _31130_/B2 _46223_/B _46224_/A2 u_regs.status_copy\[16\]$_SDFF_PP0_/QN u_regs.status_copy\[23\]$_SDFF_PP0_/SI
net _01140_ _31141_/A2 _46225_/B u_regs.status_copy\[17\]$_SDFF_PP0_/QN u_regs.status_copy\[20\]$_SDFF_PP0_/SI
net _01141_ _31145_/A2 _31145_/A3 _46226_/B u_regs.status_copy\[18\]$_SDFF_PP0_/QN u_regs.status_copy\[71\]$_SDFF_PP0_/SI
net _01142_ _31151_/A1 _46228_/B u_regs.status_copy\[19\]$_SDFF_PP0_/QN u_regs.status_copy\[22\]$_SDFF_PP0_/SI
net _01143_ _31154_/A2 _31154_/A3 _46227_/B u_regs.status_copy\[19\]$_SDFF_PP0_/SI u_regs.status_copy\[20\]$_SDFF_PP0_/QN
net _01144_ _31158_/A2 _31158_/A3 _46215_/B u_regs.status_copy\[21\]$_SDFF_PP0_/QN u_regs.status_copy\[35\]$_SDFF_PP0_/SI
net _01145_ _31162_/A2 _31162_/A3 _46217_/B u_regs.status_copy\[16\]$_SDFF_PP0_/SI u_regs.status_copy\[22\]$_SDFF_PP0_/QN
net _01146_ _31166_/A2 _31166_/A3 _46219_/B u_regs.status_copy\[23\]$_SDFF_PP0_/QN u_regs.status_copy\[24\]$_SDFF_PP0_/SI
net _01147_ _31170_/A2 _46218_/B u_regs.status_copy\[24\]$_SDFF_PP0_/QN u_regs.status_copy\[99\]$_SDFF_PP0_/SI
net _01148_ _31174_/A2 _31174_/A3 _46231_/B u_regs.status_copy\[25\]$_SDFF_PP0_/QN u_regs.status_copy\[5\]$_SDFF_PP0_/SI
net _01149_ _31177_/A2 _31177_/A3 _46220_/B u_regs.status_copy\[26\]$_SDFF_PP0_/QN u_regs.status_copy\[34\]$_SDFF_PP0_/SI
net _01150_ _31180_/A2 _46213_/B u_regs.status_copy\[27\]$_SDFF_PP0_/QN u_regs.status_copy\[29\]$_SDFF_PP0_/SI
net _01151_ _31184_/A2 _46214_/B u_regs.status_copy\[28\]$_SDFF_PP0_/QN u_regs.status_copy\[33\]$_SDFF_PP0_/SI
net _01152_ _31187_/A2 _31187_/A3 _46230_/B u_regs.status_copy\[26\]$_SDFF_PP0_/SI u_regs.status_copy\[29\]$_SDFF_PP0_/QN
net _01153_ _31190_/A1 _46232_/B u_regs.status_copy\[30\]$_SDFF_PP0_/QN u_regs.status_copy\[36\]$_SDFF_PP0_/SI
net _01154_ _31193_/A1 _46212_/B u_regs.status_copy\[27\]$_SDFF_PP0_/SI u_regs.status_copy\[31\]$_SDFF_PP0_/QN
net _01155_ _31126_/B3 _46256_/B _46257_/A2 u_regs.status_copy\[32\]$_SDFF_PP0_/QN u_regs.status_copy\[64\]$_SDFF_PP0_/SI
net _01156_ _31138_/B2 _46258_/B u_regs.status_copy\[33\]$_SDFF_PP0_/QN u_regs.status_copy\[72\]$_SDFF_PP0_/SI
net _01157_ _31144_/B2 _31144_/B3 _46259_/B u_regs.status_copy\[25\]$_SDFF_PP0_/SI u_regs.status_copy\[34\]$_SDFF_PP0_/QN
net _01158_ _31147_/A2 _46261_/B u_regs.status_copy\[30\]$_SDFF_PP0_/SI u_regs.status_copy\[35\]$_SDFF_PP0_/QN
net _01159_ _31153_/B2 _31153_/B3 _46260_/B u_regs.status_copy\[28\]$_SDFF_PP0_/SI u_regs.status_copy\[36\]$_SDFF_PP0_/QN
net _01160_ _31157_/B2 _31157_/B3 _46249_/B u_regs.status_copy\[37\]$_SDFF_PP0_/QN u_regs.status_copy\[48\]$_SDFF_PP0_/SI
net _01161_ _31161_/B2 _31161_/B3 _46251_/B u_regs.status_copy\[38\]$_SDFF_PP0_/QN u_regs.status_copy\[74\]$_SDFF_PP0_/SI
net _01162_ _31165_/B2 _31165_/B3 _46253_/B u_regs.status_copy\[31\]$_SDFF_PP0_/SI u_regs.status_copy\[39\]$_SDFF_PP0_/QN
net _01163_ _31169_/B1 _46252_/B u_regs.read_data_q\[2\]$_SDFF_PP0_/SI u_regs.status_copy\[40\]$_SDFF_PP0_/QN
net _01164_ _31173_/B2 _31173_/B3 _46264_/B u_regs.status_copy\[38\]$_SDFF_PP0_/SI u_regs.status_copy\[41\]$_SDFF_PP0_/QN
net _01165_ _31177_/B2 _31177_/B3 _46254_/B u_regs.status_copy\[42\]$_SDFF_PP0_/QN u_regs.status_copy\[43\]$_SDFF_PP0_/SI
net _01166_ _31180_/C2 _46247_/B u_regs.status_copy\[43\]$_SDFF_PP0_/QN u_regs.status_copy\[46\]$_SDFF_PP0_/SI
net _01167_ _31184_/B2 _46248_/B u_regs.status_copy\[44\]$_SDFF_PP0_/QN u_regs.status_copy\[47\]$_SDFF_PP0_/SI
net _01168_ _31187_/B2 _31187_/B3 _46263_/B u_regs.status_copy\[44\]$_SDFF_PP0_/SI u_regs.status_copy\[45\]$_SDFF_PP0_/QN
net _01169_ _31190_/B1 _46265_/B u_regs.status_copy\[37\]$_SDFF_PP0_/SI u_regs.status_copy\[46\]$_SDFF_PP0_/QN
net _01170_ _31193_/C1 _46246_/B u_regs.status_copy\[42\]$_SDFF_PP0_/SI u_regs.status_copy\[47\]$_SDFF_PP0_/QN
net _01171_ _31196_/B2 _46285_/B _46286_/A2 u_regs.status_copy\[48\]$_SDFF_PP0_/QN u_regs.status_copy\[80\]$_SDFF_PP0_/SI
net _01172_ _31197_/B2 _46287_/B u_regs.status_copy\[49\]$_SDFF_PP0_/QN u_regs.status_copy\[50\]$_SDFF_PP0_/SI
net _01173_ _31199_/A2 _31199_/A3 _46288_/B u_regs.status_copy\[50\]$_SDFF_PP0_/QN u_regs.status_copy\[51\]$_SDFF_PP0_/SI
net _01174_ _31201_/B2 _46290_/B u_regs.status_copy\[51\]$_SDFF_PP0_/QN u_regs.status_copy\[77\]$_SDFF_PP0_/SI
net _01175_ _31202_/B2 _46289_/B u_regs.status_copy\[52\]$_SDFF_PP0_/QN u_regs.status_copy\[54\]$_SDFF_PP0_/SI
net _01176_ _31203_/B2 _46278_/A u_regs.status_copy\[53\]$_SDFF_PP0_/QN u_regs.status_copy\[60\]$_SDFF_PP0_/SI
net _01177_ _31204_/B2 _31204_/B3 _46280_/B u_regs.status_copy\[54\]$_SDFF_PP0_/QN u_regs.status_copy\[55\]$_SDFF_PP0_/SI
net _01178_ _31206_/B2 _46282_/B u_regs.status_copy\[55\]$_SDFF_PP0_/QN u_regs.status_copy\[62\]$_SDFF_PP0_/SI
net _01179_ _31207_/B2 _31207_/B3 _46281_/B u_regs.read_data_q\[27\]$_SDFF_PP0_/SI u_regs.status_copy\[56\]$_SDFF_PP0_/QN
net _01180_ _31209_/A2 _31209_/A3 _46293_/B u_regs.status_copy\[53\]$_SDFF_PP0_/SI u_regs.status_copy\[57\]$_SDFF_PP0_/QN
net _01181_ _31211_/A2 _31211_/A3 _46283_/B u_regs.status_copy\[58\]$_SDFF_PP0_/QN u_regs.status_copy\[95\]$_SDFF_PP0_/SI
net _01182_ _31213_/B2 _46276_/B u_regs.status_copy\[59\]$_SDFF_PP0_/QN u_regs.status_copy\[61\]$_SDFF_PP0_/SI
net _01183_ _31214_/A2 _31214_/A3 _46277_/B u_regs.status_copy\[60\]$_SDFF_PP0_/QN u_regs.status_copy\[63\]$_SDFF_PP0_/SI
net _01184_ _31216_/B2 _46292_/B u_regs.status_copy\[58\]$_SDFF_PP0_/SI u_regs.status_copy\[61\]$_SDFF_PP0_/QN
net _01185_ _31217_/A2 _31217_/A3 _46294_/B u_regs.status_copy\[57\]$_SDFF_PP0_/SI u_regs.status_copy\[62\]$_SDFF_PP0_/QN
net _01186_ _31219_/B2 _46275_/B u_regs.status_copy\[59\]$_SDFF_PP0_/SI u_regs.status_copy\[63\]$_SDFF_PP0_/QN
net _01344_ _31441_/A _31740_/A3 _31741_/A2 _31741_/A3 _31744_/A u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_/QN u_tiles.release_error_count_q\[0\]$_DFF_P_/SI
net _01345_ _31443_/A _31741_/B1 _31744_/B u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_/SI
net _01346_ _31445_/A _31744_/C u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_/QN
net _01347_ _31448_/A _31747_/A _31749_/A u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_/QN u_tiles.row_count_q\[4\]$_DFF_P_/SI
net _01348_ _31450_/A _31751_/A1 u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_/QN u_regs.status_held\[48\]$_DFFE_PP_/SI
net _01349_ _31452_/A u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_/QN
net _01350_ _31454_/A u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_/SI
net _01351_ _31456_/A _31761_/B1 _31764_/C u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_/QN
net _01352_ _31458_/A _31764_/B u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_/QN u_tiles.read_error_count_q\[2\]$_DFF_P_/SI
net _01353_ _31460_/A _31769_/B u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_/QN
net _01354_ _31462_/A u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_/SI
net _01355_ _31464_/A u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_/SI
net _01356_ _31466_/A u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_/SI
net _01357_ _31468_/A _31785_/B2 _31787_/B u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_/QN u_regs.status_held\[36\]$_DFFE_PP_/SI
net _01358_ _31470_/A _31787_/C u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_/QN u_tiles.read_error_count_q\[3\]$_DFF_P_/SI
net _01359_ _31472_/A _31791_/B u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_/QN u_regs.status_held\[30\]$_DFFE_PP_/SI
net _01360_ _31474_/A u_regs.u_presetn_sync.stage2_q$_DFF_P_/SI u_tiles.read_error_count_q\[0\]$_DFF_P_/QN
net _01361_ _31476_/A u_regs.u_status_ack_sync.stage2_q$_SDFF_PP0_/SI u_tiles.read_error_count_q\[1\]$_DFF_P_/QN
net _01362_ _31478_/A u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[2\]$_DFF_P_/QN
net _01363_ _31480_/A u_tiles.read_error_count_q\[3\]$_DFF_P_/QN u_tiles.read_error_count_q\[4\]$_DFF_P_/SI
net _01364_ _31482_/A _31807_/B2 u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[4\]$_DFF_P_/QN
net _01365_ _31484_/A u_regs.status_held\[38\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[5\]$_DFF_P_/QN
net _01366_ _31486_/A _31812_/B2 u_tiles.read_error_count_q\[6\]$_DFF_P_/QN u_tiles.row_count_q\[9\]$_DFF_P_/SI
net _01367_ _31488_/A u_tiles.read_error_count_q\[6\]$_DFF_P_/SI u_tiles.read_error_count_q\[7\]$_DFF_P_/QN
net _01368_ _31490_/A u_tiles.read_error_count_q\[7\]$_DFF_P_/SI u_tiles.read_error_count_q\[8\]$_DFF_P_/QN
net _01369_ _31492_/A u_tiles.read_error_count_q\[8\]$_DFF_P_/SI u_tiles.read_error_count_q\[9\]$_DFF_P_/QN
net _01370_ _31494_/A u_regs.status_held\[46\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[10\]$_DFF_P_/QN
net _01371_ _31496_/A _31825_/B u_regs.status_held\[74\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[11\]$_DFF_P_/QN
net _01372_ _31498_/A _31828_/B u_tiles.read_error_count_q\[11\]$_DFF_P_/SI u_tiles.read_error_count_q\[12\]$_DFF_P_/QN
net _01373_ _31500_/A _31830_/B u_regs.status_held\[45\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[13\]$_DFF_P_/QN
net _01374_ _31502_/A u_tiles.read_error_count_q\[14\]$_DFF_P_/QN u_tiles.release_error_count_q\[3\]$_DFF_P_/SI
net _01375_ _31504_/A _31837_/B3 u_regs.status_held\[44\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[15\]$_DFF_P_/QN
net _01377_ _31507_/A u_tiles.release_error_count_q\[1\]$_DFF_P_/QN u_tiles.row_count_q\[12\]$_DFF_P_/SI
net _01378_ _31509_/A _31844_/B _31846_/C u_tiles.release_error_count_q\[1\]$_DFF_P_/SI u_tiles.release_error_count_q\[2\]$_DFF_P_/QN
net _01379_ _31511_/A _31846_/B u_tiles.read_error_count_q\[13\]$_DFF_P_/SI u_tiles.release_error_count_q\[3\]$_DFF_P_/QN
net _01380_ _31513_/A u_regs.status_held\[56\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[4\]$_DFF_P_/QN
net _01381_ _31515_/A u_tiles.release_error_count_q\[5\]$_DFF_P_/QN u_tiles.release_error_count_q\[6\]$_DFF_P_/SI
net _01382_ _31517_/A u_regs.status_held\[52\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[6\]$_DFF_P_/QN
net _01383_ _31519_/A _31859_/B u_regs.status_held\[54\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[7\]$_DFF_P_/QN
net _01384_ _31521_/A2 _31861_/B _31862_/A1 u_tiles.release_error_count_q\[7\]$_DFF_P_/SI u_tiles.release_error_count_q\[8\]$_DFF_P_/QN
net _01385_ _31522_/A u_regs.status_held\[53\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[9\]$_DFF_P_/QN
net _01386_ _31524_/A _31867_/B u_regs.status_held\[62\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[10\]$_DFF_P_/QN
net _01387_ _31526_/A u_tiles.release_error_count_q\[11\]$_DFF_P_/QN u_tiles.release_error_count_q\[15\]$_DFF_P_/SI
net _01388_ _31528_/A _31873_/B u_tiles.release_error_count_q\[12\]$_DFF_P_/QN u_tiles.release_error_count_q\[13\]$_DFF_P_/SI
net _01389_ _31530_/A _31876_/B u_regs.status_held\[61\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[13\]$_DFF_P_/QN
net _01390_ _31532_/A _31879_/A u_act.rank1_q\[6\]$_DFF_P_/SI u_tiles.release_error_count_q\[14\]$_DFF_P_/QN
net _01391_ _31534_/A _31882_/B2 u_tiles.release_error_count_q\[14\]$_DFF_P_/SI u_tiles.release_error_count_q\[15\]$_DFF_P_/QN
net _07185_ _31125_/B1 _46244_/A1 _46244_/C1 u_regs.fill_error$_SDFF_PP0_/QN u_regs.read_error$_SDFF_PP0_/SI
net _07186_ _31141_/C2 _46273_/A1 _46273_/C1 u_regs.read_data_q\[0\]$_SDFF_PP0_/SI u_regs.read_error$_SDFF_PP0_/QN
net _07187_ _31145_/C2 _46302_/A1 _46302_/C1 hold9394/A u_regs.release_error$_SDFF_PP0_/QN
net _11756_ _31124_/A u_regs.u_revision.g_bit\[0\].g_tie.u_cell/H
net _11770_ _31137_/A u_regs.u_revision.g_bit\[1\].g_tie.u_cell/L
net _12389_ _31738_/Y _31739_/A _31740_/B2 _31742_/B2 _31746_/A2 _31750_/B2 _31752_/B2 _31756_/B2 _31760_/B2 _31761_/A2 _31761_/A3 _31768_/B2 _31772_/B2 _31776_/B2 _31780_/B2 _31784_/B2 _31786_/B2 _31790_/A2 _31792_/B2
net _12445_ _31794_/Y _31795_/A _31797_/B _31799_/A1 remap7269/C
net _12490_ _31839_/CON _31841_/A _31843_/A1
net _12491_ _31839_/SN _31840_/B
net net5625 _31685_/A _31738_/A2 _45677_/A _45679_/A _46308_/B _46310_/C1 _46312_/C1 _46316_/C1 _46319_/B2 _46322_/A _46326_/B _46348_/B _46367_/B _46368_/B _46369_/A _46376_/B2 rebuffer5625/Y rebuffer6014/A remap7395/C remap7398/A2
net spare_01_06_low spare_01_06_and20/A spare_01_06_and20/B spare_01_06_and21/A spare_01_06_and21/B spare_01_06_and40/A spare_01_06_and40/B spare_01_06_and40/C spare_01_06_and40/D spare_01_06_aoi220/A1 spare_01_06_aoi220/A2 spare_01_06_aoi220/B1 spare_01_06_aoi220/B2 spare_01_06_buf0/A spare_01_06_flop0/CLK spare_01_06_flop0/D spare_01_06_inv0/A spare_01_06_inv1/A spare_01_06_nand20/A spare_01_06_nand20/B spare_01_06_nand21/A spare_01_06_nand21/B spare_01_06_nand40/A spare_01_06_nand40/B spare_01_06_nand40/C spare_01_06_nand40/D spare_01_06_nor20/A spare_01_06_nor20/B spare_01_06_nor21/A spare_01_06_nor21/B spare_01_06_nor40/A spare_01_06_nor40/B spare_01_06_nor40/C spare_01_06_nor40/D spare_01_06_nor41/A spare_01_06_nor41/B spare_01_06_nor41/C spare_01_06_nor41/D spare_01_06_nor42/A spare_01_06_nor42/B spare_01_06_nor42/C spare_01_06_nor42/D spare_01_06_nor43/A spare_01_06_nor43/B spare_01_06_nor43/C spare_01_06_nor43/D spare_01_06_oai220/A1 spare_01_06_oai220/A2 spare_01_06_oai220/B1 spare_01_06_oai220/B2 spare_01_06_or20/A spare_01_06_or20/B spare_01_06_or21/A spare_01_06_or21/B spare_01_06_tielo0/L spare_01_06_xnor20/A spare_01_06_xnor20/B spare_01_06_xor20/A spare_01_06_xor20/B
net spare_01_07_low spare_01_07_and20/A spare_01_07_and20/B spare_01_07_and21/A spare_01_07_and21/B spare_01_07_and40/A spare_01_07_and40/B spare_01_07_and40/C spare_01_07_and40/D spare_01_07_aoi220/A1 spare_01_07_aoi220/A2 spare_01_07_aoi220/B1 spare_01_07_aoi220/B2 spare_01_07_buf0/A spare_01_07_flop0/CLK spare_01_07_flop0/D spare_01_07_inv0/A spare_01_07_inv1/A spare_01_07_nand20/A spare_01_07_nand20/B spare_01_07_nand21/A spare_01_07_nand21/B spare_01_07_nand40/A spare_01_07_nand40/B spare_01_07_nand40/C spare_01_07_nand40/D spare_01_07_nor20/A spare_01_07_nor20/B spare_01_07_nor21/A spare_01_07_nor21/B spare_01_07_nor40/A spare_01_07_nor40/B spare_01_07_nor40/C spare_01_07_nor40/D spare_01_07_nor41/A spare_01_07_nor41/B spare_01_07_nor41/C spare_01_07_nor41/D spare_01_07_nor42/A spare_01_07_nor42/B spare_01_07_nor42/C spare_01_07_nor42/D spare_01_07_nor43/A spare_01_07_nor43/B spare_01_07_nor43/C spare_01_07_nor43/D spare_01_07_oai220/A1 spare_01_07_oai220/A2 spare_01_07_oai220/B1 spare_01_07_oai220/B2 spare_01_07_or20/A spare_01_07_or20/B spare_01_07_or21/A spare_01_07_or21/B spare_01_07_tielo0/L spare_01_07_xnor20/A spare_01_07_xnor20/B spare_01_07_xor20/A spare_01_07_xor20/B
net spare_02_06_low spare_02_06_and20/A spare_02_06_and20/B spare_02_06_and21/A spare_02_06_and21/B spare_02_06_and40/A spare_02_06_and40/B spare_02_06_and40/C spare_02_06_and40/D spare_02_06_aoi220/A1 spare_02_06_aoi220/A2 spare_02_06_aoi220/B1 spare_02_06_aoi220/B2 spare_02_06_buf0/A spare_02_06_flop0/CLK spare_02_06_flop0/D spare_02_06_inv0/A spare_02_06_inv1/A spare_02_06_nand20/A spare_02_06_nand20/B spare_02_06_nand21/A spare_02_06_nand21/B spare_02_06_nand40/A spare_02_06_nand40/B spare_02_06_nand40/C spare_02_06_nand40/D spare_02_06_nor20/A spare_02_06_nor20/B spare_02_06_nor21/A spare_02_06_nor21/B spare_02_06_nor40/A spare_02_06_nor40/B spare_02_06_nor40/C spare_02_06_nor40/D spare_02_06_nor41/A spare_02_06_nor41/B spare_02_06_nor41/C spare_02_06_nor41/D spare_02_06_nor42/A spare_02_06_nor42/B spare_02_06_nor42/C spare_02_06_nor42/D spare_02_06_nor43/A spare_02_06_nor43/B spare_02_06_nor43/C spare_02_06_nor43/D spare_02_06_oai220/A1 spare_02_06_oai220/A2 spare_02_06_oai220/B1 spare_02_06_oai220/B2 spare_02_06_or20/A spare_02_06_or20/B spare_02_06_or21/A spare_02_06_or21/B spare_02_06_tielo0/L spare_02_06_xnor20/A spare_02_06_xnor20/B spare_02_06_xor20/A spare_02_06_xor20/B
net spare_02_07_low spare_02_07_and20/A spare_02_07_and20/B spare_02_07_and21/A spare_02_07_and21/B spare_02_07_and40/A spare_02_07_and40/B spare_02_07_and40/C spare_02_07_and40/D spare_02_07_aoi220/A1 spare_02_07_aoi220/A2 spare_02_07_aoi220/B1 spare_02_07_aoi220/B2 spare_02_07_buf0/A spare_02_07_flop0/CLK spare_02_07_flop0/D spare_02_07_inv0/A spare_02_07_inv1/A spare_02_07_nand20/A spare_02_07_nand20/B spare_02_07_nand21/A spare_02_07_nand21/B spare_02_07_nand40/A spare_02_07_nand40/B spare_02_07_nand40/C spare_02_07_nand40/D spare_02_07_nor20/A spare_02_07_nor20/B spare_02_07_nor21/A spare_02_07_nor21/B spare_02_07_nor40/A spare_02_07_nor40/B spare_02_07_nor40/C spare_02_07_nor40/D spare_02_07_nor41/A spare_02_07_nor41/B spare_02_07_nor41/C spare_02_07_nor41/D spare_02_07_nor42/A spare_02_07_nor42/B spare_02_07_nor42/C spare_02_07_nor42/D spare_02_07_nor43/A spare_02_07_nor43/B spare_02_07_nor43/C spare_02_07_nor43/D spare_02_07_oai220/A1 spare_02_07_oai220/A2 spare_02_07_oai220/B1 spare_02_07_oai220/B2 spare_02_07_or20/A spare_02_07_or20/B spare_02_07_or21/A spare_02_07_or21/B spare_02_07_tielo0/L spare_02_07_xnor20/A spare_02_07_xnor20/B spare_02_07_xor20/A spare_02_07_xor20/B
net spare_03_06_low spare_03_06_and20/A spare_03_06_and20/B spare_03_06_and21/A spare_03_06_and21/B spare_03_06_and40/A spare_03_06_and40/B spare_03_06_and40/C spare_03_06_and40/D spare_03_06_aoi220/A1 spare_03_06_aoi220/A2 spare_03_06_aoi220/B1 spare_03_06_aoi220/B2 spare_03_06_buf0/A spare_03_06_flop0/CLK spare_03_06_flop0/D spare_03_06_inv0/A spare_03_06_inv1/A spare_03_06_nand20/A spare_03_06_nand20/B spare_03_06_nand21/A spare_03_06_nand21/B spare_03_06_nand40/A spare_03_06_nand40/B spare_03_06_nand40/C spare_03_06_nand40/D spare_03_06_nor20/A spare_03_06_nor20/B spare_03_06_nor21/A spare_03_06_nor21/B spare_03_06_nor40/A spare_03_06_nor40/B spare_03_06_nor40/C spare_03_06_nor40/D spare_03_06_nor41/A spare_03_06_nor41/B spare_03_06_nor41/C spare_03_06_nor41/D spare_03_06_nor42/A spare_03_06_nor42/B spare_03_06_nor42/C spare_03_06_nor42/D spare_03_06_nor43/A spare_03_06_nor43/B spare_03_06_nor43/C spare_03_06_nor43/D spare_03_06_oai220/A1 spare_03_06_oai220/A2 spare_03_06_oai220/B1 spare_03_06_oai220/B2 spare_03_06_or20/A spare_03_06_or20/B spare_03_06_or21/A spare_03_06_or21/B spare_03_06_tielo0/L spare_03_06_xnor20/A spare_03_06_xnor20/B spare_03_06_xor20/A spare_03_06_xor20/B
net spare_03_07_low spare_03_07_and20/A spare_03_07_and20/B spare_03_07_and21/A spare_03_07_and21/B spare_03_07_and40/A spare_03_07_and40/B spare_03_07_and40/C spare_03_07_and40/D spare_03_07_aoi220/A1 spare_03_07_aoi220/A2 spare_03_07_aoi220/B1 spare_03_07_aoi220/B2 spare_03_07_buf0/A spare_03_07_flop0/CLK spare_03_07_flop0/D spare_03_07_inv0/A spare_03_07_inv1/A spare_03_07_nand20/A spare_03_07_nand20/B spare_03_07_nand21/A spare_03_07_nand21/B spare_03_07_nand40/A spare_03_07_nand40/B spare_03_07_nand40/C spare_03_07_nand40/D spare_03_07_nor20/A spare_03_07_nor20/B spare_03_07_nor21/A spare_03_07_nor21/B spare_03_07_nor40/A spare_03_07_nor40/B spare_03_07_nor40/C spare_03_07_nor40/D spare_03_07_nor41/A spare_03_07_nor41/B spare_03_07_nor41/C spare_03_07_nor41/D spare_03_07_nor42/A spare_03_07_nor42/B spare_03_07_nor42/C spare_03_07_nor42/D spare_03_07_nor43/A spare_03_07_nor43/B spare_03_07_nor43/C spare_03_07_nor43/D spare_03_07_oai220/A1 spare_03_07_oai220/A2 spare_03_07_oai220/B1 spare_03_07_oai220/B2 spare_03_07_or20/A spare_03_07_or20/B spare_03_07_or21/A spare_03_07_or21/B spare_03_07_tielo0/L spare_03_07_xnor20/A spare_03_07_xnor20/B spare_03_07_xor20/A spare_03_07_xor20/B
