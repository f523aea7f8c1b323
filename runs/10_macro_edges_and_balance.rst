Macro edges, long wires and SRAM clock balance
==============================================

This run rebuilt the chip from synthesis at 8 threads with three changes for
misses of run 08, and with the clock tree and constraints of run 09. Its flow
files are those of commit c613bec, which the run table names. Synthesis ran
at ae092c5, whose synthesis inputs are the same, and the stages up to the
clock tree ran before the groute stage's settings were added to
``flow/settings.mk``, which those stages do not read.

Causes and fixes
----------------

**Rows along the macros.** The macros stage fixed the read capture flops of
the upright macros in the row that abuts the macro's lower edge. ``cut_rows``
keeps a row that holds placed cells (ODB-0386 in the stage's log), so those
rows stayed whole. Their Metal1 rails ran along the macro and overlapped it
by 0.22 um, which gave the six LVS faults, and their cells met the macros'
edge cells, which gave the NW and pSD markers of run 08. The flops now take
the two rows below, the abutting row is cut over the macro, and the stage
fails on a row that crosses or abuts a macro. That check finds 6 such rows in
the macros database of run 08.

**Long wires.** The worst setup path of run 08 began at a capture flop of the
west path list that drove 201 fF over 700 um of wire to the update logic
between the columns (1.18 ns), and the history write bus drivers loaded up
to 373 fF. Neither broke a Liberty limit, so design repair left them alone.
The repairs of placement and scan stitching now buffer wires over 500 um:
1,616 buffers in 1,319 nets at placement, and 361 in 340 nets at scan. At
global routing each repeater reroutes its nets at once, and the first try of
this run had not finished that repair after 40 minutes, so the rule is left
out there.

**SRAM clock balance.** The tree stage balances each SRAM branch on placement
estimates. At global routing in run 09 the SRAM pins then spread from 1.25 to
0.65 ns ahead of the flop mean. The groute stage now measures them on the
global routes and adds or removes delay buffers at each branch driver until
the pin leads the flop mean by 1.05 ns. Edits of clock nets on global-route
parasitics make ``repair_design`` refuse to start (EST-0104), so the step
comes last in the stage, and the ECO repairs hold on the extracted wires.

.. code-block:: text

   Core flops: mean 3.039 ns at the slow corner, SRAM clock pins aim at 1.989 ns
   u_core/u_hist_ctrl/u_hist_b0_p3/u_macro stays 1.00 stages late: no delay buffer is left on its branch
   Round 2: u_core/u_hist_ctrl/u_hist_b0_p3/u_macro A_CLK 2.112 ns, +0.124 ns from its aim
   Round 2: u_core/u_hist_ctrl/u_hist_b1_p0/u_macro A_CLK 1.947 ns, -0.042 ns from its aim

After global routing
--------------------

.. list-table:: Slow corner, clock report with parasitics from the global routes
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 10
   * - WNS, TNS (ns)
     - -0.046, -0.083
     - -0.078, -0.307
   * - Hold at fast before the ECO (ns)
     - +0.051
     - -0.024
   * - core_clk skew, func (ns)
     - 0.408
     - 0.376
   * - core_clk skew, shift (ns)
     - 0.595
     - 0.701
   * - SRAM pin offset from the flop mean (ns)
     - -1.16 to -0.79
     - -1.07 to -0.92
   * - Insertion, shift (ns)
     - 3.291
     - 3.424

The worst setup paths at global routing no longer start in the path lists:
the three worst run from ``u_mp_est/pass_hold[0]`` to the history address
registers. In shift mode the latest sinks are flops of the front-end tree
beyond the west macro column (``u_fe_fifo/words``, ``u_fe_rx/data_q``), which
the muxed branch clocks at 2.844 to 3.424 ns. That tree spreads 0.58 ns on
its own, so no delay at its branch driver brings the shift-mode skew under
0.6 ns. The tree stage must split its far leaves first.

Routed chip and sign-off
------------------------

Detailed routing ended with no marker, and after one round of 70 antenna
diodes again with none. The ECO found -0.318 ns of setup and +0.011 ns of hold
in the flow's extraction, reached +0.401 ns by sizing 66 cells and swapping
25 pins, and ended at +0.079 ns once the 62 changed cells were routed again,
with no router marker and no antenna.

``make -k -j4 signoff`` then judged the chip. The groups other than the decks
ran in ``build/signoff/full`` with ``--record``:

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 523 s
   FAIL  slack        41 of 43 items passed, 157 s
   OPEN  electrical   9 of 19 items passed, 155 s
   SIGNOFF FAIL jialing_chip (not signed off): 24 passed; failed: routing, slack;
     open: electrical; not applicable: frozen, rebuilt, levels, faults, record; not run: drc, lvs

Routing and slack failed on two rows of ``signoff/pending`` that nothing
failed under any more, the router markers and the shift-mode hold, and those
rows were removed. Besides them routing fails only ``top_layer`` (the 38
signal bond pads) and slack only setup at the slow corner.

.. list-table:: Sign-off figures, slow corner unless named
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 10
   * - Setup, func (ns)
     - -0.580, 36 endpoints, TNS -6.495
     - -0.345, 13 endpoints, TNS -1.343
   * - Hold, both modes, fast (ns)
     - -1.142 (shift, ``spi_cs_n``)
     - +0.028
   * - Router markers
     - 2
     - 0
   * - Slew, capacitance, fanout misses
     - 22, 12, 5
     - 17, 3, 2
   * - core_clk skew, func and shift (ns, own report)
     - 0.589, 0.623
     - 0.368, 0.664
   * - Insertion, shift (ns)
     - 2.969
     - 3.255
   * - Hold buffers (own report)
     - 322, 0.44%
     - 230, 0.31%
   * - Cells, utilization
     - 81,158, 57.3%
     - 82,549, 58.1%
   * - Power, IR drop
     - 56.6 mW, 0.40%
     - 60.6 mW, 0.35%
   * - Bench (``rtl_simulation_s``)
     - 46.0 s
     - 36.1 s

The worst setup path now runs from the estimator's pass register
(``u_mp_est/pass_hold[0]``) to the history address registers
(``u_hist_ctrl/mem_addr[22]``). The path lists' update paths that failed in
run 08 pass. The slew misses are the history macros' ``A_DIN`` pins, where
design repair left ``sg13g2_buf_1`` to ``buf_4`` driving two or three macro
pins (worst 0.733 ns against the macro's 0.595 ns). The fanout misses are the
clock pad's output, which drives 12 branch drivers, and ``sram_clk_root``,
which drives the 10 SRAM branches.

The own checks: the clock report fails in shift mode (0.664 ns), where the
front-end tree's far leaves are the latest sinks. Hold share, signal layers,
scan shift and the four-state reset simulation pass, and their bad inputs
fail.

Decks
-----

The drc part took 3,719 s and the lvs part 2,045 s, each with 6 threads
beside the other parts. LVS passed every item and failed only on its pending
row of run 08, which was then removed. DRC left two markers of one rule:

.. code-block:: text

   rule/NW.b1 fail 2 of '5.1.NW.b1 : Min. PWell width between NWell regions
     (different net) is 1.8 um' at (1957.20, 1522.54) in jialing_chip,
     (752.16, 1522.54) in jialing_chip

Both lie along the top edges of the lower macros of the first pair
(``u_hist_b0_p0`` and ``u_hist_b0_p2``, top at 1,521.90 um). The first row
above them starts 1.44 um higher and holds their capture flops. It is
mirrored, so its N-well faces the macro's N-well across less than 1.8 um. The
same row above the second pair is upright and gives no marker. The macro
stage must leave the first row empty where it is mirrored. The fill density
deck passed, with Metal2 closest to its minimum at 35.71%.

.. list-table:: Decks on the GDS
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 10
   * - DRC markers
     - 4,317 in 8 rules
     - 2 in NW.b1
   * - LVS
     - 23 of 25 items, 6 faults at macro edges
     - 25 of 25 items

Not run
-------

A stricter copy of the kit's antenna deck, which counts a driver that only a
higher metal joins, was started on the GDS beside the decks and had not
finished when this record was written. The hand-off views were written but
not read back.
