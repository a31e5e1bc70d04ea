.. ============================================================================
.. design_review.rst  Findings of the plan reviews and their cover
.. ============================================================================

==========================
Crediton-TCM Design Review
==========================

1 Scope
=======

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. Each finding below was shown with
a failing case, fixed in the plan or the specification, and is covered by a
named testbench run, assertion or run record. Testbench runs are named by
their ``+test=`` argument (``tb/crediton_tcm_tb.sv``). A second reading of
the plan against the requirements gave findings R9 to R13.

2 Findings
==========

The table gives each finding with its severity, the fix and the cover.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With the back end tied to the block being written, a pair late in a
       symbol was re-sliced only when the next symbol arrived (317 cycles
       against 260), and the last blocks never left if the FFT stopped.
     - Blocks of 32 steps, traceback depth 32, passes started on block
       completion, a final pass started by the decoder's own timer, and fixed
       cycle parities for the delay buffer (Specification, sections 5.5 and
       9).
     - ``workload`` (``FIGURE rx_latency_cycles`` at the 587/588 cadence
       against 260), ``stop`` (every bit of a symbol leaves with no further
       FFT input).
   * - R2
     - high
     - Decoding the last two blocks of a symbol in one pass left three blocks
       live in a two-block reversal buffer.
     - One block decoded per pass; the pass after block 15 decodes block 14
       and the final pass decodes block 15 from state 0.
     - ``stall`` and ``workload`` with the reversal-buffer assertion in
       ``rx_survivor``.
   * - R3
     - high
     - Full-width branch metrics let two competing modulo sums differ by more
       than ``2^(W-1)``, so the worse path won.
     - Branch metrics saturate at ``floor((2^(W-1) - 1) / 3)``; the
       non-zero states start each symbol at that value (Specification,
       section 5.4).
     - ``maxdist`` with the spread assertion in ``rx_acs``; the model's
       self-test compares the modulo ACS with an unbounded one at W = 8 to
       12; decoding loss in the run record of the first synthesis.
   * - R4
     - high
     - Two survivor banks side by side did not fit the core width and left
       one narrow exit for the survivor channel.
     - One column of two facing pairs at the south-east, each pair around
       its own channel open at both ends.
     - Floorplan check of the placed run and the survivor-channel congestion
       map in its run record.
   * - R5
     - medium
     - SRAM input hold was budgeted from the fast corner only; at the slow
       corner about 470 pins missed by 0.4 to 0.7 ns.
     - SRAM clock pins clocked ahead of their neighbouring flops, delay cells
       at the pin edges, area reserved.
     - Hold at both corners on the first routed run, per macro input pin.
   * - R6
     - medium
     - A datapath read issued during a stall was not captured, and a
       control-port read in the next cycle replaced its data.
     - Every datapath read is captured by its own register; control-port
       reads use a separate register (Specification, section 8.4).
     - ``readback`` (random ``ifft_ready``, ``frm_rx_ready`` and FFT gaps
       while the control port reads every memory).
   * - R7
     - medium
     - A write granted just before a core reset could land while the APB side
       answered with an error, and an access right after the release failed.
     - The APB side acts on its synchronized copy of the core reset state,
       with the rules of the Specification, section 8.5.
     - ``reset_core``, ``reset_apb``, ``reset_both``.
   * - R8
     - medium
     - The tone-erasure flags need six flops on gated BMU clock leaves that
       the fanout limit of 8 leaves full.
     - The base clock tree leaves a free sink on the gated BMU leaves near
       the tone channel.
     - Free-sink listing on the clock-tree database of the first full run.
   * - R9
     - high
     - A core reset arriving just after an SRAM clock edge cleared the flops
       driving the SRAM inputs inside their hold window, so a map or
       coefficient write could land in a wrong word.
     - SRAM inputs are driven from flops without reset; the reset sequencer
       forces the enables low first and resets the rest of the core one edge
       later (Specification, section 7.2).
     - ``reset_core`` (memory contents checked after resets in mid-traffic)
       and the netlist check that no SRAM input is driven by a flop with a
       reset.
   * - R10
     - medium
     - A reset of one domain cleared the address and data of a handshake that
       the other domain was still acting on, so a write of zeros to word 0
       could land, or a read could return zero without an error.
     - Holding registers without reset, kept until the other side returns
       to idle; the core drops a request that it has not granted when the
       request falls.
     - ``reset_apb``, ``reset_core``, ``reset_both`` (resets in each phase of
       a control-port transfer).
   * - R11
     - high
     - A framer stall after a block completed let the next pass overwrite a
       block of the reversal buffer that the re-slicer had not taken.
     - A pass writes only entries already taken, keeps its start state while
       it waits, and ``fft_ready`` falls before a second pass could become
       pending (Specification, sections 5.5 and 6.3).
     - ``stall`` with the reversal-buffer and bank assertions.
   * - R12
     - medium
     - With the FFT and framer at full rate the memories had no idle cycles,
       so a control-port access never completed and the bus hung.
     - After 64 cycles of waiting the datapath client is held for one cycle
       (Specification, section 8.4).
     - ``maxdist`` (control-port reads at full rate, each waiting out the
       64 cycles) and ``workload``.
   * - R13
     - medium
     - The APB side could not tell a core held in reset from one just
       released, yet had to answer the two differently.
     - An access is held for four ``apb_clk`` cycles while the copy is set,
       and answered with an error only if it is still set.
     - ``reset_core`` (accesses during the reset and in the first cycle after
       its release).

3 Findings of the implementation review
=======================================

The routed layout, run records, scripts and layout picture of run 008 were
read against the sign-off limits, and six findings were raised. Each is
entered here with its fix in the flow and the run that shows it.

.. list-table:: Implementation findings
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - Overflow reached the detailed router. The route stage let up to 200
       overflowing gcells through and checked only its first global route;
       after the repair's incremental reroute 220 gcells overflowed, some
       on Metal2 and Metal4 over ``u_feq``, whose abstract leaves gaps
       between its Metal4 supply pins and obstructions that the global
       router counted as capacity. Those nets gave 137 shorts and the
       -4.9 ns paths.
     - No global-route capacity over any macro on Metal1 to Metal4, except
       a 10 um band along its pin edge (``routing_model``). The global
       route stage ends with a fresh global route of every net after the
       last netlist change, and fails on any overflow.
     - Run 009: both global routes of every pass end without overflow,
       and the router reaches 0 markers; the third pass passes the sign-off
       routing and LVS checks.
   * - C2
     - high
     - No margin for detailed routing: repair on global-route parasitics ran
       with no setup, slew or capacitance margin, and repair on extracted
       parasitics never completed (``RSZ-0074``, ``EST-0104``, a fault in
       ``repairSetup``).
     - Repair at global route with a setup margin of 0.15 ns, a hold margin
       of 0.06 ns, slew and capacitance margins of 20%, and a flow slew limit
       of 1.0 ns. An ECO stage repairs on the routing stage's extraction and
       reroutes only the touched nets; it reads the SPEF, since extracting
       in the same session altered the wires (``DRT-1010``).
     - Run 009: the ECO stage completes; on the third pass it turned
       -0.651 ns setup and -0.105 ns hold on the corner parasitics into
       +0.031 and +0.032 ns, and the sign-off electrical check passes.
   * - C3
     - high
     - The core reset had no planned distribution: one flop released about
       3,000 reset pins through a string of single-strength fanout
       buffers, and 157 recovery checks missed by up to 1.25 ns.
     - A planned tree built at placement (``reset_tree.tcl``): the sinks are
       cut by recursive bisection into groups of at most eight, each group
       gets a buffer at its centre, level by level. The RTL is unchanged.
     - Run 009: recovery is met at every corner in the third pass's
       sign-off timing.
   * - C4
     - medium
     - The clock tree was not built for the routed layout: register skew
       0.938 ns, 50 clock pins near ``u_feq`` at 252.6 ps, and the
       ``u_txmap`` tap late, since the tap search traced neighbours through
       one gate only.
     - The tap search traces neighbours through any depth of logic, as the
       check does; clock nets no longer detour over ``u_feq`` (C1). Since
       run 011 the search measures a tap's wire as a route round the
       macros, the ECO buffers slow clock-gate clock pins as it does
       register clock pins, and it holds each SRAM's advance within 0.60 ns
       with a buffer or delay cell at the macro's clock pin.
     - Run 009: clock gates stay at their sinks, SRAM taps have buffers of
       their own, and the ECO buffers clock pins and gates that the tree
       reaches over long wires; the closing run passes the sign-off's clock
       checks (123.8 ps at the typical corner), but the project's own check
       finds 4 clock pins over 150 ps at the fast corner (three SRAM taps
       behind their macros, a gate behind ``u_feq``). Run 011: the check
       passes on both revisions, worst clock-pin slew 0.102 ns at the fast
       corner and SRAM advances of 0.309 to 0.535 ns.
   * - C5
     - medium
     - Placement bunched cells: at a density target of 0.60 and without
       timing-driven placement, the upper survivor channel's west mouth ran
       at 90 to 107% of its capacity.
     - Density target 0.50 and timing-driven placement; judged on the
       overflow of the first global route.
     - Run 009: the first global route ends without overflow in every
       pass.
   * - C6
     - medium
     - The route stage took 2 h 18 min, 93 min of it in two antenna rounds
       that reran the router from thousands of markers.
     - Diodes inserted on the global routes with a ratio margin of 40%, at
       most one round after detailed routing, and the rest in the ECO stage.
     - Run 009: global and detailed routing took 564 s and 1,716 s in the
       third pass, against 2 h 18 min in run 008.

4 Findings of the release 1.0 review
====================================

Release 1.0 was reviewed from its run records, scripts, constraints and
layout picture, and from one ``make signoff`` in a fresh clone of its commit.
Five findings were raised. Each is entered here with its fix and the run
that shows it.

.. list-table:: Release 1.0 findings
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - high
     - No spare logic. The final layouts held only the design's cells,
       diodes, ties and fill, so any change of function needed new base
       layers.
     - Islands of tied-off spare cells are placed and fixed before global
       placement (``spare_cells.tcl``): a greedy cover of sample points 20 um
       apart at a reach of 180 um, started from a diamond lattice, with
       sites in the survivor and tone channels and in the bands in front of
       the macro pin edges used only where nothing else reaches. Each island
       holds a scan flop with reset, two ``nand2``, a ``nand2b``, a ``nor2``,
       an inverter, an ``o21ai``, an ``a21oi``, a ``buf_8``, two antenna
       diodes for the new routes of a metal-only change, and their tie
       cells. ``check-spare-cells`` measures the distance from every logic
       cell to its nearest spare cell and counts the spares in use.
     - Run 013: 48 islands of 14 cells (432 gates and flops, 144 tie
       cells and 96 antenna diodes);
       every logic cell within 178.7 um of a spare; none used in the base
       and tone-erasure revisions, 11 in the metal revision; no entry in
       the sign-off configuration needed.
   * - D2
     - medium
     - Base and tone-erasure revisions both read ``ID`` 0x5443_4D01
       (Specification, section 8.2), so software could not tell them apart.
     - The low byte of ``ID`` is the revision: 0x01 base, 0x02 tone
       erasure, 0x03 metal revision. The tone-erasure patch and its netlist
       edit move the ID select from read data bit 0 to bit 1, and the metal
       revision takes bit 0 back in metal.
     - Run 013: the sign-off's equivalence of each revision with its own
       RTL (IDs 0x01, 0x02 and 0x03) passes; the bench of the metal
       revision reads ID 0x5443_4D03.
   * - D3
     - medium
     - Repair at global route left out the slow corner's capacitance factor
       (1.12) that the ECO stage and the sign-off time. In run 011 detailed
       routing ended at -0.244 ns (43 endpoints) on the flow's slow-corner
       parasitics and the ECO stage needed four rounds and 167 cells.
     - Every estimate before extraction (placement, clock tree, global
       route) takes the platform's layer RC with the corner's capacitance
       factor (``corner_wire_rc``). The global-route stage repairs a second
       time on a fresh route of every net, whose detours the first repair
       had not seen.
     - Run 013: global route ends at +0.062 ns, the ECO's first extraction
       reads -0.004 ns (1 endpoint, against 43 in run 011), and the ECO
       changes 62 and 22 cells in two rounds. The first trial of run 012,
       with the factor but one repair, ended global route at -0.680 ns.
   * - D4
     - medium
     - The ECO stage did not repeat. A rerun from the same commit at 8
       threads changed 9 cells in its third round where run 011 changed 8.
       The SRAM pins over their slew and load limits were sorted as
       objects, which orders them by address: two sessions on the same
       database listed the same 78 pins in different orders, so the
       buffers took other names and were legalised in another order. The
       tone-erasure edit sorted its hold pins the same way.
     - Pins are sorted by name in the ECO stage and in the tone-erasure
       edit.
     - Run 012: a second ECO stage on the same routed database at 8
       threads, run beside the first on the loaded machine, gave a DEF
       identical byte for byte.
   * - D5
     - low
     - The release had no name in the repository: a clean checkout holds no
       tags, so "the commit tagged ``v1.0``" named nothing there.
     - The README holds a table of releases with the commit of each
       release's build inputs and of its record. Tags may be added, and
       nothing depends on them.
     - The README's table of releases.

5 Findings of the release 1.1 review
====================================

Release 1.1 was reviewed from its run records, scripts, configurations and
layout picture; no flow was run for the review. Four findings were raised.

.. list-table:: Release 1.1 findings
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - Release 1.1 is not the result of one unbroken ``make signoff``. Run
       013 stopped in the base revision's views on the spare cells' open
       outputs, was restarted in the same clone with the fix, and then
       failed three metal-revision steps on the ID tie cell's loadless net.
       Those steps were rerun alone after their fixes. Scripts that had
       never run on a layout with spare cells met one first in the release
       run.
     - Before a release run, every step of ``make signoff`` runs once on
       the layouts of the job's last trial. The release's record comes
       from one unbroken run in a fresh clone of its build-input commit.
     - Run 014's trial ran every step of ``make signoff`` in a fresh clone
       of ``52d0c89``; it stopped nowhere and found a net that the
       extraction split and two SRAM clocks that routing made late, both
       repaired in the ECO stage since. The second trial, from
       ``a7d3d8e``, passed every project step and failed the sign-off's
       port register window (0.560 ns against 0.5 ns), repaired in the ECO
       stage since. Run 015, one unbroken ``make signoff`` in a fresh clone
       of ``338ab7a``, ended "33 passed, 0 failed" with SIGNOFF PASS on
       the three revisions, and release 1.2's record is that run's.
   * - E2
     - high
     - The clock network is 8.38 of the 19.52 mW (43%) and grew by 1.43 mW
       since run 008 through repairs, with 0.812 ns of skew and 2.541 ns of
       latency at the slow corner and no plan for its structure beyond the
       builder's settings, cloning and ECO rules.
     - A clock and power plan (Specification, sections 11.2 and 12.2),
       derived from release 1.1's power by group, reviewed before any run
       (section 6 below), and built in the clock-tree stage.
     - Run 014's trial: clock network 8.38 to 6.10 mW, 19.52 to 17.21 mW in
       all, both goals met on the three revisions. Run 015 (release 1.2):
       6.127 and 17.239 mW on the base revision, both goals met on the
       three. The skew and latency targets are missed (1.299 and 2.743 ns
       in run 015) and stand in ``signoff/pending``.
   * - E3
     - medium
     - The ECO stage runs rounds that change nothing. In run 013 rounds 3
       and 4 (both ``func``) changed no cell, each with its own timing,
       within 1,018 s for 84 cells.
     - A round is skipped when its mode has already found nothing to repair
       on the same database (``eco_rounds.sh``), and each round's time is
       printed.
     - Run 014's trial: the third round (``func``) found nothing in 33 s
       and the fourth was skipped; the stage took 853 s for 157 cells,
       against 1,018 s for 84 in run 013. In run 015 the third round
       changed 4 cells, so the fourth ran and found nothing in 23 s.
   * - E4
     - medium
     - The metal revision's frozen table excepted ``spare_*_0``, the flop of
       every one of the 48 islands, from the clock-tree comparison, where
       the edit joins one flop to the tree. A second spare flop joined by
       mistake would pass.
     - The exception names the flop that the edit uses (``spare_23_0``).
       ``make metal-check-frozen`` (``checks/frozen_except.py``) compares
       the list with the edit's cell report and fails on a pattern, a
       missing flop or an extra name, so the configuration must follow the
       edit whenever the base's islands change.
     - Seen to fail on ``spare_*_0`` and on ``spare_22_0`` against run
       013's edit report, and to pass on ``spare_23_0`` (checks/README.rst,
       section 12); passed as a step of ``make signoff`` in run 014's
       trials and in run 015.

6 Findings of the clock and power plan review
=============================================

The clock and power plan of release 1.2 (Specification, sections 11.2 and
12.2) was reviewed before any run of it, from the requirements and the plan
alone, by working the macros' sinks, split gated groups, SRAM input hold at
the fast corner, port skew, scan shift and the power arithmetic through it.
Fourteen findings were raised. The outline, macro places, fast-corner SRAM
input hold with an advance built from buffers, buffer slews, read-path setup
and the grid were worked and passed.

.. list-table:: Clock and power plan findings
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - high
     - The power is that of a workload whose macros are enabled in 5 to 12%
       of cycles; at the architecture's access rate in sustained traffic the
       kit's access energies give about 28 mW for the macros alone.
     - None in the reading, which the specification's limits fix (the whole
       workload run, no window). Section 12.2 says that the figure includes
       the workload's idle cycles and that traffic power is higher and not
       computed.
     - Section 12.2; open for integration (README).
   * - F2
     - high
     - The trial of the plan's settings misses its own skew (0.53 against
       0.40 ns) and latency (2.48 against 2.2 ns) targets before routing,
       and names no step that closes them.
     - Section 11.2 gives the cause (spread between gated trees, a latency
       floor in the path to the north strip) and the three builder settings
       tried; a target that they miss stands in ``signoff/pending``.
     - Run 014: routed skew 1.177 ns and latency 2.724 ns on the trial,
       and five trees tried at global route (record, section 3); both
       targets in ``signoff/pending``.
   * - F3
     - medium
     - With the clock at 6.7 mW and nothing else saved, the total is
       19.52 - 1.68 = 17.84 mW, over 17.6.
     - Section 11.2 states that the clock network must reach 6.46 mW for the
       total unless the data path gives more.
     - Run 014's trial: 6.10 mW in the clock network, 17.21 mW in all.
   * - F4
     - medium
     - The advance bound was not defined against a flop; a bank whose flops
       spread by 0.53 ns sees up to 0.93 ns of advance on its latest flop.
     - The bound is on the earliest flop, as the check measures it; later
       flops cost the SRAM input setup paths, which the sign-off times.
     - Section 11.2; sign-off setup and hold passed in run 014's trial.
   * - F5
     - medium
     - With 5% OCV the minimum advance of 0.05 ns can become negative.
     - The advance is a placement target; the sign-off times the SRAM paths
       with OCV (section 11.2).
     - Run 014's trial: sign-off slack passed, but ``u_surv1`` and
       ``u_surv2`` were routed 0.087 and 0.032 ns after their first
       neighbours; the ECO stage now retaps a macro under 0.10 ns.
   * - F6
     - medium
     - A tap fed round the survivor column would need about 1,100 um of
       wire, with slow slew over 0.4 ns and fast-corner hold on ``A_ADDR``
       failing.
     - The tap search starts within 200 um of wire round the macros and
       doubles only where no nearer net leads; the clock-tree check holds
       every SRAM clock pin within 150 ps and the SRAM hold check times
       every SRAM input at both corners.
     - Run 014's trial: SRAM clock pins within 150 ps (worst clock pin
       0.169 ns at the slow corner, a register); the SRAM hold check
       stopped on the split net.
   * - F7
     - medium
     - Clock slew was planned at the typical corner only; a gate driving 7
       flops can reach 0.20 ns at the slow corner.
     - The target is 150 ps at the slow corner, printed by the clock-tree
       check, which fails a pin over it at the fast corner.
     - Run 014's trial: 0.169 ns at the slow corner, missed; 92.5 ps at
       the typical corner in the sign-off.
   * - F8
     - medium
     - Chains of near sinks link a gate's group round the east end of
       ``u_feq`` or round the survivor column, so a gated net can still run
       round a macro.
     - A group is split again where the straight line from a sink to the
       group's central sink crosses a macro (``cts.tcl``). The clock-tree
       check counts clock nets whose line from driver to a load crosses a
       macro.
     - Run 014's trial: 46 clones (39 before); 31 top-tree nets still
       cross a macro, so the target is missed.
   * - F9
     - medium
     - Scan links from an ungated flop into a gated one fail hold at both
       corners with the trial's skew, and were repaired only on the routed
       layout.
     - Hold is repaired in both modes after the tree, and again in the base
       flow's ECO shift round.
     - Run 014's trial: shift hold +0.032 ns at the fast corner; the ECO's
       shift round changed 20 cells.
   * - F10
     - medium
     - The plan said the six tone-erasure flops join three leaves with one
       free sink each.
     - Each flop joins a different leaf; the free-sink check counts them on
       the base layout.
     - ``make check-free-sinks`` passed in run 014's trial.
   * - F11
     - medium
     - No target or rule held the port registers near the mean arrival.
     - Section 11.2 names the sign-off's window of 500 ps about the mean at
       every corner.
     - Run 014's trial: 0.488 ns at the slow corner, 12 ps inside the
       limit. The second trial missed it (0.561 ns at
       ``u_surv0.wdata_q[0]``, behind a gate 355 um from its flops), so the
       ECO stage's functional rounds now move a port register over 0.45 ns
       after the mean to a clone of its gate beside it (section 11.2). Run
       015: the clone was made in the third round, and the window read
       0.420 / 0.338 / 0.284 ns at the slow, typical and fast corners.
   * - F12
     - low
     - The power table's rows did not add to its totals after rounding.
     - The table gives the tool's figures to 0.001 mW.
     - Section 12.2.
   * - F13
     - low
     - The SRAM-enable reason understated the idle energy (2.59 units on the
       64-word macro with ``A_WEN`` high).
     - Section 12.2 gives the kit's idle energies and an estimate of about
       0.3 mW of idle energy from the workload's enable duties; gating both
       enables with ``A_MEN`` is kept for a release that needs it.
     - Section 12.2; open (README).
   * - F14
     - low
     - The plan put clock leaves in the 6 um pin-edge gaps, where there are
       no rows, and reserved no area for delay cells.
     - Leaves sit in the first rows past the gap. No area is reserved; the
       delay cells of release 1.1 (923) were placed without it.
     - Run 014's trial: 988 hold cells placed, hold met.
