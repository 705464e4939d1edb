# credit_pacer

`credit_pacer` is the receive-side credit pacing engine of an 800 Gb/s
Ethernet NIC. Senders hold their data until this receiver grants credit. The
engine watches arrival descriptors, divides the receive capacity of each epoch
among the active senders by weighted max-min water-filling, and paces one
256-byte credit grant every two cycles at most to 1,024 senders from a 256-slot
timing wheel. It is one flat ASAP7 block at 900 MHz with nine SRAM macros,
built for a ten-year, 100 C grade. The NIC top places two copies, one per port.

![placed layout](doc/layout.png)

The picture is the placed block of run r05: SRAM macros grey, flops coloured
by unit (grant path red, share engine green, arrival path blue, rate
controller purple, register block yellow), other cells light grey.

The specification is `doc/plan.rst`, the port and register interface
`doc/interface.rst`, the design review `doc/design_review.rst` and the test
plan `doc/verification.rst`. Run records are in `runs/`.

## Status

The design is **not signed off**. Placement meets timing. A first pass through
the clock tree, routing and GDS exists (run r04) but misses timing, clock slew,
skew and routing rules; the next work is listed in that run's record. The
figures below come from the runs named in the table.

| target | required | measured | source |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, derated | 900 MHz (1.111 ns) | met at placement: WNS +21 ps, TNS 0 (estimated wires) | run r05, commit 838ac53 |
| grant rate (`bench_grant_gbps`) | at least 800 Gb/s | 882 | bench workload run on the RTL, commit 5733819 |
| descriptor rate (`bench_descriptor_mhz`) | at least 450 per us | 450 | bench workload run on the RTL, commit 5733819 |
| recompute at `LANES` = 4 | at most 2,112 cycles | 2,091 | bench workload run; 2,091 also with all 1,024 senders active |
| size before scan | about 50,000 instances | 47,697 (kept hierarchy), 41,344 (flat) | synthesis, commit 5733819 |
| starting utilization | 56% | 55.99% | floorplan, run r03 |
| outline | 3:2 rectangle | 172.962 x 115.290 um (not frozen) | floorplan, run r03 |
| SLVT share | at most 25% of cells | 8.4% of synthesized cells | synthesis, run r03 |
| routed timing at SS and FF, extracted | setup and hold met | setup -122 ps, hold -42 ps at FF | run r04, commit 7df430c |
| clock skew | 80 ps | 96 ps (sign-off's figure) | run r04 |
| clock slew | 45 ps at every tree pin | 162 ps at SS (`check_clock_slew.tcl`), 158 ps at TT (sign-off) | run r04 |
| hold buffers | under 8% of cell area | 5.2% | run r04 |
| static IR drop | 2% per rail at SS | 1.90% (estimate: typical-only SRAM views) | run r04 |
| trunks on M6 and M7 only | all trunk wire | 106 of 421 trunk nets have wire off M6 and M7 (`check_clock_trunks.py`) | run r04 |

Sign-off's lock, design, bench, coverage and mutants checks pass, and so does
`--early` on the placed database. On the routed layout of r04, placement,
grid, macros, parasitics, corners, sdc, constrained, exceptions, power and ir
pass, and electrical, slack, clocks and routing fail. Gate-level simulation,
equivalence, structure, crossings, DRC and LVS have not been run, and there is
no `make signoff` yet. The hand-off views (LEF, derated Liberty, pin order,
netlist, SPEF and SDC) are not built yet, and the RTL is not frozen.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout
and Python 3.11, all used where they are installed, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

## Use

    make test          # what CI runs: bench, coverage, mutants, model, four-state check,
                       # lane counts, flow to placement, early sign-off, floorplan check
    make bench         # signoff lock, design and bench checks
    make place         # synthesis, floorplan, scan, pins, power grid, placement
    make gds           # clock tree, routing, extraction and GDS after placement
    make layout-checks # the targets sign-off does not measure, on the final database

The test command is `make test`. Results go to `build/`, which should be a
link to a folder outside the checkout.
