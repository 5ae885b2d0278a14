=====================================================
Run record: IR drop and current density at peak power
=====================================================

1. Runs
=======

Both levels were judged by the own check current-density on the supply analysis of
their whole sign-off runs in the clean ``make signoff`` of 34eab3b
(runs/2026-12-26_release2.rst); the top's check was run by hand on that build, since
make had skipped it after the top's record failed. Power is that of the sustained
workload's window (the top's peak window, 9,829.83 to 17,134 ns of the two-pass
128 x 128 run; the engine's ve0_load window, 9,829.83 to 11,650.5 ns). Currents are
judged at 1.25 times that power against 60% of the technology LEF's DCCURRENTDENSITY.
The top is fed only at the five taps per rail on its south and west edges; the engine
at its TopMetal1 pins. Every item of both checks passed (engine 20, top 24). The maps
and figures of the build of f6c7399, which this record held before, differed by a few
points (the top's highest rail 68.3%, its worst drop 7.38 mV).

2. Maps
=======

The four maps below were drawn again from the build of 01614af
(runs/2026-12-28_engine_utilization.rst), with samples of random sign. The tables of
sections 3 and 4 stay those of 34eab3b with the phantom views; the figures of the later
builds are in those records.

Each map colours every strap, rail and via by its share of the derated limit (log
scale, blue at 0.1% to red at 100%, white above). They are committed at 480 pixels wide.

.. image:: pictures/monetite_bp_current_VDD.png
   :width: 360

.. image:: pictures/monetite_bp_current_VSS.png
   :width: 360

.. image:: pictures/bp_view_engine_current_VDD.png
   :width: 360

.. image:: pictures/bp_view_engine_current_VSS.png
   :width: 360

3. Highest loads
================

The table below names, for each rail, the most heavily loaded strap and via at 1.25
times peak power, with the share of the derated limit. A via's limit is read per via,
as the kit's process specification gives it (judged); the column "per um2" reads the
same LEF figure per um2 of cut instead (shown, not judged), so that an integrator sees
both.

.. list-table::
   :header-rows: 1
   :widths: 12 10 30 26 22

   * - Level, rail
     - Item
     - Layer and place (um)
     - Current and share
     - Via per um2 of cut
   * - top VDD
     - strap
     - Metal1 rail at (1,546.09, 884.52)
     - 0.110 mA, 41.8%
     -
   * - top VDD
     - via
     - TopVia2 at (52.8, 2,035), 2 cuts, a west tap
     - 3.61 mA, 30.1%
     - 37.2%
   * - top VDD
     - via per um2
     - Via4 at (1,425.84, 884.52), 5 cuts
     - 0.050 mA, 4.16%
     - 115%
   * - top VSS
     - strap
     - Metal1 rail at (1,566.17, 873.18)
     - 0.104 mA, 39.2%
     -
   * - top VSS
     - via
     - TopVia2 at (44.8, 1,305), 2 cuts, a west tap
     - 3.58 mA, 29.8%
     - 36.8%
   * - top VSS
     - via per um2
     - Via4 at (1,421.64, 888.30), 5 cuts
     - 0.075 mA, 6.24%
     - 173%
   * - engine VDD
     - strap
     - Metal1 rail at (452.00, 476.28)
     - 0.067 mA, 25.5%
     -
   * - engine VDD
     - via
     - Via4 at (392.8, 446.04), 7 cuts
     - 0.079 mA, 4.72%
     - 131%
   * - engine VSS
     - strap
     - Metal1 rail at (1,043.45, 207.90)
     - 0.080 mA, 30.2%
     -
   * - engine VSS
     - via
     - Via4 at (504.8, 351.54), 7 cuts
     - 0.078 mA, 4.61%
     - 128%

The highest share of all is a Metal1 cell pin: 70.2% on the top's VDD at
(1,365.88, 884.52) and 38.4% on the engine's VDD at (511.76, 173.55).

4. IR drop
==========

The worst static drop of each rail is listed below, at 1.25 times peak power and as
solved at peak power.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Level, rail
     - At 1.25 x peak
     - At peak
     - Place
   * - top VDD
     - 7.20 mV, 0.600%
     - 5.76 mV, 0.480%
     - delaybuf_81_clk at (1,485.36, 884.01), Metal1
   * - top VSS
     - 7.54 mV, 0.629%
     - 6.03 mV, 0.503%
     - a filler at (1,379.76, 888.30), Metal1
   * - engine VDD
     - 1.09 mV, 0.091%
     - 0.87 mV, 0.073%
     - clkload6 at (383.28, 445.53), Metal1
   * - engine VSS
     - 1.01 mV, 0.084%
     - 0.81 mV, 0.068%
     - a filler at (530.40, 351.54), Metal1

All lie under the specification's 2% per rail. The top's figure draws each engine's
current at its instance (a known weakness, see the README); drawn at each engine's own
strap crossings the top's drop was estimated at 7.45 mV at peak on the grid of 3d80238.
