================================================================
Run record: latency after a pixel stall, and peak power stimulus
================================================================

1. Latency after a pixel stall
==============================

The accumulator formed ps_tready from the completion buffer's free entries and the
issue credit alone. With the read-out register and the 4-place pixel FIFO, up to 45
pixels could be outstanding. Once px_tready had stalled with partial sums offered in
every cycle, the backlog never drained, because pixels then left exactly as fast as
partial sums were taken, and a partial sum taken after the stall waited for every pixel
ahead of it.

Both stalls runs of the bench now open with a stall in mid-pass. Case latency (64 x 64,
4 views, u in [0.5, 1)) is driven with vs and ps offered in every cycle and px_tready low
for 100 cycles from the cycle after partial sum 500 is taken. Every run now also holds
ps_tready to the outstanding rule of the Interface Specification, section 4.3. On the
RTL of da5a088 both stalls runs fail at once:

::

    BENCH FAIL: ps_tready high with 32 partial sums counted as outstanding, limit 31 (at 12782.219 ns)

With the bench of ef46ba5, which lacks the rule check and had the stall as a run of its
own, and +keep_going, the same RTL took partial sums until 44 were outstanding. The
stalls part with random px_tready lows fails on the rule too, on partial sum 32 of its
first stall.

The stall was first added as a thirteenth run, latency, in ef46ba5. Sign-off's design
check takes at most 12 bench runs and failed on it (fail bench/runs: 13 runs), so
8807f43 folds it into the stalls runs with the same checks.

The mend counts outstanding partial sums in the accumulator, up at the registered
partial-sum handshake and down one cycle after each pixel handshake, and raises
ps_tready only while the count, plus one for the registered handshake and one if
ps_tready is high, is below 32 (Monetite-BP Specification, section 3.4). The free-entry
count went, since the outstanding count bounds the entries in use to 32 of 40. The
figures of the bench's runs on the RTL before and after are listed below.

==============================================  ===============  ==============
Figure                                          RTL of da5a088   RTL of ef46ba5
==============================================  ===============  ==============
Outstanding partial sums in the stall           44 at most       32 at most
Latency after the stall                         39 to 42         29
Runs stalls +seed=1 and +seed=2                 fail             pass
Workload latency and cycles                     27, 32,794       27, 32,794
==============================================  ===============  ==============

The 39 to 42 cycles before the mend are the figures of the fault's report. The bench
stops at the rule check before it reaches its own latency check, so it did not measure
them. The runs after the mend, all 12 of design.json, were Verilator runs on the RTL
outside ``make``, with the bench of 8807f43.

2. Peak power stimulus
======================

The workload case's views were filtered projections of a disk phantom, peak 2^22 with
noise of 2^12. Neighbouring bins differed in sign at 3.2% of bins and in 8.5 of 32 bits
on average, so the SRAM read data, the capture registers, the bin mux, the interpolator,
the multiply, the loader's write bus and the port registers saw about half of the data
activity of samples of random sign. The case's samples are now random over the whole
32-bit range (model/make_cases.py). The figures of the views are listed below.

=================================  ================  =============================
Figure                             Phantom views     Random samples (ef46ba5)
=================================  ================  =============================
Neighbouring bins of other sign    3.2%              51.3%
Bits that differ, of 32            8.5               16.07
Largest magnitude                  4,200,765         full range
Saturated pixels, pass 0 and 1     none              270 + 246 and 961 + 1,083
=================================  ================  =============================

The window stays (views 4 to 7 loading while every engine is busy, 9,829.83 to
17,134 ns for the top, 9,829.83 to 11,650.5 ns for the engine).

3. Clean make signoff of ef46ba5
================================

The mend changes the top's RTL, so both levels were built again by ``make signoff`` from
a fresh clone of ef46ba5, with empty build and home folders, started at 11:37. The
engine's RTL is unchanged and its flow gave the database of c3b0fed again (setup
+0.037 ns, hold +0.025 ns, 53.4%, 1,057.7 pF of decap). Its sign-off passed 31 checks
and failed record alone:

::

    FAIL  record       20 of 21 items passed, 0 s
            fail power_mw: 45.822, recorded as 42.415 (within 0.848)
    SIGNOFF FAIL bp_view_engine (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

``signoff run --record`` on that build (a74c8f0, with the bench of 8807f43) said SIGNOFF
PASS (31 checks) and changed power_mw alone in runs/signoff.csv. make skips the own
check current-density after a failed sign-off, so it was run by hand on that run's
supply analysis and passed 20 of 20. The engine's figures before and after the new
stimulus are listed below.

==============================  =======================  =======================
Engine figure                   Phantom views (c3b0fed)  Random samples (ef46ba5)
==============================  =======================  =======================
Power at the ve0_load window    42.42 mW                 45.82 mW
IR drop at peak, worst rail     0.111%                   0.112% (VDD)
IR drop at 1.25 x peak          0.139%                   0.140% (VDD)
Highest current density         51.1%                    52.2% (Metal1 cell pin)
Highest rail                    not recorded             43.2% (Metal1, VDD)
Highest via, judged per via     not recorded             5.73% (Via4, VSS, 7 cuts)
==============================  =======================  =======================

The engine's maps in runs/pictures were drawn again from that check.

The top's flow took 7,888 s in detailed routing, against 2,217 s for c3b0fed. After
the first route 27 nets broke the antenna rules, and the first round of repair left
one, clknet_leaf_13_clk, at the input of sram_lead10954 (an sg13g2_buf_4 of the SRAM
clock lead):

::

    Pin:   sram_lead10954/A (sg13g2_buf_4)
      Layer: Metal4
        Cumulative area ratio:  254.56
        Required ratio:  200.00 (Cumulative area) (VIOLATED)

Rounds one to four each placed one diode and routed the whole top again in about 11
minutes, and each left the same ratio. The fifth and last round that the stage allows
cleared it (drc_markers 0 antenna_rounds 5). The required ratio stayed at 200, the value
without diffusion, so the diodes of rounds one to four did not count at that pin; the
cause was not found. Global route and the routed top before the ECO read the flow's
setup slack at -0.230 and -0.203 ns at slow. The ECO stage took 2,155 s and ended with
no marker after one antenna round.

The top's trunk step then kept the rule, in 849 s (trunk_rule kept, 55 widened nets,
12 nets routed again around the held trunk wires, no fault). The final stage, sign-off
and own checks had not ended when this record was written, so the own check
clock-trunks has not judged that top. To measure the top's power and IR drop with the new stimulus, sign-off's power
and ir checks alone were run on the ECO stage's database (11_eco.odb), through a copy of
signoff/monetite_bp.toml outside the repository that names that database. The trunk
step and the final stage that follow change the clock trunks' wires and the fill, so
these figures are estimates for the final top. They are listed below.

==============================  =======================  ===============================
Top figure                      Final top of c3b0fed     ECO database of ef46ba5
==============================  =======================  ===============================
Power at the peak window        207.25 mW                223.27 mW (39.99 mW own cells,
                                                         4 x 45.82 mW engines)
IR drop at peak, worst rail     0.504%                   0.55% (VDD, 6.60 mV; VSS 6.47 mV)
IR drop at 1.25 x peak          0.630%                   0.69% (8.25 mV), limit 1.375%
==============================  =======================  ===============================

The own check current-density reads the window from the run's bench figures, so
sign-off's bench, power and ir checks were then run together on the same database, and
the check judged that run's supply analysis with a DEF written from the database. It
passed 24 of 24. Its highest loads are listed below, at 1.25 times peak power.

===========================  ==============================================  ============
Item                         Place (um)                                      Share
===========================  ==============================================  ============
Highest item, VSS            Metal1 cell pin at (1,466.90, 283.80), spine    96.5%
Highest item, VDD            Metal1 cell pin at (2,452.87, 892.08), hub      59.6%
Highest rail                 Metal1 VDD rail at (1,476.75, 287.28), spine    58.3%
Highest via                  TopVia2 at (52.8, 2,035), a west tap, 2 cuts    32.7%
Highest TopMetal2 line       VDD at (39.3, 1,235), a west tap                30.1%
===========================  ==============================================  ============

The highest item was 70.5% on the final top of c3b0fed with the phantom views. The
cell pin in the spine stood at 96.5% of the derated limit on the ECO database, and the
final top gave the same figure (section 4).

4. Sign-off of the final top
============================

The top of the clean run of ef46ba5 finished its final stage (slow setup +0.092 ns
in func mode, fast hold +0.034 ns) and its hand-off views, but its sign-off in that run
would have failed the design check on the 13 bench runs. ``make signoff`` of ca1259f
(12 bench runs, the same RTL, constraints and flow) was therefore run in that run's
checkout, from 17:14. make redid no flow stage, since their inputs' content was
unchanged (engine-flow 1 s, top-flow 2 s), and ran both sign-offs, every own check with
its fault runner, and the hand-off. It ended with 35 steps passed and 2 failed in
2 h 6 min:

::

    PASS engine-signoff (1822 s, log build/signoff_steps/engine-signoff.log)
    SIGNOFF PASS bp_view_engine: 32 passed; not applicable: rebuilt, levels
    FAIL top-signoff (2637 s, log build/signoff_steps/top-signoff.log)
        FAIL  record       18 of 21 items passed, 0 s
                fail excepted_endpoints: 2302, recorded as 2304 (within 0.02)
                fail power_mw: 223.28, recorded as 207.24 (within 4.14)
                fail wire_length_um: 1.9368e+06, recorded as 1.8946e+06 (within 3.79e+04)
    SIGNOFF FAIL monetite_bp (not signed off): 32 passed; failed: record; not applicable: rebuilt
    FAIL current-density-top (0 s): top-signoff failed, so current-density-top was not run

The top's recorded figures were those of the working build of c492f99. Power and wire
length follow the new stimulus and the new layout. The exceptions' endpoints are 12,
12 and 500 under the reset's two exceptions in func, bist and shift. The accumulator's
outstanding count is one bit narrower than the free-entry count that it replaced, so
rst_n reaches one register fewer in shift mode, which the two exceptions count as 2.
The per-exception counts of c492f99 were not kept, so this was not compared pin by
pin. ``signoff run --record`` on the same build (386189e) said SIGNOFF PASS with 32
checks. The own check current-density-top, run by hand on the sign-off's supply
analysis, passed 24 of 24 with the figures of the ECO database to the last digit.

``make signoff`` of 386189e was then run in the same checkout, from 19:30, again with
no flow stage redone. It passed all 37 steps in 2 h 7 min:

::

    PASS engine-signoff (2239 s, log build/signoff_steps/engine-signoff.log)
    SIGNOFF PASS bp_view_engine: 32 passed; not applicable: rebuilt, levels
    PASS top-signoff (2975 s, log build/signoff_steps/top-signoff.log)
    SIGNOFF PASS monetite_bp: 33 passed; not applicable: rebuilt
    PASS current-density-top (78 s, log build/signoff_steps/current-density-top.log)
    37 passed, 0 failed

``signoff run --release`` on the same build, from the tree of 386189e, said SIGNOFF PASS
on the engine (32 checks) and on the top (33 checks).

The top's figures before and after the mend are listed below, from sign-off's report,
the own checks and the hand-off views.

==================================  =======================  ============================
Top figure                          Final top of c3b0fed     Final top of ef46ba5
==================================  =======================  ============================
Setup slack, slow (func)            +0.176 ns                +0.092 ns
Hold slack, fast (func)             +0.040 ns                +0.034 ns
Power at the peak window            207.25 mW                223.28 mW
IR drop at peak / 1.25 x peak       0.504 / 0.630%           0.550 / 0.687% (VDD)
Highest current density             70.5%                    96.5% (Metal1 VSS cell pin)
Highest rail                        not recorded             58.3% (Metal1, VDD)
Clock slew at typical               not recorded             147.48 ps (limit 150)
Flat timing, hold at fast           +0.028 ns                +0.015 ns
Own check clock-trunks              24 of 44 items fail      56 of 56 passed
Utilization                         59.59%                   59.67%
View latency, slow / typ / fast     3.789 / 2.414 / 1.672    4.343 / 2.756 / 1.904 ns
==================================  =======================  ============================

The cell pin at 96.5% lies on the row rail at y = 283.5 um in the spine, under
u_accumulator.output_entry[1][18]_reg (sg13g2_sdfrbpq_1) and its neighbour, where the
rail's current passes a 0.26 um pin shape. The clock slew's highest pin is
u_sequencer.position[1][31]_reg/CLK. Flat timing's worst setup path, +0.037 ns, is
inside u_ve0 (geometry_center[19] to u_coord.bin[8]) and its worst hold path is
vs_tdata[58] into u_loader.vw_data[58]_reg at fast. The views' register latency rose by 0.55 ns at slow
against c3b0fed, whose trunk step was dropped; the cause was not read. The engine's
figures equal those of section 3.
