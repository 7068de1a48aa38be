// ============================================================================
// wce_sequencer.sv
// Layer loops, advance enable and phase-bank reads
// ============================================================================

module wce_sequencer
  import wce_pkg::*;
#(
  parameter int OUT_CHANNELS = 2
) (
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic                            rst_n,
  input  logic                            res_ready,

  input  logic                            cmd_toggle,
  input  logic                            cmd_load,
  input  logic                            ctl_reset,
  input  logic                            cfg_stride2,
  input  logic                            cfg_relu,
  input  logic                            cfg_clamp,
  input  logic [7:0]                      cfg_clamp_max,
  input  logic [4:0]                      cfg_shift,
  input  logic [7:0]                      cfg_channels_m1,
  input  logic [6:0]                      cfg_tiles_m1,
  input  logic [5:0]                      cfg_beats_m1,
  input  logic [15:0]                     cfg_bands_m1,
  input  logic [32*OUT_CHANNELS-1:0]      cfg_bias,
  output logic                            size_ok,
  output logic                            layer_busy,
  output logic                            loading,
  output logic                            layer_done_toggle,
  output logic                            load_done_toggle,
  output logic                            core_in_reset,
  output logic                            core_reset_window,
  output logic                            core_reset_late,

  input  logic                            load_busy,
  input  logic                            load_done,
  input  logic                            layer_last_out,
  output logic                            load_start,
  output logic                            loader_rst,

  output logic [COPY_SLICE+OUT_CHANNELS-1:0] advance,
  output logic [COPY_SLICE+OUT_CHANNELS-1:0] core_rst,
  output logic                            result_ready,

  output logic                            layer_stride2,
  output logic                            layer_relu,
  output logic [4:0]                      layer_shift,
  output logic [7:0]                      layer_clamp_max,
  output logic [32:0]                     layer_clamp_threshold,
  output logic [7:0]                      layer_channels_m1,
  output logic [5:0]                      layer_beats_m1,
  output logic [15:0]                     layer_bands_m1,
  output logic [32*OUT_CHANNELS-1:0]      layer_bias,

  output logic                            layer_start,
  output logic                            band_release,
  output logic                            band_release_half,
  input  logic [1:0]                      band_full,

  output logic [BANKS-1:0]                bank_read,
  output logic [BANKS*BANK_ADDR_BITS-1:0] bank_read_address,

  output logic [2*BANKS-1:0]              head_read_kind,
  output logic [2*BANKS-1:0]              head_read_stream,
  output logic                            head_switch,
  output logic                            head_shift,
  output logic [2:0]                      head_pointer,
  output logic                            head_window_load,
  output logic                            head_tile_valid,
  output logic                            head_tile_pass,
  output logic                            head_band_first,
  output logic [6:0]                      head_tile_index,
  output logic                            head_ch_first,
  output logic                            head_ch_last,
  output logic                            head_layer_last,

  output logic                            wreq_valid,
  output logic [7:0]                      wreq_channel
);

  localparam int COPIES = COPY_SLICE + OUT_CHANNELS;

  // ---- Port registers ------------------------------------------------------
  // Every copy samples its pin, so all copies of one signal agree. Ready is
  // masked by the reset pin so that res_valid is low from the first cycle
  // of a core reset.
  logic [COPIES-1:0] core_rst_q;
  logic [COPIES-1:0] res_ready_q;
  logic [COPIES-1:0] band_valid_q;
  logic              loader_rst_q;
  logic              status_rst_q;
  logic [1:0]        status_hold_q;
  logic              band_valid_d;
  logic              reset;
  logic              step;

  always_ff @(posedge clk) begin
    core_rst_q    <= {COPIES{~rst_n}};
    res_ready_q   <= {COPIES{res_ready & rst_n}};
    loader_rst_q  <= ~rst_n;
    status_rst_q  <= ~rst_n;
    status_hold_q <= {status_hold_q[0], status_rst_q};
    band_valid_q  <= {COPIES{band_valid_d}};
  end

  assign core_rst     = core_rst_q;
  assign advance      = band_valid_q & res_ready_q;
  assign result_ready = res_ready_q[COPY_RESULT];
  assign loader_rst   = loader_rst_q;
  assign reset        = core_rst_q[COPY_FRONT];
  assign step         = advance[COPY_FRONT];

  // Toggles from the core change during a core reset. The control side
  // ignores them while this window is high, which covers at least one of its
  // edges after the change. The core's reset flag is held one cycle past the
  // registered reset, so that a ctl_clk edge sees every core reset, one
  // cycle long included.
  assign core_in_reset     = status_rst_q | status_hold_q[0];
  assign core_reset_window = status_rst_q | status_hold_q[0] | status_hold_q[1];

  // The layer-done toggle is cleared only after rst_n has been sampled low
  // at two edges in a row, and a one-cycle reset leaves it alone. A layer
  // that ends at the edge that samples the reset then shows its toggle for
  // at least two cycles, so a ctl_clk edge sees it. The control side ignores
  // this toggle only while core_reset_late is high, which covers the change
  // made by the clear and starts after that ctl_clk edge.
  logic layer_done_clear;

  assign layer_done_clear = status_rst_q & status_hold_q[0];
  assign core_reset_late  = status_hold_q[1];

  // ---- Commands ------------------------------------------------------------
  // The seen copy always follows the toggle. A change that arrives during
  // either reset is dropped, because the control side then either refused
  // the command or cleared its toggle.
  logic cmd_seen_q;
  logic ctl_reset_q;
  logic cmd_event;
  logic start_event;
  logic load_event;
  logic head_start_q;
  logic load_start_q;
  logic layer_busy_q;
  logic loading_q;
  logic layer_done_q;
  logic load_done_q;
  logic size_ok_q;

  always_ff @(posedge clk) begin
    cmd_seen_q  <= cmd_toggle;
    ctl_reset_q <= ctl_reset;
    size_ok_q   <= sizes_legal(cfg_stride2, cfg_tiles_m1, cfg_beats_m1);
  end

  assign cmd_event   = (cmd_toggle ^ cmd_seen_q) & ~reset & ~ctl_reset & ~ctl_reset_q;
  assign start_event = cmd_event & ~cmd_load;
  assign load_event  = cmd_event & cmd_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_start_q <= 1'b0;
      load_start_q <= 1'b0;
      layer_busy_q <= 1'b0;
      loading_q    <= 1'b0;
      load_done_q  <= 1'b0;
    end else begin
      head_start_q <= start_event;
      load_start_q <= load_event;
      layer_busy_q <= start_event | (layer_busy_q & ~layer_last_out);
      loading_q    <= load_event | (loading_q & ~load_done);
      load_done_q  <= load_done_q ^ load_done;
    end
  end

  always_ff @(posedge clk) begin
    if (layer_done_clear) begin
      layer_done_q <= 1'b0;
    end else begin
      layer_done_q <= layer_done_q ^ (layer_busy_q & layer_last_out);
    end
  end

  assign size_ok           = size_ok_q;
  assign layer_busy        = layer_busy_q;
  assign loading           = loading_q | load_busy;
  assign layer_done_toggle = layer_done_q;
  assign load_done_toggle  = load_done_q;
  assign load_start        = load_start_q;
  assign layer_start       = head_start_q;

  // ---- Layer configuration -------------------------------------------------
  // Captured at START, so a control reset leaves the running layer alone.
  logic       capture_clk;
  logic [6:0] layer_tiles_m1;
  logic [6:0] beats;
  logic [6:0] base_1_q;
  logic [6:0] base_2_q;
  logic [6:0] base_plus_1_q;
  logic [6:0] base_plus_2_q;

  wce_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start_event),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  assign beats = {1'b0, cfg_beats_m1} + 7'd1;

  // The clamp threshold is worked out from the control registers in the
  // cycle of START, which leaves only a compare and a select in the result
  // port.
  logic [32:0] clamp_threshold;

  wce_clamp_threshold u_clamp_threshold (
    .clamp     (cfg_clamp),
    .relu      (cfg_relu),
    .shift     (cfg_shift),
    .bound     (cfg_clamp_max),
    .threshold (clamp_threshold)
  );

  always_ff @(posedge capture_clk) begin
    layer_stride2         <= cfg_stride2;
    layer_relu            <= cfg_relu;
    layer_shift           <= cfg_shift;
    layer_clamp_max       <= cfg_clamp_max;
    layer_clamp_threshold <= clamp_threshold;
    layer_channels_m1     <= cfg_channels_m1;
    layer_tiles_m1        <= cfg_tiles_m1;
    layer_beats_m1        <= cfg_beats_m1;
    layer_bands_m1        <= cfg_bands_m1;
    layer_bias            <= cfg_bias;
    base_1_q              <= beats;
    base_2_q              <= {beats[5:0], 1'b0};
    base_plus_1_q         <= beats + 7'd1;
    base_plus_2_q         <= {beats[5:0], 1'b1};
  end

  // ---- Band geometry -------------------------------------------------------
  // A band has one head slot per tile at stride 1 and two at stride 2. The
  // next band's first words are read in its last slots, one per phase row of
  // a bank, so a one-tile band gets a leading bubble to make room for them.
  logic       single_tile;
  logic       single_channel;
  logic [7:0] band_rem;
  logic [7:0] prefetch_rem;
  logic [2:0] release_rem;

  assign single_tile    = (layer_tiles_m1 == 7'd0);
  assign single_channel = (layer_channels_m1 == 8'd0);
  assign prefetch_rem   = layer_stride2 ? 8'd2 : 8'd1;
  assign release_rem    = (band_rem < 8'd5) ? band_rem[2:0] : 3'd5;

  always_comb begin
    if (single_tile) begin
      band_rem = prefetch_rem;
    end else if (layer_stride2) begin
      band_rem = {layer_tiles_m1, 1'b1};
    end else begin
      band_rem = {1'b0, layer_tiles_m1};
    end
  end

  // ---- Head slot -----------------------------------------------------------
  // rem_q counts the slots left in the band, hc_q numbers its tile slots and
  // is not used in the preamble.
  logic                            head_clk;
  logic                            active_q;
  logic                            preamble_q;
  logic                            tile_q;
  logic                            half_q;
  logic [7:0]                      rem_q;
  logic [7:0]                      hc_q;
  logic [7:0]                      channel_q;
  logic [15:0]                     rows_left_q;
  logic                            ch_first_q;
  logic                            ch_last_q;
  logic                            last_band_q;
  logic                            needs_q;
  logic [BANKS-1:0]                read_q;
  logic [BANKS*BANK_ADDR_BITS-1:0] read_address_q;
  logic [2*BANKS-1:0]              read_kind_q;
  logic [2*BANKS-1:0]              read_stream_q;
  logic                            wreq_valid_q;
  logic [7:0]                      wreq_channel_q;

  logic                            last_slot_q;
  logic                            band_next;
  logic                            step_slot;
  logic                            switch_slot;

  // The following slot either continues the band or starts the next one.
  assign band_next   = preamble_q | ~last_band_q;
  assign step_slot   = ~head_start_q & active_q & ~last_slot_q;
  assign switch_slot = ~head_start_q & active_q & last_slot_q & band_next;

  // ---- Band row count -------------------------------------------------------
  // Bands are at least two slots long, so the decrement and its compare are
  // prepared a cycle ahead, off the slot path.
  logic [15:0] rows_left_less_q;
  logic        rows_left_one_q;
  logic        rows_left_zero_q;

  always_ff @(posedge clk) begin
    rows_left_less_q <= rows_left_q - 16'd1;
    rows_left_one_q  <= (rows_left_q == 16'd1);
    rows_left_zero_q <= (rows_left_q == 16'd0);
  end

  // Channels of the next two bands, prepared the same way.
  logic [7:0] channel_next;
  logic [7:0] channel_next_q;
  logic [7:0] channel_after_q;
  logic       channel_next_last_q;

  assign channel_next = ch_last_q ? 8'd0 : channel_q + 8'd1;

  always_ff @(posedge clk) begin
    channel_next_q      <= channel_next;
    channel_after_q     <= (channel_next == layer_channels_m1) ? 8'd0 : channel_next + 8'd1;
    channel_next_last_q <= (channel_next == layer_channels_m1);
  end

  // ---- Following slot ------------------------------------------------------
  logic        next_active;
  logic        next_preamble;
  logic        next_tile;
  logic        next_half;
  logic [7:0]  next_rem;
  logic [7:0]  next_hc;
  logic [7:0]  next_channel;
  logic [15:0] next_rows_left;
  logic        next_ch_first;
  logic        next_ch_last;
  logic        next_last_band;
  logic        next_band_next;
  logic        next_needs;

  always_comb begin
    next_active    = active_q;
    next_preamble  = preamble_q;
    next_tile      = tile_q;
    next_half      = half_q;
    next_rem       = rem_q;
    next_hc        = hc_q;
    next_channel   = channel_q;
    next_rows_left = rows_left_q;
    next_ch_first  = ch_first_q;
    next_ch_last   = ch_last_q;
    next_last_band = last_band_q;
    if (head_start_q) begin
      next_active    = 1'b1;
      next_preamble  = 1'b1;
      next_tile      = 1'b0;
      next_half      = 1'b1;
      next_rem       = prefetch_rem;
      next_channel   = 8'd0;
      next_rows_left = layer_bands_m1;
      next_ch_first  = 1'b1;
      next_ch_last   = single_channel;
      next_last_band = single_channel & (layer_bands_m1 == 16'd0);
    end else if (active_q & ~last_slot_q) begin
      next_rem  = rem_q - 8'd1;
      next_hc   = hc_q + {7'd0, tile_q};
      next_tile = ~preamble_q;
    end else if (active_q & ~band_next) begin
      next_active = 1'b0;
      next_tile   = 1'b0;
    end else if (active_q) begin
      next_preamble = 1'b0;
      next_tile     = ~single_tile;
      next_half     = ~half_q;
      next_rem      = band_rem;
      next_hc       = 8'd0;
      if (~preamble_q) begin
        next_channel   = channel_next_q;
        next_ch_first  = ch_last_q;
        next_ch_last   = channel_next_last_q;
        next_last_band = channel_next_last_q & (ch_last_q ? rows_left_one_q : rows_left_zero_q);
      end
      if (~preamble_q & ch_last_q) begin
        next_rows_left = rows_left_less_q;
      end
    end
  end

  assign next_band_next = next_preamble | ~next_last_band;
  always_comb begin
    if (step_slot) begin
      next_needs = band_next & (rem_q <= prefetch_rem + 8'd1);
    end else if (switch_slot) begin
      next_needs = next_band_next & (band_rem <= prefetch_rem);
    end else begin
      next_needs = head_start_q;
    end
  end

  // ---- Bank reads of the following slot ------------------------------------
  // Word k+1 of phase row i is read at tile slot 8k+i while the band still
  // needs it. Phase row i of a bank is prefetched for the next band in the
  // slot that leaves (rows - 1 - i) slots in the band. The slot counts are
  // compared on rem_q per case rather than on next_rem, which keeps the
  // decrement off these paths.
  logic [BANKS-1:0]                next_read;
  logic [BANKS*BANK_ADDR_BITS-1:0] next_read_address;
  logic [2*BANKS-1:0]              next_read_kind;
  logic [2*BANKS-1:0]              next_read_stream;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_read
    logic [1:0] streams;
    logic       late;
    logic [2:0] phase;
    logic [3:0] threshold;
    logic       in_band;
    logic       prefetch;
    logic [1:0] prefetch_stream;
    logic [6:0] prefetch_word;
    logic [6:0] band_base;
    logic [6:0] band_word;

    // Odd columns end one phase column short at stride 2.
    assign streams   = (bank < 2 && layer_stride2) ? 2'd3 : 2'd2;
    assign late      = (bank % 2 == 1) && layer_stride2;
    assign phase     = next_hc[2:0];
    assign threshold = 4'd7 - {1'b0, phase} + {3'd0, late};
    assign in_band   = next_tile & (phase < {1'b0, streams})
                     & (step_slot ? (rem_q > {4'd0, threshold}) : (band_rem >= {4'd0, threshold}));

    always_comb begin
      if (step_slot) begin
        prefetch = band_next & (rem_q <= {6'd0, streams});
      end else if (switch_slot) begin
        prefetch = next_band_next & (band_rem < {6'd0, streams});
      end else begin
        prefetch = head_start_q & (prefetch_rem < {6'd0, streams});
      end
    end

    assign prefetch_stream = streams - 2'd1 - next_rem[1:0];

    always_comb begin
      case (prefetch_stream)
        2'd1:    prefetch_word = base_1_q;
        2'd2:    prefetch_word = base_2_q;
        default: prefetch_word = 7'd0;
      endcase
      case (phase[1:0])
        2'd1:    band_base = base_plus_1_q;
        2'd2:    band_base = base_plus_2_q;
        default: band_base = 7'd1;
      endcase
    end

    // Word k+1 for tile slot 8k+i. Stepping from slot 8k-1 to 8k also moves
    // k, which enters as the carry.
    assign band_word = switch_slot ? 7'd1 : band_base + {2'd0, hc_q[7:3]} + {6'd0, hc_q[2:0] == 3'd7};

    assign next_read[bank] = in_band | prefetch;
    assign next_read_address[BANK_ADDR_BITS*bank +: BANK_ADDR_BITS] =
      prefetch ? {~next_half, prefetch_word} : {next_half, band_word};
    assign next_read_kind[2*bank +: 2] =
      prefetch ? ((step_slot & (rem_q == 8'd1)) ? READ_CURRENT : READ_FIRST) : READ_NEXT;
    assign next_read_stream[2*bank +: 2] = prefetch ? prefetch_stream : phase[1:0];
  end

  // ---- Weight request of the following slot --------------------------------
  // The kernels of the next band's channel are requested with the first tile
  // of a band, and channel 0 in the first slot of the preamble.
  logic       next_wreq_valid;
  logic [7:0] next_wreq_channel;

  assign next_wreq_valid = next_active
                         & (next_preamble ? (next_rem == prefetch_rem)
                                          : (next_tile & (next_hc == 8'd0) & ~next_last_band));
  // The request after a leading bubble follows the band switch by one slot,
  // which may be one cycle, so it takes the successor of channel_q directly.
  always_comb begin
    if (head_start_q) begin
      next_wreq_channel = 8'd0;
    end else if (switch_slot & ~preamble_q) begin
      next_wreq_channel = channel_after_q;
    end else begin
      next_wreq_channel = channel_next;
    end
  end

  // ---- Head registers ------------------------------------------------------
  wce_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (step | head_start_q | reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (reset) begin
      active_q     <= 1'b0;
      last_slot_q  <= 1'b0;
      hc_q         <= 8'd0;
      preamble_q   <= 1'b0;
      tile_q       <= 1'b0;
      needs_q      <= 1'b0;
      read_q       <= '0;
      wreq_valid_q <= 1'b0;
    end else begin
      active_q     <= next_active;
      last_slot_q  <= step_slot & (rem_q == 8'd1);
      hc_q         <= next_hc;
      preamble_q   <= next_preamble;
      tile_q       <= next_tile;
      needs_q      <= next_needs;
      read_q       <= next_read;
      wreq_valid_q <= next_wreq_valid;
    end
    half_q         <= next_half;
    rem_q          <= next_rem;
    channel_q      <= next_channel;
    rows_left_q    <= next_rows_left;
    ch_first_q     <= next_ch_first;
    ch_last_q      <= next_ch_last;
    last_band_q    <= next_last_band;
    read_address_q <= next_read_address;
    read_kind_q    <= next_read_kind;
    read_stream_q  <= next_read_stream;
    wreq_channel_q <= next_wreq_channel;
  end

  // ---- Band valid ----------------------------------------------------------
  // A slot that prefetches needs the next band complete. A half released in
  // this cycle still shows full for one more cycle, so it is masked here.
  logic [1:0] full_now;
  logic       ok_current;
  logic       ok_next;

  assign band_release      = step & active_q & ~preamble_q & (rem_q == {5'd0, release_rem});
  assign band_release_half = half_q;

  assign full_now     = band_full & ~(band_release ? (half_q ? 2'b10 : 2'b01) : 2'b00);
  assign ok_current   = ~needs_q | full_now[~half_q];
  assign ok_next      = ~next_needs | full_now[~next_half];
  assign band_valid_d = ~reset & ((step | head_start_q) ? ok_next : ok_current);

  // ---- Head slot outputs ---------------------------------------------------
  assign bank_read         = read_q;
  assign bank_read_address = read_address_q;
  assign head_read_kind    = read_kind_q;
  assign head_read_stream  = read_stream_q;
  assign head_switch       = active_q & last_slot_q & band_next;
  assign head_shift        = tile_q & (hc_q[2:0] == 3'd7);
  assign head_pointer      = hc_q[2:0];
  assign head_window_load  = tile_q & ~(layer_stride2 & hc_q[0]);
  assign head_tile_valid   = tile_q;
  assign head_tile_pass    = layer_stride2 & hc_q[0];
  assign head_band_first   = tile_q & (hc_q == 8'd0);
  assign head_tile_index   = layer_stride2 ? hc_q[7:1] : hc_q[6:0];
  assign head_ch_first     = ch_first_q;
  assign head_ch_last      = ch_last_q;
  assign head_layer_last   = tile_q & last_slot_q & last_band_q;
  assign wreq_valid        = wreq_valid_q;
  assign wreq_channel      = wreq_channel_q;

endmodule
