// ============================================================================
// usb_egress.sv : output registers of the data-in, status and ERDY pipes
// ============================================================================

module usb_egress (
  input  logic         clk,
  input  logic         rst_n,

  // data-in beats from split_scheduler
  input  logic         din_valid,
  output logic         din_ready,
  input  logic [127:0] din_data,
  input  logic [15:0]  din_stream,
  input  logic         din_last,
  output logic         din_pending,

  // status IUs from command_unit
  input  logic         sts_valid,
  output logic         sts_ready,
  input  logic [127:0] sts_data,
  input  logic [15:0]  sts_stream,
  input  logic         sts_last,
  input  logic [1:0]   sts_release,
  input  logic         sts_forward,
  input  logic [4:0]   sts_slot,

  // status IUs taken at the pins
  output logic         answer_sent,
  output logic [1:0]   release_valid,
  output logic         release_forward,
  output logic [4:0]   release_slot,

  // ERDY requests from split_scheduler
  input  logic         erdy_valid,
  output logic         erdy_ready,
  input  logic         erdy_pipe,
  input  logic [15:0]  erdy_stream,
  input  logic [2:0]   erdy_count,
  output logic         erdy_sent,

  // data-in pipe pins
  output logic         usb_din_valid,
  input  logic         usb_din_ready,
  output logic [127:0] usb_din_data,
  output logic [15:0]  usb_din_stream,
  output logic         usb_din_last,
  output logic         usb_din_abort,

  // status pipe pins
  output logic         usb_sts_valid,
  input  logic         usb_sts_ready,
  output logic [127:0] usb_sts_data,
  output logic [15:0]  usb_sts_stream,
  output logic         usb_sts_last,
  output logic         usb_sts_abort,

  // ERDY pins
  output logic         usb_erdy_valid,
  input  logic         usb_erdy_ready,
  output logic         usb_erdy_pipe,
  output logic [15:0]  usb_erdy_stream,
  output logic [2:0]   usb_erdy_count
);

  // ==========================================================================
  // Data-in pipe
  // ==========================================================================

  skid_buffer #(
    .WIDTH      (145),
    .INPUT_SIDE (1'b0)
  ) u_din_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .enable    (1'b1),
    .in_valid  (din_valid),
    .in_ready  (din_ready),
    .in_data   ({din_last, din_stream, din_data}),
    .out_valid (usb_din_valid),
    .out_ready (usb_din_ready),
    .out_data  ({usb_din_last, usb_din_stream, usb_din_data})
  );

  // buffer ready is low while its skid entry holds a beat
  assign din_pending = usb_din_valid | ~din_ready;

  // ==========================================================================
  // Status pipe
  // ==========================================================================

  logic [1:0] out_release;
  logic       out_forward;
  logic [4:0] out_slot;
  logic       sts_taken;

  skid_buffer #(
    .WIDTH      (153),
    .INPUT_SIDE (1'b0)
  ) u_sts_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .enable    (1'b1),
    .in_valid  (sts_valid),
    .in_ready  (sts_ready),
    .in_data   ({sts_release, sts_forward, sts_slot, sts_last, sts_stream, sts_data}),
    .out_valid (usb_sts_valid),
    .out_ready (usb_sts_ready),
    .out_data  ({out_release, out_forward, out_slot, usb_sts_last, usb_sts_stream, usb_sts_data})
  );

  // Entries are released from the pin handshake of the last beat, never
  // from the buffer input, because up to two IUs can wait in the buffer.
  assign sts_taken = usb_sts_valid & usb_sts_ready & usb_sts_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_sent     <= 1'b0;
      release_valid   <= 2'd0;
      release_forward <= 1'b0;
    end else begin
      answer_sent     <= sts_taken & ~|out_release & ~out_forward;
      release_valid   <= {2{sts_taken}} & out_release;
      release_forward <= sts_taken & out_forward;
    end
  end

  always_ff @(posedge clk) begin
    if (sts_taken) begin
      release_slot <= out_slot;
    end
  end

  // ==========================================================================
  // ERDY requests
  // ==========================================================================

  assign erdy_ready = ~usb_erdy_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      usb_erdy_valid <= 1'b0;
      erdy_sent      <= 1'b0;
    end else begin
      if (erdy_valid & erdy_ready) begin
        usb_erdy_valid <= 1'b1;
      end else if (usb_erdy_ready) begin
        usb_erdy_valid <= 1'b0;
      end
      erdy_sent <= usb_erdy_valid & usb_erdy_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (erdy_valid & erdy_ready) begin
      usb_erdy_pipe   <= erdy_pipe;
      usb_erdy_stream <= erdy_stream;
      usb_erdy_count  <= erdy_count;
    end
  end

  // ==========================================================================
  // Abort flags
  // ==========================================================================

  logic abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort <= 1'b1;
    end else begin
      abort <= 1'b0;
    end
  end

  assign usb_din_abort = abort;
  assign usb_sts_abort = abort;

endmodule
