=================================================
Run record: clock trunk rule with its clearances
=================================================

1. Purpose
==========

The specification asks for the clock trunk on double width and double spacing from the
root to each engine's first buffer level. The detailed router draws a net on a
non-default rule at the default width and the default spacing within three track
pitches of each cell pin (its taper), and OpenROAD has no setting for it. Commit
f6c7399 widened the tapers on the engine alone, because on the top the widened wires
ran into the engines' obstructions and into Metal2 neighbours. This record gives the
causes as measured and the step that replaces that rewrite on both levels (commit
34eab3b).

2. Causes on the top
====================

The routed top of 36c3ffa, after the earlier rewrite, was measured with a clearance
search of every trunk shape against every other shape on its layer
(flow/trunk_rule.py). Sign-off's routing check of that build had failed on the same
places.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Finding
     - Cause
   * - Metal3 shorts into u_ve0 to u_ve3 at their clk pins
     - The engine's clk pin was 0.2 um tall, inside an obstruction that covers the
       engine's whole core. A 0.4 um wire on a 0.2 um pin overlaps the obstruction by
       0.1 um on each side (0.08 um deep at the edge). On u_ve3 the wire only touched
       the edge beside the pin, which the routing check also counts.
   * - Metal2 spacing (M2.b) between net10890 and net9972
     - Inside the taper box the router had put net9972 on the next track, 0.275 um
       from the tapered wire; widened, the gap fell to 0.175 um.
   * - Seven nets within the rule's 0.42 um spacing
     - net9972 at 0.18 um (the row above); the other six at 0.28 to 0.40 um, legal for
       the kit but inside the rule's double spacing. All lay within a taper box.
   * - Why the router's DRC missed both
     - The router reads a regular wire at the layer's default width and ignores the
       rule recorded on a path, so its DRC saw the widened wires at 0.2 um. Sign-off's
       routing check holds nets on a non-default rule to the layer's spacing, not to
       the rule's, and says so in a note.

3. The step
===========

flow/trunk_rule.tcl runs after the ECO on both levels.

1. flow/trunk_rule.py widens every trunk path above Metal1 to the rule, and measures
   every trunk shape against the other nets' wires, supply wires, other pins and
   obstructions on its layer.
2. A wire that enters a block's obstruction beside its own pin is moved onto the pin's
   centre line, with every point joined to it along that line, if no via stands on
   those points.
3. Each routed net closer than the rule's spacing loses its wire. The trunk nets become
   special nets with their shapes as special wires, since the router rewrites a
   non-default-rule net that it finds routed. Each trunk shape above Metal1 gets an
   obstruction grown by the rule's spacing less the layer's (0.21 um on Metal2 to
   Metal5), since the router keeps only the layer's spacing to a special wire or an
   obstruction.
4. The detailed router routes those nets, with the flow's antenna rounds.
5. The trunk nets become regular nets again with the widened wires, the obstructions
   go, and the clearance search runs once more. Any fault, marker or net left within
   the rule's spacing keeps the ECO's database unchanged, and the step says why.

The clk pin of each level is now 0.4 um wide, twice the layer's width, and the pin
placer keeps every other pin 2 um from it along its edge (flow/global_place.tcl).

4. Trials
=========

The trials below ran on the top of f6c7399 (its 11_eco database with the engine's clk
pin drawn 0.4 um tall in the master) or on the development build of 34eab3b's
predecessors, 6 or 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Trial
     - Result
   * - Trunk shapes held as special wires grown by the rule's spacing less the layer's
     - The router started with 234 markers and stayed at 16 to 18: a special wire 0.82
       um wide takes 0.24 um of spacing in the Metal2 table (width 0.39 um and more), so
       wires that had kept 0.42 um from the trunk now broke the table.
   * - Exact special wires, grown obstructions
     - 87 markers, then 4, then 1 left after 64 passes: a Short of net9986 into u_ve2's
       obstruction beside its pin next to clk. With pins two tracks apart (0.84 um) the
       neighbour's wire had 0.12 um to move within the keep-out and left its pin.
   * - The same on the engine (its 10_route database)
     - 1 net rerouted, 0 markers, 0 nets within spacing afterwards, 122 s; the trunk
       check passes.
   * - Development top with a 0.4 um engine pin, before the 2 um keep-out of the pins
     - 4 faults: the router reached each engine pin at an access point 0.095 um off
       the pin's centre, so the widened wire stood out of the pin. Moving those
       segments onto the centre line removed all 4 on that build's routed database.

5. Results
==========

The results of the clean-checkout ``make signoff`` of 34eab3b are in
runs/2026-12-26_release2.rst.
