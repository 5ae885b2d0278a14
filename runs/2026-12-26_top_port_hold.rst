=====================================================
Run record: top port hold and trunk rule, release 1.1
=====================================================

1. Port hold at the top
=======================

In the working build of c492f99 the top failed sign-off's slack check on one port
path at the fast corner, in func, shift and bist alike:

::

    Startpoint: ps_tdata[23] (input port clocked by clk)
    Endpoint: u_accumulator.ps_data[23]_reg
      1.6047 ^ u_accumulator.g_entry[13].stored[8]_reg/CLK   (reference pin)
      1.7314   data arrival time
      1.7601   data required time
     -0.0286   slack (VIOLATED)

The flow's ECO read the same path at +0.012 ns and took the reset bypass for its only
miss, so it repaired nothing. The port budgets count from the register nearest the
mean clock arrival (at_mean_arrival of the sign-off command's SDC helper). Sign-off
loads one corner a session and takes the register nearest that corner's mean. The flow
loads slow and fast together, and the helper then takes the register whose worst
offset over both corners is least. The two choices on that database are listed below.

=====  ======  =================================  ========================================  ========
Clock  Corner  Flow's reference                   Sign-off's reference                      Gap (ns)
=====  ======  =================================  ========================================  ========
clk    fast    u_sequencer.product_high[25]_reg   u_accumulator.g_entry[13].stored[8]_reg   -0.0427
clk    slow    u_sequencer.product_high[25]_reg   u_accumulator.g_entry[25].stored[31]_reg  -0.1164
hclk   fast    spare_007_flop                     u_regs.held_write_data[31]_reg            -0.0117
tck    fast    u_tap.g_fail_sync[0] stage[0]_reg  u_tap.g_fail_sync[12] stage[0]_reg        +0.0015
=====  ======  =================================  ========================================  ========

The ECO and final stages now call align_port_references (flow/corners.tcl) once the
routed parasitics are read. It moves each port delay that has a reference pin by the
gap at the corner where the delay binds: maximum values by the slow corner's gap and
minimum values by the fast corner's. Every moved value is read back from write_sdc.
OpenSTA keeps the more pessimistic value when a delay is added to one that exists, so
the step replaces each delay, except on scan_en, which carries delays of two clocks in
the flow's SDC; there the more pessimistic of the two values stands. On the same
database the flow then read the path at -0.0308 ns against sign-off's -0.0286 ns.

The engine's gaps on its final database were +0.0027 ns at fast and +0.0177 ns at slow.

2. Trunk rule at u_ve3's clk pin
================================

The same build dropped the trunk rule on the top:

::

    TRUNK fault net10873 0.280 um from obstruction u_ve3 at Metal3 (1743.18, 599.98), rule spacing 0.42 um
    TRUNK fault net10873 0.280 um from obstruction u_ve3 at Metal3 (1744.12, 599.82), rule spacing 0.42 um

The router reached u_ve3's clk pin (Metal3, 1744.80 to 1745.52 by 599.82 to 600.22)
along y = 600.18 and jogged down to the access point's line at x = 1744.32, 0.48 um
short of the block. Once widened to 0.40 um the jog and the segment into it stood
0.28 um from u_ve3's obstruction above the pin. The step recentred the last segment on
the pin, but the jog stayed. The trunk step (flow/trunk_rule.py, pull_back) now moves
the points of such a segment away from the block to the rule's spacing, where no via
stands on them and every path stays straight. On the ECO database of c492f99 it moved
the jog to x = 1744.18 and found no fault:

::

    TRUNK recentred_segments 4 pulled_back_segments 1
    TRUNK widened_nets 43 widened_paths 347 reroute_nets 5 faults 0

3. Antenna round of the trunk step
==================================

The first ECO with both mends (eef9cb6's flow, on the routed top of c492f99) repaired
the port hold (81 nets routed again, 1 antenna round, 1,039 s). Its trunk step widened
43 nets with no fault and routed 10 nets again in 42 minutes. The router then left two
antenna violations, and the antenna round failed:

::

    [INFO GRT-0015] Inserted 2 diodes.
    max displacement           27.3 u
    [ERROR DRT-0206] checkConnectivity error.
    STAGE 11_eco     trunk_rule dropped, error: DRT-0206

The round's detailed_placement had moved cells up to 27.3 um (4,323 um in all) off
their routed wires, and 99 nets near the hub were left open. The rounds of the
detailed-route stage and of the ECO had moved nothing (largest displacement 0.0 um).
Why the placer moved cells in that session was not found. Commit c3b0fed locks every
cell that was placed before the repair, so that only the new diodes move.

The trunk step of c3b0fed was run again on the same ECO database. Its first detailed
route again ended with no marker and the same two antenna violations, and the round
moved nothing (largest displacement 0.0 um). The round's detailed route then stopped
after 64 passes with 32 markers on Metal2, and the step was dropped once more:

::

    violation type: Short
        srcs: obstruction:  net:net3899
        bbox = (1998.1400, 794.9150) - (1998.1700, 795.2050) on Layer Metal2
    STAGE 11_eco     trunk_rule dropped, route_markers 32
    STAGE 11_eco_trunk elapsed_s 5415

Every marker lies where one of three nets that the step routes again (net3899,
net10339, u_accumulator.entry[208]) meets a held trunk wire or its keep-out on Metal2.
The widen step had listed each of them within the rule's spacing of a trunk wire
(net3899 at 0.18 um from delaynet_143_clk). The markers stand on the vias onto three
Metal1 pins, each beside a short trunk net between two trunk buffers that the step
widened on Metal2:

=========================  ===================================  =====================
Net                        Pin                                  Trunk net
=========================  ===================================  =====================
net3899                    L_HI of a tie cell of u_sequencer    delaynet_143_clk
u_accumulator.entry[208]   B_N of _10797_                       clknet_2_1_0_clk
net10339                   A of place10352                      net10867
=========================  ===================================  =====================

Such a pin likely cannot be reached while the rule's spacing is kept, so the trunk
wire or the cell would have to move, for example by padding the trunk buffers in
placement or by keeping the trunk nets off Metal2 beyond their pins. The step's restore,
which measures the rule once more, never ran, so whether the first route's clean
result kept the rule's spacing there is not known. The trunk rule is left open in
signoff/pending. Three attempts have now failed on this layout, each for its own
cause (a jog at u_ve3's pin, cells moved by the antenna round, pins beside a trunk).

4. Results
==========

The final stage of that ECO (without the trunk rule) read hold +0.040 ns at fast and
setup +0.176 ns at slow in functional mode. Sign-off's timing checks on it passed:

::

    PASS  slack        63 of 63 items passed, 134 s
    figures: period_ns=7.14 setup_slack_ns=0.17607 hold_slack_ns=0.04

The own checks were run on the same layout. Flat timing passed all 84 items; its
worst hold is +0.028 ns at fast inside u_ve1 (write_word_odd[18]_reg to the SRAM's
A_DIN[18]) and the port path from ps_tdata[23] no longer leads. Clock trunks failed,
since the trunk step was dropped:

::

    PASS hold/func/fast: worst slack 0.0282 ns, u_ve1/u_bank.write_word_odd[18]_reg/Q to u_ve1/u_bank.u_sram_s0_odd.u_mem/A_DIN[18]
    flat_timing: 84 passed, 0 failed
    FAIL trunk net10873: 3 Metal2 segments 0.2 um wide < 0.4; 3 Metal3 segments 0.2 um wide < 0.4; 2 shapes within the rule's spacing
    clock_trunks: 20 passed, 24 failed

The slacks before and after are listed below (func mode, sign-off's figures).

==============================  =================  =================
Figure                          c492f99            ECO of eef9cb6
==============================  =================  =================
Setup slack, slow (ns)          +0.170             +0.176
Hold slack, fast (ns)           -0.029             +0.040
Flat timing, hold at fast (ns)  -0.034             +0.028
Own check clock-trunks          22 of 44 failed    24 of 44 failed
==============================  =================  =================

5. Not run or not checked
=========================

The redone ECO's layout went through sign-off's timing checks and the own checks flat
timing and clock-trunks only, so its power, IR drop, DRC and LVS were not run in the
working folder. The clean make signoff of c3b0fed built the same top: its top-flow step
passed in 8,836 s (10_route 2,217 s, ECO 1,129 s, trunk step 4,761 s), its trunk step
was dropped on the same 32 markers, and its final DEF and netlist equal the working
ones byte for byte. Its sign-off runs gave:

::

    SIGNOFF PASS bp_view_engine: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS monetite_bp: 33 passed; not applicable: rebuilt
    FAIL clock-trunks-top (10 s, log build/signoff_steps/clock-trunks-top.log)

``signoff run --release`` on that build said SIGNOFF PASS on both levels (32 and 33
checks). Every own check of both levels passed but clock-trunks on the top (20 passed,
24 failed). Of the fault runners, clock-trunks failed on its case of the real top,
which is the same item, and layout aborted in odb::dbInst::destroy while its test input
removed the top's spare cells, which are dont_touch. With that input mended (d7587d1)
the layout runner passed 8 of 8 on the same layout, outside the clean run. The last
step, handoff, passed in 271 s and ran no stage of the engine again (it built the top's
abstract, its three timing views and the stand-alone SDCs). The run ended at 04:06
after 4 h 22 min:

::

    34 passed, 3 failed

The top's views give a register latency of 3.789 ns at slow, 2.414 ns at typical and
1.672 ns at fast. The integration notes were not brought to these figures. The record check compared each level with runs/signoff.csv as written from the
working build of c492f99 and passed (21 of 21 items at the top). The csv was not written
again from the clean run.
