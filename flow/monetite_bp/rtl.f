# ==============================================================================
# rtl.f
# Top-level RTL files, the engine as a black box
# ==============================================================================
-f flow/bp_view_engine/rtl.f
rtl/bp_sync.sv
rtl/bp_view_loader.sv
rtl/bp_pixel_sequencer.sv
rtl/bp_accumulator.sv
rtl/bp_ahb_bridge.sv
rtl/bp_ahb_regs.sv
rtl/bp_tap.sv
rtl/bp_mbist_control.sv
rtl/monetite_bp.sv
