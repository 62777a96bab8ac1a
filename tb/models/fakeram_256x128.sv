module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  int index;

  initial begin
    index = lvcd_mem_pkg::index_from_path($sformatf("%m"), "gen_bank");
    if (index < 0 || index > 3) begin
      $error("fakeram_256x128 model: no bank number in %m");
    end
  end

  // single port, read data of the old contents, undefined after an idle cycle
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= lvcd_mem_pkg::column_mem[index][addr_in];
      if (we_in) begin
        lvcd_mem_pkg::column_mem[index][addr_in] <= wd_in;
        lvcd_mem_pkg::column_writes[index] <= lvcd_mem_pkg::column_writes[index] + 1;
        lvcd_mem_pkg::column_write_address[index] <= addr_in;
      end
    end else begin
      rd_out <= {4{$urandom()}};
    end
  end

endmodule
