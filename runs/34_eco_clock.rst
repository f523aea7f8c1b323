Tracker mend with the typical-corner clock slew and the flop stages in the ECO
==============================================================================

This run builds the RTL of b6175ed from synthesis with the flow of commit
290c5d1, in ``/work/main`` with an empty build folder, at 14 threads. It ran
``make route`` from 22:33 UTC and then ``make -k -j4 signoff`` from 01:16
UTC. Up to detailed routing no file that the flow reads differs from run
``33``, and every stage repeated run ``33``'s figures. 290c5d1 changes the
ECO only:

* ``flow/clock_slew.tcl`` lists the register clock pins above 140 ps at the
  typical corner, in each mode, in a session of its own, and the ECO sizes
  or buffers their drivers before each clock balance round and in its slew
  rounds;
* the clock balance gives a flop that stays below its band, because its leaf
  also drives late flops, stages in front of its own clock pin (up to 64
  flops in a round), and names the sinks that set the predicted skew;
* a third balance round runs where the derated skew that the balance measures
  on the extracted chip is still above 0.55 ns.

The session ended while the final stage ran, so this record stops at the
ECO database.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Result
   * - Synthesis to power grid
     - 22:34
     - as run ``33``
   * - Global placement, placement, scan stitching
     - 22:43
     - WNS +0.005 ns at slow, 71,214 cells, 2,452,398 um2
   * - Clock tree
     - 22:54
     - WNS -0.114 ns at slow, hold +0.050 ns at fast
   * - Global routing
     - 23:05
     - 0 congested edges, WNS -0.015 ns, hold -0.043 ns
   * - Detailed routing, one antenna round
     - 00:51
     - 82 markers left, as run ``33``
   * - Routed-chip ECO
     - 03:36
     - see below
   * - Final stage
     - not finished
     - started 03:36; the session ended during it

CI ran beside the ECO from 01:45 to 02:22 UTC.

ECO
---

``build/flow/reports/11_eco_summary.txt``, broken into lines:

.. code-block:: text

   Routed: setup -0.006 ns, hold -0.024 ns, 34 slew and capacitance misses;
   after clock balance round 1: setup 0.001 ns, hold -0.020 ns, 35 slew and capacitance misses, 0 clock pins resized or buffered for the typical slew;
   after clock balance round 2: setup -0.042 ns, hold -0.041 ns, 35 slew and capacitance misses, 0 clock pins resized or buffered for the typical slew;
   after clock balance round 3: setup -0.098 ns, hold -0.086 ns, 36 slew and capacitance misses, 0 clock pins resized or buffered for the typical slew;
   after the ECO: setup 0.079 ns, hold 0.030 ns, 37 cells changed;
   0 clock pins above 0.140 ns at the typical corner;
   after slew round 1: setup 0.080 ns, hold 0.030 ns, 4 cells changed, 0 pins over, 0 clock pins over at the typical corner
   (slow corner setup, fast corner hold, extracted)

The balance rounds, from ``build/flow/logs/11_eco.log`` (derated skew by
the balance's own measure, which credits only the path common to every
sink, 0.019 ns):

.. list-table::
   :header-rows: 1

   * - Round
     - Extracted before the round
     - Changes
     - Predicted after the round
   * - 1
     - 2.313 to 3.093 ns, derated 1.031 ns
     - 48 sinks lifted; 219 stages, on 125 subtrees and in front of 21 flops of their own
     - 2.872 to 3.093 ns, 0.500 ns
   * - 2
     - 2.721 to 3.126 ns, derated 0.679 ns
     - 87 stages on 84 subtrees
     - 2.911 to 3.126 ns, 0.499 ns
   * - 3
     - 2.853 to 3.177 ns, derated 0.606 ns
     - 98 stages, on 89 subtrees and in front of 9 flops of their own
     - 2.966 to 3.177 ns, 0.499 ns

Run ``33``'s second round predicted 0.588 ns, since the flops of a leaf
that also drove late flops could take no stage; among round 1's 21 own
stages here are the lifted lane 1 ``mul_sum`` flops. Each round still ends
about 0.1 ns above its prediction on the extracted chip, and the latest
sink moves later each round (3.093, 3.126, 3.177 ns), so the third round
was needed. No register clock pin exceeded 140 ps at the typical corner at
any check, in either mode; in run ``33`` the 165.91 ps pin was
``mul_sum[20]``, which this run's first round lifts and then gives a stage
of its own.

Clock report of the third round's database
-------------------------------------------

The own clock report (``scripts/clock_report.tcl``) was run by hand on
``11_eco_clock.odb``, the database after the third balance round, with
its extracted corner SPEFs. The repair and the slew round after it change
no clock cell, but the report was not run on ``11_eco.odb`` itself:

.. code-block:: text

   mode  corner clock    flops sram  early   mean   late   skew nominal insert   slew buffers  result
   func  slow core_clk  7144   10  2.789  3.197  3.351  0.531  0.255  3.351  0.103  13-23  ok
   func  fast core_clk  7144   10  1.122  1.371  1.476  0.347  0.225  1.476  0.040  13-23  ok
   shift slow core_clk  7822   10  2.789  3.197  3.351  0.531  0.255  3.351  0.131  10-23  ok
   shift fast core_clk  7822   10  1.122  1.367  1.476  0.347  0.225  1.476  0.052  10-23  ok
   CLOCK REPORT PASS

The derated ``core_clk`` skew is 0.531 ns in both modes at slow, against
0.6 ns (run ``33``: 0.604 ns), and insertion 3.351 ns against 3.5 ns.

Not run
-------

The final stage, the fresh router check, the GDS fill, drc, lvs, the density
and strict antenna decks, the views and the sign-off groups were not run to
their end on this run.
