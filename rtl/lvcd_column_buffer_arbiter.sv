module lvcd_column_buffer_arbiter
  import lvcd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [LANES-1:0]     request,
  input  logic [LANES-1:0]     favoured,
  input  logic                 blocked,
  output logic [LANES-1:0]     selected,
  output logic [LANES-1:0]     grant
);

  logic [LANES-1:0]            eligible;
  logic [LANES-1:0][LANES-1:0] beats;
  logic [LANES-1:0]            eligible_next;

  // lane i beats lane j if the packer waits for it, else by round robin from the lane after the last
  // grant. the matrix comes from registers only, so a request passes two gate levels.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        logic rotation;
        rotation = (eligible[i] == eligible[j]) ? i < j : eligible[i];
        beats[i][j] = favoured[i] || (!favoured[j] && rotation);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      selected[i] = request[i];
      for (int j = 0; j < LANES; j++) begin
        if (j != i) begin
          selected[i] = selected[i] && (!request[j] || beats[i][j]);
        end
      end
    end
  end

  // a packer read on this bank takes the cycle, the data mux still follows the selection
  assign grant = blocked ? '0 : selected;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      eligible_next[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        eligible_next[i] = eligible_next[i] | selected[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eligible <= '0;
    end else if ((|request) && !blocked) begin
      eligible <= eligible_next;
    end
  end

endmodule
