// ============================================================================
// monetite_bp_tb.sv
// Self-checking top-level testbench of the backprojector
// ============================================================================

module monetite_bp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------

  logic        clk          = 1'b0;
  logic        rst_n        = 1'b1;
  logic        hclk         = 1'b0;
  logic        hresetn      = 1'b1;
  logic        tck          = 1'b0;
  logic        trst_n       = 1'b1;

  logic [63:0] vs_tdata     = '0;
  logic        vs_tvalid    = 1'b0;
  logic        vs_tlast     = 1'b0;
  logic        vs_tready;

  logic [31:0] ps_tdata     = '0;
  logic        ps_tvalid    = 1'b0;
  logic        ps_tlast     = 1'b0;
  logic        ps_tready;

  logic [31:0] px_tdata;
  logic        px_tvalid;
  logic        px_tlast;
  logic        px_tready    = 1'b0;

  logic        ahb_hsel     = 1'b0;
  logic [11:0] ahb_haddr    = '0;
  logic [1:0]  ahb_htrans   = 2'b00;
  logic        ahb_hwrite   = 1'b0;
  logic [2:0]  ahb_hsize    = 3'd2;
  logic [2:0]  ahb_hburst   = 3'd0;
  logic [3:0]  ahb_hprot    = 4'b0011;
  logic [31:0] ahb_hwdata   = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;

  logic        tap_tms      = 1'b1;
  logic        tap_tdi      = 1'b0;
  logic        tap_tdo;
  logic        tap_tdo_en;
  logic        tap_bsr_mode;
  logic        tap_bsr_capture;
  logic        tap_bsr_shift;
  logic        tap_bsr_update;
  logic        tap_bsr_tdo  = 1'b0;

  logic        test_mode    = 1'b0;
  logic        scan_en      = 1'b0;
  logic [13:0] scan_in      = '0;
  logic [13:0] scan_out;

  // The bench is the only AHB-Lite slave's master, so HREADY is HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  monetite_bp dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .tck             (tck),
    .trst_n          (trst_n),
    .vs_tdata        (vs_tdata),
    .vs_tvalid       (vs_tvalid),
    .vs_tlast        (vs_tlast),
    .vs_tready       (vs_tready),
    .ps_tdata        (ps_tdata),
    .ps_tvalid       (ps_tvalid),
    .ps_tlast        (ps_tlast),
    .ps_tready       (ps_tready),
    .px_tdata        (px_tdata),
    .px_tvalid       (px_tvalid),
    .px_tlast        (px_tlast),
    .px_tready       (px_tready),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .irq             (irq),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .tap_tdo_en      (tap_tdo_en),
    .tap_bsr_mode    (tap_bsr_mode),
    .tap_bsr_capture (tap_bsr_capture),
    .tap_bsr_shift   (tap_bsr_shift),
    .tap_bsr_update  (tap_bsr_update),
    .tap_bsr_tdo     (tap_bsr_tdo),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Bench parts
  // --------------------------------------------------------------------------

  `include "tb/bench_common.svh"
  `include "tb/bench_clocks.svh"
  `include "tb/bench_streams.svh"
  `include "tb/bench_ahb.svh"
  `include "tb/bench_tap.svh"
  `include "tb/bench_cases.svh"
  `include "tb/bench_jobs.svh"
  `include "tb/bench_tests_data.svh"
  `include "tb/bench_tests_control.svh"
  `include "tb/bench_tests_meetings.svh"

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  initial begin : main
    string test_name;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", random_seed)) begin
      random_seed = 1;
    end
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 7.14;
    end
    random_state = 32'h9E37_79B9 ^ random_seed;
    void'(random_next());
    setup_clock_phases();
    $display("BENCH test %s seed %0d clk %0.3f ns hclk %0.3f ns tck %0.3f ns",
             test_name, random_seed, clk_period_ns, hclk_period_ns, tck_period_ns);

    start_clocks();

    case (test_name)
      "workload":     test_workload();
      "stalls":       test_stalls();
      "resets":       test_resets();
      "registers":    test_registers();
      "sizes":        test_sizes();
      "mbist":        test_mbist();
      "mbist_faults": test_mbist_faults();
      "sram_faults":  test_sram_faults();
      "tap":          test_tap();
      "meetings":     test_meetings();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    bench_pass();
  end

endmodule
