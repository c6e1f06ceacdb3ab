// ============================================================================
// cdb_decoder.sv : CDB to ATA taskfile translation
// ============================================================================

module cdb_decoder
  import satl_pkg::*;
  import command_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // dispatch from the parser
  input  logic         load,
  input  logic         start,
  input  opcode_e      opcode,
  input  logic         port,
  input  logic [4:0]   slot,
  input  logic [15:0]  tag,
  input  logic [127:0] cdb,

  // ports able to take commands
  input  logic [1:0]   port_ready,

  // result, one cycle after start
  output logic         retire_valid,
  output decoded_t     decoded
);

  // --------------------------------------------------------------------------
  // Captured CDB
  // --------------------------------------------------------------------------

  logic        gated_clk;
  opcode_e     held_opcode;
  logic        held_port;
  logic [4:0]  held_slot;
  logic [15:0] held_tag;
  logic [7:0]  cdb_byte [1:14];

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    held_opcode <= opcode;
    held_port   <= port;
    held_slot   <= slot;
    held_tag    <= tag;
    for (int b = 1; b <= 14; b++) begin
      cdb_byte[b] <= cdb[8*b +: 8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= start;
    end
  end

  // --------------------------------------------------------------------------
  // READ and WRITE
  // --------------------------------------------------------------------------

  logic        long_form;
  logic        is_write;
  logic [63:0] rw_lba;
  logic [31:0] rw_length;
  logic        rw_length_error;
  logic        rw_lba_error;

  assign long_form = (held_opcode == OP_READ16) || (held_opcode == OP_WRITE16);
  assign is_write  = (held_opcode == OP_WRITE10) || (held_opcode == OP_WRITE16);

  always_comb begin
    if (long_form) begin
      rw_lba    = {cdb_byte[2], cdb_byte[3], cdb_byte[4], cdb_byte[5], cdb_byte[6], cdb_byte[7], cdb_byte[8], cdb_byte[9]};
      rw_length = {cdb_byte[10], cdb_byte[11], cdb_byte[12], cdb_byte[13]};
    end else begin
      rw_lba    = {32'd0, cdb_byte[2], cdb_byte[3], cdb_byte[4], cdb_byte[5]};
      rw_length = {16'd0, cdb_byte[7], cdb_byte[8]};
    end
  end

  // lengths above 65,536 blocks, and LBAs from 2^48 up
  assign rw_length_error = (rw_length[31:17] != 15'd0) || (rw_length[16] && (rw_length[15:0] != 16'd0));
  assign rw_lba_error    = (rw_lba[63:48] != 16'd0);

  // --------------------------------------------------------------------------
  // UNMAP
  // --------------------------------------------------------------------------

  logic [15:0] unmap_length;
  logic        unmap_anchor;
  logic        unmap_error;

  assign unmap_length = {cdb_byte[7], cdb_byte[8]};
  assign unmap_anchor = cdb_byte[1][0];
  assign unmap_error  = unmap_anchor || (unmap_length[15:13] != 3'd0) || (unmap_length[12] && (unmap_length[11:0] != 12'd0));

  // --------------------------------------------------------------------------
  // ATA PASS-THROUGH
  // --------------------------------------------------------------------------

  logic        ata_long;
  logic [3:0]  protocol;
  logic        extend;
  logic        ck_cond;
  logic        transfer_type;
  logic        transfer_in;
  logic        byte_block;
  logic [1:0]  transfer_length;
  logic [15:0] ata_features;
  logic [15:0] ata_count;
  logic [47:0] ata_lba;
  logic [7:0]  ata_device;
  logic [7:0]  ata_command;
  logic [16:0] ata_blocks;
  logic        ata_error;
  cmd_kind_e   ata_kind;

  assign ata_long        = (held_opcode == OP_ATA16);
  assign protocol        = cdb_byte[1][4:1];
  assign extend          = ata_long && cdb_byte[1][0];
  assign ck_cond         = cdb_byte[2][5];
  assign transfer_type   = cdb_byte[2][4];
  assign transfer_in     = cdb_byte[2][3];
  assign byte_block      = cdb_byte[2][2];
  assign transfer_length = cdb_byte[2][1:0];

  // The upper bytes of the 16-byte form are sent as zero unless EXTEND is set.
  always_comb begin
    if (ata_long) begin
      ata_features = {extend ? cdb_byte[3] : 8'd0, cdb_byte[4]};
      ata_count    = {extend ? cdb_byte[5] : 8'd0, cdb_byte[6]};
      ata_lba      = {extend ? {cdb_byte[11], cdb_byte[9], cdb_byte[7]} : 24'd0, cdb_byte[12], cdb_byte[10], cdb_byte[8]};
      ata_device   = cdb_byte[13];
      ata_command  = cdb_byte[14];
    end else begin
      ata_features = {8'd0, cdb_byte[3]};
      ata_count    = {8'd0, cdb_byte[4]};
      ata_lba      = {24'd0, cdb_byte[7], cdb_byte[6], cdb_byte[5]};
      ata_device   = cdb_byte[8];
      ata_command  = cdb_byte[9];
    end
  end

  assign ata_blocks = (transfer_length == 2'd0) ? 17'd0 : {1'b0, ata_count};

  // protocol and transfer fields
  always_comb begin
    ata_error = 1'b0;
    case (protocol)
      4'd3: begin
        ata_error = (transfer_length != 2'd0);
      end
      4'd4, 4'd5, 4'd6: begin
        ata_error = (transfer_length != 2'd2) || !byte_block || transfer_type || (ata_count == 16'd0);
      end
      default: begin
        ata_error = 1'b1;
      end
    endcase
    if (((protocol == 4'd4) && !transfer_in) || ((protocol == 4'd5) && transfer_in)) begin
      ata_error = 1'b1;
    end
  end

  always_comb begin
    case (protocol)
      4'd4:    ata_kind = KIND_PIO_IN;
      4'd5:    ata_kind = KIND_PIO_OUT;
      default: ata_kind = KIND_NON_DATA;
    endcase
    if ((protocol == 4'd6) && transfer_in) begin
      ata_kind = KIND_DMA_IN;
    end else if (protocol == 4'd6) begin
      ata_kind = KIND_DMA_OUT;
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  logic is_unmap;
  logic is_ata;
  logic no_drive;
  logic field_error;
  logic range_error;
  logic empty;

  assign is_unmap    = (held_opcode == OP_UNMAP);
  assign is_ata      = (held_opcode == OP_ATA16) || (held_opcode == OP_ATA12);
  assign no_drive    = !port_ready[held_port];
  assign field_error = is_ata ? ata_error : (is_unmap ? unmap_error : rw_length_error);
  assign range_error = !is_ata && !is_unmap && rw_lba_error;
  assign empty       = is_unmap ? (unmap_length == 16'd0) : (!is_ata && (rw_length == 32'd0));

  taskfile_t taskfile;
  action_e   action;
  cmd_kind_e kind;

  always_comb begin
    taskfile.param_bytes = unmap_length[12:0];
    taskfile.ck_cond     = ck_cond;
    if (is_ata) begin
      action            = ACTION_NONQUEUED;
      kind              = ata_kind;
      taskfile.command  = ata_command;
      taskfile.features = ata_features;
      taskfile.count    = ata_count;
      taskfile.lba      = ata_lba;
      taskfile.device   = ata_device;
      taskfile.blocks   = ata_blocks;
    end else if (is_unmap) begin
      action            = ACTION_NONQUEUED;
      kind              = KIND_DSM_TRIM;
      taskfile.command  = 8'h06;
      taskfile.features = 16'h0001;
      taskfile.count    = 16'd0;
      taskfile.lba      = 48'd0;
      taskfile.device   = 8'h40;
      taskfile.blocks   = 17'd0;
    end else begin
      action            = ACTION_QUEUED;
      kind              = KIND_NCQ_READ;
      taskfile.command  = is_write ? 8'h61 : 8'h60;
      taskfile.features = rw_length[15:0];
      taskfile.count    = {8'd0, held_slot, 3'd0};
      taskfile.lba      = rw_lba[47:0];
      taskfile.device   = {cdb_byte[1][3], 7'h40};
      taskfile.blocks   = rw_length[16:0];
      if (is_write) begin
        kind = KIND_NCQ_WRITE;
      end
    end
  end

  // answers in order of precedence
  always_comb begin
    decoded.action   = ACTION_ANSWER;
    decoded.answer   = ANSWER_GOOD;
    decoded.port     = held_port;
    decoded.slot     = held_slot;
    decoded.tag      = held_tag;
    decoded.kind     = kind;
    decoded.fua      = cdb_byte[1][3];
    decoded.taskfile = taskfile;
    if (no_drive) begin
      decoded.answer = ANSWER_NOT_READY;
    end else if (field_error) begin
      decoded.answer = ANSWER_INVALID_FIELD;
    end else if (range_error) begin
      decoded.answer = ANSWER_LBA_RANGE;
    end else if (!empty) begin
      decoded.action = action;
    end
  end

endmodule
