// ============================================================================
// iu_parser.sv : Command IU parse, tag check and dispatch
// ============================================================================

module iu_parser
  import satl_pkg::*;
  import command_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // command beats
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  input  logic [15:0]  cmd_stream,
  input  logic         cmd_last,

  // admission
  input  logic         ports_started,
  input  logic         answer_room,

  // tag check
  output logic [15:0]  check_tag,
  input  logic [1:0]   table_match,
  input  logic         forward_match,
  input  logic [1:0]   table_full,
  input  logic [1:0]   nonqueued_busy,
  input  logic [4:0]   free_slot0,
  input  logic [4:0]   free_slot1,
  input  logic         forward_full,

  // claims
  output logic [1:0]   table_load,
  output logic [1:0]   table_claim,
  output logic         claim_nonqueued,
  output logic         forward_load,
  output logic         forward_claim,
  output logic [7:0]   check_lun,
  output logic [127:0] check_cdb,

  // dispatch to the decoders
  output logic [3:0]   decoder_load,
  output logic [3:0]   decoder_start,
  output opcode_e      dispatch_opcode,
  output logic         dispatch_port,
  output logic [4:0]   dispatch_slot,

  // answers without a claim
  output logic         answer_valid,
  output logic [15:0]  answer_tag,
  output answer_e      answer_code,

  // Response IU of an answer taken at the pins
  input  logic         answer_sent
);

  // --------------------------------------------------------------------------
  // Frame tracking
  // --------------------------------------------------------------------------

  // FRAME_SYNC follows reset: a beat with last there ends an IU cut by the
  // reset and is dropped without an answer.
  typedef enum logic [1:0] {
    FRAME_SYNC   = 2'd0,
    FRAME_FIRST  = 2'd1,
    FRAME_SECOND = 2'd2,
    FRAME_DROP   = 2'd3
  } frame_e;

  frame_e frame_state;
  logic   first_beat;
  logic   beat_taken;
  logic   frame_end;

  assign first_beat = (frame_state == FRAME_SYNC) || (frame_state == FRAME_FIRST);
  assign cmd_ready  = ports_started && (!first_beat || answer_room);
  assign beat_taken = cmd_valid && cmd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= FRAME_SYNC;
    end else if (beat_taken && cmd_last) begin
      frame_state <= FRAME_FIRST;
    end else if (beat_taken && (frame_state == FRAME_SYNC || frame_state == FRAME_FIRST)) begin
      frame_state <= FRAME_SECOND;
    end else if (beat_taken) begin
      frame_state <= FRAME_DROP;
    end
  end

  // a frame ends on its last beat, except the cut IU seen in FRAME_SYNC
  assign frame_end = beat_taken && cmd_last && (frame_state != FRAME_SYNC);

  // --------------------------------------------------------------------------
  // Header beat
  // --------------------------------------------------------------------------

  logic [15:0] beat_tag;
  logic        beat_header_ok;
  logic        header_load;
  logic [15:0] header_tag;
  logic        header_ok;
  logic        header_lun_disk;
  logic        header_lun_port;
  logic [7:0]  header_lun_byte;

  assign beat_tag       = {cmd_data[23:16], cmd_data[31:24]};
  assign beat_header_ok = (cmd_data[7:0] == 8'h01) && (cmd_data[55:48] == 8'h00) && (beat_tag == cmd_stream) && !cmd_last;
  assign header_load    = beat_taken && first_beat && !(cmd_last && (frame_state == FRAME_SYNC));

  always_ff @(posedge clk) begin
    if (header_load) begin
      header_tag      <= beat_tag;
      header_ok       <= beat_header_ok;
      header_lun_disk <= (cmd_data[127:80] == 48'd0) && (cmd_data[79:73] == 7'd0) && (cmd_data[71:64] == 8'd0);
      header_lun_port <= cmd_data[72];
      header_lun_byte <= cmd_data[79:72];
    end
  end

  // --------------------------------------------------------------------------
  // CDB beat and class
  // --------------------------------------------------------------------------

  logic         cdb_load;
  logic [7:0]   opcode_byte;
  logic         opcode_known;
  opcode_e      opcode_class;
  logic [127:0] cdb;
  opcode_e      cdb_opcode;
  logic         cdb_disk;
  logic         cdb_nonqueued;

  assign cdb_load    = beat_taken && (frame_state == FRAME_SECOND);
  assign opcode_byte = cmd_data[7:0];

  always_comb begin
    opcode_known = 1'b1;
    opcode_class = OP_READ10;
    case (opcode_byte)
      8'h28:   opcode_class = OP_READ10;
      8'h2A:   opcode_class = OP_WRITE10;
      8'h88:   opcode_class = OP_READ16;
      8'h8A:   opcode_class = OP_WRITE16;
      8'h42:   opcode_class = OP_UNMAP;
      8'h85:   opcode_class = OP_ATA16;
      8'hA1:   opcode_class = OP_ATA12;
      default: opcode_known = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (cdb_load) begin
      cdb           <= cmd_data;
      cdb_opcode    <= opcode_class;
      cdb_disk      <= opcode_known && header_lun_disk;
      cdb_nonqueued <= (opcode_class == OP_UNMAP) || (opcode_class == OP_ATA16) || (opcode_class == OP_ATA12);
    end
  end

  // --------------------------------------------------------------------------
  // Check cycle
  // --------------------------------------------------------------------------

  logic check;
  logic check_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check    <= 1'b0;
      check_ok <= 1'b0;
    end else begin
      check    <= frame_end;
      check_ok <= frame_end && header_ok && (frame_state == FRAME_SECOND);
    end
  end

  // Most recent IU. One that claims an entry is covered by that entry until
  // its status IU is taken, so only an IU answered at the check is held here.
  // Answers leave in the order they are made, so its Response IU has been
  // taken once no answer of the parser is left. At most twelve can be open:
  // eight in the answer queue, one ahead of it, one in the sender and two in
  // the egress buffer.
  logic        previous_answered;
  logic [15:0] previous_tag;
  logic [3:0]  answers_open;
  logic        previous_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_answered <= 1'b0;
      answers_open      <= 4'd0;
    end else begin
      if (check) begin
        previous_answered <= answer_valid;
      end
      answers_open <= answers_open + {3'd0, answer_valid} - {3'd0, answer_sent};
    end
  end

  // made a cycle ahead and registered, as in the tag tables
  always_ff @(posedge clk) begin
    previous_match <= previous_answered && (answers_open != {3'd0, answer_sent}) && (previous_tag == header_tag);
  end

  always_ff @(posedge clk) begin
    if (check) begin
      previous_tag <= header_tag;
    end
  end

  // Full and busy flags come registered from the previous cycle. Check
  // cycles are at least two cycles apart, so they already hold the last claim.
  logic       cdb_port;
  logic       overlap;
  logic       task_set_full;
  logic       claim;
  logic [1:0] rotation;

  assign cdb_port      = header_lun_port;
  assign check_tag     = header_tag;
  assign overlap       = (|table_match) || forward_match || previous_match;
  assign task_set_full = cdb_disk ? (table_full[cdb_port] || (cdb_nonqueued && nonqueued_busy[cdb_port])) : forward_full;
  assign claim         = check_ok && !overlap && !task_set_full;

  // --------------------------------------------------------------------------
  // Claims and dispatch
  // --------------------------------------------------------------------------

  assign table_load[0]   = check_ok && cdb_disk && !cdb_port;
  assign table_load[1]   = check_ok && cdb_disk && cdb_port;
  assign table_claim[0]  = claim && cdb_disk && !cdb_port;
  assign table_claim[1]  = claim && cdb_disk && cdb_port;
  assign claim_nonqueued = cdb_nonqueued;
  assign forward_load    = check_ok && !cdb_disk;
  assign forward_claim   = claim && !cdb_disk;
  assign check_lun       = header_lun_byte;
  assign check_cdb       = cdb;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      decoder_load[k]  = check_ok && cdb_disk && (rotation == 2'(k));
      decoder_start[k] = claim && cdb_disk && (rotation == 2'(k));
    end
  end

  assign dispatch_opcode = cdb_opcode;
  assign dispatch_port   = cdb_port;
  assign dispatch_slot   = cdb_port ? free_slot1 : free_slot0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= 2'd0;
    end else if (claim && cdb_disk) begin
      rotation <= rotation + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Answers
  // --------------------------------------------------------------------------

  assign answer_valid = check && (!check_ok || overlap || task_set_full);
  assign answer_tag   = header_tag;

  always_comb begin
    if (!check_ok) begin
      answer_code = ANSWER_INVALID_IU;
    end else if (overlap) begin
      answer_code = ANSWER_OVERLAP;
    end else begin
      answer_code = ANSWER_TASK_SET_FULL;
    end
  end

endmodule
