{
  "top": "monetite_bp",
  "files": [
    "rtl/bp_pkg.sv",
    "rtl/bp_sync.sv",
    "rtl/bp_reset_sync.sv",
    "rtl/bp_clock_gate.sv",
    "rtl/bp_sram_256x32.sv",
    "rtl/bp_mbist.sv",
    "rtl/bp_ray_stepper.sv",
    "rtl/bp_reciprocal.sv",
    "rtl/bp_coord_weight.sv",
    "rtl/bp_view_bank.sv",
    "rtl/bp_interpolator.sv",
    "rtl/bp_contribution.sv",
    "rtl/bp_view_engine.sv",
    "rtl/bp_view_loader.sv",
    "rtl/bp_pixel_sequencer.sv",
    "rtl/bp_accumulator.sv",
    "rtl/bp_ahb_bridge.sv",
    "rtl/bp_ahb_regs.sv",
    "rtl/bp_tap.sv",
    "rtl/bp_mbist_control.sv",
    "rtl/monetite_bp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",  "period_ns": 7.14,  "target_ns": 7.14},
    {"port": "hclk", "period_ns": 14.28, "target_ns": 14.28},
    {"port": "tck",  "period_ns": 50.0,  "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false},
    {"port": "trst_n",  "active": "low", "sync": false}
  ],
  "bench": {
    "top": "monetite_bp_tb",
    "files": ["tb/monetite_bp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=resets +seed=1 +verilator+rand+reset+2",
      "+test=resets +seed=2",
      "+test=registers",
      "+test=sizes",
      "+test=mbist",
      "+test=mbist_faults +sram_stuck=u_sequencer.u_table_lo:3c:7:1,u_ve0.u_bank.u_sram_s1_odd:a1:30:0",
      "+test=sram_faults +sram_stuck=u_ve0.u_bank.u_sram_s1_even:c0:30:0 +sram_couple=u_ve0.u_bank.u_sram_s0_odd:90:d0:9,u_ve0.u_bank.u_sram_s0_odd:e0:d0:9 +sram_pattern=u_ve0.u_bank.u_sram_s0_even:d0:4 +fail_solid=00006 +fail_checkerboard=00007",
      "+test=tap",
      "+test=meetings"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bp_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "bp_view_engine"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/monetite_bp/settings.tcl", "sdc": ["constraints/monetite_bp/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
