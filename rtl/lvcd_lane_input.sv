module lvcd_lane_input
  import lvcd_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 spine_group_valid,
  input  logic [SLOTS-1:0]                     spine_slot_valid,
  input  logic [SLOTS-1:0][LANE_BITS-1:0]      spine_slot_lane,
  input  logic [SLOTS-1:0][2:0]                spine_slot_length,
  input  logic [SLOTS-1:0][8*VARINT_BYTES-1:0] spine_slot_data,
  input  logic [SLOTS-1:0][LANES-1:0]          spine_slot_fill,
  input  logic [LANES-1:0]                     spine_end_fill,
  output logic [2:0]                           credit_release,
  input  logic                                 queue_ready,
  output logic [11:0]                          write_pointer,
  output logic [5:0]                           fill_next,
  output logic                                 word_complete,
  output logic                                 word_spill,
  output logic [255:0]                         write_data,
  output logic [255:0]                         next_data,
  output logic [31:0]                          spill_mask,
  output logic                                 staging_busy
);

  localparam int ITEMS = 2 * SLOTS + 1;
  localparam int ENTRY_BITS = $clog2(STAGE_DEPTH);
  localparam int ITEM_BITS = 8 * VARINT_BYTES;

  logic [ITEMS-1:0]                      present;
  logic [SLOTS-1:0][ENTRY_BITS-1:0]      field_rank;
  logic [3:0]                            arrivals;
  logic [STAGE_DEPTH-1:0]                entry_write;
  logic [STAGE_DEPTH-1:0][2:0]           entry_length;
  logic [STAGE_DEPTH-1:0][ITEM_BITS-1:0] entry_data;

  logic [STAGE_DEPTH-1:0][2:0]           stage_length;
  logic [STAGE_DEPTH-1:0][ITEM_BITS-1:0] stage_data;
  logic [ENTRY_BITS-1:0]                 stage_head;
  logic [ENTRY_BITS-1:0]                 stage_tail;
  logic [CREDIT_BITS-1:0]                stage_count;

  logic [3:0]                            append_bytes;
  logic [STAGE_DEPTH-1:0][3:0]           pair_length;
  logic [STAGE_DEPTH-1:0][5:0]           first_fill;
  logic [STAGE_DEPTH-1:0][5:0]           pair_fill;
  logic [STAGE_DEPTH-1:0]                first_ends;
  logic [STAGE_DEPTH-1:0]                pair_ends;
  logic [STAGE_DEPTH-1:0]                first_spills;
  logic [STAGE_DEPTH-1:0]                pair_spills;
  logic [ENTRY_BITS-1:0]                 second_entry;
  logic                                  take_first;
  logic                                  take_second;
  logic [1:0]                            taken;
  logic [2:0]                            first_length;
  logic [ITEM_BITS-1:0]                  first_data;
  logic [ITEM_BITS-1:0]                  second_data;
  logic [ITEM_BITS-1:0]                  first_mask;
  logic [79:0]                           run_data;
  logic [4:0]                            fill;
  logic [335:0]                          placed;
  logic [31:0][4:0]                      distance;
  logic [255:0]                          rotated;
  logic [31:0]                           byte_enable;
  logic [31:0]                           below_fill;
  logic [255:0]                          pack_data;

  // items of this lane in row order, and the position of each field among them
  for (genvar k = 0; k < SLOTS; k++) begin : gen_slot
    logic [LANES-1:0] fill_lanes;

    assign fill_lanes = spine_slot_fill[k];
    assign present[2*k] = spine_group_valid && fill_lanes[LANE];
    assign present[2*k+1] = spine_group_valid && spine_slot_valid[k] && spine_slot_lane[k] == LANE_BITS'(LANE);

    // each rank is summed on its own to keep the sums shallow
    always_comb begin
      field_rank[k] = '0;
      for (int i = 0; i <= 2 * k; i++) begin
        field_rank[k] = field_rank[k] + ENTRY_BITS'(present[i]);
      end
    end
  end

  assign present[ITEMS-1] = spine_group_valid && spine_end_fill[LANE];

  always_comb begin
    arrivals = '0;
    for (int i = 0; i < ITEMS; i++) begin
      arrivals = arrivals + 4'(present[i]);
    end
  end

  // staging entries from the tail on, fillers where no field lands
  for (genvar e = 0; e < STAGE_DEPTH; e++) begin : gen_entry
    logic [ENTRY_BITS-1:0] offset;
    logic [SLOTS-1:0]      hit;

    assign offset = ENTRY_BITS'(e) - stage_tail;
    assign entry_write[e] = 4'(offset) < arrivals;

    always_comb begin
      entry_length[e] = '0;
      entry_data[e] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        hit[k] = present[2*k+1] && field_rank[k] == offset;
        if (hit[k]) begin
          entry_length[e] = entry_length[e] | spine_slot_length[k];
          entry_data[e] = entry_data[e] | spine_slot_data[k];
        end
      end
      if (hit == '0) begin
        entry_length[e] = 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < STAGE_DEPTH; e++) begin
      if (entry_write[e]) begin
        stage_length[e] <= entry_length[e];
        stage_data[e] <= entry_data[e];
      end
    end
  end

  // two items a cycle into the packer
  assign second_entry = stage_head + ENTRY_BITS'(1);
  assign take_first = queue_ready && stage_count != '0;
  assign take_second = queue_ready && stage_count > CREDIT_BITS'(1);
  assign taken = 2'(take_first) + 2'(take_second);
  assign first_length = stage_length[stage_head];
  assign first_data = stage_data[stage_head];
  assign second_data = stage_data[second_entry];
  assign fill = write_pointer[4:0];

  // the new fill is summed for every entry ahead of the head select, because it steers the macro
  for (genvar e = 0; e < STAGE_DEPTH; e++) begin : gen_fill
    logic [5:0] first_sum;
    logic [5:0] pair_sum;

    assign pair_length[e] = 4'(stage_length[e]) + 4'(stage_length[(e + 1) % STAGE_DEPTH]);
    assign first_sum = 6'(fill) + 6'(stage_length[e]);
    assign pair_sum = 6'(fill) + 6'(pair_length[e]);
    assign first_fill[e] = first_sum;
    assign pair_fill[e] = pair_sum;
    assign first_ends[e] = first_sum[5];
    assign pair_ends[e] = pair_sum[5];
    assign first_spills[e] = first_sum[5] && first_sum[4:0] != '0;
    assign pair_spills[e] = pair_sum[5] && pair_sum[4:0] != '0;
  end

  assign word_complete = take_second ? pair_ends[stage_head] : take_first && first_ends[stage_head];
  assign word_spill = take_second ? pair_spills[stage_head] : take_first && first_spills[stage_head];

  always_comb begin
    append_bytes = '0;
    fill_next = 6'(fill);
    if (take_second) begin
      append_bytes = pair_length[stage_head];
      fill_next = pair_fill[stage_head];
    end else if (take_first) begin
      append_bytes = 4'(first_length);
      fill_next = first_fill[stage_head];
    end
  end

  // byte packer into the 32-byte word
  always_comb begin
    first_mask = '0;
    for (int i = 0; i < VARINT_BYTES; i++) begin
      if (3'(i) < first_length) begin
        first_mask[8*i +: 8] = 8'hff;
      end
    end
  end

  assign run_data = {40'd0, first_data & first_mask} | ({40'd0, second_data} << (8 * first_length));
  assign placed = {256'd0, run_data} << (8 * fill);
  assign rotated = placed[255:0] | {176'd0, placed[335:256]};

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      distance[p] = 5'(p) - fill;
      byte_enable[p] = distance[p] < 5'(append_bytes);
      below_fill[p] = 5'(p) < fill;
      next_data[8*p +: 8] = byte_enable[p] ? rotated[8*p +: 8] : pack_data[8*p +: 8];
      write_data[8*p +: 8] = byte_enable[p] && !below_fill[p] ? rotated[8*p +: 8] : pack_data[8*p +: 8];
    end
  end

  assign spill_mask = byte_enable & below_fill;
  assign staging_busy = stage_count != '0;

  always_ff @(posedge clk) begin
    pack_data <= next_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_head <= '0;
      stage_tail <= '0;
      stage_count <= '0;
      write_pointer <= '0;
      credit_release <= '0;
    end else begin
      stage_head <= stage_head + ENTRY_BITS'(taken);
      stage_tail <= stage_tail + ENTRY_BITS'(arrivals);
      stage_count <= stage_count + CREDIT_BITS'(arrivals) - CREDIT_BITS'(taken);
      write_pointer <= {fill_next[5] ? write_pointer[11:5] + 7'd1 : write_pointer[11:5], fill_next[4:0]};
      credit_release <= 3'(taken);
    end
  end

endmodule
