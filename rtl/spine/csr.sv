// Control and status registers

module csr
  import a2a_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 mbist_mode,

  // Register access from the APB crossing
  input  logic                                 req_valid,
  input  logic                                 req_write,
  input  logic [11:0]                          req_addr,
  input  logic [31:0]                          req_wdata,
  output logic                                 rsp_valid,
  output logic                                 rsp_error,
  output logic [31:0]                          rsp_rdata,

  // Shadow table port
  output logic                                 tbl_valid,
  output logic                                 tbl_write,
  output logic [7:0]                           tbl_addr,
  output logic [63:0]                          tbl_wdata,
  input  logic                                 tbl_rsp_valid,
  input  logic [63:0]                          tbl_rdata,

  // Operation control
  output logic                                 start_valid,
  output logic                                 start_op,
  output logic                                 active_table,
  output logic                                 started,
  input  logic                                 all_issued,
  input  logic                                 host_wr_idle,

  // BIST
  output logic                                 bist_start,
  input  logic                                 bist_busy,
  input  logic                                 bist_done,
  input  logic [NUM_SRAMS-1:0]                 bist_fail,
  input  logic [31:0]                          bist_cycles,

  // Slice status
  input  logic [NUM_SLICES-1:0]                st_tx_idle,
  input  logic [NUM_SLICES-1:0]                st_rx_done,
  input  logic [NUM_SLICES-1:0][15:0]          st_drops,
  input  logic [NUM_SLICES-1:0][15:0]          st_cr_drops,
  input  logic [NUM_SLICES-1:0]                st_cr_ovf,
  input  logic [NUM_SLICES-1:0]                st_gd_stale,
  output logic                                 err_clear
);

  localparam logic [31:0] ID_VALUE = 32'hA2A0_0100;

  // Register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BIST_FAIL0 = 12'h00C;
  localparam logic [11:0] ADDR_BIST_FAIL1 = 12'h010;
  localparam logic [11:0] ADDR_BIST_CYCLES = 12'h014;
  localparam logic [11:0] ADDR_TABLE_INDEX = 12'h040;
  localparam logic [11:0] ADDR_TABLE_LO = 12'h044;
  localparam logic [11:0] ADDR_TABLE_HI = 12'h048;

  // Sample slice status and the host write lanes
  logic                        wr_idle_q;
  logic [NUM_SLICES-1:0]       tx_idle_q;
  logic [NUM_SLICES-1:0]       rx_done_q;
  logic [NUM_SLICES-1:0][15:0] drops_q;
  logic [NUM_SLICES-1:0][15:0] cr_drops_q;
  logic [NUM_SLICES-1:0]       cr_ovf_q;
  logic [NUM_SLICES-1:0]       gd_stale_q;

  always_ff @(posedge clk) begin
    wr_idle_q <= host_wr_idle;
    tx_idle_q <= st_tx_idle;
    rx_done_q <= st_rx_done;
    drops_q <= st_drops;
    cr_drops_q <= st_cr_drops;
    cr_ovf_q <= st_cr_ovf;
    gd_stale_q <= st_gd_stale;
  end

  // Decode
  logic       hit_id;
  logic       hit_ctrl;
  logic       hit_status;
  logic       hit_fail0;
  logic       hit_fail1;
  logic       hit_cycles;
  logic       hit_drops;
  logic       hit_err;
  logic       hit_index;
  logic       hit_lo;
  logic       hit_hi;
  logic       hit_table;
  logic       hit_read_only;
  logic       mapped;
  logic [1:0] slice_sel;

  assign hit_id = (req_addr == ADDR_ID);
  assign hit_ctrl = (req_addr == ADDR_CTRL);
  assign hit_status = (req_addr == ADDR_STATUS);
  assign hit_fail0 = (req_addr == ADDR_BIST_FAIL0);
  assign hit_fail1 = (req_addr == ADDR_BIST_FAIL1);
  assign hit_cycles = (req_addr == ADDR_BIST_CYCLES);
  assign hit_drops = (req_addr[11:4] == 8'h02) && (req_addr[1:0] == 2'b00);
  assign hit_err = (req_addr[11:4] == 8'h03) && (req_addr[1:0] == 2'b00);
  assign hit_index = (req_addr == ADDR_TABLE_INDEX);
  assign hit_lo = (req_addr == ADDR_TABLE_LO);
  assign hit_hi = (req_addr == ADDR_TABLE_HI);
  assign slice_sel = req_addr[3:2];

  assign hit_table = hit_lo || hit_hi;
  assign hit_read_only = hit_id || hit_status || hit_fail0 || hit_fail1 || hit_cycles || hit_drops || hit_err;
  assign mapped = hit_read_only || hit_ctrl || hit_index || hit_table;

  // CTRL command checks
  logic cmd_start;
  logic cmd_op;
  logic cmd_swap;
  logic cmd_bist;
  logic cmd_clear;
  logic cmd_conflict;
  logic ctrl_error;
  logic active;
  logic current_op;

  assign cmd_start = req_wdata[0];
  assign cmd_op = req_wdata[1];
  assign cmd_swap = req_wdata[2];
  assign cmd_bist = req_wdata[3];
  assign cmd_clear = req_wdata[4];
  assign cmd_conflict = (cmd_start && cmd_swap) || (cmd_start && cmd_bist) || (cmd_swap && cmd_bist);

  always_comb begin
    ctrl_error = cmd_conflict;
    if (cmd_start && (active || bist_busy || mbist_mode)) begin
      ctrl_error = 1'b1;
    end

    // Refuse a start that repeats the last operation number. The banks of the slices hold only
    // credits of the other number, so two starts with one number could lose a peer's grant.
    if (cmd_start && started && (cmd_op == current_op)) begin
      ctrl_error = 1'b1;
    end
    if (cmd_swap && (active || bist_busy)) begin
      ctrl_error = 1'b1;
    end
    if (cmd_bist && (active || bist_busy || !mbist_mode)) begin
      ctrl_error = 1'b1;
    end
  end

  // Access error
  logic access_error;

  always_comb begin
    access_error = 1'b0;
    if (!mapped) begin
      access_error = 1'b1;
    end
    if (req_write && hit_read_only) begin
      access_error = 1'b1;
    end
    if (req_write && hit_ctrl && ctrl_error) begin
      access_error = 1'b1;
    end
    if (hit_table && (bist_busy || mbist_mode)) begin
      access_error = 1'b1;
    end
  end

  // Read data
  logic [31:0] status_word;
  logic [31:0] read_word;
  logic [7:0]  table_index;

  assign start_op = current_op;

  assign status_word = {24'd0, started, mbist_mode, |bist_fail, bist_done, bist_busy, active_table, current_op, active};

  always_comb begin
    read_word = '0;
    if (hit_id) begin
      read_word = ID_VALUE;
    end
    if (hit_ctrl) begin
      read_word = {30'd0, current_op, 1'b0};
    end
    if (hit_status) begin
      read_word = status_word;
    end
    if (hit_fail0) begin
      read_word = bist_fail[31:0];
    end
    if (hit_fail1) begin
      read_word = {30'd0, bist_fail[NUM_SRAMS-1:32]};
    end
    if (hit_cycles) begin
      read_word = bist_cycles;
    end
    if (hit_drops) begin
      read_word = {16'd0, drops_q[slice_sel]};
    end
    if (hit_err) begin
      read_word = {14'd0, gd_stale_q[slice_sel], cr_ovf_q[slice_sel], cr_drops_q[slice_sel]};
    end
    if (hit_index) begin
      read_word = {24'd0, table_index};
    end
  end

  // Command and register updates
  logic        do_write;
  logic        table_access;
  logic        table_wait;
  logic        table_high;
  logic [31:0] table_low;

  assign do_write = req_valid && req_write && !access_error;
  assign table_access = req_valid && hit_table && !access_error && (hit_hi || !req_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      current_op <= 1'b0;
      started <= 1'b0;
      active_table <= 1'b0;
      start_valid <= 1'b0;
      bist_start <= 1'b0;
      err_clear <= 1'b0;
      table_wait <= 1'b0;
      rsp_valid <= 1'b0;
      tbl_valid <= 1'b0;
    end else begin
      start_valid <= 1'b0;
      bist_start <= 1'b0;
      err_clear <= 1'b0;
      rsp_valid <= 1'b0;
      tbl_valid <= 1'b0;

      // Run the CTRL command. In the cycle after a start all_issued still shows the last
      // operation, so ACTIVE ignores it then.
      if (do_write && hit_ctrl) begin
        if (cmd_start) begin
          active <= 1'b1;
          current_op <= cmd_op;
          started <= 1'b1;
          start_valid <= 1'b1;
        end
        if (cmd_swap) begin
          active_table <= !active_table;
        end
        bist_start <= cmd_bist;
        err_clear <= cmd_clear;
      end else if (active && !start_valid && all_issued && (&tx_idle_q) && (&rx_done_q) && wr_idle_q) begin
        active <= 1'b0;
      end

      // Answer at once, or after the table read
      if (table_access) begin
        table_wait <= 1'b1;
        tbl_valid <= 1'b1;
      end else if (req_valid) begin
        rsp_valid <= 1'b1;
      end
      if (table_wait && tbl_rsp_valid) begin
        table_wait <= 1'b0;
        rsp_valid <= 1'b1;
      end
    end
  end

  // Table index and low half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_index <= '0;
    end else if (do_write && hit_index) begin
      table_index <= req_wdata[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (do_write && hit_lo) begin
      table_low <= req_wdata;
    end
    if (table_access) begin
      table_high <= hit_hi;
      tbl_write <= req_write;
      tbl_addr <= table_index;
      tbl_wdata <= {req_wdata, table_low};
    end
  end

  // Response data
  always_ff @(posedge clk) begin
    if (req_valid && !table_access) begin
      rsp_error <= access_error;
      rsp_rdata <= req_write ? 32'd0 : read_word;
    end else if (table_wait && tbl_rsp_valid) begin
      rsp_error <= 1'b0;
      rsp_rdata <= table_high ? tbl_rdata[63:32] : tbl_rdata[31:0];
    end
  end

endmodule
