// ============================================================================
// drive_port.sv : one SATA port with its segment buffer
// ============================================================================

module drive_port
  import satl_pkg::*;
#(
  parameter int TAG_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // transport layer
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [63:0]  tx_data,
  output logic         tx_last,
  output logic         tx_abort,
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [63:0]  rx_data,
  input  logic         rx_last,

  // commands from command_unit
  input  logic         issue_valid,
  output logic         issue_ready,
  input  ata_cmd_t     issue_cmd,

  // completions to command_unit
  output logic         done_valid,
  input  logic         done_ready,
  output ata_done_t    done,

  // host write data, routed by split_scheduler
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [127:0] wr_data,
  input  logic [4:0]   wr_slot,
  input  logic         wr_last,

  // data-out packet requests
  output logic         dreq_valid,
  input  logic         dreq_ready,
  output logic [15:0]  dreq_stream,
  output logic [4:0]   dreq_slot,
  output logic [2:0]   dreq_count,

  // host read data
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [127:0] rd_data,
  output logic [15:0]  rd_stream,
  output logic         rd_last,

  // data-in packet announcements
  output logic         ireq_valid,
  input  logic         ireq_ready,
  output logic [15:0]  ireq_stream,
  output logic [2:0]   ireq_count,

  // configuration and state
  input  logic         cfg_enable,
  input  logic         cfg_log_ext,
  output logic         port_started,
  output logic         port_online,
  output logic         port_recovery
);

  // ==========================================================================
  // Protocol engine
  // ==========================================================================

  logic            bind_valid;
  logic            bind_segment;
  logic [4:0]      bind_slot;
  logic [15:0]     bind_stream;
  logic            bind_to_drive;
  logic [22:0]     bind_words;
  logic [1:0]      segment_busy;
  logic [1:0][4:0] segment_slot;
  logic [1:0]      segment_to_drive;
  logic [1:0]      segment_complete;
  logic [1:0]      segment_abort;
  logic [1:0][1:0] segment_code;
  logic [1:0]      segment_finish;
  logic [1:0][4:0] segment_finish_slot;
  logic [1:0][1:0] segment_finish_code;
  logic            drive_write_valid;
  logic [1:0]      drive_write_room;
  logic            drive_write_segment;
  logic [63:0]     drive_write_data;
  logic            drive_read_valid;
  logic            drive_read_ready;
  logic            drive_read_segment;
  logic [1:0]      drive_read_tag;
  logic            drive_return_valid;
  logic [1:0]      drive_return_tag;
  logic [63:0]     drive_return_data;
  logic            trim_start;
  logic [4:0]      trim_slot;
  logic [12:0]     trim_bytes;
  logic            trim_collected;
  logic [16:0]     trim_blocks;
  logic            trim_blocks_some;
  logic            trim_list_invalid;
  logic            trim_list_range;
  logic            trim_generate;
  logic            trim_read_valid;
  logic            trim_read_ready;
  logic            trim_word_valid;
  logic [63:0]     trim_word_data;
  logic            trim_entry_valid;
  logic            trim_entry_ready;
  logic [63:0]     trim_entry_data;

  sata_port #(
    .TAG_ENTRIES (TAG_ENTRIES)
  ) u_sata (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .tx_valid            (tx_valid),
    .tx_ready            (tx_ready),
    .tx_data             (tx_data),
    .tx_last             (tx_last),
    .tx_abort            (tx_abort),
    .rx_valid            (rx_valid),
    .rx_ready            (rx_ready),
    .rx_data             (rx_data),
    .rx_last             (rx_last),
    .issue_valid         (issue_valid),
    .issue_ready         (issue_ready),
    .issue_cmd           (issue_cmd),
    .done_valid          (done_valid),
    .done_ready          (done_ready),
    .done                (done),
    .cfg_enable          (cfg_enable),
    .cfg_log_ext         (cfg_log_ext),
    .port_started        (port_started),
    .port_online         (port_online),
    .port_recovery       (port_recovery),
    .bind_valid          (bind_valid),
    .bind_segment        (bind_segment),
    .bind_slot           (bind_slot),
    .bind_stream         (bind_stream),
    .bind_to_drive       (bind_to_drive),
    .bind_words          (bind_words),
    .segment_busy        (segment_busy),
    .segment_slot        (segment_slot),
    .segment_to_drive    (segment_to_drive),
    .segment_complete    (segment_complete),
    .segment_abort       (segment_abort),
    .segment_code        (segment_code),
    .segment_finish      (segment_finish),
    .segment_finish_slot (segment_finish_slot),
    .segment_finish_code (segment_finish_code),
    .drive_write_valid   (drive_write_valid),
    .drive_write_room    (drive_write_room),
    .drive_write_segment (drive_write_segment),
    .drive_write_data    (drive_write_data),
    .drive_read_valid    (drive_read_valid),
    .drive_read_ready    (drive_read_ready),
    .drive_read_segment  (drive_read_segment),
    .drive_read_tag      (drive_read_tag),
    .drive_return_valid  (drive_return_valid),
    .drive_return_tag    (drive_return_tag),
    .drive_return_data   (drive_return_data),
    .trim_start          (trim_start),
    .trim_slot           (trim_slot),
    .trim_bytes          (trim_bytes),
    .trim_collected      (trim_collected),
    .trim_blocks         (trim_blocks),
    .trim_blocks_some    (trim_blocks_some),
    .trim_list_invalid   (trim_list_invalid),
    .trim_list_range     (trim_list_range),
    .trim_generate       (trim_generate),
    .trim_read_valid     (trim_read_valid),
    .trim_read_ready     (trim_read_ready),
    .trim_word_valid     (trim_word_valid),
    .trim_word_data      (trim_word_data),
    .trim_entry_valid    (trim_entry_valid),
    .trim_entry_ready    (trim_entry_ready),
    .trim_entry_data     (trim_entry_data)
  );

  // ==========================================================================
  // Segment buffer
  // ==========================================================================

  segment_buffer u_segbuf (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .bind_valid          (bind_valid),
    .bind_segment        (bind_segment),
    .bind_slot           (bind_slot),
    .bind_stream         (bind_stream),
    .bind_to_drive       (bind_to_drive),
    .bind_words          (bind_words),
    .segment_busy        (segment_busy),
    .segment_slot        (segment_slot),
    .segment_to_drive    (segment_to_drive),
    .segment_complete    (segment_complete),
    .segment_abort       (segment_abort),
    .segment_code        (segment_code),
    .segment_finish      (segment_finish),
    .segment_finish_slot (segment_finish_slot),
    .segment_finish_code (segment_finish_code),
    .drive_write_valid   (drive_write_valid),
    .drive_write_room    (drive_write_room),
    .drive_write_segment (drive_write_segment),
    .drive_write_data    (drive_write_data),
    .drive_read_valid    (drive_read_valid),
    .drive_read_ready    (drive_read_ready),
    .drive_read_segment  (drive_read_segment),
    .drive_read_tag      (drive_read_tag),
    .drive_return_valid  (drive_return_valid),
    .drive_return_tag    (drive_return_tag),
    .drive_return_data   (drive_return_data),
    .wr_valid            (wr_valid),
    .wr_ready            (wr_ready),
    .wr_data             (wr_data),
    .wr_slot             (wr_slot),
    .dreq_valid          (dreq_valid),
    .dreq_ready          (dreq_ready),
    .dreq_stream         (dreq_stream),
    .dreq_slot           (dreq_slot),
    .dreq_count          (dreq_count),
    .rd_valid            (rd_valid),
    .rd_ready            (rd_ready),
    .rd_data             (rd_data),
    .rd_stream           (rd_stream),
    .rd_last             (rd_last),
    .ireq_valid          (ireq_valid),
    .ireq_ready          (ireq_ready),
    .ireq_stream         (ireq_stream),
    .ireq_count          (ireq_count)
  );

  // ==========================================================================
  // Trim builder
  // ==========================================================================

  trim_builder u_trim (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (trim_start),
    .start_slot     (trim_slot),
    .start_bytes    (trim_bytes),
    .beat_valid     (wr_valid && wr_ready),
    .beat_slot      (wr_slot),
    .beat_data      (wr_data[31:0]),
    .beat_lba       (wr_data[127:64]),
    .collected      (trim_collected),
    .blocks         (trim_blocks),
    .blocks_some    (trim_blocks_some),
    .list_invalid   (trim_list_invalid),
    .list_range     (trim_list_range),
    .generate_start (trim_generate),
    .read_valid     (trim_read_valid),
    .read_ready     (trim_read_ready),
    .word_valid     (trim_word_valid),
    .word_data      (trim_word_data),
    .entry_valid    (trim_entry_valid),
    .entry_ready    (trim_entry_ready),
    .entry_data     (trim_entry_data)
  );

endmodule
