=========================
Monetite-BP Design Review
=========================

1. Review
=========

The plan was reviewed before design work, against the requirements alone, by working
concrete cases through it and recomputing its budgets. Every fault shown is listed below
with its failing case, its severity, the fix or the reason for none, and the test or run
that covers it. The refined clock-domain and reset design was reviewed the same way,
which added cases R5.1 to R5.5. The routed first top showed cases R3.1 to R3.5, and the
redesigned top floorplan, with the as-built engine port geo_center, the delay-line
completion buffer and the engine ports without relay registers, was reviewed against
the requirements and the specification alone, which added cases R6.1 to R6.10. The
closure runs of the redesigned top and the first run of ``make signoff`` from a clean
checkout added cases R7.1 to R7.4. The plan for spare cells and decap of release 1.1
(specification, section 13) and the flow that builds it were reviewed against the
requirements and that section alone, which added cases R8.1 to R8.10, and the first build of both levels with spares and
decap added R8.11 to R8.13, and the builds of release 1.1 added R8.14 and R8.15. A
latency fault after a pixel stall added R9.1. The table is kept
up to date as tests and runs land.
Bench runs are named as the testbench names them, and "run pending" marks a covering run
that does not exist yet.


2. Findings
===========

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-01
     - Peak power taken over the whole sustained run averages the loader's SRAM writes
       (about 7.8 mW while streaming) over 32 times the cycles in which they happen, so
       IR drop and current density would be signed off below a state that every pass
       reaches.
     - high
     - Peak power is taken over the window in which views 4 to 7 load while every
       engine is busy. The workload run prints the window for the top and for u_ve0.
     - bench run workload, and the power checks of both levels over its window;
       engine: current density at 1.25 x peak in the own check current-density,
       highest 47.6% of the derated limit, with maps naming the highest strap and
       via (runs/2026-12-25_engine_signoff.rst); top: own check current-density at
       1.25 x peak over the window, highest 93.8% of the derated limit
       (runs/2026-12-25_top_signoff3.rst)
   * - DR-02
     - After a START write every bridge toggle is 1. rst_n alone clears the core's
       toggles, and the core then sees a new request and runs START again. hresetn
       alone with a request in flight fails the same way, and the irq toggle gives a
       false interrupt.
     - high
     - Both bridge halves and the irq crossing are cleared while either reset is
       asserted. The AHB-Lite front end stays on hresetn and answers ERROR while the
       core is in reset.
     - bench run resets
   * - DR-03
     - The MBIST instruction during a pass raises A_BIST_EN with A_MEN at 1, sends
       March data out as pixels and drops loader and table writes with OKAY. A TAP
       reset changes the start and mode while the core uses them, and one fail pin per
       engine cannot name a failing SRAM.
     - high
     - A start is accepted only when no job runs and the loader and table are idle,
       otherwise BIST_REFUSED is set. The start is an edge with the mode captured in
       clk, and only completion or rst_n ends a run. Streams are held off during a run,
       A_MEN and A_BIST_MEN are low around each A_BIST_EN change, and each engine has
       bist_fail[3:0].
     - bench runs mbist, mbist_faults (stuck cells in a table SRAM and an engine SRAM
       raise exactly their fail bits, and an rst_n in a run keeps the A_BIST_EN rule)
       and tap, and meetings (a BIST start in the exact clk cycle of a CONTROL write, a
       START and a table access)
   * - DR-04
     - A geometry write in pass 1 of an 8-view job is taken, and the remaining rows mix
       two geometries. A second START, or a table read meeting the sequencer's read of
       the single-port table SRAM, has no stated outcome.
     - medium
     - While a job or BIST run is active, START and every config and table access get
       ERROR with no effect. Status reads are free. Section 8 of the Monetite-BP
       Interface Specification states each case.
     - bench runs registers and meetings
   * - DR-05
     - With N = 1 or 2 a row lasts fewer cycles than the four shadow writes, so the
       next pixel uses a half-written shadow set. Back-to-back passes also need a pass
       longer than the 1,024-beat view load.
     - medium
     - N ranges from 32 to 512, and START outside that range is refused. ps_tready
       also waits for the shadow set, which holds all four words and is copied whole
       at the row start.
     - bench run sizes (N = 32 runs, N = 31 and 513 are refused)
   * - DR-06
     - In test_mode each bp_reset_sync passes the raw reset to its flops, which the
       reset crossing rule rejects.
     - medium
     - The reset crossings are declared for func and bist, and shift has its own entry
       with its reason.
     - engine: sign-off crossings passed in every mode in the engine's whole run
       (runs/2026-12-25_engine_signoff.rst); top: its whole run
       (runs/2026-12-25_top_route.rst)
   * - DR-07
     - 2,000 scan flops at 64 um2, 14,000 cells at 10 to 12 um2 and 15 to 20% growth
       need 308,000 to 355,000 um2, but 53% of 1,300 x 730 um less the SRAMs leaves
       305,016 um2, and the east part alone was to hold nearly all the logic.
     - high
     - The engine is about 1,300 x 770 um, resized from the first synthesis. The
       interpolation and contribution move into the band between the SRAM pairs, and
       the L is re-derived as 2,760 x 2,510 um.
     - routed engine at 52.92% utilization in its whole sign-off run and in the own
       check layout (runs/2026-12-25_engine_signoff.rst); density map pending
   * - DR-08
     - At least 126 west-edge pins were to enter a 40 um channel, about 99 pin slots,
       and run 1,320 um east in about 136 tracks.
     - high
     - The channel between u_ve2 and u_ve1 becomes a 120 um register channel holding
       the register port and TAP, with the pins spread over about 300 um of the west
       edge. Only the channel between u_ve1 and u_ve0 is plain, at 40 um.
     - top placement with 0 overflow in the global-route estimate (run record
       runs/2026-12-25_top_congestion.rst); the plain channel is 40.00 um in the own
       check layout; the top's global route reaches 0 overflow only by detours round
       the hub's foot (runs/2026-12-25_top_route.rst), open
   * - DR-09
     - The completion buffer (1,024 flops and their access logic), the sum and growth
       need 150,000 to 168,000 um2, 75 to 84% of a 260 x 770 um spine that also
       carries the clock root and about 300 nets.
     - high
     - The completion buffer and sum move to the hub. The spine is 120 um wide with
       the port registers and the clock root. The buffer has 40 entries and the latency
       is 27 cycles. Each partial sum waits in a 22-stage delay line while its entry is
       reserved, so an entry is written once, with its sum, and read once, in order,
       into a 4-deep pixel FIFO. Each entry has its own clock gate. The routed first
       top then showed the hub's foot crowded (R3.1), and the accumulator moved into a
       460 um spine.
     - bench runs workload (latency_cycles 27, workload_cycles 32,794) and stalls
       (px_tready low, no pixel lost), top placement picture
       (runs/pictures/monetite_bp_place.png, 3d80238)
   * - DR-10
     - The locked cell limits are 32,000 and 24,000, twice the estimates, so the size
       check would pass a design at up to twice its planned size.
     - high
     - No change. The locked figure is a ceiling against a grossly wrong design,
       because synthesis settings alone move the count by half. The size is held by
       RECIP_WIDTH, set once at the first synthesis to bring the engine nearest 16,000
       cells, and the counts are reported against 16,000, 12,000 and 76,000. The first
       synthesis counted 17,951 engine cells at RECIP_WIDTH 16, 18,062 at 17 and 19,884
       at 18, so RECIP_WIDTH is 16. The top's own logic came to 11,194 cells.
     - the first synthesis, run record runs/2026-12-25_first_synthesis.rst
   * - R5.1
     - An irq event sent as a toggle loses one of two events that follow each other
       faster than hclk can sample, and it cannot show that software has cleared an
       event, so irq and EVENTS drift apart.
     - high
     - irq is a level. The register file registers whether any enabled event is set,
       the level crosses to hclk through a two-flop bp_sync, and irq is low while the
       hclk side is in reset. There is no event toggle.
     - bench runs registers and resets
   * - R5.2
     - With the front end released through a synchroniser, an access in the first
       cycles after hresetn ends finds the front end still in reset and is lost.
     - high
     - The AHB-Lite front end is reset directly by hresetn, which the chip releases
       synchronously to hclk. The access is taken and gets wait states until the
       fabric half of the bridge is released.
     - bench run resets
   * - R5.3
     - With the other domain's reset acting asynchronously on a bridge half, its
       release is not timed to that half's clock. If the reset flag crossed no faster
       than the toggles, a toggle change caused by the reset could arrive first and be
       taken as a request.
     - high
     - The other domain's reset passes a two-flop bp_sync and clears the half
       synchronously. The request and response toggles have three flops, so the flag
       is never later than the toggle change and takes priority. The held address,
       data and read data have no reset.
     - bench run resets
   * - R5.4
     - A TAP reset released through a synchroniser needs tck to run through and after
       the reset, and the first TMS values after the release are lost.
     - medium
     - The TAP controller is reset directly by trst_n and follows TMS from the first
       rising edge of tck after the release, with tap_tms high at the release. A TAP
       reset clears the BIST start level but does not end a running BIST.
     - bench run tap
   * - R5.5
     - A start level left high through a core reset refills the start synchroniser
       after the release, which looks like a rising edge and starts an unrequested
       BIST run that holds the streams off.
     - medium
     - After a core reset the clk side ignores the start level until its synchroniser
       has refilled (3 cycles after the release) and has then seen start low. Only a
       later rising edge starts a run.
     - bench run mbist
   * - R3.1
     - On the first routed top the buses of u_ve1, u_ve2 and u_ve3, the image-memory
       streams, the accumulator's 40 entries, the sequencer and the register channel's
       nets all met at the hub's foot, whose rows were about 63% full. Global route
       reached 0 overflow only by detours of up to 4 mm, and setup missed by 3.621 ns.
     - high
     - The accumulator moved into a 460 um spine beside its ports and u_ve2's and
       u_ve3's contribution ports. Each cut's nets and tracks are counted in the
       specification (section 7.4), and no cut is used above 63%.
     - top global route, 0 overflow, no guide over the detour limit
       (runs/2026-12-25_top_redesign.rst); top SIGNOFF PASS on 3d80238
       (runs/2026-12-25_top_signoff3.rst)
   * - R3.2
     - Above its 200 um foot the spine was a 120 um channel between u_ve2 and u_ve3
       that took no cells, three times the 40 um allowed for a plain channel, and the
       layout check measured only the gap between u_ve1 and u_ve0.
     - high
     - The spine holds rows over its whole length. The layout check measures every
       gap between two engines and fails a plain section over 40 um wide. It fails
       the first top's spine (a plain section 120 um wide over 575.66 um).
     - own check check_layout and its fault cases plain_section_spine,
       plain_section_register_channel and wide_channel
   * - R3.3
     - A band of about 260 um above u_ve0 (about 337,000 um2) was left empty to make
       the hub taller.
     - medium
     - The die is as tall as the west leg needs (2,457.00 um) and the area went into
       the spine's width.
     - floorplan stage outline report and own check layout on 3d80238
   * - R3.4
     - The top's IR drop (0.193%) and current density (135% at one Metal1 pin) were
       taken with the grid fed over every TopMetal2 strap, while the specification
       feeds each rail at five taps on the south and west edges.
     - high
     - The five taps are the only sources of the sign-off IR analysis, and the grid is
       designed for the current that they carry.
     - sign-off ir on 3d80238: 0.496% fed at the five taps; own check
       current-density passes (runs/2026-12-25_top_signoff3.rst)
   * - R3.5
     - The completion buffer's 40 gated entry clocks took 484 tree buffers and gave the
       slow-corner hold miss (-1.121 ns) and the typical clock slew (352 ps); the read
       mux gave the setup miss.
     - high
     - Judged on the redesigned floorplan at the tree and at global route before any
       change to the entries' placement or to the RTL.
     - sign-off clocks on 3d80238: clock slew 119 ps at typical, hold +0.035 ns;
       setup +0.103 ns (runs/2026-12-25_top_signoff3.rst)
   * - R6.1
     - The outline used by the top (1,264.80 x 752.22 um) is not derived in the
       specification, and on its first-cut figures the engine would be 55.5 to 59.7%
       full.
     - high
     - No change to the engine. The specification now states that the outline was
       resized from the engine's runs and measures 52.92% on the routed engine.
     - engine sign-off run, utilisation_pct 52.92 (runs/2026-12-25_engine_signoff.rst)
   * - R6.2
     - A 400 um spine was 70% full with the accumulator after tree and repair, above
       the placement density of 0.62 at which cells spill into the hub's foot.
     - high
     - The spine is 460 um wide (61%). Dropping the delay line was not taken, because
       the RTL is frozen and the bench covers it.
     - top placement, spine 339,000 um2 of rows with 21,464 cells in the gap
       (own check layout, 565dad5); sign-off slack on 3d80238
   * - R6.3
     - The strip's foot was counted without the 34 view-stream pins of the notch's
       vertical edge, with 192 engine pins instead of 193 and with a TopMetal1 pitch of
       2.28 um instead of 3.28, and came to about 77% instead of 63%.
     - medium
     - The strip is 110 um wide (63% with every net counted).
     - own check layout and global route on 3d80238, 0 overflow
   * - R6.4
     - The track table deducted Metal5 straps only over the SRAMs while the power
       section listed Metal5 straps in every top area, and the register channel's
       mouth left out 26 scan and test nets.
     - low
     - The power section lists the grid that the flow builds (no Metal5 straps outside
       the SRAMs). The mouth counts 286 nets (62%).
     - global route on 3d80238, 0 overflow at 18.5%
   * - R6.5
     - At N = 32 a pass is exactly as long as the next view load, which starts only
       after the last pixel of the pass two before has passed the SRAM read stage, so
       with every stream at full rate passes 2, 4, 6 and so on wait 28 cycles and
       passes 1, 3, 5 and so on follow without a gap, 14 cycles a pass on average.
     - medium
     - Documented (specification, section 3.1). The bound N >= 32 stays, because the
       specification sets it and the wait costs about 1.4% at that size only.
     - bench run sizes (N = 32, one pass); the wait of later passes is not measured
   * - R6.6
     - geo_center is called static while a job runs, but the plan did not say what
       enforces it or when a job ends.
     - medium
     - Every config register access gets ERROR from an accepted START until the last
       pixel of the job has left px (Interface Specification, section 5.3); the
       specification now says so in section 2.3.
     - bench runs registers and meetings (DR-04)
   * - R6.7
     - The skew between the top's and the engine's trees was taken as 0.5 ns, while the
       engine's registers arrive 3.99 to 4.36 ns after the clk port against the top's
       4.41 ns and 5% OCV adds about 0.3 ns.
     - medium
     - The budget of section 8.2 takes 0.75 ns of skew and still leaves the top about
       1 ns of its 4.30 ns. No relay register is added.
     - flat timing own check on 3d80238: misses by 0.089 ns from scan_in[1]
       into u_ve0, listed in signoff/pending; the functional paths pass
   * - R6.8
     - With one point per tap and TopMetal2 straps only horizontal over the engines,
       the hub, register channel and strip draw their current through engine grids or
       a narrow TopMetal1 column in the spine.
     - medium
     - The grid is redesigned for the five-tap feed (R3.4).
     - sign-off ir on 3d80238 with the taps as the only sources (0.496%)
   * - R6.9
     - The clock-tree figures came from the first L, and the trunk to u_ve0 now runs
       about 2 mm through the strip.
     - medium
     - The figures are measured again on the redesigned top.
     - sign-off clocks on 3d80238 (clock latency 4.07 ns, skew 0.837 ns, port skew
       0.228 ns)
   * - R6.10
     - The 4-place pixel FIFO is reused exactly every 4 cycles at full rate, so one
       more register in its loop lowers the rate to 0.8 pixels per cycle.
     - low
     - No change. The specification states the exact depth, and the workload run
       measures the rate.
     - bench run workload, FIGURE workload_cycles 32,794
   * - R7.1
     - The engine's timing views gave each input's setup and hold as one number taken at
       an ideal edge, without the on-chip variation inside the engine. The flat timing
       of the top on 3d80238 missed by 0.089 ns from scan_in[1] into u_ve0's first scan
       flop, where the hierarchical run read +0.462 ns: the top drove the pin with a
       1.65 ns edge, which cost the engine's first cell (a hold delay cell) 0.58 ns,
       and the 5% derating inside the engine cost 0.15 ns.
     - high
     - Each view gives its checks as tables over the input's transition (0 to 3.2 ns)
       and adds what the variation takes from each input's slack. The same path then
       reads -0.140 ns through the view, against -0.089 ns flat, and the top's flow
       repairs it.
     - own check flat-timing-top on the top of f6c7399: setup +0.185 ns, hold
       +0.016 ns (runs/2026-12-26_release.rst)
   * - R7.2
     - The detailed router reaches each pin of a net on a non-default rule at the
       default width and the default spacing, within three track pitches of the pin's
       access points. On 3d80238, 18 of the top's 42 trunk nets and the engine's clk
       net had such tapers of up to 2.9 um, while the specification asks for the
       double rule end to end. OpenROAD has no setting for it. A first rewrite onto
       the rule (5eab912) drew Metal3 shorts into the engines' obstructions at their
       0.2 um clk pins and a Metal2 spacing error on the top, which the router's DRC
       did not show: the router reads a regular wire at the default width.
     - medium
     - A step after the ECO on both levels widens every trunk path above Metal1,
       moves a wire that stands out of a block's pin onto the pin's centre line,
       measures every trunk shape against every other shape on its layer, and routes
       each net within the rule's spacing again while the trunk nets are held as
       special wires inside keep-outs. The clk pin of each level is 0.4 um wide, with
       no other pin within 2 um. The trunk check measures the rule's spacing too, and
       fails a planted taper and another net's wire at the kit's minimum spacing.
     - own check clock-trunks on both levels in the clean make signoff of 34eab3b:
       engine 1 of 1, top 45 of 45 (44 nets widened, 6 nets routed again, 4 segments
       moved onto their pins); runs/2026-12-26_trunk_clearance.rst
   * - R7.3
     - The first run of ``make signoff`` from a clean checkout (fd83a26) passed every own
       check in 0 s: their steps were phony targets of a plain pattern rule, which make
       does not apply, so none ran.
     - high
     - The steps are a static pattern rule, which make applies to phony targets.
     - the step times of the make signoff of 36c3ffa (runs/2026-12-26_release.rst)
   * - R7.4
     - With the tabled views, hold repair at global route on the top stopped the
       incremental route on a gcell edge in the strip beside u_ve1 whose usage had
       wrapped (GRT-0228, usage 65535), also with the trunk nets' rule taken off and
       with the trunk cells locked.
     - medium
     - The top repairs at global route on the global route's parasitics without the
       incremental route, and routes the whole design again after legalization.
     - top global route stage in the make signoff of 36c3ffa (0 overflow, setup
       -0.182 ns in the flow's mode with scan_en free, +0.109 ns functional)
   * - R8.1
     - The own check scan-flush counts every scan flop of a final netlist as a flop
       that the chains must hold. A spare flop built from the scan flop with SCE and SCD
       tied low is counted and never shifted, so the check fails on both levels (the
       engine would count 1,660 scan flops against 1,637 on its chains).
     - high
     - The spare flop is sg13g2_dfrbpq_1, the same flop without the scan input. Its
       3.84 um of row take an XNOR2 (R8.8).
     - own check scan-flush on the engine of the working build of c492f99 (2 chains,
       1,637 flops, passed)
   * - R8.2
     - The ECO stage took the fill out before repair and put it back after its last
       detailed route when no antenna round ran, which the top of release 1.0 did. With
       decap as fill, the router then never sees the decap's Metal1 rails, which is the
       known cause of Metal1 spacing errors.
     - high
     - The ECO places fill after its legalization and before its detailed route, and
       no longer places it afterwards.
     - sign-off drc and routing on both levels of the working build of c492f99, 0
       markers (runs/2026-12-26_spares_decap.rst)
   * - R8.3
     - The [frozen] table that holds release 1.0's pins stands in each level's main
       configuration. A later metal-only release needs a configuration with its own
       [frozen] table, and one that includes the main file and sets another start fails
       to validate, since a table cannot be set twice.
     - medium
     - No change in release 1.1, which has no such configuration. The next release moves
       the table into a configuration of its own, which its own configuration then does
       not include.
     - none yet; the next release's signoff validate
   * - R8.4
     - The plan said that the timing views change only by the spare flops' clock leaves,
       but the whole back end is built again from global placement, so every latency and
       arc moves (engine register latency at the tree 1.990 ns against 1.956 ns). The
       integration notes said that the top's abstract blocks the notch, which the new
       abstract leaves free.
     - low
     - Section 13.5 and the integration notes give the views of the release 1.1 build
       and the L-shaped obstruction.
     - the views and abstracts of the working build of c492f99; integration notes,
       section 2
   * - R8.5
     - The reach was only printed, from cell centres to group centres, and lattice points
       were moved onto cells that global placement had left on a blockage or an engine
       (3 of the top's 45 groups).
     - low
     - A lattice point moves only onto a point of a row outside the macros. The own
       check spares fails any cell farther than 160 um from a group's centre on the
       routed layout, and its fault runner shows it fail on a deleted group.
     - own check spares on both levels of the working build of c492f99 (farthest cells
       150.0 and 151.5 um) and its fault runner (a deleted group fails at 231.6 um)
   * - R8.6
     - The own checks judged the routed engine's utilization at 53 +- 1%, so a layout at
       53.75% would have passed, against the 52.5 to 53.5% that release 1.1 must keep.
     - low
     - check_layout judges the routed engine at 53 +- 0.5%.
     - own check layout on the routed engine of the working build of c492f99, 53.36%
   * - R8.7
     - The plan said that an ECO lifts a spare's inputs off its tie net, but OpenDB
       refuses every such edit on a dont_touch cell or net (ODB-0369, 0370, 0372, 0373).
     - low
     - Section 13.1 gives the ECO's steps: clear dont_touch, edit, set it again.
     - none needed
   * - R8.8
     - The mix was said to follow the most used cells, but XNOR2, the engine's second
       most used cell (2,223), was missing.
     - low
     - Each group holds an sg13g2_xnor2_1.
     - own check spares (groups)
   * - R8.9
     - The flow's antenna repair inserts diodes and legalizes, which changes base layers,
       so a metal-only ECO whose new wires break the antenna rule has no repair.
     - medium
     - Each group holds one open sg13g2_antennanp.
     - own check spares (groups, ties: the diode is open)
   * - R8.10
     - The comment on the top's [frozen] table said that every row is held, but with the
       core excepted only the die is compared.
     - low
     - The comment says that the die alone is held.
     - none needed
   * - R8.11
     - The first top built with spares and decap failed sign-off's routing and drc
       checks with 3 Metal2 spacings of 0.17 um (M2.b). Each lay between a clock trunk's
       patch for minimum area (a RECT record of its wire) and a signal net that the
       trunk step had routed again. The step read a wire by its paths, which leave the
       patches out, so it neither held them for the router nor measured them, and the
       own check clock-trunks passed 45 of 45 for the same reason.
     - high
     - The trunk step and the own check read every patch of a wire as a shape on the
       layer that the wire has reached there. On that build the own check then failed
       4 trunk nets (shapes within the rule's spacing), where sign-off's drc had found
       the 3 markers.
     - own check clock-trunks on the first build (4 nets failed on patches); sign-off
       drc on the top of c492f99 passed. The trunk step of that top was dropped on 2
       patches beside u_ve3's obstruction, which stand in signoff/pending
   * - R8.12
     - In the same build a spare flop in the strip, 960 um from the leaf buffer that the
       tree builder gave it, had 177 ps of clock slew at typical, over the 150 ps
       limit. The strip holds no register near it.
     - medium
     - A group with no register within the reach of its site carries no flop.
     - sign-off clocks on the top of the working build of c492f99, 33 of 33 passed,
       clock slew 125.4 ps at typical
   * - R8.13
     - In the same build the groups were laid over the cells placed at the placement
       stage, and the first buffers of the hclk tree, which the tree builder placed
       later in an empty part of the register channel, stood 192 um from the nearest
       group.
     - medium
     - The groups are laid over every row point outside the macros, with a reach of
       150 um, and the own check spares holds every cell of the routed layout to
       160 um.
     - own check spares on both levels of the working build of c492f99 (farthest cells
       150.0 and 151.5 um) and its fault runner (a deleted group fails at 231.6 um)
   * - R8.14
     - In the working build of c492f99 sign-off read the top's port path from
       ps_tdata[23] into u_accumulator.ps_data[23]_reg at -0.029 ns of hold at fast, and
       the flow read +0.012 ns, so the ECO left it. With both corners loaded,
       at_mean_arrival takes one clk reference register for slow and fast, while
       sign-off loads one corner and takes the register nearest that corner's mean.
       The two references were 42.7 ps apart at fast and 116.4 ps at slow.
     - high
     - The ECO and final stages move each port delay that has a reference pin by the
       gap between the two references at the corner where it binds (maximum values at
       slow, minimum at fast), once the routed parasitics are read, and read every
       moved delay back.
     - the top's ECO on the routed database of c492f99 read the path at -0.031 ns and
       repaired it; sign-off slack on the top of the working build of eef9cb6
   * - R8.15
     - In the same build the trunk step dropped the rule on the top. The router reached
       u_ve3's clk pin by a jog onto its access point 0.48 um short of the block, and the
       widened jog stood 0.28 um from u_ve3's obstruction beside the pin, against the
       rule's 0.42 um, so 22 of the 44 trunk nets kept the router's widths.
     - medium
     - A widened segment within the rule's spacing of its own block's obstruction,
       short of the pin, has its points moved away from the block to the rule's
       spacing where no via stands on them and every path stays straight.
     - trunk step on the routed top of c492f99 (faults 0, one segment moved); own check
       clock-trunks on the top of the working build of eef9cb6
   * - R9.1
     - ps_tready was formed from the completion buffer's free entries and the issue
       credit alone, while up to 45 pixels could be outstanding with the read-out
       register and the pixel FIFO. In an image of 64 x 64 with partial sums offered in
       every cycle, px_tready low for 100 cycles after partial sum 500 left a backlog
       that never drained, and partial sums taken after px_tready rose reached 39 to
       42 cycles of latency.
     - high
     - A partial sum is taken only while fewer than 32 are outstanding, counted from
       the registered handshake to one cycle after the pixel handshake
       (specification, section 3.4). The free-entry count is gone, since the
       outstanding count bounds the entries in use to 32.
     - bench runs stalls (a stall in mid-pass, stall latency 29 cycles), and the
       outstanding rule held in every run
