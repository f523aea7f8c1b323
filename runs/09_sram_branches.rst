SRAM clock branches and spi_cs_n hold, to global route
=====================================================

This run took the scan database of run 08 through the clock tree and global
routing with three changes for misses of run 08, and judged them there. It
ran at 3 threads beside the decks of run 08, so a run at the flow's 8 threads
can differ slightly.

In run 08 one leaf drove the five SRAM clock pins of a column. The farthest
pins saw 0.55 ns of clock slew, over the macro's limit, and the report counted
them 0.12 ns later for the longer sampling delay at that slew. Those two
macros were the latest sinks of the routed chip. The capture branches of the
history pin channels had one middle buffer for up to 20 leaves, which broke
the fanout limit of 8. The flow constraints left ``spi_cs_n`` out of the
inputs whose shift-mode hold the tree stage repairs.

The changes:

* each SRAM gets a branch of its own, balanced on its own to 1.0 ns ahead of
  the flops, and the ten branches hang on one buffer at the root,
* a branch with more than 8 leaves gets a middle buffer for every 8,
* ``spi_cs_n`` keeps a ``core_clk`` input delay of 0 ns for hold in the flow
  constraints.

A first try hung the five macros of a column on one branch with a leaf each.
After global routing their pins spread from 1.70 to 2.29 ns, because the
middle buffer sat at the column's centre. A second try gave each macro its own
driver on the clock pad's output, which slowed the pad's edge and moved every
flop 0.33 ns later, to an insertion of 3.47 ns. The shared root buffer avoids
both.

.. list-table:: After global routing, slow corner, clock report with parasitics from the global routes
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
   * - WNS, TNS (ns)
     - -0.078, -0.188
     - -0.046, -0.083
   * - Hold at fast (ns)
     - +0.050
     - +0.051
   * - core_clk skew, func (ns)
     - 0.466
     - 0.408
   * - core_clk skew, shift (ns)
     - 0.483
     - 0.595
   * - SRAM sampling delay (ns)
     - 1.03 to 1.15
     - 1.00
   * - SRAM pin offset from the flop mean (ns)
     - -1.16 to -0.92
     - -1.16 to -0.79
   * - Insertion, shift (ns)
     - 3.178
     - 3.291
   * - Clock buffers over a fanout of 8
     - 4
     - 0
   * - Hold from ``spi_cs_n`` in shift mode, fast, after the tree (ns)
     - -1.17
     - +0.08

Shift-mode skew rose by 0.11 ns to 0.595 ns, 5 ps under the limit, and its
latest sinks are now the front-end leaves beyond the west macro column. From
this stage to the routed chip of run 08, clock arrivals moved by up to 0.5 ns,
the front-end tree most, so this margin is not assured once routed.

Not run
-------

Detailed routing, the ECO, the GDS and the sign-off run were not made on
these changes, so none of the routed figures in the README comes from them.
