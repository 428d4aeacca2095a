R4: first clock tree and route
==============================

The placed design of R3 was taken through the clock tree, repair at two corners, global and detailed routing,
fill and GDS. Each stage took under 80 s on 6 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells
     - Note
   * - place
     - 0.0
     - -13.0 (ideal clocks)
     - 31,527
     -
   * - cts and repair
     - +23.7
     - +9.0
     - 33,227
     - 1,631 hold buffers
   * - global route
     - +15.6
     - +10.2
     - 34,727
     - 41 edges one track over the reduced capacity
   * - detailed route
     -
     -
     -
     - 7 router markers

Sign-off (``--only slack,electrical,clocks,placement,routing,antenna``) passed slack (setup +38.3 ps, hold +4.8 ps),
electrical and placement, and failed routing on seven ``Metal_Spacing/M4`` markers.

Every marker sat 24 nm above the joint of two stacked macros. The lowest pin of each macro (``rd_out[0]``) lies
48 nm above its bottom edge, next to the wide M4 obstruction of the macro below, which needs 72 nm of spacing. A gap
of one 48 nm track moved the markers to the space between the two obstructions, so R5 stacks the macros two tracks
(96 nm) apart.

The macros led the register mean by only 25 to 57 ps at SS (``u_bitmap1`` 25 ps), short of the planned 60 ps,
because the macro columns hold no registers and the tree had no taps near them. The re-read constraints had also
left the old port delays beside the new ones, which made hold repair insert 7,456 buffers. The flow now removes
them before it reads the constraints again.
