=================================================
Run record: make signoff of 34eab3b and ff9e70f
=================================================

1. Run of 34eab3b
=================

``make signoff`` was run from a fresh clone of commit 34eab3b, with an empty build
folder, an empty home folder and the locked limits beside the clone. It started at
08:50:05 and ended at 10:52:51 (7,366 s), 8 threads for the flow and 8 cores for each
sign-off run. Its step lines are listed below as the run printed them.

.. code-block:: text

   PASS engine-flow (753 s)
   PASS engine-signoff (1032 s)
   SIGNOFF PASS bp_view_engine: 31 passed; not applicable: frozen, rebuilt, levels
   PASS top-flow (1786 s)
   FAIL top-signoff (1419 s)
   SIGNOFF FAIL monetite_bp (not signed off): 31 passed; failed: record; not applicable: frozen, rebuilt
   PASS scan-flush-engine (39 s)
   PASS scan-flush-top (382 s)
   PASS four-state-engine (4 s)
   PASS four-state-top (23 s)
   PASS flat-timing-engine (34 s)
   PASS flat-timing-top (231 s)
   PASS clock-trunks-engine (5 s)
   PASS clock-trunks-top (7 s)
   PASS clock-slew-engine (30 s)
   PASS clock-slew-top (151 s)
   PASS layout-engine (1 s)
   PASS layout-top (2 s)
   PASS current-density-engine (11 s)
   FAIL current-density-top (0 s): top-signoff failed, so current-density-top was not run
   PASS topmetal2-spacing-engine (4 s)
   PASS topmetal2-spacing-top (6 s)
   PASS guide-detours-top (1 s)
   PASS mbist-engine (256 s)
   PASS mbist-top (300 s)
   PASS scan-flush-faults (82 s)
   PASS four-state-faults (11 s)
   PASS flat-timing-faults (34 s)
   PASS clock-trunks-faults (35 s)
   PASS clock-slew-faults (22 s)
   PASS layout-faults (20 s)
   PASS current-density-faults (35 s)
   PASS topmetal2-spacing-faults (6 s)
   PASS guide-detours-faults (2 s)
   PASS mbist-faults (286 s)
   PASS handoff (356 s)
   32 passed, 2 failed

2. Engine
=========

The engine's whole run said SIGNOFF PASS with 31 checks: setup +0.337 ns at slow
(shift; +0.511 ns func and bist), hold +0.0226 ns at fast, 42.27 mW, die 951,408 um2
against the 951,500 um2 goal, utilization 52.97%, IR drop 0.073% (0.87 mV), clock slew
63.3 ps at typical, port skew 0.140 ns, coverage 99.35% of lines and 98.88% of branches,
mutants 90% and 85% in control, DRC, LVS and routing clean. The clk pin is 0.4 um wide
on Metal3 at (1,264.08, 172.00), with the nearest other pins 2.22 um away. The trunk
rule widened its clk net and found no net within the rule's spacing.

Its own checks passed: scan flush of both chains, four-state, flat timing (30 items),
clock trunks (1 of 1), clock slew, layout, current density (20 items; highest a Metal1
cell pin at 38.4% of the derated limit, highest rail 30.2%), TopMetal2 spacing and memory BIST on the final
netlist (2 runs).

3. Top
======

The top's whole run passed 31 checks and failed record: 2,298 endpoints lay under its 16
exceptions, against 2,304 recorded for the build of f6c7399. Its figures: setup
+0.067 ns at slow (func and bist, u_accumulator.filled_entries[3] to
free_entries[4]), hold +0.029 ns, 206.05 mW, IR drop 0.503% (6.03 mV) at the five taps
per rail, clock slew 122.5 ps at typical, port skew 0.290 ns, utilization 59.46%,
DRC, LVS, antennas and routing clean.

``signoff run signoff/monetite_bp.toml --record`` on the same build, in a folder of its
own, said SIGNOFF PASS with 31 checks (record not applicable while recording). Its
figures are the top's rows of runs/signoff.csv in commit ff9e70f.

The trunk rule widened 321 paths of 44 trunk nets, moved 4 segments onto the engines'
clk pins, and routed 6 nets again (ctr_data[97], net10224, net10881, net10899, net320,
net9980, all on Metal2, 0.18 to 0.28 um from a trunk) in 152 s with 0 markers and no
antenna round; afterwards no shape lay within the rule's spacing of a trunk shape.

Its own checks passed: scan flush of 14 chains (1,783 cycles at 20 MHz, 19 items),
four-state (416 edges, no unknown sample), flat timing (84 items; setup +0.0672 ns,
hold +0.0140 ns at fast from px_tready), clock trunks (45 of 45), clock slew (84 items),
layout (6 items), TopMetal2 spacing, guide detours and memory BIST on the final netlist
with its fault run. make skipped current-density-top because top-signoff had failed;
``make check-current-density-top`` was run by hand on the same build afterwards and
passed 24 items: highest item a Metal1 cell pin at 70.2% of the derated limit, highest
VDD rail 41.8%, highest
via TopVia2 at a west tap at 30.1% (37.2% read per um2 of cut), worst drop 7.54 mV
(0.63%) at 1.25 times peak.

Every fault runner passed, the clock trunk runner's new crowd case among them ("wire
crowd_fault 0.210 um from its Metal2 ... rule spacing 0.42 um").

4. Hand-off
===========

``make handoff`` ran the engine's final stage again before it gathered the views
(10:47), although its inputs had not changed, and streamed the engine's GDS anew after
the top's GDS (09:49). The new engine GDS is byte for byte the one that the run of
ff9e70f streamed in its engine-flow step, so the top holds the same engine as the
hand-off. Why make ran the stage again was not found in this session.

5. Run of ff9e70f
=================

Commit ff9e70f adds the top's new figures to runs/signoff.csv and changes no input of
the flow. Its ``make signoff`` was run from a fresh clone in the same way. It started at
10:43:12 and ended at 12:46:36 (7,404 s), while other runs shared the machine for its
first hour. Its step lines are listed below as the run printed them.

.. code-block:: text

   PASS engine-flow (919 s)
   PASS engine-signoff (1117 s)
   SIGNOFF PASS bp_view_engine: 31 passed; not applicable: frozen, rebuilt, levels
   PASS top-flow (1769 s)
   PASS top-signoff (1462 s)
   SIGNOFF PASS monetite_bp: 32 passed; not applicable: frozen, rebuilt
   PASS scan-flush-engine (29 s)
   PASS scan-flush-top (347 s)
   PASS four-state-engine (4 s)
   PASS four-state-top (22 s)
   PASS flat-timing-engine (33 s)
   PASS flat-timing-top (208 s)
   PASS clock-trunks-engine (6 s)
   PASS clock-trunks-top (7 s)
   PASS clock-slew-engine (24 s)
   PASS clock-slew-top (140 s)
   PASS layout-engine (1 s)
   PASS layout-top (1 s)
   PASS current-density-engine (10 s)
   PASS current-density-top (17 s)
   PASS topmetal2-spacing-engine (4 s)
   PASS topmetal2-spacing-top (4 s)
   PASS guide-detours-top (2 s)
   PASS mbist-engine (235 s)
   PASS mbist-top (270 s)
   PASS scan-flush-faults (75 s)
   PASS four-state-faults (12 s)
   PASS flat-timing-faults (36 s)
   PASS clock-trunks-faults (32 s)
   PASS clock-slew-faults (24 s)
   PASS layout-faults (20 s)
   PASS current-density-faults (38 s)
   PASS topmetal2-spacing-faults (7 s)
   PASS guide-detours-faults (3 s)
   PASS mbist-faults (242 s)
   PASS handoff (287 s)
   34 passed, 0 failed

Both levels said SIGNOFF PASS with the figures of section 2 and 3, to the last digit:
engine setup +0.337 ns, hold +0.0226 ns, 42.27 mW; top setup +0.067 ns, hold +0.029 ns,
206.05 mW, clock slew 122.5 ps, IR 0.503%. Every own check passed, current-density-top
among them (17 s). The databases of both levels after placement, tree, repair, global
and detailed route, ECO and final stage, the final netlists and DEF, and both GDS files
are byte for byte those of the run of 34eab3b (md5 compared).

6. Release runs
===============

``signoff run --release`` was run on the build of 34eab3b after ``--record`` had
written the figures of ff9e70f, each in a folder of its own. The engine said SIGNOFF
PASS with 31 checks and the top SIGNOFF PASS with 32 checks, record among them. Since
the build of ff9e70f is the same design byte for byte, those runs stand for release 1.0.
