=================================================
Top level, whole sign-off run of the redesigned L
=================================================

1. Run
======

The redesigned top (runs/2026-12-25_top_redesign.rst) was built by ``make THREADS=8
top-final`` on the files of commit 565dad5 and judged by ``signoff run
signoff/monetite_bp.toml -j 12``. The run took about 21 minutes. Its last line was::

    SIGNOFF FAIL monetite_bp (not signed off): 27 passed; failed: slack, clocks; open: drc, electrical, record; not applicable: frozen, rebuilt

slack and clocks failed only on their pending rows, which the run found stale ("nothing
fails under the pending row monetite_bp:slack: remove the row"): every timing item and
every clock item passed. The rows were removed.

2. Figures
==========

The figures of the first top (runs/2026-12-25_top_signoff.rst) and of this run are
listed below.

==============================  =========================  =========================
Figure                          First top (9291653)        Redesign (565dad5)
==============================  =========================  =========================
Die                             2,689.92 x 2,698.92 um     3,029.76 x 2,457.00 um
Setup, worst mode, slow         -3.621 ns                  +0.334 ns
Hold, worst mode and corner     -1.121 ns (slow)           +0.022 ns (fast, shift)
Clock slew at typical           352 ps                     98 ps
Clock skew                      \-                         0.696 ns
Slew and capacitance misses     85 and 49                  2 and 0
Power                           208.3 mW                   206.0 mW
IR drop, worst rail             0.193% (fed everywhere)    0.554%, 6.65 mV (five taps)
DRC markers                     20 (port pins)             90 (grid, see below)
LVS                             failed (misplaced GDS)     passes every item
Wire length                     \-                         1,888,878 um
Utilization                     60.89%                     59.50%
==============================  =========================  =========================

3. Open items and their fixes
=============================

Electrical. Two data pins of the table's low SRAM (A_DIN[2] at 0.6021 ns and A_DIN[5]
at 0.6002 ns against 0.5952) are driven by sg13g2_buf_2 cells about 450 um away. The
ECO's repair found them at its 10% slew margin but estimated them again as it buffered,
and left them 7 ps over. The ECO's slew margin is now 20%.

DRC. Every rule passed except three, all on the new supply grid::

    rule/Slt.c.TM1: 6 of 'Max. TopMetal1 width without requiring a slit = 30.00'
    rule/TV2.a: 56 of '5.24. TV2.a : Min. and max. TopVia2 width: 0.9 um'
    rule/TV2.b: 28 of '5.24. TV2.b : Min. TopVia2 space: 1.06 um'

The tap risers (41 um) and the spine's tap riser (40 um) were wider than TopMetal1 may
be without slits; no riser is now wider than 30 um. Where a west tap pad widens a
TopMetal2 line, the grid script placed one TopVia2 array for the line and one for the
pad over the same crossing, and their cuts overlapped; the line's part under a pad is
now joined through the pad's array alone. The port pins' minimum-area markers of the
first top are gone with the 0.8 um deep pins.

The IR figure is sign-off's, which feeds the grid at the five taps and draws each
engine's power at its instance, so current may cross an engine between two of the top's
TopMetal2 lines there. The estimate of the Monetite-BP Specification, section 9.2, with
each engine's current drawn at its own strap crossings, gave 7.45 mV (0.62%).

4. Not checked
==============

The project's own checks were not all run on this build; the next build replaces it.
