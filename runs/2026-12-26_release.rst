=====================================
Run record: make signoff, release 1.0
=====================================

1. Run
======

``make signoff`` was run once from a fresh clone of commit 36c3ffa, with an empty
build folder, an empty home folder and the locked limits beside the clone. It started
at 03:09:05 and ran its 34 steps in order, 8 threads for the flow and 8 cores for each
sign-off run. Its step lines are listed below as the run printed them.

.. code-block:: text

   PASS engine-flow (807 s)
   PASS engine-signoff (1216 s)
   SIGNOFF PASS bp_view_engine: 31 passed; not applicable: frozen, rebuilt, levels
   PASS top-flow (2820 s)
   FAIL top-signoff (1346 s)
   SIGNOFF FAIL monetite_bp (not signed off): 29 passed; failed: routing, drc, record; not applicable: frozen, rebuilt
   PASS scan-flush-engine (27 s)
   PASS scan-flush-top (290 s)
   PASS four-state-engine (3 s)
   PASS four-state-top (21 s)
   PASS flat-timing-engine (30 s)
   PASS flat-timing-top (215 s)
   PASS clock-trunks-engine (0 s)
   PASS clock-trunks-top (2 s)
   PASS clock-slew-engine (26 s)
   PASS clock-slew-top (126 s)
   PASS layout-engine (1 s)
   PASS layout-top (2 s)
   PASS current-density-engine (12 s)
   FAIL current-density-top (0 s): top-signoff failed, so current-density-top was not run
   PASS topmetal2-spacing-engine (3 s)
   PASS topmetal2-spacing-top (6 s)
   PASS guide-detours-top (2 s)
   PASS mbist-engine (220 s)
   PASS mbist-top (252 s)
   PASS scan-flush-faults (68 s)
   PASS four-state-faults (10 s)
   PASS flat-timing-faults (34 s)
   PASS clock-trunks-faults (6 s)
   PASS clock-slew-faults (22 s)
   PASS layout-faults (19 s)
   PASS current-density-faults (32 s)
   PASS topmetal2-spacing-faults (7 s)
   PASS guide-detours-faults (3 s)
   PASS mbist-faults (250 s)
   PASS handoff (291 s)
   32 passed, 2 failed

The run ended at 05:25:14 after 8,169 s, with make's exit status 2.

2. Engine
=========

The engine's whole run said SIGNOFF PASS with 31 checks: setup +0.219 ns at slow
(shift; +0.222 ns func), hold +0.0128 ns at fast, 42.2 mW, die 951,408 um2 against the
951,500 um2 goal, utilization 52.92%, IR drop 0.092% (1.10 mV), clock slew 49.9 ps at
typical, port skew 0.133 ns, coverage 99.35% of lines and 98.88% of branches, mutants
27 of 30 and 17 of 20, DRC and LVS clean. The trunk rule rewrote 15 paths of its clk net
(5 boxes, no router marker before or after). A run with ``--release`` on the same build
also said SIGNOFF PASS with 31 checks. Its GDS (sha256 d74ec3d2...) differs from the one
of f15e01c only by the trunk rule.

The engine's own checks passed: scan flush of both chains (818 and 819 flops, 1,783
cycles at 20 MHz), four-state (416 edges, no unknown sample), flat timing (setup
+0.2238 ns, hold +0.0128 ns), clock trunks, clock slew (30 items), layout, current
density (20 items), TopMetal2 spacing and memory BIST on the final netlist (2 runs).

3. Top
======

The top's whole run failed on three checks.

* routing: 10 Metal3 shorts into u_ve0's and u_ve1's obstructions where the rewritten
  trunk reaches their clk pins (1,284.76 um, the engines' east edge), and 4 Metal2
  spacings between net10890 and net9972 beside u_ve0's block clock buffer.
* drc: the deck confirms 2 of them (M2.b at (1,294.75, 1,858.08) and (1,294.75,
  1,857.70)).
* record: 2,304 excepted endpoints against 2,300 recorded.

All three come from the trunk rule's rewrite on the top, whose own DRC comparison
(the router's check, 2 markers before and after) showed none; an earlier trial of the
rewrite on the routed top of fd83a26 had shown M2.b and M2.e in the deck as well, and
was not read before the commit. The other 29 checks passed, electrical included:
setup +0.185 ns, hold +0.023 ns, 206.7 mW. The top's own checks in this run judged the
rewritten top and are superseded by section 4.

4. Top of f6c7399
=================

Commit f6c7399 runs the trunk rule on the engine alone. Its top was built from the
routed database of the run above, in a copy of its build folder: the stages up to
detailed routing have the same inputs in both commits, and only the ECO and final
stages ran again (ECO 551 s). The engine's database and GDS are those of section 2.

The ECO and final stages ran with 8 threads; the stages before them came from the run
of section 1. The whole run with ``--record`` said SIGNOFF PASS with 31 checks (record
not applicable while it is written): setup +0.185 ns at slow, hold +0.023 ns at fast,
206.7 mW, cell area 499,138 um2, utilization 59.53%, IR drop 0.49% (5.90 mV) at the five
taps, clock slew 148.9 ps at typical, port skew 0.195 ns, clock latency 4.13 ns,
coverage 99.46% and 99.30%, mutants 28 of 30 and 19 of 20, routing, DRC and LVS
clean. For the top's LVS the engine's report of section 2 was copied beside it. A run
with ``--record`` on the engine's build gave the same engine figures, and both levels'
figures went to runs/signoff.csv.

The top's own checks on that build are listed below, as run one at a time.

.. code-block:: text

   PASS scan-flush-top (299 s): 14 chains, 1,783 cycles at 20 MHz
   PASS four-state-top (18 s)
   FAIL clock-trunks-top (1 s): 27 passed, 19 failed, the router's tapers
   PASS clock-slew-top (142 s)
   PASS topmetal2-spacing-top (5 s)
   PASS guide-detours-top (1 s)
   PASS mbist-top (268 s)
   PASS layout-top (2 s)
   PASS current-density-top (18 s): 24 items
   PASS flat-timing-top (230 s): setup +0.1852 ns, hold +0.0156 ns
   FAIL clock-trunks-faults (7 s): the real database fails, the planted faults are caught

A first try of the layout check failed while the sign-off run that it reads was still
running; the line above is its run after it. ``make handoff`` was not run on this build;
the hand-off views of the clean run of section 1 hold the rewritten top.

5. Not run
==========

* ``make signoff`` from a clean checkout of f6c7399.

A run with ``--release`` on the top of f6c7399, after the record, said SIGNOFF PASS
with 32 checks (record included, within 2% of runs/signoff.csv), in 1,488 s on 6 cores.
