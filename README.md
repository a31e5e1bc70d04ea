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

![Final layout of run 009, third pass](runs/images/009_pass3_layout_small.png)

## Status

The design is **not signed off**. Run 009 (`runs/009_closure.rst`) takes the
frozen design through a flow changed for each finding of the review of run
008 (Crediton-TCM Design Review, section 3). Its third pass, in a fresh clone
of commit `fc5b623` with the ECO of commit `eeeb251`, reached a routed,
clean database: the sign-off command's routing, LVS, antenna and electrical
checks pass on it, where run 008 failed all four. It still failed clock
slew, shift-mode port skew and one setup path; the fixes are in commit
`9d3b3e7`, whose closing run (`make signoff` in a fresh clone) had not
finished when this README was written. The figures below are from the run
named in each column.

| Target | Specification | Run 008 | Run 009, third pass | Verdict (run 009) |
|---|---|---|---|---|
| Testbench, 12 runs, RTL | pass | 16 of 16 items | 16 of 16 items, with the spare-bit test (`make ci`, commit `eeeb251`) | pass |
| Symbol cadence | at most 587 cycles | 512 cycles | 512 cycles | pass |
| Receive latency | at most 260 cycles | 201 cycles | 201 cycles | pass |
| Coverage | 90% of lines and branches | 100% | 100% (`make ci`) | pass |
| Mutants | the command's bars | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 (`make ci`) | pass |
| Core clock setup, slow corner | 8.51 ns, slack at least 0 | -4.915 ns, 323 endpoints | -0.074 ns, 1 endpoint (`fft_valid` port path) | **fail** |
| Reset recovery, slow corner | slack at least 0 | -1.252 ns, 157 endpoints | met | pass |
| Hold, every mode and corner | slack at least 0 | -0.016 ns at fast | +0.032 ns worst (func fast) | pass |
| Clock slew, typical corner | 150 ps | 252.6 ps, 50 pins | 411.9 ps, 33 pins (SRAM tap wires) | **fail** |
| Port register skew, shift | 1.2 ns | met | 1.264 ns, 21 registers | **fail** |
| Slew, capacitance, fanout | Liberty and SDC limits | 411 slew, 92 capacitance pins | none over | pass |
| Router markers | 0 | 72 | 0 | pass |
| LVS | clean | 3 shorts | clean | pass |
| Antennas | clean | 1 net (ratio 215) | clean | pass |
| DRC | clean | 0 (density not checked) | not yet run on run 009 | open |
| Static IR drop, power | 3% per rail; reported | 0.057%; 18.08 mW | not yet run on run 009 | open |
| Outline | at most 2,070,000 um2, 1.25:1 at 52% | 2,064,751 um2, 52.07% | 2,064,751 um2, 52.07% | pass |
| Size | about 32,000 cells | 32,838 logic cells | 32,838 logic cells; 42,314 placed after the ECO | pass |

RTL freeze: the RTL of commit `68f918d` is frozen (files under `rtl/`,
unchanged since). The tone-erasure revision is a patch on it (`eco/`).

## What is closed and what is open

Closed: the specification, interface, integration notes and review table
(`doc/`); the bit-exact model and vectors; the RTL of every unit; the
testbench, coverage and mutants; constraints for `func` and `shift`; the
flow from synthesis to GDS with the ECO stage and the hand-off views, and
`make signoff`. Of the review findings of run 008: C1 (no overflow reaches
detailed routing), C2 (margins at global route and an ECO stage that
completes), C3 (a planned reset tree; recovery met), C5 (placement at
density 0.50, timing driven) and C6 (diodes before detailed routing; the
route stages now take about 40 minutes instead of 2 h 18 min).

Open:

- C4, the clock tree: clock slew and shift-mode port skew fail in the third
  pass, from the SRAM clock taps. Commit `9d3b3e7` gives each SRAM clock pin
  its own buffer; its closing run is in progress.
- One setup port path (-0.074 ns) whose budget the flow computed before
  reading the parasitics; fixed in `9d3b3e7`, not yet confirmed.
- DRC, IR drop, power, equivalence and the project's layout checks have not
  yet run on a layout of run 009.
- The tone-erasure ECO: specification, model, vectors, RTL patch and
  testbench are in; the physical ECO, its sign-off and the hand-off of both
  revisions are open.
- Weaknesses: the flow's global-route timing does not model the sign-off's
  slow-corner capacitance, so the routed database needs an ECO of up to
  0.65 ns; a second mutant draw (`--seed 2`) catches 23 of 30, with
  survivors only in base logic; the hand-off views use one extraction at
  every corner.

## Tools

The project needs these tools, installed on the build machine: `signoff`
(the project's sign-off, version 1.6d; only SIGNOFF PASS is signed off),
Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator 5, Icarus Verilog,
KLayout, `tclsh` (the standalone SDC writer of `make views`), the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2` and the OpenROAD flow
platform files in `$FLOW_HOME/platforms/ihp-sg13g2`. Python 3 with NumPy runs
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
| `make -f Makefile -f eco/eco.mk eco-rtl eco-tb` | the tone-erasure revision's RTL and testbench, patched into `build/eco/` |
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
