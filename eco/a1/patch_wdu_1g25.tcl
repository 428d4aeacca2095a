# revision A1 of the 1.25 GHz tapeout database, on spare groups beside the registers that it changes. The
# register block and the error counters lie north of the middle of the logic in this grade. Gates of A0 are
# named as synthesis named them in this grade's netlist.

# ID revision 0x0002: the loads of bits 0 and 1 change ties
move _34106_ C2 [pin_net {u_regs.u_revision.g_bit\[1\].g_tie.u_cell} L]
move _34121_ A [pin_net {u_regs.u_revision.g_bit\[0\].g_tie.u_cell} H]

# FILL_ERRORS: _34761_ gives the enable of all sixteen bits, 1 for a bad fill or in reset, and _34763_ takes the
# reset's complement on A2 for bit 0. A full count outside reset is no longer enabled, and in reset a saturated
# count is still cleared.
detect spare_01_06 u_ingress.bad_fill_count_q {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} and40 a1_fill_full
gate spare_01_06_nand20 [list A a1_fill_full B [pin_net _34763_ A2]] a1_fill_go
create_net a1_fill_enable
move_loads [pin_net _34761_ Y] a1_fill_enable
gate spare_01_06_and20 [list A [pin_net _34761_ Y] B a1_fill_go] a1_fill_enable

# READ_ERRORS: _34831_ gives the inverted carry out of bit 0, which bit 0 and, inverted, bit 1 and the carry into
# bit 2 take. It also reads 1 at 0xFFFF, so a full count takes no carry.
detect spare_02_06 u_tiles.read_error_count_q {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} and40 a1_read_full
create_net a1_read_no_carry
move_loads [pin_net _34831_ Y] a1_read_no_carry
gate spare_02_06_or21 [list A [pin_net _34831_ Y] B a1_read_full] a1_read_no_carry

# RELEASE_ERRORS: _34875_ adds both release terms to bit 0. With bits 15 to 1 all ones, its carry is dropped
# and the sum takes the carry instead, which stops the count at 0xFFFF.
detect spare_02_07 u_tiles.release_error_count_q {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} and40 a1_release_high
gate spare_02_07_nand40 [list A a1_release_high_0 B a1_release_high_1 C a1_release_high_2 D a1_release_high_3] \
  a1_release_not_high
create_net a1_release_carry
move_loads [pin_net _34875_ CON] a1_release_carry
gate spare_02_06_and20 [list A [pin_net _34875_ CON] B a1_release_not_high] a1_release_carry
gate spare_02_06_and21 [list A [pin_net _34875_ CON] B a1_release_high] a1_release_carried
create_net a1_release_sum
move_loads [pin_net _34875_ SN] a1_release_sum
gate spare_02_06_or20 [list A [pin_net _34875_ SN] B a1_release_carried] a1_release_sum

# STATUS error bits: each also reads 1 while its counter's copy is 0xFFFF, at the read mux. These detects are
# on pclk, so they may stand further off. The release bit enters its mux gate on two pins.
detect spare_01_07 u_regs.status_copy {16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31} nand40 a1_status_fill
create_net a1_status_fill_bit
move _34103_ A a1_status_fill_bit
gate spare_01_07_and20 [list A [pin_net u_regs.fill_error\$_SDFF_PP0_ QN] B a1_status_fill] a1_status_fill_bit

detect spare_03_06 u_regs.status_copy {32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47} nand40 a1_status_read
create_net a1_status_read_bit
move _34124_ C2 a1_status_read_bit
gate spare_03_06_and20 [list A [pin_net u_regs.read_error\$_SDFF_PP0_ QN] B a1_status_read] a1_status_read_bit

detect spare_03_07 u_regs.status_copy {48 49 50 51 52 53 54 55 56 57 58 59 60 61 62 63} nand40 a1_status_release
create_net a1_status_release_bit
move _34135_ B2 a1_status_release_bit
move _34135_ B3 a1_status_release_bit
gate spare_03_07_and20 [list A [pin_net u_regs.release_error\$_SDFF_PP0_ QN] B a1_status_release] \
  a1_status_release_bit
