First full pass: scan, clock tree and global routing
====================================================

The placed chip of run 02 went through the new scan, clock tree and global
routing stages. Scan and the clock tree worked, and the logic and layout
checks of the sign-off command pass on the clock-tree database. Global
routing first overflowed by more than 100,000, mostly because of a fault in
the scan stage's chain order. With that fixed it ends without overflow, but
too late in the session for detailed routing, so no routed GDS or full
sign-off run was made.

Scan chains
-----------

The scan stage stitched four chains of 1,982, 1,982, 1,982 and 1,981 flops,
with one lockup latch where the front-end flops of chain 0 and the SPI flops
of chain 1 pass to ``core_clk`` flops. The first run stitched only 7,880
flops, because timing repair had resized 47 scan flops to other scan cells
and the stage matched one cell name. It now takes every ``sg13g2_sdf*`` cell.

``make scan-shift CHECK_STAGE=8_cts`` on the netlist of the clock-tree
database::

    SCAN PASS: 4 chains, every bit arrived after exactly its chain's flop count
    SCAN FAIL: 1 of 4 chains wrong        (scan-shift-broken, chain 1 cut)

Clock tree
----------

The first tree, with the SRAMs, the clock-mux test inputs and the clock gates
hung on early taps, hung the decided-symbol buffer's gate straight from the
core clock. Its 1,033 flops then no longer stopped with the tracker's gate,
and the sign-off equivalence and RTL checks both failed on exactly those
registers. A nested gate now takes its tap inside its parent's tree. The
gated branches were also up to 1.7 ns late, because the weak gate cell drove
a long wire and the branch trunks had no repeaters. Each gate now stands at
the root of its register tree behind a strong buffer, and the trunks are
buffered.

.. list-table::
   :header-rows: 1

   * - Clock report, ``core_clk``
     - Slow
     - Fast
     - Limit
   * - Skew, func
     - 1.205 ns
     - 0.926 ns
     - 0.6 ns
   * - Skew, shift
     - 1.322 ns
     - 0.926 ns
     - 0.6 ns
   * - Insertion
     - 3.368 ns
     - 1.844 ns
     - 3.5 ns
   * - SRAM pins, offset from the flop mean
     - -1.07 to -1.47 ns
     - about -0.5 to -0.8 ns
     - about -1.0 ns at slow

The skew misses its limit. The free flops spread from 2.16 to about 2.9 ns,
and the three gated branches end 0.3 to 1.2 ns after them (the decided-symbol
buffer's, behind the tracker's gate, is the latest). The west SRAMs are
clocked about 0.35 ns earlier than the east ones. In shift mode the
front-end flops add to the spread. The hold-buffer share is 0.31% (224 cells,
3,687 um2 of 1,186,050 um2).

After the tree, repair left setup at -0.027 ns and hold met (+0.050 ns),
both with parasitics estimated from the placement. The global routing stage
then ended with no congested edge, setup -0.124 ns (TNS -0.180 ns) and hold
-0.002 ns on global-route parasitics. With the placement regions described below,
setup was -0.747 ns, mostly recovery paths from the soft reset bit
``core_srst`` through the reset synchronizers' test bypass. The flow's
constraints leave ``test_mode`` free and so time that bypass at the
functional period, although it carries the reset only in test mode, where
the period is 40 ns.

Global routing
--------------

No signal layer crosses a macro from north to south, so every net between
the logic band and the pin channels or the strip above the stacks must pass
the 420 um spine. On Metal2 and Metal4 that is about 1,500 tracks after the
10% derate. The placed design of run 02 had 2,787 nets crossing the spine
just above the band.

Keeping ``mp_est`` and ``hist_ctrl`` in the spine, the channels and the strip,
and the rest of the core logic in the band, cut the crossing nets to 638. But
the spine region was then too dense for its own wiring, the wire length grew
by a third and the overflow rose, so the regions were dropped again. Both
routes below still carried the faulty scan order, and overflowed everywhere
in the stacks' rows, partly in detours over the pad ring.

.. list-table::
   :header-rows: 1

   * - Global route after the clock tree
     - Placement free
     - Placement by region
   * - Congestion iterations
     - 10
     - 10
   * - Total overflow
     - 136,827
     - 194,998
   * - Metal2, Metal4 usage
     - 49%, 33%
     - 64%, 46%
   * - Wire length
     - 13.1 m
     - 17.7 m

Both routes ran on the first clock tree, whose changes since then touch
only clock nets. The scan stage caused most of this overflow. Its serpentine sorted the flops
by their position along a band first and by band second, so each chain ran
across the whole core in x and jumped between bands at every step. The scan
nets then measured 4.49 m instead of about 1.0 m, mostly on Metal2 and
Metal4, and global routing went from 15,055 overflow after placement to over
100,000 after the clock tree. The stage now sorts by band first.

Global routing with 50 congestion iterations ran for more than 30 minutes
without ending and was stopped. With the placement regions and before scan stitching, a global route of the
placed design ended with 15,055 overflow (Metal2 2,563, Metal3 3,536, Metal4
7,622, Metal5 1,334) and 8.35 m of wire. Free placement gave 240 overflow
after 5 iterations in run 02. With the scan
fault fixed and free placement, a global route of the scan-stitched
database ends with no overflow at all, 5.69 m of wire and 22.7% of Metal2
and 7.1% of Metal4 in use.

A floorplan with all ten macros in one column in the middle of the core was
tried at global route on a copy of the flow. Each side of the column then has
about 600 um of core and 2,260 upright tracks, 214 to 609 nets cross any
horizontal cut of either side, and the 357 nets with pins on both sides cross
the column on Metal5. The die grows to 2,710 x 3,180 um (49.7% utilization
at the floorplan), and the west and east pad rows spread to a 158 and 181 um
pitch with ``core_clk`` still the ninth west pad.

.. list-table::
   :header-rows: 1

   * - Global route, 10 iterations
     - Two columns (current)
     - One central column
   * - After placement
     - 15,055 (regions)
     - 2
   * - After scan stitching, scan fault fixed
     - not run
     - 3
   * - Wire length after placement
     - 8.35 m
     - 6.65 m
   * - Placed WNS
     - -0.768 ns (regions)
     - -0.096 ns

Since the current floorplan routes globally once the scan fault is fixed, the
central column is kept only as a fallback. It departs from the plan (one column instead of two, the last path list macro
mirrored so that its pins face up, 49.7% instead of 54% utilization), so the
specification, the floorplan check and the clock tree's SRAM grouping must
change with it.

Sign-off on the clock-tree database
-----------------------------------

``signoff run signoff/jialing_chip.toml -D layout=8_cts`` with the logic and
layout groups that need no routing:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, structure, placement, macros, grid
     - pass
   * - equiv, rtl
     - pass (first tree: 1,033 registers differ)
   * - crossings
     - pass, once the merged top bit of each FIFO pointer was listed
   * - gatesim
     - pass, all 24 runs on the synthesized and the clock-tree netlists (after the bench fix below)
   * - slack, clocks, electrical, sdc, constrained, exceptions, corners
     - not run, extraction finds no routed net

The gate-level run of ``resets`` on the first clock-tree netlist failed with
``scan_out is 1000 with test_mode low``. The bench judged ``scan_out`` also
while ``test_mode`` was high, where the stitched chains drive it, and now
judges it only in functional mode.

Not run
-------

Detailed routing, antenna repair on wires, the ECO, fill cells, GDS, the
hand-off views of the routed chip, power, IR drop, DRC and LVS, and every
timing check with extracted parasitics.
