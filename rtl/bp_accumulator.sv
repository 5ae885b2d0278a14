// ============================================================================
// bp_accumulator.sv
// Partial-sum port, completion buffer, five-input sum, pixel port
// ============================================================================

module bp_accumulator
  import bp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Partial sums in
  input  logic [31:0]  ps_tdata,
  input  logic         ps_tvalid,
  input  logic         ps_tlast,
  output logic         ps_tready,

  // Pixels out
  output logic [31:0]  px_tdata,
  output logic         px_tvalid,
  output logic         px_tlast,
  input  logic         px_tready,

  // Issue control
  input  logic         bist_busy,
  input  logic [10:0]  issue_credit,
  input  logic         pixel_last,
  output logic         pixel_accept,

  // Contributions
  input  logic [3:0]   ctr_valid,
  input  logic [127:0] ctr_data,
  input  logic [3:0]   sts_range,

  // Pass and events
  output logic         pass_returned,
  output logic         pass_sent,
  output logic         event_ps_last,
  output logic         event_range,
  output logic         event_saturation
);

  // A pixel reaches the sum stage one issue register, the engine and one
  // relay register after the partial-sum port register
  localparam int RETURN_DELAY = ENGINE_LATENCY + 2;
  localparam int ENTRY_BITS   = $clog2(BUFFER_ENTRIES);
  localparam int OUTPUT_DEPTH = 4;

  localparam int COUNT_BITS   = $clog2(OUTSTANDING_LIMIT) + 1;

  localparam logic [ENTRY_BITS-1:0] LAST_ENTRY = ENTRY_BITS'(BUFFER_ENTRIES - 1);
  localparam logic [COUNT_BITS-1:0] COUNT_LIMIT = COUNT_BITS'(OUTSTANDING_LIMIT);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  // Partial-sum port
  logic [31:0]               ps_data;
  logic                      ps_last;
  logic [1:0]                pending;
  logic [COUNT_BITS-1:0]     outstanding;
  logic                      ready_next;

  // Return delay line
  logic [31:0]               delay_data [RETURN_DELAY];
  logic                      delay_last [RETURN_DELAY];
  logic                      delay_valid [RETURN_DELAY];

  // Contribution relay
  logic [31:0]               contribution [4];
  logic                      relay_range;

  // Five-input sum
  logic [34:0]               operand [5];
  logic [34:0]               save_first;
  logic [34:0]               carry_first;
  logic [34:0]               save_second;
  logic [34:0]               carry_second;
  logic [34:0]               save_third;
  logic [34:0]               carry_third;
  logic [18:0]               low_sum;
  logic [17:0]               sum_low;
  logic                      sum_low_carry;
  logic [16:0]               sum_save_high;
  logic [16:0]               sum_carry_high;
  logic                      sum_valid;
  logic                      sum_last;
  logic [34:0]               sum_total;
  logic                      sum_overflow;
  logic [31:0]               sum_pixel;

  // Completion buffer
  logic [ENTRY_BITS-1:0]     write_entry;
  logic [ENTRY_BITS-1:0]     read_entry;
  logic [ENTRY_BITS:0]       filled_entries;
  logic [BUFFER_ENTRIES-1:0] entry_clk;
  logic [32:0]               entry [BUFFER_ENTRIES];
  logic [32:0]               entry_read;
  logic                      read_out;

  // Read-out relay and pixel port
  logic                      relay_valid;
  logic [31:0]               relay_data;
  logic                      relay_last;
  logic [2:0]                output_credit;
  logic                      output_pop;
  logic                      output_pop_delayed;
  logic [OUTPUT_DEPTH-1:0]   output_valid;
  logic [OUTPUT_DEPTH-1:0]   output_valid_hold;
  logic [OUTPUT_DEPTH-1:0]   output_valid_pop;
  logic [OUTPUT_DEPTH-1:0]   output_before;
  logic [OUTPUT_DEPTH-1:0]   output_after;
  logic [OUTPUT_DEPTH-1:0]   insert_hold;
  logic [OUTPUT_DEPTH-1:0]   insert_pop;
  logic [32:0]               output_hold [OUTPUT_DEPTH];
  logic [32:0]               output_shift [OUTPUT_DEPTH];
  logic [32:0]               output_entry [OUTPUT_DEPTH];

  // --------------------------------------------------------------------------
  // Partial-sum port
  // --------------------------------------------------------------------------

  // ps_tready is registered, so the handshake in this cycle (at most
  // ps_tready) and the one registered last cycle (pixel_accept) are not yet
  // in the outstanding count when the next ready is formed. The count drops
  // a cycle after each pixel handshake, which keeps px_tready off this path.
  // It also holds the completion buffer to at most 32 of its 40 entries.
  assign pending    = {1'b0, pixel_accept} + {1'b0, ps_tready};
  assign ready_next = !bist_busy
                    & ((outstanding + {{(COUNT_BITS-2){1'b0}}, pending}) < COUNT_LIMIT)
                    & (issue_credit > {9'd0, pending});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ps_tready     <= 1'b0;
      pixel_accept  <= 1'b0;
      event_ps_last <= 1'b0;
      outstanding   <= '0;
    end else begin
      ps_tready     <= ready_next;
      pixel_accept  <= ps_tvalid & ps_tready;
      event_ps_last <= pixel_accept & (ps_last ^ pixel_last);
      outstanding   <= outstanding + {{(COUNT_BITS-1){1'b0}}, pixel_accept}
                                   - {{(COUNT_BITS-1){1'b0}}, output_pop_delayed};
    end
  end

  always_ff @(posedge clk) begin
    ps_data <= ps_tdata;
    ps_last <= ps_tlast;
  end

  // --------------------------------------------------------------------------
  // Return delay line
  // --------------------------------------------------------------------------

  // The partial sum waits here for its contributions; the engines never stall
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < RETURN_DELAY; stage++) begin
        delay_valid[stage] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= pixel_accept;
      for (int stage = 1; stage < RETURN_DELAY; stage++) begin
        delay_valid[stage] <= delay_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_data[0] <= ps_data;
    delay_last[0] <= pixel_last;
    for (int stage = 1; stage < RETURN_DELAY; stage++) begin
      delay_data[stage] <= delay_data[stage-1];
      delay_last[stage] <= delay_last[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Contribution relay and five-input sum
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    contribution[0] <= ctr_data[31:0];
    contribution[1] <= ctr_data[63:32];
    contribution[2] <= ctr_data[95:64];
    contribution[3] <= ctr_data[127:96];
  end

  // First stage: three carry-save rows reduce the five operands to two, and
  // their low 18 bits are added. The sum fits 35 bits, so carries out of bit
  // 34 are dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      relay_range   <= 1'b0;
      sum_valid     <= 1'b0;
      pass_returned <= 1'b0;
      event_range   <= 1'b0;
    end else begin
      relay_range   <= |(ctr_valid & sts_range);
      sum_valid     <= delay_valid[RETURN_DELAY-1];
      pass_returned <= delay_valid[RETURN_DELAY-1] & delay_last[RETURN_DELAY-1];
      event_range   <= relay_range;
    end
  end

  assign operand[0] = {{3{delay_data[RETURN_DELAY-1][31]}}, delay_data[RETURN_DELAY-1]};
  assign operand[1] = {{3{contribution[0][31]}}, contribution[0]};
  assign operand[2] = {{3{contribution[1][31]}}, contribution[1]};
  assign operand[3] = {{3{contribution[2][31]}}, contribution[2]};
  assign operand[4] = {{3{contribution[3][31]}}, contribution[3]};

  assign save_first   = operand[0] ^ operand[1] ^ operand[2];
  assign carry_first  = {(operand[0][33:0] & operand[1][33:0])
                       | (operand[0][33:0] & operand[2][33:0])
                       | (operand[1][33:0] & operand[2][33:0]), 1'b0};
  assign save_second  = save_first ^ operand[3] ^ operand[4];
  assign carry_second = {(save_first[33:0] & operand[3][33:0])
                       | (save_first[33:0] & operand[4][33:0])
                       | (operand[3][33:0] & operand[4][33:0]), 1'b0};
  assign save_third   = save_second ^ carry_first ^ carry_second;
  assign carry_third  = {(save_second[33:0] & carry_first[33:0])
                       | (save_second[33:0] & carry_second[33:0])
                       | (carry_first[33:0] & carry_second[33:0]), 1'b0};

  assign low_sum = {1'b0, save_third[17:0]} + {1'b0, carry_third[17:0]};

  always_ff @(posedge clk) begin
    sum_low        <= low_sum[17:0];
    sum_low_carry  <= low_sum[18];
    sum_save_high  <= save_third[34:18];
    sum_carry_high <= carry_third[34:18];
    sum_last       <= delay_last[RETURN_DELAY-1];
  end

  // Second stage: the high 17 bits and saturation, written into the buffer
  assign sum_total[17:0]  = sum_low;
  assign sum_total[34:18] = sum_save_high + sum_carry_high + {16'd0, sum_low_carry};
  assign sum_overflow     = (sum_total[34:31] != 4'b0000) & (sum_total[34:31] != 4'b1111);
  assign sum_pixel        = !sum_overflow ? sum_total[31:0]
                          : (sum_total[34] ? 32'h8000_0000 : 32'h7FFF_FFFF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_saturation <= 1'b0;
    end else begin
      event_saturation <= sum_valid & sum_overflow;
    end
  end

  // --------------------------------------------------------------------------
  // Completion buffer
  // --------------------------------------------------------------------------

  // An entry is reserved at the partial-sum handshake and freed at read-out.
  // Entries fill and drain in order, one clock gate for each.
  genvar index;
  generate
    for (index = 0; index < BUFFER_ENTRIES; index++) begin : g_entry
      bp_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (sum_valid & (write_entry == ENTRY_BITS'(index))),
        .test_enable (test_mode),
        .gated_clk   (entry_clk[index])
      );

      logic [32:0] stored;

      always_ff @(posedge entry_clk[index]) begin
        stored <= {sum_last, sum_pixel};
      end

      assign entry[index] = stored;
    end
  endgenerate

  assign read_out = (filled_entries != '0) & (output_credit != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled_entries <= '0;
      write_entry    <= '0;
      read_entry     <= '0;
    end else begin
      filled_entries <= filled_entries + {{ENTRY_BITS{1'b0}}, sum_valid}
                                       - {{ENTRY_BITS{1'b0}}, read_out};
      if (sum_valid) begin
        write_entry <= (write_entry == LAST_ENTRY) ? '0 : (write_entry + 1'b1);
      end
      if (read_out) begin
        read_entry <= (read_entry == LAST_ENTRY) ? '0 : (read_entry + 1'b1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read-out relay
  // --------------------------------------------------------------------------

  // The pixel port holds OUTPUT_DEPTH pixels, so a read-out needs an output
  // credit. A credit comes back one cycle after the pixel's handshake.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      relay_valid        <= 1'b0;
      output_credit      <= 3'(OUTPUT_DEPTH);
      output_pop_delayed <= 1'b0;
      pass_sent          <= 1'b0;
    end else begin
      relay_valid        <= read_out;
      output_credit      <= output_credit - {2'd0, read_out} + {2'd0, output_pop_delayed};
      output_pop_delayed <= output_pop;
      pass_sent          <= output_pop & px_tlast;
    end
  end

  // Decoded AND-OR read, far smaller than an indexed part-select
  always_comb begin
    entry_read = '0;
    for (int slot = 0; slot < BUFFER_ENTRIES; slot++) begin
      entry_read = entry_read | (entry[slot] & {33{read_entry == ENTRY_BITS'(slot)}});
    end
  end

  always_ff @(posedge clk) begin
    relay_last <= entry_read[32];
    relay_data <= entry_read[31:0];
  end

  // --------------------------------------------------------------------------
  // Pixel port
  // --------------------------------------------------------------------------

  // Entry 0 drives the port. On a handshake the entries move up by one, and
  // a pixel from the relay goes into the first entry left empty. Both next
  // states are formed from registers, so px_tready, which arrives late in
  // the cycle, only chooses between them.
  assign output_pop = output_valid[0] & px_tready;

  assign output_before = {output_valid[OUTPUT_DEPTH-2:0], 1'b1};
  assign output_after  = {1'b0, output_valid[OUTPUT_DEPTH-1:1]};
  assign insert_hold   = {OUTPUT_DEPTH{relay_valid}} & ~output_valid & output_before;
  assign insert_pop    = {OUTPUT_DEPTH{relay_valid}} & output_valid & ~output_after;

  assign output_valid_hold = output_valid | insert_hold;
  assign output_valid_pop  = output_after | insert_pop;

  always_comb begin
    for (int slot = 0; slot < OUTPUT_DEPTH; slot++) begin
      output_hold[slot]  = insert_hold[slot] ? {relay_last, relay_data} : output_entry[slot];
      output_shift[slot] = output_entry[slot];
      if (slot < OUTPUT_DEPTH - 1) begin
        output_shift[slot] = output_entry[slot+1];
      end
      if (insert_pop[slot]) begin
        output_shift[slot] = {relay_last, relay_data};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= '0;
    end else begin
      output_valid <= output_pop ? output_valid_pop : output_valid_hold;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < OUTPUT_DEPTH; slot++) begin
      output_entry[slot] <= output_pop ? output_shift[slot] : output_hold[slot];
    end
  end

  assign px_tvalid = output_valid[0];
  assign px_tlast  = output_entry[0][32];
  assign px_tdata  = output_entry[0][31:0];

endmodule
