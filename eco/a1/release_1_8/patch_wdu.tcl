# revision A1 of the 1.1 GHz tapeout database, on spare groups beside the registers that it changes. The
# register block and the error counters lie north of the middle of the logic in this grade. Gates of A0 are
# named as synthesis named them in this grade's netlist.

# ID revision 0x0002: the loads of bits 0 and 1 change ties
move _30496_ A [pin_net {u_regs.u_revision.g_bit\[1\].g_tie.u_cell} L]
move _30509_ A [pin_net {u_regs.u_revision.g_bit\[0\].g_tie.u_cell} H]

# FILL_ERRORS: _31160_ gives the count's hold, which is 0 in reset, and _31162_ takes the reset's complement on A2
# for the hold of bit 0. A full count outside reset also holds, and in reset a saturated count is still cleared.
detect spare_02_06 u_ingress.bad_fill_count_q {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} and40 a1_fill_full
gate spare_02_06_and20 [list A a1_fill_full B [pin_net _31162_ A2]] a1_fill_stop
create_net a1_fill_hold
move_loads [pin_net _31160_ Y] a1_fill_hold
gate spare_02_06_or20 [list A [pin_net _31160_ Y] B a1_fill_stop] a1_fill_hold

# READ_ERRORS: _31219_ gives the inverted carry out of bit 0, from which bit 0's gate and bit 1 take it. It also
# reads 1 at 0xFFFF, which holds bits 15 to 1, and bit 0 at 1.
detect spare_03_06 u_tiles.read_error_count_q {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} and40 a1_read_full
create_net a1_read_no_carry
move_loads [pin_net _31219_ Y] a1_read_no_carry
gate spare_03_05_or20 [list A [pin_net _31219_ Y] B a1_read_full] a1_read_no_carry

# RELEASE_ERRORS: _31263_ adds both release terms to bit 0. With bits 15 to 1 all ones, its carry is dropped
# and the sum takes the carry instead, which stops the count at 0xFFFF.
detect spare_02_05 u_tiles.release_error_count_q {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} and40 a1_release_high
gate spare_02_05_nand40 [list A a1_release_high_0 B a1_release_high_1 C a1_release_high_2 D a1_release_high_3] \
  a1_release_not_high
create_net a1_release_carry
move_loads [pin_net _31263_ CON] a1_release_carry
gate spare_02_05_and20 [list A [pin_net _31263_ CON] B a1_release_not_high] a1_release_carry
gate spare_02_05_and21 [list A [pin_net _31263_ CON] B a1_release_high] a1_release_carried
create_net a1_release_sum
move_loads [pin_net _31263_ SN] a1_release_sum
gate spare_02_05_or20 [list A [pin_net _31263_ SN] B a1_release_carried] a1_release_sum

# STATUS error bits: each also reads 1 while its counter's copy is 0xFFFF, at the read mux. These detects are
# on pclk, so they may stand further off.
detect spare_01_06 u_regs.status_copy {16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31} nand40 a1_status_fill
create_net a1_status_fill_bit
move _30498_ B3 a1_status_fill_bit
gate spare_01_06_and20 [list A [pin_net u_regs.fill_error\$_SDFF_PP0_ QN] B a1_status_fill] a1_status_fill_bit

# the read error bit's net also runs on M6, so it keeps its loads, and the mux output is gated instead: with C2
# the bit's complement, (C1 | C2) & (C1 | ~full) is C1 | (C2 & ~full)
detect spare_01_07 u_regs.status_copy {32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47} nand40 a1_status_read
gate spare_01_07_or20 [list A a1_status_read B [pin_net _30518_ C1]] a1_status_read_open
create_net a1_status_read_term
move _30519_ A a1_status_read_term
gate spare_01_07_and20 [list A [pin_net _30518_ Y] B a1_status_read_open] a1_status_read_term

detect spare_02_07 u_regs.status_copy {48 49 50 51 52 53 54 55 56 57 58 59 60 61 62 63} nand40 a1_status_release
create_net a1_status_release_bit
move _30522_ C2 a1_status_release_bit
gate spare_02_07_and20 [list A [pin_net u_regs.release_error\$_SDFF_PP0_ QN] B a1_status_release] \
  a1_status_release_bit
