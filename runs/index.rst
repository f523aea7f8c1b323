Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Timing is at the slow corner (1.08 V, 125 C) with 5% derates and
0.25 ns of setup uncertainty, and hold at the fast corner. Before the clock
tree is built, clocks are ideal, so the hold column shows only that hold was
not repaired yet. The record of each run is in the file named in the first
column. Area is that of cells and macros. Rows at eight lanes ran on the RTL
of the commit named with the flow files as they stood before they were
committed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (mm2)
   * - :doc:`01_first_synthesis`
     - 97600da
     - synthesis, LANES = 8
     - 
     - 
     - 
     - 
     - 
     - 77,716
     - 1.061
   * - :doc:`02_first_placement`
     - 97600da
     - detailed placement, LANES = 8
     - -1.221
     - -39.533
     - -0.199
     - not run
     - not run
     - 95,324
     - 2.713
   * - :doc:`02_first_placement`
     - 97600da + flow
     - detailed placement, LANES = 8
     - -0.016
     - -0.016
     - -0.203
     - not run
     - not run
     - 96,349
     - 2.721
   * - :doc:`02_first_placement`
     - 0e27825
     - detailed placement, LANES = 4
     - -0.358
     - -0.358
     - -0.211
     - not run
     - not run
     - 78,608
     - 2.496
   * - :doc:`02_first_placement`
     - ffe696b
     - detailed placement, LANES = 4
     - -0.011
     - -0.011
     - -0.231
     - not run
     - not run
     - 78,230
     - 2.492
   * - :doc:`02_first_placement`
     - c58520d
     - detailed placement, LANES = 4, pin channels capped
     - -0.034
     - -0.073
     - -0.188
     - 240 (5 iterations, separate run)
     - not run
     - 78,326
     - 2.494
   * - :doc:`03_bench_and_mutants`
     - c58520d
     - testbench and mutants on the RTL, LANES = 4 (26 of 30, 16 of 20)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`04_first_full_pass`
     - db9c29f
     - global route after the clock tree, placement by region (dropped)
     - -0.747
     - -24.748
     - 0.051
     - 194,998 (10 iterations)
     - not run
     - 
     - 
   * - :doc:`04_first_full_pass`
     - 3dfe46a + flow
     - global route after the first clock tree, placement free
     - 
     - 
     - 
     - 136,827 (10 iterations)
     - not run
     - 
     - 
   * - :doc:`04_first_full_pass`
     - bff87f1
     - global route after the clock tree, scan order fixed; sign-off logic and layout checks pass
     - -0.124
     - -0.180
     - -0.002
     - 0
     - not run
     - 
     - 
   * - :doc:`06_balanced_tree`
     - adf084c
     - global route after the balanced clock tree
     - -0.060
     - -0.113
     - 0.050
     - 0
     - not run
     - 
     - 
   * - :doc:`05_routed_chip`
     - 8386f93 (stages from route), bff87f1 (to global route)
     - detailed route, ECO, GDS, full sign-off run
     - -0.457
     - -12.47
     - -1.745 (shift)
     - 0
     - 342 markers, 88 shorts
     - 81,162
     - 2.582
   * - :doc:`07_rows_and_routing`
     - 0d67b12
     - rows cut under the macros, detailed route and ECO (flow extraction)
     - -0.024
     - 
     - +0.028
     - 0
     - 4 markers
     - 
     - 
   * - :doc:`08_make_signoff`
     - 36b18c6
     - rebuilt from synthesis, split mixed clock nets, ECO, GDS, full sign-off run
     - -2.193 (-0.580 in the core)
     - -9.512
     - -2.447 (shift)
     - 0
     - 2 markers
     - 81,158
     - 2.583
   * - :doc:`09_sram_branches`
     - 062d44d
     - clock tree and global route, a branch for each SRAM, spi_cs_n hold
     - -0.046
     - -0.083
     - +0.051
     - 0
     - not run
     - 
     - 
   * - :doc:`10_macro_edges_and_balance`
     - c613bec
     - rebuilt from synthesis, rows cut along the macros, long wires buffered, SRAM clocks balanced at global route, ECO, GDS, full sign-off run
     - -0.345
     - -1.343
     - +0.028
     - 0
     - 0 router markers, 2 DRC markers (NW.b1)
     - 82,549
     - 2.618
   * - :doc:`views_readback`
     - c613bec
     - hand-off views of run 10 written and read back, OpenSTA on the views
     - -0.345
     - 
     - +0.028
     - 
     - 
     - 
     - 
   * - :doc:`11_mutant_survivors`
     - c15744b
     - testbench, coverage and mutants on the RTL, LANES = 4 (27 of 30, 17 of 20)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`12_signoff_parasitics`
     - b54201d
     - rebuilt from synthesis on sign-off's extraction corners, root and SRAM clock split, front-end far leaves, first rows cut, ECO with design repair, GDS, full sign-off run
     - +0.020
     - 0.000
     - +0.026
     - 0
     - 1 router short (Metal2)
     - 83,075
     - 2.628
   * - :doc:`13_release`
     - e44202d
     - release 1.0: rebuilt from synthesis in a clean clone, ECO slew round on extracted wires, reroute at the last router marker, GDS, full and release sign-off runs
     - +0.031
     - 0.000
     - +0.026
     - 0
     - 0 router markers, 0 DRC markers, LVS 25 of 25
     - 83,076
     - 2.628
   * - :doc:`14_antenna_eco`
     - e50b529
     - release 1.1: release 1.0 rebuilt in a clean clone, metal-only antenna ECO with Metal5 jumpers at 13 gates, GDS, full and release sign-off runs, strict antenna deck
     - +0.031
     - 0.000
     - +0.026
     - 0
     - 0 router markers, 0 DRC markers, LVS 25 of 25, no strict antenna marker
     - 83,076
     - 2.628
   * - :doc:`15_inventory`
     - e50b529
     - register inventory before release 2.0: 116 banks of 8 or more flip-flops, load shares on the workload, cells per kind, power per unit and part, gating estimate (run 14's netlists and sign-off)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`16_gated_synthesis`
     - 56ef28e
     - release 2.0's first RTL with 135 clock gates: bench, coverage, mutants, reset-x, synthesis (55,820 logic cells), outline at 54% (die 2,710 x 2,920 um), detailed placement with release 1.0's flow files
     - -0.058
     - -0.060
     - -0.286
     - not run
     - not run
     - 71,292
     - 2.445
   * - :doc:`17_gated_tree`
     - da97e7a
     - release 2.0's flow through global route: gates beside their banks, tree for 135 gates, 1,280 SRAM diodes, antenna repair with effective gate areas (worst path a scan lockup half-cycle path; worst functional -0.042 ns)
     - -0.223
     - -0.349
     - +0.040
     - 0
     - not run
     - 
     - 
   * - :doc:`18_first_full_pass`
     - da97e7a
     - release 2.0's first full pass: detailed routing, routed-chip ECO, sign-off groups on the ECO database (power 50.32 mW, one setup endpoint, shift-mode skew, clock fanout and slew missed)
     - -0.132
     - -0.132
     - +0.025
     - 0
     - 184 router markers after the ECO, 77 when the final stage was stopped
     - 76,850
     - 2.597
   * - :doc:`19_closure`
     - 85a4fb3
     - release 2.0's closure from run ``17``'s scan database: own trees below the bank gates, gates hung up their parent trees, small delay stages, mux branches and banks balanced at global route; own clock report passes at global route (skew 0.543 ns func, 0.586 ns shift); routed with no marker; stopped in the ECO on the bank tree nets' names
     - -0.043
     - -0.088
     - +0.002
     - 0
     - 0 router markers after detailed routing
     - 
     - 
   * - :doc:`20_release`
     - 4ce727c
     - release 2.0 from a clean clone with ``make -k -j4 signoff``: 40.12 mW, every group but slack (13 endpoints) and crossings (configuration, mended in 3f44457) passes or is open on the tool row; routed skew 0.719 ns; lvs and the strict antenna deck pass, drc and the density check fail on one Metal2 window; exit 2
     - -0.116
     - -0.802
     - +0.004
     - 0
     - 0 router markers in the final stage's second round
     - 75,806
     - 2.538
   * - :doc:`21_eco_clock`
     - fdc2722
     - the ECO's new clock balance and skew step on run ``20``'s routed database: setup -0.120 ns after resizing, +0.088 ns after the skew step; own clock report 0.514 ns (func) and 0.559 ns (shift) on the ECO database
     - +0.088
     - 
     - +0.005
     - 0
     - not run past the ECO
     - 
     - 
   * - :doc:`22_release`
     - eb37bcc
     - release 2.0 from a clean clone with ``make -k -j4 signoff``: setup, hold, the own clock report (0.514 / 0.559 ns), the density deck, drc, lvs and the strict antenna deck pass; electrical fails on one clock net's fanout (11 against 8) from the ECO's lift, fixed in 78c1bf9 and 46fac7e and tried on this run's routed database (setup +0.057 ns, hold +0.030 ns, shift skew 0.598 ns); exit 2
     - +0.089
     - 
     - +0.006
     - 0
     - 0 router markers in the final stage's second round
     - 75,823
     - 2.538
   * - :doc:`23_release`
     - 599ef49
     - release 2.0 from a clean clone with ``make -k -j4 signoff``: the fanout fix holds and every group passes or is open on the tool row, apart from the six stale fanout rows of ``signoff/pending``; drc, lvs, the density deck and the strict antenna deck pass; the own clock report fails at 0.6002 ns in ``shift`` against 0.6 ns; exit 2
     - +0.057
     - 
     - +0.029
     - 0
     - 0 router markers in the final stage's second round
     - 75,858
     - 2.538
   * - :doc:`24_eco_balance`
     - eebce15
     - the ECO's balance in ``shift`` mode, with a reach limit on lifts, the ECO's nets routed with every track and a second skew round, on run ``23``'s routed database through the final stage: own clock report 0.447 ns (func) and 0.477 ns (shift); slack, clocks, electrical and the other layout groups pass, routing open on the tool row
     - +0.067
     - 
     - +0.025
     - 0
     - 0 router markers in the final stage's second round
     - 75,846
     - 2.538
   * - :doc:`25_release`
     - eebce15
     - release 2.0 from a clean clone with ``make -k -j4 signoff``: final database bit for bit run ``24``'s; every sign-off group passes, routing open on the tool row alone; every own check passes (skew 0.447 / 0.477 ns); the decks and ``make``'s exit status are not in this record
     - +0.067
     - 
     - +0.025
     - 0
     - 0 router markers in the final stage's second round
     - 75,846
     - 2.538
   * - :doc:`26_route_stopped`
     - 677e6c3 to ae65655
     - the mended RTL from a clean clone at 8 threads; the floorplan derived a die of 2,710 x 2,916 um from the new synthesis; detailed routing stopped in its third iteration at 35,164 violations, a stop that run ``27`` shows was too early; its tree database served to try the derated clock measure (0.876 ns in ``shift`` on placement estimates)
     - 
     - 
     - 
     - 0
     - stopped
     - 
     - 
   * - :doc:`27_release`
     - 0470168
     - the mended RTL on the fixed 2,710 x 2,920 um outline from a clean clone with ``make -k -j4 signoff`` at 14 threads: routed with 101 markers left for the final stage; the extracted routed chip misses setup by 1.357 ns before the ECO; the first balance round predicted 0.527 ns of derated skew, and its extracted database gave 1.455 ns in ``shift`` and 4.042 ns insertion, since seven changed clock nets were routed round the SRAM column; the ECO crashed (signal 11) in its second round, so no final database
     - -1.357
     - 
     - -0.125
     - 0
     - 101 markers after detailed routing; ECO crashed
     - 
     - 
   * - :doc:`28_route_adjust`
     - a4ee73c (not on main)
     - global routing with 65% of Metal2's and 50% of Metal3's tracks left out, started beside run ``27`` as a fallback; stopped in its 22nd extra iteration against overflow
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`29_eco_trial`
     - 297555a
     - the ECO alone on run ``27``'s routed database, with changed clock nets kept on their earlier routes: after the first balance round the extracted chip gives 0.601 ns (``func``) and 0.712 ns (``shift``) derated skew and 3.299 ns insertion at slow; the latest ``shift`` sink is a lockup latch that the balance does not count; the second round and the rest were not recorded
     - -1.395
     - 
     - -0.079
     - 
     - 3 markers in the ECO's router
     - 
     - 
   * - :doc:`30_release`
     - da61c4a
     - release 2.0 of the mended RTL from a clean clone with ``make -k -j4 signoff`` at 14 threads, with the lockup latches counted by the ECO's clock balance: derated ``core_clk`` skew 0.513 (``func``) and 0.572 ns (``shift``), insertion 3.297 ns at slow, all met; every sign-off group passes but routing, open on the tool row alone; drc 3 of 3 and lvs 24 of 24 pass, strict antenna and density decks clean; the own router check fails with 2 markers at the ``core_clk`` pad, so ``make`` exits 2
     - +0.082
     - 
     - +0.031
     - 0
     - 2 markers in the own router check; sign-off's routing check 0
     - 75,989
     - 2.542
   * - :doc:`31_final_mirror`
     - 6093573
     - final stage again from run ``30``'s ECO database, with a root buffer at the ``core_clk`` pad mirrored and up to eight router rounds: the own router check passes (0 markers after round 6); sign-off's antenna group fails on one net that the final stage's 30 um window left at a Metal4 ratio of 266.51; stopped in the GDS fill, no drc or lvs
     - +0.063
     - 
     - +0.031
     - 0
     - 0 in the own router check; 1 antenna violation
     - 75,986
     - 2.542
   * - :doc:`32_release`
     - 7afde3e
     - release 2.0's final stage and sign-off from run ``30``'s ECO database, with the antenna repair on the written database: the own router check passes with no marker and every own check passes; derated ``core_clk`` skew 0.515 (``func``) and 0.575 ns (``shift``), insertion 3.294 ns, all met; every sign-off group passes but routing, open on the tool row alone; drc 3 of 3 and lvs 24 of 24 pass, strict antenna and density decks clean; ``make`` exits 0
     - +0.063
     - 
     - +0.031
     - 0
     - 0 in the own router check; sign-off's routing check 0
     - 75,987
     - 2.542
   * - :doc:`33_release`
     - b6175ed
     - the tracker mend laid out from synthesis: final database with setup +0.128 ns and hold +0.030 ns after the ECO; derated ``core_clk`` skew 0.604 ns in both modes against 0.6 (fails), the clocks group fails on a 165.91 ps clock slew at the typical corner, the own router check fails with 2 markers; sign-off groups 25 passed, routing open on the tool row; stopped in the GDS fill, no drc or lvs
     - +0.128
     - 
     - +0.030
     - 0
     - 2 in the own router check
     - 
     - 
   * - :doc:`34_eco_clock`
     - 290c5d1
     - the tracker mend from synthesis with the typical-corner clock slew and the flop stages in the ECO: three balance rounds, derated ``core_clk`` skew 0.531 ns in both modes on the third round's database (own clock report), insertion 3.351 ns, no clock pin above 140 ps at typical; stopped in the final stage, no router check, drc or lvs
     - +0.080
     - 
     - +0.030
     - 0
     - 
     - 
     - 
