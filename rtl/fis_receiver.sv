// ============================================================================
// fis_receiver.sv : receive framing and field capture of FISes
// ============================================================================

module fis_receiver (
  input  logic        clk,
  input  logic        rst_n,

  // transport layer
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [63:0] rx_data,
  input  logic        rx_last,
  input  logic        rx_pause,

  // high once the stream is at a FIS boundary after reset
  output logic        aligned,

  // an activation has been taken and has not left the decode stage
  output logic        activation_held,

  // decoded FIS, held until taken
  output logic        fis_valid,
  input  logic        fis_ready,
  output logic        fis_register,
  output logic        fis_device_bits,
  output logic        fis_activate,
  output logic        fis_dma_setup,
  output logic        fis_pio_setup,
  output logic [7:0]  fis_status,
  output logic [7:0]  fis_error,
  output logic [31:0] fis_word1,
  output logic [23:0] fis_lba_high,
  output logic [15:0] fis_count,
  output logic [7:0]  fis_end_status,
  output logic [22:0] fis_transfer_words,
  output logic        fis_direction,
  output logic        fis_auto_activate,

  // Data FIS payload
  output logic        payload_valid,
  input  logic        payload_ready,
  output logic [63:0] payload_data
);

  localparam logic [7:0] TYPE_REGISTER    = 8'h34;
  localparam logic [7:0] TYPE_DEVICE_BITS = 8'hA1;
  localparam logic [7:0] TYPE_ACTIVATE    = 8'h39;
  localparam logic [7:0] TYPE_DMA_SETUP   = 8'h41;
  localparam logic [7:0] TYPE_PIO_SETUP   = 8'h5F;
  localparam logic [7:0] TYPE_DATA        = 8'h46;

  // ==========================================================================
  // Input stage
  // ==========================================================================

  // The ready output comes from a flop, so a second register catches the
  // beat that arrives in the cycle after the stage stalls. The spare loads
  // in every cycle in which it is empty, so neither rx_valid nor the stall
  // decision reaches its 65 data enables.
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        spare_last;
  logic        beat_take;
  logic        rx_take;
  logic        beat_advance;
  logic        spare_valid_next;

  assign rx_take          = rx_valid && rx_ready;
  assign beat_advance     = !beat_valid || beat_take;
  assign spare_valid_next = beat_advance ? 1'b0 : (spare_valid || rx_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid  <= 1'b0;
      spare_valid <= 1'b0;
      rx_ready    <= 1'b0;
    end else begin
      if (beat_advance) begin
        beat_valid <= spare_valid || rx_take;
      end
      spare_valid <= spare_valid_next;
      rx_ready    <= !spare_valid_next && !rx_pause;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_advance) begin
      if (spare_valid) begin
        beat_data <= spare_data;
        beat_last <= spare_last;
      end else begin
        beat_data <= rx_data;
        beat_last <= rx_last;
      end
    end
    if (!spare_valid) begin
      spare_data <= rx_data;
      spare_last <= rx_last;
    end
  end

  // ==========================================================================
  // Framing
  // ==========================================================================

  typedef enum logic [1:0] {
    FRAME_START,
    FRAME_FIELDS,
    FRAME_PAYLOAD,
    FRAME_DROP
  } frame_state_e;

  frame_state_e frame_state;
  logic [1:0]   beat_number;
  logic [4:0]   frame_kind;
  logic [4:0]   start_kind;
  logic         start_data;
  logic         emit;
  logic [4:0]   idle_cycles;

  // kind vector: register, device bits, activate, DMA setup, PIO setup
  assign start_kind = {beat_data[7:0] == TYPE_PIO_SETUP,
                       beat_data[7:0] == TYPE_DMA_SETUP,
                       beat_data[7:0] == TYPE_ACTIVATE,
                       beat_data[7:0] == TYPE_DEVICE_BITS,
                       beat_data[7:0] == TYPE_REGISTER};
  assign start_data = beat_data[7:0] == TYPE_DATA;

  // A pending FIS holds every later beat, so a Data FIS never overtakes the
  // DMA Setup that routes it.
  always_comb begin
    beat_take = 1'b0;
    emit      = 1'b0;
    if (beat_valid) begin
      if (!aligned) begin
        beat_take = 1'b1;
      end else begin
        case (frame_state)
          FRAME_START: begin
            beat_take = !fis_valid;
            emit      = !fis_valid && beat_last && (start_kind != '0);
          end
          FRAME_FIELDS: begin
            beat_take = !fis_valid;
            emit      = !fis_valid && beat_last;
          end
          FRAME_PAYLOAD: begin
            beat_take = payload_ready;
          end
          default: begin
            beat_take = 1'b1;
          end
        endcase
      end
    end
  end

  assign payload_valid = beat_valid && aligned && (frame_state == FRAME_PAYLOAD);
  assign payload_data  = beat_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= FRAME_START;
      beat_number <= '0;
      frame_kind  <= '0;
      aligned     <= 1'b0;
      idle_cycles <= '0;
    end else begin
      // Beats are dropped up to the next last after reset. A link that stays
      // idle for 32 cycles is taken to be at a boundary already, because it
      // may never send the last that would end the drop.
      if (!aligned) begin
        if (beat_valid) begin
          idle_cycles <= '0;
          if (beat_last) begin
            aligned <= 1'b1;
          end
        end else if (idle_cycles == '1) begin
          aligned <= 1'b1;
        end else begin
          idle_cycles <= idle_cycles + 1'b1;
        end
      end

      // frame state
      if (aligned && beat_take) begin
        case (frame_state)
          FRAME_START: begin
            frame_kind  <= start_kind;
            beat_number <= 2'd1;
            if (!beat_last) begin
              if (start_data) begin
                frame_state <= FRAME_PAYLOAD;
              end else if (start_kind != '0) begin
                frame_state <= FRAME_FIELDS;
              end else begin
                frame_state <= FRAME_DROP;
              end
            end
          end
          FRAME_FIELDS: begin
            if (beat_number != 2'd3) begin
              beat_number <= beat_number + 1'b1;
            end
            if (beat_last) begin
              frame_state <= FRAME_START;
            end
          end
          default: begin
            if (beat_last) begin
              frame_state <= FRAME_START;
            end
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Activation watch
  // ==========================================================================

  // A DMA Activate, or a DMA Setup with the auto-activate bit for a transfer
  // to the drive, is counted as its first beat is taken at the pins. It may
  // wait in the input stage behind a held FIS, and the port must not start a
  // command FIS meanwhile.
  logic       rx_first;
  logic       rx_first_now;
  logic       idle_aligning;
  logic       rx_activation;
  logic       activation_leaves;
  logic [1:0] activations;

  assign idle_aligning     = !aligned && !beat_valid && (idle_cycles == '1);
  assign rx_first_now      = rx_first || idle_aligning;
  assign rx_activation     = rx_take && rx_first_now
                             && ((rx_data[7:0] == TYPE_ACTIVATE)
                                 || ((rx_data[7:0] == TYPE_DMA_SETUP) && rx_data[15] && !rx_data[13]));
  assign activation_leaves = fis_valid && fis_ready && (activations != '0)
                             && (fis_activate || (fis_dma_setup && fis_auto_activate && !fis_direction));
  assign activation_held   = activations != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_first    <= 1'b0;
      activations <= '0;
    end else begin
      if (rx_take) begin
        rx_first <= rx_last;
      end else if (idle_aligning) begin
        rx_first <= 1'b1;
      end
      activations <= activations + {1'b0, rx_activation} - {1'b0, activation_leaves};
    end
  end

  // ==========================================================================
  // Field capture
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fis_valid       <= 1'b0;
      fis_register    <= 1'b0;
      fis_device_bits <= 1'b0;
      fis_activate    <= 1'b0;
      fis_dma_setup   <= 1'b0;
      fis_pio_setup   <= 1'b0;
    end else begin
      if (emit) begin
        fis_valid <= 1'b1;
        if (frame_state == FRAME_START) begin
          {fis_pio_setup, fis_dma_setup, fis_activate, fis_device_bits, fis_register} <= start_kind;
        end else begin
          {fis_pio_setup, fis_dma_setup, fis_activate, fis_device_bits, fis_register} <= frame_kind;
        end
      end else if (fis_ready) begin
        fis_valid <= 1'b0;
      end
    end
  end

  // Set Device Bits keeps status bits 6:4 and 2:0 in separate fields.
  always_ff @(posedge clk) begin
    if (aligned && beat_take && (frame_state == FRAME_START)) begin
      if (start_kind[1]) begin
        fis_status <= {1'b0, beat_data[22:20], 1'b0, beat_data[18:16]};
      end else begin
        fis_status <= beat_data[23:16];
      end
      fis_error         <= beat_data[31:24];
      fis_word1         <= beat_data[63:32];
      fis_direction     <= beat_data[13];
      fis_auto_activate <= beat_data[15];
    end
    if (aligned && beat_take && (frame_state == FRAME_FIELDS)) begin
      if (beat_number == 2'd1) begin
        fis_lba_high   <= beat_data[23:0];
        fis_count      <= beat_data[47:32];
        fis_end_status <= beat_data[63:56];
      end
      if (beat_number == 2'd2) begin
        if (frame_kind[4]) begin
          fis_transfer_words <= {10'd0, beat_data[15:3]};
        end else begin
          fis_transfer_words <= beat_data[57:35];
        end
      end
    end
  end

endmodule
