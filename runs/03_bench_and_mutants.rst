Testbench and mutants on the RTL
================================

``signoff run signoff/jialing_chip.toml --only lock,design,bench,mutants`` ran
on the RTL of commit c6782ef with ``LANES`` = 4.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 61 s
           note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow
   OPEN  mutants      1 of 2 items passed, 418 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   figures: bench_estimate_cycles=1.6311e+06

Every one of the twelve runs ends in BENCH PASS, and the workload run prints
``FIGURE estimate_cycles 1631136``.

.. list-table:: Run times (Verilator, one thread)
   :header-rows: 1

   * - Run
     - CPU (s)
     - Run
     - CPU (s)
   * - ``workload``
     - 9.3
     - ``resets``
     - 3.5
   * - ``fe_errors``
     - 6.5
     - ``memory``
     - 3.4
   * - ``training``
     - 6.3
     - ``handover``
     - 3.4
   * - ``doppler``
     - 4.7
     - ``rmw``
     - 3.1
   * - ``drift``
     - 4.3
     - ``reset_sweep``
     - 2.8
   * - ``overflow``
     - 2.2
     - ``spi``
     - 1.1

The runs take 46 to 51 s together, over the 40 s aim, depending on the load
of the machine. Before this run the cases
were cut from 14.7 to 7.6 million core cycles of stream: the workload now
stops 100 samples after its first swap, the small case 64 samples into block
3, and the estimate margin of the pacing fell from 1.3 to 1.15. The
simulator manages about 0.3 million core cycles a second on this design, so
the remaining cycles are mostly the full-size estimate of the workload (1.9
million cycles with its margin) and the block streams of the other runs.

Mutants
-------

The first mutant run, on commit c756d7e, caught 23 of 30 over all modules and
16 of 20 in control logic. Two survivors got better tests: the overflow run
now reads back the two sample times that the FIFO held through the overflow
(which caught an inverted bit of the read pointer's synchronizer), and the
resets run checks that ``rst_n`` stops the output divider at once in test
mode (which caught the reset synchronizer's test-mode bypass stuck at 1).
That left the draw over all modules one short (25 of 30, bar 26). The spi
run then gained a handover between two host-written lists: path 7 of channel
0 is written half a delay from its successor, no symbol runs between the two
swaps, and the handed-over words must carry the old delay, rates and phase.
That caught the next-valid bit of path 7 stuck at 0, which no model case
reached because the workload stops before its second swap.

The run on the working tree after commit fbe38e5, with that test, met both
draws:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 58 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   all      pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control  pass 80 % (at least 70), 16 of 20 caught (3 others proved equivalent, 1 set aside)

CI on a clean clone of commit c58520d repeated both passes, with the twelve
runs taking 51 s.

.. list-table:: Survivors of the last run
   :header-rows: 1

   * - Mutant
     - Why no run sees it
   * - ``mp_est.sv:512``, bit 2 of the outstanding read count stuck at 0
     - Four reads in flight need two refused write-backs in a row, and only
       the SPI yield (one cycle in 64) refuses the estimator.
   * - ``jialing_core.sv:186``, the reset of the FIFO read side stuck
       inactive
     - The read pointer then survives a core soft reset, and the stale words
       it reads are dropped while the core waits for a first-of-block word.
   * - ``clk_gate.sv:10``, test enable of the decided-symbol buffer's gate
       stuck at 1
     - The gate only saves power, so an open gate changes no output.
   * - ``est_select.sv:87``, ``done`` without a reset
     - It is loaded from a reset flop one cycle after reset.
   * - control: ``plist_ctrl.sv:728`` (``swap_done``), ``cmac.sv:109``
       (``op_valid`` stuck at 1), ``tracker.sv:197`` (``retire_index``
       enable), ``trk_fetch.sv:202`` (list grant stuck at 1)
     - not analysed yet
