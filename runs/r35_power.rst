r35 power: where release 2.0's power goes
=========================================

Release run r35 reads 58.7 mW at SS on the sign-off workload (sign-off's
``power_mw``, an estimate on the typical-only SRAM views). We broke it down
on r35's own power run, from the per-instance table and the activity that
sign-off wrote for it, with ``make power-breakdown`` (``scripts/power_breakdown.py``
on r35's final database and ``build/signoff/release/power`` of the
``--release`` run at 8214555). The script gives each SRAM's clock pins the
energy of their Liberty view times the simulated toggle rate, and gives the
logic of each unit the unit of the nearest register or SRAM in its fan-out.
Its total equals sign-off's figure.

.. code-block:: text

   SRAM                                              clock pins    other   switch  leakage   stated  enabled cycles
   u_arrival.u_arrival_bank[0].u_ctrl.u_ram.u_macro       2.421    0.005    0.004    0.129    2.000  clk 35.7%
   u_grant.u_grant_bank[0].u_ctrl.u_ram.u_macro           2.421    0.007    0.002    0.129    3.000  clk 23.6%
   u_grant.u_grant_bank[1].u_ctrl.u_ram.u_macro           2.421    0.005    0.002    0.129    3.000  clk 18.8%
   u_grant.u_wheel.u_ram.u_macro                          4.842    0.017    0.003    0.129    2.000  rclk 40.7%, wclk 40.3%
   all SRAMs                                             24.212    0.059    0.025    1.160   22.000

   group                                                  cells internal   switch  leakage    total
   clock                                                   1064    2.783    2.059    0.054    4.896
   register                                                7792    3.350    0.079    0.184    3.613
   logic u_grant.u_sched                                   8540    0.328    0.463    0.031    0.822
   logic u_grant.u_grant_bank                              7774    0.206    0.233    0.047    0.485
   logic u_share                                          11469    0.064    0.061    0.197    0.322
   logic u_arrival.u_arrival_bank                          3607    0.123    0.161    0.026    0.310
   logic u_grant.u_wheel                                   1285    0.103    0.146    0.003    0.252

   total 58.701 mW, of which 22.000 mW is the stated SRAM power; sign-off's power_mw 58.701

Arrival banks 1 to 3 read as bank 0, and grant banks 2 and 3 read 19.2%
and 22.5% enabled. The units left out above draw 0.54 mW together.

Where it goes
-------------

.. list-table:: Release 2.0 at SS on the sign-off workload, run r35 (mW, estimates)
   :header-rows: 1

   * - group
     - power
     - share
   * - SRAM clock pins (10 pins, 2.42 mW each)
     - 24.21
     - 41.2%
   * - stated SRAM power (3 mW per 256x64, 2 mW per 256x32 and the wheel)
     - 22.00
     - 37.5%
   * - SRAM leakage and other pins
     - 1.24
     - 2.1%
   * - clock network (tree buffers and clock gates)
     - 4.90
     - 8.3%
   * - registers
     - 3.61
     - 6.2%
   * - logic, every unit
     - 2.74
     - 4.7%

The views charge 1.345 pJ at each rising and each falling edge of a clock
pin, with no condition on ``ce_in``, ``ren_in`` or ``wen_in``. At 900 MHz
that is 2.42 mW a pin on every cycle. The workload enables the arrival
banks on 35.7% of cycles (the descriptor read-modify-write and the share
engine's lane reads), the grant banks on 18.8 to 23.6% and the wheel's read
and write ports on 40.7% and 40.3%.

Candidate fixes
---------------

.. list-table:: Savings computed from r35's figures, before any flow run
   :header-rows: 1

   * - fix
     - saving
     - taken
   * - gate each SRAM clock pin on its own enable: 2.42 mW x (1 - enabled fraction) a pin
     - arrival 6.23, grant 7.65, wheel 2.88, together 16.76 mW, less about 0.05 mW for ten gates clocked every cycle
     - yes
   * - operand isolation of the share engine's multiplier and reciprocal while no pass runs
     - under 0.32 mW, which is every cell of the share engine's logic, 0.20 mW of it leakage
     - no
   * - gates on register groups below ``ICG_MIN_GROUP``
     - under 3.35 mW, which is every register's internal power, gated or not
     - no

SRAM clock gating alone gives about 2.8 times the 5.9 mW that a 10% cut
(52.8 mW) needs, so the other two are not taken. The expected figure after
the change is about 58.7 - 16.8 = 41.9 mW, if the activity stays as in r35.
The saving rests on the views' clock-pin energy. A compiled memory that
draws less on an edge with its enable low will save less.

Not checked
-----------

The enabled fractions are the static probability of each enable in the
gate-level workload run, from reset to the end of the run, so they include
the initialization sweep. The split of logic by unit is by fan-out and
puts a cell shared by two units in the nearer one.
