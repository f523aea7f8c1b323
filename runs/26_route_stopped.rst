Release run of the mended RTL, stopped in detailed routing
==========================================================

This run built release 2.0 with the two RTL mends of 677e6c3 (the
handover's mean-rate clamp and ``out_clk`` through ``CORE_SRST``) in a
clean clone at 8 threads, from 03:12 UTC with ``make route``. Synthesis ran
on 677e6c3. The make was restarted at 03:16 on b952551, whose only change is
the ECO's skew band, so every layout stage ran on b952551's settings, and
the clone was brought to ae65655 (clock report and ECO balance, which no
stage up to routing reads) at 03:58, during global routing.

Synthesis gave 55,558 logic cells (55,820 before the mends). The floorplan
then derived the die height from that synthesis at 54% utilization, as every
run of release 2.0 had, and took the core one row lower than release 2.0's
outline: 2,710 x 2,916 um. The SRAMs stayed where they were, and the pad
ring and the top rows moved with the outline.

.. code-block:: text

   Cells 968095 um2, macros 1387180 um2, core 1990.00 x 2192.40 um, die 2710 x 2916 um

Global routing ended with no overflow (Metal2 22.2%, Metal3 19.5% of their
tracks). Detailed routing did not converge:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 53677.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0  11174      0    255      0    100      0     59
   Short                0    134  26738    171   5090     13    339      2    192
   [INFO DRT-0267] cpu time = 04:15:01, elapsed time = 00:34:09
   [INFO DRT-0199]   Number of violations = 36157.
   [INFO DRT-0267] cpu time = 03:58:46, elapsed time = 00:30:47

The third iteration stood at 35,164 violations at half way when the run was
stopped at 05:28, on the reading that it did not converge. The routing of
runs ``20``, ``22`` and ``25`` on the 2,920 um outline had taken 45 to 52
minutes in all. That reading was probably wrong: run ``19``'s routing also
began at 53,804 violations and ended at none, and run ``27`` on the fixed
outline shows the same first iterations (``27_release``). Part of the time
went to a CI run and bench runs beside it, which shared the cores.
The outline is fixed since 0470168 all the same, because the pad ring, the
bond list and the die-area goal name 2,710 x 2,920 um.

The tree database of this run served to try the derated clock measure and
the ECO's balance with placement estimates: the own clock report read
0.876 ns in ``shift`` at slow (0.612 ns nominal), every pair of sinks parting
at the ``core_clk`` pad's output with a credit of 0.020 ns, and two rounds of
the balance took the derated skew of the estimate to 0.527 ns.
