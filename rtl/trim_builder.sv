// ============================================================================
// trim_builder.sv : UNMAP parameter list to DSM TRIM entries
// ============================================================================

module trim_builder (
  input  logic         clk,
  input  logic         rst_n,

  // parameter list collection
  input  logic         start,
  input  logic [4:0]   start_slot,
  input  logic [12:0]  start_bytes,
  input  logic         beat_valid,
  input  logic [4:0]   beat_slot,
  input  logic [31:0]  beat_data,
  input  logic [63:0]  beat_lba,
  output logic         collected,
  output logic [16:0]  blocks,
  output logic         blocks_some,
  output logic         list_invalid,
  output logic         list_range,

  // entry generation from the stored list
  input  logic         generate_start,
  output logic         read_valid,
  input  logic         read_ready,
  input  logic         word_valid,
  input  logic [63:0]  word_data,
  output logic         entry_valid,
  input  logic         entry_ready,
  output logic [63:0]  entry_data
);

  // The count starts at 63, so blocks are a slice of it and a list beyond
  // 65,535 blocks (4,194,240 entries) sets bit 22.
  localparam logic [11:0] ENTRY_BIAS = 12'd63;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  // Start and list beats come from deep port logic and from the scheduler
  // across the block, so both are registered here and the count runs one
  // cycle later. Their order is kept.
  logic        start_held;
  logic [4:0]  start_slot_held;
  logic [12:0] start_bytes_held;
  logic        beat_held;
  logic [4:0]  beat_slot_held;
  logic [31:0] beat_word;
  logic [63:0] beat_lba_word;
  logic        collected_held;
  logic        collecting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_held <= 1'b0;
      beat_held  <= 1'b0;
    end else begin
      start_held <= start;
      beat_held  <= beat_valid;
    end
  end

  // Both ports see the same write data, so the beat is loaded only while
  // this port collects. Without the enable, synthesis merges the two ports'
  // registers into one that cannot sit near both.
  always_ff @(posedge clk) begin
    start_slot_held  <= start_slot;
    start_bytes_held <= start_bytes;
    if (collecting || start_held) begin
      beat_slot_held <= beat_slot;
      beat_word      <= beat_data;
      beat_lba_word  <= beat_lba;
    end
  end

  // the previous list's result is withdrawn in the cycle after start
  assign collected = collected_held && !start_held;

  // ==========================================================================
  // Entry count
  // ==========================================================================

  logic [4:0]  list_slot;
  logic [12:0] list_bytes;
  logic [8:0]  beats_left;
  logic [8:0]  beat_index;
  logic [7:0]  descriptors;
  logic [8:0]  list_descriptors;
  logic [11:0] length_descriptors;
  logic [8:0]  list_beats;
  logic        list_beat;
  logic [11:0] entries_low;
  logic [10:0] entries_high;
  logic        low_carry;
  logic [4:0]  share_upper;
  logic        upper_valid;
  logic        entries_over;
  logic        over_now;

  logic        count_valid;
  logic [15:0] count_high;
  logic [15:0] count_low;
  logic        sum_valid;
  logic [15:0] sum_high;
  logic [16:0] sum;
  logic        share_valid;
  logic [16:0] share;

  logic        range_over;

  assign blocks       = {1'b0, entries_high[9:0], entries_low[11:6]};
  assign list_invalid = entries_over && !range_over;
  assign list_range   = range_over;

  assign list_beat = collecting && beat_held && (beat_slot_held == list_slot);

  // descriptors that fit both the list length and the descriptor length field
  assign list_descriptors   = (list_bytes < 13'd8) ? 9'd0 : 9'((list_bytes - 13'd8) >> 4);
  assign length_descriptors = {beat_word[23:16], beat_word[31:28]};
  assign list_beats         = 9'((list_bytes + 13'd15) >> 4);

  // Once the count passes the limit it stops, so 23 bits hold any list.
  assign over_now = entries_over || entries_high[10];

  // A descriptor of N blocks gives ceil(N / 65535) entries. With N = 65536 h + l,
  // that is h plus 0, 1 or 2 for h + l equal to 0, up to 65535, or above.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting     <= 1'b0;
      collected_held <= 1'b0;
      beats_left     <= '0;
      beat_index     <= '0;
      descriptors    <= '0;
      entries_low    <= ENTRY_BIAS;
      entries_high   <= '0;
      low_carry      <= 1'b0;
      upper_valid    <= 1'b0;
      entries_over   <= 1'b0;
      count_valid    <= 1'b0;
      sum_valid      <= 1'b0;
      share_valid    <= 1'b0;
      list_slot      <= '0;
      list_bytes     <= '0;
      blocks_some    <= 1'b0;
    end else begin
      if (start_held) begin
        collecting     <= 1'b1;
        collected_held <= 1'b0;
        list_slot      <= start_slot_held;
        list_bytes     <= start_bytes_held;
        beats_left     <= 9'((start_bytes_held + 13'd15) >> 4);
        beat_index     <= '0;
      end else if (list_beat) begin
        beats_left <= beats_left - 1'b1;
        beat_index <= beat_index + 1'b1;
        if (beat_index == '0) begin
          if ({3'd0, list_descriptors} > length_descriptors) begin
            descriptors <= length_descriptors[7:0];
          end else begin
            descriptors <= list_descriptors[7:0];
          end
        end
      end

      // count pipeline
      count_valid <= list_beat && (beat_index != '0) && (beat_index <= {1'b0, descriptors});
      sum_valid   <= count_valid;
      share_valid <= sum_valid;

      // The sum is split at bit 12 and the carry is registered, which keeps
      // each adder short. The upper part follows one cycle later.
      upper_valid <= share_valid && !entries_over && !start_held;
      if (start_held) begin
        entries_low  <= ENTRY_BIAS;
        entries_high <= '0;
        low_carry    <= 1'b0;
        entries_over <= 1'b0;
      end else begin
        if (share_valid && !entries_over) begin
          {low_carry, entries_low} <= {1'b0, entries_low} + {1'b0, share[11:0]};
        end
        if (upper_valid && !entries_over) begin
          entries_high <= entries_high + {6'd0, share_upper} + {10'd0, low_carry};
        end
        entries_over <= over_now;
      end

      // The flags trail the count by one cycle, and collected rises one
      // cycle after the upper part, so all are final together.
      blocks_some <= !((entries_high == '0) && (entries_low == ENTRY_BIAS)) && !over_now && !range_over;

      if (collecting && (beats_left == '0) && !count_valid && !sum_valid && !share_valid && !upper_valid) begin
        collecting     <= 1'b0;
        collected_held <= 1'b1;
      end
      if (generate_start) begin
        collected_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    count_high <= {beat_word[7:0], beat_word[15:8]};
    count_low  <= {beat_word[23:16], beat_word[31:24]};
    sum_high   <= count_high;
    share_upper <= share[16:12];
    sum        <= {1'b0, count_high} + {1'b0, count_low};
    if (sum[16]) begin
      share <= {1'b0, sum_high} + 17'd2;
    end else if (sum != '0) begin
      share <= {1'b0, sum_high} + 17'd1;
    end else begin
      share <= {1'b0, sum_high};
    end
  end

  // ==========================================================================
  // Descriptor range check
  // ==========================================================================

  // A descriptor's LBA arrives in bytes 8 to 15 of the beat before its count,
  // so it is held from one list beat to the next. LBA + count can pass 2^48
  // only when LBA bits 47:32 are all ones, and then the 32-bit sum is checked
  // in two 16-bit halves whose flags meet count_valid one cycle later.
  logic [31:0] descriptor_lba_low;
  logic        descriptor_lba_outside;
  logic        descriptor_lba_top;
  logic [31:0] beat_count;
  logic [16:0] range_sum_low;
  logic [16:0] range_sum_high;
  logic        check_outside;
  logic        check_top;
  logic        check_carry;
  logic        check_low_some;
  logic        check_above;
  logic        check_exact;
  logic        check_below;
  logic        range_past;

  assign beat_count     = {beat_word[7:0], beat_word[15:8], beat_word[23:16], beat_word[31:24]};
  assign range_sum_low  = {1'b0, descriptor_lba_low[15:0]} + {1'b0, beat_count[15:0]};
  assign range_sum_high = {1'b0, descriptor_lba_low[31:16]} + {1'b0, beat_count[31:16]};

  always_ff @(posedge clk) begin
    if (list_beat) begin
      descriptor_lba_outside <= beat_lba_word[15:0] != '0;
      descriptor_lba_top     <= beat_lba_word[31:16] == 16'hFFFF;
      descriptor_lba_low     <= {beat_lba_word[39:32], beat_lba_word[47:40], beat_lba_word[55:48], beat_lba_word[63:56]};
    end
    check_outside  <= descriptor_lba_outside && (beat_count != '0);
    check_top      <= descriptor_lba_top;
    check_carry    <= range_sum_low[16];
    check_low_some <= range_sum_low[15:0] != '0;
    check_above    <= range_sum_high[16] && (range_sum_high[15:0] != '0);
    check_exact    <= range_sum_high[16] && (range_sum_high[15:0] == '0);
    check_below    <= !range_sum_high[16] && (range_sum_high[15:0] == 16'hFFFF);
  end

  // LBA + count above 2^48
  assign range_past = check_outside
                      || (check_top && (check_above
                                        || (check_exact && (check_carry || check_low_some))
                                        || (check_below && check_carry && check_low_some)));

  // The flag is final long before collected, which waits for the count
  // pipeline, so blocks_some is cleared in time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_over <= 1'b0;
    end else if (start_held) begin
      range_over <= 1'b0;
    end else if (count_valid && range_past) begin
      range_over <= 1'b1;
    end
  end

  // ==========================================================================
  // Entry generation
  // ==========================================================================

  typedef enum logic [2:0] {
    EMIT_IDLE,
    EMIT_READ,
    EMIT_WAIT,
    EMIT_RANGE,
    EMIT_PAD
  } emit_state_e;

  emit_state_e emit_state;
  logic [9:0]  words_left;
  logic        words_some;
  logic [9:0]  word_index;
  logic [21:0] entries_left;
  logic        entries_done;
  logic [47:0] range_lba;
  logic [15:0] range_high;
  logic [15:0] range_low;
  logic        range_large;
  logic        range_some;
  logic [31:0] word_count;
  logic        word_is_lba;
  logic        word_is_count;
  logic        entry_load;
  logic        range_emit;
  logic        pad_emit;

  assign read_valid    = (emit_state == EMIT_READ) && words_some;
  assign word_is_lba   = word_index[0] && (word_index[9:1] < {1'b0, descriptors});
  assign word_is_count = !word_index[0] && (word_index != '0) && (word_index[9:1] <= {1'b0, descriptors});
  assign word_count    = {word_data[7:0], word_data[15:8], word_data[23:16], word_data[31:24]};

  // entries leave from an output register
  assign entry_load = !entry_valid || entry_ready;
  assign range_emit = (emit_state == EMIT_RANGE) && range_some && !entries_done && entry_load;
  assign pad_emit   = (emit_state == EMIT_PAD) && !entries_done && entry_load;

  // Descriptor fields are big-endian, and each word holds bytes 8w to 8w+7.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_state   <= EMIT_IDLE;
      words_left   <= '0;
      words_some   <= 1'b0;
      word_index   <= '0;
      entries_left <= '0;
      entries_done <= 1'b1;
      range_high   <= '0;
      range_low    <= '0;
      range_large  <= 1'b0;
      range_some   <= 1'b0;
      entry_valid  <= 1'b0;
    end else begin
      case (emit_state)
        EMIT_IDLE: begin
          if (generate_start) begin
            words_left   <= {list_beats, 1'b0};
            words_some   <= list_beats != '0;
            word_index   <= '0;
            entries_left <= {blocks[15:0], 6'd0};
            entries_done <= blocks[15:0] == '0;
            emit_state   <= EMIT_READ;
          end
        end

        EMIT_READ: begin
          if (!words_some) begin
            emit_state <= EMIT_PAD;
          end else if (read_ready) begin
            words_left <= words_left - 1'b1;
            words_some <= words_left != 10'd1;
            emit_state <= EMIT_WAIT;
          end
        end

        EMIT_WAIT: begin
          if (word_valid) begin
            word_index <= word_index + 1'b1;
            if (word_is_count) begin
              range_high  <= word_count[31:16];
              range_low   <= word_count[15:0];
              range_large <= word_count[31:16] != '0;
              range_some  <= word_count != '0;
              emit_state  <= EMIT_RANGE;
            end else begin
              emit_state <= EMIT_READ;
            end
          end
        end

        EMIT_RANGE: begin
          if (!range_some || entries_done) begin
            emit_state <= EMIT_READ;
          end
        end

        EMIT_PAD: begin
          if (entries_done) begin
            emit_state <= EMIT_IDLE;
          end
        end

        default: begin
          emit_state <= EMIT_IDLE;
        end
      endcase

      // A full chunk of 65535 blocks leaves count - 65535, which is
      // (high - 1) * 65536 + low + 1 unless low + 1 carries.
      if (range_emit) begin
        range_low   <= range_low + 1'b1;
        range_large <= (range_low == 16'hFFFF) || (range_high != 16'd1);
        range_some  <= range_large;
        if (range_low != 16'hFFFF) begin
          range_high <= range_high - 1'b1;
        end
      end

      if (range_emit || pad_emit) begin
        entries_left <= entries_left - 1'b1;
        entries_done <= entries_left == 22'd1;
      end

      if (range_emit || pad_emit) begin
        entry_valid <= 1'b1;
      end else if (entry_ready) begin
        entry_valid <= 1'b0;
      end

      // A DSM command that ended early can leave the emitter mid-list, so
      // the next list restarts it.
      if (start_held) begin
        emit_state  <= EMIT_IDLE;
        entry_valid <= 1'b0;
      end
    end
  end

  // The next LBA is only used after a full chunk, so the step is always
  // 65535: the low part wraps down by one and the carry moves up through
  // two 16-bit parts. LBA bytes 0 and 1 are zero here, because a list with
  // an LBA from 2^48 up ends before its entries are generated.
  always_ff @(posedge clk) begin
    if ((emit_state == EMIT_WAIT) && word_valid && word_is_lba) begin
      range_lba <= {word_data[23:16], word_data[31:24], word_data[39:32],
                    word_data[47:40], word_data[55:48], word_data[63:56]};
    end
    if (range_emit) begin
      range_lba[15:0] <= range_lba[15:0] - 1'b1;
      if (range_lba[15:0] != '0) begin
        range_lba[31:16] <= range_lba[31:16] + 1'b1;
      end
      if ((range_lba[15:0] != '0) && (range_lba[31:16] == 16'hFFFF)) begin
        range_lba[47:32] <= range_lba[47:32] + 1'b1;
      end
    end
    if (range_emit) begin
      entry_data <= {range_large ? 16'hFFFF : range_low, range_lba};
    end else if (pad_emit) begin
      entry_data <= '0;
    end
  end

endmodule
