# revision A1 of the 1.1 GHz tapeout database, on spare groups beside the registers that it changes. Gates of
# A0 are named as synthesis named them in this grade's netlist.

# ID revision 0x0002: the loads of bits 0 and 1 change ties
move _30150_ A [pin_net {u_regs.u_revision.g_bit\[1\].g_tie.u_cell} L]
move _30167_ A [pin_net {u_regs.u_revision.g_bit\[0\].g_tie.u_cell} H]

# FILL_ERRORS: the hold term of its enable also holds at 0xFFFF, outside reset (net6194 is the inverted reset)
detect spare_01_04 u_ingress.bad_fill_count_q {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} and40 a1_fill_full
gate spare_02_06_and20 [list A a1_fill_full B net6194] a1_fill_saturated
create_net a1_fill_hold
move rebuffer6548 A a1_fill_hold
gate spare_02_06_or20 [list A [pin_net _30878_ Y] B a1_fill_saturated] a1_fill_hold

# READ_ERRORS: the increment enters the carry chain at _30937_ and bit 0 at _30939_, whose outputs are gated
# by the detect. The group stands between bit 0 and the chain's head, and bit 0 is taken from its register
# output, since the inverter after it already drives the chain.
detect spare_02_04 u_tiles.read_error_count_q {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} nand40 a1_read_not_full
gate spare_02_04_and40 [list A a1_read_not_full_0 B a1_read_not_full_1 C a1_read_not_full_2 D a1_read_not_full_3] \
  a1_read_full
create_net a1_read_increment
move_loads [pin_net _30937_ Y] a1_read_increment
gate spare_02_04_and20 [list A [pin_net _30937_ Y] B a1_read_not_full] a1_read_increment
gate spare_02_04_nand20 [list A [register_net u_tiles.read_error_count_q 0] B a1_read_full] a1_read_low
create_net a1_read_bit0
move_loads [pin_net _30939_ Y] a1_read_bit0
gate spare_02_04_and21 [list A [pin_net _30939_ Y] B a1_read_low] a1_read_bit0

# RELEASE_ERRORS: _30981_ adds both release terms to bit 0. With bits 15 to 1 all ones, its carry is dropped
# and the sum takes the carry instead, which stops the count at 0xFFFF. The gates stand beside _30981_ in the
# read counter's group, as NOR2 on the inverted carry.
detect spare_02_06 u_tiles.release_error_count_q {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} and40 a1_release_high
gate spare_02_06_nand40 [list A a1_release_high_0 B a1_release_high_1 C a1_release_high_2 D a1_release_high_3] \
  a1_release_not_high
create_net a1_release_carry
move_loads [pin_net _30981_ CON] a1_release_carry
gate spare_02_04_inv0 [list A [pin_net _30981_ CON]] a1_release_no_carry
gate spare_02_04_nor20 [list A a1_release_no_carry B a1_release_high] a1_release_carry
gate spare_02_04_nor21 [list A a1_release_no_carry B a1_release_not_high] a1_release_carried
create_net a1_release_sum
move_loads [pin_net _30981_ SN] a1_release_sum
gate spare_02_04_or20 [list A [pin_net _30981_ SN] B a1_release_carried] a1_release_sum

# STATUS error bits: each also reads 1 while its counter's copy is 0xFFFF, at the read mux
detect spare_02_05 u_regs.status_copy {16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31} nand40 a1_status_fill
create_net a1_status_fill_bit
move _30152_ B3 a1_status_fill_bit
gate spare_01_04_and20 [list A [pin_net u_regs.fill_error\$_SDFF_PP0_ QN] B a1_status_fill] a1_status_fill_bit

detect spare_01_05 u_regs.status_copy {32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47} nand40 a1_status_read
create_net a1_status_read_bit
move _30173_ C2 a1_status_read_bit
gate spare_01_04_and21 [list A [pin_net u_regs.read_error\$_SDFF_PP0_ QN] B a1_status_read] a1_status_read_bit

# the release bit's register output runs on M6 and M7, so the saturated term joins after _30177_ instead:
# (C1 | C2 & n) A B = Y (C1 | n)
detect spare_01_06 u_regs.status_copy {48 49 50 51 52 53 54 55 56 57 58 59 60 61 62 63} nand40 a1_status_release
gate spare_02_05_or20 [list A [pin_net _30177_ C1] B a1_status_release] a1_status_release_select
create_net a1_status_release_bit
move_loads [pin_net _30177_ Y] a1_status_release_bit
gate spare_02_05_and20 [list A [pin_net _30177_ Y] B a1_status_release_select] a1_status_release_bit
