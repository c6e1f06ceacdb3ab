// ============================================================================
// command_unit.sv : parser, tag tables, decoders, queues, status
// ============================================================================

module command_unit
  import satl_pkg::*;
#(
  parameter int TAG_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // command IUs from usb_ingress
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  input  logic [15:0]  cmd_stream,
  input  logic         cmd_last,

  // status IUs to usb_egress
  output logic         sts_valid,
  input  logic         sts_ready,
  output logic [127:0] sts_data,
  output logic [15:0]  sts_stream,
  output logic         sts_last,
  output logic [1:0]   sts_release,
  output logic         sts_forward,
  output logic [4:0]   sts_slot,

  // status IUs taken at the pins
  input  logic         answer_sent,
  input  logic [1:0]   release_valid,
  input  logic         release_forward,
  input  logic [4:0]   release_slot,

  // response data store of the microcontroller channel
  input  logic         store_valid,
  output logic         store_done,
  input  logic         store_write,
  input  logic [6:0]   store_address,
  input  logic [63:0]  store_data,
  output logic         store_return,
  output logic [63:0]  store_read_data,

  // data-in beats not yet handed to the USB layer
  input  logic         din_busy,
  input  logic [15:0]  din_busy_stream,

  // drive port 0
  output logic         issue0_valid,
  input  logic         issue0_ready,
  output ata_cmd_t     issue0_cmd,
  input  logic         done0_valid,
  output logic         done0_ready,
  input  ata_done_t    done0,

  // drive port 1
  output logic         issue1_valid,
  input  logic         issue1_ready,
  output ata_cmd_t     issue1_cmd,
  input  logic         done1_valid,
  output logic         done1_ready,
  input  ata_done_t    done1,

  // drive port state
  input  logic [1:0]   port_started,
  input  logic [1:0]   port_online,

  // forwarded commands to mcu_channel
  output logic         fwd_valid,
  input  logic         fwd_ready,
  output logic [15:0]  fwd_tag,
  output logic [7:0]   fwd_lun,
  output logic [127:0] fwd_cdb,

  // forwarded command responses, after their data
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  mcu_rsp_t     rsp,

  // channel state and configuration
  input  logic         mcu_link_up,
  input  logic [1:0]   cfg_port_enable,
  input  logic [5:0]   cfg_depth0,
  input  logic [5:0]   cfg_depth1
);

  import command_pkg::*;

  // --------------------------------------------------------------------------
  // Parser and tag check
  // --------------------------------------------------------------------------

  logic         answer_room;
  logic [15:0]  check_tag;
  logic [1:0]   table_match;
  logic         forward_match;
  logic [1:0]   table_full;
  logic [1:0]   nonqueued_busy;
  logic [4:0]   free_slot0;
  logic [4:0]   free_slot1;
  logic         forward_full;
  logic [1:0]   table_load;
  logic [1:0]   table_claim;
  logic         claim_nonqueued;
  logic         forward_load;
  logic         forward_claim;
  logic [7:0]   check_lun;
  logic [127:0] check_cdb;
  logic [3:0]   decoder_load;
  logic [3:0]   decoder_start;
  opcode_e      dispatch_opcode;
  logic         dispatch_port;
  logic [4:0]   dispatch_slot;
  logic         parse_answer_valid;
  logic [15:0]  parse_answer_tag;
  answer_e      parse_answer_code;

  iu_parser u_parser (
    .clk             (clk),
    .rst_n           (rst_n),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .cmd_stream      (cmd_stream),
    .cmd_last        (cmd_last),
    .ports_started   (&port_started),
    .answer_room     (answer_room),
    .check_tag       (check_tag),
    .table_match     (table_match),
    .forward_match   (forward_match),
    .table_full      (table_full),
    .nonqueued_busy  (nonqueued_busy),
    .free_slot0      (free_slot0),
    .free_slot1      (free_slot1),
    .forward_full    (forward_full),
    .table_load      (table_load),
    .table_claim     (table_claim),
    .claim_nonqueued (claim_nonqueued),
    .forward_load    (forward_load),
    .forward_claim   (forward_claim),
    .check_lun       (check_lun),
    .check_cdb       (check_cdb),
    .decoder_load    (decoder_load),
    .decoder_start   (decoder_start),
    .dispatch_opcode (dispatch_opcode),
    .dispatch_port   (dispatch_port),
    .dispatch_slot   (dispatch_slot),
    .answer_valid    (parse_answer_valid),
    .answer_tag      (parse_answer_tag),
    .answer_code     (parse_answer_code),
    .answer_sent     (answer_sent)
  );

  // --------------------------------------------------------------------------
  // Tag tables
  // --------------------------------------------------------------------------

  logic [4:0]  status_lookup_slot0;
  logic [15:0] status_lookup_tag0;
  logic [4:0]  status_lookup_slot1;
  logic [15:0] status_lookup_tag1;

  tag_table #(
    .TAG_ENTRIES (TAG_ENTRIES)
  ) u_tags0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .check_tag       (check_tag),
    .match           (table_match[0]),
    .load            (table_load[0]),
    .claim           (table_claim[0]),
    .claim_nonqueued (claim_nonqueued),
    .free_slot       (free_slot0),
    .full            (table_full[0]),
    .nonqueued_busy  (nonqueued_busy[0]),
    .release_valid   (release_valid[0]),
    .release_slot    (release_slot),
    .depth           (cfg_depth0),
    .lookup_slot     (status_lookup_slot0),
    .lookup_tag      (status_lookup_tag0)
  );

  tag_table #(
    .TAG_ENTRIES (TAG_ENTRIES)
  ) u_tags1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .check_tag       (check_tag),
    .match           (table_match[1]),
    .load            (table_load[1]),
    .claim           (table_claim[1]),
    .claim_nonqueued (claim_nonqueued),
    .free_slot       (free_slot1),
    .full            (table_full[1]),
    .nonqueued_busy  (nonqueued_busy[1]),
    .release_valid   (release_valid[1]),
    .release_slot    (release_slot),
    .depth           (cfg_depth1),
    .lookup_slot     (status_lookup_slot1),
    .lookup_tag      (status_lookup_tag1)
  );

  // --------------------------------------------------------------------------
  // Forwarded commands
  // --------------------------------------------------------------------------

  logic        forward_answer_valid;
  logic        forward_answer_ready;
  logic [1:0]  forward_answer_index;
  logic [15:0] forward_answer_tag;
  logic [7:0]  forward_answer_status;
  logic [3:0]  forward_answer_key;
  logic [7:0]  forward_answer_asc;
  logic [7:0]  forward_answer_ascq;

  forward_list u_forward (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .check_tag     (check_tag),
    .match         (forward_match),
    .load          (forward_load),
    .claim         (forward_claim),
    .load_lun      (check_lun),
    .load_cdb      (check_cdb),
    .full          (forward_full),
    .fwd_valid     (fwd_valid),
    .fwd_ready     (fwd_ready),
    .fwd_tag       (fwd_tag),
    .fwd_lun       (fwd_lun),
    .fwd_cdb       (fwd_cdb),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp           (rsp),
    .mcu_link_up   (mcu_link_up),
    .answer_valid  (forward_answer_valid),
    .answer_ready  (forward_answer_ready),
    .answer_index  (forward_answer_index),
    .answer_tag    (forward_answer_tag),
    .answer_status (forward_answer_status),
    .answer_key    (forward_answer_key),
    .answer_asc    (forward_answer_asc),
    .answer_ascq   (forward_answer_ascq),
    .release_valid (release_forward),
    .release_index (release_slot[1:0])
  );

  // --------------------------------------------------------------------------
  // Decoders
  // --------------------------------------------------------------------------

  logic [1:0] port_ready;
  logic [3:0] retire_valid;
  decoded_t   decoded [4];

  assign port_ready = cfg_port_enable & port_online;

  cdb_decoder u_decoder0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load         (decoder_load[0]),
    .start        (decoder_start[0]),
    .opcode       (dispatch_opcode),
    .port         (dispatch_port),
    .slot         (dispatch_slot),
    .tag          (check_tag),
    .cdb          (check_cdb),
    .port_ready   (port_ready),
    .retire_valid (retire_valid[0]),
    .decoded      (decoded[0])
  );

  cdb_decoder u_decoder1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load         (decoder_load[1]),
    .start        (decoder_start[1]),
    .opcode       (dispatch_opcode),
    .port         (dispatch_port),
    .slot         (dispatch_slot),
    .tag          (check_tag),
    .cdb          (check_cdb),
    .port_ready   (port_ready),
    .retire_valid (retire_valid[1]),
    .decoded      (decoded[1])
  );

  cdb_decoder u_decoder2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load         (decoder_load[2]),
    .start        (decoder_start[2]),
    .opcode       (dispatch_opcode),
    .port         (dispatch_port),
    .slot         (dispatch_slot),
    .tag          (check_tag),
    .cdb          (check_cdb),
    .port_ready   (port_ready),
    .retire_valid (retire_valid[2]),
    .decoded      (decoded[2])
  );

  cdb_decoder u_decoder3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load         (decoder_load[3]),
    .start        (decoder_start[3]),
    .opcode       (dispatch_opcode),
    .port         (dispatch_port),
    .slot         (dispatch_slot),
    .tag          (check_tag),
    .cdb          (check_cdb),
    .port_ready   (port_ready),
    .retire_valid (retire_valid[3]),
    .decoded      (decoded[3])
  );

  // --------------------------------------------------------------------------
  // Retirement
  // --------------------------------------------------------------------------

  // Decoders start at least two cycles apart and all take one cycle, so at
  // most one retires in a cycle and they retire in dispatch order. The
  // outcome is registered as flags, because the write into the memories and
  // the queue push fan out widely.
  logic     retired_write;
  logic     retired_answer;
  decoded_t retired;
  decoded_t retiring;

  always_comb begin
    retiring = decoded[0];
    for (int k = 1; k < 4; k++) begin
      if (retire_valid[k]) begin
        retiring = decoded[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retired_write  <= 1'b0;
      retired_answer <= 1'b0;
    end else begin
      retired_write  <= (|retire_valid) && (retiring.action != ACTION_ANSWER);
      retired_answer <= (|retire_valid) && (retiring.action == ACTION_ANSWER);
    end
  end

  always_ff @(posedge clk) begin
    retired <= retiring;
  end

  logic [1:0] push_valid;

  assign push_valid[0] = retired_write && !retired.port;
  assign push_valid[1] = retired_write && retired.port;

  // --------------------------------------------------------------------------
  // Issue queues
  // --------------------------------------------------------------------------

  logic [1:0]  issue_read_request;
  logic [4:0]  issue_read_slot0;
  logic [4:0]  issue_read_slot1;
  logic [1:0]  issue_read_grant;
  logic [1:0]  issue_read_valid;
  logic [63:0] issue_read_context;
  logic [15:0] issue_read_tag;

  issue_queue #(
    .TAG_ENTRIES (TAG_ENTRIES)
  ) u_queue0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push_valid      (push_valid[0]),
    .push_nonqueued  (retired.action == ACTION_NONQUEUED),
    .push_slot       (retired.slot),
    .push_kind       (retired.kind),
    .push_fua        (retired.fua),
    .push_taskfile   (retired.taskfile),
    .read_request    (issue_read_request[0]),
    .read_slot       (issue_read_slot0),
    .read_grant      (issue_read_grant[0]),
    .read_valid      (issue_read_valid[0]),
    .read_context    (issue_read_context),
    .read_tag        (issue_read_tag),
    .issue_valid     (issue0_valid),
    .issue_ready     (issue0_ready),
    .issue_cmd       (issue0_cmd)
  );

  issue_queue #(
    .TAG_ENTRIES (TAG_ENTRIES)
  ) u_queue1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push_valid      (push_valid[1]),
    .push_nonqueued  (retired.action == ACTION_NONQUEUED),
    .push_slot       (retired.slot),
    .push_kind       (retired.kind),
    .push_fua        (retired.fua),
    .push_taskfile   (retired.taskfile),
    .read_request    (issue_read_request[1]),
    .read_slot       (issue_read_slot1),
    .read_grant      (issue_read_grant[1]),
    .read_valid      (issue_read_valid[1]),
    .read_context    (issue_read_context),
    .read_tag        (issue_read_tag),
    .issue_valid     (issue1_valid),
    .issue_ready     (issue1_ready),
    .issue_cmd       (issue1_cmd)
  );

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  status_builder u_status (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .done0_valid           (done0_valid),
    .done0_ready           (done0_ready),
    .done0                 (done0),
    .done1_valid           (done1_valid),
    .done1_ready           (done1_ready),
    .done1                 (done1),
    .lookup_slot0          (status_lookup_slot0),
    .lookup_tag0           (status_lookup_tag0),
    .lookup_slot1          (status_lookup_slot1),
    .lookup_tag1           (status_lookup_tag1),
    .parse_answer_valid    (parse_answer_valid),
    .parse_answer_tag      (parse_answer_tag),
    .parse_answer_code     (parse_answer_code),
    .answer_room           (answer_room),
    .decode_answer_valid   (retired_answer),
    .decode_answer_tag     (retired.tag),
    .decode_answer_code    (retired.answer),
    .decode_answer_port    (retired.port),
    .decode_answer_slot    (retired.slot),
    .forward_answer_valid  (forward_answer_valid),
    .forward_answer_ready  (forward_answer_ready),
    .forward_answer_index  (forward_answer_index),
    .forward_answer_tag    (forward_answer_tag),
    .forward_answer_status (forward_answer_status),
    .forward_answer_key    (forward_answer_key),
    .forward_answer_asc    (forward_answer_asc),
    .forward_answer_ascq   (forward_answer_ascq),
    .din_busy              (din_busy),
    .din_busy_stream       (din_busy_stream),
    .sts_valid             (sts_valid),
    .sts_ready             (sts_ready),
    .sts_data              (sts_data),
    .sts_stream            (sts_stream),
    .sts_last              (sts_last),
    .sts_release           (sts_release),
    .sts_forward           (sts_forward),
    .sts_slot              (sts_slot),
    .store_valid           (store_valid),
    .store_done            (store_done),
    .store_write           (store_write),
    .store_address         (store_address),
    .store_data            (store_data),
    .store_return          (store_return),
    .store_read_data       (store_read_data),
    .decode_write_valid    (retired_write),
    .decode_write_slot     ({retired.port, retired.slot}),
    .decode_write_context  ({retired.taskfile.lba, retired.taskfile.features}),
    .decode_write_tag      (retired.tag),
    .issue_read_request    (issue_read_request),
    .issue_read_slot0      (issue_read_slot0),
    .issue_read_slot1      (issue_read_slot1),
    .issue_read_grant      (issue_read_grant),
    .issue_read_valid      (issue_read_valid),
    .issue_read_context    (issue_read_context),
    .issue_read_tag        (issue_read_tag)
  );

endmodule
