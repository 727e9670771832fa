// Staging read port

module stage_read_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_se,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [5:0]   req_buf,
  input  logic [3:0]   req_beat,
  input  logic [15:0]  req_tag,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [127:0] rsp_data,
  output logic [15:0]  rsp_tag,

  output logic [1:0][3:0]       half_request,
  output logic [1:0][7:0]       half_row,
  input  logic [1:0]            half_grant,
  input  logic [1:0][3:0][63:0] half_rdata
);

  // Counters in the grant loop are thermometer codes, so their next state is one mux level
  function automatic logic [3:0] step4(input logic [3:0] level, input logic up, input logic down);
    if (up && !down) begin
      return {level[2:0], 1'b1};
    end
    if (down && !up) begin
      return {1'b0, level[3:1]};
    end
    return level;
  endfunction

  function automatic logic [5:0] step6(input logic [5:0] level, input logic up, input logic down);
    if (up && !down) begin
      return {level[4:0], 1'b1};
    end
    if (down && !up) begin
      return {1'b0, level[5:1]};
    end
    return level;
  endfunction

  logic             accept;
  logic             deliver;
  logic [1:0]       issue;
  logic [5:0]       lead_level;
  logic [1:0]       may_issue;
  logic [1:0]       rejoin_ready_next;
  logic [3:0]       outstanding_level;

  logic [1:0]       odd_bank;
  logic [1:0]       even_bank;
  logic [1:0][3:0]  in_bank_hot;
  logic [7:0]       in_row;

  logic [15:0]      entry_tag [4];
  logic [7:0]       entry_row [4];
  logic [1:0][3:0]  entry_bank [4];
  logic             entry_swap [4];
  logic [1:0]       accept_ptr;
  logic [1:0]       deliver_ptr;

  logic [63:0]      rejoin_data [2][4];
  logic [1:0][63:0] head_word;
  logic             head_swap;

  assign accept = req_valid && req_ready;
  assign deliver = rsp_valid && rsp_ready;

  // Place the two words of the beat on banks of opposite parity
  // Word 2i of buffer b lies in bank (2i + b) mod 8, so an odd buffer puts its low word on an odd bank.
  assign odd_bank = req_beat[1:0] + req_buf[2:1];
  assign even_bank = odd_bank + {1'b0, req_buf[0]};
  assign in_bank_hot[0] = 4'b0001 << even_bank;
  assign in_bank_hot[1] = 4'b0001 << odd_bank;
  assign in_row = {req_buf, req_beat[3:2]};

  // Store each accepted request once for both halves, in order
  for (genvar i = 0; i < 4; i++) begin : gen_entry
    logic            entry_clk;
    logic [15:0]     tag;
    logic [7:0]      row;
    logic [1:0][3:0] bank;
    logic            swap;

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (accept && accept_ptr == 2'(i)),
      .test_enable (test_se),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag <= req_tag;
      row <= in_row;
      bank <= in_bank_hot;
      swap <= req_buf[0];
    end

    assign entry_tag[i] = tag;
    assign entry_row[i] = row;
    assign entry_bank[i] = bank;
    assign entry_swap[i] = swap;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_ptr <= 2'd0;
      deliver_ptr <= 2'd0;
    end else begin
      accept_ptr <= accept_ptr + {1'b0, accept};
      deliver_ptr <= deliver_ptr + {1'b0, deliver};
    end
  end

  // Hold each half at most three beats ahead of the other
  assign may_issue[0] = !lead_level[5];
  assign may_issue[1] = lead_level[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_level <= 6'b000111;
    end else begin
      lead_level <= step6(lead_level, issue[0], issue[1]);
    end
  end

  for (genvar h = 0; h < 2; h++) begin : gen_half
    logic [1:0]  issue_ptr;
    logic [3:0]  wait_level;
    logic        waiting;
    logic [3:0]  head_bank;
    logic [3:0]  head_after_issue;
    logic [3:0]  head_after_hold;
    logic [3:0]  pick_bank;

    logic [2:0]  return_valid;
    logic [1:0]  return_bank [3];
    logic [63:0] return_data;

    logic [1:0]  rejoin_ptr;
    logic [3:0]  rejoin_level;
    logic [3:0]  rejoin_level_next;

    // Send a new request straight to its bank when nothing of this half waits
    assign waiting = wait_level[0];
    assign pick_bank = waiting ? head_bank : in_bank_hot[h];

    assign half_request[h] = pick_bank & {4{(waiting || accept) && may_issue[h]}};
    assign half_row[h] = waiting ? entry_row[issue_ptr] : in_row;
    assign issue[h] = half_grant[h];

    // Count the stored requests this half has not issued
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issue_ptr <= 2'd0;
        wait_level <= 4'd0;
      end else begin
        issue_ptr <= issue_ptr + {1'b0, issue[h]};
        wait_level <= step4(wait_level, accept, issue[h]);
      end
    end

    // Keep the bank of the oldest waiting request in its own register
    // The request then leaves a flop rather than the store's read mux, and the late grant only picks
    // between two prepared values. Without a second request waiting, the next head is the new one.
    assign head_after_issue = wait_level[1] ? entry_bank[issue_ptr + 2'd1][h] : in_bank_hot[h];
    assign head_after_hold = waiting ? head_bank : in_bank_hot[h];

    always_ff @(posedge clk) begin
      head_bank <= issue[h] ? head_after_issue : head_after_hold;
    end

    // Follow each grant through C1, C2 and C3
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        return_valid <= 3'd0;
      end else begin
        return_valid <= {return_valid[1:0], issue[h]};
      end
    end

    always_ff @(posedge clk) begin
      return_bank[0] <= {pick_bank[3] || pick_bank[2], pick_bank[3] || pick_bank[1]};
      return_bank[1] <= return_bank[0];
      return_bank[2] <= return_bank[1];
    end

    // Return the bank data into the rejoin buffer
    assign return_data = half_rdata[h][return_bank[2]];

    for (genvar i = 0; i < 4; i++) begin : gen_rejoin
      logic        rejoin_clk;
      logic [63:0] word;

      clock_gate u_gate (
        .clk_in      (clk),
        .enable      (return_valid[2] && rejoin_ptr == 2'(i)),
        .test_enable (test_se),
        .clk_out     (rejoin_clk)
      );

      always_ff @(posedge rejoin_clk) begin
        word <= return_data;
      end

      assign rejoin_data[h][i] = word;
    end

    assign rejoin_level_next = step4(rejoin_level, return_valid[2], deliver);
    assign rejoin_ready_next[h] = rejoin_level_next[0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rejoin_ptr <= 2'd0;
        rejoin_level <= 4'd0;
      end else begin
        rejoin_ptr <= rejoin_ptr + {1'b0, return_valid[2]};
        rejoin_level <= rejoin_level_next;
      end
    end

    assign head_word[h] = rejoin_data[h][deliver_ptr];
  end

  // Put the words of the head beat back in low and high order
  assign head_swap = entry_swap[deliver_ptr];
  assign rsp_data[63:0] = head_swap ? head_word[1] : head_word[0];
  assign rsp_data[127:64] = head_swap ? head_word[0] : head_word[1];
  assign rsp_tag = entry_tag[deliver_ptr];

  // Deliver a beat once both halves are back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= rejoin_ready_next[0] && rejoin_ready_next[1];
    end
  end

  // Accept a request only against free space in the rejoin buffers
  // A beat taken this cycle frees its space at once. Waiting a cycle for the registered count
  // stretches the credit loop to five cycles and holds the port under 0.75 beats a cycle.
  assign req_ready = !outstanding_level[3] || deliver;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_level <= 4'd0;
    end else begin
      outstanding_level <= step4(outstanding_level, accept, deliver);
    end
  end

endmodule
