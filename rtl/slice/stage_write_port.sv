// Staging write port

module stage_write_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_se,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [5:0]   in_buf,
  input  logic [3:0]   in_beat,
  input  logic [127:0] in_data,
  input  logic         in_last,
  input  logic [7:0]   in_tag,

  output logic         done_valid,
  output logic [7:0]   done_tag,

  output logic [1:0][3:0]  half_request,
  output logic [1:0][7:0]  half_row,
  output logic [1:0][63:0] half_wdata,
  input  logic [1:0]       half_grant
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
  logic [1:0]       issue;
  logic [5:0]       lead_level;
  logic [1:0]       may_issue;
  logic [1:0]       last_issue;
  logic [1:0]       queue_full_next;
  logic [1:0]       done_pending;
  logic             done_fire;

  logic [1:0]       odd_bank;
  logic [1:0]       even_bank;
  logic [1:0][3:0]  in_bank_hot;
  logic [1:0][63:0] in_half_data;

  logic [7:0]       entry_row [4];
  logic             entry_last [4];
  logic [1:0][3:0]  entry_bank [4];
  logic [1:0][63:0] entry_data [4];
  logic [1:0]       accept_ptr;

  logic [7:0]       tag_store [4];
  logic [1:0]       tag_wr;
  logic [1:0]       tag_rd;
  logic [3:0]       tag_level;
  logic [3:0]       tag_level_next;

  assign accept = in_valid && in_ready;

  // Place the two words of the beat on banks of opposite parity
  // Word 2i of buffer b lies in bank (2i + b) mod 8, so an odd buffer puts its low word on an odd bank.
  assign odd_bank = in_beat[1:0] + in_buf[2:1];
  assign even_bank = odd_bank + {1'b0, in_buf[0]};
  assign in_bank_hot[0] = 4'b0001 << even_bank;
  assign in_bank_hot[1] = 4'b0001 << odd_bank;
  assign in_half_data[0] = in_buf[0] ? in_data[127:64] : in_data[63:0];
  assign in_half_data[1] = in_buf[0] ? in_data[63:0] : in_data[127:64];

  // Store each beat once for both halves
  for (genvar i = 0; i < 4; i++) begin : gen_entry
    logic             entry_clk;
    logic [7:0]       row;
    logic             last;
    logic [1:0][3:0]  bank;
    logic [1:0][63:0] data;

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (accept && accept_ptr == 2'(i)),
      .test_enable (test_se),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row <= {in_buf, in_beat[3:2]};
      last <= in_last;
      bank <= in_bank_hot;
      data <= in_half_data;
    end

    assign entry_row[i] = row;
    assign entry_last[i] = last;
    assign entry_bank[i] = bank;
    assign entry_data[i] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_ptr <= 2'd0;
    end else begin
      accept_ptr <= accept_ptr + {1'b0, accept};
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
    logic [1:0] issue_ptr;
    logic [3:0] head_bank;
    logic [3:0] head_after_issue;
    logic [3:0] head_after_hold;
    logic [3:0] level;
    logic [3:0] level_next;
    logic [3:0] done_level;

    // Present the oldest beat this half has not written
    assign half_request[h] = head_bank & {4{level[0] && may_issue[h]}};
    assign half_row[h] = entry_row[issue_ptr];
    assign half_wdata[h] = entry_data[issue_ptr][h];

    assign issue[h] = half_grant[h];
    assign last_issue[h] = half_grant[h] && entry_last[issue_ptr];
    assign level_next = step4(level, accept, issue[h]);
    assign queue_full_next[h] = level_next[3];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issue_ptr <= 2'd0;
        level <= 4'd0;
      end else begin
        issue_ptr <= issue_ptr + {1'b0, issue[h]};
        level <= level_next;
      end
    end

    // Keep the bank of the oldest beat in its own register
    // The request then leaves a flop rather than the store's read mux, and the late grant only picks
    // between two prepared values. Without a second beat waiting, the next head is the new one.
    assign head_after_issue = level[1] ? entry_bank[issue_ptr + 2'd1][h] : in_bank_hot[h];
    assign head_after_hold = level[0] ? head_bank : in_bank_hot[h];

    always_ff @(posedge clk) begin
      head_bank <= issue[h] ? head_after_issue : head_after_hold;
    end

    // Count last beats granted on this half
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done_level <= 4'd0;
      end else begin
        done_level <= step4(done_level, last_issue[h], done_fire);
      end
    end

    assign done_pending[h] = done_level[0];
  end

  // Keep the tag of every chunk in flight
  assign tag_level_next = step4(tag_level, accept && in_last, done_fire);

  always_ff @(posedge clk) begin
    if (accept && in_last) begin
      tag_store[tag_wr] <= in_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_wr <= 2'd0;
      tag_rd <= 2'd0;
      tag_level <= 4'd0;
    end else begin
      tag_wr <= tag_wr + {1'b0, accept && in_last};
      tag_rd <= tag_rd + {1'b0, done_fire};
      tag_level <= tag_level_next;
    end
  end

  // Report a chunk once both halves of its last beat are granted
  assign done_fire = done_pending[0] && done_pending[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= done_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (done_fire) begin
      done_tag <= tag_store[tag_rd];
    end
  end

  // Accept a beat only while neither half has four beats waiting and the tag store has room
  // Both halves read the same entry, so a slot is free once the slower half has written it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !queue_full_next[0] && !queue_full_next[1] && !tag_level_next[3];
    end
  end

endmodule
