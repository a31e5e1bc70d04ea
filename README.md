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

![Placed design, run 006](runs/images/006_place.png)

## Status

The trial netlist is complete: specification, reference model, full RTL,
self-checking testbench, constraints for both modes, and the flow through
placement. The clock-tree stage works and the routing stage runs, but
detailed routing has not converged yet, so no routed database, GDS or full
sign-off run exists. The design is **not signed off**. The figures below are
from commit `68f918d` (run 006) unless a row says otherwise.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Testbench, 12 runs | pass | pass (`signoff --only bench`) | run 006, `68f918d` |
| Symbol cadence | at most 587 cycles | 512 cycles (`FIGURE symbol_cycles`) | bench `workload`, `68f918d` |
| Receive latency | at most 260 cycles | 201 cycles (`FIGURE rx_latency_cycles`) | bench `workload`, `68f918d` |
| Coverage | 90% lines and branches | 100% lines, 100% branches | run 006, `68f918d` |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 control | run 006, `68f918d` |
| Gate-level simulation | every run on both netlists | pass on the synthesized and placed netlists | run 003, `a5be993` |
| Equivalence | netlist equals RTL | `equiv` and `rtl` pass on the placed netlist of run 002E | run 003, RTL of `7c1091b` |
| Size | about 32,000 cells | 32,838 logic cells (W = 9) | run 006, `68f918d` |
| Core clock, slow corner, OCV | 8.51 ns, slack at least 0 | WNS -0.069 ns after placement, +0.004 ns after the clock tree, -0.005 ns (2 endpoints) on global-route parasitics after repair; not routed | run 006, `68f918d` |
| APB clock | 20 ns | met after placement | run 006, `68f918d` |
| Hold, slow and fast corners | slack at least 0 | +0.102 ns slow, +0.021 ns fast on global-route parasitics after repair; not routed | run 006, `68f918d` |
| Scan shift mode | 40 ns, 8 chains | chains stitched (4 in each domain) and flushed by `make check-scan`; not timed | run 006 |
| Outline | 1.25:1 at 52% | 1.2500:1 at 52.07% (die 1606.56 x 1285.20 um) | run 006, `68f918d` |
| Pin placement | buses north, control west | held by the floorplan check | run 006, `68f918d` |
| Routing layers | signals on Metal1 to Metal5 | set in the flow; detailed route stopped at 466 violations | run 004 |
| Static IR drop | at most 3% per rail | not measured at the workload | open |
| DRC, LVS, antennas | clean | not run | open |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), interface
(`doc/interface.rst`), integration notes and review table
(`doc/design_review.rst`); the bit-exact model and vectors; the RTL of every
unit at full size; the testbench with its twelve runs, coverage and mutants;
constraints for `func` and `shift`; the flow through placement with its
checks and `signoff run --early`.

Open: detailed routing. The global route of `68f918d` leaves an overflow
of 30 with setup and hold nearly met (run 006); an earlier detailed route
stopped at 466 violations after eight iterations, nearly all in the junction
east of `u_delay` where the tone channel and both survivor channels meet
(run 004). Then the final
database and GDS, the full sign-off in both modes (DRC, LVS, antennas,
extracted timing at every corner, power and IR drop), shift-mode timing, and
placing the port registers next to their pins. Three mutant survivors change
no behaviour that the specification fixes and are listed in
`runs/003_verification.rst`. RTL freeze has not been declared. The
tone-erasure revision follows base sign-off.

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
| `make ci` | the test command: model self-test and vectors, `signoff run --only lock,design,bench,coverage,mutants`, and `make ci-flow` |
| `make synth`, `floorplan`, `grid`, `place`, `cts`, `route`, `final` | flow stages into `build/flow/<stage>/`, rerun when an input's content changes |
| `make ci-flow` | flow through placement, then the floorplan, flow and SRAM-input checks and `signoff run --early` |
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
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the flow checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | runs table and run records |
