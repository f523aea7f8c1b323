Global-route layer adjustments, stopped in global routing
=========================================================

This run was started beside run ``27`` at 05:39 UTC as a fallback in case
detailed routing of the mended RTL did not converge (run ``26``). It ran
commit a4ee73c, which is not on main: e7d4f66 with global routing leaving
out 65% of Metal2's tracks, 50% of Metal3's and 15% of Metal4's and
Metal5's, where main leaves out 10% of every layer.

Global routing had overflow left to remove with what those adjustments left:

.. code-block:: text

   Metal2     Vertical      1151000        381463          66.86%
   Metal3     Horizontal    1466505        701208          52.19%
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 22/50

The run was stopped at 06:38, in the 22nd of 50 extra iterations, once run
``27``'s first router iteration showed the same course as run ``19``'s,
which routed clean, so that run ``27`` had the cores to itself. Nothing of
this run is in main.
