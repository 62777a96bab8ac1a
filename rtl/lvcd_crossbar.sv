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
  output logic [LANES-1:0]                      spine_group_valid,
  output logic [LANES-1:0][SLOTS-1:0]           spine_slot_valid,
  output logic [LANES-1:0][SLOTS-1:0][2:0]      spine_slot_lane,
  output logic [SLOTS-1:0][2:0]                 spine_slot_length,
  output logic [SLOTS-1:0][39:0]                spine_slot_data,
  output logic [SLOTS-1:0][LANES-1:0]           spine_slot_fill,
  output logic [LANES-1:0]                      spine_end_fill
);

  // slot selection, one copy per lane
  // each copy is its own process with keep, because synthesis would otherwise merge the copies into
  // one register that drives the lane compares across the block
  for (genvar l = 0; l < LANES; l++) begin : gen_copy
    (* keep *)
    always_ff @(posedge clk) begin
      spine_group_valid[l] <= !rst && group_valid;
      spine_slot_valid[l] <= rst ? '0 : slot_valid;
      spine_slot_lane[l] <= slot_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spine_slot_fill <= '0;
      spine_end_fill <= '0;
    end else begin
      spine_slot_fill <= slot_fill;
      spine_end_fill <= end_fill;
    end
  end

  // a lane reads field bytes only with a valid slot, so they load every cycle
  always_ff @(posedge clk) begin
    spine_slot_length <= slot_length;
    spine_slot_data <= slot_data;
  end

endmodule
