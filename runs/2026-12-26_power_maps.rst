=====================================================
Run record: IR drop and current density at peak power
=====================================================

1. Runs
=======

Both levels were judged by the own check current-density on the supply analysis of
their whole sign-off runs: the engine on the clean ``make signoff`` of 36c3ffa, the top
on the build of f6c7399 (runs/2026-12-26_release.rst). Power is that of the sustained
workload's window (the top's peak window, 9,829.83 to 17,134 ns of the two-pass
128 x 128 run; the engine's ve0_load window, 9,829.83 to 11,650.5 ns). Currents are
judged at 1.25 times that power against 60% of the technology LEF's DCCURRENTDENSITY.
The top is fed only at the five taps per rail on its south and west edges; the engine
at its TopMetal1 pins. Every item of both checks passed (engine 20, top 24).

2. Maps
=======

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
     - Metal1 rail at (1,559.45, 892.08)
     - 0.180 mA, 68.3%
     -
   * - top VDD
     - via
     - TopVia2 at (52.8, 1,235), 2 cuts, a west tap
     - 3.63 mA, 30.2%
     - 37.3%
   * - top VDD
     - via per um2
     - Via4 at (1,305.84, 892.08), 5 cuts
     - 0.054 mA, 4.53%
     - 125%
   * - top VSS
     - strap
     - Metal1 rail at (1,560.87, 888.30)
     - 0.113 mA, 42.7%
     -
   * - top VSS
     - via
     - TopVia2 at (44.8, 1,305), 2 cuts, a west tap
     - 3.59 mA, 29.9%
     - 36.9%
   * - top VSS
     - via per um2
     - Via4 at (1,301.64, 888.30), 5 cuts
     - 0.063 mA, 5.26%
     - 146%
   * - engine VDD
     - strap
     - Metal1 rail at (931.64, 211.68)
     - 0.084 mA, 31.8%
     -
   * - engine VDD
     - via
     - Via4 at (332.8, 453.6), 7 cuts
     - 0.083 mA, 4.94%
     - 137%
   * - engine VSS
     - strap
     - Metal1 rail at (446.84, 442.26)
     - 0.087 mA, 33.0%
     -
   * - engine VSS
     - via
     - Via4 at (624.8, 442.26), 7 cuts
     - 0.073 mA, 4.32%
     - 120%

The highest share of all is a Metal1 cell pin: 67.4% on the top's VDD at
(1,543.10, 892.08) and 47.6% on the engine's VDD at (1,236.38, 135.58).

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
     - 7.31 mV, 0.609%
     - 5.85 mV, 0.487%
     - clkload29 at (1,490.36, 892.53), Metal1
   * - top VSS
     - 7.38 mV, 0.615%
     - 5.90 mV, 0.492%
     - clkbuf_leaf_134_clk_regs at (1,487.00, 888.60), Metal1
   * - engine VDD
     - 1.11 mV, 0.092%
     - 0.88 mV, 0.074%
     - filler at (356.16, 453.60), Metal1
   * - engine VSS
     - 1.37 mV, 0.114%
     - 1.10 mV, 0.092%
     - input1918 at (1,259.01, 139.65), Metal1

All lie under the specification's 2% per rail. The top's figure draws each engine's
current at its instance (a known weakness, see the README); drawn at each engine's own
strap crossings the top's drop was estimated at 7.45 mV at peak on the grid of 3d80238.
