# ==============================================================================
# settings.tcl
# View engine settings shared by several stages
# ==============================================================================

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Chains by clock: clock name, then the scan_in and scan_out bits it uses
set scan_exclude  ""
set scan_chains   {clk {0 1}}
set block_chains  {}

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# Hardened blocks whose clock trunks take the double rule
set trunk_blocks {}

# Clock tree buffers. A leaf drives 8 registers at most, which sg13g2_buf_8
# does within the slew limit.
set clock_root_buffer sg13g2_buf_16
set clock_buffers     {sg13g2_buf_4 sg13g2_buf_8}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set signal_layers   Metal2-Metal5
set clock_layers    Metal2-Metal5
set macro_orients   {R0 MX}

# Global-route capacity set aside by layer: crowding Metal2 slows the router
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density 0.60
