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

![Final layout of the base revision, run 011](runs/images/011_layout_small.png)

## Release 1.0

Release 1.0 is the commit tagged `v1.0`: commit `4ae4077` with the record of
run 011 (`runs/signoff.csv`), its run records and documents added, and no
other change. Both revisions are **signed off**. One `make signoff` from a
fresh clone of `4ae4077` into an empty build folder, with no stamp set by
hand (run 011, `runs/011_release.rst`), built the base revision to GDS and,
on its final database, the tone-erasure revision, with the hand-off views of
both, and ended:

```
SIGNOFF PASS crediton_tcm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
SIGNOFF PASS crediton_tcm_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
18 passed, 0 failed
```

The 18 steps are the two sign-off runs, the revision's build and cell
count, and every project check on both revisions (floorplan, free sinks,
SRAM inputs, clock tree, SRAM hold, TopMetal2 and its cases, scan shift,
four-state reset). `signoff run --release` then passed on both
configurations in that clone, with the record that `v1.0` adds, every check
run and the figures compared with the record:

```
SIGNOFF PASS crediton_tcm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
SIGNOFF PASS crediton_tcm_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
```

The `lock` check was not applicable in that clone; `signoff lock` passes on
this repository. The figures below are the sign-off command's, from run
011, on its own extraction with 5% OCV.

| Target | Specification | Base revision | Tone-erasure revision | Verdict |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 28 checks passed | PASS, 29 checks passed | pass |
| Testbench, 12 runs, RTL and both netlists | pass | bench 16 of 16, gatesim 24 of 24 | bench 16 of 16 (erasure test), gatesim 24 of 24 | pass |
| Symbol cadence | at most 587 cycles | 512 | 512 | pass |
| Receive latency | at most 260 cycles | 201 | 201 | pass |
| Coverage | 90% of lines and branches | 100% / 100% | 100% / 100% | pass |
| Mutants | the command's bars | 96.7% of 30, 90% of 20 control | 96.7% of 30, 90% of 20 control | pass |
| Equivalence | final netlist equals its RTL | `equiv` and `rtl` pass | `equiv` and `rtl` pass (patched RTL) | pass |
| Setup, func, slow / typ / fast | slack at least 0 | +0.040 / +2.021 / +2.796 ns | +0.045 / +2.020 / +2.796 ns | pass |
| Setup, shift, slow / typ / fast | slack at least 0 | +4.205 / +5.970 / +6.971 ns | +4.204 / +5.970 / +6.972 ns | pass |
| Hold, func, slow / typ / fast | slack at least 0 | +0.154 / +0.087 / +0.035 ns | +0.154 / +0.087 / +0.036 ns | pass |
| Hold, shift, slow / typ / fast | slack at least 0 | +0.167 / +0.102 / +0.035 ns | +0.170 / +0.102 / +0.036 ns | pass |
| Recovery and removal | slack at least 0 | recovery +2.155, removal +0.319 ns (worst) | recovery +2.168, removal +0.319 ns (worst) | pass |
| Clock slew, typical corner | 150 ps | 127.6 ps | 127.6 ps | pass |
| Clock latency and skew, slow | reported | 2.596 and 1.092 ns | 2.598 and 1.091 ns | reported |
| Port register skew | the command's bounds | 0.751 ns, within bounds | 0.749 ns, within bounds | pass |
| Slew, capacitance, fanout | Liberty and SDC limits | none over | none over | pass |
| Router markers, DRC | 0 | 0 markers; DRC 0 | 0 markers; DRC 0 | pass |
| LVS | clean | clean | clean | pass |
| Antennas | clean | clean | clean | pass |
| Static IR drop, VDD / VSS | at most 3% | 0.047% (0.566 mV) / 0.051% (0.617 mV) | 0.047% (0.567 mV) / 0.051% (0.617 mV) | pass |
| Power at the workload, typical | reported | 18.60 mW (clock 7.44, macros 3.90) | 18.61 mW (clock 7.44, macros 3.90) | reported |
| Outline | at most 2,070,000 um2, 1.25:1 at 52% | 2,064,751 um2, 1606.56 x 1285.20 um, 52.07% at the floorplan | same (frozen) | pass |
| Size | about 32,000 cells | 32,830 logic cells; 42,413 placed cells, 641,929 um2 (61.3%) | 32,921 logic cells; 42,498 placed cells, 643,265 um2 | pass |
| ECO cells added or moved | at most 300 | n/a | 85 added, 0 moved, 0 resized, 0 removed | pass |

RTL freeze: the RTL of commit `68f918d` is frozen (files under `rtl/`,
unchanged since). The tone-erasure revision is a patch on it (`eco/`),
applied to a copy under `build/eco/`, and its layout is a scripted ECO on
the base revision's final database (`flow/eco_erasure.tcl`).

## What is closed and what is open

Closed: the specification, interface, integration notes and review table
(`doc/`); the bit-exact model and vectors; the RTL of every unit; the
testbench, coverage and mutants; constraints for `func` and `shift`; the
flow from synthesis through global route, detailed route and the ECO stage
to GDS, with the hand-off views; the tone-erasure ECO with its views; and
`make signoff` for both revisions. Every finding of the review of run 008
(C1 to C6) has a fix and a run that shows it. `signoff/pending` is empty.

Open: none of the specification's targets. Weaknesses found, and what is
not done:

- Setup at the slow corner is met by +0.040 ns (base) and +0.045 ns
  (tone erasure), thin on an 8.51 ns clock. The flow's global-route timing
  does not model the sign-off's slow-corner capacitance, so detailed
  routing ends at -0.244 ns on the flow's corner parasitics and the ECO
  stage (four rounds, 995 s) closes it.
- The clock tree builder does not see the macros. The ECO mends what it
  leaves: buffers beside 61 slow clock pins and a clock gate's clock pin
  behind `u_feq`, and delay cells in front of two SRAM clock pins whose
  lead over their neighbours grew past 0.60 ns after the tap was chosen.
  The fanout trees that repair builds at placement do not see them either;
  the ECO resized 19 of their buffers that drove wires round a macro.
- The flow's slow and fast SPEF files scale the capacitance of one
  extraction by 1.12 and 0.88, the factors that the sign-off tool's own SPEF
  headers showed; resistance is not scaled.
- A second mutant draw (`--seed 2`) caught 23 of 30, the survivors in base
  logic (run 009); the sign-off's own draw passes its bars.
- The tone-erasure edit (`flow/eco_erasure.tcl`) reads the structure of the
  base netlist round the coset-distance registers; on a base whose repair
  buffers them in a way it does not know it stops with an error, as it did
  in run 011's first attempt.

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
| `make signoff` | both revisions: the flow to GDS, the hand-off views (`make views`), `signoff run` on `signoff/crediton_tcm.toml` and every check of the project's own; then the tone-erasure ECO on that layout, its views (`make eco-views`), `signoff run` on `signoff/crediton_tcm_eco.toml`, its cell count and its own checks; fails where one step fails |
| `make ci-flow` | flow through placement, then the floorplan, flow and SRAM-input checks and `signoff run --early` |
| `make check-clock-tree`, `check-sram-hold`, `check-tm2`, `check-scan`, `check-xprop`, `check-views-sdc` | the project's own checks of the final layout, netlist and views (`checks/README.rst`) |
| `make eco-rtl`, `eco-tb`, `eco-synth` | the tone-erasure revision's RTL and testbench, patched into `build/eco/`, and its synthesis |
| `make eco-layout`, `eco-count`, `eco-signoff` | the tone-erasure ECO on the base revision's final database (`BASE_DB`), its cell count against the base, and its sign-off (`signoff/crediton_tcm_eco.toml`) |
| `make eco-build`, `eco-views` | the revision's synthesis, layout (rerun when its scripts or the base's final stage change) and hand-off views in `build/eco/views/` |
| `make eco-check-clock-tree`, `eco-check-sram-hold`, `eco-check-tm2`, `eco-check-scan`, `eco-check-xprop` | the project's own checks of the revision's layout and netlist |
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
