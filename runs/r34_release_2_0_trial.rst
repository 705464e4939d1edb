r34: release 2.0's netlist through the whole flow, ahead of its release run
===========================================================================

r34 carries case (c) of trial r33, release 2.0's netlist on the seeded
placement, from its global route database on to the final database, the
GDS and the views, so that the release run finds the flow's faults before
it starts. It ran ``make gds views`` in the clone of r33's case (c), at
the flow of commit 6cafae5, with ``PNR_THREADS=8`` from the global route's
shift round on. The stages up to the global route ran at 6 threads in r33,
so r34 is a trial and not a release run.

Stages
------

.. list-table:: Worst slack at SS (setup) and FF (hold), extracted from the routed stages on
   :header-rows: 1

   * - stage
     - r34
     - release run r30
   * - first detailed route, extracted
     - setup +10.8 ps, hold -0.3 ps
     - setup +1.4 ps, hold -0.6 ps
   * - first function ECO round, estimated after repair
     - setup +22.7 ps, hold +9.0 ps
     - setup +27.8 ps, hold +9.0 ps
   * - second function ECO round, extracted before repair
     - setup +13.5 ps, hold +7.7 ps
     - setup +11.9 ps, hold +7.1 ps
   * - slew round, extracted
     - setup +18.8 ps, hold +9.0 ps, 0 slew and 0 capacitance violators, 3,837 hold buffers (3.1% of cell area)
     - see record r30
   * - trunk repair
     - 6 trunks off M6 and M7 before, 0 after; 304 router markers added
     - 4 before, 0 after; 69 markers added

The final stage stopped
-----------------------

.. code-block:: text

   marker with no signal net to route again: Lef58CutSpacingTable srcs: net:clknet_clk_tap_13 bbox = (28.6560, 44.3840) - (28.6800, 44.4160) on Layer V5
   Error: final.tcl, 46 final.tcl: 1 router markers name no signal net

One of the 304 markers that the trunk repair added is a cut spacing between
two V5 cuts of the trunk ``clknet_clk_tap_13`` itself, 60 nm from an M3
short between that trunk and the signal net ``_38884__split1_clone2`` at
its tap. The final stage reroutes the signal nets named in the markers and
keeps the trunks' wires, and it stopped on the marker that names no signal
net before it routed anything.

The stage now lets the router repair such a marker in the same call as the
147 signal nets: a marker on a trunk or a supply alone is counted and
printed, the call runs whenever there is a marker, and the stage still
fails on any marker left after it. The trunk check on the final database
holds the trunks to M6 and M7.

The second attempt of the stage then stopped inside the router:

.. code-block:: text

   [ERROR DRT-1231] Pin u_arrival.u_arrival_bank\[2\].u_ctrl.merge_demand\[9\]$_DFFE_PP_/SI does not have access point

This is the access fault that the ECO stages already meet after a change
beside a pin (run r20's first ECO round, record r21). The final stage now routes
through the same procedure as they do (``route_change``): the net on that
pin loses its wire and the route runs again in a new session. The third
attempt removed the wire of ``net50431``, routed in the new session and
ended with 0 markers:

.. code-block:: text

   wire removed for a new access at u_arrival.u_arrival_bank\[2\].u_ctrl.merge_demand\[9\]$_DFFE_PP_/SI: net50431
   router markers after the final reroute: 0
   spare cells joined to the supplies: 1292
   worst slack max 18.79
   worst slack min 8.17

The GDS and the views followed. Sign-off (``signoff run
signoff/credit_pacer.toml -D flow=build/c``) and the own checks (``make -k
layout-checks xcheck check-model check-top``) then ran on r34's final
database and views, with the committed views still release 1.5's:

.. code-block:: text

   FAIL  rebuilt      2 of 9 items passed, 0 s
   SIGNOFF FAIL credit_pacer (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

``rebuilt`` fails because release 2.0's models and spare map differ from
the committed release 1.5 views, as a new base must. Every other check
passed, and so did every own check.

.. list-table::
   :header-rows: 1

   * - figure
     - r34 (release 2.0's netlist)
     - release run r30 (1.5)
   * - setup, func, SS / TT / FF
     - +18.8 / +250.9 / +329.2 ps
     - +9.6 / +297.3 / +364.5 ps
   * - setup, shift, SS / TT / FF
     - +867.2 / +956.6 / +998.1 ps
     - +844.5 / +942.6 / +987.1 ps
   * - hold, func and shift, SS / TT / FF
     - +27.4 / +16.9 / +8.8 ps
     - +27.8 / +17.2 / +9.3 ps
   * - clock slew, worst tree pin at SS (own check)
     - 40.6 ps (``_72895__clone1/CLK``)
     - 39.6 ps
   * - clock skew (own check, clk, SS setup / hold)
     - 70.3 / 61.8 ps
     - 72.1 / 58.8 ps
   * - hold buffers
     - 3.16% of cell area
     - 3.04%
   * - SLVT
     - 5.71% of cells
     - 4.65%
   * - starting utilization
     - 56.17%
     - 55.99%
   * - trunks off M6 and M7
     - 0 of 188
     - 0 of 189
   * - static IR drop (estimate)
     - 1.52%, 9.6 mV
     - 1.52%, 9.6 mV
   * - power at SS (estimate)
     - 58.7 mW
     - 58.7 mW
   * - router markers, DRC beyond stock rules
     - 0, 0
     - 0, 0

Not run
-------

r34 is no release run: it started from r33's global route at 6 threads,
its final stage ran three times with two changes of ``flow/final.tcl``, and
it ran in a clone with uncommitted trial files. Release 2.0's release run
starts from an empty build at the commit that holds both changes.
