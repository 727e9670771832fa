// APB slave and crossing into the core domain

module apb_bridge (
  // APB side
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        core_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core side
  input  logic        core_clk,
  input  logic        rst_n,
  output logic        req_valid,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata
);

  // APB-side resets
  logic apb_rst_sync_n;
  logic apb_run;
  logic core_seen_sync_n;
  logic core_up;

  reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .rst_out_n (apb_rst_sync_n)
  );

  // Keep the core reset as an asynchronous clear of this synchronizer so that a pulse shorter
  // than an APB period is still seen for at least one APB edge.
  reset_sync u_core_reset_sync (
    .clk       (apb_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_seen_sync_n)
  );

  // Retime both so that no flop below samples an asynchronous assertion
  always_ff @(posedge apb_clk) begin
    apb_run <= apb_rst_sync_n;
    core_up <= core_seen_sync_n;
  end

  // APB input registers
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic [31:0] pwdata_q;

  always_ff @(posedge apb_clk) begin
    if (!apb_run) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q <= apb_psel;
      penable_q <= apb_penable;
    end
  end

  always_ff @(posedge apb_clk) begin
    pwrite_q <= apb_pwrite;
    paddr_q <= apb_paddr;
    pwdata_q <= apb_pwdata;
  end

  // Toggle handshake, APB side
  logic        req_toggle;
  logic        ack_sync;
  logic        ack_toggle;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        busy;
  logic        answered;
  logic        access;
  logic        handshake_idle;
  logic        issue;
  logic        core_error;
  logic [31:0] core_rdata;

  sync_cell u_ack_sync (
    .clk      (apb_clk),
    .data_in  (ack_toggle),
    .data_out (ack_sync)
  );

  assign access = psel_q && penable_q && !answered && !apb_pready;
  assign handshake_idle = (req_toggle == ack_sync);
  assign issue = apb_run && core_up && access && !busy && handshake_idle;

  // Clear the request toggle while the core is in reset, as its acknowledge is. An APB reset
  // leaves it alone, so the core never sees a toggle that was not a request.
  always_ff @(posedge apb_clk) begin
    req_toggle <= core_up && (req_toggle ^ issue);
  end

  always_ff @(posedge apb_clk) begin
    if (issue) begin
      hold_write <= pwrite_q;
      hold_addr <= paddr_q;
      hold_wdata <= pwdata_q;
    end
  end

  // Access state and response
  always_ff @(posedge apb_clk) begin
    if (!apb_run) begin
      busy <= 1'b0;
      answered <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (answered && !penable_q) begin
        answered <= 1'b0;
      end
      if (busy) begin
        if (!core_up) begin
          busy <= 1'b0;
          answered <= 1'b1;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (handshake_idle) begin
          busy <= 1'b0;
          answered <= 1'b1;
          apb_pready <= 1'b1;
          apb_pslverr <= core_error;
        end
      end else if (access && !core_up) begin
        answered <= 1'b1;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (issue) begin
        busy <= 1'b1;
      end
    end
  end

  // Take the core's read data, or zero for an access refused during a core reset
  always_ff @(posedge apb_clk) begin
    if ((busy && core_up && handshake_idle) || (access && !busy && !core_up)) begin
      apb_prdata <= core_up ? core_rdata : '0;
    end
  end

  // Toggle handshake, core side
  logic req_sync;
  logic apb_up;
  logic apb_down_seen;
  logic armed;
  logic pending;
  logic take;

  sync_cell u_req_sync (
    .clk      (core_clk),
    .data_in  (req_toggle),
    .data_out (req_sync)
  );

  sync_cell u_up_sync (
    .clk      (core_clk),
    .data_in  (core_up),
    .data_out (apb_up)
  );

  // Accept requests after a core reset only once the APB side has seen that reset and come back
  // up, and the handshake is idle. A short reset can end here before the APB side sees it, and a
  // request issued in that gap ends with PSLVERR there, so it must never be taken. The APB side's
  // copy of the reset can't rise between the reset's assertion and two APB cycles after its
  // release, so a low copy seen from the first reset cycle on belongs to this reset. It is
  // collected through the reset too, because with a slow core clock the copy can be up again
  // before this side leaves reset.
  logic rst_q;

  always_ff @(posedge core_clk) begin
    rst_q <= rst_n;
  end

  assign take = armed && !pending && (req_sync != ack_toggle);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      apb_down_seen <= (apb_down_seen && !rst_q) || !apb_up;
      armed <= 1'b0;
      pending <= 1'b0;
      ack_toggle <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      req_valid <= take;
      if (!apb_up) begin
        apb_down_seen <= 1'b1;
      end
      if (apb_down_seen && apb_up && (req_sync == ack_toggle)) begin
        armed <= 1'b1;
      end
      pending <= take || (pending && !rsp_valid);
      if (pending && rsp_valid) begin
        ack_toggle <= !ack_toggle;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      req_write <= hold_write;
      req_addr <= hold_addr;
      req_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pending && rsp_valid) begin
      core_error <= rsp_error;
      core_rdata <= rsp_rdata;
    end
  end

endmodule
