=====================================================
Run record: engine views, trunk rule and make signoff
=====================================================

1. Purpose
==========

The top of 3d80238 said SIGNOFF PASS but failed two own checks, flat timing and clock
trunks. This record gives the cause of each as measured, the fixes and the runs that
judged them, and a fault in ``make signoff`` found on its first run from a clean
checkout.

2. Flat timing against the engine's views
=========================================

The flat run of 3d80238 missed setup by 0.089 ns at slow (func and bist), from
scan_in[1] into u_ve0/u_reset_sync.stage[0]_reg/SCD. Through the engine's view the
same path read +0.462 ns. The path was taken apart as follows.

* The view gave the input's setup as one number (-0.665 ns, rising), which
  write_timing_model takes at the transition that the input has in its session. The
  views are written without the SDC's driving cell, so that number belongs to an ideal
  edge.
* At the top, scan_in[1] reached u_ve0 through the port buffer, a sg13g2_buf_1 driving
  0.26 pF, with a 1.65 ns edge. The engine's first cell on the path is a hold delay
  cell (sg13g2_dlygate4sd3_1). On the engine's own netlist and SPEF in OpenSTA, the
  path's slack fell from 1.283 ns at an ideal edge to 1.115, 0.991, 0.867 and 0.707 ns
  at 0.3, 0.6, 1.0 and 1.65 ns.
* write_timing_model also leaves out the SDC's derating (0.95 early, 1.05 late), and
  the parent cannot derate a check. On the same path the derating took 0.151 ns of
  slack at 1.6 ns.

flow/views.tcl now writes the view at seven input transitions (0, 0.1, 0.2, 0.4, 0.8,
1.6 and 3.2 ns), reads each input's worst setup and hold slack from an ideal edge of its
clock with and without the derating, and flow/view_tables.py turns every check into a
table over the constrained pin's transition that holds both. With the new slow view the
top of 3d80238 read -0.140 ns on the path, against -0.089 ns flat: the view is now the
more pessimistic of the two. The derating adds up to 0.206 ns (slow), 0.134 ns
(typical) and 0.092 ns (fast) to an engine check.

The top was built again on the new views (commit 5664537, with the global route change
of section 3). The flat run on that build passed all 84 items: setup +0.275 ns at slow
(func and bist, scan_in[7] to u_ve3's first scan flop) and hold +0.0156 ns at fast.

3. Global route on the top
==========================

With the new views, hold repair at the top's global route stopped the incremental
route with GRT-0228 (horizontal edge usage 65535 at gcell (179, 190), x 1,288.8 to
1,296.0 um and y 1,368.0 to 1,375.2 um, in the strip beside u_ve1). It did so after the
resizer's own legalization, before the stage's detailed_placement. Four variants were
run on the same 7_repair database.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Variant
     - Result
   * - Incremental route, legalization after it
     - GRT-0228 at the same edge
   * - Trunk cells locked during repair
     - GRT-0228 at the same edge
   * - Trunk nets' rule taken off during repair
     - GRT-0228 at the same edge
   * - Repair on placement estimates, whole route after
     - routes, but setup -0.291 ns after the stage
   * - Repair on the global route's parasitics without the incremental route, whole
       route after
     - setup +0.038 ns, hold +0.058 ns at fast, 0 overflow at 18.46%

The last variant is the top's setting (repair_without_incremental_route). The engine
keeps the incremental route, and its global route database came out byte for byte as
before.

4. Clock trunk tapers
=====================

On 3d80238, 6 of the top's 42 trunk nets had a default-width segment of 2.1 to 2.9 um
at a pin, longer than the check's 2.0 um allowance; with the allowance gone, 18 nets of
the top and the engine's clk net have such segments. The detailed router makes them: a
pin of a net on a non-default rule gets a taper box of three track pitches round its
access points, in which the wire is drawn at the default width, and OpenROAD's
detailed_route has no setting for it.

flow/trunk_rule.py rewrites each clock_trunk net's wire after the ECO with the rule on
every path above Metal1, copying the wire's patches from its raw records and decoding
every rewritten wire again to compare it with what was written. flow/trunk_rule.tcl
runs the router's DRC round each rewritten path on the database before and after, and
keeps the rewrite only if it adds no marker. On the routed top of fd83a26 it rewrote
289 paths of 41 nets in 53 boxes (1 marker before, the same 1 after, 80 s), and on the
engine 15 paths of the clk net in 5 boxes (0 markers before and after). Sign-off's DRC
of the engine's GDS after the rewrite passed (3 of 3 items).

The trunk check now allows the default width only on Metal1 at a cell's pin. It fails
the routed databases of fd83a26 (18 of 42 top nets, and the engine's clk net), fails a
planted taper (tests/clock_trunks/taper.py: "1 Metal2 segments 0.2 um wide < 0.4") and
passes the rewritten top (42 of 42).

Sign-off's DRC of the rewritten top of fd83a26, started in the same trial, failed
(M2.b 5, M2.e 2, besides offgrid Metal1 pin markers of that scratch stream), and its
result was not read before the rewrite was committed. The make signoff of 36c3ffa then
failed the top on the same cause (runs/2026-12-26_release.rst), and since f6c7399 the
rewrite runs on the engine alone.

5. make signoff
===============

``make signoff`` was run once from a fresh clone of fd83a26 with an empty build folder
and an empty home. Both whole runs said SIGNOFF PASS (engine 31 checks, top 32), and
the flow took 752 s (engine) and 1,982 s (top). Every own check step passed in 0 s: the
steps were phony targets of a plain pattern rule, which make does not apply, so make
printed "Nothing to be done" and the step passed. The steps are now a static pattern
rule (commit 28f8886). That run's own-check lines are void.
