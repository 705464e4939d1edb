# credit_pacer

`credit_pacer` is the receive-side credit pacing engine of an 800 Gb/s
Ethernet NIC. Senders hold their data until this receiver grants credit. The
engine watches arrival descriptors, divides the receive capacity of each epoch
among the active senders by weighted max-min water-filling, and paces one
256-byte credit grant every two cycles at most to 1,024 senders from a 256-slot
timing wheel. It is one flat ASAP7 block at 900 MHz with nine SRAM macros,
built for a ten-year, 100 C grade. The NIC top places two copies, one per port.

![routed layout](doc/layout.png)

The picture is the routed block of run r22, the release 1.3 run: SRAM
macros grey, flops coloured by unit (grant path red, share engine green,
arrival path blue, rate controller purple, register block yellow), spare
cells cyan, other cells light grey, and the clock trunks on M6 and M7 black.

The specification is `doc/plan.rst`, the port and register interface
`doc/interface.rst`, the integration notes `doc/integration.rst`, the design
review `doc/design_review.rst` and the test plan `doc/verification.rst`. Run
records are in `runs/`.

## RTL freeze

The RTL is frozen at commit 5733819. The outline is frozen with it: a die of
173.556 x 115.830 um (20,103.0 um2, 3:2) and a core of 171.396 x 113.670 um
(19,482.6 um2), which the floorplan step now takes from `CORE_OUTLINE`
(55.99% starting utilization). A later change to `rtl/` needs a reason from
a report, a review or a failing test, given in its commit. A register stage
in the share engine was tried after release 1.0 and taken out again (runs
r13a and r14, review row C6), and so were revision tie cells in release 1.3
(trials r21b to r21d, review row C17).

## Releases

| release | what it is | built by | run |
|---|---|---|---|
| 1.2 | the block without spares | `make signoff` at commit fe9d8bd | r20 |
| 1.3 | the base: release 1.2's RTL with 92 spare groups, hold margin for the top, trunk repair | `make signoff` at commit e170594 or later (RTL of 5733819) | r22 |
| 1.4 | a metal-only change of 1.3: `STATUS.SKIP_SEEN`, `ID` 0x4350_0002 | `make eco-signoff`, which builds 1.3 first, at the same commits | r23 |

## Status

Release 1.3 is run r22, `make signoff RECORD=--record` from an empty build
folder in a clean clone at commit 5985318, moved to commit e170594 before
its final stage (run record r22 says why and what changed). The design is
**not signed off**. The sign-off command ended with SIGNOFF FAIL, 27 checks
passed: `electrical` on two data pins at 72.7 and 71.8 ps against the 70 ps
limit, and `rebuilt` on the views of release 1.2, which are renewed from
this run. The own trunk check fails on 2 of 199 trunk nets. Both misses
stand in `signoff/pending`, so a `--release` run, which allows nothing
open, was not run.

Release 1.3 adds 92 spare groups (1,380 cells, 154.3 um2, 1.75% of the cell
area, specification section on spare cells and integration notes) whose
flops hang on clock-tree leaves, repairs hold with a 9 ps margin in the ECO
rounds so that every register-to-register hold path at FF reads at least
+9.0 ps in both modes, and routes again after the last ECO round each trunk
that left M6 and M7 (4 in r22, 2 cleared).

Release 1.4 is run r23, `make eco-signoff RECORD=--record` in a clean
clone at commit e170594 on r22's build. The change is made in metal only:
42 spare gates and one spare flop from 11 groups (NAND2 17, NOR2 15, INV 5,
XOR2 3, OAI21 1, AOI21 1), 89 nets rerouted, 0 router markers. Release
1.4 is **not signed off**: two of its new paths miss setup at SS,
`resp_rdata[1]` by 47.0 ps and `resp_rdata[0]` by 27.8 ps, because the
XOR2 that changes each ID bit adds about 50 ps to a read data path that
release 1.3 closes with a few picoseconds (run record r23). The other new
paths meet setup at SS and hold at FF in both modes. Its sign-off (SIGNOFF FAIL, 27 passed) passed
`frozen` (cells added, removed, resized and moved all 0, 94 nets rerouted;
base layers, pins, pin order, outline and clock tree kept), `equiv` against the synthesized patched RTL,
`routing`, `lvs`, `crossings`, `bench` and `power`, and failed `slack` on
those two paths and `electrical` on 117 pins at SS, since the patch reads
register outputs over long wires with x1 spares and no spare buffer yet.

Open items, in `signoff/pending` with their figures:

| item | figure (run r22) | cause |
|---|---|---|
| electrical, slew at SS, func and shift | 2 pins over 70 ps: `wire39921/A` 72.7 ps, `_52973_/Y` 71.8 ps | The last ECO round repairs slew on Steiner estimates of the nets it changes, and nothing repairs these two on their extracted wires after it (as in run r18). |
| release 1.4: setup at SS, func | -47.0 ps at `resp_rdata[1]`, 3 endpoints | The XOR2 on each changed ID bit lengthens a read data path that had a few picoseconds to spare. |
| release 1.4: slew at SS and TT | 117 pins over 70 ps at SS (122.3 ps worst), 24 at TT | The patch loads register outputs, which also drive scan inputs, over up to 17 um with x1 spares and no spare buffer. |
| trunks (own check) | 2 of 199 trunk nets: `clknet_clk_tap_45` 1.27 um on M3, `clknet_clk_tap_53` 1.18 um on M5 | The routing stage and the ECO rounds reroute trunks while they mend neighbours (4 in r22). The trunk repair stage cleared 2, and the other 2 leave their fence through a gap not yet found. |

Timing figures are at SS 0.63 V 100 C with the long-life derates and 5% OCV
unless a row says otherwise. Paths through the SRAMs, power and IR drop rest
on the typical-only SRAM views and are estimates.

| target | required | measured | source |
|---|---|---|---|
| setup at 900 MHz (1.111 ns), SS, extracted | slack at least 0 | +11.0 ps (`u_arrival.u_arrival_bank[0].u_ctrl.win_word[0]` to `u_arrival.u_arrival_bank[3].u_ctrl.entry[19]`), TT +296.5 ps, FF +364.6 ps | sign-off, run r22 |
| setup, scan shift | slack at least 0 | +844.5 ps SS | sign-off, run r22 |
| hold, function | slack at least 0; +6 ps at FF design target | +27.8 ps SS, +17.2 ps TT, +9.0 ps FF (`u_grant.u_sched.in_wheel[859]` to `active[471]`) | sign-off, run r22 |
| hold, scan shift | slack at least 0; +6 ps at FF design target | +27.8 ps SS, +17.2 ps TT, +9.0 ps FF (the same path) | sign-off, run r22 |
| grant rate (`bench_grant_gbps`) | at least 800 Gb/s | 882 | sign-off bench, run r22 |
| descriptor rate (`bench_descriptor_mhz`) | at least 450 per us | 450 | sign-off bench, run r22 |
| recompute at `LANES` = 4 | at most 2,112 cycles | 2,091 | sign-off bench, run r22 |
| coverage | 90% of lines and branches | 99.37% lines, 98.66% branches | sign-off, run r22 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | sign-off, run r22 |
| gate-level simulation, equivalence, RTL match, structure, crossings | pass | pass | sign-off, run r22 |
| size before scan | about 50,000 instances | 47,697 (kept hierarchy, run r03), 41,335 (flat, run r22) | synthesis |
| outline | at most 20,103.0 um2 | 20,103.0 um2 | sign-off goal, run r22 |
| starting utilization | 56% | 55.99% | `check_targets.tcl`, run r22 |
| clock skew | 80 ps | sign-off's `clock_skew_ns` 33.6 ps; `check_targets.tcl` over the timing paths: 72.0 ps (`clk` setup at SS, `u_share.spill_valid` to gate `_72159__split16`), 58.9 ps hold at SS | run r22 |
| port skew | 5% of the period | 15.0 ps at SS | sign-off, run r22 |
| clock slew | 45 ps at every tree pin | 39.7 ps at SS (`u_arrival.u_arrival_bank[3].u_ctrl.entry[11]`), 34.3 ps TT, 33.5 ps FF; sign-off's TT figure 28.6 ps | `check_clock_slew.tcl`, run r22 |
| data slew | 70 ps | 2 pins over, 72.7 ps worst (pending) | sign-off, run r22 |
| capacitance | 80% of Liberty | worst 21.0% (FF, `_72102_/GCLK`) | `check_targets.tcl`, run r22 |
| hold buffers | under 8% of cell area | 3.04% (2.37% in r20 with a 5 ps margin) | `check_targets.tcl`, run r22 |
| spare cells | 1 to 2% of cell area (design target) | 1.75%, 1,380 cells in 92 groups | `check_targets.tcl`, run r22 |
| SLVT | at most 25% of cells | 4.65% | `check_targets.tcl`, run r22 |
| static IR drop | 2% per rail at SS, 1.8% design target | 1.52% at the wheel macro, 9.6 mV (estimate) | sign-off, run r22 |
| power | | 58.7 mW at SS, 47.5 mW of it the SRAMs (estimate) | sign-off, run r22 |
| trunks on M6 and M7 only | all trunk wire | 2 of 199 trunk nets with a segment off M6 and M7 (pending) | `check_clock_trunks.py`, run r22 |
| routing, DRC, LVS | clean | 0 route markers, DRC 0 markers beyond the stock rules, LVS pass | sign-off, run r22 |
| timing models | every arc within 1 ps or 1% | pass at SS, TT and FF, 984 arcs a corner, worst 0.000 ps | `check_model.tcl`, run r22 |
| two copies at the top | every pin on a track, R0 and MY | pass | `tests/top/run.sh`, run r22 |
| scan shift, four-state run | every chain, no unknown control output | pass, 8 of 8 chains | `tests/scan`, `tests/xcheck`, run r22 |

The static drop splits between the block and the top's grid as the
integration notes give it. The block is one level, with no hardened
partition, so flat timing across a hierarchy does not apply.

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
    make eco-function  # release 1.4: the patched sources' bench, coverage and mutants
    make eco-signoff   # release 1.4: release 1.3 if needed, the metal-only ECO, its
                       # views, sign-off with signoff/credit_pacer_eco.toml, own checks

The test command is `make test`. Results go to `build/`, which should be a
link to a folder outside the checkout.
