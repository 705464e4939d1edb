r15: full rebuild with the new trunk stage, stopped after global routing
=======================================================================

``make signoff RECORD=--record`` at commit 266f390, which adds the trunk
stage of r13g to r14. It ran beside r14 from 00:10 and was stopped at 01:25
in the routing stage, because its netlist was r14's and its global-route
repair moved away from closure in the same way:

.. code-block:: text

   global route: setup -137.9 ps at SS, TNS -10691.1 ps, hold -9.8 ps at FF, 3461 slew and 0 cap violators
   repair round 1: setup -94.2 ps at SS, TNS -12217.7 ps, hold -0.2 ps at FF, 1 slew and 0 cap violators
   repair round 2: setup -91.3 ps at SS, TNS -16973.0 ps, hold -1.5 ps at FF, 0 slew and 0 cap violators
   repair round 3: setup -88.3 ps at SS, TNS -18161.3 ps, hold -1.5 ps at FF, 0 slew and 0 cap violators

The trunk stage took 10 minutes on eight threads and ended with 8 markers.
The trunk check was not run on this database, and r16 carries the same
trunk stage to the end.
