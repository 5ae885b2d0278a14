=========================
Monetite-BP Specification
=========================

1. Design
=========

Monetite-BP is the distance-weighted fan-beam backprojector of a C-arm and dental CT
reconstruction ASIC, built in IHP SG13G2 for a 140 MHz core clock. A pass adds four
ramp-filtered views into every pixel of an N x N slice, with N from 32 to 512. Partial
sums arrive from the image-memory controller in raster order, one per cycle, and each
pixel returns with its four contributions added no more than 32 cycles later.

The block holds four view engines, one hardened partition placed four times as ``u_ve0``
to ``u_ve3``, and a top level with the view loader, pixel sequencer, accumulator,
register port, memory BIST and TAP. It contains 18 SRAMs, all
RM_IHPSG13_1P_256x32_c2_bm_bist (416.64 x 118.78 um), and about 76,000 placed cells.

A pass runs as follows. Software loads the cosine and sine table and the geometry
registers over AHB-Lite and writes START. The view loader writes views 4p to 4p+3 into
the idle slot of engines 0 to 3. Once all four are loaded, the slots swap and pass p
starts. Each accepted partial sum issues one pixel to all four engines in the same
cycle. Each engine returns its contribution exactly 20 cycles after the pixel reaches
its ports, and the accumulator adds the four contributions to the partial sum and sends
the pixel out. The next four views load behind the running pass, and a swap stalls only
when that load is late.

The units and their planned sizes are listed below. Sizes count logic cells after
synthesis, buffers and ties aside.

=================  ====================  =========  ======  ==========================================
Unit               Module                Level      Cells   Function
=================  ====================  =========  ======  ==========================================
View loader        bp_view_loader        top        900     64-bit stream in, beat count, view routing
Pixel sequencer    bp_pixel_sequencer    top        3,000   table (2 SRAMs), pass and row set-up, issue
Accumulator        bp_accumulator        top        4,500   completion buffer, credits, sum, saturation
Register port      bp_ahb_regs           top        1,800   AHB-Lite front end, bridge, register file
Memory BIST        bp_mbist              both       600     March C- through the SRAMs' BIST ports,
                   bp_mbist_control                         600 cells in each instance, start rules
                                                            and fail bits at the top
TAP                bp_tap                top        600     IEEE 1149.1 controller and data registers
View engine        bp_view_engine        partition  16,000  one view per pass, placed four times
=================  ====================  =========  ======  ==========================================

The first synthesis (Yosys, slow Liberty) counted 17,951 logic cells in the view engine
at RECIP_WIDTH 16 and 11,194 in the top's own logic, of which 4,813 are flops and 72 are
clock gates. The block therefore comes to 82,998 logic cells before placement, against
the planned 76,000.

The view engine contains the units below.

==================  ===============  =========================================================
Unit                Module           Function
==================  ===============  =========================================================
Ray stepper         bp_ray_stepper   loads the row start, then steps t and u once per pixel
Reciprocal          bp_reciprocal    seed table and one Newton-Raphson step for r = 1/u
Coordinate, weight  bp_coord_weight  s = t r + sc, w = r^2, bin, fraction and range test
View bank           bp_view_bank     four SRAM wrappers, write port, capture, slot and bin mux
Interpolation       bp_interpolator  q = q0 + f (q1 - q0)
Contribution        bp_contribution  c = w q / 4, output register
Memory BIST         bp_mbist         March C- on the engine's four SRAMs
==================  ===============  =========================================================

SRAMs, clock gates and synchronisers are used only through the wrappers bp_sram_256x32
(A_DLY tied high, A_BM and A_BIST_BM all ones, A_CLK and A_BIST_CLK on clk),
bp_clock_gate (sg13g2_slgcp_1), bp_sync (two or three flops) and bp_reset_sync
(asynchronous assertion, release after two flops, bypassed by test_mode).


2. Function and numeric formats
===============================

2.1 Formats
-----------

All arithmetic is two's complement. The operator ``>>>`` is an arithmetic shift (floor
division by a power of two), and additions of 32-bit quantities wrap modulo 2^32 unless
stated otherwise. The formats are listed below, with R = RECIP_WIDTH and F = R - 8.

=========================  ======  ===================  ======================================
Quantity                   Width   Format               Meaning
=========================  ======  ===================  ======================================
Sample q (view bin)        32      signed integer       ramp-filtered projection sample
Partial sum, pixel         32      signed integer       image value
cos, sin                   16      signed Q1.14         table word {sin[15:0], cos[15:0]}
u, du, U_CENTER, U_STEP    32      signed Q2.30         normalised source distance
t, dt, T_STEP, S_CENTER    32      signed Q10.22        detector numerator, in bins
r                          R       unsigned Q1.(R-1)    reciprocal 1/u
w                          R       unsigned Q2.(R-2)    weight r^2
f                          F       unsigned Q0.F        interpolation fraction
Contribution c             32      signed integer       w q / 4
=========================  ======  ===================  ======================================

2.2 Geometry set-up
-------------------

The pixel sequencer derives the row geometry of each view from the registers U_CENTER
(UC), U_STEP (KU), T_STEP (KT), S_CENTER (SC) and IMAGE_SIZE (N). For view v, cos is
table[v][15:0] and sin is table[v][31:16], both signed. The set-up is bit-exact as
follows::

    mul(a32, b16) = (a * b) >>> 14, low 32 bits        (48-bit signed product)
    half(x32)     = ((N - 1) * x) >>> 1, low 32 bits   (N - 1 unsigned 10 bits, x signed)

    du      = mul(KU, sin)
    dt      = mul(KT, cos)
    du_row  = -mul(KU, cos)                            (32-bit negation, wraps)
    dt_row  = mul(KT, sin)
    u_row0  = UC - half(du) - half(du_row)
    t_row0  = 0 - half(dt) - half(dt_row)
    u_start(j) = u_row0 + j * du_row                   (repeated 32-bit wrapping adds)
    t_start(j) = t_row0 + j * dt_row

Rows j and columns i run from 0 to N-1 in raster order, and pixel k = j N + i. Pass p
uses views 4p to 4p+3, and engine e takes view 4p+e.

2.3 Engine
----------

For pixel (i, j) of view v, each engine computes the following, bit-exact, with R =
RECIP_WIDTH, S = R/2 - 1 (integer division), G = S + 2 and F = R - 8::

    u      = u_start(j) + i * du       (loaded at the row start, then += du, wrapping)
    t      = t_start(j) + i * dt

    u_ok   = (u[31:29] == 3'b001)      (0.5 <= u < 1)
    um     = u[29 : 30-R]              (R bits, unsigned)
    k      = um[R-2 : R-1-S]           (S bits below the leading one)
    d      = 2^(S+1) + 2k + 1
    r0     = floor((2^(G+S+2) + d) / (2d))      (G bits, seed table entry for k)
    p1     = um * r0                   (R+G bits, unsigned)
    e2     = 2^(R+G) - p1
    d2     = e2 >> (G-1)               (R+1 bits)
    p2     = r0 * d2
    r      = min(p2 >> G, 2^R - 1)     (R bits)
    w      = (r * r) >> R              (R bits)

    tt     = t[31 : 30-R]              (R+2 bits, signed)
    P      = tt * r                    (signed by unsigned, exact)
    s_rel  = P >>> (R-1)
    sc     = S_CENTER >>> (30-R)
    s      = s_rel + sc                (exact, R+4 bits signed)
    i_bin  = s >>> F                   (signed integer)
    f      = s[F-1:0]
    bin_ok = (0 <= i_bin <= 510)
    valid  = u_ok and bin_ok

    even address = (i_bin + 1) >> 1,  odd address = i_bin >> 1   (low 8 bits)
    i_bin even:  q0 = even word,  q1 = odd word
    i_bin odd:   q0 = odd word,   q1 = even word
    diff   = q1 - q0                   (33 bits signed, exact)
    q      = q0 + ((diff * f) >>> F)   (fits 32 bits signed)
    c      = valid ? ((w * q) >>> R) : 0        (low 32 bits, always fits)
    sts_range = not u_ok

The addresses may take any value when valid is 0, because the contribution is then 0.
S_CENTER reaches each engine on its geo_center port and stays static while a job runs,
because every access to a config register gets ERROR from an accepted START until the
last pixel of the job has left px (Monetite-BP Interface Specification, section 5.3).
The engine takes sc from bits [31:30-R] of it and adds sc after the division by u, into
the product P at weight 2^(R-1), which gives exactly s_rel + sc.

2.4 Accumulation and saturation
-------------------------------

The accumulator forms the exact 35-bit sum of the partial sum and the four
contributions, and saturates it to the 32-bit pixel::

    sum   = ps + c0 + c1 + c2 + c3     (exact, 35 bits signed)
    pixel = sum clamped to [-2^31, 2^31 - 1]

A clamped sum sets the SATURATION event. The image accumulates over passes, because the
memory controller returns pass p's pixels as pass p+1's partial sums.

2.5 Reciprocal width
--------------------

RECIP_WIDTH (R) sets the precision of the reciprocal, the weight and the interpolation
fraction, and it moves the size of the engine more than any other choice. It was planned
at 18, with 16 to 22 accepted, and is set to 16 in the package bp_pkg. It is never passed
as a parameter override.

The value was set once, at the first synthesis, to the one that brings the engine nearest
16,000 cells as the size check counts them. The flow's synthesis of bp_view_engine (make
engine-synth, Yosys, slow Liberty) gave the counts below, buffers and ties aside. The run
record of the first synthesis keeps them.

===========  ===========
RECIP_WIDTH  Logic cells
===========  ===========
16           17,951
17           18,062
18           19,884
===========  ===========

With R = 16, the seed index has S = 7 bits (128 table entries), the seed r0 has G = 9
bits and the interpolation fraction has F = 8 bits. The widths that R scales are listed
below, for the value built and for the accepted range.

==========================  ==================  ==========  ======  ======  ======
Item                        Width               R = 16      R = 18  R = 20  R = 22
                                                (built)
==========================  ==================  ==========  ======  ======  ======
Seed index k (S)            R/2 - 1             7           8       9       10
Seed table entries          2^S                 128         256     512     1,024
Seed r0 (G)                 S + 2               9           10      11      12
Fraction f (F)              R - 8               8           10      12      14
Coordinate s                R + 4               20          22      24      26
Multiply um r0              R x G               16x9        18x10   20x11   22x12
Multiply r0 d2              G x (R+1)           9x17        10x19   11x21   12x23
Multiply r r                R x R               16x16       18x18   20x20   22x22
Multiply tt r               (R+2) x R           18x16       20x18   22x20   24x22
Multiply w q                R x 32              16x32       18x32   20x32   22x32
Multiply diff f             33 x F              33x8        33x10   33x12   33x14
==========================  ==================  ==========  ======  ======  ======

The self-checks of the reference model (model/test_model.py) hold the model to the bounds
below at every R from 16 to 22. The seed bound holds over the seed's whole interval of
u, um is u cut to R bits, and the coordinate and the weight are compared with a
floating-point fan-beam geometry. The last column gives each bound at R = 16.

==============  ========================================  ======================
Quantity        Bound                                     At R = 16
==============  ========================================  ======================
Seed r0         abs(u r0 - 1) <= 1.25 x 2^-(S+1)          0.0049
Reciprocal r    0 <= 1/um - r < 5 x 2^-(R-1)              1.5 x 10^-4
Coordinate s    abs error <= 16 x 2^-F + 2^-11 bins       0.063 bins
Weight w        relative error <= 16 x 2^-(R-1)           4.9 x 10^-4
==============  ========================================  ======================


3. Pipeline and latency
=======================

3.1 Issue and flow control
--------------------------

The engines have no stall. Flow control sits at the issue point instead. The accumulator
accepts a partial sum only when a pass is active with its four views loaded, the
engines' shadow geometry for the current row is complete, fewer than 32 partial sums
are outstanding (section 3.4) and no BIST run is active. That acceptance is the issue of the pixel. One
issue register in the sequencer drives pix_valid, pix_row_start and pix_slot to all four
engines, with no relay stage on any path, so every engine sees the pixel in the same
cycle.

Each engine's shadow set holds the four row words t_start, u_start, dt and du. The
sequencer drives geo_sel and geo_data to all four engines and raises the geo_valid of one
engine at a time, one word per cycle. It writes the words of row j+1 during row j, once
the first pixel of row j has been issued. Before the first row of a pass it writes
all four words of each engine (16 writes in 24 cycles), and before each later row only
t_start and u_start (8 writes in 8 cycles). The row's first pixel copies the whole shadow
set into the working registers, so dt and du stay in force for the rest of the pass. A
row is at least 32 cycles long, so the writes always fit, and rows and passes follow each
other without a gap. The slot parity and the row-start flag travel with each pixel, so
the first pixel of pass p+1 can follow the last pixel of pass p in the next cycle.

A pass of 32 x 32 pixels lasts exactly the 1,024 cycles of a view load. Passes 0 and 1
load back to back after START, and a slot is written only after the last pixel of the
pass two before has passed every engine's SRAM read stage (section 4.3), so the first
beat of pass p comes 26 cycles after the last partial sum of pass p-2. At N = 32, with
every stream at full rate, passes 2, 4, 6 and so on wait 28 cycles for their views and
passes 1, 3, 5 and so on follow without a gap, 14 cycles a pass on average. From N = 33
the load ends within the pass, and passes follow each other without a gap.

The sequencer computes the set-up of the next pass (du, du_row, u_row0, dt, dt_row and
t_row0 of section 2.2 for each of its four views) while the current pass runs, and the
set-up of pass 0 right after START. It reads
each view's table word once and forms each product with one sequential 32 x 16
multiplier, radix 2 in 16 steps, followed by the scaling and the add. The four views take
about 620 clk cycles, less than the 1,024 cycles of the shortest pass. The set-up waits
in a register bank until the first row of its pass, and the row starts u_start(j) and
t_start(j) of later rows are formed by adding du_row and dt_row once per row.

3.2 Latency
-----------

The latency from a partial-sum handshake to the handshake of its pixel, with px_tready
held high, is made up as listed below. The bound is 32 cycles.

=====================================================================  ======  ==========
Segment                                                                Cycles  Cumulative
=====================================================================  ======  ==========
Issue register, from the partial-sum handshake to the engines' ports   1       1
Engine, pix_valid at its ports to ctr_valid at its ports               20      21
Contribution register in the accumulator                               1       22
Five-input sum and saturation, written into the reserved entry         2       24
Read-out register                                                      1       25
Head of the pixel FIFO, px_tvalid high                                 1       26
Pixel handshake                                                        1       27
=====================================================================  ======  ==========

The total is 27 cycles, which leaves 5 cycles of the bound unused. The workload run
measures 27 cycles (FIGURE latency_cycles) and 32,794 cycles for its 32,768 pixels
(FIGURE workload_cycles, limit 32,800), which is one pixel in every cycle of both passes.

After px_tready has been low, pixels leave at most one per cycle, so a partial sum taken
behind a backlog waits for every pixel ahead of it. The outstanding count of section 3.4
holds that backlog to 31 pixels, which keeps the latency within the bound once px_tready
is high again. The bench's stalls runs hold px_tready low for 100 cycles in mid-pass
with partial sums offered in every cycle, and measure 29 cycles at most for the partial
sums taken after px_tready rose.

3.3 Engine stages
-----------------

Each multiply is split into two register stages (partial products of operand halves,
then their sum), and the reciprocal, coordinate and weight are separated by registers.
The 20 stages of the engine are listed below.

=============================  ======  ==========  ======================
Stage                          Cycles  Cumulative  Unit
=============================  ======  ==========  ======================
Port register                  1       1           bp_view_engine
Ray step                       1       2           bp_ray_stepper
Seed table                     1       3           bp_reciprocal
Newton-Raphson step            5       8           bp_reciprocal
Coordinate and weight          3       11          bp_coord_weight
SRAM address register          1       12          bp_view_bank
SRAM read                      1       13          bp_view_bank
Capture register               1       14          bp_view_bank
Slot and bin mux, difference   1       15          bp_view_bank
Interpolation                  2       17          bp_interpolator
Contribution                   2       19          bp_contribution
Output register                1       20          bp_contribution
=============================  ======  ==========  ======================

The Newton-Raphson step takes the partial products of um r0, the error term, the partial
products of r0 d2, their sum and the clamp to R bits, one stage each. The coordinate and
weight stages take the partial products of tt r, then the sum with sc together with the
partial products of r r, then the bin test, the SRAM addresses and the sum of the
weight.

3.4 Completion buffer and credit loop
-------------------------------------

The completion buffer lies in the accumulator and has 40 entries, each holding a pixel
and its last flag. At the handshake a partial sum enters a delay line of 22 stages
(ENGINE_LATENCY + 2), and one entry is reserved for it. The delay line brings the partial
sum to the five-input sum in the same cycle as its four contributions. The saturated sum
is written into the reserved entry, entries being written and read in order, and each
entry has its own clock gate (40 clock gates). Entries are read in order into the
read-out register and from there into a 4-deep pixel FIFO, whose head drives px. A
read-out needs a free place in the FIFO, and a place is counted free again one cycle
after its pixel's handshake.

A partial sum is outstanding from its handshake until its pixel's handshake. The
accumulator counts outstanding partial sums, up at the registered partial-sum handshake
and down one cycle after each pixel handshake, so px_tready, which arrives late in the
cycle, stays off the ps_tready path. ps_tready is registered, so the handshake of the
cycle before and a handshake in this cycle are not yet counted when the next ready is
formed. The next ready is high only while the count, plus one for the registered
handshake and one if ps_tready is high now, is below 32. At most 32 partial sums are
therefore outstanding, and a new one never has more than 31 pixels ahead of it.

With px_tready high the count stays low enough for ps_tready to stay high, and one pixel
moves in every cycle, as the workload run shows. Every outstanding partial sum owns an
entry from its handshake until its read-out, so at most 32 of the 40 entries are ever in
use, and px_tready can be held low for any time without losing a pixel. ps_tready then
falls with 32 partial sums outstanding, and the next partial sum is taken at the third
rising edge after the pixel handshake that frees a place.

Each place of the pixel FIFO is used again 4 cycles after it was filled, so 4 places are
exactly what one pixel per cycle needs, with no margin. The workload run shows that rate
(32,794 cycles for 32,768 pixels, section 3.2). A further register in the read-out or
free-count loop would lower it to 0.8 pixels per cycle.


4. Memories
===========

4.1 View banks and bin mapping
------------------------------

Each engine holds slot 0 and slot 1, and each slot is split into an even-bin and an
odd-bin SRAM of 256 x 32 bits. Bin 2k is at address k of the even SRAM and bin 2k+1 at
address k of the odd SRAM. One loader beat b carries bins 2b and 2b+1 and writes address
b of both SRAMs of a slot. For a coordinate in bin i, the even SRAM reads address
(i+1)/2 and the odd SRAM reads i/2, so both bins of the interpolation are read in one
cycle, and the low bit of i swaps the pair. A coordinate with i outside 0 to 510
contributes 0.

The SRAM instances and their BIST fail bits are listed below.

====================================  ====  ========  ========
Instance in bp_view_engine            Slot  Bins      Fail bit
====================================  ====  ========  ========
u_bank/u_sram_s0_even/u_mem           0     even      k = 0
u_bank/u_sram_s0_odd/u_mem            0     odd       k = 1
u_bank/u_sram_s1_even/u_mem           1     even      k = 2
u_bank/u_sram_s1_odd/u_mem            1     odd       k = 3
====================================  ====  ========  ========

4.2 SRAM timing
---------------

The SRAM clock-to-output is 5.13 to 5.30 ns at the slow corner. Each A_DOUT bus
therefore feeds a capture register with no logic in between, placed at the pin edge of
the macro, and the slot and bin mux sits in the next stage. The capture register loads
every cycle, and data read in cycle n is in it during cycle n+2. The SRAM input hold
reaches about 0.9 ns at the slow corner. Both are eased by clocking the SRAMs about 0.5
ns ahead of the logic registers, which costs nothing because the address and data setup
have more than 5 ns to spare.

4.3 Slot reuse
--------------

A slot freed by a swap is written only after the last pixel of the old pass has passed
the SRAM read stage of every engine. The loader therefore takes the beats of pass p only
once the last pixel of pass p-2 has reached the five-input sum in the accumulator, which
is after its contributions have left every engine, and it holds vs_tready low until
then. Passes 0 and 1 load at once after START.

4.4 Cosine and sine table
-------------------------

The pixel sequencer holds 512 table words of {sin, cos}, one for each view, in two
SRAMs. ``u_sequencer/u_table_lo`` holds views 0 to 255 and ``u_sequencer/u_table_hi``
views 256 to 511. The table is written and read over AHB-Lite only while no job and no
BIST run is active. During a job only the sequencer reads it, once for each view, for
the set-up of the view's pass.


5. Clocks, resets and modes
===========================

5.1 Clocks and modes
--------------------

The three clocks are asynchronous to each other. Their periods by mode are listed below.
Uncertainty is 0.2 ns for setup and 0.05 ns for hold in every mode, with 5% OCV on cells
and nets.

=====  ========  ========  ========  =====================================================
Clock  func      bist      shift     Domain
=====  ========  ========  ========  =====================================================
clk    7.14 ns   7.14 ns   50 ns     engines, loader, sequencer, accumulator, register
                                     file, bridge core half, BIST
hclk   14.28 ns  14.28 ns  50 ns     AHB-Lite front end, bridge fabric half, irq output
tck    50 ns     50 ns     50 ns     TAP and its data registers
=====  ========  ========  ========  =====================================================

The modes are listed below. The mode and clock names are used as written here in the
constraints and the sign-off limits.

=====  =========  =======  ====================================================
Mode   test_mode  scan_en  Use
=====  =========  =======  ====================================================
func   0          0        normal operation
bist   0          0        as func, with the SRAMs' BIST inputs selected
shift  1          1        scan chains shifting at 20 MHz
=====  =========  =======  ====================================================

5.2 Resets and their minimum lengths
------------------------------------

The block has three resets, each active low. Every clock must run during a reset,
because each half of the register bridge is cleared synchronously by the other domain's
reset. The minimum lengths are listed below with the reason that each suffices.

=======  ============================  ======================================================
Reset    Minimum length                Reason
=======  ============================  ======================================================
rst_n    8 hclk periods (114.3 ns)     The slowest clearing is the fabric half of the bridge
                                       and of the irq crossing. The core reset reaches hclk
                                       through a two-flop synchroniser (at most 3 hclk
                                       edges) and clears them at the next edge, 4 hclk
                                       periods in all. The core's own flops are cleared at
                                       once. 8 periods is twice the need.
hresetn  8 hclk periods (114.3 ns)     The slowest clearing is the core half of the bridge.
                                       The fabric reset reaches clk through a two-flop
                                       synchroniser (at most 3 clk edges) and clears that
                                       half at the next edge, 4 clk periods (28.6 ns) in
                                       all. The front end is cleared at once. The same
                                       length as rst_n keeps one rule for both.
trst_n   1 tck period (50 ns)          The TAP is cleared at once and needs no clock. Its
                                       synchronisers from clk refill in 2 tck edges, before
                                       the earliest Capture-DR 3 edges after release.
=======  ============================  ======================================================

The lengths of rst_n and hresetn count periods of the hclk that is running, and the
times in the table hold at 14.28 ns. The testbench runs hclk at 14.294 ns, 0.1% slower,
so that its phase against clk drifts as between two independent oscillators, and holds
rst_n and hresetn for 8 of its periods (114.4 ns).

rst_n and trst_n are asserted and released asynchronously. hresetn is asserted
asynchronously and must be released synchronously to hclk. tap_tms must be high while
trst_n is released, so that a release close to a tck edge leaves the controller in
Test-Logic-Reset whether or not that edge sees it. In test_mode every bp_reset_sync
passes its reset straight through, so that the tester controls the reset of every flop.

5.3 Each reset alone
--------------------

A reset of one domain leaves the other domains running. The effect of each reset alone
is listed below.

=======  ==========================================================================
Reset    Effect
=======  ==========================================================================
rst_n    Clears the engines, loader, sequencer, accumulator, register file, BIST
         control and both bridge halves, and lowers irq. A running job and a running
         BIST end, and pixels in flight are lost. vs_tready, ps_tready and
         px_tvalid are low from assertion until the core is released. AHB-Lite
         transfers get ERROR while the core reset is seen in hclk. That flag crosses
         to hclk through a two-flop synchroniser, so the first transfer after the
         release gets ERROR or OKAY, depending on the phase of hclk against the
         release. The TAP keeps its state, and its BIST start is ignored until it has
         been seen low again.
hresetn  Clears the AHB-Lite front end, both bridge halves and the irq output, with
         hreadyout high. A job, a BIST run and the register file go on unchanged, and
         irq follows the events again after the release. A transfer in flight is
         carried out in the core once or not at all.
trst_n   Puts the TAP in Test-Logic-Reset with IDCODE selected, and clears its BIST
         start and mode. A running BIST is not ended. The core and fabric domains are
         not affected.
=======  ==========================================================================

The bridge halves are cleared as follows. In each half its own domain's reset acts
asynchronously, and the other domain's reset arrives through a two-flop bp_sync and
clears the half synchronously. The toggle synchronisers that carry requests and
responses have three flops, so the other-domain reset flag always arrives no later than
a toggle change caused by that reset, and the flag takes priority. The held address,
data and read-data registers have no reset, since they are read only after a toggle says
that they are valid.

5.4 Clock-domain crossings
--------------------------

Every crossing uses bp_sync, and held data stays stable from the request edge until its
acknowledge. The crossings are listed below.

=============================  =================  =============================  =====
Crossing                       Direction          Scheme                         Flops
=============================  =================  =============================  =====
AHB request                    hclk to clk        toggle, address and data held  3
AHB response                   clk to hclk        toggle, read data held         3
Core reset flag                clk reset to hclk  level                          2
Fabric reset flag              hresetn to clk     level                          2
Interrupt level                clk to hclk        level                          2
BIST start and mode            tck to clk         level, mode held with start    2
BIST done, busy and fail bits  clk to tck         level, fail held after done    2
=============================  =================  =============================  =====

In shift mode the reset synchronisers are bypassed, so the reset crossings are declared
for func and bist, and shift has its own entry with its reason.


6. Error cases and recovery
===========================

Four conditions are reported as sticky bits in the EVENTS register, each able to raise
the interrupt. None of them stops a job. They are listed below with their recovery.

=======================  ===========================================  ===============================
Event                    Condition and behaviour                      Recovery
=======================  ===========================================  ===============================
VS_LAST_ERROR            vs_tlast high on a beat other than 255 of    Software discards the image,
                         a view, or low on beat 255. Framing follows  checks the filter engine's
                         the beat count, and the job completes.       framing and reruns the job.
PS_LAST_ERROR            ps_tlast high on a partial sum other than    Software discards the image,
                         N*N-1 of a pass, or low on that one.         checks the memory controller's
                         Framing follows the count, and the job       pass length and reruns the job.
                         completes.
RANGE_ERROR              Some engine saw u outside [0.5, 1) in this   Software corrects U_CENTER or
                         job. That engine's contribution to the       U_STEP and reruns the job.
                         pixel is 0 and the job completes.
SATURATION               A pixel sum fell outside the 32-bit range    Software lowers the filter
                         and was clamped.                             gain and reruns the job.
=======================  ===========================================  ===============================

A bin outside 0 to 510 is not an error. A ray that misses the detector contributes 0,
which is normal near the edge of the field of view.


7. Floorplan
============

The sizes below are derived from the cell estimates and were revised from the first
synthesis. The placed and routed figures are those of release 1.0, from the make signoff
of ff9e70f.

7.1 View engine area
--------------------

The engine is a rectangle at 53% utilization, counted as cells and macros over the core
area on the routed design. Its area is derived from the cell estimates as shown below.

====================================================  =======================
Item                                                  Area (um2)
====================================================  =======================
About 2,000 scan flops at 64 um2 (sg13g2_sdfrbpq_1)   128,000
About 14,000 other cells at 10 to 12 um2              140,000 to 168,000
Sum before physical design                            268,000 to 296,000
With 15 to 20% for scan, clock tree and repair        308,000 to 355,000
Planned cell area                                     330,000
Four SRAMs at 49,488.5 um2                            197,954
Cells and macros                                      527,954
Core at 53%                                           996,140
First cut 1,300 x 770 um                              1,001,000 (52.7%)
====================================================  =======================

The width follows from the SRAM pair plus the front end of the pipeline. Two SRAMs side
by side with 40 um between them take 873.28 um, and the ray stepper, reciprocal,
coordinate and weight need a column of about 420 um. The height holds two SRAM rows
(237.56 um) and a band of about 510 um between them for the back end of the pipeline.

The outline was then resized from the engine's own runs, because the first synthesis
counted 17,951 cells against the 16,000 estimated and the cells per um2 differ from the
estimate. The routed engine is 1,264.80 x 752.22 um (951,408 um2) at 53.14% utilization
as sign-off counts it, in the build of 01614af. The east column, from the SRAM
pair's east side at x 878.08 to the east edge, is 386.72 um wide and holds the front end
at the placement density.

7.2 View engine arrangement
---------------------------

Slot 0's SRAMs lie along the north edge of the core in R0, with their pins facing south.
Slot 1's lie along the south edge in MX, with their pins facing north. Both pairs sit at
the west end of the core with a 40 um channel between the two SRAMs of a pair, so every
SRAM's pin edge faces the band between the pairs. The macro places are listed below.

=============================  ===========  ================================  ============
Instance                       Orientation  Place                             Pins face
=============================  ===========  ================================  ============
u_bank/u_sram_s0_even/u_mem    R0           north edge, west end              south
u_bank/u_sram_s0_odd/u_mem     R0           north edge, 40 um east of even    south
u_bank/u_sram_s1_even/u_mem    MX           south edge, west end              north
u_bank/u_sram_s1_odd/u_mem     MX           south edge, 40 um east of even    north
=============================  ===========  ================================  ============

Two rows in front of each pin edge are kept free of cells for the pin escapes, and the
channel inside each pair takes no cells, because no pins face it. The regions of the
routed engine are listed below, from the final DEF and the LEF abstract of the make
signoff of ff9e70f.

===========  ==========================  ============================================
Region       Size (um)                   Contents
===========  ==========================  ============================================
Band         873.28 x 507.10, west       capture registers at the SRAM pin edges,
                                         bank mux, interpolation, contribution, BIST
East part    386.72 x 752.22             ray stepper, reciprocal, coordinate and
                                         weight, port registers
Ports        east, y 4.10 to 250.42      all 193 pins, on Metal3
===========  ==========================  ============================================

The engine routes signals on Metal1 to Metal5, and TopMetal1 carries its power. The
SRAMs block Metal1 to Metal4, so signals cross them only on Metal5, between the straps.

7.3 Top level
-------------

The top is an L of 3,029.76 x 2,457.00 um, with its northeast quarter (x from 1,394.88,
y from 1,228.50) given to the filter engine. Its width is 20 + 1,264.80 + 460 + 1,264.80
+ 20 um (edge margin, u_ve2, spine, u_ve3, edge margin), rounded to the site. Its
height is 20 + 752.22 + 120 + 752.22 + 40 + 752.22 + 20 um (edge margin, u_ve2, register
channel, u_ve1, plain channel, u_ve0, edge margin), and the notch's lower edge is the
die's middle. The floorplan script derives every figure from the engine's outline. The
engines are placed as listed below.

========  ================  ===========  =====================================
Instance  Origin (um)       Orientation  Engine ports face
========  ================  ===========  =====================================
u_ve2     (20, 20)          MX           spine, at the engine's NE corner
u_ve1     (20, 892.22)      R0           hub, at the engine's SE corner
u_ve0     (20, 1,684.44)    R0           strip, at the engine's SE corner
u_ve3     (1,744.80, 20)    R180         spine, at the engine's NW corner
========  ================  ===========  =====================================

The logic of the top lies in four areas, listed below. Engines keep 20 um to the edge
and to the hub. Rows exist only in these areas, so no fence is needed, and the placer
is free to move a unit's cells across an area boundary.

================  ====================  ====================  ====================================
Area              x (um)                y (um)                Contents
================  ====================  ====================  ====================================
Spine             1,284.80 to 1,744.80  0 to 792.22           accumulator (ps and px port
                                                              registers, delay line, completion
                                                              buffer, sum, pixel FIFO), clock root,
                                                              ps, px, clk and rst_n pins
Hub               1,304.80 to 3,029.76  792.22 to 1,228.50    loader at the inner corner,
                                                              sequencer and its two SRAMs along the
                                                              notch edge, BIST control
Strip             1,284.80 to 1,394.88  1,228.50 to 2,457.00  view-stream pins on the inner
                                                              vertical edge, cells in front of
                                                              u_ve0's ports only
Register channel  0 to 1,284.80         772.22 to 892.22      AHB-Lite front end, bridge,
                                                              register file, TAP
Plain channel     0 to 1,284.80         1,644.44 to 1,684.44  routing only, 40 um (the limit)
================  ====================  ====================  ====================================

The two table SRAMs are placed in R0 at the east end of the hub's north edge, 40 um
apart, with their pins facing south into the hub. The loader takes the rest of that edge
at the inner corner.

The pins of the top lie on the edges listed below. Each pin is 0.2 um wide and 0.8 um
deep, which meets the 0.144 um2 minimum area of Metal2 and Metal3. The clk pin of each
level is 0.4 um wide, the width of the clock trunk's rule, so that the trunk keeps its
rule across the edge, and the pin placer keeps every other pin 2 um from it along the
edge. The pin placer's pins (clk among them) are 0.72 um deep.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Ports
     - Edge
     - Span
   * - vs_* (the bits alternate between the two edges, in name order)
     - notch, inner vertical and inner horizontal edge
     - from the inner corner outward, 2.52 um apart on the vertical edge and
       2.88 um apart on the horizontal edge
   * - ps_*, px_*, clk, rst_n
     - south
     - x 1,284.80 to 1,744.80 (spine)
   * - ahb_*, hclk, hresetn, irq, tck, trst_n, tap_*, test_mode, scan_en, scan_in,
       scan_out
     - west
     - about 180 um centred on the register channel's mouth

Top-level signals that cross an engine use TopMetal1 between the engine's straps and
TopMetal2 between the top's straps, because the engine's abstract blocks Metal1 to
Metal5 whole.

7.4 Top-level count
-------------------

The areas of section 7.3 are derived from the figures below. The first L (a 120 um spine
that took cells only at its foot, the accumulator in the hub's foot, a hub 120 um taller
than the west leg needed and a band of about 260 um above u_ve0 left empty) routed with
0 overflow only by detours of up to 4 mm round the hub's foot, where the buses of u_ve2
and u_ve3, the accumulator's 40-entry read and the sequencer's nets met. Its run record
(top level through the tree and routing) keeps the figures.

The cell area of each unit was taken from a synthesis of that unit alone with the
flow's synthesis script (slow Liberty). Scan replaces each flop's 48.99 um2 with
63.50 um2, and the tree and repair added about 15% on the first L. The units and the
area that holds each are listed below.

=======================  ============  =====  ==============  ================
Unit                     Synthesis     Flops  After scan      Area
                         (um2)                (um2)
=======================  ============  =====  ==============  ================
Accumulator              151,823       2,489  187,900         spine
Pixel sequencer, logic   104,014       1,632  127,700         hub
Table SRAMs (2)          98,977                               hub, notch edge
View loader              8,226         120    9,970           hub
Table memory BIST        5,790         47     6,470           hub
BIST control             2,642         41     3,240           hub
Register port            24,376        389    30,020          register channel
TAP                      6,439         100    6,440 (not      register channel
                                              scanned)
=======================  ============  =====  ==============  ================

With 15% for the tree and repair, the areas' rows are filled as listed below. The row
areas are those that the floorplan stage reports after halos and keep-outs.

================  ===============  ====================  =====
Area              Rows (um2)       Cells with 15% (um2)  Fill
================  ===============  ====================  =====
Spine             355,155          216,100               61%
Hub               632,822          169,500               27%
Register channel  130,637          41,900                32%
Strip             30,633           clock and buffers
================  ===============  ====================  =====

The spine is the densest area because the accumulator sits beside both its port groups,
the image-memory streams on the south edge and the contributions of u_ve2 and u_ve3 on
the spine's sides. Its width is chosen so that it stays below the placement density of
0.62, above which the placer spills cells into the hub's foot next to u_ve1's ports. The
hub is sparse, because its height is set by the notch at the die's middle.

The routing capacity that a cut offers depends on the layers that cross it. The tracks
per um of a cut are listed below, after the share that global routing sets aside and
after the top's supply straps. Metal1 carries the cells' rails and pins and is not
counted.

==========  ==========  ==========  =========  =======================  ==============
Layer       Direction   Pitch (um)  Set aside  Straps                   Tracks per um
==========  ==========  ==========  =========  =======================  ==============
Metal2      vertical    0.48        35%                                 1.35
Metal3      horizontal  0.42        30%                                 1.67
Metal4      vertical    0.48        15%                                 1.77
Metal5      horizontal  0.42        15%        over the SRAMs only      2.02
TopMetal1   vertical    3.28        15%        2 x 2.2 um each 15 um    0.15
TopMetal2   horizontal  4.00        15%        2 x 5 um each 40 um      0.13
==========  ==========  ==========  =========  =======================  ==============

A layer gives one track per pitch, less the share set aside, on the part of each strap
pitch that a strap pair leaves free. A TopMetal1 pair (two 2.2 um straps 2 um apart)
leaves 8.6 um of every 15 um, which gives 0.85 x 8.6 / (15 x 3.28) = 0.15 tracks per um.
A TopMetal2 pair (two 5 um lines 5 um apart) leaves 25 um of every 40 um, which gives
0.85 x 25 / (40 x 4.00) = 0.13. A horizontal cut is thus crossed on 3.27 tracks per um
and a vertical cut on 3.82.

The nets that cross each cut of the top, counted from the ports of the units and of the
engine, are listed below. The engine has 193 signal pins. 148 are the same for all four
engines (pix 3, geo_sel and geo_data 34, geo_center 32, vw_slot, vw_addr and vw_data
73, bist_start, bist_mode, test_mode, scan_en, rst_n and clk), and 45 are its own.

==============================  ===========  =============================================  ====  ======  =====
Cut                             Length (um)  Nets by interface                              Nets  Tracks  Use
==============================  ===========  =============================================  ====  ======  =====
Spine's head (y 792.22)         460          shared engine inputs 148, own inputs and BIST  254   1,504   17%
                                             of u_ve2 and u_ve3 18, contributions of u_ve0
                                             and u_ve1 68, accumulator to hub 20
Register channel's mouth        120          register file to sequencer and table about     286   458     62%
(x 1,284.80)                                 200, geo_center 32, BIST and TAP about 30,
                                             scan and test 26
Strip's foot (y 1,228.50)       110          u_ve0's pins 193, view-stream pins of the      228   360     63%
                                             notch's vertical edge 34, clock trunk 1
u_ve1's port edge               250          u_ve1's pins 193                               193   955     20%
u_ve2's and u_ve3's port edges  250 each     each engine's pins 193                         193   955     20%
Spine's foot (south edge)       460          ps 35, px 35, clk, rst_n                       72    pins    
==============================  ===========  =============================================  ====  ======  =====

The spine's three riser pairs (section 9.1) take about 160 um of its head on TopMetal1
with their clearances, which the table does not deduct. They take about 24 of its 1,504
tracks, and its use stays at 17%.

No cut is used above 63%. On the first L the spine's head was 120 um wide, about 400
tracks for the same buses and for the accumulator's ports, while the accumulator's
cells filled the hub's foot that those nets had to cross.


8. Timing budgets
=================

8.1 Top-level ports
-------------------

The external delays at the top-level ports are the required I/O budgets. They count from
the mean clock arrival at the block's registers and apply in func and bist mode.

===============================  ======  ===========================================
Ports                            Clock   Input and output delay (max)
===============================  ======  ===========================================
vs_*                             clk     2.9 ns (filter engine abuts the notch)
ps_*, px_*                       clk     3.6 ns (memory controller across the spine)
ahb_*, irq                       hclk    6.4 ns
tap_*                            tck     20 ns (in every mode)
===============================  ======  ===========================================

Every stream port is registered at the port register beside its pin, so these budgets
leave the internal paths at least 3.3 ns of the 7.14 ns period.

8.2 View engine ports
---------------------

Every functional engine port is registered on both sides. An input goes from a top
register, through wire alone, to the port register in the engine, and an output goes
from the output register in the engine to a top register. No relay register is built on
any of these paths, so every engine takes a pixel in the same cycle. The budgets at the
engine ports are listed below.

===========================================  ==========  ===================  ===================
Ports                                        Mode        Input delay          Output delay
===========================================  ==========  ===================  ===================
pix_*, geo_*, vw_*, bist_start, bist_mode    func, bist  0 to 4.30 ns (60%)
ctr_*, sts_range, bist_done, bist_fail       func, bist                       0 to 4.30 ns (60%)
scan_in, scan_out, scan_en                   shift       0 to 30 ns (60%)     0 to 30 ns (60%)
===========================================  ==========  ===================  ===================

The outside share is the larger because the top holds the longer and less certain part
of the path. The clock-to-output of a top register (about 0.5 ns at the slow corner) and
up to about 1.4 mm of buffered wire to the far leg (about 2 ns) take about 2.5 ns. The
skew between the two clock trees can add about 0.75 ns, since the engine's registers
arrive 3.99 to 4.36 ns after the clk port while the top's arrive at 4.41 ns on average,
and 5% OCV on the trees' unshared parts adds about 0.3 ns. That leaves the top about
1 ns of its 4.30 ns. Inside the engine the port register sits beside the pin, so an
input needs about 0.6 ns and an output about 0.8 ns of the remaining 2.84 ns, which
leaves about 1.8 ns after the 0.2 ns of uncertainty. The minimum delay of 0 ns makes
each side meet hold on its own.

rst_n is asynchronous. Its path from the engine's port to u_reset_sync, and in test_mode
to every flop, is bounded at 2.86 ns (40% of the 7.14 ns period), and the top takes the
rest of one period. test_mode is static and is set by case analysis in each mode.


9. Power
========

9.1 Grid
--------

The supply rails are VDD and VSS. The SRAMs' VDD and VDDARRAY pins are both joined to
VDD. The grid at each level is listed below.

=========  ===========  ==========================================================
Level      Layer        Use
=========  ===========  ==========================================================
Engine     Metal1       standard-cell rails
Engine     Metal5       straps crossing the SRAMs' Metal4 supply pins
Engine     TopMetal1    straps 3 um wide at a 60 um pitch per rail, over the
                        engine's full height, which are the engine's supply pins
Top        Metal1       standard-cell rails in the top's own regions
Top        Metal5       straps over the table SRAMs
Top        TopMetal1    straps 2.2 um wide and 2 um apart at a 15 um pitch per
                        rail, in the top's own regions
Top        TopMetal1    risers in the gaps between the engines' straps, in the
                        edge margins and in the spine
Top        TopMetal2    lines 5 um wide and 5 um apart at a 40 um pitch per
                        rail, over the whole L, joined to the risers and to
                        the engines' straps
=========  ===========  ==========================================================

The top joins an engine only through TopVia2 where a TopMetal2 line crosses one of
the engine's straps. No current is assumed to pass through an engine from one line
to another, since neither level's analysis carries it, so the top brings current to
every crossing on its own metal. The TopMetal2 lines carry it east and west, and
TopMetal1 risers carry it north and south. Over an engine the risers lie in the 49 um
gaps between one strap pair and the next, 4 um clear of the straps. A pair of risers
(VDD and VSS, 15 um each, 5 um apart) takes every fourth gap, so the risers are 240
um apart and every line is fed at least every 240 um. The risers of the west leg run
without a break from the south edge to the north edge, through the register channel
and the plain channel. The edge margins hold a pair each, and the spine holds three
pairs that run on through the hub. The risers take 6 of the 20 gaps over each engine,
and the other 14 stay free for the top's signals.

Each rail has five taps from the chip's TopMetal2 grid. Three are on the south edge
(under u_ve2, at the spine and under u_ve3) and two on the west edge (at u_ve1 and
u_ve0), so each leg of the L is fed from its own edge. A south tap is a TopMetal2 pad of
30 x 17.5 um on the foot of a tap riser 30 um wide (under an engine and in the spine),
which takes the tap's current up into every line it crosses. No riser is wider, because
TopMetal1 wider than 30 um needs slits (rule Slt.c.TM1 of the PDK). A west tap widens
one TopMetal2 line at the die's edge to 25 um, over the two margin risers, which spread
the current to the lines above and below. The taps are the level's only supply pins.
Their places are listed in the Integration Notes, section 4.

TopMetal2 lines wider than 5 um keep 5 um to any line that runs beside them for more
than 50 um, as rule TM2.bR of the PDK requires. The lines are 5 um wide, so the rule
applies only to the tap pads, which are at most 39.3 um long and keep 5 um to every
line of the other rail.

9.2 Static IR drop
------------------

The limit is 2% per rail at 1.25 times peak power. Static drop scales with current, so
the limit is 1.6% at the power of the workload run, where the drop is measured. Because
the drops of the two levels add, the 1.6% is divided between them as listed below. The
engine takes the smaller share because its grid is short and dense, while the top grid
carries the current of all four engines from the edge.

======  ==============  ==================  ====================
Level   At peak power   At 1.25 x peak      At peak, of 1.20 V
======  ==============  ==================  ====================
Top     1.1%            1.375%              13.2 mV
Engine  0.5%            0.625%              6.0 mV
Sum     1.6%            2.0%                19.2 mV
======  ==============  ==================  ====================

Peak power is the busiest state that the block reaches. The loader can stream for only
1,024 cycles of each pass, because each engine has one idle slot, so a full pass at full
loader rate cannot occur. Peak power is therefore taken over the window of the workload
run in which views 4 to 7 load while every engine is busy (FIGURE peak_start_ns to
peak_end_ns for the top, FIGURE ve0_load_start_ns to ve0_load_end_ns for the engine).
The run's samples are random over the whole 32-bit range, so neighbouring bins differ in
sign at half of the bins and in 16 of 32 bits on average, as random words do.

The top grid is sized from the currents and resistances below. The power is that of the
last routed top, 208.3 mW, of which each engine takes 42.2 mW.

================================================  =====================
Item                                              Value
================================================  =====================
Current per rail at peak, 208.3 mW at 1.20 V      173.5 mA
Current per rail at 1.25 x peak                   216.9 mA
Current per engine and rail                       35.2 mA
Even share of one tap                             34.7 mA
Engine strap crossings per rail and engine        about 400, 0.09 mA each
Tap riser, 30 um, over an engine's height         0.53 Ohm
Riser, 15 um, over an engine's height             1.05 Ohm
TopMetal2 line, 5 um, between two risers          0.70 Ohm
Pad to tap riser, 120 TopVia2 cuts                18 mOhm
Riser to line, 14 cuts (15 um riser)              0.16 Ohm
================================================  =====================

The resistances use the technology LEF's values, 0.021 Ohm per square for TopMetal1,
0.0145 Ohm per square for TopMetal2 and 2.2 Ohm per TopVia2 cut. A tap riser over an
engine's height is 0.021 x 752.22 / 30 = 0.53 Ohm, and a south pad joins its riser
through 15 x 8 cuts, 2.2 / 120 = 18 mOhm. A tap riser that carried a whole tap's current
over an engine's height would drop about 9.2 mV (half of 34.7 mA times 0.53 Ohm), and
the lines take most of it sideways within the first few crossings, so the top's drop
stays within its share of 13.2 mV. Because each tap carries about one fifth of the load,
the legs draw little from each other. The analysis below puts 1.2 mA between the west
leg and the hub, so the inner corner needs no wider lines.

The drop was estimated on the placed top of the present floorplan (die 3,029.76 x
2,457.00 um, before the clock tree) with OpenROAD's static analysis, outside the flow.
The taps were the only feed, each engine's current was drawn at its TopVia2 crossings
in equal parts, and each top cell took its power from the last routed top, scaled to
39.5 mW. The grid of that estimate had tap risers 41 um wide (40 um in the spine) and
TopMetal1 pairs every 30 um, and the estimate was not repeated on the grid as built.
The results are listed below.

======  ==========  ===========  ==============  ==============================
Rail    At peak     At 1.25 x    Engine pins     Worst place
======  ==========  ===========  ==============  ==============================
VDD     7.45 mV     9.3 mV       6.3 mV (u_ve0)  strip, in front of u_ve0's
        (0.62%)     (0.78%)                      ports
VSS     7.88 mV     9.9 mV       6.1 mV (u_ve0)  strip, in front of u_ve0's
        (0.66%)     (0.82%)                      ports
======  ==========  ===========  ==============  ==============================

The taps carried 32.4 to 36.7 mA each at peak. Sign-off's analysis draws an engine's
current at its instance pin, which joins all of the engine's straps, so current can
cross an engine there. Run that way the same grid gives 6.1 mV. On a grid of TopMetal2
straps alone, with the same five taps, it gave 27 mV where the analysis above gave
126 mV.

9.3 Current density
-------------------

Current density at 1.25 times peak power stays within 60% of the technology LEF's DC
limit, which is 48% at the power of the workload run. The limits are listed below.

=========  ==================  ==================  ==================
Layer      LEF DC limit        60% (1.25 x peak)   48% (peak)
=========  ==================  ==================  ==================
Metal1     1.0 mA/um           0.60 mA/um          0.48 mA/um
Metal2-5   2.0 mA/um           1.20 mA/um          0.96 mA/um
TopMetal1  15 mA/um            9.0 mA/um           7.2 mA/um
TopMetal2  16 mA/um            9.6 mA/um           7.68 mA/um
Via1-4     0.4 mA/cut          0.24 mA/cut         0.192 mA/cut
TopVia1    1.4 mA/cut          0.84 mA/cut         0.672 mA/cut
TopVia2    10 mA/cut           6.0 mA/cut          4.8 mA/cut
=========  ==================  ==================  ==================

At 1.25 times peak power (257.6 mW in the make signoff of ff9e70f) each rail carries
about 215 mA, so a tap carries about 43 mA on an even share. The current of each tap
alone was not measured. A tap's pin is 30 um wide on the south edge and 25 um on the
west edge in the LEF abstract, so an even share needs at most 1.7 mA/um, 11% of the
TopMetal2 limit. The highest density of each layer in the analysis of section 9.2 is
listed below, at 1.25 times peak power.

=========  ===============  ==============================================
Layer      Of the DC limit  Place
=========  ===============  ==============================================
Metal1     45%              VSS rail in the strip, beside a via stack
Via1-4     6%               stack under a spine strap
TopVia1    4%               stack under a spine strap
TopMetal1  9%               west margin riser beside u_ve1's VSS tap
TopVia2    4%               84-cut array of a west tap
TopMetal2  10%              line leaving u_ve0's VDD tap
=========  ===============  ==============================================

The density check reads each segment and via of the sign-off IR analysis, and the maps
name the highest-loaded strap and via. The cut limits of the technology LEF are judged
as mA per via, the reading of the kit's process specification. The check's report also
gives each via's share of the limit read as mA per um2 of cut area, which is not judged.
Read that way the engine's Via1 to Via4 stacks stand at 137% (VDD) and 120% (VSS) of
the derated limit, against 4.9% and 4.3% per via (own check on the engine's signed-off
build).


10. Clock tree
==============

The clk root is at the foot of the spine, where a buffer stands beside the clk pin.
Its trunk runs up the spine to the hub. Branches leave it in the spine for u_ve2 and
u_ve3, and from the hub for u_ve1 and, through the strip, for u_ve0, whose trunk
buffers stand in a column of rows along the strip. Each engine's clk pin is driven by
a buffer of its own in front of the pin. The clock port's net and every net from it to
each engine's clk pin take a rule of double width and double spacing on every layer
(clock_trunk), and inside each engine its clk port's net to the first buffer level takes
the same rule. Below the trunks the nets follow the ordinary rules. At the top the clock
nets route on Metal4 to TopMetal2, and each clock gate stands at the centre of its
registers with its first buffer beside it.

Each engine has its own tree from its clk pin. The top-level tree treats the clk pin of
each engine as a sink with the insertion delay given by the engine timing view, and
balances its own registers to it. The SRAMs at both levels are clocked about 0.5 ns
ahead of the logic registers (section 4.2). The hclk and tck trees are small, each
with a buffer beside its port. Every tree keeps the Liberty fanout limit of 8.

The measured figures are listed below, at the slow corner, from the engine's signed-off
build and the top's build of commit 3d80238 (tree stage and sign-off).

=========================================  ==============================================
Figure                                     Value
=========================================  ==============================================
Engine registers, mean from the clk pin    2.07 ns at the tree, 1.79 ns in the view
Engine SRAMs ahead of its registers        0.56 ns
Top registers, mean from the clk port      4.07 ns (sign-off)
Engine clk pins at the top                 2.11 to 2.33 ns (tree stage)
Clock skew, top registers                  0.837 ns; port registers within 0.228 ns
Trunk nets at the top                      41 at the tree stage, 42 routed
=========================================  ==============================================


11. Test
========

11.1 Scan
---------

Scan chains hold about 1,000 flops each and never mix clock domains. The chains are
listed below.

=======================  ===============  ======  =================================
Chains                   Top scan port    Domain  Flops
=======================  ===============  ======  =================================
Engine e, two chains     bits 2e, 2e+1    clk     the engine's flops, split evenly
Top clk, five chains     bits 8 to 12     clk     the top's clk flops, split evenly
Top hclk, one chain      bit 13           hclk    every hclk flop
=======================  ===============  ======  =================================

The engine's chains hold 818 and 819 flops, the top's clk chains 924 or 925 each, and
its hclk chain 92, as stitched by the flow of commit af620bb. The own check scan-flush
returned a pattern through each chain of the engine's final netlist and of a placed
top netlist. The TAP's flops are not scanned, so that the TAP stays
usable while the chains are tested. Clock gates take test_mode on their test enable, and
the reset synchronisers are bypassed in test_mode. No chain ends on the first stage of a
synchroniser, because that flop can capture an unknown value from the other domain.
During shift every SRAM is disabled. The four view SRAMs of each engine and the two
table SRAMs have both their functional and their BIST memory enables (A_MEN and
A_BIST_MEN) held low while scan_en is 1, so that shifting can neither write nor read
them.

11.2 Memory BIST
----------------

Memory BIST runs March C- on all 18 SRAMs in parallel at 140 MHz, with one bp_mbist in
each engine and one for the two table SRAMs. Each controller performs one operation per
cycle::

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

That is 2,560 operations, so a run takes about 2,570 clk cycles (18.4 us). The data
backgrounds are listed below.

======  ====================================  =============
Mode    Data 0                                Data 1
======  ====================================  =============
0       0x0000_0000                           0xFFFF_FFFF
1       0x5555_5555 on even addresses,        the inverse
        0xAAAA_AAAA on odd addresses
======  ====================================  =============

A run starts from the TAP. The start is taken as a rising edge of the synchronised start
level, and it is accepted only when no job runs, the loader is idle and no AHB-Lite
access is pending at the table or at CONTROL. The register file signals such an access
to the BIST control (access_pending) from the clk cycle in which it decides the access,
so a START write or a table access decided in the same cycle as a start edge wins, and
the start is refused. A refused start sets BIST_REFUSED. A start edge while a run is
active is ignored and sets no event, and only completion or rst_n ends a run.

While a run is active, vs_tready and ps_tready are low and each owning unit holds its
functional memory enable low. A_MEN and A_BIST_MEN are held low for at least two cycles
before and two cycles after each change of A_BIST_EN, one cycle more than the
RM_IHPSG13_1P_256x32_c2_bm_bist datasheet requires.

The controller compares the capture registers, which hold the data read in cycle n
during cycle n+2. Each SRAM has its own fail bit, held with done until the next start or
rst_n. Bit 4e+k is engine e's SRAM k (section 4.1), bit 16 is u_table_lo and bit 17 is
u_table_hi. The bits are read through the TAP's MBIST_STATUS register and the AHB-Lite
BIST_STATUS register.


12. Known risks and answers
===========================

The requirements name six known risks. Each is answered in the design as listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Risk
     - Answer
   * - Each engine chains 18-bit multiplies through the reciprocal, coordinate and
       weight.
     - Each multiply has two register stages, with registers between the three
       (section 3.3).
   * - The even and odd bank mux feeds interpolation from registered SRAM data.
     - Each A_DOUT bus feeds a capture register with no logic, the mux is in the next
       stage, and the SRAMs are clocked about 0.5 ns early (section 4.2).
   * - The 64-bit view stream must reach the engines in the far leg of the L.
     - The loader sits at the inner corner, its write bus is registered, and every
       engine port is registered, so each path to an engine is wire alone between two
       registers (section 8.2). No relay stage is built. The write path takes no
       backpressure, so a relay stage on every engine's paths alike remains a floorplan
       option that would cost only latency.
   * - Current from the outer taps crowds through the inner corner.
     - Each leg is fed from its own edge, the corner gets wider straps and via arrays,
       and the current density is checked against the derated limit (section 9.3).
   * - SRAMs block Metal1 to Metal4, and straps need Metal5 and TopMetal1.
     - The Metal5 straps over the SRAMs serve only their supply pins and leave Metal5
       tracks between them for signals. The SRAMs of a pair keep 40 um between them, and
       top signals cross engines on TopMetal2.
   * - The one-pixel-per-cycle rate and the 32-cycle bound are fixed.
     - Issue happens on partial-sum acceptance, the engines never stall, the latency is
       27 cycles, and a partial sum is taken only while fewer than 32 are outstanding,
       so no pixel waits behind more than 31 others after a pixel stall (section 3.4).


13. Spare cells and decoupling
==============================

From release 1.1 both levels carry spare cells for a metal-only change and decap for
local charge. Pins, outline, supply taps, port budgets and function are those of
release 1.0.

13.1 Spare-cell groups
----------------------

A spare-cell group holds the cells listed below. The mix follows the most used cells of
release 1.0's final netlists (NAND2, XNOR2, inverters, the flop with reset, NOR2, buffers
and AND-OR-invert gates), and it covers the small fixes that a register port, a state
machine or a datapath enable needs: a new register bit, a decode term, a compare bit, a
select on a datapath input, an inverted or buffered enable.

==============  ================  =================================  ===========
Role            Cell              Inputs tied to                     Area (um2)
==============  ================  =================================  ===========
inverter_small  sg13g2_inv_1      A: low_a                           5.44
inverter_large  sg13g2_inv_4      A: low_a                           10.89
buffer_small    sg13g2_buf_1      A: low_a                           7.26
buffer_large    sg13g2_buf_4      A: low_a                           14.52
nand            sg13g2_nand2_1    A, B: high                         7.26
nor             sg13g2_nor2_1     A, B: low_a                        7.26
and_or_invert   sg13g2_a21oi_1    A1, A2, B1: high                   9.07
xnor            sg13g2_xnor2_1    A, B: low_b                        14.52
mux             sg13g2_mux2_1     A0, A1, S: low_b                   18.14
flop            sg13g2_dfrbpq_1   D, RESET_B: low_b                  48.99
antenna_diode   sg13g2_antennanp  open                               5.44
tie_low_a       sg13g2_tielo      drives 6 inputs                    7.26
tie_low_b       sg13g2_tielo      drives 7 inputs                    7.26
tie_high        sg13g2_tiehi      drives 5 inputs                    7.26
==============  ================  =================================  ===========

A group is 14 cells, 45.12 um of row and 170.6 um2 (13 cells and 121.6 um2 without its
flop, section 13.2). Every input is tied through one of
the group's three tie cells, never to a rail, and each tie cell drives at most 7 inputs
against the library's fanout limit of 8. A tie cell is shared only inside its group.
Outputs are left open. The gates, the diode and the tie cells and nets are dont_touch,
so that repair neither sizes nor buffers them. OpenDB refuses any new connection to a
dont_touch cell or net, so an ECO clears dont_touch on the spare and on its tie net,
moves the inputs that it needs off the tie net, connects the output, and sets dont_touch
again. The cells left on the tie net stay tied.

The flop is the flop with reset of the netlists, without the scan input that synthesis
adds at scan insertion, because no spare joins a chain. Its CLK is joined, before the
clock tree is built, to the clock port of the register nearest to the group, so the
tree builder gives it a balanced leaf and an ECO needs no clock wire. That is clk at
every engine group. At the top it is clk, hclk or tck, by the nearest register. The
clock load is one sink per group with a flop, 19 against the engine's 1,637 flops. RESET_B is
tied low, so the flop is held in reset, its Q is 0 and never toggles, and it is never
unknown in the four-state run. An ECO joins RESET_B to the local reset and D to its
logic. The flop is left free of dont_touch, because the tree builder stops on a
dont_touch sink (ODB-0370).

The groups are made in the placement stage, after the scan chains were stitched at
global placement, so no spare joins a chain, and the chains keep the lengths of release
1.0. A register that an ECO adds is therefore unscanned. Putting it into a chain would
change that chain's length, which the test patterns assume.

The antenna diode serves an ECO whose new wires break the antenna rule. The flow's own
antenna repair inserts diodes and legalizes, which changes base layers, while a
metal-only change can only wire the group's open diode to the gate that needs it.

13.2 Spacing
------------

The groups stand on a triangular lattice whose points lie one reach R from the farthest
place between three of them, so its pitch is R times the square root of 3 along a
lattice row and 1.5 R between lattice rows. A point on a macro or off the rows moves to
the nearest row point within half a pitch, or is dropped where there is none. The row
points lie every 20 um along every row, outside the macros and their 10 um margin. A row
point still farther than R from every group then gets a group of its own, half a reach
into the row points around it that are out of reach too. The groups are laid out over
the rows and not only over the cells placed so far, because the clock tree and repair
later put cells on rows that were empty at placement: the first buffers of the top's
hclk tree stood 192 um from the nearest group in a build whose groups covered the
placed cells alone.

R is 150 um on both levels. The smallest reach is set by the engine, whose outline is
fixed and whose utilization must stay within 52.5 to 53.5% with the spares counted,
from 52.97% in release 1.0. The engine's placement stage gave the counts below.

======  ===========  ======  ============  ===================  =========================
Reach   Covers       Groups  Area (um2)    Share of placed      Engine utilization
======  ===========  ======  ============  ===================  =========================
100 um  cells        44      7,265         2.65%                about 53.75%, over 53.5%
120 um  cells        28      4,623         1.69%                about 53.46%
140 um  cells        23      3,923         1.43%                53.41% routed
150 um  rows         22      3,605         1.32%                see section 13.5
======  ===========  ======  ============  ===================  =========================

The first three trials had the first group of 12 cells (165.1 um2) up to 140 um, where
the group of 14 cells was built, and the 100 um trial had no move of a lattice point.
The share is taken over the cells placed at that stage, before the clock tree and
repair. Legalization spreads a group's cells up to about 30 um from its site, so the
routed layout is held to 160 um from every standard cell to a group's centre by the own
check spares. An ECO wire to a spare cell is then at most about 190 um long, or about
270 um in Manhattan distance.

A group with no register within R of its site carries no flop. No state lies there to
be mended, and a lone spare flop stretches a leaf of the clock tree to reach it: in the
first top built with spares, a flop in the strip hung on a leaf net 960 um long and had
177 ps of clock slew at typical, over the 150 ps limit.

13.3 Regions
------------

The groups of each level by placement region are listed below, from the routed
databases of the working build of c492f99 (runs/2026-12-26_spares_decap.rst).

================  ==================  ======  ==============  ==================
Level             Region              Groups  Without a flop  Cells (um2)
================  ==================  ======  ==============  ==================
bp_view_engine    band                12      3 in all        171,109
bp_view_engine    east part           10                      126,048
monetite_bp       hub                 19      11 in all       253,773
monetite_bp       spine               10                      210,004
monetite_bp       register channel    10                      20,096
monetite_bp       strip               5                       4,919
================  ==================  ======  ==============  ==================

The hub's count takes in three groups in the 20 um band between u_ve3 and the hub's
foot. The engine has 22 groups (305 cells, 3,605 um2, 1.20% of its cell area) and the top
44 (605 cells, 6,965 um2, 1.39%). The register channel and the strip hold few cells for
their area, so their groups serve more row than cells, and 11 of the top's groups have
no register within reach. The spare flops of the top are clocked by clk (26), hclk (3)
and tck (4).

13.4 Decoupling
---------------

Every free stretch of four sites or more takes a decap cell, and plain fill takes the
rest. The fill stage places sg13g2_decap_8 and sg13g2_decap_4 ahead of sg13g2_fill_2 and
sg13g2_fill_1, and the plain fill of four and eight sites is not used, since the filler
placer would take those stretches first. The cells and their capacitance between VDD
and VSS are listed below, from an AC analysis of the kit's netlists at each corner's
supply (scripts/decap_capacitance).

==============  =======  ==========  ==========  ==========
Cell            Sites    slow (fF)   typ (fF)    fast (fF)
==============  =======  ==========  ==========  ==========
sg13g2_decap_8  7        33.77       35.47       36.87
sg13g2_decap_4  4        17.07       17.92       18.62
==============  =======  ==========  ==========  ==========

Decap is placed before detailed routing, so the router sees its Metal1 rails, and
decap counts as fill in the utilization. The free sites lie around the clock tree's
buffers, along the engines' SRAM rows and in the accumulator's rows as much as anywhere,
so each of them gets its share. A placement by static drop, insert_decap, was tried
first on the engine. The filler placer did not see the spacer cells that it had placed
and overlapped them (DPL-0033), and since fill puts decap into every free stretch
anyway, the flow uses fill alone.

The decap of each level is listed below against the charge that one core cycle draws at
the sign-off power, Q = P / (VDD x f) at 1.2 V and 140 MHz.

==============  =========  ==============  ===========  ============  ============
Level           Decap      Sign-off power  Q per cycle  C x VDD / Q   Q / C
==============  =========  ==============  ===========  ============  ============
bp_view_engine  1,058 pF   42.42 mW        252 pC       5.0 cycles    0.24 V
monetite_bp     1,823 pF   37.58 mW own    224 pC       9.8 cycles    0.12 V
whole block     6,053 pF   207.24 mW       1,234 pC     5.9 cycles    0.20 V
==============  =========  ==============  ===========  ============  ============

The decap is the typical capacitance in the routed databases, and the power that of the
sign-off runs, of the working build of c492f99. The top's own power is its sign-off power
less the engines' and the SRAMs' (the macro power, 169.66 mW), and the whole block counts
the top's decap and four engines'.

The grid supplies the mean current through each cycle, so the decap has to deliver only
the part of a cycle's charge that is drawn faster than the grid follows. The droop Q / C
in the table is the bound if the decap alone delivered a whole cycle's charge. The
capacitance of the cells that do not switch in a cycle adds to the decap. No dynamic
drop analysis is part of this flow, so the droop within a cycle was not computed.

13.5 What is kept from release 1.0
----------------------------------

Each level's ports, pin shapes, pin order and outline are those of release 1.0. Sign-off
compares them ([frozen]) with a start written by scripts/release_pins from 1.0's final
DEF, committed in signoff/release_1.0. The top's core is left out of that comparison,
because a DEF gives the core as the rows' bounding box while the database keeps the
floorplan's box of the L, so the top's die is held and its core is not. The LEF
abstracts keep their pins. The top's abstract now blocks the L alone and leaves the
northeast quarter free, where release 1.0's blocked the whole rectangle. The back end of
both levels is built again from global placement, so every clock latency and timing arc
of the views moves a little, and the chip balances its clk tree to the latencies of the
release 1.1 views, which the integration notes give. The function is that of release
1.0, and the testbench is unchanged.

The figures of the two releases are compared in the README, section 4, and in
runs/2026-12-26_spares_decap.rst.
