Rebuilt from synthesis, and the full sign-off run
===============================================

This run rebuilt the chip from the RTL on a new machine with an empty build
folder, with the flow files of commit 36b18c6, and made every group of the
sign-off run on the result. ``make final`` built the stages, and
``make -j4 signoff`` the GDS, the views and the sign-off parts. Make stopped
that second command when the own clock report failed, before the decks had
started, so ``make -k -j4 signoff-drc signoff-lvs gds-density`` ran them on
the same GDS (the Makefile now goes on past a failing part). On 8 threads the
stages took 2.5 hours from synthesis to ``final.odb``, 65 minutes of it in
detailed routing.

Placement repeated the figures of run 07 (WNS -0.033 ns, hold -0.183 ns, 78,351
cells), and so did the first clock tree (WNS +0.015 ns, hold +0.039 ns).

Clock tree
----------

The clock report on that first tree failed in shift mode at the slow corner
with a skew of 0.679 ns. Its earliest sinks were two front-end flops that the
tree builder hung on a buffer that also drives buffers, one level short of
their neighbours, so the leaf step found no leaf to delay. Its latest sinks
were the front-end leaves beyond the west macro column, which the tree reaches
through two wire repair buffers and which end 0.45 ns after the tree's mean::

    u_core/u_fe_rx/frame_q$_DFF_PN0_ 739 1096
       clkbuf_leaf_97_u_core\/fe_clk_int(sg13g2_buf_16) @763 1118 fo=9
       wire33611(sg13g2_buf_16) @1154 1379 fo=8
       wire33612(sg13g2_buf_8) @1097 1614 fo=2
       clkbuf_4_4__f_u_core\/fe_clk_int(sg13g2_buf_16) @1154 1882 fo=2

The stage now gives the flops on such mixed nets a leaf of their own, and aims
the early leaves of a tree at 0.35 ns before its latest leaf wherever the tree
spreads wider than that, instead of at its mean. The tree was built again
with it:

.. list-table:: Clock report after the tree, estimated parasitics, core_clk skew (ns)
   :header-rows: 1

   * - Mode, corner
     - First tree
     - Mixed nets split, leaf target
   * - func slow
     - 0.446
     - 0.347
   * - func fast
     - 0.357
     - 0.354
   * - shift slow
     - 0.679 (FAIL)
     - 0.570
   * - shift fast
     - 0.497
     - 0.490

Setup and hold after the tree stayed at +0.014 ns and +0.051 ns, with 202
hold buffers against 215.

Routing and ECO
---------------

Global routing ended with no overflow after 16 extra iterations, at WNS
-0.078 ns and TNS -0.188 ns. Detailed routing went from 57,080 markers to 20
in ten iterations, and the antenna round after it (156 nets) left 22 markers
and 8 nets over the antenna ratio. The ECO read::

    Routed: setup -0.652 ns, hold -0.148 ns, 49 slew and capacitance misses;
    after the ECO: setup -0.176 ns, hold 0.041 ns, 89 cells changed

Sizing and pin swaps (65 cells resized, 39 swapped) reached +0.274 ns before
the new routes, short of the 0.4 ns margin, and the routes took 0.45 ns of it
back. The ECO's own route left 4 Metal2 spacing markers and no antenna
violation.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL jialing_chip (not signed off): 21 passed; failed: antenna,
   clocks, constrained; open: routing, slack, electrical; not applicable:
   frozen, rebuilt, levels, faults, record; not run: drc, lvs

Antenna, clocks and constrained failed only because their rows in
``signoff/pending`` had nothing left under them, so the rows were removed.

.. code-block:: text

   setup/func/slow_1p08V_125C fail -2.1929 ns (at least 0), scan_in[0] to
       u_core/u_fe_rx/data_q[5]$_DFF_P_/SCD; 38 of 17127 endpoints miss
   hold/shift/slow_1p08V_125C fail -2.4469 ns (at least 0), spi_cs_n to
       u_core/u_cfg_regs/u_cs_sync/stage1$_DFF_PN0_/D; 1 of 17121 endpoints miss
   fanout/func/slow_1p08V_125C fail 5 pins over; worst
       u_hist_p1_capture_middle/X 20 (at most 8)
   rules/Metal_Spacing/Metal2 fail 2 in routing/violations.txt
   top_layer fail 38 nets above Metal5: core_clk on TopMetal2 at 105.000 1567.000 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func slow
     - -2.193 ns at ``scan_in[0]``; -0.580 ns in the core logic, from the
       position list's read data through its update adder
   * - Hold, func fast
     - +0.036 ns
   * - Hold, shift
     - -2.447 ns (slow), -1.142 ns (fast), ``spi_cs_n`` only
   * - Slew, capacitance, fanout at slow
     - 22, 12 and 5 pins over
   * - Router markers
     - 2, Metal2 spacing
   * - Antenna
     - none over the ratio
   * - Power at 8.47 ns, typical corner
     - 56.6 mW, 25.4 mW of it in the clock network
   * - Static IR drop
     - 4.78 mV, 0.40%
   * - Utilization
     - 57.3%, 81,158 placed cells
   * - Wire length
     - 4.59 m, 590,839 vias
   * - Bench
     - 12 of 12 pass, 46 s
   * - Coverage, mutants
     - 99.11% of lines, 97.88% of branches; 27 of 30 and 16 of 20

The setup miss at ``scan_in[0]`` is a path that only the functional-mode
bound from ``core_clk`` to ``fe_clk`` times, into the ``SCD`` pin of the
front-end flop that begins chain 0. Shift-mode hold repair put four
``sg13g2_dlygate4sd3_1`` cells on it, each driving up to 303 fF of wire,
and they take 6.5 ns. The shift-mode hold miss at ``spi_cs_n`` remains
because the minimum delay against ``core_clk`` that the flow constraints
give the front-end and SPI inputs for shift-mode hold repair leaves out
``spi_cs_n``. The fanout
misses are the middle buffers of the capture branches, which drive one leaf
for each group of eight flops, up to 20 of them.

With ``scan_en`` low that path carries no data, so the functional SDC now
bounds the paths from ``scan_in`` to the ``fe_clk`` and ``spi_sck`` flops at
two core periods instead of one (commit bb5ed38). Timed again on the same
database, with ``--only sdc,constrained,exceptions,slack``::

    fail setup/func/slow_1p08V_125C: -0.57997 ns (at least 0),
        u_core/u_plist_ctrl/u_plist_0/rdata[26]$_DFF_P_/Q to
        u_core/u_plist_ctrl/mem_wdata[110]$_DFFE_PN0P_/D; 36 of 17127
        endpoints miss, by 6.495 ns in all
    PASS  constrained  19 of 19 items passed, 289 s
    PASS  sdc          22 of 22 items passed, 289 s
    PASS  exceptions   3 of 3 items passed, 289 s

A false path in place of the bound failed ``constrained``, which wants every
crossing bounded. The worst path left runs from a read-data flop of the
position list through the carry chain of its update to ``mem_wdata[110]``,
and its capture flop is clocked 0.24 ns before the launch flop.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock report
     - FAIL, skew 0.623 ns in shift mode at slow (0.589 ns in func), 0.307
       and 0.298 ns at fast; insertion 2.969 ns; extracted parasitics
   * - Hold share
     - PASS, 322 cells, 0.44% of the standard-cell area
   * - Signal layers
     - PASS, no routed signal wire above Metal5; the run at Metal4 fails
       as it must, with 2,300 nets
   * - Scan shift
     - SCAN PASS on ``final.v``, 4 chains; the broken chain gives SCAN FAIL
   * - Four-state reset simulation
     - RESET X PASS, 300 control signals known; without the reset it fails
       with 217 unknown
   * - Density deck on the filled GDS
     - passed in 590 s, no rule broken; Metal2 is the closest at 35.99%
       against the minimum of 35%, Activ at 36.62%

The routed clock tree ends about 0.19 ns earlier at the flops than the
estimate after the tree, while the SRAM pins move less. The latest counted
sinks are then the two p3 SRAMs, at their ``A_CLK`` arrival plus 1.160 ns of
sampling delay at 0.595 ns of clock slew, because one leaf drives the five
clock pins of a column. That slew is also an electrical miss.

Decks
-----

The kit's drc deck took 3,479 s at 6 threads and lvs 2,008 s::

    OPEN  drc          3 of 11 items passed, 3479 s
        fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'
            at (1324.20, 1982.82) in jialing_chip, (1324.20, 1983.18)
        fail rule/NW.d: 1951 of 'Min. NWell space to external N+Activ not
            inside ThickGateOx = 0.31' at (2251.19, 1625.02) in jialing_chip
    OPEN  lvs          23 of 25 items passed, 2008 s
        fail macro/RM_IHPSG13_1P_512x64_c2_bm_bist: 4 faults at the macro's
            edge: a wire touches its inner Metal1 at (1957.04, 2143.37), ...

.. list-table:: drc markers, run 05 against run 08
   :header-rows: 1

   * - Rules
     - Run 05
     - Run 08
   * - M1.b, M1.e (rails across the macros)
     - 318,222
     - 0
   * - NW.b1, NW.d, NW.f
     - 2,090
     - 2,086
   * - pSD.c, pSD.d, pSD.f, pSD.g
     - 2,238
     - 2,229
   * - M2.b and other routing rules
     - 55
     - 2
   * - Metal fill rules (M2Fil.h, M3Fil.h)
     - 10
     - 0

With the rows cut, the rails no longer cross the macros, and the lvs faults
at the macro edges fell from 467,570 to 6. What remains lies along the
bottom edges of the macros, at y = 1,178 to 1,179 um and 1,624 to 1,625 um.
There the row below each macro runs on up to its edge, its cells (tie and
fill cells among them) meet the macro's own edge cells, and its top Metal1
rail overlaps the bottom 0.22 um of the macro. The macro stage cuts rows
2 um around each macro, yet cells stand in the row below at the macro's
inner corner, so that row was not cut there. Both
decks also list 926 markers inside the kit's bond pads and I/O cells, which
they do not count.

Not checked
-----------

The hand-off views were written, and none was read back or compared.
