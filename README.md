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
the registers and all eight SRAM macros. The design is about 32,800 logic
cells at `METRIC_WIDTH` = 9, and its layout carries 48 islands of spare
cells for changes in metal.

Three revisions are built, each on the last one's final database: the base
revision (frozen RTL, `ID` 0x5443_4D01), the tone-erasure revision (an RTL
patch and a netlist ECO, `ID` 0x5443_4D02) and the metal revision (the stall
flag `STATUS.RX_STALLED` from spare cells, wires and vias only, `ID`
0x5443_4D03).

![Final layout of the base revision, run 013](runs/images/013_layout_small.png)

## Releases

Each release is named by the commit of its build inputs, from which one
`make signoff` rebuilds it, and by the commit that adds its record
(`runs/signoff.csv`), run records and documents. Tags, where a clone has
them, are not needed.

| Release | Revisions | Build inputs | Record | Run of record | State |
|---|---|---|---|---|---|
| 1.0 | base, tone erasure | `4ae4077` | `3bcd61c` | 011 | both signed off |
| 1.1 | base, tone erasure, metal | `a5416af` | `7e38b15` | 013 | all three signed off |

A release is rebuilt from a fresh clone into an empty build folder:

```
git checkout <record commit>
make signoff NUM_THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record
```

Release 1.1 builds this way from `7e38b15`, the commit of its record, with
the limits and scripts of that commit; its figures are below and in
`runs/013_release.rst`. Release 1.0 builds the same way from `3bcd61c` (its
`make signoff` takes `SIGNOFF_JOBS=8` and runs its two sign-offs one after
the other), and its figures are in `runs/011_release.rst`.

## Release 1.2, in preparation

Release 1.2 is a power recovery of the same three revisions, with the same
function, ports and IDs: a clock tree planned from release 1.1's power by
group (Crediton-TCM Specification, sections 11.2 and 12.2, reviewed in the
Crediton-TCM Design Review, section 6), power recovery after the tree, and
the fixes of the review of release 1.1 (E1 to E4, section 5). Its limits
add two goals: at most 17.6 mW at the workload, and at most 6.7 mW in the
clock network. It is not released yet, and release 1.1 remains the signed-off
release.

Its trial, run 014 (`runs/014_clock_power.rst`), was one `make signoff` from
commit `52d0c89` in a fresh clone. It met both power goals and every timing,
layout and electrical check on all three revisions, and failed on one net
that the extraction split, on two SRAM clocks that routing made late, and
on the pending rows of the goals that it met. Commit `a7d3d8e` repairs the
first two in the ECO stage and drops the rows. The second trial, from
`a7d3d8e`, passed every step of the project and every sign-off check but
two on all three revisions (17.23 / 17.24 / 17.25 mW, 6.12 mW in the clock
network): the port register window, on one register (0.560 ns against
0.5 ns, `u_surv0.wdata_q[0]`), and the record, which the release run
renews. Both now stand in `signoff/pending`. Release 1.2's
own run, one unbroken `make signoff` with `--record` from its build-input
commit, has not been made: the port registers first need a bound of their
own and a third trial.

| Figure, run 014's trial | Release 1.1 (run 013) | Base | Tone erasure | Metal |
|---|---|---|---|---|
| Power at the workload, typical (goal at most 17.6 mW) | 19.52 mW | 17.21 mW | 17.22 mW | 17.22 mW |
| Clock network (goal at most 6.7 mW) | 8.38 mW | 6.10 mW | 6.10 mW | 6.10 mW |
| Clock buffers / clock wires / clock pins, gates and taps | 4.83 / 1.94 / 1.61 mW | 2.79 / 2.04 / 1.27 mW | not split | not split |
| Registers / macros / other logic / hold cells | 4.94 / 3.88 / 2.11 / 0.08 mW | 4.92 / 3.88 / 2.10 / 0.08 mW | not split | not split |
| `core_clk` register skew, slow, project check (target 0.40 ns) | 0.853 ns | 1.177 ns | 1.178 ns | 1.177 ns |
| `core_clk` mean register arrival, slow, project check (target 2.2 ns) | 2.668 ns | 2.724 ns | 2.725 ns | 2.725 ns |
| Sign-off clock latency slow / typ / fast | 2.541 / 1.582 / 1.051 ns | 2.595 / 1.595 / 1.036 ns | 2.595 / 1.596 / 1.037 ns | 2.595 / 1.596 / 1.037 ns |
| Sign-off clock skew; port register skew (at most 0.5 ns) | 0.812; 0.253 ns (func, slow) | 1.121; 0.488 ns | 1.122; 0.489 ns | 1.121; 0.489 ns |
| Setup func slow, hold worst | +0.210, +0.034 ns | +0.090, +0.032 ns | +0.090, +0.032 ns | +0.090, +0.032 ns |
| Cell area | 653,696 um2 | 631,796 um2 | 633,115 um2 | 633,115 um2 |

The power groups are those of `make power-groups` on the base revision's
sign-off folder; the tone-erasure and metal revisions were not split. The
project's clock-tree check failed on the trial's layouts (a split net and
two late SRAM clocks); its figures above are read from its logs, which
print them before the failure lines.

## Release 1.1

Release 1.1 signs off all three revisions. Run 013 (`runs/013_release.rst`)
built them with one `make signoff` from a fresh clone into an empty build
folder, with no stamp set by hand: the base revision to GDS, the
tone-erasure revision on its final database, the metal revision on that
one, the hand-off views of each, the three sign-off runs side by side and
every project check. The three sign-off runs ended:

```
SIGNOFF PASS crediton_tcm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
SIGNOFF PASS crediton_tcm_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
SIGNOFF PASS crediton_tcm_metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record
```

The run did not go through unbroken, and its record says so. It started
from commit `edfa200`; the first hand-off view session stopped on the spare
cells' open outputs, which the view script took for drivers without
parasitics. The run was stopped, the one-script fix pulled into the clone
and `make signoff` started again there; the base revision's flow stages
were taken as built, since their stamps follow the content of their
inputs, which the fix did not touch. That run ended "29 passed, 3 failed":
the metal revision's views, clock-tree check and SRAM hold check stopped on
a tie cell that the metal edit leaves without a load. With those two
scripts fixed (`447d2a8`, `a5416af`), `make metal-build
metal-check-clock-tree metal-check-sram-hold` in the same clone passed. The
sign-off runs, the flow and the other 29 steps were not run again.
`signoff run --release` then passed on the three configurations in that
clone, with the record that release 1.1 commits, every check run and the
figures compared with the record:

```
SIGNOFF PASS crediton_tcm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
SIGNOFF PASS crediton_tcm_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
SIGNOFF PASS crediton_tcm_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
```

The `lock` check was not applicable in that clone; `signoff lock` passes on
this repository.

The figures below are the sign-off command's, from run 013, on its own
extraction with 5% OCV.

| Target | Specification | Base revision | Tone-erasure revision | Metal revision |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks | PASS, 29 checks |
| Testbench, 12 runs, RTL and both netlists | pass | bench 16 of 16, gatesim 24 of 24 | bench 16 of 16 (erasure test), gatesim 24 of 24 | bench 16 of 16 (erasure and stall-flag tests), gatesim 24 of 24 |
| Symbol cadence; receive latency | at most 587; at most 260 cycles | 512; 201 | 512; 201 | 512; 201 |
| Coverage | 90% of lines and branches | 100% / 100% | 100% / 100% | 100% / 100% |
| Mutants | the command's bars | 96.7% of 30, 90% of 20 control | 96.7% of 30, 90% of 20 control | 96.7% of 30, 90% of 20 control |
| Equivalence | final netlist equals its RTL | `equiv` and `rtl` pass, 3,851 registers | `equiv` and `rtl` pass (patched RTL), 3,857 registers | `equiv` and `rtl` pass (patched RTL), 3,858 registers |
| Setup, func, slow / typ / fast | slack at least 0 | +0.210 / +2.260 / +3.086 ns | +0.210 / +2.261 / +3.086 ns | +0.210 / +2.128 / +3.086 ns |
| Setup, shift, slow / typ / fast | slack at least 0 | +4.254 / +6.004 / +6.974 ns | +4.253 / +6.004 / +6.974 ns | +4.253 / +6.004 / +6.973 ns |
| Hold, func and shift, slow / typ / fast | slack at least 0 | +0.055 / +0.052 / +0.034 ns | +0.055 / +0.052 / +0.034 ns | +0.059 / +0.052 / +0.035 ns |
| Setup and hold TNS | 0 | 0 in every mode and corner | 0 | 0 |
| Recovery and removal, worst | slack at least 0 | +2.653 and +0.047 ns | +2.654 and +0.047 ns | +2.652 and +0.047 ns |
| Clock slew, typical corner | 150 ps | 99.7 ps | 99.9 ps | 99.9 ps |
| Clock latency and skew, slow | reported | 2.541 and 0.812 ns | 2.542 and 0.812 ns | 2.542 and 0.811 ns |
| Port register skew | the command's bounds | 0.410 ns | 0.410 ns | 0.408 ns |
| Slew, capacitance, fanout | Liberty and SDC limits | none over | none over | none over |
| Router markers, DRC | 0 | 0; DRC 0 | 0; DRC 0 | 0; DRC 0 |
| LVS, antennas | clean | clean, clean | clean, clean | clean, clean |
| Static IR drop, VDD / VSS | at most 3% | 0.057% (0.682 mV) / 0.069% (0.829 mV) | 0.057% (0.682 mV) / 0.069% (0.829 mV) | 0.057% (0.683 mV) / 0.069% (0.830 mV) |
| Power at the workload, typical | reported | 19.52 mW (clock 8.38, macros 3.90) | 19.53 mW | 19.54 mW |
| Outline | at most 2,070,000 um2, 1.25:1 at 52% | 2,064,751 um2, 1606.56 x 1285.20 um, 52.07% at the floorplan | same (frozen) | same (frozen) |
| Size | about 32,000 cells | 32,830 logic cells; 42,927 placed cells (672 spare), 653,696 um2 | 32,921 logic cells; 43,011 placed cells, 655,004 um2 | 43,011 placed cells, 655,004 um2 (frozen) |
| Spare cells | within 200 um of every cell | 48 islands, 672 cells (432 gates and flops, 144 ties, 96 diodes); worst 178.7 um; 0 used | 0 used | 11 used (9 logic, 2 diodes) |
| Cells changed against the revision before | tone erasure at most 300; metal 0 | n/a | 84 added, 0 moved, resized or removed | 0 added, removed, moved or resized; fill unchanged |
| Layers changed against the revision before | metal: Metal1 to Metal5 and vias only | n/a | n/a | Metal1 to Metal5, Via1 to Via4; base layers and TopMetal1/2 unchanged |

RTL freeze: the RTL of commit `68f918d` is frozen (files under `rtl/`,
unchanged since). The later revisions are patches on it (`eco/`), applied to
copies under `build/eco/` and `build/metal/`; their layouts are scripted
ECOs (`flow/eco_erasure.tcl`, `flow/eco_metal.tcl`).

## What is closed and what is open

Closed: the specification, interface, integration notes and review tables
(`doc/`); the model and vectors; the RTL, testbench, coverage and mutants of
every revision; constraints for `func` and `shift`; the flow from synthesis
to GDS with spare cells, the hand-off views, the tone-erasure ECO and the
metal-only ECO with its changed-mask list; `make signoff` for the three
revisions. The findings of the review of release 1.0 (D1 to D5,
Crediton-TCM Design Review, section 4) each have a fix and a run.

Release 1.2 work: the power goals' lock, the power-group report, the clock
and power plan with its review, the tree and power recovery of the plan, and
the fixes of E1 to E4 are in; run 014's trial met both power goals. Open for
release 1.2:

- Release 1.2 itself: a bound for the port registers (the second trial's
  worst was 0.560 ns from the mean against the sign-off's 0.5 ns), a third
  trial, and then one unbroken `make signoff SIGNOFF_FLAGS=--record` from
  the release's build-input commit, followed by `signoff run --release` on
  the three configurations. `signoff/pending` lists the port register and
  the record, which the release run renews.
- The clock tree plan's skew (0.40 ns) and latency (2.2 ns) targets:
  1.177 and 2.724 ns on the first trial's layout and 1.278 and 2.743 ns on
  the second's, worse than release 1.1's 0.853 and 2.668 ns. Five trees
  were tried; they stand in `signoff/pending`.
- The plan's other tree targets missed on the trial: clock pin slew at the
  slow corner 0.169 ns against 150 ps (the sign-off's typical-corner figure
  is 92.5 ps), and 31 clock nets whose straight line to a load crosses a
  macro (no clock cell stands over one).
- The ECO stage still adds clock buffers: 14 `sg13g2_buf_8` beside register
  clock pins over 0.17 ns of slew at the slow corner, flops that the builder
  hung straight on branch buffers.
- Power in sustained traffic is not computed: the goals are read on the
  whole workload run, whose macros are enabled in 5 to 12% of cycles. About
  0.3 mW of SRAM idle energy (enables held high with `A_MEN` low), estimated
  from the workload's duties, is left for an RTL change.

Open for release 1.1: none of the specification's targets. Weaknesses found,
and what is not done:

- Run 013 is one clone but not one unbroken `make signoff`: two scripts
  failed on the spare cells and the metal revision's tie cell after the
  flow had passed them, and were fixed and rerun in the same clone
  (section "Release 1.1" above). A second unbroken run from the record
  commit has not been made.
- The metal revision's stall flag (a spare flop) and the gates of its set
  and hold logic are on no scan chain: they are tested in functional mode
  only, and the two read gates only through the acknowledge register. The
  spare flops are off the chains by design.
- The spare islands cover the core at 180 um by sample points, so the worst
  cell lies at 178.7 um from its nearest spare; 13 of the 48 islands sit in
  a channel or in front of a macro pin edge, where no other site reaches.
- The clock-tree builder still does not see the macros. Clock gates are
  cloned for sinks that a macro separates (39 on run 013's placement, 46 on
  run 014's with groups split again at macros), and the ECO moves clock pins
  that stay over 0.9 ns late, which it did not need to in runs 013 and 014.
- The ECO stage's run time in run 013 was about that of run 011 (1,018 s
  against 995 s), though it changed far fewer cells. It now skips a round
  whose mode found nothing on the same database (853 s in run 014's trial,
  for 157 cells).
- The flow's slow and fast SPEF files scale the capacitance of one
  extraction by 1.12 and 0.88, the factors that the sign-off tool's own
  SPEF headers showed; resistance is not scaled.
- A second mutant draw (`--seed 2`) caught 23 of 30, the survivors in base
  logic (run 009); the sign-off's own draw passes its bars.
- The tone-erasure and metal edits read the structure of the base netlist
  round the registers that they change, and stop with an error on a
  structure that they do not know.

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
| `make signoff` | the three revisions: the flow to GDS and the base revision's views, the tone-erasure ECO and its views, the metal ECO with its views and changed-mask list; then the three `signoff run`s side by side (`SIGNOFF_JOBS` each) while every check of the project's own runs; fails where one step fails |
| `make ci-flow` | flow through placement, then the floorplan, flow and SRAM-input checks and `signoff run --early` |
| `make check-clock-tree`, `check-sram-hold`, `check-tm2`, `check-scan`, `check-xprop`, `check-views-sdc` | the project's own checks of the final layout, netlist and views (`checks/README.rst`) |
| `make eco-rtl`, `eco-tb`, `eco-synth` | the tone-erasure revision's RTL and testbench, patched into `build/eco/`, and its synthesis |
| `make eco-layout`, `eco-count`, `eco-signoff` | the tone-erasure ECO on the base revision's final database (`BASE_DB`), its cell count against the base, and its sign-off (`signoff/crediton_tcm_eco.toml`) |
| `make eco-build`, `eco-views` | the revision's synthesis, layout (rerun when its scripts or the base's final stage change) and hand-off views in `build/eco/views/` |
| `make eco-check-clock-tree`, `eco-check-sram-hold`, `eco-check-tm2`, `eco-check-scan`, `eco-check-xprop`, `eco-check-spare-cells` | the project's own checks of the revision's layout and netlist |
| `make metal-rtl`, `metal-tb`, `metal-synth`, `metal-layout`, `metal-build`, `metal-signoff` | the metal revision's RTL and testbench (`build/metal/`), synthesis, metal-only layout on the tone-erasure revision's final database (`ECO_DB`), views and sign-off (`signoff/crediton_tcm_metal.toml`) |
| `make metal-count`, `metal-masks`, `metal-check-*` | cells and fill changed against the tone-erasure revision (none may), the changed-mask list, and the project's checks of the metal revision, among them `metal-check-frozen`, which holds the frozen table's exceptions to the flops that the edit uses |
| `make check-spare-cells`, `changed-masks` | the spare islands and each cell's distance to them; the layers that differ between two GDS files (`checks/README.rst`) |
| `make power-groups POWER_RUN=build/signoff/<name>` | power by group and the clock tree's figures from a sign-off run's final layout, parasitics and workload activity (`flow/power_groups.tcl`) |
| `make clock-picture` | the clock nets over the final layout, as a picture |
| `make congestion-map` | global-route congestion map of the survivor column, or of `MAP_REGION`, with the spare islands |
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
| `flow/` | Yosys and OpenROAD scripts, one per stage, the flow checks, the congestion map and the two ECOs |
| `eco/` | the later revisions' RTL and testbench patches and their make targets |
| `views/` | the metal revision's changed-mask list, generated by `checks/changed_masks.py` |
| `checks/` | the project's own checks of the final netlist and layout |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | runs table and run records |
