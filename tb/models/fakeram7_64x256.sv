module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  int index;

  initial begin
    index = lvcd_mem_pkg::index_from_path($sformatf("%m"), "gen_lane");
    if (index < 0 || index > 7) begin
      $error("fakeram7_64x256 model: no lane number in %m");
    end
  end

  // single port, read data of the old contents, undefined after an idle cycle
  always @(posedge clk) begin
    lvcd_mem_pkg::queue_clocks[index] <= lvcd_mem_pkg::queue_clocks[index] + 1;
    if (ce_in) begin
      lvcd_mem_pkg::queue_accesses[index] <= lvcd_mem_pkg::queue_accesses[index] + 1;
      lvcd_mem_pkg::queue_access_edge[index] <= lvcd_mem_pkg::queue_clocks[index];
      lvcd_mem_pkg::queue_access_write[index] <= we_in;
      lvcd_mem_pkg::queue_access_address[index] <= addr_in;
      rd_out <= lvcd_mem_pkg::queue_mem[index][addr_in];
      if (we_in) begin
        lvcd_mem_pkg::queue_mem[index][addr_in] <= wd_in;
        lvcd_mem_pkg::queue_writes[index] <= lvcd_mem_pkg::queue_writes[index] + 1;
      end
    end else begin
      rd_out <= {8{$urandom()}};
    end
  end

endmodule
