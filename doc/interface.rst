===================================
Monetite-BP Interface Specification
===================================

1. Interfaces
=============

Monetite-BP is seen from outside through three AXI4-Stream ports on the core clock clk,
an AHB-Lite register port and an interrupt on the fabric clock hclk, and an IEEE 1149.1
TAP on tck. The three clocks are asynchronous to each other. Test ports serve scan and
the chip's boundary register. This document states what is seen at these ports and at
the ports of the view engine, fully enough to verify from. Function, formats, timing
budgets and reset lengths are given in the Monetite-BP Specification.


2. Top-level ports
==================

2.1 Streams
-----------

The stream ports are listed below. All are timed on clk.

==========  ===  =====  ============================================================
Port        Dir  Width  Description
==========  ===  =====  ============================================================
vs_tdata    in   64     two view samples, bin 2b in [31:0] and bin 2b+1 in [63:32]
vs_tvalid   in   1      view beat valid
vs_tlast    in   1      high on beat 255 of each view
vs_tready   out  1      view beat taken, registered
ps_tdata    in   32     partial sum
ps_tvalid   in   1      partial sum valid
ps_tlast    in   1      high on pixel N*N-1 of each pass
ps_tready   out  1      partial sum taken, registered
px_tdata    out  32     updated pixel
px_tvalid   out  1      pixel valid
px_tlast    out  1      high on pixel N*N-1 of each pass
px_tready   in   1      pixel taken
==========  ===  =====  ============================================================

2.2 Register port and interrupt
-------------------------------

The AHB-Lite ports and the interrupt are listed below. All are timed on hclk.

=============  ===  =====  ==========================================================
Port           Dir  Width  Description
=============  ===  =====  ==========================================================
ahb_hsel       in   1      slave select
ahb_haddr      in   12     byte address within the block
ahb_htrans     in   2      transfer type
ahb_hwrite     in   1      1 for a write
ahb_hsize      in   3      transfer size, only 2 (word) is a valid transfer
ahb_hburst     in   3      ignored, single and incrementing bursts are handled alike
ahb_hprot      in   4      ignored
ahb_hwdata     in   32     write data
ahb_hready     in   1      bus ready, previous transfer complete
ahb_hreadyout  out  1      this slave's ready
ahb_hresp      out  1      0 OKAY, 1 ERROR
ahb_hrdata     out  32     read data
irq            out  1      interrupt, active high level
=============  ===  =====  ==========================================================

2.3 TAP
-------

The TAP ports are listed below. All are timed on tck.

================  ===  =====  ===========================================================
Port              Dir  Width  Description
================  ===  =====  ===========================================================
tap_tms           in   1      test mode select
tap_tdi           in   1      test data in
tap_tdo           out  1      test data out, changes on the falling edge of tck
tap_tdo_en        out  1      output enable for the chip's TDO pad, falling edge of tck
tap_bsr_mode      out  1      high while EXTEST is the current instruction
tap_bsr_capture   out  1      boundary register capture enable
tap_bsr_shift     out  1      boundary register shift enable
tap_bsr_update    out  1      boundary register update enable
tap_bsr_tdo       in   1      serial output of the chip's boundary register
================  ===  =====  ===========================================================

2.4 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

=========  ===  =====  =====================================================================
Port       Dir  Width  Description
=========  ===  =====  =====================================================================
clk        in   1      core clock, 140 MHz
rst_n      in   1      core reset, active low, asserted and released asynchronously
hclk       in   1      fabric clock, 70 MHz
hresetn    in   1      fabric reset, active low, asserted asynchronously, released
                       synchronously to hclk
tck        in   1      TAP clock, 20 MHz
trst_n     in   1      TAP reset, active low, asynchronous, tap_tms high at its release
test_mode  in   1      static, 1 in shift mode
scan_en    in   1      1 while the chains shift
scan_in    in   14     chain inputs, [2e+1:2e] for engine u_ve<e>, [12:8] top clk chains,
                       [13] top hclk chain
scan_out   out  14     chain outputs, same order as scan_in
=========  ===  =====  =====================================================================

The module header lists clk, rst_n, hclk, hresetn, tck and trst_n first, then the ports
of sections 2.1, 2.2 and 2.3 in the order of their tables, and then test_mode, scan_en,
scan_in and scan_out.


3. View engine ports
====================

The view engine (bp_view_engine, instances u_ve0 to u_ve3) has the ports listed below.
Every input is registered at the engine's edge, and every output comes from a register.

=============  ===  =====  ================================================================
Port           Dir  Width  Description
=============  ===  =====  ================================================================
clk            in   1      core clock
rst_n          in   1      raw core reset from the top's port, released inside by the
                           engine's own bp_reset_sync
pix_valid      in   1      one pixel issued
pix_row_start  in   1      first pixel of a row, copies the shadow set to the working
                           registers
pix_slot       in   1      view slot read by this pixel (pass parity)
geo_valid      in   1      shadow geometry write
geo_sel        in   2      shadow word, 0 t_start, 1 u_start, 2 dt, 3 du
geo_data       in   32     shadow word value
geo_center     in   32     detector centre S_CENTER (Q10.22), static while a job runs. Only
                           bits [31:30-R] are used, which are bits [31:14] at R = 16.
vw_valid       in   1      view write
vw_slot        in   1      slot written
vw_addr        in   8      beat number b
vw_data        in   64     bin 2b in [31:0] (even SRAM), bin 2b+1 in [63:32] (odd SRAM)
ctr_valid      out  1      contribution valid
ctr_data       out  32     contribution
sts_range      out  1      with ctr_valid, that pixel's u was outside [0.5, 1)
bist_start     in   1      one-cycle pulse, taken when the engine's BIST is idle
bist_mode      in   1      0 solid background, 1 checkerboard, sampled with bist_start
bist_done      out  1      high from the end of a run until the next bist_start or reset
bist_fail      out  4      held with bist_done, bit k for SRAM k (0 slot 0 even, 1 slot 0
                           odd, 2 slot 1 even, 3 slot 1 odd)
test_mode      in   1      static, 1 in shift mode
scan_en        in   1      1 while the chains shift
scan_in        in   2      chain inputs
scan_out       out  2      chain outputs
=============  ===  =====  ================================================================

The engine's timing at its ports follows the rules below. The top keeps the rules that
are stated as its duty.

- ctr_valid, ctr_data and sts_range appear exactly 20 cycles after the pix_valid that
  issued the pixel. The engine never stalls. ctr_data is 0 for a pixel that does not
  contribute (valid at 0 in the Monetite-BP Specification, section 2.3).
- A shadow word written in cycle n is used by a row-start pixel issued in cycle n+1 or
  later. A write in the same cycle as a row-start pixel does not affect that pixel.
- Each row-start pixel copies all four shadow words, and the shadow words keep their
  values until written again. The top writes dt and du once before the first row of a
  pass and t_start and u_start before every row, so dt and du stay in force for the
  whole pass.
- The top holds geo_center stable from before the first pixel of a job until the last
  contribution of the job has left the engine.
- The top writes a slot only when no pixel in flight reads it, so a view write and a
  read of the same slot never meet.
- The top never asserts pix_valid or vw_valid while an engine BIST run is active.
- bist_start is a one-cycle pulse. A pulse while a run is active is ignored.


4. Stream protocols
===================

4.1 Handshake
-------------

Every stream follows the handshake of the AMBA 4 AXI4-Stream protocol specification,
section 2. A beat moves in a cycle in which tvalid and tready are both high at the
rising edge of clk. Once a source raises tvalid, it holds tvalid and the beat's data
until the beat moves. vs_tready and ps_tready come from registers and may be high or low
in any cycle, independent of tvalid. px_tvalid, px_tdata and px_tlast hold while
px_tready is low. The streams carry no signals other than those listed.

4.2 View stream
---------------

A job takes VIEW_COUNT views in job order, each as 256 beats. Beat b of a view (b from 0
to 255) carries bin 2b in vs_tdata[31:0] and bin 2b+1 in vs_tdata[63:32], and vs_tlast
is high on beat 255. View v of the job goes to engine v mod 4, slot (v/4) mod 2, address
b.

vs_tready is high, and the loader takes one beat in every cycle in which vs_tvalid is
high, while all of the following hold.

- A job is running and it still has views to take.
- The slot that the next view fills is free. The views of pass p are taken only once
  the last pixel of pass p-2 has reached the accumulator's sum, which is after every
  pixel of pass p-2 has passed the SRAM read stage of every engine. The views of passes
  0 and 1 are taken at once after START.
- No BIST run is active and the core is not in reset.

vs_tready can also be low for one cycle when only one beat that the job and the free
slots allow is left and, in the cycle before, vs_tready was high and vs_tvalid low.

Framing always follows the beat count. vs_tlast high on a beat other than 255, or low on
beat 255, sets EVENTS.VS_LAST_ERROR and changes nothing else.

4.3 Partial sums and pixels
---------------------------

A pass takes N*N partial sums in raster order, and a job has VIEW_COUNT/4 passes. Pixel
k of a pass is the pixel in row k/N and column k mod N. ps_tlast is high on pixel N*N-1
of each pass. Framing follows the count, and ps_tlast high on another pixel, or low on
pixel N*N-1, sets EVENTS.PS_LAST_ERROR and changes nothing else.

ps_tready is high, and a partial sum is taken in every cycle in which ps_tvalid is high,
while all of the following hold.

- A pass is active and its four views are loaded.
- Each engine's shadow geometry for the current row is complete.
- The partial sums taken up to two rising edges before, plus one if ps_tready was high
  at the edge before, less the pixels taken up to three edges before, number fewer
  than 32.
- No BIST run is active and the core is not in reset.

ps_tready can also be low for one cycle when only one more partial sum is allowed by
the loaded views or by the outstanding count and, in the cycle before, ps_tready was
high and ps_tvalid low.

A partial sum is outstanding from its handshake until its pixel's handshake, so at most
32 are outstanding at any time. When px_tready is held low, ps_tready falls with 32
outstanding, and the next partial sum can be taken at the third rising edge after the
pixel handshake that ends the stall.

Each partial sum leaves as one pixel on px, in the order taken, with the four views'
contributions added and the sum saturated. px_tlast is high on pixel N*N-1 of each pass.
The latency from a partial-sum handshake to its pixel's handshake is at most 32 cycles
while px_tready is high, because no partial sum is taken with more than 31 pixels ahead
of it. It is 27 cycles in the design as built with px_tready high throughout, and 29
cycles at most for partial sums taken behind the backlog of a pixel stall in the
testbench's stalls runs. With ps_tvalid and px_tready held high and the views loaded in
time, one pixel moves in every cycle, and a pass of N*N pixels takes N*N cycles plus the
latency. px_tready may be held low for any time, and no pixel is lost. The first pixel
of pass p+1 may follow the last pixel of pass p in the next cycle.


5. Register port
================

5.1 Transfers
-------------

The register port is an AHB-Lite slave as the AMBA 3 AHB-Lite protocol specification,
section 3, describes it. A transfer is a word access (ahb_hsize = 2, ahb_haddr[1:0] = 0)
with ahb_htrans NONSEQ or SEQ while ahb_hsel and ahb_hready are high. IDLE and BUSY get
a zero-wait OKAY. Every transfer crosses to clk and back, so its data phase takes wait
states (ahb_hreadyout low). With the clocks at their stated periods, a transfer takes at
most 16 wait states, whether its response is OKAY or ERROR. The exact number varies,
because the crossing is asynchronous.

An ERROR response is the two-cycle response of the AMBA 3 AHB-Lite protocol
specification, section 5. In the first cycle ahb_hresp is high and ahb_hreadyout low,
and in the second both are high. A transfer that ends with ERROR has no effect.
ahb_hrdata is valid only in the last cycle of an OKAY read.

5.2 Register map
----------------

The registers are 32-bit words at the byte offsets listed below. Bits outside the named
fields read as 0 and ignore writes. Configuration registers are marked "config".

=============  ===========  ===========  ===========  =======================================
Offset         Name         Access       Reset        Fields
=============  ===========  ===========  ===========  =======================================
0x000          ID           RO           0x4250_0100  [31:0] constant
0x004          CONTROL      WO, reads 0  0            [0] START
0x008          STATUS       RO           0            [0] JOB_BUSY, [1] BIST_BUSY,
                                                      [2] LOADER_BUSY, [24:16] PASS
0x00C          EVENTS       RW1C         0            [7:0], listed in section 5.4
0x010          IRQ_ENABLE   RW           0            [7:0], one bit for each EVENTS bit
0x014          IMAGE_SIZE   RW, config   0            [9:0] N
0x018          VIEW_COUNT   RW, config   0            [9:0] views in the job
0x020          U_CENTER     RW, config   0            [31:0] Q2.30
0x024          U_STEP       RW, config   0            [31:0] Q2.30
0x028          T_STEP       RW, config   0            [31:0] Q10.22
0x02C          S_CENTER     RW, config   0            [31:0] Q10.22
0x030          BIST_STATUS  RO           0            [17:0] FAIL, [24] DONE, [25] BUSY
0x800 - 0xFFC  TABLE        RW, config   undefined    word v at 0x800 + 4v, {sin, cos}
=============  ===========  ===========  ===========  =======================================

Offsets 0x01C and 0x034 to 0x7FC are unmapped. The TABLE holds 512 words of {sin[15:0],
cos[15:0]}, each half signed Q1.14, and a read returns the word last written. A memory
BIST run overwrites every TABLE word, so the table is written again after a run and
before the next START.

The STATUS fields are listed below.

=============  =======  =====================================================================
Field          Bits     Meaning
=============  =======  =====================================================================
JOB_BUSY       0        high from the cycle after an accepted START until the last pixel of
                        the last pass has left px
BIST_BUSY      1        a memory BIST run is active
LOADER_BUSY    2        the loader still has views of the running job to take
PASS           24:16    index of the pass whose partial sums are being taken. It moves to
                        p+1 once the last partial sum of pass p has been taken. After the
                        last pass it keeps that pass's index until the next accepted
                        START, which sets it to 0
=============  =======  =====================================================================

BIST_STATUS.FAIL bit 4e+k is engine e's SRAM k (numbered as bist_fail), bit 16 is the
table SRAM for views 0 to 255 and bit 17 the one for views 256 to 511. FAIL is held with
DONE until the next accepted BIST start or a core reset.

5.3 Access rules
----------------

Each access has the outcome listed below. Rules higher in the table take precedence.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Access
     - Response
     - Effect
   * - IDLE or BUSY transfer type, or ahb_hsel low
     - OKAY, no wait
     - none
   * - Size other than word, or ahb_haddr[1:0] not 0
     - ERROR
     - none
   * - Unmapped offset
     - ERROR
     - none
   * - Write to ID, STATUS or BIST_STATUS
     - ERROR
     - none
   * - Read or write of a config register or TABLE while JOB_BUSY or BIST_BUSY
     - ERROR
     - none
   * - CONTROL write with START = 1 while JOB_BUSY or BIST_BUSY
     - ERROR
     - none, the running job or BIST goes on
   * - CONTROL write with START = 1 and IMAGE_SIZE outside 32 to 512, or VIEW_COUNT
       not a multiple of 4 in 4 to 512
     - ERROR
     - START_REFUSED is set, no job starts
   * - CONTROL write with START = 1 otherwise
     - OKAY
     - the job starts, JOB_BUSY rises in the clk cycle after the write
   * - CONTROL write with START = 0
     - OKAY
     - none
   * - Read of CONTROL
     - OKAY
     - reads 0
   * - Read of ID, STATUS, EVENTS, IRQ_ENABLE or BIST_STATUS
     - OKAY
     - none, allowed at any time
   * - Write of EVENTS
     - OKAY
     - each bit written as 1 is cleared, allowed at any time
   * - Write of IRQ_ENABLE
     - OKAY
     - allowed at any time
   * - Read or write of a config register or TABLE otherwise
     - OKAY
     - the value is read or written

A job uses the config registers and the table as they are when START is accepted. They
cannot change while it runs, because every access to them gets ERROR until JOB_BUSY
falls.

5.4 Events and interrupt
------------------------

The EVENTS bits are listed below. Each is set by its condition, in clk, and stays set
until software writes 1 to it.

=====  ===============  ============================================================
Bit    Name             Set when
=====  ===============  ============================================================
0      JOB_DONE         the last pixel of the last pass has left px
1      VS_LAST_ERROR    vs_tlast was high on a beat other than 255, or low on 255
2      PS_LAST_ERROR    ps_tlast was high on a pixel other than N*N-1, or low on it
3      RANGE_ERROR      an engine saw u outside [0.5, 1) in the running job
4      SATURATION       a pixel sum was clamped to the 32-bit range
5      START_REFUSED    START was refused for IMAGE_SIZE or VIEW_COUNT
6      BIST_REFUSED     a BIST start from the TAP was refused
7      BIST_DONE        a BIST run has completed
=====  ===============  ============================================================

An event and a clear of the same bit in the same cycle leave the bit set.

irq is a level. A register on clk is set while any EVENTS bit is set together with its
IRQ_ENABLE bit, and its output crosses to hclk through a two-flop synchroniser. irq
rises within 4 hclk cycles after an enabled EVENTS bit is set. It falls within 4 hclk
cycles after the OKAY of the write that clears the last enabled bit, or that disables
it. irq is low while hresetn is asserted and until the fabric side of the crossing is
released. A core reset clears EVENTS and IRQ_ENABLE, so irq falls within 4 hclk cycles
after rst_n is asserted.


6. TAP
======

6.1 Instructions
----------------

The TAP controller follows IEEE 1149.1, section 6. The instruction register has 4 bits,
captures 0001, and is set to IDCODE in Test-Logic-Reset. The instructions are listed
below. Codes not listed select BYPASS.

=====  ==============  ======================================================  ========
Code   Instruction     Data register                                           Length
=====  ==============  ======================================================  ========
0000   EXTEST          chip's boundary register, tap_bsr_mode = 1              external
0001   IDCODE          device identification, 0x0000_B001                      32
0010   SAMPLE_PRELOAD  chip's boundary register, tap_bsr_mode = 0              external
1000   MBIST_CONTROL   [0] start level, [1] mode                               2
1001   MBIST_STATUS    [17:0] fail, [18] done, [19] busy                       20
1111   BYPASS          bypass, captures 0                                      1
=====  ==============  ======================================================  ========

tap_bsr_capture, tap_bsr_shift and tap_bsr_update are high in Capture-DR, Shift-DR and
Update-DR while EXTEST or SAMPLE_PRELOAD is the current instruction. In Shift-DR under
those instructions tap_tdo carries tap_bsr_tdo. tap_tdo and tap_tdo_en change on the
falling edge of tck, and tap_tdo_en is high in Shift-IR and Shift-DR.

MBIST_CONTROL captures its current update register and takes the shifted value at
Update-DR, on the falling edge of tck. Its update register is cleared in
Test-Logic-Reset, whether that state is reached through trst_n or through tap_tms.
MBIST_STATUS captures the BIST control's fail, done and busy through two-flop
synchronisers on tck, so the captured value can be up to 3 tck cycles old, and fail is
stable whenever done is 1. An Update-DR of MBIST_STATUS has no effect.

6.2 Memory BIST from the TAP
----------------------------

A run is made as follows.

1. Shift MBIST_CONTROL with start 1 and the mode (0 solid, 1 checkerboard) and update
   it. The mode may be written in the same update as start, and it must not change while
   start is 1.
2. Poll MBIST_STATUS. The first capture after the update of step 1 reads busy 1 if the
   start was accepted. If it reads busy 0, the start was refused (BIST_REFUSED), and
   done and fail still hold the previous run's result. Otherwise poll until busy is 0
   and done is 1. A run takes about 2,570 clk cycles (18.4 us).
3. Read the 18 fail bits. A bit at 1 marks a failing SRAM.
4. Shift MBIST_CONTROL with start 0 and update it before the next run.

The core takes a start as a rising edge of the synchronised start level. The mode is
taken from its synchroniser at least one clk cycle after the edge is seen, so a mode
written with start is always the run's mode.

After an accepted start, busy rises at the fourth or fifth rising edge of clk after the
update of step 1, at most 35.7 ns later, and reaches MBIST_STATUS through its two-flop
synchroniser on tck. By the design's synchroniser depth and the stated clock periods,
busy has therefore crossed to tck at most 2.5 tck cycles after the update. The shortest
scan from that update to the first Capture-DR of MBIST_STATUS passes Select-DR-Scan,
Select-IR-Scan, Capture-IR, four Shift-IR cycles, Exit1-IR, Update-IR, Select-DR-Scan
and Capture-DR, so that capture comes at least 11.5 tck cycles after the update. A run
lasts about 367 tck cycles, so that capture reads busy 1.

A start is accepted only when no job runs, the loader is idle, and no CONTROL write or
TABLE access is being carried out in the core. Otherwise it is refused, BIST_REFUSED is
set, and busy, done and fail keep their values, so the TAP sees a refusal as busy 0 at
the first poll of step 2. A start edge while a run is active is ignored and sets no
event. During a run vs_tready and ps_tready are low, and AHB-Lite accesses to config
registers and TABLE, and START, get ERROR. Only completion or a core reset ends a run.


7. Resets at the ports
======================

No port accepts a transfer while the logic behind it is in reset. Each reset alone has
the outcome at the ports listed below. The minimum lengths are given in the Monetite-BP
Specification, section 5.2.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - While asserted
     - After release
   * - rst_n
     - vs_tready, ps_tready and px_tvalid are low, and irq falls within 4 hclk
       cycles. AHB-Lite transfers get ERROR. A transfer in wait states when rst_n is
       asserted ends with ERROR, or with OKAY if its response had already crossed. A
       running job and a running BIST end. The TAP works, and MBIST_STATUS reads 0 once
       the reset has crossed.
     - Registers hold their reset values and no job runs, so vs_tready and ps_tready
       stay low until a job is started. The core reset flag reaches hclk through a
       two-flop synchroniser, so a transfer whose address phase comes less than 6 hclk
       cycles after the release gets ERROR or OKAY, depending on the phase of hclk
       against the release. Either outcome is correct, and an ERROR has no effect.
       Later transfers are carried out. A start level held high through the reset does
       not start a BIST run.
   * - hresetn
     - ahb_hreadyout is high, ahb_hresp is OKAY and no transfer is taken. irq is low.
       A transfer in flight is abandoned, and its write takes effect in the core once or
       not at all. The streams, a running job, a BIST run and the registers are not
       affected.
     - A transfer in the first cycle after the release is taken. It gets wait states
       until the fabric half of the bridge is released, and is then carried out. No
       earlier write is repeated, and irq again follows the enabled events.
   * - trst_n
     - The TAP is in Test-Logic-Reset with IDCODE selected, tap_tdo_en is low,
       tap_bsr_mode, tap_bsr_capture, tap_bsr_shift and tap_bsr_update are low, and the
       MBIST_CONTROL update register is 0. A running BIST is not ended.
     - The controller follows tap_tms from the first rising edge of tck after the
       release.

A beat offered on a stream while the core is in reset is not taken. The source may hold
it, and it moves once tready rises after the release.


8. Requests that meet
=====================

Wherever two requests can meet on one address or resource, the outcome is listed below.
Where the order is free, the table says so. The last column names the review case that
each row answers, if any.

.. list-table::
   :header-rows: 1
   :widths: 36 52 12

   * - Requests
     - Outcome
     - Case
   * - rst_n alone, in any cycle of an AHB-Lite transfer
     - The transfer ends as stated in section 7. Both bridge halves are cleared, so the
       first transfer after the release is carried out once and no earlier write (START
       included) is repeated.
     - DR-02
   * - hresetn alone, in any cycle of an AHB-Lite transfer
     - As above. The core keeps running, and the abandoned write takes effect once or
       not at all.
     - DR-02
   * - rst_n or hresetn alone, in any cycle of an event crossing to irq
     - irq falls as stated in section 5.4 and then shows the enabled events as they
       stand. No interrupt appears that EVENTS and IRQ_ENABLE do not hold.
     - DR-02, R5.1
   * - Access in the first hclk cycle after hresetn is released
     - Taken, with wait states until the fabric half of the bridge is released, then
       carried out.
     - R5.2
   * - Access in the first hclk cycles after rst_n is released
     - ERROR or OKAY, depending on the phase of hclk against the release, because the
       core reset flag reaches hclk through a two-flop synchroniser. An ERROR has no
       effect. From 6 hclk cycles after the release every transfer is carried out.
     - DR-02
   * - Request toggle changed by the other domain's reset
     - The reset flag arrives no later than the toggle change and takes priority, so
       the change is never taken as a request.
     - R5.3
   * - trst_n during a memory BIST run
     - The start level falls. The run completes, and done and fail can be read after
       it.
     - DR-03, R5.4
   * - rst_n while the TAP holds start at 1
     - The run, if any, ends. The core ignores the start level until its synchroniser
       has refilled (3 clk cycles after the core reset is released) and it has then seen
       start at 0. Only a later rising edge starts a run.
     - R5.5
   * - BIST start while a job runs, the loader is busy or a table access is pending
     - Refused, BIST_REFUSED set. The job and the access go on.
     - DR-03
   * - BIST start edge in the same clk cycle as the core carries out a CONTROL write
       (START or not) or a TABLE access
     - The AHB-Lite access wins and is carried out as if no start had come. The BIST
       start is refused with BIST_REFUSED set. The register file marks the access to
       the BIST control in the cycle in which it decides it, until a TABLE access ends,
       and after an accepted START until JOB_BUSY rises.
     - DR-03
   * - Config register access in the clk cycle in which a BIST start is accepted
     - Carried out. BIST_BUSY rises in the next cycle, and the run does not use the
       config registers.
     -
   * - BIST start while a BIST run is active
     - Ignored. The run goes on, and no event is set.
     -
   * - START, config or TABLE access while a BIST run is active
     - ERROR, no effect.
     - DR-03
   * - View beats or partial sums offered during a BIST run
     - Not taken (vs_tready and ps_tready are low). SRAM accesses of the run never meet
       functional accesses.
     - DR-03
   * - Config register write during a job (geometry in pass 1 of two, for example)
     - ERROR, no effect. The remaining rows use the geometry taken at START.
     - DR-04
   * - Second START during a job
     - ERROR, no effect. The running job goes on.
     - DR-04
   * - TABLE read or write during a pass, against the sequencer's read of the table
     - ERROR, no effect. Only the sequencer uses the table during a job, so the two
       never meet.
     - DR-04
   * - TABLE access and START
     - AHB-Lite transfers are carried out one at a time, so the two never meet in one
       cycle. A TABLE access after an accepted START gets ERROR.
     - DR-04
   * - START with IMAGE_SIZE below 32 or above 512
     - ERROR, START_REFUSED set, no job.
     - DR-05
   * - Row start against an incomplete shadow set (small N or a late write)
     - Cannot occur. ps_tready stays low until each engine's shadow set for the row is
       complete, and the whole set is copied at the row start.
     - DR-05
   * - Shadow word write in the same cycle as a row-start pixel (engine port)
     - The write does not affect that pixel, and is used from the next row start on.
     -
   * - EVENTS clear and the same event in one cycle
     - The bit stays set.
     -
   * - EVENTS clear and a different event in one cycle
     - The cleared bit is 0 and the other bit is set.
     -
   * - STATUS, EVENTS or BIST_STATUS read while the value changes
     - The value is the one held in the clk cycle in which the read reaches the core.
       The order is free.
     -
   * - Loader write of a slot against reads of that slot
     - Cannot occur. The loader takes a pass's views only after every pixel of the pass
       two before has passed the SRAM read stage of every engine.
     -
   * - Beats offered while the core is in reset, or in the first cycle after it
     - Not taken, because vs_tready and ps_tready are low until a job is running.
     -
