======================================
Top level redesign, placement to route
======================================

1. Cause
========

The first routed top (run record "Top level through the tree and routing") reached 0
global-route overflow only by detours of up to 4 mm round the hub's foot, and its
sign-off run missed setup by 3.621 ns at the accumulator. The hub's foot took the buses
of u_ve2 and u_ve3 up a 120 um spine, the accumulator's 40 entries, the sequencer's and
the register channel's nets, while a band of about 260 um above u_ve0 stayed empty.

The redesign counts each area's cells and each cut's nets and tracks (Monetite-BP
Specification, section 7.4) and derives the L from them. The accumulator moves into a
spine that is a placement area over its whole length, beside the image-memory ports and
the contribution ports of u_ve2 and u_ve3. The die is as tall as the west leg needs, and
the area goes into the spine's width. The specification with the new floorplan was
reviewed against the requirements alone before the first run, and its findings R6.1 to
R6.10 are in the design review. Two of them changed the floorplan before any run: the
spine went from 400 to 460 um (R6.2) and the strip from 90 to 110 um (R6.3).

2. Runs
=======

Each candidate was judged at placement and global route. The development runs used the
stage scripts of the working tree in scratch folders, 8 threads. Run C is the make run
in the build folder.

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - Run
     - Change
     - Result and cause
   * - A
     - die 3,029.76 x 2,457.00 um, spine 460 um with rows over its length, strip
       110 um, accumulator in the spine, no band above u_ve0
     - placement: 0 overflow (14.7% estimated), flow setup +0.404 ns. Global route:
       0 overflow at 17.1%, setup after repair +0.080 ns (slow), hold +0.212 /
       +0.051 ns. One net over the guide limit: scan_tie_low, one tie cell for the
       100 unscanned TAP flops (943 um of guides). Clock slew at typical above
       150 ps on 57 tree pins: u_ve0's clk pin 434 ps, the outputs of clock gates
       (up to 245 ps) and tck's first buffer.
   * - B
     - as A, tie cells split after scan, a 44 um column of rows in the strip for
       the trunk's buffers, clock gates moved to the centre of their registers
       before the tree
     - global route: 0 overflow at 17.3%, setup +0.050 ns, hold +0.230 / +0.057 ns.
       The gates' outputs kept 200 to 240 ps: the tree builder put each gated
       tree's first buffer beside the main tree, 250 um from the gate.
   * - C
     - as B, the five-tap supply grid, each clock gate's first buffer moved beside
       the gate
     - global route: 0 overflow at 17.4%, setup after repair +0.057 ns (flow) and
       +0.090 ns (functional), hold +0.219 / +0.075 ns, no net over the guide limit.
       Tree pins above 150 ps at typical: tck's first buffer (625 ps, the port
       drives 1.2 mm), u_ve0's clk pin (519 ps, its last trunk buffer stands 1.3 mm
       of wire away in the hub), the clk root (372 ps), the table SRAMs' clock pins
       (185 ps) and one register leaf (182 ps).
   * - D
     - as C, a buffer beside each clock port and beside each engine's clk pin
     - global route: 0 overflow at 17.5%, setup after repair +0.054 ns, hold
       +0.261 / +0.075 ns, no net over the guide limit. Tree pins above 150 ps at
       typical: 8, none of them an engine's clk pin. tck's first buffer still takes
       506 ps, since the TAP was placed by the hub 1.2 mm from its pin; one register
       leaf of the register file at 180 ps (one of its flops 500 um from the others).
       Taken to routing in the build folder.

Global route of run C (tool's lines):

::

    STAGE 8_grt first route_usage_pct 17.33 route_overflow 0
    STAGE 8_grt final route_usage_pct 17.44 route_overflow 0
    STAGE 8_grt      flow       slow setup_wns_ns 0.057 hold_wns_ns 0.219
    STAGE 8_grt      flow       fast setup_wns_ns 2.165 hold_wns_ns 0.075
    PASS guide_detours: 0 of 19414 signal nets over 2 x half-perimeter + 300 um

The estimated congestion of run C over the hub, the spine and the register channel's
mouth is shown below. The hottest part is the register channel's mouth, where the
register file's nets enter the hub on their way to the sequencer (62% of the cut's
tracks in the count). The hub's east part is nearly empty.

.. image:: pictures/monetite_bp_hub_congestion.png

3. Before and after
===================

The figures of the first top and of run D at global route are listed below.

==================================  ======================  ======================
Figure                              First top (9291653)     Run D
==================================  ======================  ======================
Die                                 2,689.92 x 2,698.92 um  3,029.76 x 2,457.00 um
Overflow, usage                     0, 21.1%                0, 17.5%
Longest guide against its pins      10.6 mm for 1.8 mm      none over the limit
Nets over the guide limit           53                      0
Setup after repair, slow            below -1 ns, left open  +0.054 ns
Hold after repair, slow / fast      \-                      +0.261 / +0.075 ns
==================================  ======================  ======================

4. Not checked
==============

The congestion picture is the placer's estimate (RUDY), not the global router's map.
The supply grid's drop and current density were estimated outside the flow on the
placed design (Monetite-BP Specification, section 9.2); the sign-off IR analysis has
not run on it yet.
