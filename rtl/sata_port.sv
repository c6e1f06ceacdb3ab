// ============================================================================
// sata_port.sv : FIS protocol engine of one drive port
// ============================================================================

module sata_port
  import satl_pkg::*;
#(
  parameter int TAG_ENTRIES = 32
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // transport layer
  output logic            tx_valid,
  input  logic            tx_ready,
  output logic [63:0]     tx_data,
  output logic            tx_last,
  output logic            tx_abort,
  input  logic            rx_valid,
  output logic            rx_ready,
  input  logic [63:0]     rx_data,
  input  logic            rx_last,

  // commands and completions
  input  logic            issue_valid,
  output logic            issue_ready,
  input  ata_cmd_t        issue_cmd,
  output logic            done_valid,
  input  logic            done_ready,
  output ata_done_t       done,

  // configuration and state
  input  logic            cfg_enable,
  input  logic            cfg_log_ext,
  output logic            port_started,
  output logic            port_online,
  output logic            port_recovery,

  // segment binding and completion
  output logic            bind_valid,
  output logic            bind_segment,
  output logic [4:0]      bind_slot,
  output logic [15:0]     bind_stream,
  output logic            bind_to_drive,
  output logic [22:0]     bind_words,
  input  logic [1:0]      segment_busy,
  input  logic [1:0][4:0] segment_slot,
  input  logic [1:0]      segment_to_drive,
  output logic [1:0]      segment_complete,
  output logic [1:0]      segment_abort,
  output logic [1:0][1:0] segment_code,
  input  logic [1:0]      segment_finish,
  input  logic [1:0][4:0] segment_finish_slot,
  input  logic [1:0][1:0] segment_finish_code,

  // drive data through the segments
  output logic            drive_write_valid,
  input  logic [1:0]      drive_write_room,
  output logic            drive_write_segment,
  output logic [63:0]     drive_write_data,
  output logic            drive_read_valid,
  input  logic            drive_read_ready,
  output logic            drive_read_segment,
  output logic [1:0]      drive_read_tag,
  input  logic            drive_return_valid,
  input  logic [1:0]      drive_return_tag,
  input  logic [63:0]     drive_return_data,

  // trim builder
  output logic            trim_start,
  output logic [4:0]      trim_slot,
  output logic [12:0]     trim_bytes,
  input  logic            trim_collected,
  input  logic [16:0]     trim_blocks,
  input  logic            trim_blocks_some,
  input  logic            trim_list_invalid,
  input  logic            trim_list_range,
  output logic            trim_generate,
  input  logic            trim_read_valid,
  output logic            trim_read_ready,
  output logic            trim_word_valid,
  output logic [63:0]     trim_word_data,
  input  logic            trim_entry_valid,
  output logic            trim_entry_ready,
  input  logic [63:0]     trim_entry_data
);

  // completion codes kept per slot until the done is sent
  localparam logic [1:0] CODE_GOOD     = 2'd0;
  localparam logic [1:0] CODE_ABORT    = 2'd1;
  localparam logic [1:0] CODE_NO_DRIVE = 2'd2;
  localparam logic [1:0] CODE_RESULT   = 2'd3;

  localparam int         QUEUE_CREDITS = 5;
  localparam logic [7:0] DEVICE_LBA    = 8'h40;

  // ==========================================================================
  // Receive
  // ==========================================================================

  logic        aligned;
  logic        activation_held;
  logic        command_window_next;
  logic        fis_valid;
  logic        fis_ready;
  logic        fis_register;
  logic        fis_device_bits;
  logic        fis_activate;
  logic        fis_dma_setup;
  logic        fis_pio_setup;
  logic [7:0]  fis_status;
  logic [7:0]  fis_error;
  logic [31:0] fis_word1;
  logic [23:0] fis_lba_high;
  logic [15:0] fis_count;
  logic [7:0]  fis_end_status;
  logic [22:0] fis_transfer_words;
  logic        fis_direction;
  logic        fis_auto_activate;
  logic        payload_valid;
  logic        payload_ready;
  logic [63:0] payload_data;

  fis_receiver u_receiver (
    .clk               (clk),
    .rst_n             (rst_n),
    .rx_valid          (rx_valid),
    .rx_ready          (rx_ready),
    .rx_data           (rx_data),
    .rx_last           (rx_last),
    .rx_pause          (command_window_next),
    .aligned           (aligned),
    .activation_held   (activation_held),
    .fis_valid         (fis_valid),
    .fis_ready         (fis_ready),
    .fis_register      (fis_register),
    .fis_device_bits   (fis_device_bits),
    .fis_activate      (fis_activate),
    .fis_dma_setup     (fis_dma_setup),
    .fis_pio_setup     (fis_pio_setup),
    .fis_status        (fis_status),
    .fis_error         (fis_error),
    .fis_word1         (fis_word1),
    .fis_lba_high      (fis_lba_high),
    .fis_count         (fis_count),
    .fis_end_status    (fis_end_status),
    .fis_transfer_words (fis_transfer_words),
    .fis_direction     (fis_direction),
    .fis_auto_activate (fis_auto_activate),
    .payload_valid     (payload_valid),
    .payload_ready     (payload_ready),
    .payload_data      (payload_data)
  );

  // ==========================================================================
  // State registers
  // ==========================================================================

  typedef enum logic [2:0] {
    START_ALIGN,
    START_RESET_SET,
    START_RESET_CLEAR,
    START_SIGNATURE,
    START_DONE
  } start_state_e;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_REGISTER1,
    SEND_REGISTER2,
    SEND_PAYLOAD
  } send_state_e;

  typedef enum logic [1:0] {
    RUN_COLLECT,
    RUN_WAIT
  } run_phase_e;

  // start
  start_state_e start_state;
  logic [15:0]  start_timer;

  // taskfile of the next Register FIS
  logic         command_request;
  logic         tf_command_bit;
  logic [7:0]   tf_command;
  logic [15:0]  tf_features;
  logic [15:0]  tf_count;
  logic [47:0]  tf_lba;
  logic [7:0]   tf_device;
  logic [7:0]   tf_control;

  // next Data FIS
  logic         data_request;
  logic [12:0]  data_words;
  logic         data_trim;
  logic         data_segment;

  // transmit sequencer
  send_state_e  send_state;
  logic [12:0]  send_left;
  logic         send_some;
  logic         send_last;
  logic         send_trim;
  logic         send_segment;
  logic         send_zero;
  logic [2:0]   tx_credits;
  logic [1:0]   tx_in_flight;
  logic         command_window;

  // queued commands
  logic [TAG_ENTRIES-1:0] sactive;
  logic         ncq_wait;
  logic         prefetch_valid;
  logic [4:0]   prefetch_slot;
  logic         prefetch_segment;

  // non-queued command, pending and running
  logic         pending_valid;
  ata_cmd_t     pending;
  logic         run_active;
  run_phase_e   run_phase;
  cmd_kind_e    run_kind;
  logic [4:0]   run_slot;
  logic         run_ck_cond;
  logic         run_log;
  logic         run_segment;
  logic         run_failed;
  logic         trim_reading;

  // current data transfer on the link
  logic         xfer_active;
  logic         xfer_to_drive;
  logic         xfer_segment;
  logic         xfer_trim;
  logic         xfer_log;
  logic [22:0]  xfer_left;
  logic         xfer_some;

  // NCQ error recovery
  logic         recovering;
  logic         log_requested;
  logic [5:0]   log_index;
  logic         log_captured;
  logic [4:0]   log_tag;
  logic         log_nq;

  // Result of the last non-queued command or failed queued command. The
  // PIO Setup and the error log write the taskfile fields directly, which is
  // safe because no result is pending while a command or log read runs.
  // Fields from a FIS are loaded in the cycle after it is taken, while the
  // receiver still holds them, and are read no earlier than two cycles on.
  logic         result_valid;
  end_kind_e    result_kind;
  logic         result_taskfile;
  logic [7:0]   result_status;
  logic [7:0]   result_error;
  logic [47:0]  result_lba;
  logic [15:0]  result_count;
  logic [7:0]   result_device;
  logic         capture_setup;
  logic         capture_register;
  logic         capture_clear;
  logic         ended_result;
  logic         ended_result_error;
  logic         ended_invalid;
  logic         ended_range;

  // completions waiting for the done port
  logic [TAG_ENTRIES-1:0] done_pending;
  logic [1:0]   done_code [TAG_ENTRIES];

  // ==========================================================================
  // Transmit sequencer
  // ==========================================================================

  logic        credit_free;
  logic        credit_free_next;
  logic [1:0]  in_flight_next;
  logic        push_free;
  logic        direct_push;
  logic [64:0] direct_data;
  logic        return_push;
  logic        queue_push;
  logic [64:0] queue_data;
  logic        header_start;
  logic        command_start;
  logic        command_sent;
  logic        payload_read;
  logic        payload_grant;
  logic        word_sent;
  logic        tx_take;
  logic        trim_send;
  logic [63:0] register_beat0;
  logic [63:0] register_beat1;

  assign return_push = drive_return_valid && !drive_return_tag[1];
  assign tx_take     = tx_valid && tx_ready;

  assign register_beat0 = {tf_device, tf_lba[23:0], tf_features[7:0], tf_command,
                           tf_command_bit, 7'd0, 8'h27};
  assign register_beat1 = {tf_control, 8'd0, tf_count, tf_features[15:8], tf_lba[47:24]};

  // Reads of payload words reserve their queue place when granted, and any
  // other beat waits until those reads have landed, so beats keep their order.
  always_comb begin
    direct_push      = 1'b0;
    direct_data      = '0;
    header_start     = 1'b0;
    command_start    = 1'b0;
    command_sent     = 1'b0;
    payload_read     = 1'b0;
    word_sent        = 1'b0;
    trim_entry_ready = 1'b0;

    case (send_state)
      SEND_IDLE: begin
        if (push_free && data_request) begin
          direct_push  = 1'b1;
          direct_data  = {1'b0, 32'd0, 32'h0000_0046};
          header_start = 1'b1;
        end else if (push_free && command_request && command_window && !activation_held) begin
          direct_push   = 1'b1;
          direct_data   = {1'b0, register_beat0};
          command_start = 1'b1;
        end
      end

      SEND_REGISTER1: begin
        direct_push = push_free;
        direct_data = {1'b0, register_beat1};
      end

      SEND_REGISTER2: begin
        direct_push  = push_free;
        direct_data  = {1'b1, 64'd0};
        command_sent = push_free;
      end

      default: begin
        if (send_some) begin
          if (send_zero) begin
            direct_push = push_free;
            direct_data = {send_last, 64'd0};
            word_sent   = push_free;
          end else if (send_trim) begin
            trim_entry_ready = push_free;
            direct_push      = push_free && trim_entry_valid;
            direct_data      = {send_last, trim_entry_data};
            word_sent        = push_free && trim_entry_valid;
          end else begin
            payload_read = credit_free;
          end
        end
      end
    endcase
  end

  assign drive_read_valid   = trim_reading ? trim_read_valid : payload_read;
  assign drive_read_segment = send_segment;
  assign drive_read_tag     = {trim_reading, send_last};
  assign trim_read_ready    = trim_reading && drive_read_ready;
  assign payload_grant      = !trim_reading && payload_read && drive_read_ready;
  assign trim_word_valid    = drive_return_valid && drive_return_tag[1];
  assign trim_word_data     = drive_return_data;

  assign queue_push = return_push || direct_push;
  assign queue_data = return_push ? {drive_return_tag[0], drive_return_data} : direct_data;

  beat_queue #(
    .WIDTH (65),
    .DEPTH (4)
  ) u_tx_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (queue_push),
    .push_data (queue_data),
    .out_valid (tx_valid),
    .out_ready (tx_ready),
    .out_data  ({tx_last, tx_data})
  );

  // credit_free is tx_credits below QUEUE_CREDITS, kept as a flop and set
  // from the present count and the late push and take. push_free is formed
  // ahead in the same way, because it enables every storage flop of the
  // transmit queue.
  always_comb begin
    if ((direct_push || payload_grant) && !tx_take) begin
      credit_free_next = tx_credits < 3'(QUEUE_CREDITS - 1);
    end else if (!(direct_push || payload_grant) && tx_take) begin
      credit_free_next = 1'b1;
    end else begin
      credit_free_next = tx_credits < 3'(QUEUE_CREDITS);
    end
    in_flight_next = tx_in_flight + {1'd0, payload_grant} - {1'd0, return_push};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_state   <= SEND_IDLE;
      send_left    <= '0;
      send_some    <= 1'b0;
      send_last    <= 1'b0;
      send_trim    <= 1'b0;
      send_segment <= 1'b0;
      tx_credits   <= '0;
      credit_free  <= 1'b1;
      push_free    <= 1'b1;
      tx_in_flight <= '0;
      command_window <= 1'b0;
    end else begin
      tx_credits   <= tx_credits + {2'd0, direct_push || payload_grant} - {2'd0, tx_take};
      credit_free  <= credit_free_next;
      push_free    <= credit_free_next && (in_flight_next == '0);
      tx_in_flight <= in_flight_next;
      command_window <= command_window_next;

      // The TRIM list is read through send_segment while no payload is sent,
      // so the read port needs no segment multiplexer.
      if (trim_send) begin
        send_segment <= run_segment;
      end

      case (send_state)
        SEND_IDLE: begin
          if (header_start) begin
            send_state   <= SEND_PAYLOAD;
            send_left    <= data_words;
            send_some    <= data_words != '0;
            send_last    <= data_words == 13'd1;
            send_trim    <= data_trim;
            send_segment <= data_segment;
          end else if (command_start) begin
            send_state <= SEND_REGISTER1;
          end
        end
        SEND_REGISTER1: begin
          if (push_free) begin
            send_state <= SEND_REGISTER2;
          end
        end
        SEND_REGISTER2: begin
          if (push_free) begin
            send_state <= SEND_IDLE;
          end
        end
        default: begin
          if (!send_some) begin
            send_state <= SEND_IDLE;
          end else if (payload_grant || word_sent) begin
            send_left <= send_left - 1'b1;
            send_some <= !send_last;
            send_last <= send_left == 13'd2;
          end
        end
      endcase
    end
  end

  // transmit abort, set by reset and cleared in the first running cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_abort <= 1'b1;
    end else begin
      tx_abort <= 1'b0;
    end
  end

  // ==========================================================================
  // Stream table
  // ==========================================================================

  logic [15:0]            stream_rows [TAG_ENTRIES];
  logic [TAG_ENTRIES-1:0] stream_write;
  logic [TAG_ENTRIES-1:0] stream_clk;
  logic [15:0]            setup_stream;

  for (genvar entry = 0; entry < TAG_ENTRIES; entry++) begin : g_stream
    clock_gate u_stream_gate (
      .clk         (clk),
      .enable      (stream_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (stream_clk[entry])
    );

    logic [15:0] row;

    always_ff @(posedge stream_clk[entry]) begin
      row <= issue_cmd.stream;
    end

    assign stream_rows[entry] = row;
  end

  // The row of a DMA Setup is looked up one cycle ahead. fis_word1 is taken
  // with the first beat of a FIS and a DMA Setup is complete two beats later
  // at the earliest, and a row is written at issue, long before its setup.
  always_ff @(posedge clk) begin
    setup_stream <= '0;
    for (int entry = 0; entry < TAG_ENTRIES; entry++) begin
      if (fis_word1[4:0] == 5'(entry)) begin
        setup_stream <= stream_rows[entry];
      end
    end
  end

  // ==========================================================================
  // Event decisions
  // ==========================================================================

  logic        drive_present;
  logic        any_free;
  logic        free_index;
  logic [4:0]  setup_tag;
  logic [22:0] setup_words;
  logic        prefetch_match;
  logic        prefetch_hit;
  logic        handled;
  logic        setup_bind;
  logic        setup_accept;
  logic        signature;

  assign drive_present = (start_state == START_DONE) && port_online;
  assign any_free      = !segment_busy[0] || !segment_busy[1];
  assign free_index    = segment_busy[0];
  assign setup_tag     = fis_word1[4:0];
  assign setup_words   = fis_transfer_words;
  assign prefetch_hit  = prefetch_valid && prefetch_match;

  // A DMA Setup that needs a segment waits for one, which holds the receive
  // stream. Read segments drain to the host without the drive, so one frees.
  always_comb begin
    fis_ready    = 1'b0;
    setup_bind   = 1'b0;
    setup_accept = 1'b0;
    if (fis_valid) begin
      if (!drive_present) begin
        fis_ready = 1'b1;
      end else if (fis_dma_setup) begin
        if (recovering || run_active) begin
          fis_ready = 1'b1;
        end else if (!fis_direction && prefetch_hit) begin
          fis_ready    = !fis_auto_activate || !data_request;
          setup_accept = fis_ready;
        end else begin
          fis_ready    = any_free && (fis_direction || !fis_auto_activate || !data_request);
          setup_bind   = fis_ready;
          setup_accept = fis_ready;
        end
      end else if (fis_activate || fis_pio_setup) begin
        fis_ready = !data_request;
      end else begin
        fis_ready = 1'b1;
      end
    end
  end

  assign handled   = fis_valid && fis_ready && drive_present;
  assign signature = fis_valid && fis_register && (start_state == START_SIGNATURE);

  // ==========================================================================
  // Issue and non-queued start
  // ==========================================================================

  logic        accept;
  logic        accept_no_drive;
  logic        accept_queued;
  logic        accept_pending;
  logic        prefetch_bind;
  logic        pending_needs_segment;
  logic        pending_to_drive;
  logic [22:0] pending_words;
  logic        run_start;
  logic        run_bind;
  logic [8:0]  pending_beats;

  assign issue_ready = port_started && !pending_valid && !ncq_wait && !command_request && !recovering;
  assign accept      = issue_valid && issue_ready;

  assign accept_no_drive = accept && (!port_online || !cfg_enable);
  assign accept_queued   = accept && !accept_no_drive
                           && ((issue_cmd.kind == KIND_NCQ_READ) || (issue_cmd.kind == KIND_NCQ_WRITE));
  assign accept_pending  = accept && !accept_no_drive && !accept_queued;
  assign prefetch_bind   = accept_queued && (issue_cmd.kind == KIND_NCQ_WRITE) && !prefetch_valid
                           && any_free && !setup_bind;

  // A command FIS starts only in a window cycle, in which the receiver takes
  // no beat, and with the transmit queue empty, so that an activation taken
  // at the pins either holds it back or finds its first beat already offered.
  // The window is opened from the issue handshake and the last take of a
  // Data FIS, so that it costs no cycle after either.
  assign command_window_next = (command_request || accept_queued) && !command_window && !data_request
                               && !activation_held
                               && ((send_state == SEND_IDLE) || ((send_state == SEND_PAYLOAD) && !send_some))
                               && ((tx_credits == '0) || ((tx_credits == 3'd1) && tx_take));

  // The prefetch slot is compared with the DMA Setup tag one cycle ahead,
  // for the same reason as the stream row, and a slot that is bound now is
  // compared in its bind cycle.
  always_ff @(posedge clk) begin
    if (prefetch_bind) begin
      prefetch_match <= issue_cmd.slot == setup_tag;
    end else begin
      prefetch_match <= prefetch_slot == setup_tag;
    end
  end

  assign pending_beats         = 9'((pending.param_bytes + 13'd15) >> 4);
  assign pending_to_drive      = (pending.kind == KIND_PIO_OUT) || (pending.kind == KIND_DMA_OUT)
                                 || (pending.kind == KIND_DSM_TRIM);
  assign pending_words         = (pending.kind == KIND_DSM_TRIM) ? {13'd0, pending_beats, 1'b0}
                                                                 : {pending.blocks, 6'd0};

  assign run_start = pending_valid && !run_active && (sactive == '0) && !ncq_wait && !recovering
                     && !result_valid && !ended_result && !command_request && !setup_bind
                     && (!pending_needs_segment || any_free);
  assign run_bind  = run_start && pending_needs_segment;

  // segment binding
  always_comb begin
    bind_valid    = setup_bind || run_bind || prefetch_bind;
    bind_segment  = free_index;
    bind_slot     = issue_cmd.slot;
    bind_stream   = issue_cmd.stream;
    bind_to_drive = 1'b1;
    bind_words    = {issue_cmd.blocks, 6'd0};
    if (setup_bind) begin
      bind_slot     = setup_tag;
      bind_stream   = setup_stream;
      bind_to_drive = !fis_direction;
      bind_words    = setup_words;
    end else if (run_bind) begin
      bind_slot     = pending.slot;
      bind_stream   = pending.stream;
      bind_to_drive = pending_to_drive;
      bind_words    = pending_words;
    end
  end

  always_comb begin
    stream_write = '0;
    for (int entry = 0; entry < TAG_ENTRIES; entry++) begin
      stream_write[entry] = accept_queued && (issue_cmd.slot == 5'(entry));
    end
  end

  // pending command register
  logic pending_clk;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (accept_pending),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  // the segment need is decided as the command is stored, which keeps the
  // block count compare out of the start decision
  always_ff @(posedge pending_clk) begin
    pending               <= issue_cmd;
    pending_needs_segment <= (issue_cmd.kind == KIND_DSM_TRIM)
                             || ((issue_cmd.kind != KIND_NON_DATA) && (issue_cmd.blocks != '0));
  end

  // ==========================================================================
  // Receive data routing
  // ==========================================================================

  logic        rx_to_segment;
  logic        rx_to_log;
  logic        payload_counted;
  logic        xfer_over;
  logic        setup_over;
  logic [22:0] xfer_after;
  logic [22:0] setup_after;
  logic [12:0] activate_words;
  logic [12:0] setup_first_words;
  logic        pio_request;
  logic [23:0] pio_difference;
  logic [12:0] pio_words;

  assign rx_to_segment = xfer_active && !xfer_to_drive && !xfer_log && xfer_some;
  assign rx_to_log     = xfer_active && !xfer_to_drive && xfer_log && xfer_some;

  assign drive_write_valid   = payload_valid && rx_to_segment;
  assign drive_write_segment = xfer_segment;
  assign drive_write_data    = payload_data;
  assign payload_ready       = rx_to_segment ? drive_write_room[xfer_segment] : 1'b1;
  assign payload_counted     = payload_valid && payload_ready && (rx_to_segment || rx_to_log);

  // xfer_some is xfer_left != 0, kept as a flop beside every write of it.
  // One Data FIS carries at most 8192 bytes (1024 words). The compare with
  // 1024 and the step down by 1024 are written out on the upper bits.
  assign xfer_over         = (xfer_left[22:11] != '0) || (xfer_left[10] && (xfer_left[9:0] != '0));
  assign setup_over        = (setup_words[22:11] != '0) || (setup_words[10] && (setup_words[9:0] != '0));
  assign xfer_after        = {xfer_left[22:10] - 1'b1, xfer_left[9:0]};
  assign setup_after       = {setup_words[22:10] - 1'b1, setup_words[9:0]};
  assign activate_words    = xfer_over ? 13'd1024 : xfer_left[12:0];
  assign setup_first_words = setup_over ? 13'd1024 : setup_words[12:0];

  // A PIO block never runs past the command's own length. The Data FIS is
  // requested in the cycle after the PIO Setup, from a difference registered
  // in that cycle. Neither operand can change in between, because the setup
  // was the only FIS and a data-out transfer counts no received payload.
  always_ff @(posedge clk) begin
    pio_difference <= {1'b0, xfer_left} - {1'b0, fis_transfer_words};
  end

  assign pio_words = pio_difference[23] ? xfer_left[12:0] : fis_transfer_words[12:0];

  // ==========================================================================
  // Command end and recovery
  // ==========================================================================

  logic        register_taken;
  logic        register_end;
  logic        pio_last;
  logic        pio_end;
  logic        log_pio_end;
  logic        log_end_failed;
  logic        log_tag_active;
  logic        trim_empty;
  logic        run_end;
  logic        end_failed;
  logic        log_end;
  logic        log_failed_valid;
  logic        recovery_start;
  logic        log_start;
  logic        result_now;
  logic [4:0]  result_now_slot;
  logic        result_now_error;

  // A Register FIS is always taken once the drive is present, so its end
  // condition skips the fis_ready decision (the FIS kinds are one-hot).
  assign register_taken = fis_valid && fis_register && drive_present;
  assign register_end   = register_taken && run_active && (run_phase == RUN_WAIT) && !ncq_wait;
  assign pio_last     = (xfer_left == 23'd1) && run_active && (run_kind == KIND_PIO_IN);
  assign pio_end      = payload_counted && pio_last;
  assign trim_empty   = run_active && (run_phase == RUN_COLLECT) && trim_collected && !trim_blocks_some;
  assign trim_send    = run_active && (run_phase == RUN_COLLECT) && trim_collected && trim_blocks_some
                        && !command_request;
  assign run_end      = register_end || pio_end || trim_empty;

  assign end_failed = register_end ? fis_status[0] : (pio_end && run_failed);

  // A running log read always has xfer_log set, so its payload never waits
  // on the segment, and its end is formed without the segment's ready.
  assign log_pio_end    = payload_valid && rx_to_log && pio_last;
  assign log_end        = run_log && (register_end || log_pio_end || trim_empty);
  assign log_end_failed = register_end ? fis_status[0] : (log_pio_end && run_failed);

  always_comb begin
    log_tag_active = 1'b0;
    for (int entry = 0; entry < TAG_ENTRIES; entry++) begin
      if (log_tag == 5'(entry)) begin
        log_tag_active = sactive[entry];
      end
    end
  end

  assign log_failed_valid = log_tag_active && log_captured && !log_end_failed && !log_nq;
  assign recovery_start   = handled && !recovering && fis_status[0]
                            && (fis_device_bits || (fis_register && ncq_wait));
  assign log_start        = recovering && !log_requested && !ncq_wait && (send_state == SEND_IDLE)
                            && (tx_in_flight == '0) && !command_request && !data_request
                            && !result_valid && !ended_result && !run_active;

  assign result_now       = (run_end && !run_log) || (log_end && log_failed_valid);
  assign result_now_slot  = run_log ? log_tag : run_slot;
  assign result_now_error = run_log || end_failed;

  // ==========================================================================
  // Completions
  // ==========================================================================

  logic [TAG_ENTRIES-1:0] ending_good;
  logic [TAG_ENTRIES-1:0] ending_abort;
  logic [TAG_ENTRIES-1:0] ended_good;
  logic [TAG_ENTRIES-1:0] ended_abort;
  logic [4:0]             ended_result_slot;
  logic                   ended_no_drive;
  logic [4:0]             ended_no_drive_slot;
  logic [TAG_ENTRIES-1:0] good_mask;
  logic [TAG_ENTRIES-1:0] abort_mask;
  logic [TAG_ENTRIES-1:0] result_mask;
  logic [TAG_ENTRIES-1:0] no_drive_mask;
  logic [TAG_ENTRIES-1:0] deferred_mask;
  logic [TAG_ENTRIES-1:0] finish_mask;
  logic [1:0]             finish_code [TAG_ENTRIES];

  // Command ends are registered here and booked in the next cycle, which
  // keeps the FIS decision and the segment lookup in separate cycles.
  always_comb begin
    ending_good  = '0;
    ending_abort = '0;
    if (handled && fis_device_bits) begin
      ending_good = sactive & fis_word1[TAG_ENTRIES-1:0];
    end
    for (int entry = 0; entry < TAG_ENTRIES; entry++) begin
      if (log_end && sactive[entry] && !(log_failed_valid && (log_tag == 5'(entry)))) begin
        ending_abort[entry] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ended_good     <= '0;
      ended_abort    <= '0;
      ended_result   <= 1'b0;
      ended_invalid  <= 1'b0;
      ended_range    <= 1'b0;
      ended_no_drive <= 1'b0;
    end else begin
      ended_good     <= ending_good;
      ended_abort    <= ending_abort;
      ended_result   <= result_now;
      ended_invalid  <= trim_empty && !run_log && trim_list_invalid;
      ended_range    <= trim_empty && !run_log && trim_list_range;
      ended_no_drive <= accept_no_drive;
    end
  end

  always_ff @(posedge clk) begin
    ended_result_slot   <= result_now_slot;
    ended_result_error  <= result_now_error;
    ended_no_drive_slot <= issue_cmd.slot;
  end

  always_comb begin
    good_mask     = ended_good;
    abort_mask    = ended_abort;
    result_mask   = '0;
    no_drive_mask = '0;
    for (int entry = 0; entry < TAG_ENTRIES; entry++) begin
      if (ended_result && (ended_result_slot == 5'(entry))) begin
        result_mask[entry] = 1'b1;
      end
      if (ended_no_drive && (ended_no_drive_slot == 5'(entry))) begin
        no_drive_mask[entry] = 1'b1;
      end
    end
  end

  // A completion whose slot still holds a segment is passed to the segment
  // and comes back when the segment is released.
  always_comb begin
    deferred_mask = '0;
    for (int index = 0; index < 2; index++) begin
      logic hit_good;
      logic hit_abort;
      logic hit_result;

      hit_good   = 1'b0;
      hit_abort  = 1'b0;
      hit_result = ended_result && (ended_result_slot == segment_slot[index]);
      for (int entry = 0; entry < TAG_ENTRIES; entry++) begin
        if (segment_slot[index] == 5'(entry)) begin
          hit_good  = good_mask[entry];
          hit_abort = abort_mask[entry];
        end
      end
      segment_complete[index] = segment_busy[index] && (hit_good || hit_abort || hit_result);
      segment_code[index]     = hit_result ? CODE_RESULT : (hit_abort ? CODE_ABORT : CODE_GOOD);
      segment_abort[index]    = segment_to_drive[index] || hit_abort || (hit_result && ended_result_error);
      for (int entry = 0; entry < TAG_ENTRIES; entry++) begin
        if (segment_complete[index] && (segment_slot[index] == 5'(entry))) begin
          deferred_mask[entry] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    finish_mask = '0;
    for (int entry = 0; entry < TAG_ENTRIES; entry++) begin
      finish_code[entry] = segment_finish_code[0];
      for (int index = 0; index < 2; index++) begin
        if (segment_finish[index] && (segment_finish_slot[index] == 5'(entry))) begin
          finish_mask[entry] = 1'b1;
          finish_code[entry] = segment_finish_code[index];
        end
      end
    end
  end

  // done selection, lowest slot first
  logic [4:0] done_select;
  logic [1:0] done_select_code;
  logic       done_load;

  always_comb begin
    done_select      = '0;
    done_select_code = CODE_GOOD;
    for (int entry = TAG_ENTRIES - 1; entry >= 0; entry--) begin
      if (done_pending[entry]) begin
        done_select      = 5'(entry);
        done_select_code = done_code[entry];
      end
    end
  end

  assign done_load = (!done_valid || done_ready) && (done_pending != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pending <= '0;
      for (int entry = 0; entry < TAG_ENTRIES; entry++) begin
        done_code[entry] <= CODE_GOOD;
      end
    end else begin
      for (int entry = 0; entry < TAG_ENTRIES; entry++) begin
        if (finish_mask[entry]) begin
          done_pending[entry] <= 1'b1;
          done_code[entry]    <= finish_code[entry];
        end else if ((good_mask[entry] || abort_mask[entry] || result_mask[entry] || no_drive_mask[entry])
                     && !deferred_mask[entry]) begin
          done_pending[entry] <= 1'b1;
          if (result_mask[entry]) begin
            done_code[entry] <= CODE_RESULT;
          end else if (abort_mask[entry]) begin
            done_code[entry] <= CODE_ABORT;
          end else if (no_drive_mask[entry]) begin
            done_code[entry] <= CODE_NO_DRIVE;
          end else begin
            done_code[entry] <= CODE_GOOD;
          end
        end else if (done_load && (done_select == 5'(entry))) begin
          done_pending[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done       <= '0;
    end else if (done_load) begin
      done_valid          <= 1'b1;
      done.slot           <= done_select;
      done.taskfile_valid <= 1'b0;
      done.status         <= '0;
      done.error          <= '0;
      done.count          <= '0;
      done.lba            <= '0;
      done.device         <= '0;
      case (done_select_code)
        CODE_ABORT: begin
          done.kind <= END_NCQ_ABORT;
        end
        CODE_NO_DRIVE: begin
          done.kind <= END_NO_DRIVE;
        end
        CODE_RESULT: begin
          done.kind           <= result_kind;
          done.taskfile_valid <= result_taskfile;
          done.status         <= result_status;
          done.error          <= result_error;
          done.count          <= result_count;
          done.lba            <= result_lba;
          done.device         <= result_device;
        end
        default: begin
          done.kind <= END_GOOD;
        end
      endcase
    end else if (done_ready) begin
      done_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Port control
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_state     <= START_ALIGN;
      start_timer     <= '0;
      port_started    <= 1'b0;
      port_online     <= 1'b0;
      command_request <= 1'b0;
      tf_command_bit  <= 1'b0;
      tf_command      <= '0;
      tf_features     <= '0;
      tf_count        <= '0;
      tf_lba          <= '0;
      tf_device       <= '0;
      tf_control      <= '0;
      data_request    <= 1'b0;
      data_words      <= '0;
      data_trim       <= 1'b0;
      data_segment    <= 1'b0;
      send_zero       <= 1'b0;
      sactive         <= '0;
      ncq_wait        <= 1'b0;
      prefetch_valid  <= 1'b0;
      prefetch_slot   <= '0;
      prefetch_segment <= 1'b0;
      pending_valid   <= 1'b0;
      run_active      <= 1'b0;
      run_phase       <= RUN_WAIT;
      run_kind        <= KIND_NON_DATA;
      trim_reading    <= 1'b0;
      run_slot        <= '0;
      run_ck_cond     <= 1'b0;
      run_log         <= 1'b0;
      run_segment     <= 1'b0;
      run_failed      <= 1'b0;
      xfer_active     <= 1'b0;
      xfer_to_drive   <= 1'b0;
      xfer_segment    <= 1'b0;
      xfer_trim       <= 1'b0;
      xfer_log        <= 1'b0;
      xfer_left       <= '0;
      xfer_some       <= 1'b0;
      pio_request     <= 1'b0;
      recovering      <= 1'b0;
      log_requested   <= 1'b0;
      log_index       <= '0;
      log_captured    <= 1'b0;
      log_tag         <= '0;
      log_nq          <= 1'b0;
      result_valid    <= 1'b0;
      result_kind     <= END_GOOD;
      result_taskfile <= 1'b0;
      result_status   <= '0;
      result_error    <= '0;
      result_lba      <= '0;
      result_count    <= '0;
      result_device   <= '0;
      capture_setup    <= 1'b0;
      capture_register <= 1'b0;
      capture_clear    <= 1'b0;
    end else begin
      // drive reset and signature
      if (start_state != START_DONE) begin
        start_timer <= start_timer + 1'b1;
      end
      case (start_state)
        START_ALIGN: begin
          if (aligned) begin
            command_request <= 1'b1;
            tf_command_bit  <= 1'b0;
            tf_command      <= '0;
            tf_features     <= '0;
            tf_count        <= '0;
            tf_lba          <= '0;
            tf_device       <= '0;
            tf_control      <= 8'h04;
            start_state     <= START_RESET_SET;
          end
        end
        START_RESET_SET: begin
          if (command_sent) begin
            command_request <= 1'b1;
            tf_control      <= 8'h00;
            start_state     <= START_RESET_CLEAR;
          end
        end
        START_RESET_CLEAR: begin
          if (command_sent) begin
            start_state <= START_SIGNATURE;
          end
        end
        START_SIGNATURE: begin
          if (signature) begin
            start_state  <= START_DONE;
            port_started <= 1'b1;
            port_online  <= 1'b1;
          end
        end
        default: begin
        end
      endcase
      if ((start_state != START_DONE) && (start_timer == '1) && !signature) begin
        start_state     <= START_DONE;
        port_started    <= 1'b1;
        port_online     <= 1'b0;
        command_request <= 1'b0;
      end

      // sequencer hand-over
      if (command_start) begin
        command_request <= 1'b0;
      end
      if (header_start) begin
        data_request <= 1'b0;
        send_zero    <= 1'b0;
      end

      // queued command issue
      if (accept_queued) begin
        command_request <= 1'b1;
        tf_command_bit  <= 1'b1;
        tf_command      <= issue_cmd.command;
        tf_features     <= issue_cmd.features;
        tf_count        <= issue_cmd.count;
        tf_lba          <= issue_cmd.lba;
        tf_device       <= issue_cmd.device;
        tf_control      <= 8'h00;
        ncq_wait        <= 1'b1;
      end
      if (prefetch_bind) begin
        prefetch_valid   <= 1'b1;
        prefetch_slot    <= issue_cmd.slot;
        prefetch_segment <= free_index;
      end
      if (accept_pending) begin
        pending_valid <= 1'b1;
      end

      // non-queued command start
      if (run_start) begin
        run_active   <= 1'b1;
        run_kind     <= pending.kind;
        trim_reading <= 1'b0;
        run_slot     <= pending.slot;
        run_ck_cond  <= pending.ck_cond && (pending.kind != KIND_DSM_TRIM);
        run_log      <= 1'b0;
        run_segment  <= free_index;
        run_failed   <= 1'b0;
        if (pending.kind == KIND_DSM_TRIM) begin
          run_phase <= RUN_COLLECT;
        end else begin
          run_phase       <= RUN_WAIT;
          command_request <= 1'b1;
          tf_command_bit  <= 1'b1;
          tf_command      <= pending.command;
          tf_features     <= pending.features;
          tf_count        <= pending.count;
          tf_lba          <= pending.lba;
          tf_device       <= pending.device;
          tf_control      <= 8'h00;
          xfer_active     <= pending_needs_segment;
          xfer_to_drive   <= pending_to_drive;
          xfer_segment    <= free_index;
          xfer_trim       <= 1'b0;
          xfer_log        <= 1'b0;
          xfer_left       <= pending_words;
          xfer_some       <= pending.blocks != '0;
        end
      end
      if (trim_send) begin
        run_phase       <= RUN_WAIT;
        trim_reading    <= 1'b1;
        command_request <= 1'b1;
        tf_command_bit  <= 1'b1;
        tf_command      <= 8'h06;
        tf_features     <= 16'h0001;
        tf_count        <= trim_blocks[15:0];
        tf_lba          <= '0;
        tf_device       <= DEVICE_LBA;
        tf_control      <= 8'h00;
        xfer_active     <= 1'b1;
        xfer_to_drive   <= 1'b1;
        xfer_segment    <= run_segment;
        xfer_trim       <= 1'b1;
        xfer_log        <= 1'b0;
        xfer_left       <= {trim_blocks[16:0], 6'd0};
        xfer_some       <= trim_blocks[16:0] != '0;
      end

      // received FISes
      if (handled && fis_register && ncq_wait) begin
        ncq_wait <= 1'b0;
      end
      if (handled && fis_device_bits) begin
        sactive <= sactive & ~fis_word1[TAG_ENTRIES-1:0];
        if (prefetch_valid && fis_word1[prefetch_slot]) begin
          prefetch_valid <= 1'b0;
        end
      end
      if (accept_queued) begin
        for (int entry = 0; entry < TAG_ENTRIES; entry++) begin
          if (issue_cmd.slot == 5'(entry)) begin
            sactive[entry] <= 1'b1;
          end
        end
      end
      if (handled && fis_dma_setup && setup_accept) begin
        xfer_active   <= 1'b1;
        xfer_to_drive <= !fis_direction;
        xfer_segment  <= (!fis_direction && prefetch_hit) ? prefetch_segment : free_index;
        xfer_trim     <= 1'b0;
        xfer_log      <= 1'b0;
        xfer_left     <= setup_words;
        xfer_some     <= setup_words != '0;
        if (!fis_direction && prefetch_hit) begin
          prefetch_valid <= 1'b0;
        end
        if (!fis_direction && fis_auto_activate && (setup_words != '0)) begin
          data_request <= 1'b1;
          data_words   <= setup_first_words;
          data_trim    <= 1'b0;
          data_segment <= (!fis_direction && prefetch_hit) ? prefetch_segment : free_index;
          xfer_left    <= setup_over ? setup_after : '0;
          xfer_some    <= setup_over;
        end
      end
      if (handled && fis_activate && xfer_active && xfer_to_drive && xfer_some) begin
        data_request <= 1'b1;
        data_words   <= activate_words;
        data_trim    <= xfer_trim;
        data_segment <= xfer_segment;
        xfer_left    <= xfer_over ? xfer_after : '0;
        xfer_some    <= xfer_over;
      end
      if (handled && fis_pio_setup && run_active) begin
        run_failed <= fis_end_status[0];
      end
      capture_setup    <= handled && fis_pio_setup && run_active;
      capture_register <= register_end && !run_log;
      capture_clear    <= trim_empty && (!run_log || log_failed_valid);

      // result taskfile, one cycle after its FIS
      if (capture_setup) begin
        result_status <= fis_end_status;
        result_error  <= fis_error;
        result_lba    <= {fis_lba_high, fis_word1[23:0]};
        result_count  <= fis_count;
        result_device <= fis_word1[31:24];
      end
      if (capture_register) begin
        result_status <= fis_status;
        result_error  <= fis_error;
        result_lba    <= {fis_lba_high, fis_word1[23:0]};
        result_count  <= fis_count;
        result_device <= fis_word1[31:24];
      end
      if (capture_clear) begin
        result_status <= '0;
        result_error  <= '0;
        result_lba    <= '0;
        result_count  <= '0;
        result_device <= '0;
      end
      pio_request <= handled && fis_pio_setup && run_active && !fis_direction && xfer_active && xfer_to_drive
                     && !trim_send;
      if (pio_request && (pio_words != '0)) begin
        data_request <= 1'b1;
        data_words   <= pio_words;
        data_trim    <= 1'b0;
        data_segment <= xfer_segment;
        xfer_left    <= pio_difference[23] ? '0 : pio_difference[22:0];
        xfer_some    <= !pio_difference[23] && (pio_difference[22:0] != '0);
      end
      if (payload_counted) begin
        xfer_left <= xfer_left - 1'b1;
        xfer_some <= xfer_left != 23'd1;
      end

      // error log capture
      if (payload_counted && rx_to_log) begin
        log_index <= log_index + 1'b1;
        if (log_index == 6'd0) begin
          log_tag             <= payload_data[4:0];
          log_nq              <= payload_data[7];
          result_status       <= payload_data[23:16];
          result_error        <= payload_data[31:24];
          result_lba[23:0]    <= payload_data[55:32];
          result_device       <= payload_data[63:56];
        end
        if (log_index == 6'd1) begin
          result_lba[47:24] <= payload_data[23:0];
          result_count      <= payload_data[47:32];
          log_captured      <= 1'b1;
        end
      end

      // NCQ error recovery
      if (recovery_start) begin
        recovering    <= 1'b1;
        log_requested <= 1'b0;
        data_request  <= 1'b0;
        xfer_active   <= 1'b0;
        if ((send_state == SEND_PAYLOAD) && !send_trim) begin
          send_zero <= 1'b1;
        end
      end
      if (log_start) begin
        log_requested   <= 1'b1;
        log_index       <= '0;
        log_captured    <= 1'b0;
        run_active      <= 1'b1;
        run_phase       <= RUN_WAIT;
        run_kind        <= cmd_kind_e'(cfg_log_ext ? KIND_PIO_IN : KIND_DMA_IN);
        trim_reading    <= 1'b0;
        run_log         <= 1'b1;
        run_ck_cond     <= 1'b0;
        command_request <= 1'b1;
        tf_command_bit  <= 1'b1;
        tf_command      <= cfg_log_ext ? 8'h2F : 8'h47;
        tf_features     <= '0;
        tf_count        <= 16'd1;
        tf_lba          <= 48'h10;
        tf_device       <= DEVICE_LBA;
        tf_control      <= 8'h00;
        xfer_active     <= 1'b1;
        xfer_to_drive   <= 1'b0;
        xfer_trim       <= 1'b0;
        xfer_log        <= 1'b1;
        xfer_left       <= 23'd64;
        xfer_some       <= 1'b1;
      end

      // command end
      if (run_end) begin
        run_active   <= 1'b0;
        trim_reading <= 1'b0;
        xfer_active  <= 1'b0;
        data_request <= 1'b0;
        if (send_state == SEND_PAYLOAD) begin
          send_zero <= 1'b1;
        end
        if (!run_log) begin
          pending_valid <= 1'b0;
        end
      end
      if (log_end) begin
        recovering     <= 1'b0;
        sactive        <= '0;
        prefetch_valid <= 1'b0;
      end

      // result register, set from the registered command end
      if (ended_result) begin
        result_valid <= 1'b1;
        if (ended_result_error) begin
          result_kind <= END_ATA_ERROR;
        end else if (ended_range) begin
          result_kind <= END_LBA_RANGE;
        end else if (ended_invalid) begin
          result_kind <= END_INVALID_LIST;
        end else if (run_ck_cond) begin
          result_kind <= END_CK_COND;
        end else begin
          result_kind <= END_GOOD;
        end
        result_taskfile <= ended_result_error || run_ck_cond;
      end else if (done_load && (done_select_code == CODE_RESULT)) begin
        result_valid <= 1'b0;
      end
    end
  end

  assign port_recovery = recovering;

  // trim builder control
  assign trim_start    = run_start && (pending.kind == KIND_DSM_TRIM);
  assign trim_slot     = pending.slot;
  assign trim_bytes    = pending.param_bytes;
  assign trim_generate = trim_send;

endmodule
