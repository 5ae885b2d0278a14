// ============================================================================
// bench_streams.svh
// View, partial-sum and pixel streams with their checks
// ============================================================================

  localparam int MAX_BEATS  = 32768;
  localparam int MAX_PIXELS = 65536;
  localparam int BEATS_PER_VIEW = 256;

  // --------------------------------------------------------------------------
  // Stream state
  // --------------------------------------------------------------------------

  // A handshake on vs or ps is legal only while stream_open is set, that is
  // from the START write of a job until the bench closes it.
  bit          stream_open      = 1'b0;

  logic [63:0] vs_beat [MAX_BEATS];
  real         vs_time [MAX_BEATS];
  int          vs_total         = 0;
  int          vs_sent          = 0;
  bit          vs_run           = 1'b0;
  bit          vs_offer_idle    = 1'b0;
  bit          vs_real          = 1'b0;
  int          vs_gap_percent   = 0;
  int          vs_flip_a        = -1;
  int          vs_flip_b        = -1;
  int          vs_idle_period   = 0;
  int          vs_idle_beat     = -1;

  logic [31:0] ps_word [MAX_PIXELS];
  longint      ps_cycle [MAX_PIXELS];
  real         ps_time  [MAX_PIXELS];
  int          ps_total         = 0;
  int          ps_sent          = 0;
  bit          ps_run           = 1'b0;
  bit          ps_offer_idle    = 1'b0;
  bit          ps_real          = 1'b0;
  int          ps_gap_percent   = 0;
  int          ps_flip_a        = -1;
  int          ps_flip_b        = -1;
  int          ps_stop_at       = MAX_PIXELS;

  // Pixels of a pass, for tlast on ps and px
  int          pass_pixels      = 1024;

  logic [31:0] px_expected [MAX_PIXELS];
  int          px_received      = 0;
  int          px_check_count   = 0;
  int          latency_max      = 0;
  longint      last_px_cycle    = 0;

  // Partial sums taken whose pixels have not been taken, at most
  localparam int OUTSTANDING_LIMIT = 32;
  int          outstanding_max  = 0;

  // Counts after each of the last three clk edges, newest first, and
  // ps_tready at the last edge, for the ps_tready rule
  int          ps_history [3]   = '{0, 0, 0};
  int          px_history [3]   = '{0, 0, 0};
  bit          ready_before     = 1'b0;
  longint      first_pop_cycle  = -1;

  // px_tready: 0 high, 1 low, 2 random stretches, 3 random each cycle,
  // 4 high for one cycle in every px_pulse_period, px_pulses times, then high,
  // 5 high with one low of px_stall_cycles after partial sum px_stall_after
  localparam int READY_HIGH      = 0;
  localparam int READY_LOW       = 1;
  localparam int READY_STRETCHES = 2;
  localparam int READY_RANDOM    = 3;
  localparam int READY_PULSES    = 4;
  localparam int READY_ONE_STALL = 5;
  int          px_ready_mode    = READY_HIGH;
  int          px_ready_left    = 0;
  int          px_low_min       = 100;
  int          px_low_max       = 600;
  int          px_high_max      = 300;
  int          px_pulse_period  = 48;
  int          px_pulses        = 0;
  int          px_stall_after   = 0;
  int          px_stall_cycles  = 0;
  int          px_stall_state   = 0;

  // Latency of the pixels whose partial sums were taken from watch_first on
  int          watch_first      = MAX_PIXELS;
  int          watch_latency    = 0;
  int          watch_pixel      = -1;

  // --------------------------------------------------------------------------
  // Samples before the rising edge of clk
  // --------------------------------------------------------------------------

  logic        s_rst_n, s_vs_tvalid, s_vs_tready, s_ps_tvalid, s_ps_tready;
  logic        s_px_tvalid, s_px_tready, s_px_tlast, s_test_mode;
  bit          s_stream_open = 1'b0;
  logic [31:0] s_px_tdata;
  logic        p_rst_n = 1'b0, p_px_tvalid = 1'b0, p_px_tready = 1'b0, p_px_tlast = 1'b0;
  logic [31:0] p_px_tdata = '0;
  int          release_edges = 0;

  function automatic void clk_sample();
    p_rst_n     = s_rst_n;
    p_px_tvalid = s_px_tvalid;
    p_px_tready = s_px_tready;
    p_px_tlast  = s_px_tlast;
    p_px_tdata  = s_px_tdata;
    s_rst_n     = rst_n;
    s_test_mode = test_mode;
    s_stream_open = stream_open;
    s_vs_tvalid = vs_tvalid;
    s_vs_tready = vs_tready;
    s_ps_tvalid = ps_tvalid;
    s_ps_tready = ps_tready;
    s_px_tvalid = px_tvalid;
    s_px_tready = px_tready;
    s_px_tlast  = px_tlast;
    s_px_tdata  = px_tdata;
  endfunction

  // --------------------------------------------------------------------------
  // Work at the falling edge of clk
  // --------------------------------------------------------------------------

  function automatic void clk_work();
    check_core_reset_outputs();
    check_ps_ready();
    monitor_pixels();
    retire_views();
    retire_partial_sums();
    drive_views();
    drive_partial_sums();
    drive_pixel_ready();
    for (int slot = 2; slot > 0; slot--) begin
      ps_history[slot] = ps_history[slot-1];
      px_history[slot] = px_history[slot-1];
    end
    ps_history[0] = ps_sent;
    px_history[0] = px_received;
    ready_before  = s_ps_tready === 1'b1;
  endfunction

  // ps_tready at an edge may be high only while the partial sums taken up to
  // two edges before, plus one if ps_tready was high at the edge before, less
  // the pixels taken up to three edges before, number fewer than 32
  function automatic void check_ps_ready();
    int counted;
    if (!s_stream_open || s_rst_n !== 1'b1 || s_ps_tready !== 1'b1) begin
      return;
    end
    counted = ps_history[1] + int'(ready_before) - px_history[2];
    if (counted >= OUTSTANDING_LIMIT) begin
      fail($sformatf("ps_tready high with %0d partial sums counted as outstanding, limit %0d",
                     counted, OUTSTANDING_LIMIT - 1));
    end
  endfunction

  // No port takes a transfer while the logic behind it is in reset: the
  // synchroniser holds the core for two edges after rst_n rises.
  function automatic void check_core_reset_outputs();
    bit judged;
    if (!core_reset_seen) begin
      return;
    end

    // A flop whose reset net starts low at power-up sees no reset edge, so in
    // simulation it clears only at the first clk edge. Samples are taken just
    // before a rising edge, so they show the reset from the second edge on.
    if (clk_cycle < 2) begin
      return;
    end
    judged = 1'b0;
    if (s_rst_n !== 1'b1) begin
      judged = 1'b1;
      release_edges = 0;
    end else if (release_edges < 2 && !s_test_mode) begin
      judged = 1'b1;
      release_edges++;
    end
    if (judged && (s_vs_tready !== 1'b0 || s_ps_tready !== 1'b0 || s_px_tvalid !== 1'b0)) begin
      fail($sformatf("core in reset but vs_tready %b ps_tready %b px_tvalid %b",
                     s_vs_tready, s_ps_tready, s_px_tvalid));
    end
  endfunction

  function automatic void monitor_pixels();
    bit     expected_last;
    longint latency;

    if (!core_reset_seen) begin
      return;
    end

    // AXI4-Stream: a pixel once offered stays until taken
    if (p_rst_n === 1'b1 && s_rst_n === 1'b1 && p_px_tvalid === 1'b1 && p_px_tready !== 1'b1) begin
      if (s_px_tvalid !== 1'b1 || s_px_tdata !== p_px_tdata || s_px_tlast !== p_px_tlast) begin
        fail($sformatf("px stream changed before its handshake (pixel %0d)", px_received));
      end
    end

    if (s_px_tvalid !== 1'b1 || s_px_tready !== 1'b1) begin
      return;
    end
    if (!s_stream_open) begin
      fail("pixel sent with no job running");
    end
    if (px_received >= ps_sent) begin
      fail($sformatf("pixel %0d sent before its partial sum was taken", px_received));
    end

    if (px_received < px_check_count && s_px_tdata !== px_expected[px_received]) begin
      fail($sformatf("pixel %0d (pass %0d, index %0d) is 0x%08h, expected 0x%08h",
                     px_received, px_received / pass_pixels, px_received % pass_pixels,
                     s_px_tdata, px_expected[px_received]));
    end
    expected_last = (px_received % pass_pixels) == pass_pixels - 1;
    if (s_px_tlast !== expected_last) begin
      fail($sformatf("px_tlast %b on pixel %0d, expected %b",
                     s_px_tlast, px_received, expected_last));
    end

    latency = clk_cycle - ps_cycle[px_received];
    if (latency > latency_max) begin
      latency_max = int'(latency);
    end
    if (px_stall_state == 2 && first_pop_cycle < 0) begin
      first_pop_cycle = clk_cycle;
    end
    if (px_received >= watch_first && latency > watch_latency) begin
      watch_latency = int'(latency);
      watch_pixel   = px_received;
    end
    last_px_cycle = clk_cycle;
    px_received++;
  endfunction

  function automatic void retire_views();
    if (s_vs_tvalid !== 1'b1 || s_vs_tready !== 1'b1) begin
      return;
    end
    if (!s_stream_open || !vs_real || vs_sent >= vs_total) begin
      fail($sformatf("view beat taken with no job or past the job's %0d beats", vs_total));
    end
    vs_time[vs_sent] = clk_edge_ns;
    vs_sent++;
  endfunction

  function automatic void retire_partial_sums();
    if (s_ps_tvalid !== 1'b1 || s_ps_tready !== 1'b1) begin
      return;
    end
    if (!s_stream_open || !ps_real || ps_sent >= ps_total) begin
      fail($sformatf("partial sum taken with no job or past the %0d offered", ps_total));
    end
    ps_cycle[ps_sent] = clk_cycle;
    ps_time[ps_sent]  = clk_edge_ns;
    ps_sent++;
    if (ps_sent - px_received > outstanding_max) begin
      outstanding_max = ps_sent - px_received;
    end
    if (ps_sent - px_received > OUTSTANDING_LIMIT) begin
      fail($sformatf("partial sum %0d taken with %0d pixels outstanding, limit %0d",
                     ps_sent - 1, ps_sent - 1 - px_received, OUTSTANDING_LIMIT - 1));
    end
  endfunction

  // A beat that was offered and not taken is held unchanged
  function automatic void drive_views();
    bit taken;
    taken = s_vs_tvalid === 1'b1 && s_vs_tready === 1'b1;
    if (vs_tvalid && vs_real && !taken && vs_run && vs_sent < vs_total) begin
      return;
    end
    vs_real = 1'b0;

    // With vs_idle_period set, one idle cycle in front of the last beat of
    // each period
    if (vs_run && vs_sent < vs_total && vs_idle_period > 0
        && vs_sent % vs_idle_period == vs_idle_period - 1 && vs_idle_beat != vs_sent) begin
      vs_idle_beat = vs_sent;
      vs_tvalid    = 1'b0;
      vs_tlast     = 1'b0;
    end else if (vs_run && vs_sent < vs_total && !random_percent(vs_gap_percent)) begin
      vs_real   = 1'b1;
      vs_tvalid = 1'b1;
      vs_tdata  = vs_beat[vs_sent];
      vs_tlast  = ((vs_sent % BEATS_PER_VIEW) == BEATS_PER_VIEW - 1)
                  ^ (vs_sent == vs_flip_a) ^ (vs_sent == vs_flip_b);
    end else if (vs_offer_idle) begin
      vs_tvalid = 1'b1;
      vs_tdata  = {random_next(), random_next()};
      vs_tlast  = 1'b0;
    end else begin
      vs_tvalid = 1'b0;
      vs_tlast  = 1'b0;
    end
  endfunction

  function automatic void drive_partial_sums();
    bit taken;
    taken = s_ps_tvalid === 1'b1 && s_ps_tready === 1'b1;
    if (ps_tvalid && ps_real && !taken && ps_run && ps_sent < ps_total) begin
      return;
    end
    ps_real = 1'b0;
    if (ps_run && ps_sent < ps_total && ps_sent < ps_stop_at && !random_percent(ps_gap_percent)) begin
      ps_real   = 1'b1;
      ps_tvalid = 1'b1;
      ps_tdata  = ps_word[ps_sent];
      ps_tlast  = ((ps_sent % pass_pixels) == pass_pixels - 1)
                  ^ (ps_sent == ps_flip_a) ^ (ps_sent == ps_flip_b);
    end else if (ps_offer_idle) begin
      ps_tvalid = 1'b1;
      ps_tdata  = random_next();
      ps_tlast  = 1'b0;
    end else begin
      ps_tvalid = 1'b0;
      ps_tlast  = 1'b0;
    end
  endfunction

  function automatic void drive_pixel_ready();
    case (px_ready_mode)
      READY_HIGH: px_tready = 1'b1;
      READY_LOW:  px_tready = 1'b0;
      READY_STRETCHES: begin
        if (px_ready_left <= 0) begin
          px_tready = !px_tready;
          px_ready_left = px_tready ? random_range(1, px_high_max)
                                    : random_range(px_low_min, px_low_max);
        end
        px_ready_left--;
      end
      READY_PULSES: begin
        px_ready_left--;
        if (px_ready_left > 0) begin
          px_tready = 1'b0;
        end else if (px_pulses > 0) begin
          px_tready     = 1'b1;
          px_ready_left = px_pulse_period;
          px_pulses--;
        end else begin
          px_tready     = 1'b1;
          px_ready_mode = READY_HIGH;
        end
      end
      READY_ONE_STALL: begin
        px_tready = 1'b1;
        if (px_stall_state == 0 && ps_sent == px_stall_after + 1) begin
          px_tready      = 1'b0;
          px_ready_left  = px_stall_cycles - 1;
          px_stall_state = 1;
        end else if (px_stall_state == 1 && px_ready_left > 0) begin
          px_tready = 1'b0;
          px_ready_left--;
        end else if (px_stall_state == 1) begin
          watch_first    = ps_sent;
          px_stall_state = 2;
        end
      end
      default: px_tready = random_percent(50);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Stream control
  // --------------------------------------------------------------------------

  // Called when rst_n is asserted: the job ends, and valid stays high on the
  // inputs with junk data so that any transfer taken in reset fails.
  function automatic void stream_reset();
    stream_open   = 1'b0;
    vs_run        = 1'b0;
    ps_run        = 1'b0;
    vs_offer_idle = 1'b1;
    ps_offer_idle = 1'b1;
  endfunction

  // Counters cleared for a new job; the sources stay stopped
  function automatic void stream_clear();
    vs_sent         = 0;
    vs_total        = 0;
    vs_run          = 1'b0;
    vs_flip_a       = -1;
    vs_flip_b       = -1;
    vs_idle_period  = 0;
    vs_idle_beat    = -1;
    ps_sent         = 0;
    ps_total        = 0;
    ps_run          = 1'b0;
    ps_flip_a       = -1;
    ps_flip_b       = -1;
    ps_stop_at      = MAX_PIXELS;
    px_received     = 0;
    px_check_count  = 0;
    latency_max     = 0;
    last_px_cycle   = 0;
    outstanding_max = 0;
    ps_history      = '{0, 0, 0};
    px_history      = '{0, 0, 0};
    ready_before    = 1'b0;
    first_pop_cycle = -1;
    px_stall_state  = 0;
    watch_first     = MAX_PIXELS;
    watch_latency   = 0;
    watch_pixel     = -1;
  endfunction

  task automatic wait_pixels(input int count, input real limit_ns);
    real start_ns;
    start_ns = $realtime;
    while (px_received < count) begin
      @(negedge clk);
      if ($realtime - start_ns > limit_ns) begin
        fail($sformatf("%0d of %0d pixels after %0.0f ns (views %0d of %0d, partial sums %0d of %0d)",
                       px_received, count, limit_ns, vs_sent, vs_total, ps_sent, ps_total));
      end
    end
  endtask
