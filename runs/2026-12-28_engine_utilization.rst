=================================================
Run record: engine utilization with the diodes
=================================================

1. Fault
========

The routed engine of 189da52 and 21f8ae9 held 304,961 um2 of cells and 197,954 um2 of
SRAMs over 934,697 um2 of core, a utilization of 53.81%. The specification asks for
53%, and the own check layout holds the routed engine to 52.5 to 53.5% with the spares
counted:

::

    FAIL utilization: 53.81% (304,961 um2 of cells and 197,954 um2 of macros over 934,697 um2 of core);
      sign-off's utilisation_pct 53.81%, target 53 +- 0.5 on the routed engine

Release 1.1 routed at 53.36%. The diodes at the gates that the input ports drive and at
the SRAM inputs added 4,107 um2, and the outline cannot grow, since the die
(1,264.80 x 752.22 um, 951,408 um2) is at the specification's limit of 951,500 um2.

2. Cause and fix
================

The engine's cell area was read by master on its routed database. The largest items
that are not logic are listed below.

==========================================  ======  ==========
Cells on the routed engine of 21f8ae9       Count   Area (um2)
==========================================  ======  ==========
Clock tree buffers, sg13g2_buf_16           370     16,783
Tree delay buffers, sg13g2_buf_16           19      862
Tie cells, sg13g2_tiehi and sg13g2_tielo    1,901   13,797
Antenna diodes, sg13g2_antennanp            796     4,333
==========================================  ======  ==========

The engine's tree was built of sg13g2_buf_16 alone, while a leaf drives 8 registers at
most, the fanout limit of the library. The top's tree is built of sg13g2_buf_4 and
sg13g2_buf_8 below a sg13g2_buf_16 root, and commit 01614af gives the engine the same
list. The tree builder then keeps 68 sg13g2_buf_16 and 22 delay buffers
of that cell, and takes sg13g2_buf_8 for the other 302 tree buffers.

The tie cells were the next candidate. Each register without a reset has a tie cell of
its own on RESET_B, which several registers could share. That change was not needed
and was not made.

3. Engine
=========

A trial build from the same floorplan, in a working folder, gave 496,631 um2 of cells
and SRAMs at global route, against 502,833 um2 before, that is 53.13%. The clean
``make signoff`` of 01614af then built the same engine from an empty build folder with
8 threads; its global-route database was byte for byte the trial's. Its routed engine
passes the own check layout:

::

    PASS utilization: 53.14% (298,768 um2 of cells and 197,954 um2 of macros over 934,697 um2 of core),
      target 53 +- 0.5 on the routed engine

Sign-off of that engine failed only on the record, whose cell area, power and setup
slack had moved with the tree:

::

    FAIL  record       18 of 21 items passed, 0 s
            fail cell_area_um2: 2.9877e+05, recorded as 3.0496e+05 (within 6.1e+03)
            fail power_mw: 42.513, recorded as 45.831 (within 0.917)
            fail setup_slack_ns: 0.29204, recorded as 0.017431 (within 0.143)

``signoff run --record`` on the same build said SIGNOFF PASS with 31 checks, and its
figures were committed as 3d63b2d. The engine's figures before and after are listed
below, from sign-off's reports and the own checks.

==================================  ====================  ====================
Engine figure                       21f8ae9               01614af
==================================  ====================  ====================
Cell area                           304,961 um2           298,768 um2
Utilization                         53.81%                53.14%
Setup slack, slow (func)            +0.017 ns             +0.292 ns
Hold slack, fast (func)             +0.001 ns             +0.034 ns
Power at the load window            45.83 mW              42.51 mW
Clock power                         10.02 mW              6.77 mW
IR drop at peak                     0.112%                0.079%
Highest current density             52.4%                 44.3% (Metal1 VSS cell pin)
Highest rail                        43.5%                 33.4% (Metal1, VDD)
Clock slew at typical               74.5 ps               78.0 ps
Register clock latency, slow        1.894 ns              2.054 ns
Clock skew                          0.267 ns              0.213 ns
Wire length                         869,810 um            867,344 um
==================================  ====================  ====================

The worst setup path runs from vw_data[7] to write_data[7]_reg and the worst hold path
from u_bank.address[2][6]_reg to the A_ADDR[6] pin of u_bank.u_sram_s1_even.u_mem. The
setup gain was not traced path by path. The registers' clock arrives 0.160 ns later at
slow than before, which the input paths gain. The ECO found no register clock pin over
0.20 ns of slew at slow.

The own check antenna-gds found no marker on the engine's GDS, so the SRAM address net
that stood at 214.4 on the build of 189da52 is now under the limit.

4. Top
======

The clean ``make signoff`` of 01614af built the top on that engine. The detailed route
ended with no marker after two antenna rounds and the ECO after one, and the ECO found
no register clock pin over 0.20 ns of slew at slow. Sign-off of the top failed
on the record alone, and ``signoff run --record`` on the same build, with the engine's
recorded run beside it, said SIGNOFF PASS with 32 checks (committed as 4c69e94). The
top's figures before and after are listed below.

==================================  ======================  ======================
Top figure                          21f8ae9                 01614af
==================================  ======================  ======================
Setup slack, slow (func)            +0.162 ns               +0.201 ns
Hold slack, fast                    +0.031 ns               +0.021 ns
Power at the peak window            222.46 mW               209.41 mW
IR drop at peak / 1.25 x peak       0.526 / 0.658%          0.530 / 0.663%
Highest current density             59.8%                   61.1% (Metal1 VSS cell pin)
Highest rail                        48.4%                   42.7% (Metal1, VDD)
Clock slew at typical               123.4 ps                125.1 ps
Register clock latency, slow        3.845 ns                4.011 ns
Utilization                         59.62%                  59.66%
Wire length                         1,927,100 um            1,945,225 um
==================================  ======================  ======================

The own check antenna-gds found no marker on the top's GDS. The highest current-density
item lies at (1,329.4, 888.3) in the spine.

The own check flat-timing failed on the top:

::

    FAIL hold/func/fast: worst slack -0.0166 ns, vs_tlast to u_loader.event_vs_last_reg/D
    HIER func  fast setup   2.2100 hold   0.0211   flat minus hier: setup +0.0000 hold -0.0377

Sign-off gives this path +0.023 ns. Both analyses count the input budget from the
register at the mean clock arrival, which flat is u_ve1/u_stepper.numerator[25]_reg at
1.632 ns and in sign-off the top's u_accumulator.g_entry[8].stored[13]_reg at 1.671 ns.
At fast the top's register mean rose from 1.692 to 1.759 ns with the new engine views,
while the engines' own latency rose from 0.810 to 0.852 ns, so the flat reference now
lies 0.040 ns before the top's. The item stands in signoff/pending as flat_timing_top.
A hold margin at the top's inputs for that gap, or a tree that keeps the top's
registers with the engines' at fast, would mend it; neither was tried.

``make signoff`` of 3349b35, from a fresh clone with the recorded figures, on a copy of
that build where make redid no flow stage, gave SIGNOFF PASS on the engine (32 checks)
and on the top (33 checks) with the record compared. It passed 39 of its 40 steps, and
flat-timing-top failed on the same path and figure.

5. Not run or not checked
=========================

* The current-density steps of the clean make signoff did not run, because they read
  the sign-off runs that failed on the record. They passed in the make signoff of
  3349b35 (20 and 24 items).
* ``signoff run --release`` was not run.
* Tie cells shared between registers were not tried.
