// ============================================================================
// status_builder.sv : Sense IU and Response IU assembly
// ============================================================================

module status_builder
  import satl_pkg::*;
  import command_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // completions from the drive ports
  input  logic         done0_valid,
  output logic         done0_ready,
  input  ata_done_t    done0,
  input  logic         done1_valid,
  output logic         done1_ready,
  input  ata_done_t    done1,

  // UASP tags of completing slots
  output logic [4:0]   lookup_slot0,
  input  logic [15:0]  lookup_tag0,
  output logic [4:0]   lookup_slot1,
  input  logic [15:0]  lookup_tag1,

  // answers from the parser
  input  logic         parse_answer_valid,
  input  logic [15:0]  parse_answer_tag,
  input  answer_e      parse_answer_code,
  output logic         answer_room,

  // answers from the decoders
  input  logic         decode_answer_valid,
  input  logic [15:0]  decode_answer_tag,
  input  answer_e      decode_answer_code,
  input  logic         decode_answer_port,
  input  logic [4:0]   decode_answer_slot,

  // forwarded-command answers
  input  logic         forward_answer_valid,
  output logic         forward_answer_ready,
  input  logic [1:0]   forward_answer_index,
  input  logic [15:0]  forward_answer_tag,
  input  logic [7:0]   forward_answer_status,
  input  logic [3:0]   forward_answer_key,
  input  logic [7:0]   forward_answer_asc,
  input  logic [7:0]   forward_answer_ascq,

  // data-in beats not yet handed to the USB layer
  input  logic         din_busy,
  input  logic [15:0]  din_busy_stream,

  // status IUs
  output logic         sts_valid,
  input  logic         sts_ready,
  output logic [127:0] sts_data,
  output logic [15:0]  sts_stream,
  output logic         sts_last,

  // entry that the IU releases once taken at the pins
  output logic [1:0]   sts_release,
  output logic         sts_forward,
  output logic [4:0]   sts_slot,

  // response data of the microcontroller channel
  input  logic         store_valid,
  output logic         store_done,
  input  logic         store_write,
  input  logic [6:0]   store_address,
  input  logic [63:0]  store_data,
  output logic         store_return,
  output logic [63:0]  store_read_data,

  // context word and UASP tag of each decoded command
  input  logic         decode_write_valid,
  input  logic [5:0]   decode_write_slot,
  input  logic [63:0]  decode_write_context,
  input  logic [15:0]  decode_write_tag,
  input  logic [1:0]   issue_read_request,
  input  logic [4:0]   issue_read_slot0,
  input  logic [4:0]   issue_read_slot1,
  output logic [1:0]   issue_read_grant,
  output logic [1:0]   issue_read_valid,
  output logic [63:0]  issue_read_context,
  output logic [15:0]  issue_read_tag
);

  localparam int COMPLETION_DEPTH = 4;
  localparam int ANSWER_DEPTH     = 8;

  // --------------------------------------------------------------------------
  // Completion intake
  // --------------------------------------------------------------------------

  ata_done_t  done_in [2];
  logic [1:0] done_taken;
  ata_done_t  intake [2];
  logic [4:0] intake_slot [2];
  logic [1:0] intake_valid;
  logic [1:0] intake_good;
  logic [1:0] completion_room;
  logic [1:0] write_request;
  logic [1:0] write_grant;
  logic [1:0] completion_push;

  assign done_in[0]  = done0;
  assign done_in[1]  = done1;
  assign done0_ready = !intake_valid[0];
  assign done1_ready = !intake_valid[1];
  assign done_taken  = {done1_valid && done1_ready, done0_valid && done0_ready};

  for (genvar p = 0; p < 2; p++) begin : g_intake
    logic      gated_clk;
    ata_done_t held;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (done_taken[p]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= done_in[p];
    end

    assign intake[p]      = held;
    assign intake_slot[p] = held.slot;

    // a good completion needs no sense data and skips the memories
    assign intake_good[p]     = (held.kind == END_GOOD);
    assign write_request[p]   = intake_valid[p] && !intake_good[p] && completion_room[p];
    assign completion_push[p] = intake_valid[p] && completion_room[p] && (intake_good[p] || write_grant[p]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        intake_valid[p] <= 1'b0;
      end else if (done_taken[p]) begin
        intake_valid[p] <= 1'b1;
      end else if (completion_push[p]) begin
        intake_valid[p] <= 1'b0;
      end
    end
  end

  assign lookup_slot0 = intake_slot[0];
  assign lookup_slot1 = intake_slot[1];

  // --------------------------------------------------------------------------
  // Sense mapping
  // --------------------------------------------------------------------------

  // The sense word holds the key, ASC, ASCQ, COUNT and DEVICE. The context
  // word of the slot is rewritten with LBA, STATUS and ERROR.
  logic        write_port;
  ata_done_t   write_intake;
  logic [3:0]  mapped_key;
  logic [7:0]  mapped_asc;
  logic [7:0]  mapped_ascq;
  logic        mapped_taskfile;
  logic [63:0] sense_word;
  logic [63:0] completion_word;

  assign write_port   = write_grant[1];
  assign write_intake = intake[write_port];

  always_comb begin
    case (write_intake.kind)
      END_CK_COND: begin
        mapped_key  = 4'h1;
        mapped_asc  = 8'h00;
        mapped_ascq = 8'h1D;
      end
      END_NCQ_ABORT: begin
        mapped_key  = 4'hB;
        mapped_asc  = 8'h47;
        mapped_ascq = 8'h00;
      end
      END_RESET: begin
        mapped_key  = 4'hB;
        mapped_asc  = 8'h29;
        mapped_ascq = 8'h00;
      end
      END_NO_DRIVE: begin
        mapped_key  = 4'h2;
        mapped_asc  = 8'h04;
        mapped_ascq = 8'h00;
      end
      END_INVALID_LIST: begin
        mapped_key  = 4'h5;
        mapped_asc  = 8'h26;
        mapped_ascq = 8'h00;
      end
      END_LBA_RANGE: begin
        mapped_key  = 4'h5;
        mapped_asc  = 8'h21;
        mapped_ascq = 8'h00;
      end
      default: begin
        mapped_key  = 4'hB;
        mapped_asc  = 8'h00;
        mapped_ascq = 8'h00;
      end
    endcase

    // drive errors: UNC first, then IDNF, else ABORTED COMMAND
    if ((write_intake.kind == END_ATA_ERROR) && write_intake.error[6]) begin
      mapped_key  = 4'h3;
      mapped_asc  = 8'h11;
      mapped_ascq = 8'h04;
    end else if ((write_intake.kind == END_ATA_ERROR) && write_intake.error[4]) begin
      mapped_key  = 4'h5;
      mapped_asc  = 8'h21;
      mapped_ascq = 8'h00;
    end
  end

  assign mapped_taskfile = write_intake.taskfile_valid;

  always_comb begin
    sense_word      = 64'd0;
    completion_word = 64'd0;
    sense_word[3:0]   = mapped_key;
    sense_word[11:4]  = mapped_asc;
    sense_word[19:12] = mapped_ascq;
    if (mapped_taskfile) begin
      sense_word[35:20]      = write_intake.count;
      sense_word[43:36]      = write_intake.device;
      completion_word[7:0]   = write_intake.error;
      completion_word[15:8]  = write_intake.status;
      completion_word[63:16] = write_intake.lba;
    end
  end

  // --------------------------------------------------------------------------
  // Completion queues
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [4:0]  slot;
    logic        check;
    logic [15:0] tag;
  } completion_t;

  logic [1:0]  completion_write [2];
  logic [1:0]  completion_read [2];
  logic [2:0]  completion_count [2];
  logic [1:0]  completion_pop;
  logic [15:0] lookup_tag [2];
  logic [4:0]  head_slot [2];
  logic [1:0]  head_check;
  logic [15:0] head_tag [2];

  assign lookup_tag[0] = lookup_tag0;
  assign lookup_tag[1] = lookup_tag1;

  for (genvar p = 0; p < 2; p++) begin : g_completion
    completion_t queue [COMPLETION_DEPTH];
    completion_t incoming;
    completion_t head;

    assign incoming.slot      = intake_slot[p];
    assign incoming.check     = !intake_good[p];
    assign incoming.tag       = lookup_tag[p];
    assign completion_room[p] = (completion_count[p] != 3'(COMPLETION_DEPTH));
    assign head               = queue[completion_read[p]];
    assign head_slot[p]       = head.slot;
    assign head_check[p]      = head.check;
    assign head_tag[p]        = head.tag;

    always_ff @(posedge clk) begin
      if (completion_push[p]) begin
        queue[completion_write[p]] <= incoming;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        completion_write[p] <= 2'd0;
        completion_read[p]  <= 2'd0;
        completion_count[p] <= 3'd0;
      end else begin
        if (completion_push[p]) begin
          completion_write[p] <= completion_write[p] + 2'd1;
        end
        if (completion_pop[p]) begin
          completion_read[p] <= completion_read[p] + 2'd1;
        end
        if (completion_push[p] && !completion_pop[p]) begin
          completion_count[p] <= completion_count[p] + 3'd1;
        end else if (completion_pop[p] && !completion_push[p]) begin
          completion_count[p] <= completion_count[p] - 3'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Answer queue
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [15:0] tag;
    answer_e     code;
    logic        release_slot;
    logic        port;
    logic [4:0]  slot;
  } answer_t;

  answer_t     answer [ANSWER_DEPTH];
  logic [2:0]  answer_write;
  logic [2:0]  answer_read;
  logic [3:0]  answer_count;
  logic [2:0]  parse_position;
  logic [1:0]  answer_push_count;
  logic        answer_pop;
  answer_t     answer_head;
  answer_t     decode_entry;
  answer_t     parse_entry;
  logic        parse_valid;
  logic [15:0] parse_tag;
  answer_e     parse_code;

  // The parser's answer settles late in its check cycle and has far to go,
  // so it is registered here first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_valid <= 1'b0;
    end else begin
      parse_valid <= parse_answer_valid;
    end
  end

  always_ff @(posedge clk) begin
    parse_tag  <= parse_answer_tag;
    parse_code <= parse_answer_code;
  end

  // Decoder answers take the first free place and parser answers the next.
  // The parser admits a new IU only while four places are free, which covers
  // every IU already past its first beat, also with the parser's answers a
  // cycle late through the register above.
  assign parse_position    = answer_write + {2'd0, decode_answer_valid};
  assign answer_push_count = {1'b0, decode_answer_valid} + {1'b0, parse_valid};
  assign answer_head       = answer[answer_read];

  assign decode_entry.tag          = decode_answer_tag;
  assign decode_entry.code         = decode_answer_code;
  assign decode_entry.release_slot = 1'b1;
  assign decode_entry.port         = decode_answer_port;
  assign decode_entry.slot         = decode_answer_slot;
  assign parse_entry.tag           = parse_tag;
  assign parse_entry.code          = parse_code;
  assign parse_entry.release_slot  = 1'b0;
  assign parse_entry.port          = 1'b0;
  assign parse_entry.slot          = 5'd0;

  always_ff @(posedge clk) begin
    if (decode_answer_valid) begin
      answer[answer_write] <= decode_entry;
    end
    if (parse_valid) begin
      answer[parse_position] <= parse_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_write <= 3'd0;
      answer_read  <= 3'd0;
      answer_count <= 4'd0;
      answer_room  <= 1'b0;
    end else begin
      answer_write <= answer_write + {1'b0, answer_push_count};
      if (answer_pop) begin
        answer_read <= answer_read + 3'd1;
      end
      answer_count <= answer_count + {2'd0, answer_push_count} - {3'd0, answer_pop};
      answer_room  <= (answer_count <= 4'(ANSWER_DEPTH - 4));
    end
  end

  // --------------------------------------------------------------------------
  // Memory access
  // --------------------------------------------------------------------------

  // Per slot, the sense memory holds the sense word in word 0 and the UASP
  // tag in word 1. Words 2 and 3 of every slot hold the data of a command
  // response from the microcontroller channel, 1,024 bytes in all.
  // Requesters: issue reads of port 0 and 1, completion writes of port 0 and
  // 1, the sender's read and the channel's store. A decoder write always
  // wins, because a decoder never waits.
  localparam int REQUESTERS = 6;

  logic [REQUESTERS-1:0] request;
  logic [REQUESTERS-1:0] grant;
  logic [2:0]            turn;
  logic                  sender_request;
  logic [4:0]            sender_slot;
  logic                  sender_port;
  logic [REQUESTERS-1:0] turn_mask;
  logic [REQUESTERS-1:0] request_above;
  logic [REQUESTERS-1:0] request_first;

  logic store_granted;

  // The channel's request stays up until store_done, so it is masked for
  // the cycle after its grant.
  assign request = {store_valid & ~store_granted, sender_request, write_request, issue_read_request};

  // first request at or above the turn, else the first request
  assign turn_mask     = ~((REQUESTERS'(1) << turn) - REQUESTERS'(1));
  assign request_above = request & turn_mask;
  assign request_first = (request_above != '0) ? (request_above & (~request_above + 1'b1)) : (request & (~request + 1'b1));
  assign grant         = decode_write_valid ? '0 : request_first;

  assign issue_read_grant = grant[1:0];
  assign write_grant      = grant[3:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_granted <= 1'b0;
    end else begin
      store_granted <= grant[5];
    end
  end

  assign store_done = store_granted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 3'd0;
    end else begin
      for (int k = 0; k < REQUESTERS; k++) begin
        if (grant[k]) begin
          turn <= (k == REQUESTERS - 1) ? 3'd0 : 3'(k + 1);
        end
      end
    end
  end

  // launch registers in front of the macros
  logic        context_enable;
  logic        context_write;
  logic [5:0]  context_address;
  logic [63:0] context_data;
  logic        sense_enable;
  logic        sense_write;
  logic [7:0]  sense_address;
  logic [63:0] sense_data;
  logic [4:0]  write_slot;

  assign write_slot = write_intake.slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_enable <= 1'b0;
      context_write  <= 1'b0;
      sense_enable   <= 1'b0;
      sense_write    <= 1'b0;
    end else begin
      context_enable <= decode_write_valid || (|grant[4:0]);
      context_write  <= decode_write_valid || (|write_grant);
      sense_enable   <= decode_write_valid || (|grant);
      sense_write    <= decode_write_valid || (|write_grant) || (grant[5] && store_write);
    end
  end

  always_ff @(posedge clk) begin
    if (decode_write_valid) begin
      context_address <= decode_write_slot;
      sense_address   <= {decode_write_slot, 2'd1};
      context_data    <= decode_write_context;
      sense_data      <= {48'd0, decode_write_tag};
    end else if (grant[0]) begin
      context_address <= {1'b0, issue_read_slot0};
      sense_address   <= {1'b0, issue_read_slot0, 2'd1};
      context_data    <= completion_word;
      sense_data      <= sense_word;
    end else if (grant[1]) begin
      context_address <= {1'b1, issue_read_slot1};
      sense_address   <= {1'b1, issue_read_slot1, 2'd1};
      context_data    <= completion_word;
      sense_data      <= sense_word;
    end else if (grant[4]) begin
      context_address <= {sender_port, sender_slot};
      sense_address   <= {sender_port, sender_slot, 2'd0};
      context_data    <= completion_word;
      sense_data      <= sense_word;
    end else if (grant[5]) begin
      context_address <= {write_port, write_slot};
      sense_address   <= {store_address[6:1], 1'b1, store_address[0]};
      context_data    <= completion_word;
      sense_data      <= store_data;
    end else begin
      context_address <= {write_port, write_slot};
      sense_address   <= {write_port, write_slot, 2'd0};
      context_data    <= completion_word;
      sense_data      <= sense_word;
    end
  end

  logic [63:0] context_raw;
  logic [63:0] sense_raw;

  sram_64x64 u_context (
    .clk        (clk),
    .enable     (context_enable),
    .write      (context_write),
    .address    (context_address),
    .write_data (context_data),
    .read_data  (context_raw)
  );

  sram_256x64 u_sense (
    .clk        (clk),
    .enable     (sense_enable),
    .write      (sense_write),
    .address    (sense_address),
    .write_data (sense_data),
    .read_data  (sense_raw)
  );

  // DOUT arrives late in the cycle, so it is captured with nothing in front.
  logic [63:0] context_capture;
  logic [63:0] sense_capture;

  always_ff @(posedge clk) begin
    context_capture <= context_raw;
    sense_capture   <= sense_raw;
  end

  // read owners: issue port 0, issue port 1, sender, channel store
  logic [3:0] owner_launch;
  logic [3:0] owner_access;
  logic [3:0] owner_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_launch  <= 4'd0;
      owner_access  <= 4'd0;
      owner_capture <= 4'd0;
    end else begin
      owner_launch  <= {grant[5] && !store_write, grant[4], grant[1], grant[0]};
      owner_access  <= owner_launch;
      owner_capture <= owner_access;
    end
  end

  assign issue_read_valid   = owner_capture[1:0];
  assign issue_read_context = context_capture;
  assign issue_read_tag     = sense_capture[15:0];
  assign store_return       = owner_capture[3];
  assign store_read_data    = sense_capture;

  // --------------------------------------------------------------------------
  // Source selection
  // --------------------------------------------------------------------------

  // Sources: port 0, port 1, microcontroller, answers. A Sense IU waits while
  // data-in beats of its stream are still on the way to the USB layer. The
  // busy flag is registered, which is safe because a status reaches the
  // sources at least two cycles after its last data beat entered the
  // scheduler.
  logic        busy;
  logic [15:0] busy_stream;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= din_busy;
    end
  end

  always_ff @(posedge clk) begin
    busy_stream <= din_busy_stream;
  end

  logic [3:0]              source_valid;
  logic [15:0]             source_tag [3];
  logic [3:0]              source_ready;
  logic [3:0]              pick;
  logic [3:0]              source_mask;
  logic [3:0]              ready_above;
  logic [3:0]              ready_first;
  logic [1:0]              source_turn;
  logic                    sender_free;
  logic [ANSWER_DEPTH-1:0] answer_waits;

  assign source_valid[0] = (completion_count[0] != 3'd0);
  assign source_valid[1] = (completion_count[1] != 3'd0);
  assign source_valid[2] = forward_answer_valid;
  assign source_valid[3] = (answer_count != 4'd0);
  assign source_tag[0]   = head_tag[0];
  assign source_tag[1]   = head_tag[1];
  assign source_tag[2]   = forward_answer_tag;

  // Every answer entry is checked against the busy stream, so that one bit
  // instead of a tag passes the head multiplexer. A Response IU never waits.
  for (genvar i = 0; i < ANSWER_DEPTH; i++) begin : g_answer_wait
    answer_t    entry;
    logic [6:0] entry_place_unused;

    assign entry              = answer[i];
    assign entry_place_unused = {entry.release_slot, entry.port, entry.slot};
    assign answer_waits[i]    = (entry.code != ANSWER_INVALID_IU) && (entry.code != ANSWER_OVERLAP) && (entry.tag == busy_stream);
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      source_ready[s] = source_valid[s] && !(busy && (busy_stream == source_tag[s]));
    end
    source_ready[3] = source_valid[3] && !(busy && answer_waits[answer_read]);
  end

  assign source_mask = ~((4'd1 << source_turn) - 4'd1);
  assign ready_above = source_ready & source_mask;
  assign ready_first = (ready_above != 4'd0) ? (ready_above & (~ready_above + 4'd1)) : (source_ready & (~source_ready + 4'd1));
  assign pick        = sender_free ? ready_first : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_turn <= 2'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (pick[s]) begin
          source_turn <= 2'(s + 1);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sender
  // --------------------------------------------------------------------------

  // The pick is registered and the chosen source is loaded and popped in
  // the next cycle, which keeps the busy check apart from the wide load.
  typedef enum logic [2:0] {
    SEND_IDLE  = 3'd0,
    SEND_LOAD  = 3'd1,
    SEND_READ  = 3'd2,
    SEND_WAIT  = 3'd3,
    SEND_BEATS = 3'd4
  } send_e;

  typedef enum logic [1:0] {
    RELEASE_NONE    = 2'd0,
    RELEASE_SLOT    = 2'd1,
    RELEASE_FORWARD = 2'd2
  } release_e;

  send_e       send_state;
  logic [3:0]  picked;
  logic [1:0]  beat;
  logic        last_taken;
  logic        picked_check;

  logic [15:0] iu_tag;
  logic        iu_response;
  logic [7:0]  iu_status;
  logic        iu_sense;
  logic [3:0]  iu_key;
  logic [7:0]  iu_asc;
  logic [7:0]  iu_ascq;
  logic [7:0]  iu_error;
  logic [15:0] iu_count;
  logic [47:0] iu_lba;
  logic [7:0]  iu_device;
  logic [7:0]  iu_ata_status;
  release_e    iu_release;

  assign sts_valid      = (send_state == SEND_BEATS);
  assign sts_last       = sts_valid && (!iu_sense || (beat == 2'd2));
  assign sts_stream     = iu_tag;
  assign last_taken     = sts_ready && sts_last;
  assign sender_free    = (send_state == SEND_IDLE) || last_taken;
  assign sender_request = (send_state == SEND_READ);
  assign picked_check   = (picked[0] && head_check[0]) || (picked[1] && head_check[1]);

  assign completion_pop       = (send_state == SEND_LOAD) ? picked[1:0] : 2'd0;
  assign forward_answer_ready = (send_state == SEND_LOAD) && picked[2];
  assign answer_pop           = (send_state == SEND_LOAD) && picked[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_state <= SEND_IDLE;
      picked     <= 4'd0;
      beat       <= 2'd0;
    end else begin
      case (send_state)
        SEND_LOAD: begin
          send_state <= SEND_BEATS;
          beat       <= 2'd0;
          if (picked_check) begin
            send_state <= SEND_READ;
          end
        end
        SEND_READ: begin
          if (grant[4]) begin
            send_state <= SEND_WAIT;
          end
        end
        SEND_WAIT: begin
          if (owner_capture[2]) begin
            send_state <= SEND_BEATS;
          end
        end
        default: begin
          if (|pick) begin
            send_state <= SEND_LOAD;
            picked     <= pick;
          end else if (last_taken) begin
            send_state <= SEND_IDLE;
          end
          // a pick comes only with the last beat, so the count need not wait for it
          if (sts_valid && sts_ready && !last_taken) begin
            beat <= beat + 2'd1;
          end
        end
      endcase
    end
  end

  // IU fields, loaded from the picked source and again from the memories
  always_ff @(posedge clk) begin
    if (send_state == SEND_LOAD) begin
      iu_error      <= 8'd0;
      iu_count      <= 16'd0;
      iu_lba        <= 48'd0;
      iu_device     <= 8'd0;
      iu_ata_status <= 8'd0;
      iu_key        <= 4'd0;
      iu_asc        <= 8'd0;
      iu_ascq       <= 8'd0;
      iu_response   <= 1'b0;
      iu_status     <= 8'h00;
      iu_sense      <= 1'b0;
      iu_release    <= RELEASE_NONE;
      if (picked[0] || picked[1]) begin
        iu_tag      <= picked[1] ? head_tag[1] : head_tag[0];
        sender_port <= picked[1];
        sender_slot <= picked[1] ? head_slot[1] : head_slot[0];
        iu_release  <= RELEASE_SLOT;
        if (picked_check) begin
          iu_status <= 8'h02;
          iu_sense  <= 1'b1;
        end
      end else if (picked[2]) begin
        iu_tag      <= forward_answer_tag;
        iu_status   <= forward_answer_status;
        iu_sense    <= (forward_answer_status == 8'h02);
        iu_key      <= forward_answer_key;
        iu_asc      <= forward_answer_asc;
        iu_ascq     <= forward_answer_ascq;
        iu_release  <= RELEASE_FORWARD;
        sender_slot <= {3'd0, forward_answer_index};
      end else begin
        iu_tag      <= answer_head.tag;
        sender_port <= answer_head.port;
        sender_slot <= answer_head.slot;
        if (answer_head.release_slot) begin
          iu_release <= RELEASE_SLOT;
        end
        case (answer_head.code)
          ANSWER_TASK_SET_FULL: begin
            iu_status <= 8'h28;
          end
          ANSWER_INVALID_FIELD: begin
            iu_status <= 8'h02;
            iu_sense  <= 1'b1;
            iu_key    <= 4'h5;
            iu_asc    <= 8'h24;
          end
          ANSWER_LBA_RANGE: begin
            iu_status <= 8'h02;
            iu_sense  <= 1'b1;
            iu_key    <= 4'h5;
            iu_asc    <= 8'h21;
          end
          ANSWER_NOT_READY: begin
            iu_status <= 8'h02;
            iu_sense  <= 1'b1;
            iu_key    <= 4'h2;
            iu_asc    <= 8'h04;
          end
          ANSWER_INVALID_IU: begin
            iu_response <= 1'b1;
            iu_status   <= 8'h02;
          end
          ANSWER_OVERLAP: begin
            iu_response <= 1'b1;
            iu_status   <= 8'h0A;
          end
          default: begin
            iu_status <= 8'h00;
          end
        endcase
      end
    end else if ((send_state == SEND_WAIT) && owner_capture[2]) begin
      iu_key        <= sense_capture[3:0];
      iu_asc        <= sense_capture[11:4];
      iu_ascq       <= sense_capture[19:12];
      iu_count      <= sense_capture[35:20];
      iu_device     <= sense_capture[43:36];
      iu_error      <= context_capture[7:0];
      iu_ata_status <= context_capture[15:8];
      iu_lba        <= context_capture[63:16];
    end
  end

  // --------------------------------------------------------------------------
  // Beats
  // --------------------------------------------------------------------------

  // Descriptor sense data of 22 bytes with the ATA Status Return descriptor.
  always_comb begin
    sts_data = 128'd0;
    case (beat)
      2'd0: begin
        sts_data[7:0]   = iu_response ? 8'h04 : 8'h03;
        sts_data[23:16] = iu_tag[15:8];
        sts_data[31:24] = iu_tag[7:0];
        if (iu_response) begin
          sts_data[63:56] = iu_status;
        end else begin
          sts_data[55:48] = iu_status;
        end
        if (iu_sense) begin
          sts_data[127:120] = 8'd22;
        end
      end
      2'd1: begin
        sts_data[7:0]     = 8'h72;
        sts_data[11:8]    = iu_key;
        sts_data[23:16]   = iu_asc;
        sts_data[31:24]   = iu_ascq;
        sts_data[63:56]   = 8'h0E;
        sts_data[71:64]   = 8'h09;
        sts_data[79:72]   = 8'h0C;
        sts_data[80]      = 1'b1;
        sts_data[95:88]   = iu_error;
        sts_data[103:96]  = iu_count[15:8];
        sts_data[111:104] = iu_count[7:0];
        sts_data[119:112] = iu_lba[31:24];
        sts_data[127:120] = iu_lba[7:0];
      end
      default: begin
        sts_data[7:0]   = iu_lba[39:32];
        sts_data[15:8]  = iu_lba[15:8];
        sts_data[23:16] = iu_lba[47:40];
        sts_data[31:24] = iu_lba[23:16];
        sts_data[39:32] = iu_device;
        sts_data[47:40] = iu_ata_status;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Releases
  // --------------------------------------------------------------------------

  // The release rides with the IU through the egress buffer and takes
  // effect when the last beat is accepted at the pins. A forwarded answer
  // carries its list index in the slot field.
  assign sts_release[0] = (iu_release == RELEASE_SLOT) && !sender_port;
  assign sts_release[1] = (iu_release == RELEASE_SLOT) && sender_port;
  assign sts_forward    = (iu_release == RELEASE_FORWARD);
  assign sts_slot       = sender_slot;

endmodule
