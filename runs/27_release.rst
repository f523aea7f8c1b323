Release run of the mended RTL on the fixed outline
==================================================

This run builds release 2.0 with the RTL mends of 677e6c3, the derated
clock report and ECO balance of ae65655 and the fixed outline of 0470168,
from a clean clone of 0470168 with an empty build folder, at 14 threads,
with ``make -k -j4 signoff`` from 05:29 UTC. This record holds what had
finished by 08:33 UTC: every stage to the routed database and the start of
the ECO. The ECO, the final stage, the sign-off groups, the own checks, the
GDS, the decks and the views had not finished.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
   * - Synthesis (55,558 logic cells), floorplan, pads, macros, power grid
     - 05:32
   * - Global placement, placement, scan stitching
     - 05:44
   * - Clock tree
     - 05:57
   * - Global routing
     - 06:13
   * - Detailed routing, with one antenna round
     - 08:04

The floorplan gives the outline of release 2.0 at 53.9% utilization, and
the SRAMs stand exactly where run ``26`` put them:

.. code-block:: text

   Cells 968095 um2, macros 1387180 um2, core 1990.00 x 2196.18 um, die 2710 x 2920 um, utilization 53.9%

Global routing ended with 0 congested edges, setup -0.018 ns at slow and
hold -0.067 ns at fast on its estimates. Detailed routing took the course
that run ``26`` was stopped in, and then converged:

.. code-block:: text

   Number of violations = 55452, 35685, 33909, 2621, 603, 388, 194, 127, 88, 70, 68
   Found 93 antenna violations.  Inserted 119 diodes.
   Number of violations = 3072, ..., 101

The 101 markers left are for the final stage's router rounds in new
sessions, as in runs ``20`` to ``25``. Wire length is 4,414,316 um.

ECO, first clock balance round
------------------------------

.. code-block:: text

   Extracted: setup -1.357 ns at the slow corner, hold -0.125 ns at the fast corner
   Clock balance: common path ends at u_pad_core_clk/p2c, 0.176 ns nominal, credit 0.018 ns
   Clock balance: 7736 core_clk sinks in shift mode from 2.464 to 3.129 ns, mean 2.670 ns, skew 0.665 ns, derated 0.927 ns
   Clock balance: 26 sinks lifted, 164 subtrees delayed by 218 stages, band 2.860 to 3.080 ns
   Clock balance: predicted sinks from 2.832 to 3.080 ns, derated skew 0.527 ns

The extracted routed chip misses setup by 1.357 ns at slow, against
-0.535 ns on run ``25``'s routed chip, before the ECO's repair. Whether the
repair and the skew rounds close it, and what derated skew the final chip
has, is not known at this record.

Not finished at this record
---------------------------

- The ECO (its second balance round, the repair and the skew rounds) and
  the final stage.
- The own checks, among them the derated clock report against 0.6 ns and
  3.5 ns, the sign-off groups, the GDS, drc, lvs, the density and strict
  antenna decks, the views and ``make``'s exit status.
