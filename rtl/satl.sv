// ============================================================================
// satl.sv : UASP-to-SATA translation bridge, top level
// ============================================================================

module satl
  import satl_pkg::*;
#(
  parameter int TAG_ENTRIES = 16
) (
  // clocks, resets and test (south)
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mcu_clk,
  input  logic         mcu_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // USB command pipe (west)
  input  logic         usb_cmd_valid,
  output logic         usb_cmd_ready,
  input  logic [127:0] usb_cmd_data,
  input  logic [15:0]  usb_cmd_stream,
  input  logic         usb_cmd_last,

  // USB data-out pipe, host write data (west)
  input  logic         usb_dout_valid,
  output logic         usb_dout_ready,
  input  logic [127:0] usb_dout_data,
  input  logic [15:0]  usb_dout_stream,
  input  logic         usb_dout_last,

  // USB data-in pipe, host read data (west)
  output logic         usb_din_valid,
  input  logic         usb_din_ready,
  output logic [127:0] usb_din_data,
  output logic [15:0]  usb_din_stream,
  output logic         usb_din_last,
  output logic         usb_din_abort,

  // USB status pipe (west)
  output logic         usb_sts_valid,
  input  logic         usb_sts_ready,
  output logic [127:0] usb_sts_data,
  output logic [15:0]  usb_sts_stream,
  output logic         usb_sts_last,
  output logic         usb_sts_abort,

  // USB ERDY requests (west)
  output logic         usb_erdy_valid,
  input  logic         usb_erdy_ready,
  output logic         usb_erdy_pipe,
  output logic [15:0]  usb_erdy_stream,
  output logic [2:0]   usb_erdy_count,

  // SATA port 0 transport layer (east)
  output logic         sata0_tx_valid,
  input  logic         sata0_tx_ready,
  output logic [63:0]  sata0_tx_data,
  output logic         sata0_tx_last,
  output logic         sata0_tx_abort,
  input  logic         sata0_rx_valid,
  output logic         sata0_rx_ready,
  input  logic [63:0]  sata0_rx_data,
  input  logic         sata0_rx_last,

  // SATA port 1 transport layer (east)
  output logic         sata1_tx_valid,
  input  logic         sata1_tx_ready,
  output logic [63:0]  sata1_tx_data,
  output logic         sata1_tx_last,
  output logic         sata1_tx_abort,
  input  logic         sata1_rx_valid,
  output logic         sata1_rx_ready,
  input  logic [63:0]  sata1_rx_data,
  input  logic         sata1_rx_last,

  // microcontroller channel (north)
  input  logic         mcu_rx_valid,
  output logic         mcu_rx_ready,
  input  logic [31:0]  mcu_rx_data,
  input  logic         mcu_rx_last,
  output logic         mcu_tx_valid,
  input  logic         mcu_tx_ready,
  output logic [31:0]  mcu_tx_data,
  output logic         mcu_tx_last,
  output logic         mcu_tx_abort
);


  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic channel_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_mcu_reset (
    .clk       (mcu_clk),
    .rst_n     (mcu_rst_n),
    .test_mode (test_mode),
    .rst_n_out (channel_rst_n)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Internal streams
  // ==========================================================================

  // command and status
  logic               cmd_valid;
  logic               cmd_ready;
  logic [127:0]       cmd_data;
  logic [15:0]        cmd_stream;
  logic               cmd_last;
  logic               sts_valid;
  logic               sts_ready;
  logic [127:0]       sts_data;
  logic [15:0]        sts_stream;
  logic               sts_last;
  logic [1:0]         sts_release;
  logic               sts_forward;
  logic [4:0]         sts_slot;
  logic               answer_sent;
  logic               store_valid;
  logic               store_done;
  logic               store_write;
  logic [6:0]         store_address;
  logic [63:0]        store_data;
  logic               store_return;
  logic [63:0]        store_read_data;
  logic [1:0]         release_valid;
  logic               release_forward;
  logic [4:0]         release_slot;

  // host data
  logic               dout_valid;
  logic               dout_ready;
  logic [127:0]       dout_data;
  logic [15:0]        dout_stream;
  logic               dout_last;
  logic               din_valid;
  logic               din_ready;
  logic [127:0]       din_data;
  logic [15:0]        din_stream;
  logic               din_last;
  logic               din_pending;
  logic               din_busy;
  logic [15:0]        din_busy_stream;

  // ERDY requests
  logic               erdy_valid;
  logic               erdy_ready;
  logic               erdy_pipe;
  logic [15:0]        erdy_stream;
  logic [2:0]         erdy_count;
  logic               erdy_sent;

  // drive ports, indexed by port
  logic [1:0]         issue_valid;
  logic [1:0]         issue_ready;
  ata_cmd_t           issue_cmd [2];
  logic [1:0]         done_valid;
  logic [1:0]         done_ready;
  ata_done_t          done [2];
  logic [1:0]         dreq_valid;
  logic [1:0]         dreq_ready;
  logic [1:0][15:0]   dreq_stream;
  logic [1:0][4:0]    dreq_slot;
  logic [1:0][2:0]    dreq_count;
  logic [1:0]         wr_valid;
  logic [1:0]         wr_ready;
  logic [127:0]       wr_data;
  logic [4:0]         wr_slot;
  logic               wr_last;
  logic [1:0]         ireq_valid;
  logic [1:0]         ireq_ready;
  logic [1:0][15:0]   ireq_stream;
  logic [1:0][2:0]    ireq_count;
  logic [1:0]         rd_valid;
  logic [1:0]         rd_ready;
  logic [1:0][127:0]  rd_data;
  logic [1:0][15:0]   rd_stream;
  logic [1:0]         rd_last;
  logic [1:0]         port_started;
  logic [1:0]         port_online;
  logic [1:0]         port_recovery;

  // microcontroller channel
  logic               fwd_valid;
  logic               fwd_ready;
  logic [15:0]        fwd_tag;
  logic [7:0]         fwd_lun;
  logic [127:0]       fwd_cdb;
  logic               rsp_valid;
  logic               rsp_ready;
  mcu_rsp_t           rsp;
  logic               mreq_valid;
  logic               mreq_ready;
  logic [15:0]        mreq_stream;
  logic               mrd_valid;
  logic               mrd_ready;
  logic [127:0]       mrd_data;
  logic [15:0]        mrd_stream;
  logic               mrd_last;
  logic               mcu_link_up;
  logic               dout_stream_error;
  logic [1:0]         cfg_port_enable;
  logic [1:0]         cfg_log_ext;
  logic [5:0]         cfg_depth0;
  logic [5:0]         cfg_depth1;

  // ==========================================================================
  // USB pipes
  // ==========================================================================

  usb_ingress u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cmd_enable      (&port_started),
    .usb_cmd_valid   (usb_cmd_valid),
    .usb_cmd_ready   (usb_cmd_ready),
    .usb_cmd_data    (usb_cmd_data),
    .usb_cmd_stream  (usb_cmd_stream),
    .usb_cmd_last    (usb_cmd_last),
    .usb_dout_valid  (usb_dout_valid),
    .usb_dout_ready  (usb_dout_ready),
    .usb_dout_data   (usb_dout_data),
    .usb_dout_stream (usb_dout_stream),
    .usb_dout_last   (usb_dout_last),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .cmd_stream      (cmd_stream),
    .cmd_last        (cmd_last),
    .dout_valid      (dout_valid),
    .dout_ready      (dout_ready),
    .dout_data       (dout_data),
    .dout_stream     (dout_stream),
    .dout_last       (dout_last)
  );

  usb_egress u_egress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .din_valid       (din_valid),
    .din_ready       (din_ready),
    .din_data        (din_data),
    .din_stream      (din_stream),
    .din_last        (din_last),
    .din_pending     (din_pending),
    .sts_valid       (sts_valid),
    .sts_ready       (sts_ready),
    .sts_data        (sts_data),
    .sts_stream      (sts_stream),
    .sts_last        (sts_last),
    .sts_release     (sts_release),
    .sts_forward     (sts_forward),
    .sts_slot        (sts_slot),
    .answer_sent     (answer_sent),
    .release_valid   (release_valid),
    .release_forward (release_forward),
    .release_slot    (release_slot),
    .erdy_valid      (erdy_valid),
    .erdy_ready      (erdy_ready),
    .erdy_pipe       (erdy_pipe),
    .erdy_stream     (erdy_stream),
    .erdy_count      (erdy_count),
    .erdy_sent       (erdy_sent),
    .usb_din_valid   (usb_din_valid),
    .usb_din_ready   (usb_din_ready),
    .usb_din_data    (usb_din_data),
    .usb_din_stream  (usb_din_stream),
    .usb_din_last    (usb_din_last),
    .usb_din_abort   (usb_din_abort),
    .usb_sts_valid   (usb_sts_valid),
    .usb_sts_ready   (usb_sts_ready),
    .usb_sts_data    (usb_sts_data),
    .usb_sts_stream  (usb_sts_stream),
    .usb_sts_last    (usb_sts_last),
    .usb_sts_abort   (usb_sts_abort),
    .usb_erdy_valid  (usb_erdy_valid),
    .usb_erdy_ready  (usb_erdy_ready),
    .usb_erdy_pipe   (usb_erdy_pipe),
    .usb_erdy_stream (usb_erdy_stream),
    .usb_erdy_count  (usb_erdy_count)
  );

  // ==========================================================================
  // Scheduler
  // ==========================================================================

  split_scheduler u_sched (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .dout_valid        (dout_valid),
    .dout_ready        (dout_ready),
    .dout_data         (dout_data),
    .dout_stream       (dout_stream),
    .dout_last         (dout_last),
    .dreq_valid        (dreq_valid),
    .dreq_ready        (dreq_ready),
    .dreq_stream       (dreq_stream),
    .dreq_slot         (dreq_slot),
    .dreq_count        (dreq_count),
    .wr_valid          (wr_valid),
    .wr_ready          (wr_ready),
    .wr_data           (wr_data),
    .wr_slot           (wr_slot),
    .wr_last           (wr_last),
    .ireq_valid        (ireq_valid),
    .ireq_ready        (ireq_ready),
    .ireq_stream       (ireq_stream),
    .ireq_count        (ireq_count),
    .rd_valid          (rd_valid),
    .rd_ready          (rd_ready),
    .rd_data           (rd_data),
    .rd_stream         (rd_stream),
    .rd_last           (rd_last),
    .mreq_valid        (mreq_valid),
    .mreq_ready        (mreq_ready),
    .mreq_stream       (mreq_stream),
    .mrd_valid         (mrd_valid),
    .mrd_ready         (mrd_ready),
    .mrd_data          (mrd_data),
    .mrd_stream        (mrd_stream),
    .mrd_last          (mrd_last),
    .din_valid         (din_valid),
    .din_ready         (din_ready),
    .din_data          (din_data),
    .din_stream        (din_stream),
    .din_last          (din_last),
    .din_pending       (din_pending),
    .erdy_valid        (erdy_valid),
    .erdy_ready        (erdy_ready),
    .erdy_pipe         (erdy_pipe),
    .erdy_stream       (erdy_stream),
    .erdy_count        (erdy_count),
    .erdy_sent         (erdy_sent),
    .din_busy          (din_busy),
    .din_busy_stream   (din_busy_stream),
    .dout_stream_error (dout_stream_error)
  );

  // ==========================================================================
  // Command unit
  // ==========================================================================

  command_unit #(
    .TAG_ENTRIES (TAG_ENTRIES)
  ) u_command (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .cmd_stream      (cmd_stream),
    .cmd_last        (cmd_last),
    .sts_valid       (sts_valid),
    .sts_ready       (sts_ready),
    .sts_data        (sts_data),
    .sts_stream      (sts_stream),
    .sts_last        (sts_last),
    .sts_release     (sts_release),
    .sts_forward     (sts_forward),
    .sts_slot        (sts_slot),
    .answer_sent     (answer_sent),
    .release_valid   (release_valid),
    .release_forward (release_forward),
    .release_slot    (release_slot),
    .store_valid     (store_valid),
    .store_done      (store_done),
    .store_write     (store_write),
    .store_address   (store_address),
    .store_data      (store_data),
    .store_return    (store_return),
    .store_read_data (store_read_data),
    .din_busy        (din_busy),
    .din_busy_stream (din_busy_stream),
    .issue0_valid    (issue_valid[0]),
    .issue0_ready    (issue_ready[0]),
    .issue0_cmd      (issue_cmd[0]),
    .done0_valid     (done_valid[0]),
    .done0_ready     (done_ready[0]),
    .done0           (done[0]),
    .issue1_valid    (issue_valid[1]),
    .issue1_ready    (issue_ready[1]),
    .issue1_cmd      (issue_cmd[1]),
    .done1_valid     (done_valid[1]),
    .done1_ready     (done_ready[1]),
    .done1           (done[1]),
    .port_started    (port_started),
    .port_online     (port_online),
    .fwd_valid       (fwd_valid),
    .fwd_ready       (fwd_ready),
    .fwd_tag         (fwd_tag),
    .fwd_lun         (fwd_lun),
    .fwd_cdb         (fwd_cdb),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp             (rsp),
    .mcu_link_up     (mcu_link_up),
    .cfg_port_enable (cfg_port_enable),
    .cfg_depth0      (cfg_depth0),
    .cfg_depth1      (cfg_depth1)
  );

  // ==========================================================================
  // Drive ports
  // ==========================================================================

  drive_port #(
    .TAG_ENTRIES (TAG_ENTRIES)
  ) u_port0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .tx_valid      (sata0_tx_valid),
    .tx_ready      (sata0_tx_ready),
    .tx_data       (sata0_tx_data),
    .tx_last       (sata0_tx_last),
    .tx_abort      (sata0_tx_abort),
    .rx_valid      (sata0_rx_valid),
    .rx_ready      (sata0_rx_ready),
    .rx_data       (sata0_rx_data),
    .rx_last       (sata0_rx_last),
    .issue_valid   (issue_valid[0]),
    .issue_ready   (issue_ready[0]),
    .issue_cmd     (issue_cmd[0]),
    .done_valid    (done_valid[0]),
    .done_ready    (done_ready[0]),
    .done          (done[0]),
    .wr_valid      (wr_valid[0]),
    .wr_ready      (wr_ready[0]),
    .wr_data       (wr_data),
    .wr_slot       (wr_slot),
    .wr_last       (wr_last),
    .dreq_valid    (dreq_valid[0]),
    .dreq_ready    (dreq_ready[0]),
    .dreq_stream   (dreq_stream[0]),
    .dreq_slot     (dreq_slot[0]),
    .dreq_count    (dreq_count[0]),
    .rd_valid      (rd_valid[0]),
    .rd_ready      (rd_ready[0]),
    .rd_data       (rd_data[0]),
    .rd_stream     (rd_stream[0]),
    .rd_last       (rd_last[0]),
    .ireq_valid    (ireq_valid[0]),
    .ireq_ready    (ireq_ready[0]),
    .ireq_stream   (ireq_stream[0]),
    .ireq_count    (ireq_count[0]),
    .cfg_enable    (cfg_port_enable[0]),
    .cfg_log_ext   (cfg_log_ext[0]),
    .port_started  (port_started[0]),
    .port_online   (port_online[0]),
    .port_recovery (port_recovery[0])
  );

  drive_port #(
    .TAG_ENTRIES (TAG_ENTRIES)
  ) u_port1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .tx_valid      (sata1_tx_valid),
    .tx_ready      (sata1_tx_ready),
    .tx_data       (sata1_tx_data),
    .tx_last       (sata1_tx_last),
    .tx_abort      (sata1_tx_abort),
    .rx_valid      (sata1_rx_valid),
    .rx_ready      (sata1_rx_ready),
    .rx_data       (sata1_rx_data),
    .rx_last       (sata1_rx_last),
    .issue_valid   (issue_valid[1]),
    .issue_ready   (issue_ready[1]),
    .issue_cmd     (issue_cmd[1]),
    .done_valid    (done_valid[1]),
    .done_ready    (done_ready[1]),
    .done          (done[1]),
    .wr_valid      (wr_valid[1]),
    .wr_ready      (wr_ready[1]),
    .wr_data       (wr_data),
    .wr_slot       (wr_slot),
    .wr_last       (wr_last),
    .dreq_valid    (dreq_valid[1]),
    .dreq_ready    (dreq_ready[1]),
    .dreq_stream   (dreq_stream[1]),
    .dreq_slot     (dreq_slot[1]),
    .dreq_count    (dreq_count[1]),
    .rd_valid      (rd_valid[1]),
    .rd_ready      (rd_ready[1]),
    .rd_data       (rd_data[1]),
    .rd_stream     (rd_stream[1]),
    .rd_last       (rd_last[1]),
    .ireq_valid    (ireq_valid[1]),
    .ireq_ready    (ireq_ready[1]),
    .ireq_stream   (ireq_stream[1]),
    .ireq_count    (ireq_count[1]),
    .cfg_enable    (cfg_port_enable[1]),
    .cfg_log_ext   (cfg_log_ext[1]),
    .port_started  (port_started[1]),
    .port_online   (port_online[1]),
    .port_recovery (port_recovery[1])
  );

  // ==========================================================================
  // Microcontroller channel
  // ==========================================================================

  mcu_channel #(
    .TAG_ENTRIES (TAG_ENTRIES)
  ) u_mcu (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .mcu_clk           (mcu_clk),
    .mcu_rst_n         (channel_rst_n),
    .mcu_rx_valid      (mcu_rx_valid),
    .mcu_rx_ready      (mcu_rx_ready),
    .mcu_rx_data       (mcu_rx_data),
    .mcu_rx_last       (mcu_rx_last),
    .mcu_tx_valid      (mcu_tx_valid),
    .mcu_tx_ready      (mcu_tx_ready),
    .mcu_tx_data       (mcu_tx_data),
    .mcu_tx_last       (mcu_tx_last),
    .mcu_tx_abort      (mcu_tx_abort),
    .fwd_valid         (fwd_valid),
    .fwd_ready         (fwd_ready),
    .fwd_tag           (fwd_tag),
    .fwd_lun           (fwd_lun),
    .fwd_cdb           (fwd_cdb),
    .rsp_valid         (rsp_valid),
    .rsp_ready         (rsp_ready),
    .rsp               (rsp),
    .store_valid       (store_valid),
    .store_done        (store_done),
    .store_write       (store_write),
    .store_address     (store_address),
    .store_data        (store_data),
    .store_return      (store_return),
    .store_read_data   (store_read_data),
    .mreq_valid        (mreq_valid),
    .mreq_ready        (mreq_ready),
    .mreq_stream       (mreq_stream),
    .mrd_valid         (mrd_valid),
    .mrd_ready         (mrd_ready),
    .mrd_data          (mrd_data),
    .mrd_stream        (mrd_stream),
    .mrd_last          (mrd_last),
    .mcu_link_up       (mcu_link_up),
    .port_online       (port_online),
    .port_recovery     (port_recovery),
    .dout_stream_error (dout_stream_error),
    .cfg_port_enable   (cfg_port_enable),
    .cfg_log_ext       (cfg_log_ext),
    .cfg_depth0        (cfg_depth0),
    .cfg_depth1        (cfg_depth1)
  );

endmodule
