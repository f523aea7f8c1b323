Balanced clock tree
===================

The clock tree of run 04 failed the own clock report with 1.2 ns of skew
against 0.6 ns. This run rebuilt the tree stage on the scan-stitched database
of run 04 and took it through global routing. The functional mode now passes
at both corners, and shift mode at the slow corner misses by 22 ps.

Cause
-----

The sinks' arrivals of run 04 (``clock_report_parts/func_slow.sinks.tsv``)
split into four groups:

.. list-table::
   :header-rows: 1

   * - Sinks, func slow
     - Flops
     - Arrival (ns)
   * - free flops
     - 3,449
     - 2.18 to 2.91
   * - behind the lane gate
     - 1,144
     - 2.30 to 2.53
   * - behind the tracker gate
     - 1,623
     - 2.63 to 2.87
   * - behind the nested decided-symbol buffer gate
     - 1,033
     - 3.18 to 3.37

Every gate was fed by a long wire of its own from the root and then drove a
full tree of six to nine levels, so even the earliest tap left a gated branch
0.7 to 1.0 ns late. Choosing a tap can only make a branch earlier. The tracker
gate also stood at its own tree's root in the east while its nested gate sat
1 mm to the west, so the nested branch crossed the logic band and came back.
The late tail of the free flops was the read-data flops of the pin channels.
The tree builder sees each macro column as one blockage and had put their
leaves at the column edges, up to 1.3 mm away on unbuffered wires.

Fix
---

The stage now takes the channel flops off the tree with the SRAM pins and gives
each channel a branch of its own, hangs every branch at the root, moves the
tracker gate to where its tree and the nested gate's part, buffers clock wires
over 600 um, and delays every branch and the free tree to the latest gated
branch with chains of ``sg13g2_buf_16`` in three measured rounds.
``doc/physical.rst`` describes the tree.

Result
------

``make clock-report CHECK_STAGE=8_cts``::

    mode  corner clock    flops sram    min   mean    max   skew insert buffers  result
    func  slow core_clk  7249   10  2.685  2.945  3.127  0.442  3.127   9-20  ok
    func  fast core_clk  7249   10  1.205  1.450  1.583  0.378  1.583   9-20  ok
    shift slow core_clk  7927   10  2.549  2.935  3.171  0.622  3.171   9-20  FAIL
    shift fast core_clk  7927   10  1.205  1.448  1.625  0.420  1.625   9-20  ok

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - This run
   * - Skew, func slow
     - 1.205 ns
     - 0.442 ns
   * - Skew, shift slow
     - 1.322 ns
     - 0.622 ns
   * - Insertion, slow
     - 3.368 ns
     - 3.171 ns
   * - SRAM pins, offset from the flop mean, slow
     - -1.07 to -1.47 ns
     - -1.02 to -1.08 ns
   * - Setup after the tree
     - -0.027 ns
     - +0.003 ns
   * - Hold buffers after the tree
     - 224
     - 138
   * - Setup after global routing
     - -0.124 ns
     - -0.060 ns
   * - Hold after global routing
     - -0.002 ns
     - +0.050 ns
   * - Overflow after global routing
     - 0
     - 0

The first netlist written from this tree did not read in Yosys, because each
delay buffer and its output net had the same name. With the nets renamed, the
stage gave the same summary line, and the sign-off checks ``structure`` (7 of
7), ``crossings`` (12 of 12), ``equiv`` (6 of 6), ``gatesim`` (24 of 24) and
``rtl`` (7 of 7) pass on its database (``-D layout=8_cts``, f7c78fb). The
``rtl`` check notes that 3 of 26,601 compare points, the ``op_negate``
registers of lanes 1 to 3, rest on 20,000 random cycles instead of a proof.

Open
----

Shift mode at the slow corner fails by 22 ps. The front-end flops run on
``core_clk`` through their clock mux in that mode, and their own tree, built
from the mux, spans 2.549 to 3.171 ns. Without them the window is 0.44 ns.
The clock mean rose by about 0.33 ns, because the free tree and the early
branches are delayed to the gated ones. The delay chains are stacked at their
drivers and spread by legalization, which moved some by up to 320 um. Clock
skew after routing and extraction was not measured on this tree.
