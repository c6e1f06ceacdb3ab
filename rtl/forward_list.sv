// ============================================================================
// forward_list.sv : in-flight commands of the microcontroller
// ============================================================================

module forward_list
  import satl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // tag check and claim
  input  logic [15:0]  check_tag,
  output logic         match,
  input  logic         load,
  input  logic         claim,
  input  logic [7:0]   load_lun,
  input  logic [127:0] load_cdb,
  output logic         full,

  // commands to mcu_channel
  output logic         fwd_valid,
  input  logic         fwd_ready,
  output logic [15:0]  fwd_tag,
  output logic [7:0]   fwd_lun,
  output logic [127:0] fwd_cdb,

  // responses from mcu_channel
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  mcu_rsp_t     rsp,
  input  logic         mcu_link_up,

  // answers to the status builder
  output logic         answer_valid,
  input  logic         answer_ready,
  output logic [1:0]   answer_index,
  output logic [15:0]  answer_tag,
  output logic [7:0]   answer_status,
  output logic [3:0]   answer_key,
  output logic [7:0]   answer_asc,
  output logic [7:0]   answer_ascq,

  // release after the status IU
  input  logic         release_valid,
  input  logic [1:0]   release_index
);

  typedef enum logic [2:0] {
    ENTRY_FREE     = 3'd0,
    ENTRY_HELD     = 3'd1,
    ENTRY_SENT     = 3'd2,
    ENTRY_ANSWERED = 3'd3,
    ENTRY_CLOSING  = 3'd4
  } entry_e;

  entry_e       entry_state  [4];
  logic [15:0]  entry_tag    [4];
  logic [7:0]   entry_lun    [4];
  logic [127:0] entry_cdb    [4];
  logic [7:0]   entry_status [4];
  logic [3:0]   entry_key    [4];
  logic [7:0]   entry_asc    [4];
  logic [7:0]   entry_ascq   [4];

  logic [3:0]   free_onehot;
  logic [1:0]   free_index;
  logic [1:0]   order [4];
  logic [1:0]   order_head;
  logic [1:0]   order_tail;
  logic [2:0]   order_count;

  // --------------------------------------------------------------------------
  // Command storage
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic         gated_clk;
    logic [15:0]  stored_tag;
    logic [7:0]   stored_lun;
    logic [127:0] stored_cdb;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load && free_onehot[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_tag <= check_tag;
      stored_lun <= load_lun;
      stored_cdb <= load_cdb;
    end

    assign entry_tag[i] = stored_tag;
    assign entry_lun[i] = stored_lun;
    assign entry_cdb[i] = stored_cdb;
  end

  // --------------------------------------------------------------------------
  // Tag check and free entry
  // --------------------------------------------------------------------------

  logic [3:0] entry_used;
  logic [3:0] entry_freed;
  logic [3:0] entry_hit;
  logic [3:0] lowest_free;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry_used[i]  = (entry_state[i] != ENTRY_FREE);
      entry_freed[i] = release_valid && (release_index == 2'(i)) && (entry_state[i] == ENTRY_CLOSING);
      entry_hit[i]   = entry_used[i] && !entry_freed[i] && (entry_tag[i] == check_tag);
    end
  end

  // made a cycle ahead and registered, as in the tag tables
  always_ff @(posedge clk) begin
    match <= |entry_hit;
  end

  assign lowest_free = ~entry_used & (entry_used + 4'd1);

  // An entry answered at link loss can be released before it leaves the send
  // order, so a full order also counts as a full list.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_onehot <= 4'd0;
      free_index  <= 2'd0;
      full        <= 1'b1;
    end else begin
      free_onehot <= lowest_free;
      free_index  <= {lowest_free[3] || lowest_free[2], lowest_free[3] || lowest_free[1]};
      full        <= (&entry_used) || (order_count == 3'd4);
    end
  end

  // --------------------------------------------------------------------------
  // Send order
  // --------------------------------------------------------------------------

  logic [1:0] head_index;
  logic       head_held;
  logic       order_pop;

  assign head_index = order[order_head];
  assign head_held  = (order_count != 3'd0) && (entry_state[head_index] == ENTRY_HELD);
  assign fwd_valid  = head_held;
  assign fwd_tag    = entry_tag[head_index];
  assign fwd_lun    = entry_lun[head_index];
  assign fwd_cdb    = entry_cdb[head_index];

  // entries answered before they were sent leave the order unsent
  assign order_pop = (order_count != 3'd0) && (!head_held || fwd_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        order[i] <= 2'd0;
      end
      order_head  <= 2'd0;
      order_tail  <= 2'd0;
      order_count <= 3'd0;
    end else begin
      if (load && !full) begin
        order[order_tail] <= free_index;
      end
      if (claim) begin
        order_tail <= order_tail + 2'd1;
      end
      if (order_pop) begin
        order_head <= order_head + 2'd1;
      end
      if (claim && !order_pop) begin
        order_count <= order_count + 3'd1;
      end else if (order_pop && !claim) begin
        order_count <= order_count - 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Responses and link loss
  // --------------------------------------------------------------------------

  logic [3:0] response_hit;

  assign rsp_ready = 1'b1;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      response_hit[i] = rsp_valid && (entry_state[i] == ENTRY_SENT) && (entry_tag[i] == rsp.tag);
    end
  end

  // --------------------------------------------------------------------------
  // Answers
  // --------------------------------------------------------------------------

  // The answer is offered from a register, so it stays the same from the
  // status builder's busy check to its load.
  logic [3:0] answered;
  logic [3:0] answer_pick;
  logic [1:0] pick_index;
  logic       answer_load;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      answered[i] = (entry_state[i] == ENTRY_ANSWERED);
    end
  end

  assign answer_pick = answered & ~(answered - 4'd1);
  assign pick_index  = {answer_pick[3] || answer_pick[2], answer_pick[3] || answer_pick[1]};
  assign answer_load = !answer_valid && (answered != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else if (answer_load) begin
      answer_valid <= 1'b1;
    end else if (answer_ready) begin
      answer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_load) begin
      answer_index  <= pick_index;
      answer_tag    <= entry_tag[pick_index];
      answer_status <= entry_status[pick_index];
      answer_key    <= entry_key[pick_index];
      answer_asc    <= entry_asc[pick_index];
      answer_ascq   <= entry_ascq[pick_index];
    end
  end

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        entry_state[i] <= ENTRY_FREE;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        case (entry_state[i])
          ENTRY_FREE: begin
            if (claim && free_onehot[i]) begin
              entry_state[i] <= ENTRY_HELD;
            end
          end
          ENTRY_HELD: begin
            if (fwd_valid && (head_index == 2'(i))) begin
              if (fwd_ready && mcu_link_up) begin
                entry_state[i] <= ENTRY_SENT;
              end else if (fwd_ready) begin
                entry_state[i] <= ENTRY_ANSWERED;
              end
            end else if (!mcu_link_up) begin
              entry_state[i] <= ENTRY_ANSWERED;
            end
          end
          ENTRY_SENT: begin
            if (response_hit[i]) begin
              entry_state[i] <= ENTRY_ANSWERED;
            end
          end
          ENTRY_ANSWERED: begin
            if (answer_load && answer_pick[i]) begin
              entry_state[i] <= ENTRY_CLOSING;
            end
          end
          default: begin
            if (release_valid && (release_index == 2'(i))) begin
              entry_state[i] <= ENTRY_FREE;
            end
          end
        endcase
      end
    end
  end

  // Commands not yet sent when the link is down end with ABORTED COMMAND,
  // 29h/00h. A sent command is answered by the channel alone, which gives the
  // same status to those that the link loss cut. A command on offer to the
  // channel stays on offer until it is taken, as the handshake requires.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (response_hit[i]) begin
        entry_status[i] <= rsp.status;
        entry_key[i]    <= rsp.sense_key;
        entry_asc[i]    <= rsp.asc;
        entry_ascq[i]   <= rsp.ascq;
      end else if (!mcu_link_up && (entry_state[i] == ENTRY_HELD)) begin
        entry_status[i] <= 8'h02;
        entry_key[i]    <= 4'hB;
        entry_asc[i]    <= 8'h29;
        entry_ascq[i]   <= 8'h00;
      end
    end
  end

endmodule
