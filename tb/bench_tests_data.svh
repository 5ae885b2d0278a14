// ============================================================================
// bench_tests_data.svh
// Runs workload, stalls, sizes and registers
// ============================================================================

  // --------------------------------------------------------------------------
  // workload: two passes of 128 x 128 at full rate, figures for power
  // --------------------------------------------------------------------------

  localparam int WORKLOAD_CYCLES_LIMIT = 32800;
  localparam int LATENCY_LIMIT         = 32;

  task automatic test_workload();
    int workload_cycles;

    watchdog_ns = 1_500_000.0;
    power_up_reset();
    load_case("workload");
    program_case();
    px_ready_mode = READY_HIGH;
    start_job();
    wait_pixels(ps_total, job_limit_ns(2));

    // Views 4 to 7 load while every engine runs pass 0, view 4 into u_ve0
    if (vs_total < 8 * BEATS_PER_VIEW) begin
      fail("the workload case has fewer than 8 views");
    end
    workload_cycles = int'(last_px_cycle - ps_cycle[0]);
    $display("FIGURE workload_cycles %0d", workload_cycles);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE peak_start_ns %0.3f", vs_time[4 * BEATS_PER_VIEW]);
    $display("FIGURE peak_end_ns %0.3f", vs_time[8 * BEATS_PER_VIEW - 1]);
    $display("FIGURE ve0_load_start_ns %0.3f", vs_time[4 * BEATS_PER_VIEW]);
    $display("FIGURE ve0_load_end_ns %0.3f", vs_time[5 * BEATS_PER_VIEW - 1]);

    // The window must lie in pass 0, give or take the start of the pass
    if (vs_time[4 * BEATS_PER_VIEW] < ps_time[0] - 64.0 * clk_period_ns
        || vs_time[8 * BEATS_PER_VIEW - 1] > ps_time[pass_pixels - 1]) begin
      fail($sformatf("views 4 to 7 loaded from %0.3f to %0.3f ns, outside pass 0 (%0.3f to %0.3f ns)",
                     vs_time[4 * BEATS_PER_VIEW], vs_time[8 * BEATS_PER_VIEW - 1],
                     ps_time[0], ps_time[pass_pixels - 1]));
    end
    if (workload_cycles > WORKLOAD_CYCLES_LIMIT) begin
      fail($sformatf("workload took %0d cycles, limit %0d", workload_cycles, WORKLOAD_CYCLES_LIMIT));
    end
    if (latency_max > LATENCY_LIMIT) begin
      fail($sformatf("latency reached %0d cycles, limit %0d", latency_max, LATENCY_LIMIT));
    end
    check_job_end(8'h00);
  endtask

  // --------------------------------------------------------------------------
  // Pixel stall in mid-pass with partial sums offered throughout
  // --------------------------------------------------------------------------

  // After px_tready rises the backlog of the stall must not add to the
  // latency of any partial sum taken from then on
  task automatic run_stall_latency();
    load_case("latency");
    program_case();
    vs_gap_percent  = 0;
    ps_gap_percent  = 0;
    px_ready_mode   = READY_ONE_STALL;
    px_stall_after  = 500;
    px_stall_cycles = 100;
    start_job();
    wait_pixels(ps_total, job_limit_ns(2));

    // The stall must fill the window of outstanding partial sums
    if (outstanding_max != OUTSTANDING_LIMIT) begin
      fail($sformatf("at most %0d partial sums outstanding in the stall, expected %0d",
                     outstanding_max, OUTSTANDING_LIMIT));
    end
    if (watch_first == MAX_PIXELS) begin
      fail("px_tready never rose after the stall");
    end

    // The first pixel handshake after the stall frees a place, and the next
    // partial sum is taken at the third edge after it
    if (ps_cycle[watch_first] - first_pop_cycle != 3) begin
      fail($sformatf("first partial sum after the stall taken %0d edges after the first pixel, expected 3",
                     ps_cycle[watch_first] - first_pop_cycle));
    end
    note($sformatf("stall latency at most %0d cycles from partial sum %0d on",
                   watch_latency, watch_first));
    if (watch_latency > LATENCY_LIMIT) begin
      fail($sformatf("pixel %0d left %0d cycles after its partial sum, limit %0d (partial sums from %0d on)",
                     watch_pixel, watch_latency, LATENCY_LIMIT, watch_first));
    end
    check_job_end(8'h00);
  endtask

  // --------------------------------------------------------------------------
  // stalls: a stall in mid-pass, gaps on every stream and long px_tready lows
  // --------------------------------------------------------------------------

  // Entries of the completion buffer
  localparam int COMPLETION_ENTRIES = 40;

  task automatic test_stalls();
    watchdog_ns = 2_000_000.0;
    power_up_reset();

    // One pass of 64 x 64 with px_tready low for 100 cycles
    run_stall_latency();

    // Three passes back to back with stretches of px_tready low
    load_case_repeated("small", 3);
    program_case();
    vs_gap_percent = 40;
    ps_gap_percent = 30;
    px_ready_mode  = READY_STRETCHES;
    px_low_min     = 100;
    px_low_max     = 700;
    px_high_max    = 300;
    start_job();
    finish_job(8'h00, 12);

    // One pass with px_tready random in every cycle
    load_case("small");
    program_case();
    vs_gap_percent = 20;
    ps_gap_percent = 50;
    px_ready_mode  = READY_RANDOM;
    start_job();
    finish_job(8'h00, 12);

    // One pass with px_tready high for a single cycle after each long low.
    // Each pulse takes one pixel and the next partial sum takes its place, so
    // the oldest waiting pixel steps through every entry of the completion
    // buffer with 32 partial sums outstanding.
    load_case("small");
    program_case();
    vs_gap_percent  = 0;
    ps_gap_percent  = 0;
    px_pulse_period = random_range(40, 56);
    px_pulses       = COMPLETION_ENTRIES + 8;
    px_ready_left   = 200;
    px_ready_mode   = READY_PULSES;
    start_job();
    finish_job(8'h00, 12);
  endtask

  // --------------------------------------------------------------------------
  // sizes: N = 32 in full, N = 512 in part, refused sizes and view counts
  // --------------------------------------------------------------------------

  task automatic expect_start_refused(input int image_size, input int view_count);
    logic [31:0] status;
    reg_write(REG_IMAGE_SIZE, 32'(image_size));
    reg_write(REG_VIEW_COUNT, 32'(view_count));
    reg_write(REG_EVENTS, 32'hFF);
    reg_write_expect(REG_CONTROL, 32'h1, RESP_ERROR);
    reg_expect(REG_EVENTS, {24'd0, EVENT_START_REFUSED});
    reg_read(REG_STATUS, status);
    if (status[STATUS_JOB_BUSY] || status[STATUS_LOADER_BUSY]) begin
      fail($sformatf("START with N %0d and %0d views was refused but STATUS is 0x%08h",
                     image_size, view_count, status));
    end
    clk_cycles(20);
  endtask

  task automatic test_sizes();
    logic [31:0] status;

    watchdog_ns = 1_500_000.0;
    power_up_reset();
    vs_offer_idle = 1'b1;
    ps_offer_idle = 1'b1;

    // Smallest image in full
    run_case("small", 2);

    // Largest image: the first 1,024 pixels, then rst_n ends the job
    load_case("large");
    program_case();
    start_job();
    wait_pixels(ps_total, job_limit_ns(2));
    clk_cycles(100);
    if (px_received != ps_total) begin
      fail($sformatf("%0d pixels for %0d partial sums", px_received, ps_total));
    end
    reg_read(REG_STATUS, status);
    expect_equal("STATUS in the large job", status, 32'h1 << STATUS_JOB_BUSY);
    note("large case: first 1024 pixels checked, ending the job with rst_n");
    pulse_rst_n(rst_n_minimum_ns);
    wait_core_ready();
    hclk_cycles(6);
    reg_expect(REG_STATUS, 32'h0);
    reg_expect(REG_EVENTS, 32'h0);
    reg_expect(REG_IMAGE_SIZE, 32'h0);
    reg_expect(REG_VIEW_COUNT, 32'h0);
    stream_clear();
    clk_cycles(50);

    // 128 views (32 passes), the smallest view count whose pass count needs
    // bit 5. vs is idle for one cycle in front of the last beat of each pass.
    // Junk is offered after the last view and after the last partial sum,
    // and must not be taken.
    load_case_repeated("small", 32);
    program_case();
    vs_idle_period = 4 * BEATS_PER_VIEW;
    start_job();
    vs_offer_idle = 1'b1;
    ps_offer_idle = 1'b1;
    finish_job(8'h00, 2);
    vs_idle_period = 0;
    reg_expect(REG_VIEW_COUNT, 32'd128);

    // Sizes and view counts outside the rules
    expect_start_refused(31, 4);
    expect_start_refused(513, 4);
    expect_start_refused(0, 4);
    expect_start_refused(1023, 8);
    expect_start_refused(32, 6);
    expect_start_refused(32, 2);
    expect_start_refused(32, 0);
    expect_start_refused(32, 516);
    expect_start_refused(512, 1020);

    // Limits of the rules are taken; rst_n ends the job
    vs_offer_idle = 1'b0;
    ps_offer_idle = 1'b0;
    reg_write(REG_IMAGE_SIZE, 32'd512);
    reg_write(REG_VIEW_COUNT, 32'd512);
    reg_write(REG_EVENTS, 32'hFF);
    reg_write(REG_CONTROL, 32'h1);
    reg_expect_masked(REG_STATUS, 32'h1 << STATUS_JOB_BUSY, 32'h1 << STATUS_JOB_BUSY);
    reg_expect(REG_EVENTS, 32'h0);
    pulse_rst_n(rst_n_minimum_ns);
    wait_core_ready();
    hclk_cycles(6);
    reg_expect(REG_STATUS, 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // registers: reset values, access rules, events, irq, requests during a job
  // --------------------------------------------------------------------------

  task automatic check_reset_values();
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CONTROL, 32'h0);
    reg_expect(REG_STATUS, 32'h0);
    reg_expect(REG_EVENTS, 32'h0);
    reg_expect(REG_IRQ_ENABLE, 32'h0);
    reg_expect(REG_IMAGE_SIZE, 32'h0);
    reg_expect(REG_VIEW_COUNT, 32'h0);
    reg_expect(REG_U_CENTER, 32'h0);
    reg_expect(REG_U_STEP, 32'h0);
    reg_expect(REG_T_STEP, 32'h0);
    reg_expect(REG_S_CENTER, 32'h0);
    reg_expect(REG_BIST_STATUS, 32'h0);
  endtask

  task automatic check_read_write(input logic [11:0] addr, input logic [31:0] mask);
    reg_write(addr, 32'hFFFF_FFFF);
    reg_expect(addr, mask);
    reg_write(addr, 32'hA5C3_5A3C);
    reg_expect(addr, 32'hA5C3_5A3C & mask);
    reg_write(addr, 32'h5A3C_A5C3);
    reg_expect(addr, 32'h5A3C_A5C3 & mask);
    reg_write(addr, 32'h0);
    reg_expect(addr, 32'h0);
  endtask

  // Sub-word, misaligned, unmapped and read-only accesses change nothing
  task automatic check_refused_accesses();
    int          resp;
    logic [31:0] data;
    logic [11:0] unmapped [5] = '{12'h01C, 12'h034, 12'h040, 12'h400, 12'h7FC};

    reg_write(REG_U_CENTER, 32'h1234_5678);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_access(1'b1, REG_U_CENTER, 32'hFFFF_FFFF, 3'(size), HTRANS_NONSEQ, 1'b1, resp, data);
      if (resp != RESP_ERROR) fail($sformatf("write of size %0d got %s", size, resp_name(resp)));
      ahb_access(1'b0, REG_U_CENTER, 32'h0, 3'(size), HTRANS_NONSEQ, 1'b1, resp, data);
      if (resp != RESP_ERROR) fail($sformatf("read of size %0d got %s", size, resp_name(resp)));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_access(1'b1, REG_U_CENTER + 12'(offset), 32'hFFFF_FFFF, 3'd2, HTRANS_NONSEQ, 1'b1, resp, data);
      if (resp != RESP_ERROR) fail($sformatf("misaligned write at +%0d got %s", offset, resp_name(resp)));
      ahb_access(1'b0, REG_U_CENTER + 12'(offset), 32'h0, 3'd2, HTRANS_NONSEQ, 1'b1, resp, data);
      if (resp != RESP_ERROR) fail($sformatf("misaligned read at +%0d got %s", offset, resp_name(resp)));
    end
    foreach (unmapped[index]) begin
      reg_write_expect(unmapped[index], 32'hFFFF_FFFF, RESP_ERROR);
      reg_read_expect_response(unmapped[index], RESP_ERROR, data);
    end
    reg_write_expect(REG_ID, 32'h0, RESP_ERROR);
    reg_write_expect(REG_STATUS, 32'hFFFF_FFFF, RESP_ERROR);
    reg_write_expect(REG_BIST_STATUS, 32'hFFFF_FFFF, RESP_ERROR);
    reg_expect(REG_U_CENTER, 32'h1234_5678);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h0);
    reg_expect(REG_BIST_STATUS, 32'h0);
    reg_expect(REG_EVENTS, 32'h0);
  endtask

  // IDLE, BUSY and unselected transfers get a zero-wait OKAY and do nothing
  task automatic check_idle_transfers();
    int id;
    int resp;
    logic [31:0] data;

    id = ahb_enqueue(1'b1, REG_U_CENTER, 32'hDEAD_0001, 3'd2, HTRANS_IDLE, 1'b1);
    id = ahb_enqueue(1'b1, REG_U_CENTER, 32'hDEAD_0002, 3'd2, HTRANS_BUSY, 1'b1);
    id = ahb_enqueue(1'b1, REG_U_CENTER, 32'hDEAD_0003, 3'd2, HTRANS_NONSEQ, 1'b0);
    ahb_wait(id, resp, data);
    for (int back = 0; back < 3; back++) begin
      if (ahb_q_resp[(id - back) % AHB_SLOTS] != RESP_OKAY || ahb_q_waits[(id - back) % AHB_SLOTS] != 0) begin
        fail($sformatf("IDLE, BUSY or unselected transfer %0d got %s after %0d wait states",
                       2 - back, resp_name(ahb_q_resp[(id - back) % AHB_SLOTS]),
                       ahb_q_waits[(id - back) % AHB_SLOTS]));
      end
    end
    reg_expect(REG_U_CENTER, 32'h1234_5678);

    // SEQ is a transfer; pipelined address phases behind data phases
    id = ahb_enqueue(1'b1, REG_U_STEP, 32'h0102_0304, 3'd2, HTRANS_NONSEQ, 1'b1);
    id = ahb_enqueue(1'b1, REG_T_STEP, 32'h0506_0708, 3'd2, HTRANS_SEQ, 1'b1);
    id = ahb_enqueue(1'b0, REG_U_STEP, 32'h0, 3'd2, HTRANS_SEQ, 1'b1);
    id = ahb_enqueue(1'b0, REG_T_STEP, 32'h0, 3'd2, HTRANS_NONSEQ, 1'b1);
    id = ahb_enqueue(1'b1, 12'h01C, 32'h0, 3'd2, HTRANS_NONSEQ, 1'b1);
    id = ahb_enqueue(1'b0, REG_ID, 32'h0, 3'd2, HTRANS_NONSEQ, 1'b1);
    ahb_wait(id, resp, data);
    for (int back = 5; back >= 0; back--) begin
      int slot;
      slot = (id - back) % AHB_SLOTS;
      if (ahb_q_resp[slot] != (back == 1 ? RESP_ERROR : RESP_OKAY)) begin
        fail($sformatf("pipelined transfer %0d got %s", 5 - back, resp_name(ahb_q_resp[slot])));
      end
    end
    expect_equal("U_STEP read pipelined", ahb_q_rdata[(id - 3) % AHB_SLOTS], 32'h0102_0304);
    expect_equal("T_STEP read pipelined", ahb_q_rdata[(id - 2) % AHB_SLOTS], 32'h0506_0708);
    expect_equal("ID read after an ERROR", ahb_q_rdata[id % AHB_SLOTS], ID_VALUE);
    reg_write(REG_U_STEP, 32'h0);
    reg_write(REG_T_STEP, 32'h0);
  endtask

  // EVENTS write-one-to-clear and the irq level, with START_REFUSED
  task automatic check_events_and_irq();
    reg_write(REG_IMAGE_SIZE, 32'h0);
    reg_write_expect(REG_CONTROL, 32'h1, RESP_ERROR);
    reg_expect(REG_EVENTS, {24'd0, EVENT_START_REFUSED});
    reg_write(REG_EVENTS, 32'h0);
    reg_expect(REG_EVENTS, {24'd0, EVENT_START_REFUSED});
    reg_write(REG_EVENTS, 32'hFFFF_FFDF);
    reg_expect(REG_EVENTS, {24'd0, EVENT_START_REFUSED});
    hclk_cycles(8);
    if (irq !== 1'b0) fail("irq high with IRQ_ENABLE 0");

    // Enable, disable, enable, clear
    irq_allowed = 1'b1;
    reg_write(REG_IRQ_ENABLE, {24'd0, EVENT_START_REFUSED});
    expect_irq(1'b1, 4, "START_REFUSED enabled");
    reg_write(REG_IRQ_ENABLE, ~{24'd0, EVENT_START_REFUSED});
    expect_irq(1'b0, 4, "START_REFUSED disabled");
    reg_expect(REG_IRQ_ENABLE, {24'd0, ~EVENT_START_REFUSED});
    reg_write(REG_IRQ_ENABLE, 32'hFF);
    expect_irq(1'b1, 4, "START_REFUSED enabled again");
    reg_write(REG_EVENTS, {24'd0, EVENT_START_REFUSED});
    expect_irq(1'b0, 4, "START_REFUSED cleared");
    hclk_cycles(4);
    irq_allowed = 1'b0;
    reg_expect(REG_EVENTS, 32'h0);

    // Event with the enable already set
    irq_allowed = 1'b1;
    reg_write_expect(REG_CONTROL, 32'h1, RESP_ERROR);
    expect_irq(1'b1, 4, "START_REFUSED set while enabled");
    reg_write(REG_EVENTS, 32'hFF);
    expect_irq(1'b0, 4, "EVENTS cleared");
    hclk_cycles(4);
    irq_allowed = 1'b0;
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_CONTROL, 32'h0);
    reg_expect(REG_EVENTS, 32'h0);
  endtask

  // DR-04: requests that meet a running job get ERROR and change nothing
  task automatic check_requests_during_job();
    logic [31:0] data;
    logic [31:0] status;

    load_case_repeated("small", 2);
    program_case();
    start_job();

    // Pass 0
    wait (px_received > 100);
    reg_write_expect(REG_CONTROL, 32'h1, RESP_ERROR);
    reg_write_expect(REG_T_STEP, 32'h0, RESP_ERROR);

    // Pass 1: geometry, table and START
    wait (ps_sent > pass_pixels + 100);
    reg_write_expect(REG_U_CENTER, ~case_geometry[2], RESP_ERROR);
    reg_write_expect(REG_S_CENTER, 32'h0, RESP_ERROR);
    reg_write_expect(REG_IMAGE_SIZE, 32'd64, RESP_ERROR);
    reg_write_expect(REG_VIEW_COUNT, 32'd4, RESP_ERROR);
    reg_read_expect_response(REG_U_STEP, RESP_ERROR, data);
    reg_read_expect_response(REG_TABLE + 12'd4, RESP_ERROR, data);
    reg_write_expect(REG_TABLE + 12'd20, 32'h4000_0000, RESP_ERROR);
    reg_write_expect(REG_TABLE + 12'd2044, 32'h0, RESP_ERROR);
    reg_write_expect(REG_CONTROL, 32'h1, RESP_ERROR);
    reg_write_expect(REG_CONTROL, 32'h0, RESP_OKAY);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_JOB_BUSY] || status[24:16] != 9'd1 || status[STATUS_BIST_BUSY]) begin
      fail($sformatf("STATUS 0x%08h in pass 1, expected JOB_BUSY and PASS 1", status));
    end
    reg_expect_masked(REG_EVENTS, 32'hFFFF_FFFE, 32'h0);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_BIST_STATUS, 32'h0);
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // Image as computed with the geometry taken at START
    finish_job(8'h00, 2);
    reg_expect(REG_U_CENTER, case_geometry[2]);
    reg_expect(REG_S_CENTER, case_geometry[5]);
    reg_expect(REG_IMAGE_SIZE, case_geometry[0]);
    reg_expect(REG_VIEW_COUNT, case_geometry[1]);
    reg_expect(REG_TABLE + 12'd4, case_table[1]);
    reg_expect(REG_TABLE + 12'd20, case_table[5]);
  endtask

  // tlast wrong on both input streams: events set, image and framing intact
  task automatic check_tlast_errors();
    load_case("small");
    program_case();
    vs_flip_a = 100;
    vs_flip_b = 2 * BEATS_PER_VIEW - 1;
    ps_flip_a = 500;
    ps_flip_b = pass_pixels - 1;
    reg_write(REG_IRQ_ENABLE, {24'd0, EVENT_VS_LAST | EVENT_PS_LAST | EVENT_JOB_DONE});
    irq_allowed = 1'b1;
    start_job();
    wait (vs_sent > 2 * BEATS_PER_VIEW);
    expect_irq(1'b1, 8, "VS_LAST_ERROR enabled");
    finish_job(EVENT_VS_LAST | EVENT_PS_LAST, 2);
    expect_irq(1'b0, 4, "EVENTS cleared");
    hclk_cycles(4);
    irq_allowed = 1'b0;
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_registers();
    watchdog_ns = 1_500_000.0;
    power_up_reset();
    vs_offer_idle = 1'b1;
    ps_offer_idle = 1'b1;

    check_reset_values();
    check_read_write(REG_IRQ_ENABLE, 32'h0000_00FF);
    check_read_write(REG_IMAGE_SIZE, 32'h0000_03FF);
    check_read_write(REG_VIEW_COUNT, 32'h0000_03FF);
    check_read_write(REG_U_CENTER, 32'hFFFF_FFFF);
    check_read_write(REG_U_STEP, 32'hFFFF_FFFF);
    check_read_write(REG_T_STEP, 32'hFFFF_FFFF);
    check_read_write(REG_S_CENTER, 32'hFFFF_FFFF);
    check_read_write(REG_TABLE, 32'hFFFF_FFFF);
    check_read_write(REG_TABLE + 12'h3FC, 32'hFFFF_FFFF);
    check_read_write(REG_TABLE + 12'h400, 32'hFFFF_FFFF);
    check_read_write(REG_TABLE + 12'h7FC, 32'hFFFF_FFFF);
    for (int view = 0; view < 512; view += 73) begin
      reg_write(REG_TABLE + 12'(4 * view), {16'(view), ~16'(view)});
    end
    for (int view = 0; view < 512; view += 73) begin
      reg_expect(REG_TABLE + 12'(4 * view), {16'(view), ~16'(view)});
    end
    reg_write(REG_CONTROL, 32'h0);
    reg_write(REG_CONTROL, 32'hFFFF_FFFE);
    reg_expect(REG_STATUS, 32'h0);
    reg_expect(REG_EVENTS, 32'h0);

    check_refused_accesses();
    check_idle_transfers();
    check_events_and_irq();
    check_requests_during_job();
    check_tlast_errors();

    run_case("range", 2);
    run_case("saturation", 2);
  endtask
