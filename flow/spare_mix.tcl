# cells of one spare group: kind, master and count. Registers have only an inverted output, so an all-ones
# detect of 16 bits takes four NOR4 and one 4-input AND or NAND. Every input is tied low in the group, and
# every output is open. The flop is added after the clock tree, since a dont_touch flop stops the tree builder.
set ::spare_prefix spare_
set ::spare_mix {
  inv   INVx1_ASAP7_75t_L     2
  buf   BUFx2_ASAP7_75t_L     1
  nand2 NAND2x1_ASAP7_75t_L   2
  nor2  NOR2x1_ASAP7_75t_L    2
  and2  AND2x2_ASAP7_75t_L    2
  or2   OR2x2_ASAP7_75t_L     2
  xor2  XOR2x1_ASAP7_75t_L    1
  xnor2 XNOR2x1_ASAP7_75t_L   1
  aoi22 AOI22x1_ASAP7_75t_L   1
  oai22 OAI22x1_ASAP7_75t_L   1
  nor4  NOR4xp75_ASAP7_75t_L  4
  nand4 NAND4xp75_ASAP7_75t_L 1
  and4  AND4x1_ASAP7_75t_L    1
  tiehi TIEHIx1_ASAP7_75t_L   1
  tielo TIELOx1_ASAP7_75t_L   1
}
set ::spare_flop_mix {
  flop  DFFHQNx1_ASAP7_75t_L  1
}
