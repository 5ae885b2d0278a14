# ==============================================================================
# settings.tcl
# Top-level settings shared by several stages
# ==============================================================================

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The TAP's flops stay out of the chains. Chains by clock: clock name, then
# the scan_in and scan_out bits it uses. Each engine's two chains run from
# and to their own port bits.
set scan_exclude  {^u_tap\.}
set scan_chains   {clk {8 9 10 11 12} hclk {13}}
set block_chains  {u_ve0 {0 1} u_ve1 {2 3} u_ve2 {4 5} u_ve3 {6 7}}

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# Hardened blocks whose clock trunks take the double rule
set trunk_blocks {u_ve0 u_ve1 u_ve2 u_ve3}

# Clock gates move to the centre of their registers before the tree, and
# the first buffer below each clock port and gate beside its driver after it
set clock_gates_to_loads   1
set clock_roots_at_drivers 1

# Repair at global route runs without the incremental route, and the whole
# design is routed again after it (flow/global_route.tcl)
set repair_without_incremental_route 1

# Clock tree buffers. With sg13g2_buf_16 alone, the tree's 1,582 buffers
# (71,000 um2) fell among the accumulator's flops at the hub's foot, filled
# it to 99% and moved cells 17 um on average.
set clock_root_buffer sg13g2_buf_16
set clock_buffers     {sg13g2_buf_4 sg13g2_buf_8}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set signal_layers   Metal2-TopMetal2

# Clock nets route on Metal4 and above, which the hub leaves 80% free. On all
# layers, the global router detoured them round the hub's crowded foot (one
# leaf net of an accumulator entry came to 0.73 pF and 4.7 ns of slew) and
# dropped the trunks' rule to clear its overflow.
set clock_layers    Metal4-TopMetal2
set macro_orients   {R0 MX R180}

# Global-route capacity set aside by layer. The engine's 0.65 on Metal2 and
# 0.5 on Metal3 left 1,523 edges of overflow after three passes in the hub's
# west part, where u_ve1's buses and the accumulator's nets climb; 0.35 and
# 0.3 left 3.
set layer_adjustments {Metal2 0.35 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The top's cells, about 415,000 um2 after scan and repair, fill about half
# of the rows that the floorplan leaves them. At 0.75 the hub's foot was 70
# to 85% full and the clock tree's buffers filled it; 0.62 leaves them room
# (average displacement 5.9 um at the tree, 17.6 at 0.75).
set place_density 0.62
