Register inventory for release 2.0
==================================

Release 2.0 gates the clock of every register bank of 8 or more flip-flops
that shares a load enable, and drops the bank's enable multiplexers. This run
counted the flip-flops of release 1.0's RTL by unit, clock gate and load
enable, measured how often each bank loads on the workload, and estimated the
cells and power that gating would save. The RTL is that of the worktree,
which equals release 1.0's and 1.1's. The netlists, the activity and the
power are run 14's outputs from release 1.0 rebuilt on e50b529: the
synthesized netlist ``build/flow/1_synth.v``, the routed netlist
``build/flow/final.v``, and the sign-off folders ``build/signoff/full``
(activity and power per instance) and ``build/signoff/eco1`` (release 1.1's
report). Release 1.1 changed wires only, so its cells and power are release
1.0's to 0.01 mW.

``scripts/inventory.py`` does the whole count. ``RUN14`` below stands for
run 14's build folder.

.. code-block:: text

   python3 scripts/inventory.py --design design.json \
       --synth $RUN14/flow/1_synth.v --synth-cells runs/synth_cells.rst \
       --final $RUN14/flow/final.v \
       --activity $RUN14/signoff/full/activity/activity.tcl \
       --power $RUN14/signoff/full/power/instances.tsv \
       --work build/inventory --csv runs/15_inventory_banks.csv \
       --tables build/inventory/tables.rst

It ran in 501 s at 2 threads, 478 s of them building the testbench with
Verilator. With ``--workload-log`` it reuses the counts of an earlier run
and takes 12 s.

Starting point
--------------

Two reports set the goals of release 2.0. Release 1.1's sign-off report
(``build/signoff/eco1/report.json``) gives the workload's power at the
typical corner, of which the clock network and the flip-flops are 83%:

.. code-block:: text

   "power_mw": 61.38889275381726,
   "clock_power_mw": 28.446276927564185,
   "sequential_power_mw": 22.395587115404236,
   "combinational_power_mw": 4.00827520178183,
   "macro_power_mw": 5.5935301243152935,
   "pad_power_mw": 0.9452233847463735,

The synthesis cell count at ``LANES`` = 4 (:doc:`synth_cells`) gives the
logic. Its nine units below ``u_core`` hold 63,386 cells without synthesis
buffers. The total row adds ``u_core``'s own 17 cells, the five reset
synchronizers and the two clock multiplexers:

.. code-block:: text

   * - u_mp_est       22905 cells, 2213 flip-flops
   * - u_tracker      20391 cells, 2703 flip-flops
   * - u_plist_ctrl   10578 cells, 1149 flip-flops
   * - Total          63440 cells, 7927 flip-flops

Method
------

Flip-flops and enables come from Yosys on the RTL: ``read_slang`` with the
flow's options, ``hierarchy``, ``proc``, ``opt_clean``, ``memory -nomap``,
``memory_map``, ``opt_clean``, ``opt_dff`` and ``opt_clean``. The first
``opt_clean`` is needed because ``opt_dff`` finds no feedback multiplexer
through the frontend's buffer wires, and without it reports no enable at all.
``memory_map`` turns the register arrays (``fe_fifo``'s words,
``mp_est``'s write queue, ``out_tx``'s symbols) into flip-flops with a write
enable per word. The flip-flops of a ``$dffe``, ``$adffe``, ``$sdffe`` or
``$sdffce`` cell are grouped by module instance, clock and load condition.
Two conditions are the same when their logic cones have the same structure,
because ``opt_dff`` and ``memory_map`` build one enable per cell or per bit.
A ``$sdffe`` also loads on its synchronous clear, so its condition includes
the clear. The enable column writes the condition in RTL signal names, with
``...`` where the cone goes deeper than fits in 100 characters. The clock of
each group is followed up through the clock gates and multiplexers to its
pad, which gives the unit gate above it.

The load shares were measured exactly on the workload (way (a)). The script
writes a copy of the Yosys netlist (``build/inventory/counted.v``) with a
counter on every group's clock and load condition, and one on each clock
pad. It builds the locked testbench, unchanged, on that copy with the
sign-off's Verilator options, the kit's SRAM models and plain models of the
pads, the clock multiplexer and the gating cell, and runs ``+test=workload
+period_ns=8.47``. The copy passed with the locked bench's own figure:

.. code-block:: text

   FIGURE estimate_cycles 1631136
   BENCH PASS
   inventory: [ 491.9 s] workload: 2635152 core_clk cycles, estimate in 1631136 cycles, bench passed

A group's load share is its loads over the rising edges of its pad clock
(2,635,152 on ``core_clk``, 182,844 on ``fe_clk``, 31,680 on
``spi_sck``). A group behind a unit gate sees an edge only while the gate is
open, so its share is of all core cycles. For the 15 banks whose enable is
a single flip-flop, the share equals that flip-flop's high share in the
routed netlist's activity (way (b)) to four decimals:

.. list-table:: Load share against the enable's high share in the routed netlist's activity
   :header-rows: 1

   * - Instance
     - Enable (a flip-flop)
     - Behind a unit gate
     - Load share (%)
     - High share in the activity (%)
   * - ``u_cfg_regs``
     - ``do_read``
     -
     - 0.0373
     - 0.0373
   * - ``u_mp_est/u_lane[0]``
     - ``last_acc``
     - yes
     - 0.2332
     - 0.2332
   * - ``u_mp_est/u_lane[0]/u_cmac``
     - ``op_valid``
     - yes
     - 0.5147
     - 0.5147
   * - ``u_mp_est/u_lane[1]/u_cmac``
     - ``op_valid``
     - yes
     - 0.4663
     - 0.4663
   * - ``u_tracker/u_mf_eq``
     - ``pending_error``
     - yes
     - 1.4572
     - 1.4572

Cells are counted in the synthesized netlist as ``scripts/synth_cells.tcl``
counts them: the ``sg13g2`` cells of each unit's module copies, without the
``sg13g2_buf`` cells that synthesis inserts and without pads. Every unit's
total equals :doc:`synth_cells`, which the script checks. The kinds are:

- Flip-flops: ``sg13g2_dfrbpq_1``.
- Enable multiplexers: for each flip-flop whose name carries an enable type
  (``$_DFFE_``, ``$_SDFFE_``, ``$_SDFFCE_``), the cells within three levels
  of its D input whose outputs reach that D input only, and that take its Q
  (directly or through an inverter or buffer) or the output of another such
  cell. XOR and XNOR cells are left out. ABC built most of them as pairs, a
  ``nand2_1`` into an ``o21ai_1`` for 1,128 flip-flops and a ``nor2_1`` into
  an ``a21oi_1`` for 807, and as a single ``mux2_1`` for 373. For 194
  flip-flops no such cell exists, because synthesis merged the hold into
  other logic.
- Other multiplexers: the ``sg13g2_mux2`` cells left.
- Arithmetic: ``xor2`` and ``xnor2``. The library has no adder cells.
- Other logic: the rest, tie cells included.

Power is split per instance of ``instances.tsv``. The clock network is every
cell on a path from the ``core_clk``, ``fe_clk`` and ``spi_sck`` pads to a
clock pin (1,907 cells: buffers, the three gates and the two clock
multiplexers), the same cells as the sign-off's clock group. A clock cell's
power is shared among the units of the sinks below it. Flip-flops are the
scan flip-flops and the two scan lock-up latches, and pads are the pad cells.
The parts add up to the report's figures to 0.01 mW.

Flip-flops
----------

The RTL holds 8,073 flip-flops and synthesis keeps 7,927. Most of the
difference is ``est_select``'s compare registers for lanes 4 to 15 (108
flip-flops), which are constant at ``LANES`` = 4. Synthesis also recodes
state registers, so that 30 of its flip-flops have no RTL twin. Of the 4,681
flip-flops behind a load enable, 4,453 sit in 116 banks of 8 or more (4,306
at synthesis), and 1,945 of those are behind a unit gate.

.. list-table:: Flip-flops per unit
   :header-rows: 1

   * - Unit
     - RTL (Yosys)
     - Synthesis
     - Behind a load enable
     - In banks of 8 or more
     - Behind a unit gate
   * - u_mp_est
     - 2323
     - 2213
     - 1807
     - 1726 in 44
     - 1152
   * - of which the 4 lanes
     - 1152
     - 1144
     - 848
     - 848 in 16
     - 1152
   * - u_tracker
     - 2725
     - 2703
     - 1207
     - 1131 in 29
     - 2678
   * - u_plist_ctrl
     - 1155
     - 1149
     - 559
     - 539 in 12
     - 0
   * - u_hist_ctrl
     - 823
     - 817
     - 159
     - 151 in 5
     - 0
   * - u_fe_fifo
     - 570
     - 568
     - 536
     - 536 in 8
     - 0
   * - u_cfg_regs
     - 260
     - 260
     - 239
     - 214 in 11
     - 0
   * - u_out_tx
     - 85
     - 85
     - 78
     - 73 in 5
     - 0
   * - u_fe_rx
     - 74
     - 74
     - 64
     - 61 in 1
     - 0
   * - u_spi_slave
     - 48
     - 48
     - 32
     - 22 in 1
     - 0
   * - u_core (own logic, synchronizers, clock multiplexers)
     - 10
     - 10
     - 0
     - 0 in 0
     - 0
   * - Total
     - 8073
     - 7927
     - 4681
     - 4453 in 116
     - 3830
.. list-table:: Flip-flops per existing clock gate
   :header-rows: 1

   * - Gate
     - Open (% of core cycles)
     - Flip-flops on its clock
     - Below it, nested gates included
     - Below it, in banks of 8 or more
   * - lanes (u_mp_est/u_lane_clock)
     - 61.899
     - 1152
     - 1152
     - 848
   * - tracker (u_tracker/u_clk_gate)
     - 16.393
     - 1645
     - 2678
     - 1097
   * - decided-symbol buffer (u_dec_buf/u_clk_gate)
     - 0.055
     - 1033
     - 1033
     - 0

The lanes' gate is open for 61.9% of the workload's core cycles and the
tracker's for 16.4%, so only the lanes are clocked for most of the workload.
The decided-symbol buffer's ring has no load enable and is not a bank.

Load shares
-----------

The flip-flop weighted mean load share of the 116 banks is 10.57%. 97 banks
(3,531 flip-flops) load in under 1% of the core cycles, and 18 of them never
load on this workload: nine banks of the path-list control's handover
(``new_delay``, ``match_act``, the ``omega`` average and others), its two
CORDICs, and the six banks of the host's SRAM access in ``cfg_regs``
(``mem_rdata``, ``mem_wdata``, ``mem_addr``, ``cmd_addr``). The lanes'
accumulators load in 59.9% of the cycles, nearly every cycle that their gate
is open. Five banks load in every cycle of their clock, so a gate saves
nothing there:

- ``est_select``'s compare registers (144 flip-flops), which Yosys gives an
  enable that is always true, and which synthesis maps without one.
- ``mp_est``'s pass counters (55), whose enable is ``!est_abort``.
- ``plist_ctrl``'s ``chan`` and ``chan_base`` (11).
- ``spi_slave``'s bit counter and shift register (22), which load on every
  ``spi_sck`` edge of the workload.

.. list-table:: Banks of 8 or more flip-flops per unit
   :header-rows: 1

   * - Unit
     - Banks
     - Flip-flops
     - Behind a unit gate
     - Load share, flip-flop weighted (%)
     - Lowest (%)
     - Highest (%)
   * - u_mp_est
     - 44
     - 1726
     - 848
     - 23.94
     - 0.000
     - 100.0
   * - u_tracker
     - 29
     - 1131
     - 1097
     - 0.87
     - 0.010
     - 15.8
   * - u_plist_ctrl
     - 12
     - 539
     - 0
     - 2.04
     - 0.000
     - 100.0
   * - u_hist_ctrl
     - 5
     - 151
     - 0
     - 0.50
     - 0.000
     - 1.1
   * - u_fe_fifo
     - 8
     - 536
     - 0
     - 0.31
     - 0.307
     - 0.3
   * - u_cfg_regs
     - 11
     - 214
     - 0
     - 0.00
     - 0.000
     - 0.0
   * - u_out_tx
     - 5
     - 73
     - 0
     - 0.01
     - 0.004
     - 0.0
   * - u_fe_rx
     - 1
     - 61
     - 0
     - 19.67
     - 19.671
     - 19.7
   * - u_spi_slave
     - 1
     - 22
     - 0
     - 100.00
     - 100.000
     - 100.0
   * - Total
     - 116
     - 4453
     - 1945
     - 10.57
     - 0.000
     - 100.0
.. list-table:: Banks by load share
   :header-rows: 1

   * - Loads in
     - Banks
     - Flip-flops
     - Of which behind a unit gate
   * - never
     - 18
     - 682
     - 0
   * - under 0.1%
     - 32
     - 889
     - 162
   * - 0.1% to 1%
     - 47
     - 1960
     - 1245
   * - 1% to 5%
     - 4
     - 246
     - 180
   * - 5% to 20%
     - 3
     - 91
     - 30
   * - 20% to 50%
     - 0
     - 0
     - 0
   * - 50% to under 100%
     - 7
     - 353
     - 328
   * - every cycle
     - 5
     - 232
     - 0
.. list-table:: The 15 largest banks
   :header-rows: 1

   * - Instance
     - Registers
     - Flip-flops
     - Enable
     - Unit gate
     - Load share (%)
   * - ``u_plist_ctrl``
     - ``new_delay``
     - 192
     - ``ret_kind == 3'b001``
     - 
     - 0.000
   * - ``u_tracker``
     - ``path_index``, ``gain_i``, ``gain_q``, ``delay`` and 4 more
     - 133
     - ``interp_start``
     - tracker
     - 0.364
   * - ``u_tracker/u_fetch``
     - ``record_x_i``, ``record_x_q``
     - 128
     - ``trk_h_rvalid``
     - tracker
     - 1.457
   * - ``u_tracker/u_frac_interp``
     - ``a3``, ``a2``, ``a1``
     - 120
     - ``running && ((step == 5'b00001) || (step == 5'b00010))``
     - tracker
     - 0.729
   * - ``u_mp_est/u_select``
     - ``quad_index[0]``, ``quad_magnitude[0]``
     - 108
     - ``... && (pair_magnitude[31:0] > pair_magnitude[63:32])``
     - 
     - 100.000
   * - ``u_tracker/u_loop``
     - ``phase_next``, ``phase_rate_next``, ``delay_next``, ``delay_rate_next``
     - 88
     - ``running && (step == 2'b10)``
     - tracker
     - 0.182
   * - ``u_mp_est``
     - ``update_sum``, ``update_diff``, ``write_parity``, ``write_pair`` and 4 more
     - 84
     - ``!est_abort && winner_ready``
     - 
     - 0.004
   * - ``u_mp_est/u_lane[0]/u_cmac``
     - ``acc_i``, ``acc_q``, ``high_i``, ``high_q`` and 2 more
     - 82
     - ``term_valid || (sample_valid && sample_first) or sync clear sample_valid && sample_first``
     - lanes
     - 59.921
   * - ``u_mp_est/u_lane[1]/u_cmac``
     - ``acc_i``, ``acc_q``, ``high_i``, ``high_q`` and 2 more
     - 82
     - ``term_valid || (sample_valid && sample_first) or sync clear sample_valid && sample_first``
     - lanes
     - 59.921
   * - ``u_mp_est/u_lane[2]/u_cmac``
     - ``acc_i``, ``acc_q``, ``high_i``, ``high_q`` and 2 more
     - 82
     - ``term_valid || (sample_valid && sample_first) or sync clear sample_valid && sample_first``
     - lanes
     - 59.921
   * - ``u_mp_est/u_lane[3]/u_cmac``
     - ``acc_i``, ``acc_q``, ``high_i``, ``high_q`` and 2 more
     - 82
     - ``term_valid || (sample_valid && sample_first) or sync clear sample_valid && sample_first``
     - lanes
     - 59.921
   * - ``u_mp_est``
     - ``best_magnitude``, ``best_delay``, ``best_gain``
     - 72
     - ``!est_abort && select_done && candidate_better``
     - 
     - 0.015
   * - ``u_plist_ctrl/u_angle_act``
     - ``x``, ``y``, ``theta``, ``step``
     - 68
     - ``running || start``
     - 
     - 0.000
   * - ``u_plist_ctrl/u_angle_new``
     - ``x``, ``y``, ``theta``, ``step``
     - 68
     - ``running || start``
     - 
     - 0.000
   * - ``u_fe_fifo``
     - ``words[0]``
     - 67
     - ``!wr_binary[0] && !wr_binary[1] && !wr_binary[2] && write``
     - 
     - 0.307

``runs/15_inventory_banks.csv`` lists all 205 load-enable groups with their
registers, enable, unit gate, clock, load share, flip-flops at synthesis,
enable multiplexer cells and estimated saving.

Cells
-----

.. list-table:: Cells per unit and kind at synthesis
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Enable multiplexers
     - Other multiplexers
     - Arithmetic
     - Other logic
     - Cells
     - Buffers (not counted)
   * - u_mp_est
     - 2213
     - 2939
     - 43
     - 2772
     - 14938
     - 22905
     - 1571
   * - of which the 4 lanes
     - 1144
     - 1676
     - 0
     - 2464
     - 8496
     - 13780
     - 
   * - u_tracker
     - 2703
     - 1990
     - 188
     - 1518
     - 13992
     - 20391
     - 1542
   * - u_plist_ctrl
     - 1149
     - 906
     - 9
     - 404
     - 8110
     - 10578
     - 854
   * - u_hist_ctrl
     - 817
     - 265
     - 192
     - 19
     - 2827
     - 4120
     - 433
   * - u_fe_fifo
     - 568
     - 1005
     - 67
     - 5
     - 1031
     - 2676
     - 227
   * - u_cfg_regs
     - 260
     - 433
     - 0
     - 1
     - 1193
     - 1887
     - 167
   * - u_out_tx
     - 85
     - 148
     - 0
     - 8
     - 173
     - 414
     - 26
   * - u_fe_rx
     - 74
     - 93
     - 0
     - 2
     - 74
     - 243
     - 12
   * - u_spi_slave
     - 48
     - 41
     - 0
     - 3
     - 80
     - 172
     - 7
   * - u_core (own logic, synchronizers, clock multiplexers)
     - 10
     - 0
     - 2
     - 0
     - 42
     - 54
     - 0
   * - Total
     - 7927
     - 7820
     - 501
     - 4732
     - 42460
     - 63440
     - 4839

Enable multiplexers are 7,820 cells, 12.3% of the logic, and 1.7 cells for
each of the 4,601 flip-flops that synthesis kept with an enable. The lanes
hold 1,676 of them.

Power
-----

.. list-table:: Power per unit and part on the workload, typical corner (mW)
   :header-rows: 1

   * - Unit
     - Clock network
     - Flip-flops
     - Combinational
     - SRAMs
     - Pads
     - Total
   * - u_mp_est
     - 9.77
     - 9.23
     - 1.82
     - 0.00
     - 0.00
     - 20.83
   * - u_tracker
     - 1.59
     - 1.63
     - 1.34
     - 0.00
     - 0.00
     - 4.56
   * - u_plist_ctrl
     - 6.93
     - 5.60
     - 0.02
     - 0.14
     - 0.00
     - 12.69
   * - u_hist_ctrl
     - 7.40
     - 3.93
     - 0.75
     - 5.45
     - 0.00
     - 17.53
   * - u_fe_fifo
     - 0.67
     - 0.22
     - 0.00
     - 0.00
     - 0.00
     - 0.90
   * - u_cfg_regs
     - 1.19
     - 1.32
     - 0.04
     - 0.00
     - 0.00
     - 2.56
   * - u_out_tx
     - 0.39
     - 0.41
     - 0.00
     - 0.00
     - 0.00
     - 0.80
   * - u_fe_rx
     - 0.09
     - 0.02
     - 0.00
     - 0.00
     - 0.00
     - 0.11
   * - u_spi_slave
     - 0.36
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.37
   * - u_core
     - 0.03
     - 0.03
     - 0.01
     - 0.00
     - 0.00
     - 0.08
   * - chip (pads, top-level cells)
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.95
     - 0.96
   * - Total
     - 28.45
     - 22.40
     - 4.01
     - 5.59
     - 0.95
     - 61.39

The history and path-list controls spend 14.3 mW in the clock network for
1,966 flip-flops and ten SRAMs, because each SRAM clock branch carries its
own chain of balancing buffers. The clock multiplexer of ``spi_slave`` takes
the core clock at its test input through 16 buffers of the tree, which
toggle at the core rate in functional mode and draw 0.37 mW for 48
flip-flops.

Estimate
--------

The saving is counted for gating every bank, and for gating only the 72 banks
outside the three unit gates.

.. list-table:: Estimated saving
   :header-rows: 1

   * - Item
     - Every bank
     - Banks outside the unit gates
   * - Banks gated
     - 116
     - 72
   * - Flip-flops gated (synthesis)
     - 4306
     - 2381
   * - Cells removed, the cell at each D only, less one gate per bank
     - 4004
     - 2143
   * - Cells removed, every enable multiplexer cell, less one gate per bank
     - 6810
     - 3682
   * - Flip-flop clock pins (mW)
     - 11.14
     - 8.63
   * - Leaf clock buffers (mW)
     - 7.38
     - 5.66
   * - Enable multiplexer cells (mW)
     - 0.06
     - 0.01
   * - New gates (mW)
     - -0.19
     - -0.15
   * - D pins that follow their data (mW)
     - -0.13
     - -0.10
   * - Saving (mW)
     - 18.27
     - 14.05
   * - Flip-flop clock pins at the Liberty's hold energy (mW)
     - 5.44
     - 4.21
   * - Leaf clock buffers whose every sink is gated today (mW)
     - 4.78
     - 3.56
   * - Range of the saving (mW)
     - 9.97 to 18.34
     - 7.54 to 14.10
   * - Power after gating (mW)
     - 43.12 (43.05 to 51.42)
     - 47.34 (47.29 to 53.85)
   * - Logic cells after gating
     - 56576 to 59382
     - 59704 to 61243

Each line is found as follows:

- Flip-flop clock pins: a flip-flop that holds draws 43.26 fJ per clock
  cycle in the sign-off's power. This is the median of the 1,248 flip-flops
  whose D and Q never toggle on the workload, and it is the same behind
  every gate. A gated flip-flop saves that energy for each clock edge without
  a load. The Liberty's hold-state tables of ``sg13g2_sdfrbpq_1``, the scan
  flip-flop of ``final.v``, give 21.11 fJ a cycle (rise and fall at 0.1 ns).
  The sign-off's figure is close to the sum of those tables and the table
  without a condition (21.17 fJ), so the sign-off after gating will count
  the 43.26 fJ. The low end uses 21.11 fJ.
- Leaf clock buffers: the 1,160 buffers that drive clock pins draw 15.39 mW,
  with 1 to 8 sinks each. Each gated flip-flop saves its share of its leaf
  buffer's power in proportion to the edges that it no longer needs, as if
  the tree were rebuilt with its leaves below the gates. The low end counts
  only leaves whose every sink is in a gated bank today, at the sum of those
  banks' load shares.
- Enable multiplexer cells: their own power in ``instances.tsv``.
- New gates: one ``sg13g2_slgcp_1`` per bank at 15.93 fJ per input cycle
  and 40.49 fJ per output cycle, fitted to the three gates of release 1.0.
- D pins that follow their data: without its multiplexer a D input toggles
  with its data. The extra toggles come from the activity of the removed
  cells' data pins, at the Liberty's D-pin energy scaled as the clock pin's.
- Cells: every flip-flop loses its enable multiplexer cells, less one where
  a synchronous clear stays, and each bank gains a gate. The lower count
  removes one cell per flip-flop, as if each D input then needed a cell of
  its own, for example to invert its data.

Gating every bank saves 18.3 mW, between 10.0 and 18.3 mW, which brings the
workload to 43.1 mW (43.1 to 51.4 mW) against the specification's 50 mW. The
flip-flops' clock pins give 11.1 mW of it and the leaf buffers 7.4 mW. Gating
only the banks outside the unit gates saves 14.1 mW (7.5 to 14.1 mW) and
gives 47.3 mW (47.3 to 53.9 mW). Cells fall by 4,004 to 6,810 to between
56,576 and 59,382 logic cells with every bank gated, and to between 59,704
and 61,243 with the banks outside the unit gates only, against the
specification's 60,000. The copied path-list state is not counted here.

Against the review's counts
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Review (D3, D5)
     - This run
   * - Flip-flops
     - 7,888
     - 8,073 in the RTL, 7,927 at synthesis
   * - Behind a load enable, in banks of 8 or more
     - 4,176 in 116 banks
     - 4,453 in 116 banks (4,306 at synthesis)
   * - Of those, in the lanes and the tracker
     - 1,937
     - 1,945 (1,925 at synthesis)
   * - Behind the three unit gates
     - 3,761
     - 3,830 (3,789 at synthesis)
   * - Tracker, and its decided-symbol buffer
     - 2,703 and 1,033
     - 2,703 and 1,033 at synthesis
   * - Mean load share needed for 46 mW
     - under about 20%, from the schedules
     - 10.57% measured
   * - Saving, banks outside the unit gates only
     - about 10.9 mW
     - 14.05 mW (7.54 to 14.10)

The bank count agrees. The review's flip-flop count is 185 below the RTL's
and 39 below synthesis, and this run did not find which flip-flops its count
left out. The tracker's gate is open for 16.4% of the workload, not for most
of it, so the tracker's banks gain less than the review assumed.

Failed and not checked
----------------------

The script was run once on an activity file cut short in the middle of a
line, once on one cut at a line end, once on a missing activity file and
once on a power table cut short. Each run failed as it must:

.. code-block:: text

   INVENTORY FAIL: build/bad/activity_cut.tcl:126914: cannot read the activity line 'set "::so::activ'
   INVENTORY FAIL: build/bad/activity_lines.tcl: the closing loop that applies the activity is missing, so the file is cut short
   INVENTORY FAIL: activity file build/bad/missing.tcl does not exist
   INVENTORY FAIL: build/bad/instances_cut.tsv: no power for 147582 instances, for example ['FILLER_100_0', 'FILLER_100_1026', 'FILLER_100_1034']

- Only the workload run was counted. Banks that never load on it, such as
  the CORDICs of the path-list control, may load more often in the other
  bench runs (the handover run, for example), which were not counted.
- The counted copy is Yosys's netlist of the RTL, not the RTL itself. It
  passed the locked bench with the same estimate figure.
- The estimate leaves out the rebuilt clock tree (the gate level, its
  balancing buffers and hold repair), the enables' fanout buffers, glitch
  power (the activity has no cell delays), and timing and scan of the gates.
- The power is at the typical corner on release 1.0's routed netlist. No
  derivative was synthesized or placed.
- The script is not run by CI or by ``make``.
