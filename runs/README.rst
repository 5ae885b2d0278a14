===============================
Monetite-BP implementation runs
===============================

1. Run table
============

Each run that decided something is listed below, failed ones too, with the commit
whose files it ran. Slacks are at the slow corner (slow_1p08V_125C) with 5% OCV and
0.2 ns setup uncertainty. "Functional" slack holds scan_en at 0; "flow" slack reads
the flow's SDC, which leaves scan_en free at the functional period (section 2).
Overflow at placement is the global-route estimate. A dash means the run did not
reach that stage.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 14 14 8 12 8 16

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - First synthesis, engine at RECIP_WIDTH 16, 17, 18
     - db6b792
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 17,951 / 18,062 / 19,884 logic cells
   * - Engine placement
     - c8675d0
     - detailed placement
     - functional -0.011, flow -0.372
     - functional -0.01, flow -36.27
     - \-
     - 0 (20.6% used)
     - \-
     - 49.4% utilization, 1,289 x 767 um
   * - Top placement with engine abstracts
     - c8675d0
     - detailed placement
     - functional +0.623, flow -0.602
     - functional 0, flow -257.1
     - \-
     - 19,756 (41.2% used)
     - \-
     - L of 2,739 x 2,502 um
   * - Engine to GDS, first routed run
     - eb6d6b5
     - GDS, sign-off groups
     - +0.239 (extracted, shift); func +0.482
     - 0
     - +0.056
     - 0
     - 0
     - 51.8% utilization
   * - Engine to GDS with growth 1.14, whole sign-off run
     - e251885
     - GDS, whole sign-off run
     - +0.457 (sign-off, all modes)
     - 0
     - +0.032
     - 0
     - 0
     - 52.9% utilization, 1,271 x 752 um
   * - Top placement, abstract and corridors fixed
     - c56fdc7
     - detailed placement
     - functional +0.518, flow -1.472
     - functional 0, flow -60.42
     - \-
     - 0 (29.3% used)
     - \-
     - L of 2,702 x 2,457 um

   * - Engine rebuilt, whole sign-off run
     - af620bb
     - GDS, SIGNOFF PASS
     - +0.219 (sign-off, all modes)
     - 0
     - +0.013
     - 0
     - 0
     - 52.92% utilization, 1,265 x 752 um
   * - Top to GDS, first whole sign-off run
     - 9291653
     - GDS, SIGNOFF FAIL
     - -3.621 (sign-off, func and bist)
     - -66.58
     - -1.121
     - 0 (21.1% used, with detours)
     - 0 router markers
     - 60.89% utilization, L of 2,690 x 2,699 um
   * - Top redesign, global route (run D)
     - f046ea5
     - global route
     - flow +0.054
     - 0
     - +0.261 (slow), +0.075 (fast)
     - 0 (17.5% used, no detour over the limit)
     - \-
     - 59.4% utilization, L of 3,030 x 2,457 um
   * - Engine, whole sign-off run with the die-area goal
     - f15e01c
     - GDS, SIGNOFF PASS
     - +0.219 (sign-off, all modes)
     - 0
     - +0.013
     - 0
     - 0
     - 951,408 um2 (goal 951,500)
   * - Top redesign to GDS, whole sign-off run
     - 565dad5
     - GDS, SIGNOFF FAIL (stale pending rows)
     - +0.334 (sign-off, func and bist)
     - 0
     - +0.022
     - 0 (17.5% used)
     - 90 (grid: Slt.c.TM1, TV2.a, TV2.b)
     - 59.50% utilization, L of 3,030 x 2,457 um
   * - Top, whole sign-off run after the grid and ECO fixes
     - f1c9271
     - GDS, SIGNOFF FAIL
     - -0.024 (func and bist)
     - -0.02
     - +0.028
     - 0
     - 0
     - 11 SRAM data-pin slews after the ECO
   * - Top, TopMetal1 pairs every 15 um, no ECO
     - 634dde6
     - GDS, SIGNOFF FAIL (port skew)
     - +0.103
     - 0
     - +0.036
     - 0 (18.5% used)
     - 0
     - port skew 0.604 ns at one scan-out register
   * - Top, ECO on the early port register
     - 3d80238
     - GDS, SIGNOFF PASS
     - +0.103 (sign-off, all modes)
     - 0
     - +0.035
     - 0 (18.5% used)
     - 0
     - 59.49% utilization, L of 3,030 x 2,457 um
   * - Clean make signoff, both levels, first trunk rewrite on the top
     - 36c3ffa
     - GDS, engine SIGNOFF PASS, top SIGNOFF FAIL (routing, drc, record)
     - engine +0.219, top +0.109 (functional at global route)
     - 0
     - engine +0.013
     - 0
     - top: M2.b 2, Metal3 shorts at the engines' clk pins
     - engine 52.92% utilization
   * - Top, ECO and final again without the trunk rewrite
     - f6c7399
     - GDS, SIGNOFF PASS
     - +0.185 (sign-off, all modes)
     - 0
     - +0.023
     - 0
     - 0
     - clock trunk check 26 of 45 nets
   * - Clean make signoff, trunk rule with clearances on both levels
     - 34eab3b
     - GDS, engine SIGNOFF PASS, top SIGNOFF FAIL (record alone)
     - engine +0.337, top +0.067 (sign-off, all modes)
     - 0
     - engine +0.023, top +0.029
     - 0
     - 0
     - top 59.46% utilization; clock trunks 45 of 45
   * - The same build, signoff run --record, then --release on both levels
     - 34eab3b, csv of ff9e70f
     - SIGNOFF PASS (top 31 and 32 checks, engine 31)
     - as above
     - 0
     - as above
     - 0
     - 0
     - \-
   * - Clean make signoff, release 1.0
     - ff9e70f
     - GDS, engine SIGNOFF PASS (31), top SIGNOFF PASS (32), 34 of 34 steps
     - engine +0.337, top +0.067 (sign-off, all modes)
     - 0
     - engine +0.023, top +0.029
     - 0
     - 0
     - databases and GDS byte for byte those of 34eab3b
   * - First build with spares and decap, both levels, working folder
     - before c492f99
     - GDS, engine SIGNOFF PASS (32), top FAIL on routing, drc and clocks
     - engine +0.234, top +0.279
     - 0
     - engine +0.040, top +0.022
     - 0
     - top 3 (M2.b at trunk patches)
     - engine 53.41%, top 59.53%
   * - Second build with spares and decap, both levels, working folder
     - c492f99
     - GDS, engine SIGNOFF PASS (31, record written), top FAIL on slack
     - engine +0.037, top +0.170
     - 0
     - engine +0.025, top -0.029
     - 0
     - 0
     - engine 53.36%, top 59.59%
   * - Clean make signoff of c492f99, stopped after the engine
     - c492f99
     - engine-flow passed, engine-signoff failed record alone
     - engine +0.037
     - 0
     - engine +0.025
     - 0
     - 0
     - engine 53.36%
   * - Top ECO and trunk step again on the routed top of c492f99, working folder
     - eef9cb6, c3b0fed
     - GDS, sign-off timing passed, trunk step dropped twice
     - top +0.176
     - 0
     - top +0.040
     - 0
     - 0 (trunk step's route 32, step dropped)
     - top 59.6%
   * - Clean make signoff of c3b0fed, with signoff run --release on both levels
     - c3b0fed
     - GDS, engine SIGNOFF PASS (32), top SIGNOFF PASS (33), both release runs SIGNOFF
       PASS; own check clock-trunks-top failed (trunk step dropped)
     - engine +0.037, top +0.176 (sign-off, all modes)
     - 0
     - engine +0.025, top +0.040
     - 0
     - 0 (top's trunk step 32, step dropped)
     - engine 53.36%, top 59.59%
   * - Clean make signoff of ef46ba5 (mended accumulator, workload samples of random
       sign), engine signoff run --record on that build
     - ef46ba5, a74c8f0
     - both levels to GDS and views; engine-signoff failed record alone (power
       45.82 mW), then SIGNOFF PASS (31) with --record; top-flow passed in 11,978 s;
       top-signoff stopped unfinished
     - engine +0.037; top at global route -0.230 (flow), before ECO -0.203, final
       +0.092 (func)
     - engine 0; top -4.52 at global route (flow)
     - engine +0.025, top +0.034
     - 0 (both levels)
     - 0 (top route after five antenna rounds)
     - engine 53.4%, top 59.7%
   * - make signoff of ca1259f on the build of ef46ba5 (no flow stage redone), top
       signoff run --record on that build, make signoff of 386189e on that build
     - ca1259f, 386189e
     - engine SIGNOFF PASS (32); top 32 passed and record failed alone, then SIGNOFF
       PASS (32) with --record; every own check passed (current-density-top by hand);
       35 steps passed, 2 failed; then make signoff of 386189e on the same build, 37
       of 37 steps passed (engine SIGNOFF PASS 32, top SIGNOFF PASS 33), and signoff
       run --release SIGNOFF PASS on both levels
     - engine +0.037, top +0.092 (sign-off, all modes); flat +0.037
     - 0
     - engine +0.025, top +0.034; flat +0.015
     - 0
     - 0
     - engine 53.36%, top 59.67%
   * - Build from an empty folder with the port and SRAM diodes, sign-off with
       --record on both levels; top again after the ECO's clock repeater; make
       signoff on that build
     - 189da52, 21f8ae9
     - GDS; engine SIGNOFF PASS (31); top of 189da52 failed clocks alone (153.45 ps),
       top of 21f8ae9 SIGNOFF PASS (32); make signoff SIGNOFF PASS on both levels (32,
       33), layout-engine failed on utilization
     - engine +0.017, top +0.162 (sign-off, all modes); flat +0.143
     - 0
     - engine +0.001, top +0.031; flat +0.003
     - 0 (both levels)
     - 0 (top route after three antenna rounds)
     - engine 53.81%, top 59.62%
   * - Clean make signoff of 01614af (engine tree of sg13g2_buf_4 and _8 below the root),
       signoff run --record on that build, make signoff of 3349b35 on the same build
     - 01614af, 3349b35
     - GDS; clean run: sign-off failed the record alone on both levels and
       flat-timing-top failed; --record SIGNOFF PASS on the engine (31) and top (32);
       make signoff of 3349b35 SIGNOFF PASS on both levels (32, 33), 39 of 40 steps,
       flat-timing-top failed
     - engine +0.292, top +0.201 (sign-off, all modes); flat +0.201
     - 0
     - engine +0.034, top +0.021; flat -0.017 (vs_tlast)
     - 0 (both levels)
     - 0 (top route after two antenna rounds)
     - engine 53.14%, top 59.66%

2. Records
==========

The records below give the tool's lines, the diagnosis and what followed.

* ``2026-12-25_first_synthesis.rst``: cell counts and the choice of RECIP_WIDTH.
* ``2026-12-25_engine_place.rst``: the engine through detailed placement.
* ``2026-12-25_top_place.rst``: the top through detailed placement, and its congestion.
* ``2026-12-25_top_congestion.rst``: the causes of the top's overflow and their fixes.
* ``2026-12-25_engine_route.rst``: the engine to GDS and its whole sign-off run.
* ``2026-12-25_engine_signoff.rst``: the rebuilt engine's whole run, SIGNOFF PASS.
* ``2026-12-25_top_route.rst``: the top's tree and global route, their runs and causes.
* ``2026-12-25_top_signoff.rst``: the top to GDS and its first whole run.
* ``2026-12-25_top_redesign.rst``: the redesigned top through global route, its
  candidates and the hub's congestion picture.
* ``2026-12-25_top_signoff2.rst``: the redesigned top's first whole run.
* ``2026-12-25_top_signoff3.rst``: the top's runs to SIGNOFF PASS and its own checks.
* ``2026-12-25_final_netlist_sims.rst``: memory BIST and scan on the final netlists.
* ``2026-12-26_views_and_trunks.rst``: tabled timing views, the top's global route
  and the first trunk rewrite.
* ``2026-12-26_release.rst``: the clean make signoff of 36c3ffa and the top of f6c7399.
* ``2026-12-26_power_maps.rst``: IR and current-density maps per rail of both levels.
* ``2026-12-26_trunk_clearance.rst``: the trunk rule with its clearances, its causes
  and trials.
* ``2026-12-26_release2.rst``: the clean make signoff of 34eab3b and of ff9e70f.
* ``2026-12-26_excepted_endpoints.rst``: the six endpoints that left the top's
  exceptions between the builds of f6c7399 and 34eab3b.
* ``2026-12-26_spares_decap.rst``: spare cells and decap on both levels, the kit's DRC
  with decap, and the first two builds of release 1.1.
* ``2026-12-26_top_port_hold.rst``: the top's port hold against sign-off's per-corner
  reference registers, the trunk rule at u_ve3's pin and the trunk step's antenna round.
* ``2026-12-27_latency_peak_power.rst``: the latency after a pixel stall, its bench
  case and mend, the peak-power stimulus of random sign, the clean make signoff of
  ef46ba5 and the sign-off of its final top.
* ``2026-12-28_gds_antennas.rst``: antenna ratios across the hierarchy, the port and
  SRAM diodes, the own check antenna-gds, and the clock repeater of the ECO.
* ``2026-12-28_engine_utilization.rst``: the engine's utilization with the diodes, its
  clock tree buffers, the clean make signoff of 01614af and the top's flat hold at
  vs_tlast.
