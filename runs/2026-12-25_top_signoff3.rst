==============================================
Top level, whole sign-off runs to SIGNOFF PASS
==============================================

1. Runs
=======

After the first whole run of the redesigned top (runs/2026-12-25_top_signoff2.rst) four
more builds were judged by ``signoff run signoff/monetite_bp.toml -j 12 --record``,
each on the files of the commit named, built by ``make THREADS=8 top-final``. The last
lines of the runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Commit
     - Change
     - Verdict and cause
   * - f1c9271
     - risers at most 30 um, one via array under a west tap pad, ECO slew margin 20%
     - SIGNOFF FAIL on slack (-0.024 ns, 1 endpoint) and electrical (11 table SRAM
       data pins up to 0.891 ns against 0.595). DRC clean. The ECO, started by the
       reset bypass and 2 slew misses, put sg13g2_buf_1 cells on the SRAMs' 400 um
       data nets and rerouted about a hundred nets.
   * - 634dde6
     - TopMetal1 pairs every 15 um; the ECO leaves the reset bypass alone when it is
       the only miss
     - SIGNOFF FAIL on clocks only: port skew 0.604 ns (0.5 allowed) at
       u_sequencer.multiplier[0], the last flop of scan chain 10, which drives
       scan_out[10]. The ECO did not run: the routed database is the final one.
   * - 3d80238
     - the ECO buffers the clock pin of a port register more than 0.4 ns ahead of
       the port registers' mean (4 sg13g2_buf_4, 46 nets routed again)
     - SIGNOFF PASS (section 2)

A run of the build of 634dde6's parent in between (its ECO with sg13g2_buf_1 and _2
set aside) lost 0.66 ns of setup where the ECO used delay cells as fanout buffers; that
change was not committed.

2. Figures
==========

The figures of the passing run are listed below, with the first redesigned top's for
comparison.

==============================  =========================  =========================
Figure                          Redesign (565dad5)         Signed off (3d80238)
==============================  =========================  =========================
Verdict                         SIGNOFF FAIL               SIGNOFF PASS
Setup, worst mode, slow         +0.334 ns                  +0.103 ns
Hold, worst mode and corner     +0.022 ns                  +0.035 ns
Clock slew at typical           98 ps                      119 ps
Port skew                       \-                         0.228 ns (0.5 allowed)
Power                           206.0 mW                   206.1 mW
IR drop, worst rail             0.554% (30 um pitch)       0.496%, 5.95 mV (five taps)
DRC markers                     90                         0
LVS                             passes                     passes
Utilization                     59.50%                     59.49%
==============================  =========================  =========================

3. Own checks on the build of 3d80238
=====================================

The project's own checks on the same build are listed below, each run by its make
target.

=====================  =======  ================================================================
Check                  Result   Figure
=====================  =======  ================================================================
layout                 pass     5 of 5; plain channel 40.00 um, spine and register channel rows
guide-detours          pass     0 of 19,339 nets over the limit (global route of this build)
clock-trunks           fail     36 of 42; 6 nets with one default-width taper of 2 to 3 um at
                                a pin
scan-flush             pass     14 chains, 1,783 cycles in shift mode at 20 MHz
four-state             pass     416 clk edges, no unknown control output
topmetal2-spacing      pass     10 lines wider than 5 um, none within 5 um over 50 um
clock-slew             pass     0 of 19,393 clock pins over their Liberty limit
flat-timing            fail     setup -0.089 ns at slow (func, bist) from scan_in[1] to the
                                SCD pin of u_ve0's first scan flop; hierarchical +0.103 ns
current-density        pass     highest 93.8% of the derated limit (a Metal1 cell pin at the
                                hub's foot), rails 72.8%, TopVia2 at the west taps 30%
=====================  =======  ================================================================

The flat miss is a path that the hierarchical run times through the engine's view:
the scan input crosses about 1.3 mm of the top to u_ve0, and flat timing finds it
0.19 ns worse than the view does. Its cause inside the view was not analysed. The current-density maps are
pictures/monetite_bp_current_VDD.png and pictures/monetite_bp_current_VSS.png.

4. Not checked
==============

``make signoff`` was not run from a clean checkout. The own checks ran on this build
folder, one by one.
