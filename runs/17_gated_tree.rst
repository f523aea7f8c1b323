Placement, clock tree and global route of release 2.0
=====================================================

This run took release 2.0's RTL through placement, scan stitching, the clock
tree and global routing with the release 2.0 flow: clock gates moved beside
their banks before legalization, the tree built for 3 unit gates and 132 bank
gates, and an ``sg13g2_antennanp`` beside each SRAM input ahead of global
routing, with the SRAM inputs' effective gate areas in the antenna repair. It
ran on commit da97e7a at 8 threads and decided that detailed routing could
start.

Placement
---------

The placement stage moved every gate to the middle of the pins that it
clocks before legalization, inner gates first:

.. code-block:: text

   u_core/u_tracker/u_clk_gate/u_cell: moved 719.9 um to the middle of its 566 loads
   135 clock gates moved to the middle of their loads
   WNS -0.058 ns, TNS -0.058 ns at the slow corner, hold -0.286 ns at the fast corner, 71332 cells, 2446148 um2

Timing at placement equals run ``16``'s (ideal clocks, 5% OCV, 0.25 ns of
uncertainty), so moving the gates cost nothing there.

Clock tree
----------

The tree stage found the gates and their nesting from the netlist, gave the
unit gates a branch of their own and kept the bank gates as sinks beside
their banks, then added 340 delay stages to bring the banks' subtrees to the
arrival of the flops beside them:

.. code-block:: text

   3 unit gates and 132 bank gates
   340 delay stages for the bank gates
   WNS -0.167 ns, TNS -0.167 ns at the slow corner, hold 0.050 ns at the fast corner; core flops 2.939 to 3.168 ns (mean 3.029), SRAM pins mean 2.127 ns

Release 1.0's tree gave flops from 2.903 to 3.081 ns (mean 2.992) and SRAM
pins at 1.889 ns. The flop spread grew from 0.178 to 0.229 ns and the
insertion by about 0.09 ns, both read with placement parasitics. The SRAM
pins stay about 1.0 ns ahead of the flop mean, as the macros' internal clock
delay needs.

Global route
------------

.. code-block:: text

   SRAM diodes: 1280 placed, 17.4 um from their pins on average, 189.3 um at most
   Effective gate areas: 764 inputs
   [INFO GRT-0015] Inserted 68 diodes.
   [INFO GRT-0015] Inserted 4 diodes.
   [INFO RSZ-0032] Inserted 182 hold buffers.
   WNS -0.223 ns, TNS -0.349 ns at the slow corner, hold 0.040 ns at the fast corner, 0 congested edges

Release 1.0 gave -0.175 ns and -0.662 ns at global route and closed at
+0.031 ns after routing and its ECO. The worst path here is a shift path: a
scan lockup latch (``scan_lockup_0_33``, open on the falling edge) into the
scan input of ``u_out_tx/out_data[7]``, which now sits behind
``u_out_tx/u_cg_out_data``. The flow's constraints leave ``scan_en`` free at
the functional period, so this half-cycle path is timed there, while the
sign-off modes time it at the shift period or hold it off by case analysis.
The worst functional path is -0.042 ns, in the path-list control
(``win_next[6]`` to ``col_code[2]``). Three antenna repair rounds ended with no
violation, and no edge is congested, so the run went on to detailed routing.

Not run here: detailed routing and every later stage; the strict antenna deck
needs the routed GDS.
