Timing constraints
==================

Jialing-DFE is signed off in two modes, ``func`` and ``shift``, and each mode
has its own SDC file in ``constraints/``. The flow reads a third file,
``jialing_chip.flow.sdc``, that times both modes at once so that placement,
the clock tree and repair see every path that sign-off will judge.

Every signal port passes through an IHP pad, so port budgets count from the
clock edge at the clock's own pin and include the pad and clock tree delays
inside the chip. No budget is taken against the mean register arrival.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift``
   * - ``core_clk``
     - port ``core_clk``
     - 8.47 ns
     - 40 ns
   * - ``fe_clk``
     - port ``fe_clk``
     - 122.07 ns
     - not defined
   * - ``spi_sck``
     - port ``spi_sck``
     - 80 ns
     - not defined
   * - ``out_clk``
     - port ``out_clk``, ``core_clk`` divided by 16
     - 135.52 ns
     - not defined

Every clock has 0.25 ns of setup and 0.05 ns of hold uncertainty. Cell and
net delays are derated by 5%, early and late.

``out_clk`` is a generated clock on the output port rather than on the
divider flop in ``out_tx``. Its edges then include the flop, the pad and the
10 pF load, which is what the board sees next to the data.

In ``shift`` the clock muxes put the ``fe_clk`` and ``spi_sck`` domains on
``core_clk``, so those two pins reach no register and carry no clock.
``out_clk`` is then an ordinary output.

Mode pins
---------

.. list-table::
   :header-rows: 1

   * - Pin
     - ``func``
     - ``shift``
     - Flow
   * - ``test_mode``
     - case analysis 0
     - case analysis 1
     - free, its own paths cut
   * - ``scan_en``
     - case analysis 0
     - free, timed as a tester input
     - free, timed as a scan input

``test_mode`` is a static strap. With ``test_mode`` at 0 the clock muxes pass
the functional clocks and the reset synchronizers drive their domains. With
``test_mode`` at 1 the synchronizers pass ``rst_n`` through, the
``spi_cs_n`` clear is held off and ``scan_out`` follows the chains.

Port budgets
------------

Inputs see a 1.0 ns edge from the board, and every output drives 10 pF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Delay min
     - Delay max
   * - ``fe_frame``, ``fe_valid``, ``fe_data``
     - ``func``
     - ``fe_clk``
     - 4.0 ns in
     - 55.0 ns in
   * - ``spi_mosi``, ``spi_cs_n``
     - ``func``
     - ``spi_sck``
     - 0 ns in
     - 32.0 ns in (40%)
   * - ``spi_miso``
     - ``func``
     - ``spi_sck``
     - 0 ns out
     - 36.0 ns out (45%)
   * - ``out_data``, ``out_valid``
     - ``func``
     - ``out_clk``
     - 0 ns out
     - 61.0 ns out
   * - ``irq``
     - ``func``
     - none
     - 
     - bounded to 16.94 ns
   * - ``rst_n``
     - ``func``
     - none
     - 
     - bounded to 8.47 ns
   * - ``scan_in``
     - ``func``
     - ``core_clk``
     - 0 ns in
     - 2.12 ns in (25%)
   * - every input but the clocks and ``test_mode``
     - ``shift``
     - ``core_clk``
     - 0 ns in
     - 10.0 ns in (25%)
   * - every output
     - ``shift``
     - ``core_clk``
     - 0 ns out
     - 10.0 ns out (25%)

The front-end inputs leave 122.07 - 55 = 67.07 ns for the pad, the ``fe_clk``
tree and the setup of the first register. ``spi_miso`` is launched on the
rising edge of ``spi_sck`` and leaves 80 - 36 = 44 ns for the tree, the
register and the output pad.

``out_tx`` changes ``out_data`` and ``out_valid`` on the core edge at which
``out_clk`` falls, and the board samples them on the next rising edge, eight
core cycles later. The setup budget is therefore 8 x 8.47 = 67.76 ns, of
which the board takes 61 ns. The remaining 6.76 ns covers the difference
between the data and ``out_clk`` paths, which leave the same divider clock
through the same kind of pad. Hold is checked against the next falling edge,
67.76 ns after the sampling edge. Note that this relies on the bus changing
only when ``out_clk`` falls, which the testbench must check.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``set_case_analysis`` on ``test_mode``
     - both
     - selects the mode
   * - ``set_case_analysis`` on ``scan_en``
     - ``func``
     - no flip-flop takes its scan data in functional use
   * - ``set_multicycle_path -setup -start 8`` and ``-hold -start 15`` from
       ``core_clk`` to the output bus
     - ``func``
     - the bus changes only where ``out_clk`` falls (see above)
   * - ``set_max_delay 16.94`` to ``irq``
     - ``func``
     - ``irq`` is a level that the host reads without a clock, and two core
       periods bound its pad
   * - ``set_max_delay 8.47`` from ``rst_n``, hold cut
     - ``func``
     - ``rst_n`` is asynchronous and is released by ``rst_sync`` or by the
       next falling ``spi_cs_n``
   * - ``set_max_delay 8.47 -ignore_clock_latency`` between ``core_clk`` and
       each of ``fe_clk`` and ``spi_sck``, both ways, hold cut
     - ``func``
     - the clocks are unrelated, and one core period keeps the skew among Gray
       pointer bits and held SPI fields below a period of the faster clock
   * - ``set_max_delay 16.94 -ignore_clock_latency`` from ``scan_in`` to
       ``fe_clk`` and ``spi_sck``
     - ``func``
     - a chain that begins on a front-end or SPI flop takes ``scan_in`` on its
       ``SCD`` pin, which ``scan_en`` holds off in this mode, so the path
       carries no data, and two core periods bound it as they bound ``irq``
   * - ``set_max_delay 40.47`` from ``spi_cs_n`` to ``core_clk``
     - ``func``
     - the path into the ``cfg_regs`` synchronizer starts from the 32 ns input
       delay, and one core period is added to it

Every crossing between the input clocks is bounded, never cut, so no clock
groups and no full false paths are used. The structures behind the bounds are
listed as ``[[crossing]]`` entries in ``signoff/jialing_chip.toml``:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - ``fe_fifo`` write and read pointers
     - Gray code, one ``sync_2ff`` per bit
   * - ``fe_fifo`` words
     - read only once the synchronized write pointer shows them
   * - ``fe_rx`` overflow toggle
     - ``sync_2ff`` in ``cfg_regs``
   * - SPI write and read requests
     - ``sync_2ff`` in ``cfg_regs``
   * - SPI address and write data
     - held until the frame ends, taken on the synchronized request
   * - ``spi_cs_n``
     - ``sync_2ff`` in ``cfg_regs``, never reset
   * - ``spi_cs_n`` to the SPI frame logic and its clock gate
     - held in reset with the gate open while high, released with
       ``spi_sck`` low at least half an SPI period before its first rising
       edge
   * - ``cfg_regs`` read value to the SPI shift register
     - settled eight ``spi_sck`` periods before it is loaded
   * - ``rst_n`` and the soft reset bits
     - ``rst_sync`` in the core and front-end domains
   * - ``rst_n`` to the SPI shift logic
     - cleared while low, released by the next falling ``spi_cs_n``

Flow constraints
----------------

``jialing_chip.flow.sdc`` holds the ``func`` clocks, budgets and exceptions
with these changes:

* ``test_mode`` and ``scan_en`` are free, so ``core_clk`` also reaches the
  front-end and SPI flops through the clock muxes and their scan paths get
  hold repair.
* ``scan_en``, ``scan_in`` and ``scan_out`` have the shift budgets of 10 ns
  on ``core_clk``, bounded to 40 ns by ``set_max_delay`` because ``core_clk``
  is timed at 8.47 ns there.
* ``rst_n`` also has a ``core_clk`` input delay of 0 ns with hold kept, so the
  removal checks of the synchronizer bypass are repaired.
* The paths from the functional inputs into ``core_clk`` and from
  ``core_clk`` to ``spi_miso`` exist only because ``test_mode`` is free. The
  front-end and SPI inputs, ``spi_cs_n`` included, keep a ``core_clk`` input
  delay of 0 ns for hold, so that the flow repairs the hold that the shift
  constraints check at their first flops. Their setup against ``core_clk`` is
  cut, except that of ``spi_cs_n``, which stays under its bound into the
  synchronizer.

Expect OpenSTA to warn about registers with several clocks in the flow. That
follows from the free ``test_mode`` and is intended.
