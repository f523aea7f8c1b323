First full pass: scan, clock tree and global routing
====================================================

The placed chip of run 02 went through the new scan, clock tree and global
routing stages. Scan and the clock tree worked, and the logic and layout
checks of the sign-off command pass on the clock-tree database. Global
routing does not converge, so no detailed routing, GDS or full sign-off run
was made, and the floorplan must change before the chip can route.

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
     - 1.325 ns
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
front-end flops add to the spread. The hold-buffer share is 0.49% (357 cells,
5,859 um2 of 1,199,449 um2).

After the tree, repair left setup at -0.117 ns (TNS -0.117 ns) on a path
inside ``plist_ctrl``, and hold met (+0.050 ns), both with parasitics
estimated from the placement. With the placement regions described below,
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
by a third and the overflow rose, so the regions were dropped again. Either
way global routing overflows everywhere in the stacks' rows, partly in
detours over the pad ring.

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
only clock nets. Global routing with 50 congestion iterations ran for more than 30 minutes
without ending and was stopped. The spine cannot carry this traffic, and the
spine region is too dense for its own wiring once the estimator stands in
it. The floorplan therefore needs wider upright corridors, for example one
central column of macros with a corridor on each side, or less logic in the
stacks' rows.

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
