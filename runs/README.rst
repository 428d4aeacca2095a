Runs
====

Each row is one run of the flow on the full design. Setup slack is at SS and hold slack at FF, both with 5% OCV.
Placement figures use estimated parasitics and ideal clocks, later stages extracted parasitics. Area is the die.
Overflow is global-route overflow in tracks. A record of each run that decided something follows the table.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 10 10 10 10 14 12

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Die (um)
     - Record
   * - R1
     - synthesis
     -
     -
     -
     -
     -
     -
     - ``r1_first_synthesis``
   * - R2
     - global placement
     - -311.1
     - -8,935
     - not timed
     -
     -
     - 190.3 x 220.1
     - ``r2_first_placement``
   * - R3
     - global placement
     - -30.7
     - -579
     - not timed
     -
     -
     - 183.6 x 214.7
     - ``r3_outline_at_48``
   * - R4
     - detailed route, GDS
     - +38.3
     - 0
     - +4.8
     - 41 edges, 1 track each
     - 7 router markers
     - 183.6 x 214.7
     - ``r4_first_route``
   * - R5
     - detailed route, GDS, whole sign-off
     - +39.7
     - 0
     - +8.1
     - 103 tracks on 101 edges
     - 0 router, 77 deck (M6.W.2)
     - 183.4 x 214.9
     - ``r5_first_signoff``
   * - R6
     - detailed route, GDS, whole sign-off with record
     - +25.3
     - 0
     - +7.9
     - 98 tracks (a flow run of R6's scripts, not R6 itself)
     - 0 router, 0 deck
     - 183.4 x 214.9
     - ``r6_second_signoff``
   * - R7
     - detailed route, GDS, whole sign-off
     - +37.5
     - 0
     - +0.5
     - 49 tracks (flow run)
     - 0
     - 183.4 x 214.9
     - ``r7_grid_and_tile_branch``
   * - R8
     - detailed route, GDS, whole sign-off with record, ECO
     - +31.0
     - 0
     - +2.9
     - 103 tracks
     - 0
     - 183.4 x 214.9
     - ``r8_clean_build``
   * - R9
     - detailed route, GDS, sign-off stopped after electrical
     - not recorded
     -
     -
     -
     -
     - 183.4 x 214.9
     - ``r9_frozen_outline``
   * - R10
     - detailed route, GDS, sign-off stopped after crossings
     - not recorded
     -
     - -1.7
     - 81 tracks
     -
     - 183.4 x 214.9
     - ``r10_input_hold``
   * - R11
     - detailed route, GDS, whole sign-off with record, ECO and its sign-off
     - +32.9
     - 0
     - +9.3
     - 76 tracks
     - 0
     - 183.4 x 214.9
     - ``r11_closure``, ``r11_eco``
   * - R12
     - clock tree, stopped by the port check
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 183.4 x 214.9
     - ``r12_hold_causes``
   * - R13
     - GDS, flow timing only
     - +12.9
     - 0
     - -6.2
     - not kept
     - not kept
     - 183.4 x 214.9
     - ``r12_hold_causes``
   * - R14
     - GDS, flow timing only
     - +13.0
     - 0
     - +9.6
     - not kept
     - 0
     - 183.4 x 214.9
     - ``r12_hold_causes``
   * - R15
     - GDS, sign-off timing checks
     - +40.3
     - 0
     - +2.0
     - 66 tracks
     - 0
     - 183.4 x 214.9
     - ``r12_hold_causes``
   * - R16
     - GDS, flow timing only
     - +38.9
     - 0
     - +9.1
     - 66 tracks
     - 0
     - 183.4 x 214.9
     - ``r12_hold_causes``
   * - R17
     - detailed route, GDS, whole sign-off with record, ECO and its sign-off
     - +44.9
     - 0
     - +8.9
     - 66 tracks
     - 0
     - 183.4 x 214.9
     - ``r17_release_1_1``
   * - R18
     - 1.25 GHz grade, global route (estimated wires)
     - -50.2
     - -1,939.7
     - not timed
     - 68 tracks
     - not routed
     - 183.4 x 214.9
     - ``r18_fast_grade_paths``
   * - R19
     - 1.25 GHz grade, global route (estimated wires)
     - -39.5
     - -140.1
     - not timed
     - 110 tracks
     - not routed
     - 183.4 x 214.9
     - ``r18_fast_grade_paths``
   * - R20
     - 1.25 GHz grade, GDS, ECO, sign-off timing and power groups; 1.1 GHz grade to GDS
     - +35.4 (1.25 GHz)
     - 0
     - +8.2
     - 79 tracks, 96 at 1.1 GHz
     - 0
     - 183.4 x 214.9
     - ``r18_fast_grade_paths``
   * - R21
     - eleven builds of both grades to global route
     - not timed
     - not timed
     - not timed
     - 43 to 96 tracks
     - not routed
     - 183.4 x 214.9
     - ``r21_tile_pin_congestion``
   * - R22
     - both grades to GDS and ECO, whole sign-off of the 1.25 GHz layout
     - +22.8 (1.25 GHz)
     - 0
     - +7.9
     - 43 tracks, 45 at 1.1 GHz
     - 0
     - 183.4 x 214.9
     - ``r21_tile_pin_congestion``
   * - R23
     - both grades to GDS and ECO, whole sign-off of four configurations with record
     - +59.2, +22.8 at 1.25 GHz
     - 0
     - +8.8, +7.9 at 1.25 GHz
     - 45 tracks, 43 at 1.25 GHz
     - 0
     - 183.4 x 214.9
     - ``r23_release_1_2``
   * - R24
     - both grades to GDS with a setup margin of 15 ps, sign-off slack, clocks and electrical groups
     - +43.1, +14.3 at 1.25 GHz
     - 0
     - +8.9, +6.2 at 1.25 GHz
     - 44 tracks, 33 at 1.25 GHz
     - 0
     - 183.4 x 214.9
     - ``r24_clock_spread_and_margin``
   * - R25
     - gated macros and register block, both grades to GDS, several builds; sign-off slack, clocks, electrical and
       power groups of the last
     - +46.0, +4.2 at 1.25 GHz (flow report)
     - 0
     - +7.9, +5.7 at 1.25 GHz (flow report)
     - not read
     - not read
     - 183.4 x 214.9
     - ``r25_macro_clock_gating``
   * - R26
     - both grades to GDS and ECO, whole sign-off of the 1.1 GHz block and ECO, failed on crossings; stopped in the
       1.25 GHz sign-off
     - +45.4
     - 0
     - +7.6
     - not read
     - 0
     - 183.4 x 214.9
     - ``r26_reset_select_crossing``
   * - R27
     - both grades to GDS and ECO, whole sign-off of four configurations with record
     - +53.6, +11.1 at 1.25 GHz
     - 0
     - +6.9, +7.2 at 1.25 GHz
     - 34 tracks, 36 at 1.25 GHz
     - 0
     - 183.4 x 214.9
     - ``r27_release_1_3``
   * - R28
     - spare groups and revision ties, both grades to GDS and ECO; sign-off slack and structure (1.1 GHz), slack
       (1.25 GHz ECO); spare report
     - +57.6, +11.2 at 1.25 GHz ECO
     - 0
     - +8.0, +8.1 at 1.25 GHz ECO
     - not read
     - not read
     - 183.4 x 214.9
     - ``r28_spare_groups``
   * - R29
     - A1 metal patch of both grades' tapeout databases; patch report, part of the A1 sign-off
     - through the patch: -44.9 (first list), +31.1, +50.6 at 1.25 GHz
     - not read
     - through the patch: +49.6, +59.1 at 1.25 GHz
     -
     - not read
     - 183.4 x 214.9
     - ``r29_metal_patch``
   * - R30
     - both revisions of both grades to GDS; whole sign-off of the 1.1 GHz block, ECO and A1 (A1 failed coverage,
       mutants and the core aspect of ``make targets``); stopped; 1.25 GHz A1 signed off alone after the fix
     - +57.6, +43.9 ECO, +41.8 A1
     - 0
     - +8.0, +8.0 ECO, +8.0 A1
     - 49 tracks
     - 0
     - 183.4 x 214.9
     - ``r30_release_attempt``
   * - R31
     - both revisions of both grades to GDS, ECO and metal patch, whole sign-off of six configurations with record
     - +57.6, +43.9 ECO, +41.8 A1; +15.5, +11.2 ECO, +11.4 A1 at 1.25 GHz
     - 0
     - +8.0, +8.0 ECO, +8.0 A1; +7.5, +8.1, +8.1 at 1.25 GHz
     - 49 tracks, 48 at 1.25 GHz
     - 0
     - 183.4 x 214.9
     - ``r31_release_1_4``
   * - R32
     - synthesis of R27's and R31's commits in both grades, count by unit
     -
     -
     -
     -
     -
     -
     - ``r32_synthesis_count``
   * - R33
     - both revisions of both grades to GDS, ECO and metal patch, whole sign-off of six configurations with record
       and fault entries; every DEF equal to R31's
     - +57.6, +43.9 ECO, +41.8 A1; +15.5, +11.2 ECO, +11.4 A1 at 1.25 GHz
     - 0
     - +8.0, +8.0 ECO, +8.0 A1; +7.5, +8.1, +8.1 at 1.25 GHz
     - 49 tracks, 48 at 1.25 GHz
     - 0
     - 183.4 x 214.9
     - ``r33_release_1_5``
   * - R34
     - both revisions of both grades to GDS, ECO and metal patch, whole sign-off of six configurations with record,
       with the surviving mutants' proof targets; every DEF equal to R33's
     - +57.6, +43.9 ECO, +41.8 A1; +15.5, +11.2 ECO, +11.4 A1 at 1.25 GHz
     - 0
     - +8.0, +8.0 ECO, +8.0 A1; +7.5, +8.1, +8.1 at 1.25 GHz
     - 49 tracks, 48 at 1.25 GHz
     - 0
     - 183.4 x 214.9
     - ``r34_release_1_6``
   * - R35
     - surviving mutants 12 and 20 against the design from reset, whole design and three units in an environment
     -
     -
     -
     -
     -
     -
     - ``r35_surviving_mutants``
   * - R36
     - mutant 20 by induction over 45 lemmas in an environment with the tile store and the least fill time; the
       R35 environment reached the mutant's state
     -
     -
     -
     -
     -
     -
     - ``r36_mutant_20_induction``
   * - R37
     - release 1.7: new RTL, both revisions of both grades to GDS, ECO and metal patch with A1's lists written again,
       whole sign-off of six configurations with record
     - +46.2, +43.1 ECO, +43.1 A1; +20.9, +16.1 ECO, +15.7 A1 at 1.25 GHz
     - 0
     - +8.1, +8.1 ECO, +8.1 A1; +8.2, +8.2, +8.2 at 1.25 GHz
     - 31 tracks, 62 at 1.25 GHz
     - 0
     - 183.4 x 214.9
     - ``r37_release_1_7``
   * - R38
     - release 1.8: new tile store, both revisions of both grades to GDS, ECO and metal patch with A1's lists
       written again, whole sign-off of six configurations with record
     - +43.2, +38.9 ECO, +38.9 A1; +27.1, +24.7 ECO, +24.7 A1 at 1.25 GHz
     - 0
     - +6.3, +6.4 ECO, +6.4 A1; +8.4, +8.4, +8.4 at 1.25 GHz
     - 23 tracks, 45 at 1.25 GHz
     - 0
     - 183.4 x 214.9
     - ``r38_release_1_8``
   * - R39
     - nine placements of the holding register in both grades to GDS, judged at global route and after routing
     - +50.0; +19.1 at 1.25 GHz (flow's extraction, last build)
     -
     - +1.4; +2.7 at 1.25 GHz before the routed repair
     - 64 tracks, 56 at 1.25 GHz (last build)
     - 0
     - 183.4 x 214.9
     - ``r39_holding_register_layout``
   * - R40
     - release 1.9: holding register in the tile store, both revisions of both grades to GDS, ECO and metal patch
       with A1's lists written again, whole sign-off of six configurations with record; the 1.25 GHz ECO and A1
       failed the electrical check on a scan enable net
     - +56.9, +52.4 ECO, +52.4 A1; +20.0 at 1.25 GHz
     - 0
     - +6.2, +6.3 ECO, +6.3 A1; +7.7 at 1.25 GHz
     - 64 tracks, 56 at 1.25 GHz
     - 0
     - 183.4 x 214.9
     - ``r40_release_1_9``
   * - R41
     - release 1.9 at 1.25 GHz with the ECO's repair of the scan enable tree: ECO and A1 rebuilt, sign-off of the
       three 1.25 GHz configurations with record
     - +20.0, +15.8 ECO, +15.9 A1
     - 0
     - +7.7, +9.0 ECO, +8.5 A1
     - 56 tracks
     - 0
     - 183.4 x 214.9
     - ``r40_release_1_9``
