module lvcd_crossbar
  import lvcd_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  group_valid,
  input  logic [SLOTS-1:0]                      slot_valid,
  input  logic [SLOTS-1:0][2:0]                 slot_lane,
  input  logic [SLOTS-1:0][2:0]                 slot_length,
  input  logic [SLOTS-1:0][39:0]                slot_data,
  input  logic [SLOTS-1:0][LANES-1:0]           slot_fill,
  input  logic [LANES-1:0]                      end_fill,
  output logic                                  spine_group_valid,
  output logic [SLOTS-1:0]                      spine_slot_valid,
  output logic [SLOTS-1:0][2:0]                 spine_slot_lane,
  output logic [SLOTS-1:0][2:0]                 spine_slot_length,
  output logic [SLOTS-1:0][39:0]                spine_slot_data,
  output logic [SLOTS-1:0][LANES-1:0]           spine_slot_fill,
  output logic [LANES-1:0]                      spine_end_fill
);

  always_ff @(posedge clk) begin
    if (rst) begin
      spine_group_valid <= 1'b0;
      spine_slot_valid <= '0;
      spine_slot_fill <= '0;
      spine_end_fill <= '0;
    end else begin
      spine_group_valid <= group_valid;
      spine_slot_valid <= slot_valid;
      spine_slot_fill <= slot_fill;
      spine_end_fill <= end_fill;
    end
  end

  // field bytes load only with a group
  always_ff @(posedge clk) begin
    if (group_valid) begin
      spine_slot_lane <= slot_lane;
      spine_slot_length <= slot_length;
      spine_slot_data <= slot_data;
    end
  end

endmodule
