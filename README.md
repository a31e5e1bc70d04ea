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

![Final layout of run 009](runs/images/009_layout_small.png)

## Status

The base revision and the tone-erasure revision are **signed off** by the
sign-off command (run 010 for the latter). For the base, `make signoff` in
a fresh clone, on commit `878e3e2`, ended `SIGNOFF PASS crediton_tcm: 28 passed` (run 009,
`runs/009_closure.rst`). Of the project's own checks in the same run, 9
passed and one failed: `check-clock-tree` finds 7 SRAM clock pins over
150 ps of slew at the fast corner (worst 0.230 ns), a bound that the project
sets on every clock pin and that the sign-off applies to register pins only;
it stands in `signoff/pending`. The figures below are from that run, on the
sign-off command's own extraction with 5% OCV.

| Target | Specification | Run 008 | Run 009 (closing run) | Verdict |
|---|---|---|---|---|
| Testbench, 12 runs, RTL and both netlists | pass | 16 of 16 items | bench 16 of 16, gatesim 24 of 24 | pass |
| Symbol cadence | at most 587 cycles | 512 | 512 | pass |
| Receive latency | at most 260 cycles | 201 | 201 | pass |
| Coverage | 90% of lines and branches | 100% | 100% of lines and branches | pass |
| Mutants | the command's bars | 29 of 30, 18 of 20 | 96.7% of 30, 90% of 20 control | pass |
| Equivalence | final netlist equals RTL | pass | `equiv` and `rtl` pass | pass |
| Setup, func, slow / typ / fast | slack at least 0 | -4.915 / +0.940 / +2.905 ns | +0.066 / +1.904 / +2.794 ns | pass |
| Setup, shift, slow / typ / fast | slack at least 0 | +0.412 / +3.864 / +5.741 ns | +4.172 / +5.995 / +6.962 ns | pass |
| Hold, func, slow / typ / fast | slack at least 0 | +0.041 / +0.030 / -0.016 ns | +0.171 / +0.086 / +0.030 ns | pass |
| Hold, shift, slow / typ / fast | slack at least 0 | +0.041 / +0.030 / -0.016 ns | +0.174 / +0.095 / +0.031 ns | pass |
| Recovery and removal | slack at least 0 | -1.252 ns, 157 endpoints | met (in the slack check) | pass |
| Clock slew, typical corner | 150 ps | 252.6 ps | 123.8 ps | pass |
| Clock latency and skew, slow | reported | 2.524 and 0.945 ns | 2.745 and 1.242 ns | reported |
| Port register skew | the command's bounds | met | 0.883 ns, within bounds | pass |
| Slew, capacitance, fanout | Liberty and SDC limits | 411 slew, 92 capacitance pins | none over | pass |
| Router markers, DRC | 0 | 72 markers; DRC 0 | 0 markers; DRC 0 | pass |
| LVS | clean | 3 shorts | clean | pass |
| Antennas | clean | 1 net | clean | pass |
| Static IR drop, VDD / VSS | at most 3% | 0.04% / 0.057% | 0.05% (0.654 mV) / 0.06% (0.733 mV) | pass |
| Power at the workload, typical | reported | 18.08 mW | 18.62 mW (clock 7.46, macros 3.90) | reported |
| Outline | at most 2,070,000 um2, 1.25:1 at 52% | 2,064,751 um2 | 2,064,751 um2, 1606.56 x 1285.20 um, 52.07% at the floorplan | pass |
| Size | about 32,000 cells | 32,838 logic cells | 32,830 logic cells; 42,289 placed cells, 640,744 um2 (61.2%) | pass |
| Own check: clock tree | every clock pin under 150 ps at the fast corner | fail | 7 SRAM clock pins over (0.230 ns) | **fail** |

RTL freeze: the RTL of commit `68f918d` is frozen (files under `rtl/`,
unchanged since). The tone-erasure revision is a patch on it (`eco/`).

## What is closed and what is open

Closed: the specification, interface, integration notes and review table
(`doc/`); the bit-exact model and vectors; the RTL of every unit; the
testbench, coverage and mutants; constraints for `func` and `shift`; the
flow from synthesis through global route, detailed route and the ECO stage
to GDS, with the hand-off views, and `make signoff`; the sign-off of the base
revision. Every finding of the review of run 008 (C1 to C6) has a fix and a
run that shows it.

Open:

- The project's clock-tree check on the SRAM clock pins (7 pins at up to
  0.230 ns at the fast corner), listed in `signoff/pending`.
- The tone-erasure revision (`runs/010_tone_erasure.rst`) is signed off by
  its own configuration (`SIGNOFF PASS crediton_tcm_eco: 29 passed`, with
  `--record`): its ECO ran on the signed-off base database with 85 cells
  added and none moved, and equivalence, the frozen items and slack at every
  corner pass. It was run with the `eco-*` targets, not yet by
  `make signoff`; its hand-off views are not built, and release 1.0 is open.
- Weaknesses: the flow's global-route timing does not model the sign-off's
  slow-corner capacitance, so the routed database needs an ECO of up to
  1.4 ns; the clock tree builder does not see the macros, and the ECO
  mends the long branches it leaves with buffers; a second mutant draw
  (`--seed 2`) catches 23 of 30, with survivors only in base logic; the
  hand-off Liberty and SPEF views use one extraction at every corner.

## Tools

The project needs these tools, installed on the build machine: `signoff`
(the project's sign-off, version 1.6d; only SIGNOFF PASS is signed off),
Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator 5, Icarus Verilog,
KLayout, `tclsh` (the standalone SDC writer of `make views`), the IHP
SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2` and the OpenROAD flow platform files in `$FLOW_HOME/platforms/ihp-sg13g2`. Python 3 with NumPy runs
the model.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: model self-test and vectors, `signoff run --only lock,design,bench,coverage,mutants`, `make ci-flow`, and the scan-shift and reset simulations of the placed netlist |
| `make synth`, `floorplan`, `grid`, `place`, `cts`, `groute`, `droute`, `eco`, `final` | flow stages into `build/flow/<stage>/`, rerun when an input's content changes |
| `make final FINAL_FROM=droute` | the final views from the routed database, without the ECO stage |
| `make signoff` | the flow to GDS, the hand-off views (`make views`), `signoff run` and every check of the project's own; fails where one fails |
| `make ci-flow` | flow through placement, then the floorplan, flow and SRAM-input checks and `signoff run --early` |
| `make check-clock-tree`, `check-sram-hold`, `check-tm2`, `check-scan`, `check-xprop`, `check-views-sdc` | the project's own checks of the final layout, netlist and views (`checks/README.rst`) |
| `make eco-rtl`, `eco-tb`, `eco-synth` | the tone-erasure revision's RTL and testbench, patched into `build/eco/`, and its synthesis |
| `make eco-layout`, `eco-count`, `eco-signoff` | the tone-erasure ECO on the base revision's final database (`BASE_DB`), its cell count against the base, and its sign-off (`signoff/crediton_tcm_eco.toml`) |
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
| `flow/` | Yosys and OpenROAD scripts, one per stage, the flow checks, the congestion map and the tone-erasure ECO |
| `eco/` | the tone-erasure revision's RTL and testbench patches and their make targets |
| `checks/` | the project's own checks of the final netlist and layout |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | runs table and run records |
