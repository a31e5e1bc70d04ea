<!-- ======================================================================== -->
<!-- README.md  Crediton-TCM implementation repository                      -->
<!-- ======================================================================== -->

# Crediton-TCM

Crediton-TCM is the trellis-coded DMT modem datapath of an LED-fiber access
transceiver, built flat as `crediton_tcm` on IHP SG13G2 at 117.5 MHz. It
codes framer bits with a 16-state 4D Wei trellis code onto QAM tones of 1 to
12 bits for the IFFT, and decodes FFT tones through a complex FEQ, a
branch-metric unit, a 16-state ACS array, traceback over four survivor banks
and a re-slicer back to framer bits. An APB3 port on its own clock reaches
the registers and all eight SRAM macros. The design is about 32,700 logic
cells at `METRIC_WIDTH` = 9.

![Layout after routing, run 008](runs/images/008_layout_small.png)

## Status

The design is **not signed off**. The first full pass (run 008) reached a
routed database, a GDS and a complete `signoff run` in both modes, and that
run fails on routing, timing and the items listed in `signoff/pending`.
Synthesis to routing of run 008 ran on commit `3668139`, the final views on
`5d18bdd`; the figures below are from that run. `make signoff` ended
`8 passed, 2 failed` (the sign-off command and the clock-tree check).

| Target | Specification | Measured (run 008) | Verdict |
|---|---|---|---|
| Testbench, 12 runs, RTL and both netlists | pass | bench 16 of 16 items, gatesim 24 of 24 | pass |
| Symbol cadence | at most 587 cycles | 512 cycles | pass |
| Receive latency | at most 260 cycles | 201 cycles | pass |
| Coverage | 90% of lines and branches | 100% of lines and branches | pass |
| Mutants | the command's bars | 29 of 30, 18 of 20 control (3 listed survivors) | pass |
| Equivalence | final netlist equals RTL | `equiv` and `rtl` pass | pass |
| Size | about 32,000 cells | 32,838 logic cells at synthesis, 41,159 placed cells after routing | pass |
| Core clock, setup, slow corner with OCV | 8.51 ns, slack at least 0 | WNS -4.915 ns, 323 endpoints | **fail** |
| Reset recovery, slow corner | slack at least 0 | WNS -1.252 ns, 157 endpoints | **fail** |
| Hold, fast corner | slack at least 0 | WNS -0.016 ns, 1 endpoint (func and shift) | **fail** |
| APB clock | 20 ns | met | pass |
| Scan shift mode | 40 ns, 8 chains | setup met; hold as above; chains flushed by `make check-scan` | see hold |
| Clock slew, typical corner | the command's 150 ps | 252.6 ps, 50 of 3,851 clock pins | **fail** |
| Slew and capacitance, slow corner | Liberty limits | 411 pins over slew, 92 over capacitance | **fail** |
| Outline | 1.25:1 at 52% | 1.2500:1 at 52.07%, die 1606.56 x 1285.20 um (2,064,751 um2) | pass |
| Pin placement | buses north, control west | held by `make check-floorplan` | pass |
| Routing layers | signals on Metal1 to Metal5 | pass; 72 router markers left | **fail** |
| Antennas | clean | 1 net at a ratio of 215 (limit 200) | **fail** |
| Static IR drop | at most 3% per rail | 0.057% worst (0.678 mV on VSS), 0.04% on VDD | pass |
| Power at the workload | reported | 18.08 mW at the typical corner | reported |
| DRC | clean | 0 violations (density not checked) | pass |
| LVS | clean | 3 shorts, from the routing markers | **fail** |


RTL freeze: the RTL of commit `68f918d` is frozen (files under `rtl/`,
unchanged since). Later RTL changes need a reason from a report, a review or
a failing test.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), interface
(`doc/interface.rst`), integration notes and review table
(`doc/design_review.rst`); the bit-exact model and vectors; the RTL of every
unit at full size; the testbench with its twelve runs, coverage and mutants;
constraints for `func` and `shift`; the flow from synthesis to GDS with the
hand-off views, and `make signoff`, which runs the sign-off command and the
project's own checks.

Open, with the next work for each (details in `runs/008_full_pass.rst`):

- Routing: the repair on global-route parasitics leaves some nets across
  `u_feq` in the stored guides, the detailed router detours them and
  shorts them to the macro's Metal4 supply pins, and the route stage checks
  the overflow only before that repair. Most of the 72 remaining router
  markers, the 3 LVS shorts and the worst setup paths come from these nets.
  The route stage must check the overflow after the repair and route those
  nets round the macro before detailed routing.
- Timing: setup (-4.915 ns), reset recovery (-1.252 ns), slew and
  capacitance fail on the routed database, and one hold path misses by
  16 ps. The closure stage, which repairs timing on extracted parasitics
  and reroutes, stops in `repair_timing` with `RSZ-0074` on the routed
  database and has not completed a run, so the final views are taken from
  the routed database (`FINAL_FROM=route`, the default for now).
- Clock tree: 50 clock pins near `u_feq` exceed the command's 150 ps of
  slew at the typical corner, and `make check-clock-tree` fails because
  `u_txmap`'s clock pin is 0.072 ns after its earliest neighbouring flop.
- Global routing leaves an overflow of 18 before detailed routing.
- Antennas: one net over the ratio after the flow's two repair rounds.
- The three mutant survivors change no behaviour that the specification
  fixes and are listed in `runs/003_verification.rst`. The tone-erasure
  revision follows base sign-off.

## Tools
## Tools

The project needs these tools, installed on the build machine: `signoff`
(the project's sign-off, version 1.6d; only SIGNOFF PASS is signed off),
Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator 5, Icarus Verilog,
KLayout, the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2` and the OpenROAD flow
platform files in `$FLOW_HOME/platforms/ihp-sg13g2`. Python 3 with NumPy runs
the model.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: model self-test and vectors, `signoff run --only lock,design,bench,coverage,mutants`, `make ci-flow`, and the scan-shift and reset simulations of the placed netlist |
| `make synth`, `floorplan`, `grid`, `place`, `cts`, `route`, `closure`, `final` | flow stages into `build/flow/<stage>/`, rerun when an input's content changes |
| `make final FINAL_FROM=route` | the final views from the routed database, without the closure stage |
| `make signoff` | the flow to GDS, the hand-off views (`make views`), `signoff run` and every check of the project's own; fails where one fails |
| `make ci-flow` | flow through placement, then the floorplan, flow and SRAM-input checks and `signoff run --early` |
| `make check-clock-tree`, `check-sram-hold`, `check-tm2`, `check-scan`, `check-xprop` | the project's own checks of the final layout and netlist (`checks/README.rst`) |
| `make congestion-map` | global-route congestion map of the survivor column |
| `tb/run.sh` | builds the testbench once and runs every run of `design.json` |
| `python3 model/gen_cases.py --out tests/cases` | regenerates the vectors |

`NUM_THREADS` (default 4) pins the thread count of every OpenROAD stage.
`build/` is a work folder; the run records are in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | reference model, vector generator, decoding-loss study |
| `tests/cases/` | generated vectors |
| `constraints/` | SDC per mode, pin-order file |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the flow checks and the congestion map |
| `checks/` | the project's own checks of the final netlist and layout |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | runs table and run records |
