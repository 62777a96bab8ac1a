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
  input  logic                                 queue_room,
  input  logic                                 queue_ready,
  input  logic                                 shift_ready,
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

  logic [ITEMS-1:0]                         listed;
  logic [ITEMS-1:0]                         present;
  logic [SLOTS-1:0][ENTRY_BITS-1:0]         field_rank;
  logic [SLOTS-1:0][VARINT_BYTES-1:0]       field_mask;
  logic [SLOTS-1:0][VARINT_BYTES-1:0]       field_last;
  logic [SLOTS-1:0][ITEM_BITS-1:0]          field_data;
  logic [3:0]                               arrivals;

  logic [STAGE_DEPTH-1:0][2:0]              stage_length;
  logic [STAGE_DEPTH-1:0][VARINT_BYTES-1:0] stage_mask;
  logic [STAGE_DEPTH-1:0][VARINT_BYTES-1:0] stage_last;
  logic [STAGE_DEPTH-1:0][ITEM_BITS-1:0]    stage_data;
  logic [CREDIT_BITS-1:0]                   stage_count;
  logic                                     take_first;
  logic                                     take_second;
  logic [1:0]                               taken;
  logic [CREDIT_BITS-1:0]                   kept;
  logic [CREDIT_BITS-1:0]                   kept_taking;

  logic [4:0]                               fill;
  logic [31:0]                              fill_select;
  logic [31:0]                              fill_below;
  logic [3:0]                               append_bytes;
  logic [VARINT_BYTES:1]                    first_length;
  logic [31:0]                              second_select;
  logic [31:0][7:0]                         placed;
  logic [31:0]                              first_enable;
  logic [31:0]                              second_enable;
  logic [31:0]                              byte_enable;
  logic [255:0]                             pack_data;

  // items of this lane in row order
  // the ranks leave out spine_group_valid, since entries written without a group lie beyond the count.
  for (genvar k = 0; k < SLOTS; k++) begin : gen_slot
    logic [LANES-1:0] fill_lanes;

    assign fill_lanes = spine_slot_fill[k];
    assign listed[2*k] = fill_lanes[LANE];
    assign listed[2*k+1] = spine_slot_valid[k] && spine_slot_lane[k] == LANE_BITS'(LANE);

    // each rank is summed on its own to keep the sums shallow
    always_comb begin
      field_rank[k] = '0;
      for (int i = 0; i <= 2 * k; i++) begin
        field_rank[k] = field_rank[k] + ENTRY_BITS'(listed[i]);
      end
    end

    always_comb begin
      for (int i = 0; i < VARINT_BYTES; i++) begin
        field_mask[k][i] = 3'(i) < spine_slot_length[k];
        field_last[k][i] = spine_slot_length[k] == 3'(i + 1);
        field_data[k][8*i +: 8] = field_mask[k][i] ? spine_slot_data[k][8*i +: 8] : 8'd0;
      end
    end
  end

  assign listed[ITEMS-1] = spine_end_fill[LANE];
  assign present = spine_group_valid ? listed : '0;

  always_comb begin
    arrivals = '0;
    for (int i = 0; i < ITEMS; i++) begin
      arrivals = arrivals + 4'(present[i]);
    end
  end

  // staging shifts towards entry 0
  assign taken = 2'(take_first) + 2'(take_second);
  assign kept = stage_count - CREDIT_BITS'(taken);
  assign kept_taking = stage_count > CREDIT_BITS'(1) ? stage_count - CREDIT_BITS'(2) : '0;

  for (genvar e = 0; e < STAGE_DEPTH; e++) begin : gen_entry
    logic [ENTRY_BITS-1:0]   offset_taking;
    logic [ENTRY_BITS-1:0]   offset_idle;
    logic                    keep;
    logic [SLOTS-1:0]        hit;
    logic [2:0]              arrival_length;
    logic [VARINT_BYTES-1:0] arrival_mask;
    logic [VARINT_BYTES-1:0] arrival_last;
    logic [ITEM_BITS-1:0]    arrival_data;
    logic [2:0]              moved_length;
    logic [VARINT_BYTES-1:0] moved_mask;
    logic [VARINT_BYTES-1:0] moved_last;
    logic [ITEM_BITS-1:0]    moved_data;

    // arrivals behind the kept entries
    // both outcomes of the take are compared from the count alone, and queue_ready picks one at the end.
    assign offset_taking = ENTRY_BITS'(e) - kept_taking[ENTRY_BITS-1:0];
    assign offset_idle = ENTRY_BITS'(e) - stage_count[ENTRY_BITS-1:0];
    assign keep = queue_ready ? kept_taking > CREDIT_BITS'(e) : stage_count > CREDIT_BITS'(e);

    always_comb begin
      arrival_length = '0;
      arrival_mask = '0;
      arrival_last = '0;
      arrival_data = '0;
      for (int k = 0; k < SLOTS; k++) begin
        hit[k] = listed[2*k+1] && (queue_ready ? field_rank[k] == offset_taking : field_rank[k] == offset_idle);
        if (hit[k]) begin
          arrival_length = arrival_length | spine_slot_length[k];
          arrival_mask = arrival_mask | field_mask[k];
          arrival_last = arrival_last | field_last[k];
          arrival_data = arrival_data | field_data[k];
        end
      end
      if (hit == '0) begin
        arrival_length = 3'd1;
        arrival_mask = VARINT_BYTES'(1);
        arrival_last = VARINT_BYTES'(1);
      end
    end

    // only the step by two is built, because taking a single item leaves nothing to keep
    always_comb begin
      moved_length = stage_length[e];
      moved_mask = stage_mask[e];
      moved_last = stage_last[e];
      moved_data = stage_data[e];
      if (shift_ready) begin
        moved_length = (e + 2 < STAGE_DEPTH) ? stage_length[(e + 2) % STAGE_DEPTH] : '0;
        moved_mask = (e + 2 < STAGE_DEPTH) ? stage_mask[(e + 2) % STAGE_DEPTH] : '0;
        moved_last = (e + 2 < STAGE_DEPTH) ? stage_last[(e + 2) % STAGE_DEPTH] : '0;
        moved_data = (e + 2 < STAGE_DEPTH) ? stage_data[(e + 2) % STAGE_DEPTH] : '0;
      end
    end

    always_ff @(posedge clk) begin
      if (keep) begin
        stage_length[e] <= moved_length;
        stage_mask[e] <= moved_mask;
        stage_last[e] <= moved_last;
        stage_data[e] <= moved_data;
      end else begin
        stage_length[e] <= arrival_length;
        stage_mask[e] <= arrival_mask;
        stage_last[e] <= arrival_last;
        stage_data[e] <= arrival_data;
      end
    end
  end

  // fill position and word completion
  assign fill = write_pointer[4:0];

  always_comb begin
    append_bytes = '0;
    if (take_second) begin
      append_bytes = 4'(stage_length[0]) + 4'(stage_length[1]);
    end else if (take_first) begin
      append_bytes = 4'(stage_length[0]);
    end
  end

  assign fill_next = 6'(fill) + 6'(append_bytes);
  assign word_complete = fill_next[5];
  assign word_spill = fill_next[5] && fill_next[4:0] != '0;

  // byte packer on the one-hot fill and the staged last byte
  always_comb begin
    for (int l = 1; l <= VARINT_BYTES; l++) begin
      first_length[l] = stage_last[0][l-1];
    end
    for (int q = 0; q < 32; q++) begin
      second_select[q] = 1'b0;
      for (int l = 1; l <= VARINT_BYTES; l++) begin
        second_select[q] = second_select[q] || (fill_select[(q + 32 - l) % 32] && first_length[l]);
      end
    end
  end

  // both entries are placed whether taken or not. their places never overlap and staged bytes beyond the
  // length are zero, so only the byte enables see the masks and the take flags.
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      first_enable[p] = 1'b0;
      second_enable[p] = 1'b0;
      placed[p] = '0;
      for (int i = 0; i < VARINT_BYTES; i++) begin
        first_enable[p] = first_enable[p] || (fill_select[(p + 32 - i) % 32] && stage_mask[0][i]);
        second_enable[p] = second_enable[p] || (second_select[(p + 32 - i) % 32] && stage_mask[1][i]);
        if (fill_select[(p + 32 - i) % 32]) begin
          placed[p] = placed[p] | stage_data[0][8*i +: 8];
        end
        if (second_select[(p + 32 - i) % 32]) begin
          placed[p] = placed[p] | stage_data[1][8*i +: 8];
        end
      end
      byte_enable[p] = (take_first && first_enable[p]) || (take_second && second_enable[p]);
      next_data[8*p +: 8] = byte_enable[p] ? placed[p] : pack_data[8*p +: 8];
      write_data[8*p +: 8] = byte_enable[p] && !fill_below[p] ? placed[p] : pack_data[8*p +: 8];
    end
  end

  assign spill_mask = byte_enable & fill_below;

  always_ff @(posedge clk) begin
    pack_data <= next_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_count <= '0;
      staging_busy <= 1'b0;
      take_first <= 1'b0;
      take_second <= 1'b0;
      write_pointer <= '0;
      fill_select <= 32'd1;
      fill_below <= '0;
      credit_release <= '0;
    end else begin
      stage_count <= kept + CREDIT_BITS'(arrivals);
      staging_busy <= kept != '0 || present != '0;
      // the take flags are what queue_ready and the count give a cycle later, registered apart for their load
      take_first <= queue_room && (kept != '0 || present != '0);
      take_second <= queue_room && (kept > CREDIT_BITS'(1) || (kept == CREDIT_BITS'(1) && present != '0) || arrivals > 4'd1);
      write_pointer <= {fill_next[5] ? write_pointer[11:5] + 7'd1 : write_pointer[11:5], fill_next[4:0]};
      for (int p = 0; p < 32; p++) begin
        fill_select[p] <= fill_next[4:0] == 5'(p);
        fill_below[p] <= 5'(p) < fill_next[4:0];
      end
      credit_release <= 3'(taken);
    end
  end

endmodule
