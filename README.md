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

![Final layout of the base revision, run 016 (release 1.3)](runs/images/016_layout_small.png)

## Releases

Each release is named by the commit of its build inputs, from which one
`make signoff` rebuilds it, and by the commit that adds its record
(`runs/signoff.csv`), run records and documents. Tags, where a clone has
them, are not needed.

| Release | Revisions | Build inputs | Record | Run of record | State |
|---|---|---|---|---|---|
| 1.0 | base, tone erasure | `4ae4077` | `3bcd61c` | 011 | both signed off |
| 1.1 | base, tone erasure, metal | `a5416af` | `7e38b15` | 013 | all three signed off |
| 1.2 | base, tone erasure, metal | `338ab7a` | `6496db7` | 015 | all three signed off; replaces 1.1 |
| 1.3 | base, tone erasure, metal | `257fbb3` | `23bf7ae` | 016 | all three signed off under the restored checks; replaces 1.2 |

A release is rebuilt from a fresh clone into an empty build folder:

```
git checkout <record commit>
make signoff NUM_THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record
```

Release 1.3 builds this way from `23bf7ae`, its record commit, without
`SIGNOFF_FLAGS=--record`, since it keeps release 1.2's record; its figures
are below and in `runs/016_release.rst`. Release 1.2 builds the same way
from `6496db7`, and its figures are in `runs/015_release.rst`. Release 1.1
stays buildable the same way from `7e38b15`, the commit of its record,
with the limits and scripts of that commit (its lock has no power goals),
and its figures are in `runs/013_release.rst` and in the integration notes
of that commit. Release 1.0 builds the same way from `3bcd61c` (its `make signoff` takes
`SIGNOFF_JOBS=8` and runs its two sign-offs one after the other), and its
figures are in `runs/011_release.rst`.

Release 1.3 is release 1.2's layout scripts with three sign-off checks
restored so that each can fail (`runs/016_release.rst`, section 2): the
floorplan check holds the outline to the specification's 1.25:1 and 52%,
not to the flow's settings; the tone-erasure and metal revisions' sign-offs
hold TopMetal1 and TopMetal2 frozen and a project check compares the whole
power grid, the Metal5 straps over each SRAM and the macros with the start
database; and a changed macro fails the ECO count. Each restored check was
seen to fail on a wrong input in a scratch copy (`runs/016_release.rst`,
section 3). Its figures equal release 1.2's, and its layouts come from the
same scripts.

Release 1.2's layouts replaced release 1.1's with the same function, ports,
pin order, outline, power grid and revision IDs; its clock tree, placement
and wiring differ, so the masks of the two releases are not interchangeable
(Crediton-TCM Integration Notes, section 11.4).

## Release 1.3

Run 016 (`runs/016_release.rst`) built it with one unbroken `make signoff
NUM_THREADS=8 SIGNOFF_JOBS=4` in a fresh clone of `257fbb3` into an empty
build folder, with no stamp set by hand and no step run again, each
sign-off run comparing its figures with release 1.2's record. It took 169
minutes and ended:

```
SIGNOFF PASS crediton_tcm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
SIGNOFF PASS crediton_tcm_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
SIGNOFF PASS crediton_tcm_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
35 passed, 0 failed
```

`signoff run --release` then ran on the three configurations in that
clone, with the record that release 1.2 commits, and passed (26 minutes):

```
SIGNOFF PASS crediton_tcm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
SIGNOFF PASS crediton_tcm_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
SIGNOFF PASS crediton_tcm_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
```

The `lock` check is not applicable in a clone; `signoff lock` passes on
this repository.

All 47 figures of the record (`runs/signoff.csv`) read the same in run 016
as in run 015, to the record's six digits; the ECO rounds made the same
changes, the final layout picture is pixel for pixel run 015's, and the
metal revision's changed-mask list is the same file. No GDS of run 015 was
kept, so the masks were not compared byte by byte.

## Release 1.2

Release 1.2 is a power recovery of release 1.1's three revisions, with the
same function, ports and IDs: a clock tree planned from release 1.1's power
by group (Crediton-TCM Specification, sections 11.2 and 12.2, reviewed in
the Crediton-TCM Design Review, section 6), power recovery after the tree,
a bound on the port registers in the ECO stage, and the fixes of the review
of release 1.1 (E1 to E4, section 5). Its limits add two goals: at most
17.6 mW at the workload, and at most 6.7 mW in the clock network. Run 015
(`runs/015_release.rst`) built it with one unbroken `make signoff
NUM_THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record` from `338ab7a` in 121
minutes ("33 passed, 0 failed"); `signoff run --release` then passed on the
three configurations (29, 30 and 30 passed). Two trials came first (run
014). A second unbroken `make signoff` from `ab31667` passed with the
record compared (run 015's record, section 10).

## Targets and results

The figures below are the sign-off command's, from run 016 (release 1.3)
and equal to run 015's, on its own extraction with 5% OCV, except where a
row names the project's check or `make power-groups`; the power by group
was read on run 015's layouts.

| Target | Specification | Base revision | Tone-erasure revision | Metal revision |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks |
| Testbench, 12 runs, RTL and both netlists | pass | bench 16 of 16, gatesim 24 of 24 | bench 16 of 16 (erasure test), gatesim 24 of 24 | bench 16 of 16 (erasure and stall-flag tests), gatesim 24 of 24 |
| Symbol cadence; receive latency | at most 587; at most 260 cycles | 512; 201 (workload run) | 512; 201 (workload run) | 512; 201 (workload run) |
| Coverage | 90% of lines and branches | 100% / 100% | 100% / 100% | 100% / 100% |
| Mutants | the command's bars | 96.7% of 30, 90% of 20 control | 96.7% of 30, 90% of 20 control | 96.7% of 30, 90% of 20 control |
| Equivalence | final netlist equals its RTL | `equiv` and `rtl` pass, 3,851 registers | `equiv` and `rtl` pass (patched RTL), 3,857 registers | `equiv` and `rtl` pass (patched RTL), 3,858 registers |
| Setup, func, slow / typ / fast | slack at least 0 | +0.092 / +2.207 / +3.055 ns | +0.092 / +2.207 / +3.055 ns | +0.092 / +2.003 / +3.035 ns |
| Setup, shift, slow / typ / fast | slack at least 0 | +4.423 / +6.094 / +7.033 ns | +4.411 / +6.087 / +7.029 ns | +4.034 / +5.919 / +6.977 ns |
| Hold, func and shift, slow / typ / fast | slack at least 0 | +0.081 / +0.058 / +0.033 ns | +0.081 / +0.058 / +0.033 ns | +0.081 / +0.058 / +0.034 ns |
| Setup and hold TNS | 0 | 0 in every mode and corner | 0 | 0 |
| Recovery and removal, worst | slack at least 0 | +1.296 and +0.061 ns | +1.291 and +0.061 ns | +1.283 and +0.061 ns |
| Clock slew, typical corner | 150 ps | 92.5 ps | 92.5 ps | 92.5 ps |
| Clock latency, slow / typ / fast | reported | 2.613 / 1.608 / 1.046 ns | 2.613 / 1.608 / 1.046 ns | 2.613 / 1.609 / 1.046 ns |
| Clock skew, slow | reported | 1.237 ns | 1.238 ns | 1.237 ns |
| `core_clk` register skew, slow / fast, project check | plan: 0.40 ns at slow | 1.299 / 0.599 ns (pending) | 1.299 / 0.599 ns (pending) | 1.299 / 0.599 ns (pending) |
| `core_clk` mean register arrival, slow / fast, project check | plan: 2.2 ns at slow | 2.743 / 1.098 ns (pending) | 2.744 / 1.099 ns (pending) | 2.744 / 1.099 ns (pending) |
| Port registers, func, slow / typ / fast | 0.5 ns from the mean | 0.420 / 0.338 / 0.284 ns | 0.420 / 0.339 / 0.284 ns | 0.421 / 0.339 / 0.284 ns |
| Slew, capacitance, fanout | Liberty and SDC limits | none over | none over | none over |
| Router markers, DRC | 0 | 0; DRC 0 | 0; DRC 0 | 0; DRC 0 |
| LVS, antennas | clean | clean, clean | clean, clean | clean, clean |
| Static IR drop, VDD / VSS | at most 3% | 0.077% (0.928 mV) / 0.070% (0.837 mV) | 0.077% (0.928 mV) / 0.070% (0.837 mV) | 0.077% (0.928 mV) / 0.070% (0.837 mV) |
| Power at the workload, typical | at most 17.6 mW | 17.239 mW (release 1.1: 19.52) | 17.247 mW | 17.255 mW |
| Clock network power | at most 6.7 mW | 6.127 mW (release 1.1: 8.38) | 6.127 mW | 6.130 mW |
| Power by group, `make power-groups`: clock buffers / clock wires / clock pins, gates and taps | reported | 2.793 / 2.064 / 1.270 mW (release 1.1: 4.828 / 1.944 / 1.605) | 2.793 / 2.064 / 1.270 mW | 2.793 / 2.067 / 1.270 mW |
| Power by group: registers / macros / other logic / hold cells | reported | 4.918 / 3.876 / 2.099 / 0.080 mW (release 1.1: 4.938 / 3.876 / 2.106 / 0.077) | 4.916 / 3.876 / 2.109 / 0.080 mW | 4.916 / 3.876 / 2.109 / 0.080 mW |
| Outline | at most 2,070,000 um2, 1.25:1 at 52% | 2,064,751 um2, 1606.56 x 1285.20 um | same (frozen) | same (frozen) |
| Size | about 32,000 cells | 32,830 logic cells; 43,066 placed cells (672 spare), 632,115 um2 | 32,921 logic cells; 43,152 placed cells, 633,434 um2 | 43,152 placed cells, 633,434 um2 (frozen) |
| Spare cells | within 200 um of every cell | 48 islands, 672 cells (432 gates and flops, 144 ties, 96 diodes); worst 178.7 um; 0 used | 0 used | 10 used (9 logic, 1 diode) |
| Cells changed against the revision before | tone erasure at most 300; metal 0 | n/a | 84 added (and 2 antenna diodes), 0 moved, resized or removed | 0 added, removed, moved or resized; fill unchanged |
| Layers changed against the revision before | metal: Metal1 to Metal5 and vias only | n/a | n/a | Metal1 to Metal5, Via1 to Via4; base layers and TopMetal1/2 unchanged |
| Macros and power grid against the revision before | frozen | n/a | unchanged: 8 macros, 39,795 supply wires and vias, Metal5 straps over each SRAM (`eco-check-grid`); TopVia1 to TopMetal2 (sign-off `frozen`) | unchanged (`metal-check-grid`, sign-off `frozen`) |

The power groups sum to 17.099 / 17.107 / 17.115 mW against the sign-off's
totals (Crediton-TCM Specification, section 12.2). The register skew and
mean arrival are the clock tree plan's targets, which the plan's tree and
five others missed (run 014, section 3); they stand in `signoff/pending`
as the project's own rows.

RTL freeze: the RTL of commit `68f918d` is frozen (files under `rtl/`,
unchanged since). The later revisions are patches on it (`eco/`), applied to
copies under `build/eco/` and `build/metal/`; their layouts are scripted
ECOs (`flow/eco_erasure.tcl`, `flow/eco_metal.tcl`).

## Release 1.1

Release 1.1 signed off all three revisions from run 013
(`runs/013_release.rst`), one clone but not one unbroken `make signoff`:
the run was started from `edfa200`, stopped on the base revision's views,
restarted in the same clone with the fix, and ended "29 passed, 3 failed"
on three metal-revision steps, which passed alone after two script fixes
(`447d2a8`, `a5416af`). Its three sign-off runs passed, and `signoff run
--release` passed on the three configurations in that clone with the
record that release 1.1 commits.

## What is closed and what is open

Closed: the specification, interface, integration notes and review tables
(`doc/`); the model and vectors; the RTL, testbench, coverage and mutants of
every revision; constraints for `func` and `shift`; the flow from synthesis
to GDS with spare cells, the hand-off views, the tone-erasure ECO and the
metal-only ECO with its changed-mask list; `make signoff` for the three
revisions. Release 1.3 (run 016) signs off all three revisions at every
target of the specification and meets both power goals, with release 1.2's
figures (run 015), under checks that hold the outline to the specification
and the later revisions' macros and power grid to the revision before. Since then, at `7ca91bc`, the project's reset check also holds the
stream outputs to their reset values while the core is in reset. `make ci`
passed there, and run 017 (`runs/017_reset_check.rst`) rebuilt release
1.3's layouts in a fresh clone (to the metal layout at `a5e7dae`, then
`make signoff` at `7ca91bc`, in two calls): "35 passed, 0 failed", SIGNOFF
PASS 29 / 30 / 30, every recorded figure equal to run 015's, and the reset
check passing on the RTL and final netlist of all three revisions.
`signoff run --release` then passed on all three in that clone. The findings of the
reviews of release 1.0 (D1 to D5), release 1.1 (E1 to E4) and the clock and
power plan (F1 to F14) are entered in the Crediton-TCM Design Review,
sections 4 to 6, each with its fix and its run, or as open below.

Open, from the clock tree plan (Crediton-TCM Specification, section 11.2),
none of them a target of the specification's limits:

- The plan's skew (0.40 ns) and latency (2.2 ns) targets: 1.299 and
  2.743 ns at the slow corner in runs 015 and 016, against release 1.1's
  0.853 and 2.668 ns. The plan's tree and five others missed them (run 014,
  section 3); they stand in `signoff/pending` as the project's own rows.
  Meeting them needs a tree that the builder does not make, with the gates
  on balanced leaves of one tree.
- Clock pin slew at the slow corner 0.169 ns against the plan's 150 ps (the
  sign-off's typical-corner figure, the specification's limit, is 92.5 ps),
  and 32 clock nets whose straight line to a load crosses a macro (no clock
  cell stands over one).
- The ECO stage still adds and moves clock cells, each listed in run 015's
  record: 14 `sg13g2_buf_8` beside register clock pins over 0.17 ns of slew
  at the slow corner, three SRAM tap buffers moved to earlier nets, and one
  clone of `u_surv0`'s load gate for a port register 0.589 ns after the
  mean. The clone's rule found no net in its first round and took a net of
  that round's clock-pin buffers in the third. The worst port register,
  `u_rx_feq.in_tones[7]`, is 0.080 ns inside the sign-off's window.
- Power in sustained traffic is not computed: the goals are read on the
  whole workload run, whose macros are enabled in 5 to 12% of cycles. About
  0.3 mW of SRAM idle energy (enables held high with `A_MEN` low), estimated
  from the workload's duties, is left for an RTL change.

Weaknesses found, and what is not done:

- Release 1.1's run 013 is one clone but not one unbroken `make signoff`
  (section "Release 1.1" above). Release 1.2's run 015 is one unbroken run,
  and a second unbroken `make signoff` from `ab31667` (release 1.2's build
  inputs) passed all 33 steps with the record compared (run 015's record,
  section 10). Release 1.3's run 016 is one unbroken run of 35 steps with
  the record compared.
- The sign-off's frozen check holds TopVia1 to TopMetal2 layer by layer,
  but not Metal5, which signal wires share, nor the macros' places in the
  tone-erasure revision, whose frozen table has no `placement` key since
  the specification lets the ECO move cells. The Metal5 straps, the rest of
  the grid and the macros rest on the project's `eco-check-grid`,
  `metal-check-grid` and ECO counts (`checks/README.rst`, section 13),
  which compare the supply nets' special wiring and the macros only.
- The metal revision's stall flag (a spare flop) and the gates of its set
  and hold logic are on no scan chain: they are tested in functional mode
  only, and the two read gates only through the acknowledge register. The
  spare flops are off the chains by design.
- The spare islands cover the core at 180 um by sample points, so the worst
  cell lies at 178.7 um from its nearest spare; 13 of the 48 islands sit in
  a channel or in front of a macro pin edge, where no other site reaches.
- The clock-tree builder does not see the macros. Clock gates are cloned
  for sinks that a macro separates (46 on run 015's placement, with groups
  split again at macros), and the ECO moves clock pins that stay over
  0.9 ns late, which it did not need to in runs 013 to 015.
- The ECO stage took 1,222 s in run 015 for 176 cells in three rounds; a
  round is skipped only when its mode found nothing on the same database.
- The flow's slow and fast SPEF files scale the capacitance of one
  extraction by 1.12 and 0.88, the factors that the sign-off tool's own
  SPEF headers showed; resistance is not scaled.
- A second mutant draw (`--seed 2`) caught 23 of 30, the survivors in base
  logic (run 009); the sign-off's own draw passes its bars.
- The top-level testbench, which is fixed, checks the readies and valids
  while the core is in reset but not the data and `last` outputs, so a
  wrong reset value of `ifft_data` (all ones in `rtl/tx_gain.sv`) passed
  every CI test at `a5e7dae`. Since `7ca91bc` the project's reset check
  (`make check-xprop`, `checks/README.rst`, section 4) holds all eight
  stream outputs to their reset values in reset and fails on that fault,
  on `ifft_last` reset to 1 and on `frm_rx_data` reset to 1. It applies
  only the power-up reset of both resets at the minimum length; data and
  `last` outputs in a reset of the core alone, in traffic or in test mode
  are checked by no test.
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
| `make eco-layout`, `eco-count`, `eco-signoff` | the tone-erasure ECO on the base revision's final database (`BASE_DB`), its cell count against the base (at most 300, no macro changed), and its sign-off (`signoff/crediton_tcm_eco.toml`) |
| `make eco-build`, `eco-views` | the revision's synthesis, layout (rerun when its scripts or the base's final stage change) and hand-off views in `build/eco/views/` |
| `make eco-check-grid`, `eco-check-clock-tree`, `eco-check-sram-hold`, `eco-check-tm2`, `eco-check-scan`, `eco-check-xprop`, `eco-check-spare-cells` | the project's own checks of the revision's layout and netlist; `eco-check-grid` holds the supply wires and vias of every layer, the Metal5 straps over the SRAMs and the macros to the base revision's |
| `make metal-rtl`, `metal-tb`, `metal-synth`, `metal-layout`, `metal-build`, `metal-signoff` | the metal revision's RTL and testbench (`build/metal/`), synthesis, metal-only layout on the tone-erasure revision's final database (`ECO_DB`), views and sign-off (`signoff/crediton_tcm_metal.toml`) |
| `make metal-count`, `metal-masks`, `metal-check-*` | cells, macros and fill changed against the tone-erasure revision (none may), the changed-mask list, and the project's checks of the metal revision, among them `metal-check-grid` (the grid and macros against the tone-erasure revision's) and `metal-check-frozen`, which holds the frozen table's exceptions to the flops that the edit uses |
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
