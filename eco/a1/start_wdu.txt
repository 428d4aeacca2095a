# written by make metal-digest from build/eco/final.def: what patch_wdu.tcl reads of it
inst _34362_ INVx1_ASAP7_75t_R 70416 202230 MX A=_13767_ VDD=VDD VSS=VSS Y=_13768_
inst _34364_ OA331x1_ASAP7_75t_R 70902 202230 R180 A1=_13197_ A2=net632 A3=_07706_ B1=net633 B2=_13764_ B3=_07705_ C1=_13769_ VDD=VDD VSS=VSS Y=_13770_
inst _34378_ OA332x1_ASAP7_75t_R 76248 200340 R0 A1=_13780_ A2=_01140_ A3=_01140_ B1=net4651 B2=_01156_ B3=_01156_ C1=_07707_ C2=_13782_ VDD=VDD VSS=VSS Y=_13784_
inst _34384_ INVx1_ASAP7_75t_R 73818 197100 R0 A=_13790_ VDD=VDD VSS=VSS Y=_13791_
inst _34388_ OA332x1_ASAP7_75t_R 75330 200610 MX A1=_13780_ A2=_01141_ A3=_01141_ B1=net4651 B2=_01157_ B3=_01157_ C1=_07708_ C2=_13782_ VDD=VDD VSS=VSS Y=_13795_
inst _34984_ AO21x2_ASAP7_75t_L 78894 180360 R0 A1=net4396 A2=_14343_ B=net5565 VDD=VDD VSS=VSS Y=_14409_
inst _34985_ INVx2_ASAP7_75t_L 81378 189810 MX A=_14409_ VDD=VDD VSS=VSS Y=_14410_
inst _34986_ AO32x1_ASAP7_75t_R 82944 194670 MX A1=_14409_ A2=net5573 A3=_01344_ B1=_14110_ B2=_14410_ VDD=VDD VSS=VSS Y=_14411_
inst _34988_ AO32x1_ASAP7_75t_R 83376 194670 R180 A1=_14409_ A2=net5573 A3=_14412_ B1=_14112_ B2=_14410_ VDD=VDD VSS=VSS Y=_14413_
inst _34991_ AND4x1_ASAP7_75t_R 82512 194400 MY A=_14409_ B=net5573 C=_14414_ D=_14415_ VDD=VDD VSS=VSS Y=_14416_
inst _34995_ AO32x1_ASAP7_75t_R 83052 194400 MY A1=_14418_ A2=_14409_ A3=_14419_ B1=_14117_ B2=_14410_ VDD=VDD VSS=VSS Y=_14420_
inst _34998_ AO32x1_ASAP7_75t_R 83268 193860 MY A1=_14409_ A2=_14422_ A3=_14422_ B1=_14119_ B2=_14410_ VDD=VDD VSS=VSS Y=_14423_
inst _35002_ AO32x1_ASAP7_75t_R 82728 193320 R0 A1=_14425_ A2=_14409_ A3=_14426_ B1=_14121_ B2=_14410_ VDD=VDD VSS=VSS Y=_14427_
inst _35006_ AO32x1_ASAP7_75t_R 82944 191700 R0 A1=_14409_ A2=_14430_ A3=_14430_ B1=_14123_ B2=_14410_ VDD=VDD VSS=VSS Y=_14431_
inst _35008_ AO32x1_ASAP7_75t_R 82350 191700 R0 A1=_14409_ A2=_14432_ A3=_14432_ B1=_14125_ B2=_14410_ VDD=VDD VSS=VSS Y=_14433_
inst _35013_ AO32x1_ASAP7_75t_R 81324 192240 MY A1=_14409_ A2=_14436_ A3=_14437_ B1=_14127_ B2=_14410_ VDD=VDD VSS=VSS Y=_14438_
inst _35016_ AO32x1_ASAP7_75t_R 80838 193050 R180 A1=_14409_ A2=_14440_ A3=_14440_ B1=_14410_ B2=_14129_ VDD=VDD VSS=VSS Y=_14441_
inst _35020_ AO32x1_ASAP7_75t_R 81486 190890 R180 A1=_14409_ A2=_14444_ A3=_14444_ B1=_14131_ B2=_14410_ VDD=VDD VSS=VSS Y=_14445_
inst _35024_ AO32x1_ASAP7_75t_R 81756 190350 R180 A1=_14409_ A2=_14448_ A3=_14448_ B1=_14133_ B2=_14410_ VDD=VDD VSS=VSS Y=_14449_
inst _35028_ AO32x1_ASAP7_75t_R 79974 190350 MX A1=_14409_ A2=_14452_ A3=_14452_ B1=_14135_ B2=_14410_ VDD=VDD VSS=VSS Y=_14453_
inst _35029_ AO332x1_ASAP7_75t_R 79542 189810 R180 A1=_14137_ A2=_14451_ A3=_14451_ B1=_01357_ B2=_14450_ B3=_14409_ C1=_14137_ C2=_14410_ VDD=VDD VSS=VSS Y=_14454_
inst _35033_ AND4x1_ASAP7_75t_R 79920 190080 MY A=_14409_ B=_14456_ C=_14457_ D=net5574 VDD=VDD VSS=VSS Y=_14458_
inst _35036_ AO32x1_ASAP7_75t_R 80406 190890 R180 A1=_14409_ A2=_14460_ A3=net5572 B1=_14141_ B2=_14410_ VDD=VDD VSS=VSS Y=_14461_
inst _35038_ AND2x2_ASAP7_75t_L 87750 202230 R180 A=_14143_ B=_14462_ VDD=VDD VSS=VSS Y=_14463_
inst _35039_ INVx1_ASAP7_75t_R 87156 202230 MX A=_14463_ VDD=VDD VSS=VSS Y=_14464_
inst _35041_ AND2x2_ASAP7_75t_R 86400 202230 R180 A=_14146_ B=_14463_ VDD=VDD VSS=VSS Y=_14466_
inst _35043_ OA211x2_ASAP7_75t_R 86724 202230 MX A1=_14463_ A2=_14146_ B=net5568 C=_14467_ VDD=VDD VSS=VSS Y=_14468_
inst _35080_ FAx1_ASAP7_75t_L 98550 203850 MX A=net3708 B=_01376_ CI=_01424_ CON=_14505_ SN=_14506_ VDD=VDD VSS=VSS
inst _35081_ AND2x2_ASAP7_75t_R 98874 203310 MX A=net5568 B=_14506_ VDD=VDD VSS=VSS Y=_14507_
inst _35082_ AND2x2_ASAP7_75t_L 81540 206010 R180 A=_14177_ B=_14505_ VDD=VDD VSS=VSS Y=_14508_
inst _35084_ OA211x2_ASAP7_75t_R 81486 205740 MY A1=_14505_ A2=_14177_ B=_14509_ C=net5573 VDD=VDD VSS=VSS Y=_14510_
inst spare_01_06_and20 AND2x2_ASAP7_75t_L 55890 178470 R180 A=spare_01_06_low B=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nand40 NAND4xp75_ASAP7_75t_L 60480 178200 R0 A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor40 NOR4xp75_ASAP7_75t_L 58590 178470 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor41 NOR4xp75_ASAP7_75t_L 58914 177660 R0 A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor42 NOR4xp75_ASAP7_75t_L 59508 178470 MX A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_06_nor43 NOR4xp75_ASAP7_75t_L 59886 177660 R0 A=spare_01_06_low B=spare_01_06_low C=spare_01_06_low D=spare_01_06_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_and20 AND2x2_ASAP7_75t_L 56916 207090 MX A=spare_01_07_low B=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nand40 NAND4xp75_ASAP7_75t_L 60480 206820 R0 A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor40 NOR4xp75_ASAP7_75t_L 58590 207090 MX A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor41 NOR4xp75_ASAP7_75t_L 58914 205740 R0 A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor42 NOR4xp75_ASAP7_75t_L 59454 207090 MX A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_01_07_nor43 NOR4xp75_ASAP7_75t_L 59778 205740 R0 A=spare_01_07_low B=spare_01_07_low C=spare_01_07_low D=spare_01_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_and20 AND2x2_ASAP7_75t_L 84186 177930 R180 A=spare_02_06_low B=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_and40 AND4x1_ASAP7_75t_L 88074 177930 R180 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nand20 NAND2x1_ASAP7_75t_L 83862 177930 R180 A=spare_02_06_low B=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor40 NOR4xp75_ASAP7_75t_L 86238 178200 R0 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor41 NOR4xp75_ASAP7_75t_L 86454 177930 MX A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor42 NOR4xp75_ASAP7_75t_L 86994 178200 R0 A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_06_nor43 NOR4xp75_ASAP7_75t_L 87210 177930 MX A=spare_02_06_low B=spare_02_06_low C=spare_02_06_low D=spare_02_06_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_and20 AND2x2_ASAP7_75t_L 83646 204660 MY A=spare_02_07_low B=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nand40 NAND4xp75_ASAP7_75t_L 87966 204930 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor40 NOR4xp75_ASAP7_75t_L 85374 204930 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor41 NOR4xp75_ASAP7_75t_L 86022 204660 R0 A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor42 NOR4xp75_ASAP7_75t_L 86454 204930 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_02_07_nor43 NOR4xp75_ASAP7_75t_L 86724 204390 MX A=spare_02_07_low B=spare_02_07_low C=spare_02_07_low D=spare_02_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_and20 AND2x2_ASAP7_75t_L 111888 177930 R180 A=spare_03_06_low B=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_and21 AND2x2_ASAP7_75t_L 112914 177930 MX A=spare_03_06_low B=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_and40 AND4x1_ASAP7_75t_L 116370 177930 MX A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nand40 NAND4xp75_ASAP7_75t_L 116046 178200 R0 A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor40 NOR4xp75_ASAP7_75t_L 114534 178200 R0 A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor41 NOR4xp75_ASAP7_75t_L 114750 177930 MX A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor42 NOR4xp75_ASAP7_75t_L 115290 178200 R0 A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_nor43 NOR4xp75_ASAP7_75t_L 115506 177930 MX A=spare_03_06_low B=spare_03_06_low C=spare_03_06_low D=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_06_or20 OR2x2_ASAP7_75t_L 112212 177930 R180 A=spare_03_06_low B=spare_03_06_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_and20 AND2x2_ASAP7_75t_L 112158 204120 R0 A=spare_03_07_low B=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nand40 NAND4xp75_ASAP7_75t_L 115992 204930 MX A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nor40 NOR4xp75_ASAP7_75t_L 114696 204660 R0 A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nor41 NOR4xp75_ASAP7_75t_L 114696 203850 MX A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nor42 NOR4xp75_ASAP7_75t_L 114912 204930 MX A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst spare_03_07_nor43 NOR4xp75_ASAP7_75t_L 115182 204390 MX A=spare_03_07_low B=spare_03_07_low C=spare_03_07_low D=spare_03_07_low VDD=VDD VSS=VSS Y=-
inst u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 81594 194670 MX CLK=clknet_leaf_54_clk D=_14411_ QN=_01344_ SE=net2096 SI=_01349_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 81864 190620 R0 CLK=clknet_leaf_67_clk D=_14445_ QN=_01354_ SE=net2056 SI=net9858 VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 82350 189810 R180 CLK=clknet_leaf_64_clk D=_14449_ QN=_01355_ SE=net2056 SI=_01353_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 78624 190350 R180 CLK=clknet_leaf_67_clk D=_14453_ QN=_01356_ SE=net2116 SI=_01255_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 79272 189270 MX CLK=clknet_leaf_67_clk D=_14455_ QN=_01357_ SE=net2056 SI=_01231_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 78354 189540 R0 CLK=clknet_leaf_67_clk D=_14459_ QN=_01358_ SE=net2056 SI=_01336_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 79866 191430 R180 CLK=clknet_leaf_67_clk D=_14461_ QN=_01359_ SE=net2116 SI=_01354_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 83808 194670 R180 CLK=clknet_leaf_54_clk D=_14413_ QN=_01345_ SE=net2096 SI=_01241_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 76464 191430 MX CLK=clknet_leaf_67_clk D=_14417_ QN=_01346_ SE=net2116 SI=_01254_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 83052 194940 R0 CLK=clknet_leaf_54_clk D=_14420_ QN=_01347_ SE=net2096 SI=_01344_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 83862 193860 R0 CLK=clknet_leaf_54_clk D=_14423_ QN=_01348_ SE=net2098 SI=_01345_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 81702 193050 R180 CLK=clknet_leaf_54_clk D=_14427_ QN=_01349_ SE=net2098 SI=_01352_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 82620 191160 R0 CLK=clknet_leaf_54_clk D=_14431_ QN=_01350_ SE=net2098 SI=_01325_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 82080 190890 MX CLK=clknet_leaf_54_clk D=_14433_ QN=_01351_ SE=net2098 SI=_01350_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 80784 192780 MY CLK=clknet_leaf_54_clk D=_14438_ QN=_01352_ SE=net2098 SI=_01246_ VDD=VDD VSS=VSS
inst u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 80838 193320 R0 CLK=clknet_leaf_67_clk D=_14441_ QN=_01353_ SE=net2098 SI=_01249_ VDD=VDD VSS=VSS
inst u_regs.fill_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76626 196020 R0 CLK=clknet_leaf_4_pclk D=_28827_ QN=_07706_ SE=net2104 SI=_07774_ VDD=VDD VSS=VSS
inst u_regs.read_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77220 201150 MX CLK=clknet_leaf_1_pclk D=_28857_ QN=_07707_ SE=net2110 SI=_07768_ VDD=VDD VSS=VSS
inst u_regs.release_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74304 205470 MX CLK=clknet_leaf_2_pclk D=_28885_ QN=_07708_ SE=net2110 SI=_07705_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[16\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77058 196830 MX CLK=clknet_leaf_2__09441_ D=_13924_ QN=_01139_ SE=net2114 SI=_01141_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[17\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81216 196560 R0 CLK=clknet_leaf_3__09441_ D=_13926_ QN=_01140_ SE=net2114 SI=_01147_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[18\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78678 196830 R180 CLK=clknet_leaf_2__09441_ D=_13928_ QN=_01141_ SE=net2114 SI=_01165_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[19\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80244 196830 R180 CLK=clknet_leaf_3__09441_ D=_13930_ QN=_01142_ SE=net2114 SI=_01223_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[20\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81594 196830 MX CLK=clknet_leaf_3__09441_ D=_13932_ QN=_01143_ SE=net2114 SI=_01140_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[21\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79758 193590 MX CLK=clknet_leaf_3__09441_ D=_13934_ QN=_01144_ SE=net2098 SI=_01150_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[22\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75762 195480 MY CLK=clknet_leaf_2__09441_ D=_13936_ QN=_01145_ SE=net2097 SI=_07754_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[23\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76086 194940 MY CLK=clknet_leaf_0__09441_ D=_13938_ QN=_01146_ SE=net2096 SI=_01152_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[24\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80784 194940 MY CLK=clknet_leaf_3__09441_ D=_13940_ QN=_01147_ SE=net2096 SI=_01144_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[25\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77004 195750 MX CLK=clknet_leaf_2__09441_ D=_13942_ QN=_01148_ SE=net2114 SI=_01139_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[26\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 73602 192240 R0 CLK=clknet_leaf_0__09441_ D=_13944_ QN=_01149_ SE=net2056 SI=_01137_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[27\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78624 192780 MY CLK=clknet_leaf_3__09441_ D=_13946_ QN=_01150_ SE=net2116 SI=_01151_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[28\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76950 192780 MY CLK=clknet_leaf_3__09441_ D=_13948_ QN=_01151_ SE=net2116 SI=_01154_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[29\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76356 193590 R180 CLK=clknet_leaf_0__09441_ D=_13950_ QN=_01152_ SE=net2096 SI=_01220_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[30\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76356 193860 MY CLK=clknet_leaf_3__09441_ D=_13952_ QN=_01153_ SE=net2096 SI=_07706_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[31\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76734 193050 R180 CLK=clknet_leaf_3__09441_ D=_13954_ QN=_01154_ SE=net2116 SI=_01153_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[32\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 78678 203040 MY CLK=clknet_leaf_2__09441_ D=_13956_ QN=_01155_ SE=net2101 SI=_01157_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[33\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80892 201150 R180 CLK=clknet_leaf_2__09441_ D=_13958_ QN=_01156_ SE=net2112 SI=_01159_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[34\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 79218 202230 MX CLK=clknet_leaf_2__09441_ D=_13960_ QN=_01157_ SE=net2101 SI=_01158_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[35\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81756 202230 R180 CLK=clknet_leaf_2__09441_ D=_13962_ QN=_01158_ SE=net2101 SI=_01156_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[36\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 81648 200880 MY CLK=clknet_leaf_2__09441_ D=_13964_ QN=_01159_ SE=net2112 SI=_01187_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[37\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80568 199260 R0 CLK=clknet_leaf_2__09441_ D=_13966_ QN=_01160_ SE=net2112 SI=_01167_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[38\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75870 199260 R0 CLK=clknet_leaf_2__09441_ D=_13968_ QN=_01161_ SE=net2101 SI=_01164_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[39\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76842 198720 MY CLK=clknet_leaf_2__09441_ D=_13970_ QN=_01162_ SE=net2112 SI=_01163_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[40\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75978 198990 R180 CLK=clknet_leaf_2__09441_ D=_13972_ QN=_01163_ SE=net2101 SI=_01161_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[41\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76464 200070 R180 CLK=clknet_leaf_2__09441_ D=_13974_ QN=_01164_ SE=net2112 SI=_01170_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[42\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80028 197370 MX CLK=clknet_leaf_2__09441_ D=_13976_ QN=_01165_ SE=net2112 SI=_01160_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[43\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 77652 199530 MX CLK=clknet_leaf_2__09441_ D=_13978_ QN=_01166_ SE=net2112 SI=_01162_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[44\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 80514 199530 MX CLK=clknet_leaf_2__09441_ D=_13980_ QN=_01167_ SE=net2112 SI=_01166_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[45\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75600 201690 R180 CLK=clknet_leaf_2__09441_ D=_13982_ QN=_01168_ SE=net2101 SI=_01169_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[46\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75708 202770 R180 CLK=clknet_leaf_2__09441_ D=_13984_ QN=_01169_ SE=net2101 SI=_01200_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[47\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75978 200610 R180 CLK=clknet_leaf_2__09441_ D=_13986_ QN=_01170_ SE=net2112 SI=_01202_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[48\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75222 206010 MX CLK=clknet_leaf_1__09441_ D=_13988_ QN=_01171_ SE=net2110 SI=_01203_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[49\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76194 206280 MY CLK=clknet_leaf_1__09441_ D=_13990_ QN=_01172_ SE=net2110 SI=_01204_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[50\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75438 209790 R180 CLK=clknet_leaf_1__09441_ D=_13992_ QN=_01173_ SE=net2110 SI=_01175_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[51\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 76194 207090 R180 CLK=clknet_leaf_1__09441_ D=_13994_ QN=_01174_ SE=net2110 SI=_01172_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[52\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75114 209250 R180 CLK=clknet_leaf_1__09441_ D=_13996_ QN=_01175_ SE=net2110 SI=_01178_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[53\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 70632 207090 MX CLK=clknet_leaf_1__09441_ D=_13998_ QN=_01176_ SE=net2109 SI=net9513 VDD=VDD VSS=VSS
inst u_regs.status_copy\[54\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74466 208710 R180 CLK=clknet_leaf_1__09441_ D=_14000_ QN=_01177_ SE=net2110 SI=_01210_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[55\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 75060 208440 MY CLK=clknet_leaf_1__09441_ D=_14002_ QN=_01178_ SE=net2110 SI=_01177_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[56\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71280 209250 R180 CLK=clknet_leaf_1__09441_ D=_14004_ QN=_01179_ SE=net2109 SI=_01209_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[57\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 69552 206280 MY CLK=clknet_leaf_1__09441_ D=_14006_ QN=_01180_ SE=net2104 SI=_01211_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[58\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 69660 205470 MX CLK=clknet_leaf_1__09441_ D=_14008_ QN=_01181_ SE=net2104 SI=_01180_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[59\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72954 204390 MX CLK=clknet_leaf_1__09441_ D=_14009_ QN=_01182_ SE=net2104 SI=_01184_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[60\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71442 203580 R0 CLK=clknet_leaf_1__09441_ D=_14011_ QN=_01183_ SE=net2111 SI=_01185_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[61\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 72144 204120 R0 CLK=clknet_leaf_1__09441_ D=_14013_ QN=_01184_ SE=net2104 SI=_01183_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[62\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 71118 205200 R0 CLK=clknet_leaf_1__09441_ D=_14015_ QN=_01185_ SE=net2104 SI=_01181_ VDD=VDD VSS=VSS
inst u_regs.status_copy\[63\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L 74304 204390 R180 CLK=clknet_leaf_1__09441_ D=_14017_ QN=_01186_ SE=net2110 SI=_01182_ VDD=VDD VSS=VSS
inst u_regs.u_revision.g_bit\[0\].g_tie.u_cell TIEHIx1_ASAP7_75t_L 70254 202230 MX H=_13767_ VDD=VDD VSS=VSS
inst u_regs.u_revision.g_bit\[1\].g_tie.u_cell TIELOx1_ASAP7_75t_L 73656 197100 R0 L=_13790_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L 86778 203040 R0 CLK=clknet_leaf_30_clk D=_14465_ QN=_01360_ SE=net7667 SI=_01257_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L 81756 199800 MY CLK=clknet_leaf_52_clk D=_14491_ QN=_01370_ SE=net2113 SI=_01268_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83646 200880 R0 CLK=clknet_leaf_52_clk D=_14495_ QN=_01371_ SE=net2113 SI=_01262_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83106 201960 R0 CLK=clknet_leaf_52_clk D=_14498_ QN=_01372_ SE=net2101 SI=_01261_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L 81000 202500 MY CLK=clknet_leaf_52_clk D=_14500_ QN=_01373_ SE=net2101 SI=_01374_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L 80568 203310 R180 CLK=clknet_leaf_52_clk D=_14503_ QN=_01374_ SE=net2101 SI=_01410_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L 79110 203310 MX CLK=clknet_leaf_53_clk D=_14504_ QN=_01375_ SE=net2101 SI=_01411_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L 86076 201960 MY CLK=clknet_leaf_30_clk D=_14468_ QN=_01361_ SE=net7667 SI=_01360_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L 84996 203040 MY CLK=clknet_leaf_30_clk D=_14471_ QN=_01362_ SE=net7667 SI=_01260_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83646 202230 MX CLK=clknet_leaf_52_clk D=_14473_ QN=_01363_ SE=net2101 SI=_01372_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L 84402 201150 R180 CLK=clknet_leaf_56_clk D=_14476_ QN=_01364_ SE=net2113 SI=_01291_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L 86400 200070 R180 CLK=clknet_leaf_56_clk D=_14478_ QN=_01365_ SE=net7667 SI=_01366_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L 86238 199260 R0 CLK=clknet_leaf_56_clk D=_14481_ QN=_01366_ SE=net7667 SI=_01292_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L 84078 198720 MY CLK=clknet_leaf_56_clk D=_14484_ QN=_01367_ SE=net2113 SI=_01369_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L 84834 199530 MX CLK=clknet_leaf_56_clk D=_14487_ QN=_01368_ SE=net7667 SI=_01365_ VDD=VDD VSS=VSS
inst u_tiles.read_error_count_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L 84024 200070 R180 CLK=clknet_leaf_56_clk D=_14490_ QN=_01369_ SE=net2113 SI=_01368_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L 67716 206280 MY CLK=clknet_leaf_50_clk D=_14536_ QN=_01386_ SE=net2115 SI=_01283_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L 67662 204930 MX CLK=clknet_leaf_50_clk D=_14539_ QN=_01387_ SE=net2115 SI=_01287_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L 69822 203850 R180 CLK=clknet_leaf_50_clk D=_14541_ QN=_01388_ SE=net2115 SI=_01316_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L 69174 203040 R0 CLK=clknet_leaf_49_clk D=_14545_ QN=_01389_ SE=net2115 SI=_01313_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L 72846 201150 MX CLK=clknet_leaf_49_clk D=_14548_ QN=_01390_ SE=net2104 SI=net9501 VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L 73656 201960 R0 CLK=clknet_leaf_51_clk D=_14549_ QN=_01391_ SE=net2111 SI=_01288_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L 80676 205470 MX CLK=clknet_leaf_53_clk D=_14510_ QN=_01377_ SE=net2108 SI=_01306_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L 80676 207090 R180 CLK=clknet_leaf_53_clk D=_14513_ QN=_01378_ SE=net2108 SI=_01305_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L 80028 206010 MX CLK=clknet_leaf_53_clk D=_14516_ QN=_01379_ SE=net2108 SI=_01377_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L 78570 208170 R180 CLK=clknet_leaf_55_clk D=_14519_ QN=_01380_ SE=net2108 SI=_01391_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L 78246 206550 R180 CLK=clknet_leaf_53_clk D=_14522_ QN=_01381_ SE=net2108 SI=_01274_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L 73764 209520 MY CLK=clknet_leaf_50_clk D=_14525_ QN=_01382_ SE=net2110 SI=_01279_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L 71118 208440 R0 CLK=clknet_leaf_50_clk D=_14528_ QN=_01383_ SE=net2110 SI=_01281_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L 72468 208980 MY CLK=clknet_leaf_50_clk D=_14530_ QN=_01384_ SE=net2110 SI=_01383_ VDD=VDD VSS=VSS
inst u_tiles.release_error_count_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L 72630 206550 R180 CLK=clknet_leaf_50_clk D=_14533_ QN=_01385_ SE=net2109 SI=_01312_ VDD=VDD VSS=VSS
net _01139_ _34361_/C _49172_/B _49173_/A2 u_regs.status_copy\[16\]$_SDFF_PP0_/QN u_regs.status_copy\[25\]$_SDFF_PP0_/SI
net _01140_ _34378_/A2 _34378_/A3 _49175_/B u_regs.status_copy\[17\]$_SDFF_PP0_/QN u_regs.status_copy\[20\]$_SDFF_PP0_/SI
net _01141_ _34388_/A2 _34388_/A3 _49174_/B u_regs.status_copy\[16\]$_SDFF_PP0_/SI u_regs.status_copy\[18\]$_SDFF_PP0_/QN
net _01142_ _34395_/A _49177_/B u_regs.status_copy\[19\]$_SDFF_PP0_/QN u_regs.status_copy\[66\]$_SDFF_PP0_/SI
net _01143_ _34398_/A2 _34398_/A3 _49176_/B u_regs.status_copy\[20\]$_SDFF_PP0_/QN u_regs.status_copy\[65\]$_SDFF_PP0_/SI
net _01144_ _34402_/A2 _49164_/B u_regs.status_copy\[21\]$_SDFF_PP0_/QN u_regs.status_copy\[24\]$_SDFF_PP0_/SI
net _01145_ _34406_/A1 _49166_/B u_regs.status_copy\[22\]$_SDFF_PP0_/QN u_regs.status_copy\[90\]$_SDFF_PP0_/SI
net _01146_ _34410_/A2 _34410_/A3 _49168_/B u_regs.status_copy\[101\]$_SDFF_PP0_/SI u_regs.status_copy\[23\]$_SDFF_PP0_/QN
net _01147_ _34414_/A2 _34414_/A3 _49167_/B u_regs.status_copy\[17\]$_SDFF_PP0_/SI u_regs.status_copy\[24\]$_SDFF_PP0_/QN
net _01148_ _34418_/A2 _34418_/A3 _49180_/B u_regs.status_copy\[25\]$_SDFF_PP0_/QN u_regs.status_primed$_DFF_P_/SI
net _01149_ _34423_/C1 _49169_/B u_regs.status_copy\[26\]$_SDFF_PP0_/QN u_regs.status_copy\[96\]$_SDFF_PP0_/SI
net _01150_ _34427_/C1 _49162_/B u_regs.status_copy\[21\]$_SDFF_PP0_/SI u_regs.status_copy\[27\]$_SDFF_PP0_/QN
net _01151_ _34431_/C1 _49163_/B u_regs.status_copy\[27\]$_SDFF_PP0_/SI u_regs.status_copy\[28\]$_SDFF_PP0_/QN
net _01152_ _34435_/C1 _49181_/B u_regs.status_copy\[23\]$_SDFF_PP0_/SI u_regs.status_copy\[29\]$_SDFF_PP0_/QN
net _01153_ _34439_/C1 _49179_/B u_regs.status_copy\[30\]$_SDFF_PP0_/QN u_regs.status_copy\[31\]$_SDFF_PP0_/SI
net _01154_ _34443_/C1 _49161_/B u_regs.status_copy\[28\]$_SDFF_PP0_/SI u_regs.status_copy\[31\]$_SDFF_PP0_/QN
net _01155_ _34360_/B3 _49205_/B _49206_/A2 u_regs.status_copy\[32\]$_SDFF_PP0_/QN u_regs.status_copy\[77\]$_SDFF_PP0_/SI
net _01156_ _34378_/B2 _34378_/B3 _49208_/B u_regs.status_copy\[33\]$_SDFF_PP0_/QN u_regs.status_copy\[35\]$_SDFF_PP0_/SI
net _01157_ _34388_/B2 _34388_/B3 _49207_/B u_regs.status_copy\[32\]$_SDFF_PP0_/SI u_regs.status_copy\[34\]$_SDFF_PP0_/QN
net _01158_ _34393_/A _49211_/B2 u_regs.status_copy\[34\]$_SDFF_PP0_/SI u_regs.status_copy\[35\]$_SDFF_PP0_/QN
net _01159_ _34398_/B2 _34398_/B3 _49209_/B u_regs.status_copy\[33\]$_SDFF_PP0_/SI u_regs.status_copy\[36\]$_SDFF_PP0_/QN
net _01160_ _34402_/B2 _49198_/B u_regs.status_copy\[37\]$_SDFF_PP0_/QN u_regs.status_copy\[42\]$_SDFF_PP0_/SI
net _01161_ _34406_/B1 _49200_/B u_regs.status_copy\[38\]$_SDFF_PP0_/QN u_regs.status_copy\[40\]$_SDFF_PP0_/SI
net _01162_ _34410_/B2 _34410_/B3 _49202_/B u_regs.status_copy\[39\]$_SDFF_PP0_/QN u_regs.status_copy\[43\]$_SDFF_PP0_/SI
net _01163_ _34414_/B2 _34414_/B3 _49201_/B u_regs.status_copy\[39\]$_SDFF_PP0_/SI u_regs.status_copy\[40\]$_SDFF_PP0_/QN
net _01164_ _34418_/B2 _34418_/B3 _49214_/B u_regs.status_copy\[38\]$_SDFF_PP0_/SI u_regs.status_copy\[41\]$_SDFF_PP0_/QN
net _01165_ _34424_/B1 _49203_/B u_regs.status_copy\[18\]$_SDFF_PP0_/SI u_regs.status_copy\[42\]$_SDFF_PP0_/QN
net _01166_ _34428_/A2 _34428_/A3 _49196_/B u_regs.status_copy\[43\]$_SDFF_PP0_/QN u_regs.status_copy\[44\]$_SDFF_PP0_/SI
net _01167_ _34432_/A2 _34432_/A3 _49197_/B u_regs.status_copy\[37\]$_SDFF_PP0_/SI u_regs.status_copy\[44\]$_SDFF_PP0_/QN
net _01168_ _34436_/A2 _34436_/A3 _49215_/B u_regs.status_copy\[45\]$_SDFF_PP0_/QN u_regs.status_copy\[79\]$_SDFF_PP0_/SI
net _01169_ _34440_/B2 _34440_/B3 _49213_/B u_regs.status_copy\[45\]$_SDFF_PP0_/SI u_regs.status_copy\[46\]$_SDFF_PP0_/QN
net _01170_ _34444_/A2 _34444_/A3 _49195_/B u_regs.status_copy\[41\]$_SDFF_PP0_/SI u_regs.status_copy\[47\]$_SDFF_PP0_/QN
net _01171_ _34446_/A2 _49234_/B _49235_/A2 u_regs.status_copy\[48\]$_SDFF_PP0_/QN u_regs.status_copy\[87\]$_SDFF_PP0_/SI
net _01172_ _34447_/A2 _49237_/B u_regs.status_copy\[49\]$_SDFF_PP0_/QN u_regs.status_copy\[51\]$_SDFF_PP0_/SI
net _01173_ _34449_/B2 _34449_/B3 _49236_/B u_regs.status_copy\[50\]$_SDFF_PP0_/QN u_regs.status_copy\[82\]$_SDFF_PP0_/SI
net _01174_ _34451_/B2 _49239_/B u_regs.status_copy\[51\]$_SDFF_PP0_/QN u_regs.status_copy\[84\]$_SDFF_PP0_/SI
net _01175_ _34452_/A2 _49238_/B u_regs.status_copy\[50\]$_SDFF_PP0_/SI u_regs.status_copy\[52\]$_SDFF_PP0_/QN
net _01176_ _34453_/B2 _49227_/B u_regs.status_copy\[53\]$_SDFF_PP0_/QN u_regs.status_copy\[88\]$_SDFF_PP0_/SI
net _01177_ _34454_/B2 _34454_/B3 _49229_/B u_regs.status_copy\[54\]$_SDFF_PP0_/QN u_regs.status_copy\[55\]$_SDFF_PP0_/SI
net _01178_ _34456_/B2 _49231_/B u_regs.status_copy\[52\]$_SDFF_PP0_/SI u_regs.status_copy\[55\]$_SDFF_PP0_/QN
net _01179_ _34457_/B2 _34457_/B3 _49230_/B u_regs.status_copy\[56\]$_SDFF_PP0_/QN u_regs.status_copy\[83\]$_SDFF_PP0_/SI
net _01180_ _34459_/B2 _34459_/B3 _49242_/B u_regs.status_copy\[57\]$_SDFF_PP0_/QN u_regs.status_copy\[58\]$_SDFF_PP0_/SI
net _01181_ _34461_/B2 _34461_/B3 _49232_/B u_regs.status_copy\[58\]$_SDFF_PP0_/QN u_regs.status_copy\[62\]$_SDFF_PP0_/SI
net _01182_ _33785_/A _34463_/B2 u_regs.status_copy\[59\]$_SDFF_PP0_/QN u_regs.status_copy\[63\]$_SDFF_PP0_/SI
net _01183_ _34464_/B2 _34464_/B3 _49226_/B u_regs.status_copy\[60\]$_SDFF_PP0_/QN u_regs.status_copy\[61\]$_SDFF_PP0_/SI
net _01184_ _34466_/B2 _49243_/B u_regs.status_copy\[59\]$_SDFF_PP0_/SI u_regs.status_copy\[61\]$_SDFF_PP0_/QN
net _01185_ _34467_/B2 _34467_/B3 _49241_/B u_regs.status_copy\[60\]$_SDFF_PP0_/SI u_regs.status_copy\[62\]$_SDFF_PP0_/QN
net _01186_ _34469_/B2 _49225_/B u_regs.status_copy\[63\]$_SDFF_PP0_/QN u_regs.status_copy\[78\]$_SDFF_PP0_/SI
net _01344_ _34689_/A _34986_/A3 _34987_/A2 _34987_/A3 _34990_/A u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_/SI
net _01345_ _34691_/A _34987_/B1 _34990_/B u_ingress.bad_fill_count_q\[1\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_/SI
net _01346_ _34693_/A _34990_/C u_ingress.bad_fill_count_q\[2\]$_DFFE_PP_/QN u_regs.status_held\[4\]$_DFFE_PP_/SI
net _01347_ _34696_/A _34993_/B _34994_/A1 u_ingress.bad_fill_count_q\[3\]$_DFFE_PP_/QN u_regs.status_held\[18\]$_DFFE_PP_/SI
net _01348_ _34698_/A _34997_/B3 u_ingress.bad_fill_count_q\[4\]$_DFFE_PP_/QN u_regs.status_held\[22\]$_DFFE_PP_/SI
net _01349_ _34700_/A u_ingress.bad_fill_count_q\[0\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_/QN
net _01350_ _34702_/A u_ingress.bad_fill_count_q\[6\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_/SI
net _01351_ _34704_/A _35007_/B3 hold10164/A u_ingress.bad_fill_count_q\[7\]$_DFFE_PP_/QN
net _01352_ _34706_/A u_ingress.bad_fill_count_q\[5\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[8\]$_DFFE_PP_/QN
net _01353_ _34708_/A _35015_/A1 u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_/SI u_ingress.bad_fill_count_q\[9\]$_DFFE_PP_/QN
net _01354_ _34710_/A u_ingress.bad_fill_count_q\[10\]$_DFFE_PP_/QN u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_/SI
net _01355_ _34712_/A u_fetch.bitmap_credit_used_q\[1\]$_DFF_P_/SI u_ingress.bad_fill_count_q\[11\]$_DFFE_PP_/QN
net _01356_ _34714_/A u_ingress.bad_fill_count_q\[12\]$_DFFE_PP_/QN u_regs.status_held\[6\]$_DFFE_PP_/SI
net _01357_ _34716_/A _35029_/B1 _35031_/B u_ingress.bad_fill_count_q\[13\]$_DFFE_PP_/QN u_regs.status_held\[25\]$_DFFE_PP_/SI
net _01358_ _34718_/A _35031_/C u_ingress.bad_fill_count_q\[14\]$_DFFE_PP_/QN u_regs.status_held\[30\]$_DFFE_PP_/SI
net _01359_ _34720_/A _35035_/B u_ingress.bad_fill_count_q\[15\]$_DFFE_PP_/QN u_regs.status_held\[31\]$_DFFE_PP_/SI
net _01360_ _34722_/A u_tiles.read_error_count_q\[0\]$_DFF_P_/QN u_tiles.read_error_count_q\[1\]$_DFF_P_/SI
net _01361_ _34725_/A u_regs.status_held\[48\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[1\]$_DFF_P_/QN
net _01362_ _34727_/A u_regs.status_held\[32\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[2\]$_DFF_P_/QN
net _01363_ _34729_/A _35048_/B2 u_regs.status_held\[34\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[3\]$_DFF_P_/QN
net _01364_ _34731_/A hold9814/A u_tiles.read_error_count_q\[4\]$_DFF_P_/QN
net _01365_ _34733_/A _35053_/B2 u_tiles.read_error_count_q\[5\]$_DFF_P_/QN u_tiles.read_error_count_q\[8\]$_DFF_P_/SI
net _01366_ _34735_/A u_tiles.read_error_count_q\[5\]$_DFF_P_/SI u_tiles.read_error_count_q\[6\]$_DFF_P_/QN
net _01367_ _34737_/A u_regs.status_held\[65\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[7\]$_DFF_P_/QN
net _01368_ _34739_/A u_tiles.read_error_count_q\[8\]$_DFF_P_/QN u_tiles.read_error_count_q\[9\]$_DFF_P_/SI
net _01369_ _34741_/A _35063_/A u_tiles.read_error_count_q\[7\]$_DFF_P_/SI u_tiles.read_error_count_q\[9\]$_DFF_P_/QN
net _01370_ _34743_/A _35066_/B2 u_regs.status_held\[39\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[10\]$_DFF_P_/QN
net _01371_ _34745_/A u_regs.status_held\[36\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[11\]$_DFF_P_/QN
net _01372_ _34747_/A u_tiles.read_error_count_q\[12\]$_DFF_P_/QN u_tiles.read_error_count_q\[3\]$_DFF_P_/SI
net _01373_ _34749_/A _35075_/A2 u_regs.status_held\[43\]$_DFFE_PP_/SI u_tiles.read_error_count_q\[13\]$_DFF_P_/QN
net _01374_ _34751_/A u_tiles.read_error_count_q\[13\]$_DFF_P_/SI u_tiles.read_error_count_q\[14\]$_DFF_P_/QN
net _01375_ _34753_/A _35079_/B3 u_tiles.read_error_count_q\[15\]$_DFF_P_/QN u_tiles.row_count_q\[18\]$_DFF_P_/SI
net _01377_ _34756_/A u_tiles.release_error_count_q\[1\]$_DFF_P_/QN u_tiles.release_error_count_q\[3\]$_DFF_P_/SI
net _01378_ _34758_/A u_regs.status_held\[49\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[2\]$_DFF_P_/QN
net _01379_ _34760_/A u_regs.status_held\[80\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[3\]$_DFF_P_/QN
net _01380_ _34762_/A u_tiles.release_error_count_q\[4\]$_DFF_P_/QN u_tiles.row_count_q\[20\]$_DFF_P_/SI
net _01381_ _34764_/A u_regs.status_held\[84\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[5\]$_DFF_P_/QN
net _01382_ _34766_/A u_regs.status_held\[87\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[6\]$_DFF_P_/QN
net _01383_ _34768_/A u_tiles.release_error_count_q\[7\]$_DFF_P_/QN u_tiles.release_error_count_q\[8\]$_DFF_P_/SI
net _01384_ _34770_/A _35104_/B2 u_regs.status_held\[55\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[8\]$_DFF_P_/QN
net _01385_ _34772_/A u_regs.status_held\[57\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[9\]$_DFF_P_/QN
net _01386_ _34774_/A u_regs.status_held\[56\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[10\]$_DFF_P_/QN
net _01387_ _34776_/A u_regs.status_held\[58\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[11\]$_DFF_P_/QN
net _01388_ _34778_/A _35114_/A u_regs.status_held\[60\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[12\]$_DFF_P_/QN
net _01389_ _34780_/A _35116_/B u_regs.status_held\[59\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[13\]$_DFF_P_/QN
net _01390_ _34782_/A u_regs.status_held\[91\]$_DFFE_PP_/SI u_tiles.release_error_count_q\[14\]$_DFF_P_/QN
net _01391_ _34784_/A _35123_/B3 u_tiles.release_error_count_q\[15\]$_DFF_P_/QN u_tiles.release_error_count_q\[4\]$_DFF_P_/SI
net _07706_ _34364_/A3 _49193_/A1 _49193_/C1 u_regs.fill_error$_SDFF_PP0_/QN u_regs.status_copy\[30\]$_SDFF_PP0_/SI
net _07707_ _34378_/C1 _49223_/A1 _49223_/C1 u_regs.read_data_q\[15\]$_SDFF_PP0_/SI u_regs.read_error$_SDFF_PP0_/QN
net _07708_ _34388_/C1 _49251_/A1 _49251_/C1 u_regs.read_data_q\[27\]$_SDFF_PP0_/SI u_regs.release_error$_SDFF_PP0_/QN
net _13767_ _34362_/A u_regs.u_revision.g_bit\[0\].g_tie.u_cell/H
net _13790_ _34384_/A u_regs.u_revision.g_bit\[1\].g_tie.u_cell/L
net _14409_ _34984_/Y _34985_/A _34986_/A1 _34988_/A1 _34991_/A _34995_/A2 _34998_/A1 _35002_/A2 _35006_/A1 _35008_/A1 _35013_/A1 _35016_/A1 _35020_/A1 _35024_/A1 _35028_/A1 _35029_/B3 _35033_/A _35036_/A1
net _14463_ _35038_/Y _35039_/A _35041_/B _35043_/A1
net _14505_ _35080_/CON _35082_/B _35084_/A1
net _14506_ _35080_/SN _35081_/B
net net5573 _34986_/A2 _34988_/A2 _34991_/B _34997_/A1 _34997_/B1 _35005_/C _35007_/A1 _35007_/B1 _35046_/B _35048_/A1 _35048_/B1 _35051_/C _35053_/A1 _35056_/C _35059_/C _35062_/C _35065_/C _35066_/A1 _35066_/B1 _35070_/C _35073_/B _35075_/A1 _35075_/B1 _35078_/C _35079_/A1 _35079_/B1 _35084_/C _35087_/C _35090_/C _35093_/C _35096_/C _35163_/B _35167_/C _35169_/C _35171_/B _35174_/C _35179_/A _35182_/C _35184_/C _35187_/A1 _35187_/B1 _35193_/B _35195_/A1 _35195_/B1 _35198_/A rebuffer5573/Y
net spare_01_06_low spare_01_06_and20/A spare_01_06_and20/B spare_01_06_and21/A spare_01_06_and21/B spare_01_06_and40/A spare_01_06_and40/B spare_01_06_and40/C spare_01_06_and40/D spare_01_06_aoi220/A1 spare_01_06_aoi220/A2 spare_01_06_aoi220/B1 spare_01_06_aoi220/B2 spare_01_06_buf0/A spare_01_06_flop0/CLK spare_01_06_flop0/D spare_01_06_inv0/A spare_01_06_inv1/A spare_01_06_nand20/A spare_01_06_nand20/B spare_01_06_nand21/A spare_01_06_nand21/B spare_01_06_nand40/A spare_01_06_nand40/B spare_01_06_nand40/C spare_01_06_nand40/D spare_01_06_nor20/A spare_01_06_nor20/B spare_01_06_nor21/A spare_01_06_nor21/B spare_01_06_nor40/A spare_01_06_nor40/B spare_01_06_nor40/C spare_01_06_nor40/D spare_01_06_nor41/A spare_01_06_nor41/B spare_01_06_nor41/C spare_01_06_nor41/D spare_01_06_nor42/A spare_01_06_nor42/B spare_01_06_nor42/C spare_01_06_nor42/D spare_01_06_nor43/A spare_01_06_nor43/B spare_01_06_nor43/C spare_01_06_nor43/D spare_01_06_oai220/A1 spare_01_06_oai220/A2 spare_01_06_oai220/B1 spare_01_06_oai220/B2 spare_01_06_or20/A spare_01_06_or20/B spare_01_06_or21/A spare_01_06_or21/B spare_01_06_tielo0/L spare_01_06_xnor20/A spare_01_06_xnor20/B spare_01_06_xor20/A spare_01_06_xor20/B
net spare_01_07_low spare_01_07_and20/A spare_01_07_and20/B spare_01_07_and21/A spare_01_07_and21/B spare_01_07_and40/A spare_01_07_and40/B spare_01_07_and40/C spare_01_07_and40/D spare_01_07_aoi220/A1 spare_01_07_aoi220/A2 spare_01_07_aoi220/B1 spare_01_07_aoi220/B2 spare_01_07_buf0/A spare_01_07_flop0/CLK spare_01_07_flop0/D spare_01_07_inv0/A spare_01_07_inv1/A spare_01_07_nand20/A spare_01_07_nand20/B spare_01_07_nand21/A spare_01_07_nand21/B spare_01_07_nand40/A spare_01_07_nand40/B spare_01_07_nand40/C spare_01_07_nand40/D spare_01_07_nor20/A spare_01_07_nor20/B spare_01_07_nor21/A spare_01_07_nor21/B spare_01_07_nor40/A spare_01_07_nor40/B spare_01_07_nor40/C spare_01_07_nor40/D spare_01_07_nor41/A spare_01_07_nor41/B spare_01_07_nor41/C spare_01_07_nor41/D spare_01_07_nor42/A spare_01_07_nor42/B spare_01_07_nor42/C spare_01_07_nor42/D spare_01_07_nor43/A spare_01_07_nor43/B spare_01_07_nor43/C spare_01_07_nor43/D spare_01_07_oai220/A1 spare_01_07_oai220/A2 spare_01_07_oai220/B1 spare_01_07_oai220/B2 spare_01_07_or20/A spare_01_07_or20/B spare_01_07_or21/A spare_01_07_or21/B spare_01_07_tielo0/L spare_01_07_xnor20/A spare_01_07_xnor20/B spare_01_07_xor20/A spare_01_07_xor20/B
net spare_02_06_low spare_02_06_and20/A spare_02_06_and20/B spare_02_06_and21/A spare_02_06_and21/B spare_02_06_and40/A spare_02_06_and40/B spare_02_06_and40/C spare_02_06_and40/D spare_02_06_aoi220/A1 spare_02_06_aoi220/A2 spare_02_06_aoi220/B1 spare_02_06_aoi220/B2 spare_02_06_buf0/A spare_02_06_flop0/CLK spare_02_06_flop0/D spare_02_06_inv0/A spare_02_06_inv1/A spare_02_06_nand20/A spare_02_06_nand20/B spare_02_06_nand21/A spare_02_06_nand21/B spare_02_06_nand40/A spare_02_06_nand40/B spare_02_06_nand40/C spare_02_06_nand40/D spare_02_06_nor20/A spare_02_06_nor20/B spare_02_06_nor21/A spare_02_06_nor21/B spare_02_06_nor40/A spare_02_06_nor40/B spare_02_06_nor40/C spare_02_06_nor40/D spare_02_06_nor41/A spare_02_06_nor41/B spare_02_06_nor41/C spare_02_06_nor41/D spare_02_06_nor42/A spare_02_06_nor42/B spare_02_06_nor42/C spare_02_06_nor42/D spare_02_06_nor43/A spare_02_06_nor43/B spare_02_06_nor43/C spare_02_06_nor43/D spare_02_06_oai220/A1 spare_02_06_oai220/A2 spare_02_06_oai220/B1 spare_02_06_oai220/B2 spare_02_06_or20/A spare_02_06_or20/B spare_02_06_or21/A spare_02_06_or21/B spare_02_06_tielo0/L spare_02_06_xnor20/A spare_02_06_xnor20/B spare_02_06_xor20/A spare_02_06_xor20/B
net spare_02_07_low spare_02_07_and20/A spare_02_07_and20/B spare_02_07_and21/A spare_02_07_and21/B spare_02_07_and40/A spare_02_07_and40/B spare_02_07_and40/C spare_02_07_and40/D spare_02_07_aoi220/A1 spare_02_07_aoi220/A2 spare_02_07_aoi220/B1 spare_02_07_aoi220/B2 spare_02_07_buf0/A spare_02_07_flop0/CLK spare_02_07_flop0/D spare_02_07_inv0/A spare_02_07_inv1/A spare_02_07_nand20/A spare_02_07_nand20/B spare_02_07_nand21/A spare_02_07_nand21/B spare_02_07_nand40/A spare_02_07_nand40/B spare_02_07_nand40/C spare_02_07_nand40/D spare_02_07_nor20/A spare_02_07_nor20/B spare_02_07_nor21/A spare_02_07_nor21/B spare_02_07_nor40/A spare_02_07_nor40/B spare_02_07_nor40/C spare_02_07_nor40/D spare_02_07_nor41/A spare_02_07_nor41/B spare_02_07_nor41/C spare_02_07_nor41/D spare_02_07_nor42/A spare_02_07_nor42/B spare_02_07_nor42/C spare_02_07_nor42/D spare_02_07_nor43/A spare_02_07_nor43/B spare_02_07_nor43/C spare_02_07_nor43/D spare_02_07_oai220/A1 spare_02_07_oai220/A2 spare_02_07_oai220/B1 spare_02_07_oai220/B2 spare_02_07_or20/A spare_02_07_or20/B spare_02_07_or21/A spare_02_07_or21/B spare_02_07_tielo0/L spare_02_07_xnor20/A spare_02_07_xnor20/B spare_02_07_xor20/A spare_02_07_xor20/B
net spare_03_06_low spare_03_06_and20/A spare_03_06_and20/B spare_03_06_and21/A spare_03_06_and21/B spare_03_06_and40/A spare_03_06_and40/B spare_03_06_and40/C spare_03_06_and40/D spare_03_06_aoi220/A1 spare_03_06_aoi220/A2 spare_03_06_aoi220/B1 spare_03_06_aoi220/B2 spare_03_06_buf0/A spare_03_06_flop0/CLK spare_03_06_flop0/D spare_03_06_inv0/A spare_03_06_inv1/A spare_03_06_nand20/A spare_03_06_nand20/B spare_03_06_nand21/A spare_03_06_nand21/B spare_03_06_nand40/A spare_03_06_nand40/B spare_03_06_nand40/C spare_03_06_nand40/D spare_03_06_nor20/A spare_03_06_nor20/B spare_03_06_nor21/A spare_03_06_nor21/B spare_03_06_nor40/A spare_03_06_nor40/B spare_03_06_nor40/C spare_03_06_nor40/D spare_03_06_nor41/A spare_03_06_nor41/B spare_03_06_nor41/C spare_03_06_nor41/D spare_03_06_nor42/A spare_03_06_nor42/B spare_03_06_nor42/C spare_03_06_nor42/D spare_03_06_nor43/A spare_03_06_nor43/B spare_03_06_nor43/C spare_03_06_nor43/D spare_03_06_oai220/A1 spare_03_06_oai220/A2 spare_03_06_oai220/B1 spare_03_06_oai220/B2 spare_03_06_or20/A spare_03_06_or20/B spare_03_06_or21/A spare_03_06_or21/B spare_03_06_tielo0/L spare_03_06_xnor20/A spare_03_06_xnor20/B spare_03_06_xor20/A spare_03_06_xor20/B
net spare_03_07_low spare_03_07_and20/A spare_03_07_and20/B spare_03_07_and21/A spare_03_07_and21/B spare_03_07_and40/A spare_03_07_and40/B spare_03_07_and40/C spare_03_07_and40/D spare_03_07_aoi220/A1 spare_03_07_aoi220/A2 spare_03_07_aoi220/B1 spare_03_07_aoi220/B2 spare_03_07_buf0/A spare_03_07_flop0/CLK spare_03_07_flop0/D spare_03_07_inv0/A spare_03_07_inv1/A spare_03_07_nand20/A spare_03_07_nand20/B spare_03_07_nand21/A spare_03_07_nand21/B spare_03_07_nand40/A spare_03_07_nand40/B spare_03_07_nand40/C spare_03_07_nand40/D spare_03_07_nor20/A spare_03_07_nor20/B spare_03_07_nor21/A spare_03_07_nor21/B spare_03_07_nor40/A spare_03_07_nor40/B spare_03_07_nor40/C spare_03_07_nor40/D spare_03_07_nor41/A spare_03_07_nor41/B spare_03_07_nor41/C spare_03_07_nor41/D spare_03_07_nor42/A spare_03_07_nor42/B spare_03_07_nor42/C spare_03_07_nor42/D spare_03_07_nor43/A spare_03_07_nor43/B spare_03_07_nor43/C spare_03_07_nor43/D spare_03_07_oai220/A1 spare_03_07_oai220/A2 spare_03_07_oai220/B1 spare_03_07_oai220/B2 spare_03_07_or20/A spare_03_07_or20/B spare_03_07_or21/A spare_03_07_or21/B spare_03_07_tielo0/L spare_03_07_xnor20/A spare_03_07_xnor20/B spare_03_07_xor20/A spare_03_07_xor20/B
