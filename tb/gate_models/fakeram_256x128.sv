module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] memory [0:255];

  // read data is unknown after an idle cycle, and an unknown control spoils the word
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      rd_out <= memory[addr_in];
      memory[addr_in] <= wd_in;
    end else if (ce_in === 1'b0) begin
      rd_out <= {128{1'bx}};
    end else begin
      rd_out <= {128{1'bx}};
      if (we_in !== 1'b0) begin
        memory[addr_in] <= {128{1'bx}};
      end
    end
  end

endmodule
