# credit_pacer

`credit_pacer` is the receive-side credit pacing engine of an 800 Gb/s
Ethernet NIC. Senders hold their data until this receiver grants credit. The
engine watches arrival descriptors, divides the receive capacity of each epoch
among the active senders by weighted max-min water-filling, and paces one
256-byte credit grant every two cycles at most to 1,024 senders from a 256-slot
timing wheel. It is one flat ASAP7 block at 900 MHz with nine SRAM macros,
built for a ten-year, 100 C grade. The NIC top places two copies, one per port.

![routed layout](doc/layout.png)

The picture is the routed block of run r20, the release run: SRAM macros
grey, flops coloured by unit (grant path red, share engine green, arrival
path blue, rate controller purple, register block yellow), other cells light
grey, and the clock trunks on M6 and M7 black.

The specification is `doc/plan.rst`, the port and register interface
`doc/interface.rst`, the integration notes `doc/integration.rst`, the design
review `doc/design_review.rst` and the test plan `doc/verification.rst`. Run
records are in `runs/`.

## RTL freeze

The RTL is frozen at commit 5733819. The outline is frozen with it: a die of
173.556 x 115.830 um (20,103.0 um2, 3:2) and a core of 171.396 x 113.670 um
(19,482.6 um2), which the floorplan step derives for 56% starting
utilization (55.99%). A later change to `rtl/` needs a reason from a report,
a review or a failing test, given in its commit. A register stage in the
share engine was tried after release 1.0 and taken out again (runs r13a and
r14, review row C6).

## Status

Release 1.2 is run r20: `make signoff RECORD=--record` from an empty flow
folder in a clean clone at commit fe9d8bd. The design is **not signed
off**: the own trunk check fails on 2 of 199 trunk nets. Every check of
the sign-off command passes on the design. Sign-off ended with SIGNOFF
FAIL, 27 checks passed, because `ir` still carried the pending row of
release 1.1 (the drop itself passed, 1.52%) and `rebuilt` compared the
views of release 1.1. Both are renewed after the run.
`signoff run signoff/credit_pacer.toml --release` on the same build at
commit 760655f, with the views and `runs/signoff.csv` from it and the IR row
removed, gave SIGNOFF PASS with 30 checks passed (run r20). Only the trunk
row of the own checks stays open.

Release 1.2 closes static IR drop. The wheel drew its 11.1 mA through M8
from two M9 pin straps 10.8 um apart. M9 now runs at a 5.4 um pitch, and
the drop fell from 2.02% to 1.52% (specification, section on the power
grid, and run record r17). The trunk stage now leaves every trunk on M6 and M7: trunk cells are
moved clear of the M5 stripes, the blockage's windows sit on the pins'
access points, and a trunk that steps through another trunk's window is
routed again alone. The routing stage and the first ECO round still
reroute two of them.

What passed in r20: function (bench, coverage, mutants, gate-level
simulation of both netlists, equivalence), crossings, placement, the macros,
the power grid, static IR drop, routing with 0 markers, DRC beyond the stock
rules, LVS, power, the constraints and their exceptions, setup and hold in
both modes at every corner, the port skew, the clock slew and the slew and
capacitance limits. The own checks pass but the trunk check: scan shift
through every chain, the four-state run, clock slew at every pin, corner and
mode, skew, hold buffers, SLVT, utilization, capacitance, the model check
(every arc of the six models against the block) and the two-copy check (R0
and MY abstracts on the top's tracks).

Open item, in `signoff/pending` with its figure:

| item | figure (run r20) | cause |
|---|---|---|
| trunks (own check) | 2 of 199 trunk nets: `clknet_clk_tap_52` with 2.54 um and `clknet_clk_tap_3` with 0.87 um of M5 | The trunk stage leaves 0 failing. The routing stage and the first ECO round reroute these two while they mend their neighbours, and holding the trunks through those routes hid 347 spacing violations from the router (run r18). |

Timing figures are at SS 0.63 V 100 C with the long-life derates and 5% OCV
unless a row says otherwise. Paths through the SRAMs, power and IR drop rest
on the typical-only SRAM views and are estimates.

| target | required | measured | source |
|---|---|---|---|
| setup at 900 MHz (1.111 ns), SS, extracted | slack at least 0 | +25.2 ps (`init_done` to `u_arrival.u_arrival_bank[3].u_ctrl.entry[19]`), TT +241.4 ps, FF +326.3 ps | sign-off, run r20 |
| setup, scan shift | slack at least 0 | +845.3 ps SS | sign-off, run r20 |
| hold, function | slack at least 0 | +22.0 ps SS (`active[1007]` to `active[847]`), +12.9 ps TT, +5.4 ps FF (`share_rdata[0]` to `share_rdata[2]`) | sign-off, run r20 |
| hold, scan shift | slack at least 0 | +19.7 ps SS, +12.9 ps TT, +3.3 ps FF (`rst_n` to `u_core_reset.stage1`) | sign-off, run r20 |
| grant rate (`bench_grant_gbps`) | at least 800 Gb/s | 882 | sign-off bench, run r20 |
| descriptor rate (`bench_descriptor_mhz`) | at least 450 per us | 450 | sign-off bench, run r20 |
| recompute at `LANES` = 4 | at most 2,112 cycles | 2,091 | sign-off bench, run r20 |
| coverage | 90% of lines and branches | 99.37% lines, 98.66% branches | sign-off, run r20 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | sign-off, run r20 |
| gate-level simulation, equivalence, RTL match, structure, crossings | pass | pass | sign-off, run r20 |
| size before scan | about 50,000 instances | 47,697 (kept hierarchy, run r03), 41,335 (flat, run r20) | synthesis |
| outline | at most 20,103.0 um2 | 20,103.0 um2 | sign-off goal, run r20 |
| starting utilization | 56% | 55.99% | `check_targets.tcl`, run r20 |
| clock skew | 80 ps | sign-off's `clock_skew_ns` 32.9 ps; `check_targets.tcl` over the timing paths: 74.6 ps (`clk` setup at SS, `u_share.spill_valid` to gate `_72159__split16`), 56.9 ps hold at SS, 45.8 ps setup and 34.0 ps hold at FF | run r20 |
| port skew | 5% of the period | 12.9 ps at SS | sign-off, run r20 |
| clock slew | 45 ps at every tree pin | 40.0 ps at SS (`u_arrival.u_arrival_bank[3].u_ctrl.entry[11]`), 32.6 ps TT, 31.2 ps FF; sign-off's TT figure 28.6 ps | `check_clock_slew.tcl`, run r20 |
| data slew | 70 ps | no pin over | sign-off, run r20 |
| capacitance | 80% of Liberty | worst 20.7% (FF, `_72102_/GCLK`) | `check_targets.tcl`, run r20 |
| hold buffers | under 8% of cell area | 2.37% | `check_targets.tcl`, run r20 |
| SLVT | at most 25% of cells | 5.37% | `check_targets.tcl`, run r20 |
| static IR drop | 2% per rail at SS, 1.8% design target | 1.52% VDD, 1.51% VSS at the wheel macro, 9.6 mV (estimate) | sign-off, run r20 |
| power | | 58.4 mW at SS, 47.5 mW of it the SRAMs (estimate) | sign-off, run r20 |
| trunks on M6 and M7 only | all trunk wire | 2 of 199 trunk nets with segments off M6 and M7 | `check_clock_trunks.py`, run r20 |
| routing, DRC, LVS | clean | 0 route markers, DRC 0 markers beyond the stock rules, LVS pass | sign-off, run r20 |
| timing models | every arc within 1 ps or 1% | pass at SS, TT and FF, 984 arcs a corner, worst 0.000 ps | `check_model.tcl`, run r20 |
| two copies at the top | every pin on a track, R0 and MY | pass | `tests/top/run.sh`, run r20 |
| scan shift, four-state run | every chain, no unknown control output | pass, 8 of 8 chains | `tests/scan`, `tests/xcheck`, run r20 |

The static drop splits between the block and the top's grid as the
integration notes give it: the block is designed for 1.8% a rail and
measures 1.52% and 1.51%, so the top's grid up to the block's M9 straps
may take 0.2% of the 2% by the design split, and 0.48% by this release's
figure.

The block is one level, with no hardened partition, so flat timing across a
hierarchy does not apply.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD and its `sta`, Verilator 5, Icarus Verilog
13, KLayout and Python 3.11, all used where they are installed, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. OpenROAD's
`report_clock_skew` adds a pair's reconvergence credit to its hold skew
where the hold check subtracts it, so the skew check does not use its
figure and measures skew over the launch and capture pairs of the timing
paths instead (test plan, layout checks); it prints `report_clock_skew`'s
figure beside its own for comparison.

## Use

    make test          # what CI runs: bench, coverage, mutants, pick checks, model,
                       # four-state check, lane counts, and beside them the flow to
                       # placement, early sign-off and the floorplan check
    make bench         # signoff lock, design and bench checks
    make place         # synthesis, floorplan, scan, pins, power grid, placement
    make gds           # clock tree, routing, ECO, extraction and GDS after placement
    make views         # hand-off views in build/flow/views
    make layout-checks # the targets sign-off does not measure, on the final database
    make check-model   # every arc of the timing models against the block
    make check-top     # two copies of the abstract on the top's tracks
    make signoff       # everything from an empty flow folder, the sign-off command
                       # and the own checks (RECORD=--record renews runs/signoff.csv)

The test command is `make test`. Results go to `build/`, which should be a
link to a folder outside the checkout.
