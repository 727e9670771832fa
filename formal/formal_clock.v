// Port clock for the property checks

module formal_clock (
  output reg clk
);

  // Toggle at every step of the solver, so the port clock never stalls
  (* gclk *) reg step;

  initial clk = 1'b0;

  always @(posedge step) begin
    clk <= !clk;
  end

endmodule
