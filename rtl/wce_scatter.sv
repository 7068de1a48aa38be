// ============================================================================
// wce_scatter.sv
// Activation port and phase-bank write queues
// ============================================================================

module wce_scatter
  import wce_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 core_rst,
  input  logic                                 rst_n,
  input  logic                                 layer_start,
  input  logic                                 cfg_stride2,
  input  logic [5:0]                           cfg_beats_m1,
  input  logic [7:0]                           cfg_channels_m1,
  input  logic [15:0]                          cfg_bands_m1,
  input  logic [BEAT_BITS-1:0]                 act_data,
  input  logic                                 act_valid,
  output logic                                 act_ready,
  input  logic [BANKS-1:0]                     bank_read_active,
  output logic [BANKS-1:0]                     bank_write_enable,
  output logic [BANKS*BANK_ADDR_BITS-1:0]      bank_write_address,
  output logic [BANKS*BANK_WORD_BITS-1:0]      bank_write_data,
  input  logic                                 band_release,
  input  logic                                 band_release_half,
  output logic [1:0]                           band_full
);

  localparam int ENTRY_BITS    = BANK_ADDR_BITS + BANK_WORD_BITS;
  localparam int QUEUE_DEPTH   = 4;
  localparam int POINTER_BITS  = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS    = $clog2(QUEUE_DEPTH + 1);

  logic                            port_clk;
  logic [BEAT_BITS-1:0]            port_data_q;
  logic                            port_valid_q;
  logic                            act_ready_q;
  logic                            act_ready_d;
  logic                            port_take;

  logic                            accepting_q;
  logic [7:0]                      arrive_left_q;
  logic                            arrive_end_q;
  logic [7:0]                      arrive_channels_q;
  logic [15:0]                     arrive_rows_q;
  logic                            arrive_last_q;
  logic [7:0]                      band_beats_m1_q;
  logic [7:0]                      band_beats_m1;
  logic                            accepting_n;
  logic [7:0]                      arrive_left_n;
  logic [7:0]                      arrive_channels_n;
  logic [15:0]                     arrive_rows_n;
  logic                            arrive_last_n;
  logic                            one_left_n;

  logic [1:0]                      buffer_clk;
  logic [1:0][BEAT_BITS-1:0]       buffer_q;
  logic [1:0]                      buffer_count_q;
  logic [1:0]                      buffer_count_n;
  logic                            buffer_read_q;
  logic                            buffer_write_q;
  logic                            buffer_push;
  logic                            buffer_pop;
  logic [BEAT_BITS-1:0]            beat;
  logic                            beat_valid;
  logic                            pop;

  logic [5:0]                      pop_beat_q;
  logic [2:0]                      pop_row_q;
  logic [6:0]                      even_word_q;
  logic [6:0]                      odd_word_q;
  logic                            write_half_q;
  logic                            filling_q;
  logic [1:0]                      held_q;
  logic [1:0]                      popped_q;
  logic [1:0]                      full_q;
  logic [1:0]                      release_mask;
  logic [1:0]                      busy_half;
  logic [2:0]                      rows_m1;
  logic                            odd_row;
  logic                            row_end;
  logic                            band_end;
  logic                            half_free;
  logic                            can_accept;
  logic [BANK_WORD_BITS-1:0]       even_word;
  logic [BANK_WORD_BITS-1:0]       odd_word;
  logic [BANK_ADDR_BITS-1:0]       word_address;

  logic [BANKS-1:0]                push;
  logic [BANKS-1:0]                grant;
  logic [BANKS-1:0]                space;
  logic [BANKS-1:0][COUNT_BITS-1:0]   queue_count_q;
  logic [BANKS-1:0][POINTER_BITS-1:0] queue_read_q;
  logic [BANKS-1:0][POINTER_BITS-1:0] queue_write_q;
  logic [BANKS-1:0][QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] queue_q;
  logic [BANKS-1:0][QUEUE_DEPTH-1:0]  entry_valid;
  logic [BANKS-1:0][QUEUE_DEPTH-1:0]  queue_clk;

  // ---- Port register -------------------------------------------------------
  // act_ready also takes the reset pin, so it drops at the edge where the
  // registered reset rises and no beat is taken into a scatter in reset.
  wce_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (act_ready_q),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data_q <= act_data;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      port_valid_q <= 1'b0;
      act_ready_q  <= 1'b0;
    end else begin
      port_valid_q <= port_take;
      act_ready_q  <= act_ready_d & rst_n;
    end
  end

  assign act_ready = act_ready_q;

  // ---- Beats still to arrive -----------------------------------------------
  // Counted from the port register, so a transfer in the current cycle is
  // not yet known when act_ready is decided for the next one.
  assign band_beats_m1 = cfg_stride2 ? ({cfg_beats_m1, 2'b00} + {2'b00, cfg_beats_m1} + 8'd4)
                                     : {cfg_beats_m1, 2'b11};

  // A band has at least four beats, so the row count and its compares are
  // prepared a cycle ahead.
  logic [15:0] arrive_rows_less_q;
  logic        arrive_rows_one_q;
  logic        arrive_rows_zero_q;

  always_ff @(posedge clk) begin
    arrive_rows_less_q <= arrive_rows_q - 16'd1;
    arrive_rows_one_q  <= (arrive_rows_q == 16'd1);
    arrive_rows_zero_q <= (arrive_rows_q == 16'd0);
  end

  always_comb begin
    accepting_n       = accepting_q;
    arrive_left_n     = arrive_left_q;
    arrive_channels_n = arrive_channels_q;
    arrive_rows_n     = arrive_rows_q;
    arrive_last_n     = arrive_last_q;
    if (port_valid_q) begin
      if (~arrive_end_q) begin
        arrive_left_n = arrive_left_q - 8'd1;
      end else if (arrive_last_q) begin
        accepting_n = 1'b0;
      end else begin
        arrive_left_n = band_beats_m1_q;
        if (arrive_channels_q == 8'd0) begin
          arrive_channels_n = cfg_channels_m1;
          arrive_rows_n     = arrive_rows_less_q;
          arrive_last_n     = (cfg_channels_m1 == 8'd0) & arrive_rows_one_q;
        end else begin
          arrive_channels_n = arrive_channels_q - 8'd1;
          arrive_last_n     = (arrive_channels_q == 8'd1) & arrive_rows_zero_q;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      accepting_q <= 1'b0;
    end else if (layer_start) begin
      accepting_q <= 1'b1;
    end else begin
      accepting_q <= accepting_n;
    end
  end

  // arrive_end_q marks the last beat of a band, which takes at least four.
  always_ff @(posedge clk) begin
    if (layer_start) begin
      arrive_end_q <= 1'b0;
    end else if (port_valid_q) begin
      arrive_end_q <= ~arrive_end_q & (arrive_left_q == 8'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (layer_start) begin
      band_beats_m1_q   <= band_beats_m1;
      arrive_left_q     <= band_beats_m1;
      arrive_channels_q <= cfg_channels_m1;
      arrive_rows_q     <= cfg_bands_m1;
      arrive_last_q     <= (cfg_channels_m1 == 8'd0) & (cfg_bands_m1 == 16'd0);
    end else begin
      arrive_left_q     <= arrive_left_n;
      arrive_channels_q <= arrive_channels_n;
      arrive_rows_q     <= arrive_rows_n;
      arrive_last_q     <= arrive_last_n;
    end
  end

  // ---- act_ready -----------------------------------------------------------
  // A beat transferred now and one more allowed must both fit in the buffer.
  // The transfer of the layer's last beat closes the port early. Both terms
  // take the transfer itself, not act_ready alone, so that ready stays high
  // in every cycle in which no beat is taken, whatever the source's cadence.
  assign port_take   = act_valid & act_ready_q;
  assign one_left_n  = arrive_last_n & (port_valid_q ? (~arrive_end_q & (arrive_left_q == 8'd1)) : arrive_end_q);
  assign act_ready_d = accepting_n
                     & ~(one_left_n & port_take)
                     & ({1'b0, buffer_count_n} + {2'b00, port_take} <= 3'd1);

  // ---- Input buffer --------------------------------------------------------
  assign beat_valid  = (buffer_count_q != 2'd0) | port_valid_q;
  assign beat        = (buffer_count_q != 2'd0) ? buffer_q[buffer_read_q] : port_data_q;
  assign pop         = beat_valid & can_accept;
  assign buffer_pop  = pop & (buffer_count_q != 2'd0);
  assign buffer_push = port_valid_q & ~(pop & (buffer_count_q == 2'd0));

  assign buffer_count_n = buffer_count_q + {1'b0, buffer_push} - {1'b0, buffer_pop};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      buffer_count_q <= 2'd0;
      buffer_read_q  <= 1'b0;
      buffer_write_q <= 1'b0;
    end else begin
      buffer_count_q <= buffer_count_n;
      buffer_read_q  <= buffer_read_q ^ buffer_pop;
      buffer_write_q <= buffer_write_q ^ buffer_push;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer
    wce_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (buffer_push & (buffer_write_q == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[entry])
    );

    logic [BEAT_BITS-1:0] entry_q;

    always_ff @(posedge buffer_clk[entry]) begin
      entry_q <= port_data_q;
    end

    assign buffer_q[entry] = entry_q;
  end

  // ---- Decimation ----------------------------------------------------------
  for (genvar column = 0; column < WORD_BYTES; column++) begin : g_decimate
    assign even_word[8*column +: 8] = beat[16*column +: 8];
    assign odd_word[8*column +: 8]  = beat[16*column+8 +: 8];
  end

  // ---- Beat position -------------------------------------------------------
  assign rows_m1      = cfg_stride2 ? 3'd4 : 3'd3;
  assign odd_row      = pop_row_q[0];
  assign row_end      = (pop_beat_q == cfg_beats_m1);
  assign band_end     = row_end & (pop_row_q == rows_m1);
  assign word_address = {write_half_q, odd_row ? odd_word_q : even_word_q};
  assign half_free    = filling_q | ~held_q[write_half_q];
  assign can_accept   = half_free & (odd_row ? (space[BANK_OE] & space[BANK_OO])
                                             : (space[BANK_EE] & space[BANK_EO]));

  always_ff @(posedge clk) begin
    if (core_rst | layer_start) begin
      pop_beat_q   <= 6'd0;
      pop_row_q    <= 3'd0;
      even_word_q  <= 7'd0;
      odd_word_q   <= 7'd0;
      write_half_q <= 1'b0;
      filling_q    <= 1'b0;
    end else if (pop) begin
      pop_beat_q <= row_end ? 6'd0 : pop_beat_q + 6'd1;
      if (row_end) begin
        pop_row_q <= band_end ? 3'd0 : pop_row_q + 3'd1;
      end
      if (band_end) begin
        even_word_q <= 7'd0;
        odd_word_q  <= 7'd0;
      end else if (odd_row) begin
        odd_word_q <= odd_word_q + 7'd1;
      end else begin
        even_word_q <= even_word_q + 7'd1;
      end
      write_half_q <= write_half_q ^ band_end;
      filling_q    <= ~band_end;
    end
  end

  // ---- Write queues --------------------------------------------------------
  // Bank reads win the single port. Each queue also accepts a word in a
  // cycle where it writes its head, so a full queue need not stall a beat.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_queue
    logic [POINTER_BITS-1:0] occupied;

    assign push[bank]  = pop & (odd_row == (bank >= 2));
    assign grant[bank] = (queue_count_q[bank] != '0) & ~bank_read_active[bank];
    assign space[bank] = (queue_count_q[bank] != COUNT_BITS'(QUEUE_DEPTH)) | grant[bank];
    assign occupied    = queue_write_q[bank] - queue_read_q[bank];

    always_ff @(posedge clk) begin
      if (core_rst) begin
        queue_count_q[bank] <= '0;
        queue_read_q[bank]  <= '0;
        queue_write_q[bank] <= '0;
      end else begin
        queue_count_q[bank] <= queue_count_q[bank] + COUNT_BITS'(push[bank]) - COUNT_BITS'(grant[bank]);
        queue_read_q[bank]  <= queue_read_q[bank] + POINTER_BITS'(grant[bank]);
        queue_write_q[bank] <= queue_write_q[bank] + POINTER_BITS'(push[bank]);
      end
    end

    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
      logic [ENTRY_BITS-1:0] entry_q;
      logic [POINTER_BITS-1:0] age;

      wce_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push[bank] & (queue_write_q[bank] == POINTER_BITS'(entry))),
        .test_enable (scan_en),
        .gated_clk   (queue_clk[bank][entry])
      );

      always_ff @(posedge queue_clk[bank][entry]) begin
        entry_q <= {word_address, (bank % 2 == 1) ? odd_word : even_word};
      end

      assign queue_q[bank][entry]     = entry_q;
      assign age                      = POINTER_BITS'(entry) - queue_read_q[bank];
      assign entry_valid[bank][entry] = (queue_count_q[bank] == COUNT_BITS'(QUEUE_DEPTH)) | (age < occupied);
    end

    assign bank_write_enable[bank] = grant[bank];
    assign bank_write_address[BANK_ADDR_BITS*bank +: BANK_ADDR_BITS] =
      queue_q[bank][queue_read_q[bank]][ENTRY_BITS-1 -: BANK_ADDR_BITS];
    assign bank_write_data[BANK_WORD_BITS*bank +: BANK_WORD_BITS] =
      queue_q[bank][queue_read_q[bank]][BANK_WORD_BITS-1:0];
  end

  // ---- Band completion -----------------------------------------------------
  // The half bit is the top address bit of each queued word, so a band is
  // complete once it is fully popped and no queued word still carries its
  // half.
  always_comb begin
    busy_half = 2'b00;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (entry_valid[bank][entry]) begin
          busy_half[queue_q[bank][entry][ENTRY_BITS-1]] = 1'b1;
        end
      end
    end
  end

  assign release_mask = band_release ? (band_release_half ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk) begin
    if (core_rst | layer_start) begin
      held_q   <= 2'b00;
      popped_q <= 2'b00;
      full_q   <= 2'b00;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (release_mask[half]) begin
          held_q[half]   <= 1'b0;
          popped_q[half] <= 1'b0;
          full_q[half]   <= 1'b0;
        end else begin
          if (pop & ~filling_q & (write_half_q == 1'(half))) begin
            held_q[half] <= 1'b1;
          end
          if (pop & band_end & (write_half_q == 1'(half))) begin
            popped_q[half] <= 1'b1;
          end
          if (popped_q[half] & ~busy_half[half]) begin
            full_q[half] <= 1'b1;
          end
        end
      end
    end
  end

  assign band_full = full_q;

endmodule
