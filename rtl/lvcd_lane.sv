module lvcd_lane
  import lvcd_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic                                 spine_group_valid,
  input  logic [SLOTS-1:0]                     spine_slot_valid,
  input  logic [SLOTS-1:0][LANE_BITS-1:0]      spine_slot_lane,
  input  logic [SLOTS-1:0][2:0]                spine_slot_length,
  input  logic [SLOTS-1:0][8*VARINT_BYTES-1:0] spine_slot_data,
  input  logic [SLOTS-1:0][LANES-1:0]          spine_slot_fill,
  input  logic [LANES-1:0]                     spine_end_fill,
  output logic [2:0]                           credit_release,
  input  logic                                 lane_in_flight,
  input  logic                                 credit_full,
  output logic                                 column_valid,
  output logic [127:0]                         column_data,
  output logic [5:0]                           column_word,
  input  logic                                 column_ready
);

  logic              gated_clk;
  logic              gate_enable;
  logic              staging_busy;
  logic              queue_busy;
  logic              decode_busy;

  logic              queue_room;
  logic              queue_ready;
  logic              shift_ready;
  logic [11:0]       write_pointer;
  logic [5:0]        fill_next;
  logic              word_complete;
  logic              word_spill;
  logic [255:0]      write_data;
  logic [255:0]      next_data;
  logic [31:0]       spill_mask;
  logic [11:0]       read_pointer;
  logic              crossing;
  logic [1:0][31:0]  slot_mask;
  logic [1:0][255:0] slot_data;
  logic [1:0][5:0]   slot_count;

  // the enable is combinational, because a register on the gated clock could never reopen the gate
  // credit_release cannot stay nonzero behind a closed gate, because the ingest adds it
  // only at the next edge and keeps credit_full low until then
  assign gate_enable = rst || lane_in_flight || !credit_full || staging_busy || queue_busy || decode_busy;

  lvcd_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  lvcd_lane_input #(
    .LANE (LANE)
  ) u_input (
    .clk               (gated_clk),
    .rst               (rst),
    .spine_group_valid (spine_group_valid),
    .spine_slot_valid  (spine_slot_valid),
    .spine_slot_lane   (spine_slot_lane),
    .spine_slot_length (spine_slot_length),
    .spine_slot_data   (spine_slot_data),
    .spine_slot_fill   (spine_slot_fill),
    .spine_end_fill    (spine_end_fill),
    .credit_release    (credit_release),
    .queue_room        (queue_room),
    .queue_ready       (queue_ready),
    .shift_ready       (shift_ready),
    .write_pointer     (write_pointer),
    .fill_next         (fill_next),
    .word_complete     (word_complete),
    .word_spill        (word_spill),
    .write_data        (write_data),
    .next_data         (next_data),
    .spill_mask        (spill_mask),
    .staging_busy      (staging_busy)
  );

  lvcd_lane_queue u_queue (
    .clk           (gated_clk),
    .rst           (rst),
    .write_pointer (write_pointer),
    .fill_next     (fill_next),
    .word_complete (word_complete),
    .word_spill    (word_spill),
    .write_data    (write_data),
    .next_data     (next_data),
    .spill_mask    (spill_mask),
    .queue_room    (queue_room),
    .queue_ready   (queue_ready),
    .shift_ready   (shift_ready),
    .read_pointer  (read_pointer),
    .crossing      (crossing),
    .slot_mask     (slot_mask),
    .slot_data     (slot_data),
    .slot_count    (slot_count),
    .queue_busy    (queue_busy)
  );

  lvcd_lane_decode u_decode (
    .clk           (gated_clk),
    .rst           (rst),
    .slot_mask     (slot_mask),
    .slot_data     (slot_data),
    .slot_count    (slot_count),
    .read_pointer  (read_pointer),
    .crossing      (crossing),
    .column_valid  (column_valid),
    .column_data   (column_data),
    .column_word   (column_word),
    .column_ready  (column_ready),
    .decode_busy   (decode_busy)
  );

endmodule
