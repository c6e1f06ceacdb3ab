// ============================================================================
// mcu_channel.sv : microcontroller channel, packets and configuration
// ============================================================================

module mcu_channel
  import satl_pkg::*;
#(
  parameter int TAG_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mcu_clk,
  input  logic         mcu_rst_n,

  // channel pins
  input  logic         mcu_rx_valid,
  output logic         mcu_rx_ready,
  input  logic [31:0]  mcu_rx_data,
  input  logic         mcu_rx_last,
  output logic         mcu_tx_valid,
  input  logic         mcu_tx_ready,
  output logic [31:0]  mcu_tx_data,
  output logic         mcu_tx_last,
  output logic         mcu_tx_abort,

  // forwarded commands from command_unit
  input  logic         fwd_valid,
  output logic         fwd_ready,
  input  logic [15:0]  fwd_tag,
  input  logic [7:0]   fwd_lun,
  input  logic [127:0] fwd_cdb,

  // responses to command_unit
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output mcu_rsp_t     rsp,

  // response data store in the sense memory
  output logic         store_valid,
  input  logic         store_done,
  output logic         store_write,
  output logic [6:0]   store_address,
  output logic [63:0]  store_data,
  input  logic         store_return,
  input  logic [63:0]  store_read_data,

  // response data to split_scheduler
  output logic         mreq_valid,
  input  logic         mreq_ready,
  output logic [15:0]  mreq_stream,
  output logic         mrd_valid,
  input  logic         mrd_ready,
  output logic [127:0] mrd_data,
  output logic [15:0]  mrd_stream,
  output logic         mrd_last,

  // state and configuration
  output logic         mcu_link_up,
  input  logic [1:0]   port_online,
  input  logic [1:0]   port_recovery,
  input  logic         dout_stream_error,
  output logic [1:0]   cfg_port_enable,
  output logic [1:0]   cfg_log_ext,
  output logic [5:0]   cfg_depth0,
  output logic [5:0]   cfg_depth1
);

  localparam logic [7:0]  TYPE_CONFIG_WRITE = 8'h01;
  localparam logic [7:0]  TYPE_CONFIG_READ  = 8'h02;
  localparam logic [7:0]  TYPE_RESPONSE     = 8'h03;
  localparam logic [7:0]  TYPE_FORWARD      = 8'h10;
  localparam logic [7:0]  TYPE_READ_DATA    = 8'h82;
  localparam logic [31:0] IDENTIFICATION    = 32'h5341_544C;
  localparam logic [5:0]  DEPTH_RESET       = 6'(TAG_ENTRIES);

  // CHECK CONDITION, ABORTED COMMAND, 29h/00h in the fields of response_status
  localparam logic [27:0] LOST_STATUS       = {8'h00, 8'h29, 4'hB, 8'h02};

  // ==========================================================================
  // Reset handshake
  // ==========================================================================

  // Each side raises a request from its own reset and holds it until the other
  // side acknowledges, so a reset pulse of any length clears both FIFO sides.
  logic core_request;
  logic core_ack;
  logic mcu_request;
  logic mcu_ack;
  logic core_request_seen;
  logic core_ack_seen;
  logic mcu_request_seen;
  logic mcu_ack_seen;
  logic mcu_clear;
  logic mcu_link;
  logic core_clear;
  logic link_ready;
  logic link_up;
  logic emit_active;

  // channel domain
  sync_cell u_core_request_sync (
    .clk   (mcu_clk),
    .rst_n (mcu_rst_n),
    .d     (core_request),
    .q     (core_request_seen)
  );

  sync_cell u_core_ack_sync (
    .clk   (mcu_clk),
    .rst_n (mcu_rst_n),
    .d     (core_ack),
    .q     (core_ack_seen)
  );

  // The abort follows the link, not the request alone, so it stays high
  // through the whole exchange and falls with the rise of mcu_rx_ready.
  always_ff @(posedge mcu_clk or negedge mcu_rst_n) begin
    if (!mcu_rst_n) begin
      mcu_request  <= 1'b1;
      mcu_ack      <= 1'b0;
      mcu_tx_abort <= 1'b1;
    end else begin
      mcu_request  <= mcu_request & ~core_ack_seen;
      mcu_ack      <= core_request_seen;
      mcu_tx_abort <= ~mcu_link;
    end
  end

  assign mcu_clear = core_request_seen;
  assign mcu_link  = ~mcu_request & ~core_request_seen & ~core_ack_seen;

  // core domain
  sync_cell u_mcu_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mcu_request),
    .q     (mcu_request_seen)
  );

  sync_cell u_mcu_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mcu_ack),
    .q     (mcu_ack_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_request <= 1'b1;
      core_ack     <= 1'b0;
    end else begin
      core_request <= core_request & ~mcu_ack_seen;
      core_ack     <= mcu_request_seen;
    end
  end

  assign core_clear = mcu_request_seen;
  assign link_ready = ~core_request & ~mcu_request_seen & ~mcu_ack_seen;

  // ==========================================================================
  // Link state
  // ==========================================================================

  logic link_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_seen <= 1'b0;
    end else begin
      link_seen <= link_ready;
    end
  end

  // The command unit drops forwarded commands exactly while the channel drops
  // them. A response cut by the link loss is padded behind this, and its
  // command is answered after the padding (forwarded command list below).
  assign link_up     = link_ready & link_seen;
  assign mcu_link_up = link_up;

  // ==========================================================================
  // Channel pins and FIFOs
  // ==========================================================================

  logic        pin_rx_valid;
  logic        pin_rx_ready;
  logic [31:0] pin_rx_word;
  logic        pin_rx_last;
  logic        pin_tx_valid;
  logic        pin_tx_ready;
  logic [31:0] pin_tx_word;
  logic        pin_tx_last;
  logic        rx_valid;
  logic        rx_ready;
  logic [31:0] rx_word;
  logic        rx_last;
  logic        tx_valid;
  logic        tx_ready;
  logic [31:0] tx_word;
  logic        tx_last;

  // receive pin register
  skid_buffer #(
    .WIDTH      (33),
    .INPUT_SIDE (1'b1)
  ) u_rx_pins (
    .clk       (mcu_clk),
    .rst_n     (mcu_rst_n),
    .clear     (mcu_clear),
    .enable    (mcu_link),
    .in_valid  (mcu_rx_valid),
    .in_ready  (mcu_rx_ready),
    .in_data   ({mcu_rx_last, mcu_rx_data}),
    .out_valid (pin_rx_valid),
    .out_ready (pin_rx_ready),
    .out_data  ({pin_rx_last, pin_rx_word})
  );

  async_fifo #(
    .WIDTH        (33),
    .ADDRESS_BITS (3)
  ) u_rx_fifo (
    .write_clk    (mcu_clk),
    .write_rst_n  (mcu_rst_n),
    .write_clear  (mcu_clear),
    .write_enable (mcu_link),
    .write_valid  (pin_rx_valid),
    .write_ready  (pin_rx_ready),
    .write_data   ({pin_rx_last, pin_rx_word}),
    .read_clk     (clk),
    .read_rst_n   (rst_n),
    .read_clear   (core_clear),
    .read_enable  (link_up),
    .read_valid   (rx_valid),
    .read_ready   (rx_ready),
    .read_data    ({rx_last, rx_word})
  );

  async_fifo #(
    .WIDTH        (33),
    .ADDRESS_BITS (3)
  ) u_tx_fifo (
    .write_clk    (clk),
    .write_rst_n  (rst_n),
    .write_clear  (core_clear),
    .write_enable (link_up),
    .write_valid  (tx_valid),
    .write_ready  (tx_ready),
    .write_data   ({tx_last, tx_word}),
    .read_clk     (mcu_clk),
    .read_rst_n   (mcu_rst_n),
    .read_clear   (mcu_clear),
    .read_enable  (mcu_link),
    .read_valid   (pin_tx_valid),
    .read_ready   (pin_tx_ready),
    .read_data    ({pin_tx_last, pin_tx_word})
  );

  // transmit pin register
  skid_buffer #(
    .WIDTH      (33),
    .INPUT_SIDE (1'b0)
  ) u_tx_pins (
    .clk       (mcu_clk),
    .rst_n     (mcu_rst_n),
    .clear     (mcu_clear),
    .enable    (1'b1),
    .in_valid  (pin_tx_valid),
    .in_ready  (pin_tx_ready),
    .in_data   ({pin_tx_last, pin_tx_word}),
    .out_valid (mcu_tx_valid),
    .out_ready (mcu_tx_ready),
    .out_data  ({mcu_tx_last, mcu_tx_data})
  );

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic        config_write;
  logic [7:0]  config_address;
  logic        config_read_pending;
  logic [31:0] config_read_value;
  logic        config_read_done;
  logic [3:0]  port_control;
  logic        stream_error;
  logic        stream_error_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_control <= 4'b0011;
      cfg_depth0   <= DEPTH_RESET;
      cfg_depth1   <= DEPTH_RESET;
    end else if (config_write) begin
      if (config_address == 8'h01) begin
        port_control <= rx_word[3:0];
      end
      if (config_address == 8'h02) begin
        cfg_depth0 <= rx_word[5:0];
        cfg_depth1 <= rx_word[13:8];
      end
    end
  end

  assign cfg_port_enable = port_control[1:0];
  assign cfg_log_ext     = port_control[3:2];

  // data-out beat of a foreign stream, cleared when register 03h is read
  assign stream_error_clear = config_read_done & (config_address == 8'h03);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_error <= 1'b0;
    end else begin
      stream_error <= dout_stream_error | (stream_error & ~stream_error_clear);
    end
  end

  always_comb begin
    case (config_address)
      8'h00:   config_read_value = IDENTIFICATION;
      8'h01:   config_read_value = {28'd0, port_control};
      8'h02:   config_read_value = {18'd0, cfg_depth1, 2'd0, cfg_depth0};
      8'h03:   config_read_value = {27'd0, stream_error, port_recovery, port_online};
      default: config_read_value = '0;
    endcase
  end

  // ==========================================================================
  // Forwarded command list
  // ==========================================================================

  logic [3:0]       entry_valid;
  logic [3:0]       entry_lost;
  logic [3:0][15:0] entry_tag;
  logic [3:0]       entry_free;
  logic [3:0]       entry_hit;
  logic [3:0]       entry_insert;
  logic [3:0]       response_entry;
  logic [3:0]       lost_pick;
  logic [15:0]      lost_tag;
  logic             forward_taken;
  logic             response_taken;

  // Tags are kept here as well to drop a response to an unknown tag before
  // its data reaches the host.
  assign forward_taken  = fwd_valid & fwd_ready & link_up;
  assign response_taken = rsp_valid & rsp_ready;

  always_comb begin
    entry_free = '0;
    for (int i = 3; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        entry_free    = '0;
        entry_free[i] = 1'b1;
      end
    end
  end

  assign entry_insert = entry_free & {4{forward_taken}};

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    assign entry_hit[entry] = entry_valid[entry] & (entry_tag[entry] == rx_word[15:0]);

    // An entry still waiting for its response when the link goes down is
    // lost. The decoder answers it with 29h/00h once no response data is
    // left to send, and only then frees it.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
        entry_lost[entry]  <= 1'b0;
      end else if (response_taken & response_entry[entry]) begin
        entry_valid[entry] <= 1'b0;
        entry_lost[entry]  <= 1'b0;
      end else if (entry_insert[entry]) begin
        entry_valid[entry] <= 1'b1;
      end else if (!link_up & entry_valid[entry]) begin
        entry_lost[entry]  <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (entry_insert[entry]) begin
        entry_tag[entry] <= fwd_tag;
      end
    end
  end

  // lowest lost entry
  assign lost_pick = entry_lost & ~(entry_lost - 4'd1);

  always_comb begin
    lost_tag = '0;
    for (int i = 0; i < 4; i++) begin
      lost_tag = lost_tag | (entry_tag[i] & {16{lost_pick[i]}});
    end
  end

  // ==========================================================================
  // Packet decoder
  // ==========================================================================

  typedef enum logic [2:0] {
    DECODE_HEADER,
    DECODE_CONFIG_VALUE,
    DECODE_STATUS,
    DECODE_LENGTH,
    DECODE_DATA,
    DECODE_FINISH,
    DECODE_RESPOND,
    DECODE_DROP
  } decode_state_e;

  decode_state_e decode_state;
  logic          rx_take;
  logic [7:0]    rx_type;
  logic          length_legal;
  logic          length_zero;
  logic [8:0]    words_left;
  logic [15:0]   response_tag;
  logic [27:0]   response_status;
  logic          store_start;
  logic          store_free;
  logic          word_odd;
  logic          emit_start;
  logic          drain_start;

  assign rx_type = rx_word[31:24];
  assign rx_take = rx_valid & rx_ready;

  // data-in length of 0 to 1,024 bytes in whole beats
  assign length_legal = (rx_word[31:11] == '0)
                      & (~rx_word[10] | (rx_word[9:0] == '0))
                      & (rx_word[3:0] == '0);
  assign length_zero  = rx_word[10:4] == '0;

  always_comb begin
    case (decode_state)
      DECODE_HEADER:       rx_ready = link_up & ~config_read_pending & ~emit_active & ~|entry_lost;
      DECODE_CONFIG_VALUE: rx_ready = link_up;
      DECODE_STATUS:       rx_ready = link_up;
      DECODE_LENGTH:       rx_ready = link_up;
      DECODE_DATA:         rx_ready = link_up & (word_odd | store_free);
      DECODE_DROP:         rx_ready = link_up;
      default:             rx_ready = 1'b0;
    endcase
  end

  assign drain_start  = (decode_state == DECODE_HEADER) & ~emit_active & |entry_lost;
  assign config_write = rx_take & (decode_state == DECODE_CONFIG_VALUE) & rx_last;
  assign store_start  = rx_take & (decode_state == DECODE_LENGTH) & ~rx_last & length_legal & ~length_zero;
  assign emit_start   = rx_take & (decode_state == DECODE_DATA) & rx_last & (words_left == 9'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_state        <= DECODE_HEADER;
      config_read_pending <= 1'b0;
    end else if (!link_up) begin
      config_read_pending <= 1'b0;
      if (drain_start) begin
        decode_state <= DECODE_RESPOND;
      end else if ((decode_state != DECODE_RESPOND) | rsp_ready) begin
        decode_state <= DECODE_HEADER;
      end
    end else begin
      if (config_read_done) begin
        config_read_pending <= 1'b0;
      end

      case (decode_state)
        DECODE_HEADER: begin
          if (drain_start) begin
            decode_state <= DECODE_RESPOND;
          end
          if (rx_take & ~rx_last) begin
            decode_state <= DECODE_DROP;
            if (rx_type == TYPE_CONFIG_WRITE) begin
              decode_state <= DECODE_CONFIG_VALUE;
            end
            if ((rx_type == TYPE_RESPONSE) & (|entry_hit)) begin
              decode_state <= DECODE_STATUS;
            end
          end
          if (rx_take & rx_last & (rx_type == TYPE_CONFIG_READ)) begin
            config_read_pending <= 1'b1;
          end
        end

        DECODE_CONFIG_VALUE: begin
          if (rx_take) begin
            if (rx_last) begin
              decode_state <= DECODE_HEADER;
            end else begin
              decode_state <= DECODE_DROP;
            end
          end
        end

        DECODE_STATUS: begin
          if (rx_take) begin
            if (rx_last) begin
              decode_state <= DECODE_HEADER;
            end else begin
              decode_state <= DECODE_LENGTH;
            end
          end
        end

        DECODE_LENGTH: begin
          if (rx_take) begin
            if (!length_legal) begin
              if (rx_last) begin
                decode_state <= DECODE_HEADER;
              end else begin
                decode_state <= DECODE_DROP;
              end
            end else if (length_zero) begin
              if (rx_last) begin
                decode_state <= DECODE_RESPOND;
              end else begin
                decode_state <= DECODE_DROP;
              end
            end else if (rx_last) begin
              decode_state <= DECODE_HEADER;
            end else begin
              decode_state <= DECODE_DATA;
            end
          end
        end

        // the data leaves only once the packet has its length
        DECODE_DATA: begin
          if (rx_take) begin
            if (words_left == 9'd1) begin
              if (rx_last) begin
                decode_state <= DECODE_FINISH;
              end else begin
                decode_state <= DECODE_DROP;
              end
            end else if (rx_last) begin
              decode_state <= DECODE_HEADER;
            end
          end
        end

        DECODE_FINISH: begin
          if (!emit_active) begin
            decode_state <= DECODE_RESPOND;
          end
        end

        DECODE_RESPOND: begin
          if (rsp_ready) begin
            decode_state <= DECODE_HEADER;
          end
        end

        DECODE_DROP: begin
          if (rx_take & rx_last) begin
            decode_state <= DECODE_HEADER;
          end
        end

        default: begin
          decode_state <= DECODE_HEADER;
        end
      endcase
    end
  end

  // packet fields
  always_ff @(posedge clk) begin
    if (drain_start) begin
      response_tag    <= lost_tag;
      response_entry  <= lost_pick;
      response_status <= LOST_STATUS;
    end
    if (rx_take & (decode_state == DECODE_HEADER)) begin
      config_address <= rx_word[7:0];
      response_tag   <= rx_word[15:0];
      response_entry <= entry_hit;
    end
    if (rx_take & (decode_state == DECODE_STATUS)) begin
      response_status <= {rx_word[31:16], rx_word[11:0]};
    end
    if (store_start) begin
      words_left <= rx_word[10:2];
    end else if (rx_take & (decode_state == DECODE_DATA)) begin
      words_left <= words_left - 9'd1;
    end
  end

  // response to the command unit
  assign rsp_valid     = decode_state == DECODE_RESPOND;
  assign rsp.tag       = response_tag;
  assign rsp.status    = response_status[7:0];
  assign rsp.sense_key = response_status[11:8];
  assign rsp.asc       = response_status[19:12];
  assign rsp.ascq      = response_status[27:20];

  // ==========================================================================
  // Response data
  // ==========================================================================

  // The data of a response is kept in the spare half of the sense memory
  // (status_builder) until the packet has shown its length, so that a packet
  // of the wrong length is dropped whole. Two words make one memory word. The
  // request stays in the store registers until store_done, a cycle after
  // its grant.
  logic       data_take;
  logic       store_pair;
  logic       read_issue;
  logic       emit_pad;
  logic [6:0] beats_to_fill;
  logic [6:0] write_address;
  logic [6:0] read_address;
  logic [7:0] reads_left;
  logic [1:0] halves_claimed;
  logic       return_high;
  logic       beat_filled;
  logic       pad_beat;

  assign data_take  = rx_take & (decode_state == DECODE_DATA);
  assign store_free = ~store_valid | store_done;
  assign store_pair = data_take & word_odd;

  // A beat is read only while mrd_data is free, two halves at a time.
  assign read_issue  = emit_active & ~emit_pad & (reads_left != '0) & ~mrd_valid & ~halves_claimed[1] & store_free;
  assign beat_filled = emit_active & ~emit_pad & store_return & return_high;
  assign pad_beat    = emit_active & emit_pad & (beats_to_fill != '0) & (~mrd_valid | mrd_ready);

  // store requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else if (store_pair | read_issue) begin
      store_valid <= 1'b1;
    end else if (store_done) begin
      store_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (store_start) begin
      word_odd      <= 1'b0;
      write_address <= '0;
    end else if (data_take) begin
      word_odd <= ~word_odd;
    end

    if (data_take & ~word_odd) begin
      store_data[31:0] <= rx_word;
    end
    if (store_pair) begin
      store_data[63:32] <= rx_word;
      store_write       <= 1'b1;
      store_address     <= write_address;
      write_address     <= write_address + 7'd1;
    end
    if (read_issue) begin
      store_write   <= 1'b0;
      store_address <= read_address;
    end
  end

  // Once its ERDY is requested the packet is always completed, because the
  // USB layer expects the whole packet. After a lost link it is finished
  // with zero beats, one a cycle, and reads still on their way are ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_active <= 1'b0;
      emit_pad    <= 1'b0;
      mreq_valid  <= 1'b0;
      mrd_valid   <= 1'b0;
    end else begin
      if (emit_start) begin
        emit_active <= 1'b1;
        emit_pad    <= 1'b0;
        mreq_valid  <= 1'b1;
      end else begin
        if (emit_active & ~link_up) begin
          emit_pad <= 1'b1;
        end
        if (mreq_ready) begin
          mreq_valid <= 1'b0;
        end
        if (mrd_valid & mrd_ready & mrd_last) begin
          emit_active <= 1'b0;
        end
      end

      if (beat_filled | pad_beat) begin
        mrd_valid <= 1'b1;
      end else if (mrd_ready) begin
        mrd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_start) begin
      beats_to_fill <= rx_word[10:4];
    end else if (beat_filled | pad_beat) begin
      beats_to_fill <= beats_to_fill - 7'd1;
    end

    if (emit_start) begin
      mreq_stream    <= response_tag;
      reads_left     <= {beats_to_fill, 1'b0};
      read_address   <= '0;
      halves_claimed <= '0;
      return_high    <= 1'b0;
    end else begin
      if (read_issue) begin
        reads_left     <= reads_left - 8'd1;
        read_address   <= read_address + 7'd1;
        halves_claimed <= halves_claimed + 2'd1;
      end
      if (beat_filled) begin
        halves_claimed <= '0;
      end
      if (store_return) begin
        return_high <= ~return_high;
      end
    end

    if (pad_beat) begin
      mrd_data <= '0;
    end else if (emit_active & ~emit_pad & store_return) begin
      if (return_high) begin
        mrd_data[127:64] <= store_read_data;
      end else begin
        mrd_data[63:0] <= store_read_data;
      end
    end

    if (beat_filled | pad_beat) begin
      mrd_last <= beats_to_fill == 7'd1;
    end
  end

  assign mrd_stream = mreq_stream;

  // ==========================================================================
  // Packet encoder
  // ==========================================================================

  logic       encode_active;
  logic       encode_config;
  logic [2:0] encode_word;
  logic       config_turn;
  logic       start_config;
  logic       start_forward;
  logic       tx_take;

  // config read data and forwarded commands take turns
  assign start_config  = link_up & ~encode_active & config_read_pending & (~fwd_valid | config_turn);
  assign start_forward = link_up & ~encode_active & fwd_valid & ~start_config;

  assign tx_valid = encode_active;
  assign tx_take  = tx_valid & tx_ready;

  always_comb begin
    tx_word = '0;
    tx_last = 1'b0;
    if (encode_config) begin
      case (encode_word)
        3'd0:    tx_word = {TYPE_READ_DATA, 16'd0, config_address};
        default: tx_word = config_read_value;
      endcase
      tx_last = encode_word == 3'd1;
    end else begin
      case (encode_word)
        3'd0:    tx_word = {TYPE_FORWARD, fwd_lun, fwd_tag};
        3'd1:    tx_word = fwd_cdb[31:0];
        3'd2:    tx_word = fwd_cdb[63:32];
        3'd3:    tx_word = fwd_cdb[95:64];
        default: tx_word = fwd_cdb[127:96];
      endcase
      tx_last = encode_word == 3'd4;
    end
  end

  assign config_read_done = tx_take & tx_last & encode_config;

  // commands forwarded while the link is down are taken and dropped
  assign fwd_ready = ~link_up | (tx_take & tx_last & ~encode_config);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      encode_active <= 1'b0;
      encode_config <= 1'b0;
      encode_word   <= '0;
      config_turn   <= 1'b1;
    end else if (!link_up) begin
      encode_active <= 1'b0;
      encode_word   <= '0;
    end else if (start_config | start_forward) begin
      encode_active <= 1'b1;
      encode_config <= start_config;
      encode_word   <= '0;
      config_turn   <= start_forward;
    end else if (tx_take) begin
      encode_active <= ~tx_last;
      encode_word   <= encode_word + 3'd1;
    end
  end

endmodule
