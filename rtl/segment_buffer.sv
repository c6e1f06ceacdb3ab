// ============================================================================
// segment_buffer.sv : port data segments, bank arbitration, host flow
// ============================================================================

module segment_buffer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // segment binding
  input  logic               bind_valid,
  input  logic               bind_segment,
  input  logic [4:0]         bind_slot,
  input  logic [15:0]        bind_stream,
  input  logic               bind_to_drive,
  input  logic [22:0]        bind_words,
  output logic [1:0]         segment_busy,
  output logic [1:0][4:0]    segment_slot,
  output logic [1:0]         segment_to_drive,

  // completion deferred until the segment is released
  input  logic [1:0]         segment_complete,
  input  logic [1:0]         segment_abort,
  input  logic [1:0][1:0]    segment_code,
  output logic [1:0]         segment_finish,
  output logic [1:0][4:0]    segment_finish_slot,
  output logic [1:0][1:0]    segment_finish_code,

  // drive side
  input  logic               drive_write_valid,
  output logic [1:0]         drive_write_room,
  input  logic               drive_write_segment,
  input  logic [63:0]        drive_write_data,
  input  logic               drive_read_valid,
  output logic               drive_read_ready,
  input  logic               drive_read_segment,
  input  logic [1:0]         drive_read_tag,
  output logic               drive_return_valid,
  output logic [1:0]         drive_return_tag,
  output logic [63:0]        drive_return_data,

  // host write data
  input  logic               wr_valid,
  output logic               wr_ready,
  input  logic [127:0]       wr_data,
  input  logic [4:0]         wr_slot,

  // data-out packet requests
  output logic               dreq_valid,
  input  logic               dreq_ready,
  output logic [15:0]        dreq_stream,
  output logic [4:0]         dreq_slot,
  output logic [2:0]         dreq_count,

  // host read data
  output logic               rd_valid,
  input  logic               rd_ready,
  output logic [127:0]       rd_data,
  output logic [15:0]        rd_stream,
  output logic               rd_last,

  // data-in packet announcements
  output logic               ireq_valid,
  input  logic               ireq_ready,
  output logic [15:0]        ireq_stream,
  output logic [2:0]         ireq_count
);

  localparam int QUEUE_CREDITS = 5;

  // ==========================================================================
  // Segment state
  // ==========================================================================

  // A segment is a ring of 512 words. fill counts the drive's writes and
  // drain the issued reads, both modulo 1024. level holds the words in the
  // ring, written by either side and not yet read.
  // host_left:   words the host side has yet to request or to be announced
  // drive_left:  words the drive side has yet to read or to write
  // outstanding: words requested and not yet written, or announced and not
  //              yet taken on rd
  // packets:     requested packets not yet read by the drive, or complete
  //              packets not yet announced
  // drive_none and drive_one are drive_left == 0 and == 1, kept as flops
  // beside every write of it, because the compares would otherwise share the
  // borrow chain of its decrement
  logic [1:0]  busy;
  logic [1:0]  to_drive;
  logic [1:0]  aborted;
  logic [1:0]  completed;
  logic [1:0]  code [2];
  logic [4:0]  slot [2];
  logic [15:0] stream [2];
  logic [9:0]  fill [2];
  logic [9:0]  drain [2];
  logic [9:0]  arrive [2];
  logic [22:0] host_left [2];
  logic [22:0] drive_left [2];
  logic [1:0]  drive_none;
  logic [1:0]  drive_one;
  logic [9:0]  outstanding [2];
  logic [2:0]  packets [2];
  logic [9:0]  level [2];
  logic [1:0]  level_some;
  logic [1:0]  level_ready;

  logic [1:0]  request_pending;
  logic [1:0]  release_now;

  // A segment with a request still to be booked is never released.
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      if (to_drive[index]) begin
        if (aborted[index]) begin
          release_now[index] = busy[index] && (outstanding[index] == '0) && !request_pending[index];
        end else begin
          release_now[index] = busy[index] && drive_none[index];
        end
      end else begin
        release_now[index] = busy[index] && (outstanding[index] == '0) && !request_pending[index]
                             && (aborted[index] || (host_left[index] == '0));
      end
      segment_slot[index] = slot[index];
    end
  end

  assign segment_busy     = busy;
  assign segment_to_drive = to_drive;

  // ==========================================================================
  // Bank requests
  // ==========================================================================

  function automatic logic [3:0] pair_banks(input logic pair);
    return pair ? 4'b1100 : 4'b0011;
  endfunction

  function automatic logic [1:0] pair_bit(input logic pair);
    return pair ? 2'b10 : 2'b01;
  endfunction

  // Drive write. A word whose pair the host read claims is held for one
  // cycle and then written ahead of every other access. A drive that fills
  // the ring changes pair every two words and the host every beat, so
  // without the hold the two lock into one host beat in two cycles.
  logic       drive_write_ready;
  logic       rx_grant;
  logic       rx_hold;
  logic       rx_direct;
  logic [1:0] rx_bank;
  logic [3:0] rx_banks;
  logic [7:0] rx_address;
  logic       held_valid;
  logic [1:0] held_bank;
  logic [7:0] held_address;
  logic [3:0] held_banks;
  logic [3:0] direct_banks;
  logic [1:0] read_claim;
  logic       hr_request;
  logic       hr_pair;

  // The room of both rings goes to the protocol engine, which selects it
  // with its own copy of the segment, so the selection does not run out to
  // the segment buffer and back. A held word is the one that arrived last,
  // so its bank differs from the next bank of its own ring, but the other
  // ring could want the same bank and is given no room for that cycle.
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      drive_write_room[index] = !level[index][9] && !(held_valid && (held_address[7] != 1'(index)));
    end
  end

  // The claim is taken from registered state alone. A read that the held
  // word blocks anyway makes no claim, so the next word is not held onto
  // the pair that the read tries again.
  assign read_claim = (hr_request && !(held_valid && (held_bank[1] == hr_pair))) ? pair_bit(hr_pair) : 2'b00;

  assign drive_write_ready = drive_write_room[drive_write_segment];
  assign rx_grant          = drive_write_valid && drive_write_ready;
  assign rx_bank           = fill[drive_write_segment][1:0];
  assign rx_address        = {drive_write_segment, fill[drive_write_segment][8:2]};
  assign rx_hold           = rx_grant && read_claim[rx_bank[1]];
  assign rx_direct         = rx_grant && !read_claim[rx_bank[1]];
  assign held_banks        = held_valid ? (4'b0001 << held_bank) : 4'b0000;
  assign direct_banks      = rx_direct ? (4'b0001 << rx_bank) : 4'b0000;
  assign rx_banks          = direct_banks | held_banks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= rx_hold;
    end
  end

  always_ff @(posedge clk) begin
    held_bank    <= rx_bank;
    held_address <= rx_address;
  end

  // The head of the host write skid takes its pair ahead of a drive read on
  // every second contest. A drive read that chases the arrival point moves
  // to the other pair every two words and the host every beat, so with the
  // drive always first the two lock into one host beat in two cycles.
  logic       write_first;
  logic       write_contest;
  logic [1:0] write_claim;

  // Drive read. The host side is kept off the bank of a read that has data,
  // even when a drive write takes that bank first, so the two drive grants
  // do not sit in series ahead of the host arbitration.
  logic       dr_claim;
  logic       dr_grant;
  logic [1:0] dr_bank;
  logic [3:0] dr_banks;
  logic [7:0] dr_address;

  assign dr_bank          = drain[drive_read_segment][1:0];
  assign dr_address       = {drive_read_segment, drain[drive_read_segment][8:2]};
  assign dr_claim         = drive_read_valid && level_ready[drive_read_segment] && !write_claim[dr_bank[1]];
  assign drive_read_ready = level_ready[drive_read_segment] && !rx_banks[dr_bank] && !write_claim[dr_bank[1]];
  assign dr_grant         = drive_read_valid && drive_read_ready;
  assign dr_banks         = dr_claim ? (4'b0001 << dr_bank) : 4'b0000;

  // host read, one bank pair
  logic       reader_active;
  logic       reader_segment;
  logic [9:0] reader_left;
  logic [2:0] rd_credits;
  logic       hr_grant;
  logic       hr_last;
  logic [7:0] hr_address;

  assign hr_request = reader_active && (rd_credits < 3'(QUEUE_CREDITS));
  assign hr_pair    = drain[reader_segment][1];
  assign hr_address = {reader_segment, drain[reader_segment][8:2]};
  assign hr_last    = (drain[reader_segment][6:1] == 6'h3F) || (reader_left[9:1] <= 9'd1);

  // Host write skid, a ring of two entries with its head at skid_head. A
  // beat stays where it arrived, so a grant moves only the pointer.
  logic         skid_valid [2];
  logic         skid_drop [2];
  logic         skid_pair [2];
  logic [7:0]   skid_address [2];
  logic [127:0] skid_data [2];
  logic         skid_head;
  logic         head_valid;
  logic         head_drop;
  logic         head_pair;
  logic [7:0]   head_address;
  logic         second_valid;
  logic         second_drop;
  logic         second_pair;
  logic [7:0]   second_address;
  logic         head_grant;
  logic         second_grant;
  logic         host_read_first;
  logic         host_conflict;
  logic [1:0]   sata_pairs;
  logic [3:0]   option_read;
  logic [3:0]   option_head;
  logic [3:0]   option_second;
  logic [3:0]   option_conflict;
  logic [3:0]   option_read_banks [4];
  logic [3:0]   option_write_banks [4];
  logic [3:0]   host_read_banks;
  logic [3:0]   host_write_banks;

  assign write_claim   = (head_valid && !head_drop && write_first) ? pair_bit(head_pair) : 2'b00;
  assign write_contest = drive_read_valid && level_ready[drive_read_segment] && head_valid && !head_drop
                         && (dr_bank[1] == head_pair);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_first <= 1'b0;
    end else if (write_contest) begin
      write_first <= !write_first;
    end
  end

  assign head_valid     = skid_valid[skid_head];
  assign head_drop      = skid_drop[skid_head];
  assign head_pair      = skid_pair[skid_head];
  assign head_address   = skid_address[skid_head];
  assign second_valid   = skid_valid[!skid_head];
  assign second_drop    = skid_drop[!skid_head];
  assign second_pair    = skid_pair[!skid_head];
  assign second_address = skid_address[!skid_head];

  // A rotating priority between host read and host write stops either from
  // starving the other when both stream on alternating pairs. The drive
  // requests arrive late, so the host grants are formed from registered
  // state for each of the four patterns of pairs that the SATA side can
  // take, and the pattern only selects one of them.
  assign sata_pairs = (rx_direct ? pair_bit(rx_bank[1]) : 2'b00) | (held_valid ? pair_bit(held_bank[1]) : 2'b00)
                      | (dr_claim ? pair_bit(dr_bank[1]) : 2'b00);

  always_comb begin
    for (int pattern = 0; pattern < 4; pattern++) begin
      logic [1:0] pair_taken;
      logic       head_fits;
      logic       read_fits;
      logic       conflict;
      logic       read_grant;
      logic       head_win;
      logic       second_win;

      pair_taken = 2'(pattern);
      head_fits  = head_valid && (head_drop || !pair_taken[head_pair]);
      read_fits  = hr_request && !pair_taken[hr_pair];
      conflict   = head_fits && read_fits && !head_drop && (head_pair == hr_pair);
      read_grant = read_fits && !(conflict && !host_read_first);
      head_win   = head_fits && !(conflict && host_read_first);
      pair_taken = pair_taken | (read_grant ? pair_bit(hr_pair) : 2'b00)
                   | ((head_win && !head_drop) ? pair_bit(head_pair) : 2'b00);
      second_win = head_win && second_valid && (second_drop || !pair_taken[second_pair]);

      option_read[pattern]        = read_grant;
      option_head[pattern]        = head_win;
      option_second[pattern]      = second_win;
      option_conflict[pattern]    = conflict;
      option_read_banks[pattern]  = read_grant ? pair_banks(hr_pair) : 4'b0000;
      option_write_banks[pattern] = ((head_win && !head_drop) ? pair_banks(head_pair) : 4'b0000)
                                    | ((second_win && !second_drop) ? pair_banks(second_pair) : 4'b0000);
    end
  end

  assign hr_grant         = option_read[sata_pairs];
  assign head_grant       = option_head[sata_pairs];
  assign second_grant     = option_second[sata_pairs];
  assign host_conflict    = option_conflict[sata_pairs];
  assign host_read_banks  = option_read_banks[sata_pairs];
  assign host_write_banks = option_write_banks[sata_pairs];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read_first <= 1'b0;
    end else if (host_conflict) begin
      host_read_first <= !host_read_first;
    end
  end

  // The source of a host access to a pair follows from registered state
  // alone, because a pair has at most one host grant. The head writes its
  // pair unless the read holds the turn on it, and the second entry writes
  // only a pair that neither the head nor the read takes.
  logic [1:0] head_on_pair;
  logic [1:0] read_on_pair;
  logic [1:0] write_entry;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      head_on_pair[pair] = head_valid && !head_drop && (head_pair == 1'(pair));
      read_on_pair[pair] = hr_request && (hr_pair == 1'(pair)) && !(head_on_pair[pair] && !host_read_first);
      write_entry[pair]  = head_on_pair[pair] ? skid_head : !skid_head;
    end
  end

  // ==========================================================================
  // Bank staging and macros
  // ==========================================================================

  logic [3:0]  stage_enable;
  logic [3:0]  stage_write;
  logic [7:0]  stage_address [4];
  logic [63:0] stage_data [4];
  logic [3:0]  write_banks;
  logic [63:0] bank_read_data [4];
  logic [63:0] bank_capture [4];
  logic [3:0]  stage_clk;
  logic [3:0]  stage_drive;
  logic [63:0] drive_word;
  logic        drive_clk;

  assign write_banks = rx_banks | host_write_banks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_enable <= '0;
      stage_write  <= '0;
      stage_drive  <= '0;
    end else begin
      stage_enable <= rx_banks | dr_banks | host_read_banks | host_write_banks;
      stage_write  <= write_banks;
      stage_drive  <= direct_banks;
    end
  end

  // The drive word has its own staging register, shared by the four banks,
  // and a registered select behind it. The drive grant then reaches only the
  // gate and four flops instead of the select of every staged data bit.
  clock_gate u_drive_gate (
    .clk         (clk),
    .enable      (rx_grant),
    .test_enable (scan_en),
    .gated_clk   (drive_clk)
  );

  always_ff @(posedge drive_clk) begin
    drive_word <= drive_write_data;
  end

  // A drive read that loses its bank to a drive write leaves dr_banks set,
  // which is harmless because the write comes first in every selection.
  for (genvar bank = 0; bank < 4; bank++) begin : g_stage
    logic [7:0]  address;
    logic [63:0] write_word;
    logic [63:0] capture;

    always_ff @(posedge clk) begin
      if (held_banks[bank]) begin
        address <= held_address;
      end else if (direct_banks[bank]) begin
        address <= rx_address;
      end else if (dr_banks[bank]) begin
        address <= dr_address;
      end else if (read_on_pair[bank/2]) begin
        address <= hr_address;
      end else if (head_on_pair[bank/2]) begin
        address <= head_address;
      end else begin
        address <= second_address;
      end
    end

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (host_write_banks[bank] || held_banks[bank]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[bank])
    );

    // The bank selects its skid entry directly, with no head multiplexer.
    // A held word is still in drive_word during its hold and is staged
    // here, since the host cannot write a pair of which it takes a bank.
    always_ff @(posedge stage_clk[bank]) begin
      if (held_banks[bank]) begin
        write_word <= drive_word;
      end else if (write_entry[bank/2]) begin
        write_word <= skid_data[1][64*(bank%2) +: 64];
      end else begin
        write_word <= skid_data[0][64*(bank%2) +: 64];
      end
    end

    // read data is captured at the macro pins with nothing in between
    always_ff @(posedge clk) begin
      capture <= bank_read_data[bank];
    end

    assign stage_address[bank] = address;
    assign stage_data[bank]    = stage_drive[bank] ? drive_word : write_word;
    assign bank_capture[bank]  = capture;
  end

  sram_256x64 u_bank0 (
    .clk        (clk),
    .enable     (stage_enable[0]),
    .write      (stage_write[0]),
    .address    (stage_address[0]),
    .write_data (stage_data[0]),
    .read_data  (bank_read_data[0])
  );

  sram_256x64 u_bank1 (
    .clk        (clk),
    .enable     (stage_enable[1]),
    .write      (stage_write[1]),
    .address    (stage_address[1]),
    .write_data (stage_data[1]),
    .read_data  (bank_read_data[1])
  );

  sram_256x64 u_bank2 (
    .clk        (clk),
    .enable     (stage_enable[2]),
    .write      (stage_write[2]),
    .address    (stage_address[2]),
    .write_data (stage_data[2]),
    .read_data  (bank_read_data[2])
  );

  sram_256x64 u_bank3 (
    .clk        (clk),
    .enable     (stage_enable[3]),
    .write      (stage_write[3]),
    .address    (stage_address[3]),
    .write_data (stage_data[3]),
    .read_data  (bank_read_data[3])
  );

  // ==========================================================================
  // Read return
  // ==========================================================================

  // staging, macro access and capture: three stages from grant to data
  logic [2:0] dr_track;
  logic [1:0] dr_track_bank [3];
  logic [1:0] dr_track_tag [3];
  logic [2:0] hr_track;
  logic       hr_track_pair [3];
  logic       hr_track_segment [3];
  logic       hr_track_last [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dr_track <= '0;
      hr_track <= '0;
    end else begin
      dr_track <= {dr_track[1:0], dr_grant};
      hr_track <= {hr_track[1:0], hr_grant};
    end
  end

  always_ff @(posedge clk) begin
    dr_track_bank[0]    <= dr_bank;
    dr_track_tag[0]     <= drive_read_tag;
    hr_track_pair[0]    <= hr_pair;
    hr_track_segment[0] <= reader_segment;
    hr_track_last[0]    <= hr_last;
    for (int stage = 1; stage < 3; stage++) begin
      dr_track_bank[stage]    <= dr_track_bank[stage-1];
      dr_track_tag[stage]     <= dr_track_tag[stage-1];
      hr_track_pair[stage]    <= hr_track_pair[stage-1];
      hr_track_segment[stage] <= hr_track_segment[stage-1];
      hr_track_last[stage]    <= hr_track_last[stage-1];
    end
  end

  assign drive_return_valid = dr_track[2];
  assign drive_return_tag   = dr_track_tag[2];
  assign drive_return_data  = bank_capture[dr_track_bank[2]];

  // host read queue
  logic         rd_push;
  logic [129:0] rd_push_data;
  logic [129:0] rd_out;
  logic         rd_segment;
  logic         rd_take;

  assign rd_push      = hr_track[2];
  assign rd_push_data = hr_track_pair[2]
                      ? {hr_track_segment[2], hr_track_last[2], bank_capture[3], bank_capture[2]}
                      : {hr_track_segment[2], hr_track_last[2], bank_capture[1], bank_capture[0]};

  beat_queue #(
    .WIDTH (130),
    .DEPTH (4)
  ) u_rd_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (rd_push),
    .push_data (rd_push_data),
    .out_valid (rd_valid),
    .out_ready (rd_ready),
    .out_data  (rd_out)
  );

  assign rd_segment = rd_out[129];
  assign rd_last    = rd_out[128];
  assign rd_data    = rd_out[127:0];
  assign rd_stream  = stream[rd_segment];
  assign rd_take    = rd_valid && rd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_credits <= '0;
    end else begin
      rd_credits <= rd_credits + {2'd0, hr_grant} - {2'd0, rd_take};
    end
  end

  // ==========================================================================
  // Announcements and reader
  // ==========================================================================

  logic [10:0] announce_entry [8];
  logic [2:0]  announce_head;
  logic [2:0]  announce_tail;
  logic [3:0]  announce_count;
  logic        announce_push;
  logic        announce_pop;
  logic [9:0]  announce_words;
  logic        announce_segment;

  assign announce_pop = !reader_active && (announce_count != '0);

  always_ff @(posedge clk) begin
    if (announce_push) begin
      announce_entry[announce_tail] <= {announce_segment, announce_words};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      announce_head  <= '0;
      announce_tail  <= '0;
      announce_count <= '0;
      reader_active  <= 1'b0;
      reader_segment <= 1'b0;
      reader_left    <= '0;
    end else begin
      if (announce_push) begin
        announce_tail <= announce_tail + 1'b1;
      end
      if (announce_pop) begin
        announce_head <= announce_head + 1'b1;
      end
      announce_count <= announce_count + {3'd0, announce_push} - {3'd0, announce_pop};

      if (announce_pop) begin
        reader_active  <= 1'b1;
        reader_segment <= announce_entry[announce_head][10];
        reader_left    <= announce_entry[announce_head][9:0];
      end else if (hr_grant) begin
        reader_left <= reader_left - 10'd2;
        if (reader_left[9:1] <= 9'd1) begin
          reader_active <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Packet requests and announcements
  // ==========================================================================

  logic [2:0] host_packets [2];
  logic [1:0] dreq_candidate;
  logic [1:0] ireq_candidate;
  logic       request_turn;
  logic       dreq_load;
  logic       dreq_segment;
  logic [2:0] dreq_next_count;
  logic [9:0] dreq_words;
  logic       ireq_load;
  logic       ireq_segment;
  logic [9:0] ireq_words;
  logic       dreq_booking;
  logic       dreq_booking_segment;
  logic [9:0] dreq_booking_words;
  logic       ireq_booking;
  logic       ireq_booking_segment;
  logic [9:0] ireq_booking_words;

  // host_packets is the packet count left in the transfer, 5 for more than 4
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      if (host_left[index] > 23'd512) begin
        host_packets[index] = 3'd5;
      end else begin
        host_packets[index] = host_left[index][9:7] + {2'd0, host_left[index][6:0] != '0};
      end
      dreq_candidate[index] = busy[index] && to_drive[index] && !aborted[index]
                              && (host_left[index] != '0) && (packets[index] != 3'd4);
      ireq_candidate[index] = busy[index] && !to_drive[index] && !aborted[index]
                              && (packets[index] != '0);
    end
  end

  always_comb begin
    logic [2:0] room;

    dreq_segment = dreq_candidate[request_turn] ? request_turn : !request_turn;
    dreq_load    = !dreq_valid && (dreq_candidate != '0);
    room         = 3'd4 - packets[dreq_segment];
    if (room < host_packets[dreq_segment]) begin
      dreq_next_count = room;
      dreq_words      = {room[2:0], 7'd0};
    end else begin
      dreq_next_count = host_packets[dreq_segment];
      dreq_words      = host_left[dreq_segment][9:0];
    end

    ireq_segment = ireq_candidate[request_turn] ? request_turn : !request_turn;
    ireq_load    = !ireq_valid && (ireq_candidate != '0) && (announce_count != 4'd8);
    if (packets[ireq_segment] == host_packets[ireq_segment]) begin
      ireq_words = host_left[ireq_segment][9:0];
    end else begin
      ireq_words = {packets[ireq_segment], 7'd0};
    end
  end

  assign announce_push    = ireq_load;
  assign announce_words   = ireq_words;
  assign announce_segment = ireq_segment;

  // A request is booked against its segment in the next cycle, while its
  // valid blocks the following request. The count stays in dreq_count or
  // ireq_count until then.
  always_ff @(posedge clk) begin
    dreq_booking_segment <= dreq_segment;
    dreq_booking_words   <= dreq_words;
    ireq_booking_segment <= ireq_segment;
    ireq_booking_words   <= ireq_words;
  end

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      request_pending[index] = (dreq_booking && (dreq_booking_segment == 1'(index)))
                               || (ireq_booking && (ireq_booking_segment == 1'(index)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_turn <= 1'b0;
      dreq_valid   <= 1'b0;
      dreq_stream  <= '0;
      dreq_slot    <= '0;
      dreq_count   <= '0;
      ireq_valid   <= 1'b0;
      ireq_stream  <= '0;
      ireq_count   <= '0;
      dreq_booking <= 1'b0;
      ireq_booking <= 1'b0;
    end else begin
      request_turn <= !request_turn;
      dreq_booking <= dreq_load;
      ireq_booking <= ireq_load;
      if (dreq_load) begin
        dreq_valid  <= 1'b1;
        dreq_stream <= stream[dreq_segment];
        dreq_slot   <= slot[dreq_segment];
        dreq_count  <= dreq_next_count;
      end else if (dreq_ready) begin
        dreq_valid <= 1'b0;
      end
      if (ireq_load) begin
        ireq_valid  <= 1'b1;
        ireq_stream <= stream[ireq_segment];
        ireq_count  <= packets[ireq_segment];
      end else if (ireq_ready) begin
        ireq_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Host write skid
  // ==========================================================================

  logic [1:0] wr_match;
  logic       wr_take;
  logic       wr_segment;
  logic       arrival_slot;
  logic       arrival_drop;
  logic       arrival_pair;
  logic [7:0] arrival_address;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      wr_match[index] = busy[index] && to_drive[index] && (slot[index] == wr_slot);
    end
  end

  assign wr_take         = wr_valid && wr_ready;
  assign wr_segment      = wr_match[1];
  assign arrival_drop    = wr_match == '0;
  assign arrival_pair    = arrive[wr_segment][1];
  assign arrival_address = {wr_segment, arrive[wr_segment][8:2]};

  // A beat is taken only while the second entry is empty, so it lands behind
  // the head, or at the head of an empty ring.
  assign arrival_slot = head_valid ? !skid_head : skid_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid[0] <= 1'b0;
      skid_valid[1] <= 1'b0;
      skid_head     <= 1'b0;
      wr_ready      <= 1'b0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (wr_take && (arrival_slot == 1'(index))) begin
          skid_valid[index] <= 1'b1;
        end else if ((head_grant && (skid_head == 1'(index))) || (second_grant && (skid_head != 1'(index)))) begin
          skid_valid[index] <= 1'b0;
        end
      end
      if (head_grant && !second_grant) begin
        skid_head <= !skid_head;
      end
      wr_ready <= head_grant || !(second_valid || (head_valid && wr_take));
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (wr_take && (arrival_slot == 1'(index))) begin
        skid_drop[index]    <= arrival_drop;
        skid_pair[index]    <= arrival_pair;
        skid_address[index] <= arrival_address;
        skid_data[index]    <= wr_data;
      end
    end
  end

  // ==========================================================================
  // Segment counters
  // ==========================================================================

  logic [1:0] bind_here;
  logic [1:0] rx_here;
  logic [1:0] dr_here;
  logic [1:0] hr_here;
  logic [1:0] delivered_here;
  logic [2:0] commit_words [2];
  logic [2:0] committed [2];
  logic [1:0] drain_step [2];
  logic [9:0] drain_next [2];
  logic [9:0] level_base [2];
  logic [9:0] level_next [2];
  logic [3:0] level_low [2];
  logic [1:0] level_none;
  logic [9:0] words_added [2];
  logic [2:0] words_removed [2];
  logic [9:0] outstanding_booked [2];
  logic [2:0] packets_added [2];
  logic [2:0] packets_removed [2];

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      bind_here[index]      = bind_valid && (bind_segment == 1'(index));
      rx_here[index]        = rx_grant && (drive_write_segment == 1'(index));
      dr_here[index]        = dr_grant && (drive_read_segment == 1'(index));
      hr_here[index]        = hr_grant && (reader_segment == 1'(index));
      delivered_here[index] = rd_take && (rd_segment == 1'(index));
      commit_words[index]   = '0;
      if (head_grant && !head_drop && (head_address[7] == 1'(index))) begin
        commit_words[index] = commit_words[index] + 3'd2;
      end
      if (second_grant && !second_drop && (second_address[7] == 1'(index))) begin
        commit_words[index] = commit_words[index] + 3'd2;
      end

      words_added[index] = '0;
      if (dreq_booking && (dreq_booking_segment == 1'(index))) begin
        words_added[index] = dreq_booking_words;
      end
      if (ireq_booking && (ireq_booking_segment == 1'(index))) begin
        words_added[index] = ireq_booking_words;
      end
      words_removed[index] = committed[index] + {1'b0, delivered_here[index], 1'b0};

      // Host commits enter the level one cycle late, from committed, so the
      // host arbitration stays out of the level adder. level_ready adds them
      // back for the drive read, so a committed word is readable in the next
      // cycle as before. The drive and host grants arrive late, so every
      // result of their step of -3 to 1 is formed ahead and they only select.
      drain_step[index] = {hr_here[index], dr_here[index]};
      // The ring empties only from a base of 0 to 3 by the opposite step,
      // and the level never exceeds the ring, so the step cannot wrap it.
      level_base[index] = level[index] + {7'd0, committed[index]};
      for (int value = 0; value < 4; value++) begin
        level_low[index][value] = level_base[index] == 10'(value);
      end
      case ({hr_here[index], dr_here[index], rx_here[index]})
        3'b001: begin
          level_next[index] = level_base[index] + 10'd1;
          level_none[index] = 1'b0;
        end
        3'b000, 3'b011: begin
          level_next[index] = level_base[index];
          level_none[index] = level_low[index][0];
        end
        3'b010, 3'b101: begin
          level_next[index] = level_base[index] - 10'd1;
          level_none[index] = level_low[index][1];
        end
        3'b100, 3'b111: begin
          level_next[index] = level_base[index] - 10'd2;
          level_none[index] = level_low[index][2];
        end
        default: begin
          level_next[index] = level_base[index] - 10'd3;
          level_none[index] = level_low[index][3];
        end
      endcase
      case (drain_step[index])
        2'd1: begin
          drain_next[index] = drain[index] + 10'd1;
        end
        2'd2: begin
          drain_next[index] = drain[index] + 10'd2;
        end
        2'd3: begin
          drain_next[index] = drain[index] + 10'd3;
        end
        default: begin
          drain_next[index] = drain[index];
        end
      endcase
      outstanding_booked[index] = outstanding[index] + words_added[index];

      // packets
      packets_added[index]   = '0;
      packets_removed[index] = '0;
      if (to_drive[index]) begin
        if (dreq_booking && (dreq_booking_segment == 1'(index))) begin
          packets_added[index] = dreq_count;
        end
        if (dr_here[index] && ((drain[index][6:0] == 7'h7F) || drive_one[index])) begin
          packets_removed[index] = 3'd1;
        end
      end else begin
        if (rx_here[index] && ((fill[index][6:0] == 7'h7F) || drive_one[index])) begin
          packets_added[index] = 3'd1;
        end
        if (ireq_booking && (ireq_booking_segment == 1'(index))) begin
          packets_removed[index] = ireq_count;
        end
      end
    end
  end

  // Commits are booked against outstanding in the next cycle, which only
  // delays a release by that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed[0] <= '0;
      committed[1] <= '0;
    end else begin
      committed[0] <= commit_words[0];
      committed[1] <= commit_words[1];
    end
  end

  assign level_ready[0] = level_some[0] || (committed[0] != '0);
  assign level_ready[1] = level_some[1] || (committed[1] != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy           <= '0;
      to_drive       <= '0;
      aborted        <= '0;
      completed      <= '0;
      segment_finish <= '0;
      for (int index = 0; index < 2; index++) begin
        code[index]                <= '0;
        slot[index]                <= '0;
        stream[index]              <= '0;
        fill[index]                <= '0;
        drain[index]               <= '0;
        level[index]               <= '0;
        level_some[index]          <= 1'b0;
        arrive[index]              <= '0;
        host_left[index]           <= '0;
        drive_left[index]          <= '0;
        drive_none[index]          <= 1'b1;
        drive_one[index]           <= 1'b0;
        outstanding[index]         <= '0;
        packets[index]             <= '0;
        segment_finish_slot[index] <= '0;
        segment_finish_code[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 2; index++) begin
        // release and deferred completion
        segment_finish[index]      <= release_now[index] && (completed[index] || segment_complete[index]);
        segment_finish_slot[index] <= slot[index];
        segment_finish_code[index] <= completed[index] ? code[index] : segment_code[index];

        if (bind_here[index]) begin
          busy[index]        <= 1'b1;
          to_drive[index]    <= bind_to_drive;
          aborted[index]     <= 1'b0;
          completed[index]   <= 1'b0;
          slot[index]        <= bind_slot;
          stream[index]      <= bind_stream;
          fill[index]        <= '0;
          drain[index]       <= '0;
          level[index]       <= '0;
          level_some[index]  <= 1'b0;
          host_left[index]   <= bind_words;
          drive_left[index]  <= bind_words;
          drive_none[index]  <= bind_words == '0;
          drive_one[index]   <= bind_words == 23'd1;
          outstanding[index] <= '0;
          packets[index]     <= '0;
        end else begin
          if (release_now[index]) begin
            busy[index] <= 1'b0;
          end
          if (segment_complete[index] && !completed[index]) begin
            completed[index] <= 1'b1;
            code[index]      <= segment_code[index];
          end
          if (segment_complete[index] && segment_abort[index]) begin
            aborted[index] <= 1'b1;
          end

          // ring positions
          if (rx_here[index]) begin
            fill[index] <= fill[index] + 10'd1;
          end
          drain[index]      <= drain_next[index];
          level[index]      <= level_next[index];
          level_some[index] <= !level_none[index];
          // arrive is cleared at release rather than at bind, which keeps
          // the bind decision of the protocol engine off its adder
          if (release_now[index]) begin
            arrive[index] <= '0;
          end else if (wr_take && (wr_segment == 1'(index)) && (wr_match != '0)) begin
            arrive[index] <= arrive[index] + 10'd2;
          end

          // transfer progress
          if (rx_here[index] || dr_here[index]) begin
            drive_left[index] <= drive_left[index] - 1'b1;
            drive_none[index] <= drive_one[index];
            drive_one[index]  <= drive_left[index] == 23'd2;
          end
          host_left[index]   <= host_left[index] - {13'd0, words_added[index]};
          outstanding[index] <= outstanding_booked[index] - {7'd0, words_removed[index]};
          packets[index]     <= packets[index] + packets_added[index] - packets_removed[index];
        end
      end
    end
  end

endmodule
