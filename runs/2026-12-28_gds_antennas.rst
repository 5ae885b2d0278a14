===============================================
Run record: antenna ratios across the hierarchy
===============================================

1. Fault
========

The top's GDS of release 1.1 (d53bfe3), checked flat with the engines' and SRAMs' own
metal and gates, held three nets over the antenna limit of the technology LEF:

====================  ==========  ==========================  =======
Engine input          Top net     Cumulative ratio            Limit
====================  ==========  ==========================  =======
u_ve3/vw_data[36]     net9972     382 on Metal4               200
u_ve1/vw_data[14]     net9997     339 on Metal4               200
u_ve3/vw_data[32]     net9976     224 on Metal4               200
====================  ==========  ==========================  =======

The check was the kit's antenna deck changed in one respect: a driver or diode protects
a gate only from the metal layer that joins it to the gate. The kit's deck counts a
driver that only a higher layer joins, so it passes most such nets.

Sign-off's antenna check reads check_antennas on one level's routed wires. At the top
an engine's abstract states no antenna values, so the check sees no gate behind an
engine input, and inside the engine the input port has no wire behind it. The top
placed a diode just outside each engine pin, but nothing inside the engine protected
the gate that the pin drives, and the three gates sat below Metal4 wires that were not
joined to the top's diode or driver on any lower layer. How the router joined the top's
diodes on these three nets was not read.

2. Fix
======

Global route (flow/global_route.tcl) now places an sg13g2_antennanp beside every gate
that an input port of the level drives, and one just outside the edge at every SRAM
input, besides the diodes at the engines' pins and at the gates that an engine drives.
A diode beside the gate is usually joined to it on the lowest layers, where it protects
the gate whatever the parent's route. The router is not bound to do so, and the SRAM
net of section 4 shows a diode joined only on Metal4, so the own check of section 3
judges the result. An SRAM
input's own wire takes up to 70 of the 200 ratio in the macro's view
(ANTENNAMAXAREACAR), which the routed check does not count.

The diodes added at global route are listed below.

=====================================  =======  =====
Diodes at global route                 Engine   Top
=====================================  =======  =====
Beside gates driven by input ports     139      177
At SRAM inputs, engine pins and gates  616      1,084
driven by an engine
=====================================  =======  =====

3. Own check antenna-gds
========================

The own check antenna-gds (scripts/antenna_gds) writes the strict variant of the kit's
deck at each run, with four substitutions that must each change one line, runs it flat
on the level's GDS in KLayout and fails on each marker. A metal marker up to a ratio of
220 stands and is listed as a note, since the variant charges a layer's whole ratio
wherever the protecting driver or diode joins only from above. The fault runner
(tests/antenna_gds/run) makes a gate on a long Metal4 wire with no diode (ratio 1,244),
with a diode joined only on Metal5, with the diode joined on Metal1, and with the wire
cut to ratios of 210 and 230. It passed 16 of 16 cases: the first two and the ratio of
230 fail on Ant.b Metal4, the Metal1 diode passes, the ratio of 210 stands, and every
damaged input, deck and run fails.

KLayout resolves a relative report path from the layout's folder, and the deck exited
with 0 when it could not write the report there. The first run on the engine therefore
failed on the missing report. The check now passes absolute paths.

4. Engine
=========

The engine was built from an empty build folder with 189da52 (8 threads). Its sign-off
run with ``--record`` said SIGNOFF PASS with 31 checks (record not compared). The own
check antenna-gds passed in 302 s of KLayout time with 10 markers on one net, all
standing at a ratio of 214.4:

::

    NOTE Ant.b Metal3: net 1, at (216.625, 76.850) to (216.755, 77.410) um, ratio 214.4
      for a limit of 200, in u_bank.u_sram_s1_even.u_mem (RM_IHPSG13_1P_256x32_c2_bm_bist),
      stands, at most 220

The two gates lie inside the SRAM, in line with its address pins A_ADDR[2], A_ADDR[3],
A_BIST_ADDR[2] and A_BIST_ADDR[3]. The ratio is 0.9 on Metal1, 69.8 on Metal2 and 143.6
on Metal3, and nothing from Metal4 up, so the net's diode or driver joins it on Metal4.
Which of the four nets it is was not found.

The engine's figures before and after are listed below, from sign-off's report and the
own checks.

==================================  ====================  ====================
Engine figure                       Release 1.1           189da52
==================================  ====================  ====================
Setup slack, slow (func)            +0.037 ns             +0.017 ns
Hold slack, fast (func)             +0.025 ns             +0.001 ns
Power at the load window            45.82 mW              45.83 mW
Cell area                           300,762 um2           304,961 um2
Utilization                         53.36%                53.81%
Wire length                         860,890 um            869,810 um
Excepted endpoints                  144                   150
==================================  ====================  ====================

The worst setup path now runs from vw_data[18] to write_data[18]_reg, an input with a
port diode. The worst hold path runs from u_bank.address[1][6]_reg to the A_ADDR[6]
pin of u_bank.u_sram_s0_odd.u_mem, an SRAM input with a diode beyond the macro's halo.
Six more endpoints fall under the exceptions, which fits the diodes that now sit on
rst_n, since the exceptions count diode pins; they were not listed pin by pin.

The own check layout fails on the engine's utilization, 53.81% against 53 +- 0.5%. The
die is 951,408 um2, at the specification's limit of 951,500 um2, so the outline cannot
grow with the 4,107 um2 of diodes. The item stands in signoff/pending.

5. Top
======

The top was built on that engine from an empty build folder with 189da52. The global
route placed 177 port diodes and 1,084 at block and SRAM pins, and the detailed route
cleared its antenna checks in three rounds with no marker. The own check antenna-gds
passed on the top's GDS in 1,071 s of KLayout time (41.4 million polygons). Its only
markers are the engine's standing SRAM net, seen in the engine cell, and none of the
three engine inputs of section 1 or any other net of the top is over the limit.

Sign-off, run with ``--record``, failed only on the clock slew at typical:

::

    FAIL  clocks       30 of 33 items passed, 468 s
            fail slew/func/typ_1p20V_25C: 153.45 ps (at most 150), spare_029_flop/CLK; 1 of 4846 pins over

The tree builder had joined spare_029_flop, alone in the strip at (1,315.7, 1,466.6),
to the leaf net clknet_6_37_0_clk_regs of a sg13g2_buf_8 at (1,434.2, 895.9), 570 um
away, on 826 um of wire. Its clock pin saw 212 ps at slow and 153 ps at typical. The
next register clock pin on the top, u_mbist_control.bist_mode_reg on the same net,
saw 184 ps at slow. The ECO stage of 21f8ae9 buffers any register clock pin over
0.20 ns at slow halfway to its net's driver, about 145 ps at typical by that pin's
ratio. It found that pin alone on the top and none in the engine, whose database came
out byte for byte the same, and placed an sg13g2_buf_8 at (1,375.0, 1,181.2). The ECO
rerouted 88 nets and ended with no marker after one antenna round.

Sign-off of the top of 21f8ae9, run with ``--record``, said SIGNOFF PASS with 32 checks
(record not compared). The top's figures before and after are listed below, from
sign-off's report and the own checks.

==================================  ======================  ======================
Top figure                          Release 1.1             21f8ae9
==================================  ======================  ======================
Setup slack, slow (func)            +0.092 ns               +0.162 ns
Hold slack, fast (func)             +0.034 ns               +0.031 ns
Power at the peak window            223.28 mW               222.46 mW
IR drop at peak / 1.25 x peak       0.550 / 0.687%          0.526 / 0.658%
Highest current density             96.5%                   59.8% (Metal1 VSS cell pin)
Highest rail                        58.3%                   48.4% (Metal1, VDD)
Clock slew at typical               147.5 ps                123.4 ps
Utilization                         59.67%                  59.62%
Wire length                         1,936,770 um            1,927,100 um
Excepted endpoints                  2,302                   2,308
View latency, slow / typ / fast     4.343 / 2.756 / 1.904   3.789 / 2.414 / 1.672 ns
==================================  ======================  ======================

The highest current-density item lies at (1,302.4, 880.7) in the spine. Every own check
of both levels passed on this build, but the layout check and its fault runner's case
of the real engine, which fail on the engine's utilization (section 4).

6. Not run or not checked
=========================

* ``make signoff`` of 21f8ae9 on the same build (no flow stage redone) gave SIGNOFF
  PASS on the engine (32 checks) and on the top (33 checks) with the record compared,
  and ended with 38 of 40 steps passed. layout-engine and layout-faults failed on the
  engine's utilization as above, and antenna-gds passed on both levels (311 s and
  1,002 s). ``signoff run --release`` was not run.
* Which of the four SRAM address nets carries the standing ratio of 214.4, and why its
  diode joins on Metal4, was not found.
* The engine's hold slack at fast is +0.001 ns and its setup slack +0.017 ns, both on
  paths that the new diodes load. No ECO was tried on them.
* How the router joined the top's pin diodes on the three nets of section 1 was not
  read.
