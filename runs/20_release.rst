Release run of release 2.0
==========================

This run rebuilt release 2.0 from the RTL on commit 4ce727c, in a clean clone
with an empty build folder, at 8 threads, with ``make -k -j4 signoff`` from
01:20:55 UTC. It carries the closure of run ``19`` and judged the chip with
every group of the sign-off command and the own checks. The sign-off groups
failed on setup and on the crossings, so ``signoff run --release`` was not
started: it is kept for a chip that passes the groups. When this record was
written, the GDS had been filled (03:26 UTC), the views written, lvs and the
strict antenna deck had passed, and drc had not ended; its result and the
exit status were added afterwards.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
   * - Synthesis, floorplan, pads, macros, power grid
     - 01:22
   * - Global placement, placement, scan stitching
     - 01:28
   * - Clock tree
     - 01:34
   * - Global routing
     - 01:40
   * - Detailed routing
     - 02:28
   * - Routed-chip ECO
     - 02:41
   * - Final stage (two router rounds in new sessions)
     - 02:49
   * - GDS merge
     - 02:53

The clock tree and global route gave exactly run ``19``'s figures (tree WNS
-0.079 ns, global route -0.043 ns, hold +0.002 ns, 0 congested edges), and
the own clock report on the global routes the same summary. Detailed routing
ended with no marker after one antenna round, with 4,423,880 um of wire.

.. code-block:: text

   Routed: setup -0.535 ns, hold 0.006 ns, 32 slew and capacitance misses; after the ECO: setup -0.116 ns, hold 0.004 ns, 55 cells changed
   Final: round 1, 11 router markers in a new session
   Final: round 2, 0 router markers in a new session

Sign-off groups
---------------

.. code-block:: text

   FAIL  crossings    11 of 14 items passed, 67 s
   FAIL  slack        41 of 42 items passed, 132 s
           fail setup/func/slow_1p08V_125C: -0.11572 ns (at least 0), u_core/u_hist_ctrl/u_hist_b0_p1/rdata[31]$_DFF_P_/Q to u_core/u_mp_est/u_taps/best_metric[23]$_DFFE_PN0P_/D; 13 of 16853 endpoints miss, by 0.8024 ns in all
   PASS  clocks       16 of 16 items passed, 237 s
   PASS  electrical   19 of 19 items passed, 130 s
   OPEN  routing      5 of 6 items passed, 607 s
   PASS  power        5 of 5 items passed, 820 s
   PASS  ir           2 of 2 items passed, 927 s
   PASS  mutants      2 of 2 items passed, 939 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: synth_cells=59692 die_area_um2=7.9132e+06 cell_area_um2=1.1505e+06 wire_length_um=4.4253e+06 power_mw=40.121 setup_slack_ns=-0.11572 hold_slack_ns=0.003828
   SIGNOFF FAIL jialing_chip (not signed off): 24 passed; failed: crossings, slack; open: routing; not applicable: frozen, rebuilt, levels, faults, record; not run: drc, lvs

Every other group passed: lock, design, bench, coverage, gatesim, size,
equiv, rtl, structure, placement, macros, grid, antenna, corners,
parasitics, sdc, constrained and exceptions. The routing group is open on the
``top_layer`` tool row alone. Run ``18``'s misses of clock slew, shift-mode
port skew, clock fanout and the power goal are closed.

**Crossings.** Release 2.0's RTL renamed the FIFO words to
``g_word[*].word``, so the entry ``*u_fe_fifo*words*`` matched nothing and
3,384 crossings from the words were unlisted. ``spi_cs_n``, which holds the
SPI frame logic in reset, now also reaches the latch of the frame's clock gate
through the gate's reset input, which the synchroniser entry does not allow.
Commit 3f44457 names the words as ``*u_fe_fifo*g_word*`` and lists
``spi_cs_n`` into the SPI frame logic with its reason (it falls with
``spi_sck`` low, at least half an SPI period before the first rising edge).
The crossings group, run alone with that configuration on this run's build
folder, passed 15 of 15 items.

**Setup.** The 13 failing endpoints lie in ``u_mp_est/u_taps``
(``best_metric``, ``best_found``), fed from the history SRAM capture flops of
``u_hist_b0_p1``. The launching capture branch ends at 2.84 ns and the
capturing free leaf at 2.37 ns at the slow corner, so the path loses 0.47 ns
to skew. Both ends were balanced on global-route estimates, which the
extracted wires do not bear out (next section). The ECO resized 58 cells and
swapped 14 pins, which brought -0.535 ns to -0.116 ns. The row stays in
``signoff/pending``.

Own checks
----------

.. code-block:: text

   clock report: FAIL func slow: core_clk skew 0.719 ns is over 0.6 ns
   clock report: FAIL shift slow: core_clk skew 0.719 ns is over 0.6 ns
   HOLD SHARE PASS          (450 hold buffers, 0.64% of 1,142,524 um2)
   SIGNAL LAYERS PASS
   ROUTER CHECK PASS
   SCAN PASS: 4 chains, every bit arrived after exactly its chain's flop count
   RESET X PASS: 435 control signals known from the release of rst_n
   clock gates: PASS: 135 gates, each with scan_en as its test enable

The bad inputs failed as they must: the broken scan chain (1 of 4 chains
wrong), the reset simulation without reset (294 of 435 signals unknown), the
router check at 0.6 um clock spacing (595 markers) and the strict antenna
deck's over-limit case. The scan chains hold 1,933, 1,932, 1,932 and 1,932
flops.

.. code-block:: text

   mode  corner clock    flops sram    min   mean    max   skew insert   slew buffers  result
   func  slow core_clk  7051   10  2.282  2.526  3.001  0.719  3.001  0.115  10-20  FAIL
   func  fast core_clk  7051   10  0.991  1.095  1.260  0.269  1.260  0.049  10-20  ok
   shift slow core_clk  7729   10  2.282  2.529  3.001  0.719  3.001  0.142   7-20  FAIL
   shift fast core_clk  7729   10  0.960  1.090  1.260  0.300  1.260  0.059   7-20  ok

The global-route estimates had the same tree at a skew of 0.543 ns, with a
mean of 2.746 ns. Extracted, the mean fell to 2.526 ns, but not evenly: the
534 flops right below the tracker's gate end at 2.28 to 2.39 ns, and the
lanes' ``mul_sum`` banks at up to 3.00 ns. The tree was balanced twice on
estimates, at placement and at global route, and neither sees the routed
wires of the long clock nets. The next step is a balance on the extracted
wires in the ECO stage, with delay stages at the early subtrees ahead of the
data repair, which would also take the skew out of the setup misses.

Release 1.1 against release 2.0
-------------------------------

Release 1.1's figures are run ``14``'s (commit e50b529); where release 1.1
reuses release 1.0's synthesis and floorplan, they are release 1.0's. Release
2.0's are this run's. Power is on the workload at the typical corner, slack
at sign-off with 5% OCV, skew and insertion from the own clock report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0 (run 20)
   * - Power, total (mW)
     - 61.39
     - 40.12
   * - Clock network (mW)
     - 28.45
     - 17.38
   * - Flip-flops (mW)
     - 22.40
     - 12.24
   * - Combinational (mW)
     - 4.01
     - 3.94
   * - SRAMs (mW)
     - 5.59
     - 5.61
   * - Pads (mW)
     - 0.95
     - 0.95
   * - Logic cells, ``u_mp_est``
     - 22,905
     - 20,399
   * - Logic cells, ``u_tracker``
     - 20,391
     - 18,052
   * - Logic cells, ``u_plist_ctrl``
     - 10,578
     - 9,939
   * - Logic cells, ``u_hist_ctrl``
     - 4,120
     - 3,902
   * - Logic cells, ``u_fe_fifo``
     - 2,676
     - 1,541
   * - Logic cells, ``u_cfg_regs``
     - 1,887
     - 1,407
   * - Logic cells, ``u_out_tx``, ``u_spi_slave``, ``u_fe_rx``
     - 414, 172, 243
     - 264, 146, 116
   * - Logic cells, nine units
     - 63,386
     - 55,766
   * - Flip-flops at synthesis
     - 7,927
     - 7,729
   * - Clock gates
     - 3
     - 135
   * - Standard-cell area, routed (um2)
     - 1,241,195
     - 1,150,520
   * - Die (um)
     - 2,710 x 2,988 (8,097,480 um2)
     - 2,710 x 2,920 (7,913,200 um2)
   * - Core (um)
     - (360.00, 362.88) to (2,349.60, 2,627.10)
     - (360.00, 362.88) to (2,349.60, 2,559.06)
   * - Utilization, floorplan and routed
     - 54.0%, 58.34%
     - 53.9%, 58.08%
   * - Setup, func, slow / typical / fast (ns)
     - +0.031 / +3.284 / +4.124
     - -0.116 / +3.257 / +4.095
   * - Hold, func, slow / typical / fast (ns)
     - +0.211 / +0.108 / +0.026
     - +0.058 / +0.018 / +0.004
   * - Setup, shift, slow / typical / fast (ns)
     - +16.113 / +17.216 / +17.896
     - +15.933 / +17.127 / +17.835
   * - Hold, shift, slow / typical / fast (ns)
     - +0.211 / +0.108 / +0.026
     - +0.058 / +0.018 / +0.004
   * - Skew, func, slow / fast (ns)
     - 0.452 / 0.194
     - 0.719 / 0.269
   * - Skew, shift, slow / fast (ns)
     - 0.557 / 0.280
     - 0.719 / 0.300
   * - Insertion, slow, func / shift (ns)
     - 2.874 / 2.932
     - 3.001 / 3.001
   * - Wire length (um)
     - 4,751,445
     - 4,425,271
   * - Hold buffers
     - 204, 0.27%
     - 450, 0.64%
   * - Static IR drop, worse rail
     - 0.39% (4.71 mV)
     - 0.21% (2.49 mV)

GDS, density and views
----------------------

The GDS was merged at 02:53 UTC and filled at 03:26 UTC. The kit's density
deck passed every chip-wide density (Activ 36.70%, Metal2 36.23%, the
closest to their minimum of 35%) and failed one local window:

.. code-block:: text

   5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00
   window_bbox_um    : (800.000,400.000) - (1600.000,1200.000)
   ratio_percent     : 24.734

The window lies over the logic band, where the routing leaves the fill
little room. The hand-off views were written from the final database and
read back (``VIEWS READBACK PASS``), and the truncated LEF failed the
readback as it must. They carry the setup miss, and the clock report among
them ends with ``CLOCK REPORT FAIL``, so they are not handed off.

Not checked or not finished
---------------------------

- lvs passed (24 of 24 items, 2,541 s) and the strict antenna deck found no
  place over the limit on the chip's GDS (``strict antenna: PASS, 0 places
  over the limit``), with no ECO. drc failed on the density window alone
  (``fail rule/M2Fil.h: 1 of ... at (1200.00, 800.00)``, 3 of 4 items,
  3,325 s), and ``make -k -j4 signoff`` ended with exit 2 at 04:21:34 UTC.
- ``signoff run --release`` was not run (see above).
- The pad and bond list of the new die stays the one written from run
  ``17``'s pad ring in ``doc/integration.rst``; it was not rebuilt from this
  run's views.
- The chip picture (``doc/images/chip_2_0.png``) was drawn from this run's
  filled GDS with ``make chip-image`` in the clone, once the GDS existed.
