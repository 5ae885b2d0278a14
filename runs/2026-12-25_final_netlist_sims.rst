===============================================
Final-netlist simulations, memory BIST and scan
===============================================

1. Runs
=======

The simulations below ran on the final netlist of the signed-off view engine
(build/bp_view_engine/final.v of the whole sign-off run on commit af620bb, the netlist
of the database that run judged). Each is listed with its netlist and result. All are
functional simulations without delays.

.. list-table::
   :header-rows: 1
   :widths: 24 30 28 18

   * - Run
     - Netlist
     - Command
     - Result
   * - Sign-off gatesim, engine level
     - engine netlist in place of all four engines, top in RTL; Verilator, cells from
       Liberty
     - ``signoff run signoff/bp_view_engine.toml`` (whole run, af620bb)
     - mbist and mbist_faults pass from three random starts and from all ones
   * - Memory BIST, engine netlist
     - engine netlist in place of all four engines, top in RTL; Verilator, cells from
       the kit's slow Liberty functions through Yosys
     - ``make check-mbist-engine``
     - mbist and mbist_faults pass
   * - Memory BIST fault runner
     - as above, with one more stuck cell in the mbist run
     - ``make check-mbist-faults``
     - the mbist run fails, as it must
   * - Scan flush, engine netlist
     - engine netlist alone; Icarus, the kit's cell models
     - ``make check-scan-flush-engine``
     - both chains return their pattern

In the engine-level runs 16 of the 18 SRAMs sit behind the engine netlist's BIST
controller. The sequencer's two table SRAMs sit behind the top's RTL, whose netlist is
being rebuilt. The sign-off gatesim of the top (whole run on 9291653) ran the top's
netlist with the engines taken from their RTL, because its configuration gives the
engine macro no simulation model.

2. Memory BIST
==============

``make check-mbist-engine`` builds the testbench with Verilator on the engine netlist
and runs the bench's mbist and mbist_faults entries of design.json at 7.14 ns (140 MHz),
from an all-zero start. Yosys turns the netlist into plain logic from the Liberty
functions, because Verilator skips the timing checks through which the kit's Verilog
models pass their inputs. The clock gate has its own model in tb/models. The build takes
4 to 7 minutes on 4 threads, the two runs 19 s and 9 s.

The mbist run printed::

    BENCH 24956.654 ns: solid run: done, all 18 fail bits clear
    BENCH 52658.426 ns: checkerboard run: done, all 18 fail bits clear
    BENCH 100114.506 ns: run met by trst_n: done, all 18 fail bits clear
    BENCH 127916.336 ns: run met by a TMS reset and a second start: done, all 18 fail bits clear
    BENCH 185363.922 ns: run after rst_n: done, all 18 fail bits clear
    RUN mbist PASS +test=mbist +period_ns=7.14

The mbist_faults run holds bit 7 of word 0x3C of the table's low SRAM at 1 and bit 30 of
word 0xA1 of u_ve0's slot 1 odd SRAM at 0. It printed::

    BENCH 0.000 ns: stuck cells expected to fail SRAMs 0x10008
    BENCH 22755.378 ns: solid run: done, fail bits 0x10008 as expected
    BENCH 50614.384 ns: checkerboard run: done, fail bits 0x10008 as expected
    BENCH 86392.266 ns: run after rst_n ended a run: done, fail bits 0x10008 as expected
    RUN mbist_faults PASS

The fault runner adds bit 5 of word 0x10 of u_ve2's slot 0 even SRAM stuck at 1 to the
mbist run, which then fails at the engine netlist's fail bit::

    BENCH FAIL: solid run: MBIST_STATUS fail bits 0x00100, expected 0x00000 (at 24540.811 ns)

The sign-off gatesim printed the same lines at the same times for both runs.

3. Scan flush
=============

``make check-scan-flush-engine`` shifts every chain in shift mode (test_mode and scan_en
at 1, the resets released after one pulse) at 50 ns (20 MHz). It printed::

    CHAIN 0 length 818 PASS clk: 965 bits returned
    CHAIN 1 length 819 PASS clk: 964 bits returned
    FLOPS bp_view_engine PASS 1637 scan flops, 1637 on chains 0 1
    scan_flush: 2 chains of engine shifted 1783 cycles, 3 passed, 0 failed

4. Top level
============

``make check-mbist-top`` ran once on the top netlist of the routed top of commit
9291653 (build/monetite_bp/final.v, md5 1eb82345), with the engine netlist above in its
four instances, so that all 18 SRAMs sat behind BIST logic of a final netlist. Both runs
passed and printed the lines of section 2 at the same times. The build took 4 minutes,
the runs 27 s and 12 s. ``make check-scan-flush-top`` on the same netlists shifted the
14 chains at 50 ns in shift mode and printed::

    CHAIN 0 length 818 PASS u_ve0: 965 bits returned
    CHAIN 7 length 819 PASS u_ve3: 964 bits returned
    CHAIN 8 length 924 PASS clk: 859 bits returned
    CHAIN 13 length 92 PASS hclk: 1691 bits returned
    FLOPS monetite_bp PASS 4714 scan flops, 4714 on chains 8 9 10 11 12 13
    scan_flush: 14 chains of top shifted 1783 cycles, 19 passed, 0 failed

Chains 0 to 7 were 818 and 819 flops in each engine, chains 8 to 12 924 or 925. That
top netlist is being replaced by the re-floorplanned top.

The top's runs are repeated on its new netlist, one command each:

* ``make check-mbist-top`` runs mbist and mbist_faults on the top netlist with the
  engine netlist in its four instances, so that all 18 SRAMs sit behind BIST logic of a
  final netlist.
* ``make check-scan-flush-top`` shifts the 14 chains at 50 ns in shift mode.
* ``make check-mbist-faults MBIST_FAULTS_LEVEL=top`` shows the top's run failing on a
  stuck cell.

5. Not run or not checked
=========================

* The three top-level commands above on the new top netlist.
* Own BIST runs start from zeros alone. The sign-off gatesim covers the random starts.
* No simulation with delays (SDF). BIST at 140 MHz is timed by static timing in the bist
  mode, not by simulation.

4. Top's final netlist
======================

On the final netlist of the signed-off top (build of commit 3d80238) the runs below
were made after its whole sign-off run. ``make check-mbist-top`` ran the mbist and
mbist_faults entries with all 18 SRAMs behind netlist logic: the mbist run printed "all
18 fail bits clear" after each of its five runs and the mbist_faults run "fail bits
0x10008 as expected" (netlist_mbist: top, 2 runs, 2 passed, 0 failed). ``make
check-scan-flush-top`` shifted every chain in shift mode at 20 MHz: 14 chains of 818 or
819 (engines), 924 or 925 (clk) and 92 (hclk) flops returned their pattern over 1,783
cycles, and all 4,714 top-level and 4 x 1,637 engine scan flops are on a chain
(scan_flush: 19 passed, 0 failed). The BIST fault runner was not run on the top's
netlist.
