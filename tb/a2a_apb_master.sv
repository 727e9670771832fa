// APB master for the testbench

module a2a_apb_master (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  import a2a_tb_pkg::*;

  localparam int ACCESS_TIMEOUT = 400;

  int accesses = 0;

  initial begin
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // Run one access; completed is 0 when an APB reset abandoned it
  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                        output bit [31:0] rdata, output bit slverr, output bit completed,
                        input bit aligned = 0);
    int waited;
    completed = 0;
    slverr = 0;
    rdata = '0;

    // Setup phase, right away when the caller is just past an edge
    if (!aligned) begin
      @(posedge apb_clk);
    end
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;

    // Access phase
    @(posedge apb_clk);
    apb_penable <= 1;

    // Wait for PREADY, giving up on an APB reset
    waited = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_rst_n !== 1'b1) begin

        // Keep the access on the bus through the reset, so that a PREADY there is seen
        while (apb_rst_n !== 1'b1) begin
          @(posedge apb_clk);
        end
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        slverr = (apb_pslverr === 1'b1);
        completed = 1;
        break;
      end
      waited++;
      if (waited == ACCESS_TIMEOUT) begin
        bench_error($sformatf("APB access to %h has no PREADY after %0d cycles", address, waited));
        break;
      end
    end
    apb_psel <= 0;
    apb_penable <= 0;
    accesses++;
  endtask

  task automatic write(input bit [11:0] address, input bit [31:0] wdata, output bit slverr);
    bit [31:0] rdata;
    bit completed;
    access(1, address, wdata, rdata, slverr, completed);
    if (!completed) begin
      bench_error($sformatf("APB write to %h did not complete", address));
    end
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] rdata, output bit slverr);
    bit completed;
    access(0, address, '0, rdata, slverr, completed);
    if (!completed) begin
      bench_error($sformatf("APB read of %h did not complete", address));
    end
  endtask

  // Write that must end as expected
  task automatic write_expect(input bit [11:0] address, input bit [31:0] wdata, input bit expect_slverr);
    bit slverr;
    write(address, wdata, slverr);
    if (slverr != expect_slverr) begin
      bench_error($sformatf("APB write %h to %h ended with PSLVERR %0d, expected %0d", wdata, address, slverr,
                            expect_slverr));
    end
  endtask

  // Read that must return the expected bits
  task automatic read_expect(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask,
                             input bit expect_slverr);
    bit [31:0] rdata;
    bit slverr;
    read(address, rdata, slverr);
    if (slverr != expect_slverr) begin
      bench_error($sformatf("APB read of %h ended with PSLVERR %0d, expected %0d", address, slverr, expect_slverr));
    end else if (!slverr && (rdata & mask) != (expected & mask)) begin
      bench_error($sformatf("APB read of %h gave %h, expected %h under mask %h", address, rdata, expected, mask));
    end
  endtask

endmodule
