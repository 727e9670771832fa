// March C- controller

module mbist_ctrl
  import a2a_pkg::*;
#(
  parameter int FANOUT = 5
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                start,

  // Broadcast commands, one registered copy per destination
  output logic [FANOUT-1:0]                   mb_valid,
  output logic [FANOUT-1:0]                   mb_write,
  output logic [FANOUT-1:0][7:0]              mb_addr,
  output logic [FANOUT-1:0]                   mb_data,
  output logic [FANOUT-1:0]                   mb_compare,
  output logic [FANOUT-1:0]                   mb_clear,

  // Sticky fail bits from the collars
  input  logic [NUM_SLICES-1:0][NUM_BANKS-1:0] slice_fail,
  input  logic [1:0]                          table_fail,

  output logic                                busy,
  output logic                                done,
  output logic [NUM_SRAMS-1:0]                fail,
  output logic [31:0]                         cycles
);

  // Wait this long after the last operation so that every collar's compare has landed in the
  // fail bits seen here (slice port registers, fan-out stages and the compare pipeline)
  localparam int DRAIN_CYCLES = 32;

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic       phase;
  logic [7:0] count;
  logic [5:0] drain;

  // Decode the element (0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 r0)
  logic       two_ops;
  logic       descending;
  logic       read_value;
  logic       op_read;
  logic       op_data;
  logic       last_op;
  logic [7:0] op_addr;

  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign op_read = (element == 3'd5) || (two_ops && !phase);
  assign op_data = op_read ? read_value : (element != 3'd0) && !read_value;
  assign op_addr = descending ? ~count : count;
  assign last_op = (count == 8'hFF) && (!two_ops || phase);

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      drain <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      cycles <= '0;
    end else begin
      if (busy) begin
        cycles <= cycles + 32'd1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= CLEAR;
            busy <= 1'b1;
            done <= 1'b0;
            cycles <= 32'd1;
          end
        end
        CLEAR: begin
          state <= MARCH;
        end
        MARCH: begin
          if (last_op && element == 3'd5) begin
            state <= DRAIN;
            drain <= '0;
          end
        end
        DRAIN: begin
          drain <= drain + 6'd1;
          if (drain == 6'(DRAIN_CYCLES - 1)) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Step the address and the element
  always_ff @(posedge clk) begin
    if (!rst_n || state == CLEAR) begin
      element <= '0;
      phase <= 1'b0;
      count <= '0;
    end else if (state == MARCH) begin
      phase <= two_ops && !phase;
      if (!two_ops || phase) begin
        count <= count + 8'd1;
        if (last_op && element != 3'd5) begin
          element <= element + 3'd1;
        end
      end
    end
  end

  // Command register
  logic       cmd_valid;
  logic       cmd_write;
  logic [7:0] cmd_addr;
  logic       cmd_data;
  logic       cmd_compare;
  logic       cmd_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_clear <= 1'b0;
    end else begin
      cmd_valid <= (state == MARCH);
      cmd_clear <= (state == CLEAR);
    end
  end

  always_ff @(posedge clk) begin
    cmd_write <= !op_read;
    cmd_addr <= op_addr;
    cmd_data <= op_data;
    cmd_compare <= op_read;
  end

  // Fan-out stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mb_valid <= '0;
      mb_clear <= '0;
    end else begin
      mb_valid <= {FANOUT{cmd_valid}};
      mb_clear <= {FANOUT{cmd_clear}};
    end
  end

  always_ff @(posedge clk) begin
    mb_write <= {FANOUT{cmd_write}};
    mb_addr <= {FANOUT{cmd_addr}};
    mb_data <= {FANOUT{cmd_data}};
    mb_compare <= {FANOUT{cmd_compare}};
  end

  // Collect fail bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else begin
      fail <= {table_fail, slice_fail};
    end
  end

endmodule
