module lvcd_lane_window #(
  parameter int WIDTH = 8,
  parameter int COUNT = 10
) (
  input  logic [63:0][WIDTH-1:0]      ring,
  input  logic [5:0]                  start,
  output logic [COUNT-1:0][WIDTH-1:0] window
);

  logic [COUNT+30:0][WIDTH-1:0] step32;
  logic [COUNT+14:0][WIDTH-1:0] step16;
  logic [COUNT+6:0][WIDTH-1:0]  step8;
  logic [COUNT+2:0][WIDTH-1:0]  step4;
  logic [COUNT:0][WIDTH-1:0]    step2;

  // largest step first, so that each stage keeps only what can still reach the window
  always_comb begin
    for (int i = 0; i <= COUNT + 30; i++) begin
      step32[i] = start[5] ? ring[(i + 32) % 64] : ring[i % 64];
    end
    for (int i = 0; i <= COUNT + 14; i++) begin
      step16[i] = start[4] ? step32[i + 16] : step32[i];
    end
    for (int i = 0; i <= COUNT + 6; i++) begin
      step8[i] = start[3] ? step16[i + 8] : step16[i];
    end
    for (int i = 0; i <= COUNT + 2; i++) begin
      step4[i] = start[2] ? step8[i + 4] : step8[i];
    end
    for (int i = 0; i <= COUNT; i++) begin
      step2[i] = start[1] ? step4[i + 2] : step4[i];
    end
    for (int i = 0; i < COUNT; i++) begin
      window[i] = start[0] ? step2[i + 1] : step2[i];
    end
  end

endmodule
