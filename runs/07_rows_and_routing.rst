Rows off the macros, and the balanced tree routed
=================================================

This run takes the flow from the macro stage to GDS with the balanced clock
tree of run 06, and makes the full sign-off run on the result. It is the
first routed pass of the balanced tree.

Rails across the macros
-----------------------

The drc and lvs runs on the GDS of run 05 ended this time (drc after 90
minutes with the extra rules). They found the rows, and with them the Metal1
rails, running straight across every SRAM::

    fail macro/RM_IHPSG13_1P_512x64_c2_bm_bist: 402676 faults at the macro's
         edge: a wire touches its inner Metal1 at (752.50, 1519.56), ...
    fail rule/M1.b: 231098 of '5.16. M1.b: Min. Metal1 space or notch: 0.18μm.'
    fail rule/NW.d: 1956 of 'Min. NWell space to external N+Activ not inside
         ThickGateOx = 0.31' at (2224.85, 1625.02) ...

The NWell and pSD markers (NW.b1, NW.d, pSD.c, pSD.d, pSD.f, pSD.g) all lie
on the lower macro edges, where the rows ran into the macros. The macro stage
now cuts the rows 2 um short of each macro and fails if a row still crosses
one, so no rail or via stack reaches a macro. The placement, the scan chains
and the clock tree were rebuilt on the cut rows.

Detailed routing
----------------

With the rows cut, detailed routing converged. The spot in the spine where
run 05 stalled came down to a few dozen markers in ten iterations::

    iteration    0       1       2      3    ...    9
    run 05  58,968  40,280  38,177  5,694   (stopped after 5 at 1,928)
    run 07  56,896  37,627  34,985  2,292   ...     41

The antenna round that follows rerouted 146 nets and left 46 markers, 35 of
them near (1,240, 1,600) um, and 8 nets over the antenna ratio. The route
stage wrote 4.59 m of wire and 591,502 vias.

Derating the tracks of that spot in global routing (``GRT_REGION_ADJUSTMENTS``,
50% and 30% of the tracks) had been tried first. Global routing then kept
overflowing for 35 and more of its 50 extra iterations, because most nets in
the spot have pins there, so no region is derated.

ECO
---

The first ECO of this run repaired slew and capacitance as well. Its new
buffers, on the FIFO read select, had no parasitics during the setup repair
that followed, which judged them by wire-load models. Routed, they were 1.2 ns
slower, and setup fell from -0.737 to -0.998 ns. The stage now leaves design
repair out (``ECO_REPAIR_DESIGN = 0``), repairs setup by sizing and pin swaps
only, to a margin of 0.4 ns for the gap to the sign-off extraction, and keeps
the firm channel flops untouched while it sizes. Rebuffering had stopped with
RSZ-0074 on a routed net, and sizing a firm flop with ODB-0359.

The last ECO of this run, with design repair left out, gave::

    Routed: setup -0.737 ns, hold -0.239 ns, 47 slew and capacitance misses;
    after the ECO: setup -0.024 ns, hold 0.028 ns, 97 cells changed

It resized 70 cells, swapped pins on 32 and added 33 hold buffers. Its
detailed route left 4 Metal2 spacing markers where a select net of the
estimator runs beside the lane clock at (1,214, 1,589) um.

.. list-table:: Figures of run 07, in the flow's own extraction
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
     - Markers
   * - placement
     - -0.033
     - -0.033
     - -0.183
     - 
   * - clock tree
     - +0.015
     - 0.000
     - +0.039
     - 
   * - global route
     - -0.078
     - -0.120
     - +0.052
     - 0 overflow
   * - detailed route
     - -0.737
     - 
     - -0.239
     - 46, 8 antenna nets
   * - ECO
     - -0.024
     - 
     - +0.028
     - 4

The own clock report on the clock tree of this run failed in shift mode at
the slow corner, with a skew of 0.679 ns. The front-end tree alone spread
from 2.134 to 2.813 ns there. Run 08 takes up that miss.

Not run
-------

The GDS, the full sign-off run and the own checks of the finished chip were
started on this run, and the machine that held its build folder was replaced
before they ended. None of their figures exists. Run 08 rebuilt the design
from synthesis instead.
