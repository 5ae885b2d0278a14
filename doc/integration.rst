===============================
Monetite-BP Integration Notes
===============================

1. Block
========

Monetite-BP is a hardened block in IHP SG13G2 with a 140 MHz core clock. It takes
filtered views from the filter engine, which sits in the notch of the block, and
exchanges partial sums and pixels with the image-memory controller across its south
edge. Software reaches it over AHB-Lite, and test reaches it through its TAP and scan
ports. These notes describe the block as built in release 1.0 (commit ff9e70f). Each
figure names its source, in most cases the make signoff of ff9e70f from a clean checkout,
whose databases, netlists and GDS are byte for byte those of the clean build of 34eab3b.
Release 1.1 (commit 386189e), which adds spare cells and decap and bounds the latency
after a pixel stall, keeps every pin, the outline and the supply taps of release 1.0, as
sign-off's frozen check shows on both levels. What it changes for the chip is its
abstract's obstruction (section 2), the skid buffer's sizing rule (section 6) and the
clock latencies (section 5).


2. Outline
==========

The block is an L of 3,029.76 x 2,457.00 um, the size in its LEF abstract from the make
signoff of ff9e70f. Its northeast quarter is the notch, left to the filter engine. The
corners of the outline are listed below, counterclockwise from the origin. The inner
corner is the one that the own check layout of that run reports.

======  =================
Corner  Position (um)
======  =================
1       (0, 0)
2       (3,029.76, 0)
3       (3,029.76, 1,228.50)
4       (1,394.88, 1,228.50), the inner corner
5       (1,394.88, 2,457.00)
6       (0, 2,457.00)
======  =================

The block uses every layer from Metal1 to TopMetal2 over its whole outline. From
release 1.1 its abstract obstructs all seven layers over the L alone, as two rectangles
per layer, (0, 0) to (3,029.76, 1,228.50) and (0, 1,228.50) to (1,394.88, 2,457.00), and
leaves the notch free for the filter engine. Release 1.0's abstract obstructed the
whole rectangle of 3,029.76 x 2,457.00 um, the notch included. The chip routes nothing
over the block and connects to it only at its pins and supply taps.


3. Pins
=======

Signal pins lie on the edges listed below. The counts and the spans of the pin centres
are those that the own check layout of the make signoff of ff9e70f reports. The exact
positions and layers are those of the block's LEF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Edge
     - Span (um)
   * - vs_* (in name order, numbers counted as numbers, the bits alternate between the
       two edges, the first on the vertical edge)
     - notch, inner vertical and inner horizontal edge
     - 34 pins at y 1,238.58 to 1,321.74 on the vertical edge, 2.52 um apart, and 33 pins
       at x 1,404.96 to 1,497.12 on the horizontal edge, 2.88 um apart
   * - ps_*, px_*, clk, rst_n
     - south
     - 72 pins at x 1,285.44 to 1,548.48, inside the spine (x 1,284.80 to 1,744.80).
       The clk and rst_n pins lie at 1,285.44 and 1,288.32, and the 70 ps_* and px_*
       pins at 1,482.24 to 1,548.48, 0.96 um apart
   * - ahb_*, hclk, hresetn, irq, tck, trst_n, tap_*, test_mode, scan_en, scan_in,
       scan_out
     - west
     - 137 pins at y 746.34 to 917.70, 1.26 um apart, centred on the register channel's
       mouth (y 832)

Pins on the south edge and on the horizontal edge of the notch use Metal2. Pins on the
west edge and on the vertical edge of the notch use Metal3. The
view stream pins sit close to the inner corner, where the filter engine abuts the notch,
so that its 2.9 ns budget holds.

Every input pin of both levels drives gates that each have an antenna diode
(sg13g2_antennanp, 2.0 um2 of diffusion) placed beside them, and each SRAM input has one
at its pin. A diode beside its gate is usually joined to it on the lowest layers, so the
parent's wire to an input reaches a protected gate. The router does not guarantee that
join, and one SRAM address net of the engine has its diode joined only on Metal4. The LEF
abstracts state no antenna values, so a parent's own antenna check does not see these
gates, nor the wire behind the pins.


4. Supply
=========

The block has two rails, VDD and VSS, at 1.20 V nominal. Each rail has five taps, which
join the chip's TopMetal2 grid on the south and west edges. Each tap is a TopMetal2 pin
and the level has no other supply pins. VDD and VSS taps lie side by side at each place.
The taps are listed below as the LEF abstract of the make signoff of ff9e70f gives them.

=====  ====  ============  ====  ==================================
Tap    Edge  Place         Rail  Pin (um)
=====  ====  ============  ====  ==================================
1      S     under u_ve2   VDD   (663.80, 0.00) to (693.80, 17.50)
1      S     under u_ve2   VSS   (723.80, 0.00) to (753.80, 17.50)
2      S     at the spine  VDD   (1,482.30, 0.00) to (1,512.30, 17.50)
2      S     at the spine  VSS   (1,517.30, 0.00) to (1,547.30, 17.50)
3      S     under u_ve3   VDD   (2,335.80, 0.00) to (2,365.80, 17.50)
3      S     under u_ve3   VSS   (2,395.80, 0.00) to (2,425.80, 17.50)
4      W     at u_ve1      VDD   (0.00, 1,232.50) to (39.30, 1,257.50)
4      W     at u_ve1      VSS   (0.00, 1,282.50) to (39.30, 1,307.50)
5      W     at u_ve0      VDD   (0.00, 2,032.50) to (39.30, 2,057.50)
5      W     at u_ve0      VSS   (0.00, 2,082.50) to (39.30, 2,107.50)
=====  ====  ============  ====  ==================================

Each tap carries about one fifth of the block's current. The own check current-density
of the make signoff of ff9e70f judges 1.25 times the peak power, 257.6 mW, which is about
215 mA per rail at 1.20 V and 42.9 mA per tap on an even share. The current of each tap
alone was not measured. A pin 30 um wide on the south edge or 25 um on the west edge
carries up to 288 mA or 240 mA within 60% of the technology LEF's DC limit for TopMetal2
(16 mA/um, derated to 9.6 mA/um). The chip's TopMetal2 lines that meet a tap and are
wider than 5 um keep 5 um to any line that runs beside them for more than 50 um, as rule
TM2.bR of the PDK requires.

The static IR drop of the block is at most 2% per rail at 1.25 times peak power, counted
from its taps. The drop in the chip's grid up to the taps is outside that figure.

At each tap the chip must provide a TopMetal2 connection over the pin's full width,
1.20 V nominal on VDD and 0 V on VSS at the pin, and the current above with margin. In
the own check current-density of the make signoff of ff9e70f, at 1.25 times peak power,
the most loaded TopMetal2 line is the one from the west tap beside u_ve1, with 13.3 mA
on VDD; the busiest via array is a TopVia2 of 2 cuts at the west tap beside u_ve0, with
3.61 mA (30% of the derated limit read per via, 37% read per um2 of cut); and the
block's own worst drop is 7.54 mV (0.63%).


5. Clocks
=========

The block has three clocks, asynchronous to each other. They are listed below.

=====  =============  ==========================================================
Clock  Frequency      Notes
=====  =============  ==========================================================
clk    140 MHz        core, pin on the south edge at the spine
hclk   70 MHz         AHB-Lite fabric, pin on the west edge
tck    20 MHz         TAP, pin on the west edge
=====  =============  ==========================================================

The clk pin is 0.4 um wide on Metal2 (x 1,285.24 to 1,285.64 in the LEF of the make
signoff of ff9e70f), twice the layer's width, so that the chip's clock trunk can meet it
on the same double width and spacing that the block's trunk keeps from the pin inward.
The pin lies 0.72 um deep from the south edge, and the nearest other pin along that
edge, rst_n, is 2.58 um from it.

In shift mode every clock runs at 20 MHz. The chip balances its clk tree to the
insertion delay of the clk pin given by the Liberty view of the block: the mean clock
arrival at the block's registers is 3.861 ns at slow, 2.463 ns at typical and 1.709 ns
at fast, from the views of the make signoff of ff9e70f. The engine's own views give
1.629, 1.048 and 0.732 ns from its clk pin. Release 1.1 moves them. Its views, from
the make signoff of ca1259f on the build of ef46ba5, give 4.343, 2.756 and 1.904 ns at
the top's clk pin and 1.645, 1.058 and 0.738 ns at the engine's, so the chip's clk tree
is to be balanced again to the release 1.1 views.
The I/O budgets of the ports count from the mean clock arrival at the registers inside
the block. They are given in the Monetite-BP Specification, section 8.1.


6. Port budgets
===============

The blocks that drive and take the streams must meet the budgets below, counted from the
mean arrival of clk at the block's registers. The block holds the rest of each period.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Neighbour
     - Ports
     - Must meet
   * - Filter engine
     - vs_tdata, vs_tvalid, vs_tlast in; vs_tready out
     - inputs valid within 2.9 ns of the clk edge, held at least 0 ns after it;
       vs_tready is taken within 2.9 ns after the edge. The filter engine abuts the
       notch, so its registers drive the pins through wire alone.
   * - Image-memory controller
     - ps_tdata, ps_tvalid, ps_tlast in; ps_tready out
     - inputs valid within 3.6 ns of the clk edge; ps_tready is taken within 3.6 ns
   * - Image-memory controller
     - px_tdata, px_tvalid, px_tlast out; px_tready in
     - px_tready valid within 3.6 ns; the pixel outputs are taken within 3.6 ns. At
       most 32 partial sums are outstanding at any time, and while px_tready is high
       each pixel leaves at most 32 clk cycles after its partial sum was taken, after
       a stall of px_tready too. A skid buffer of 32 entries therefore never
       overflows.
   * - AHB-Lite fabric
     - ahb_*, irq
     - 6.4 ns on hclk, inputs and outputs
   * - Chip TAP pads
     - tap_*
     - 20 ns on tck, in every mode

7. Resets
=========

The chip must follow these rules for the resets of the block.

- Every clock runs while any reset is asserted, because each domain clears part of the
  other domain's logic synchronously.
- rst_n is asserted and released asynchronously. The block releases it inside through
  its own synchronisers.
- hresetn is asserted asynchronously and must be released synchronously to hclk,
  because the AHB-Lite front end takes its reset straight from the pin. Its release is
  timed like an AHB-Lite input, arriving no later than 6.4 ns after an hclk edge.
- trst_n is asserted and released asynchronously, and tap_tms must be high while it is
  released.
- Each reset is held for at least its minimum length, listed below.

=======  ==========================
Reset    Minimum length
=======  ==========================
rst_n    8 hclk periods (114.3 ns)
hresetn  8 hclk periods (114.3 ns)
trst_n   1 tck period (50 ns)
=======  ==========================

The lengths of rst_n and hresetn count periods of the hclk that is running. The times
in the table hold at 70 MHz, and a slower hclk needs proportionally longer resets.

The resets may be asserted alone or together, in any order. What each does alone is
stated in the Monetite-BP Interface Specification, section 7.


8. Test access
==============

8.1 Scan
--------

Scan mode is entered with test_mode at 1. scan_en is 1 while the chains shift at 20 MHz.
The block has 14 chains, listed below with their lengths in the final netlist, as the own
check scan-flush of the make signoff of ff9e70f reports them.

=============  ======  =====================================  ==========
Scan bits      Domain  Chain                                  Length
=============  ======  =====================================  ==========
0 and 1        clk     u_ve0                                  818, 819
2 and 3        clk     u_ve1                                  818, 819
4 and 5        clk     u_ve2                                  818, 819
6 and 7        clk     u_ve3                                  818, 819
8 to 12        clk     top-level clk flops                    924 or 925
13             hclk    top-level hclk flops                   92
=============  ======  =====================================  ==========

The TAP's flops are not on any chain, so the TAP can be used during scan test. Every
SRAM of the block is disabled while scan_en is 1.

8.2 Boundary scan
-----------------

The TAP of the block also controls the chip's boundary register. The chip connects
tap_tdi to the serial input of the boundary register and its serial output to
tap_bsr_tdo, and clocks the register with tck. tap_bsr_capture, tap_bsr_shift and
tap_bsr_update enable its capture, shift and update, and tap_bsr_mode selects the test
path in the pads while EXTEST is the current instruction. tap_tdo_en enables the chip's
TDO pad.

8.3 Memory BIST
---------------

Memory BIST tests all 18 SRAMs in parallel at 140 MHz. A run is started and read through
the TAP (instructions MBIST_CONTROL and MBIST_STATUS), and its result can also be read
over AHB-Lite (register BIST_STATUS). The procedure is given in the Monetite-BP
Interface Specification, section 6.2.


9. Hand-off views
=================

The Makefile builds the views listed below for both levels, monetite_bp and
bp_view_engine, from a clean checkout.

=========  ================================================================
View       Content
=========  ================================================================
GDS        final layout, the engines and SRAMs included in the top's
LEF        abstract with pins, supply taps and obstructions
Liberty    timing view at the slow, typical and fast corners
Netlist    final Verilog netlist after routing and ECOs
SPEF       extracted parasitics at each corner
SDC        constraints for the func, bist and shift modes
=========  ================================================================

The views of the top are the ones that the chip uses. The views of the engine serve the
build of the top and any flat timing of the two levels together.

Each Liberty view gives an input's setup and hold as a table over the input's
transition, from 0 to 3.2 ns, and each value includes the on-chip variation of the
constraints (late data and early clock inside the level for setup, the reverse for
hold). A parent can derate a view's delay arcs but not its checks, so the checks carry
it themselves. The delay arcs are written without derating, at an ideal input edge.
