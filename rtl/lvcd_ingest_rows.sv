module lvcd_ingest_rows
  import lvcd_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic                                          in_valid,
  output logic                                          in_ready,
  output logic                                          search_ready,
  input  logic [SLOTS-1:0]                              in_field,
  input  logic [SLOTS-1:0]                              in_first,
  input  logic [SLOTS-1:0]                              in_started,
  input  logic [SLOTS:0][SLOTS-1:0]                     in_same_row,
  input  logic [SLOTS-1:0]                              in_member,
  input  logic [SLOTS-1:0]                              in_closes,
  input  logic                                          in_row_end,
  input  logic [SLOTS-1:0][LANES-1:0]                   in_lane,
  input  logic [SLOTS-1:0][2:0]                         in_length,
  input  logic [SLOTS-1:0][8*VARINT_BYTES-1:0]          in_data,
  input  logic [SLOTS-1:0]                              in_batch_open,
  input  logic [LANES-1:0]                              in_mask_old,
  input  logic [LANES-1:0]                              in_mask_new,
  input  logic                                          in_truncated,
  input  logic                                          group_ready,
  output logic [SLOTS:0]                                group_held,
  output logic [SLOTS-1:0]                              group_slot_valid,
  output logic [SLOTS-1:0][LANE_BITS-1:0]               group_lane,
  output logic [SLOTS-1:0][2:0]                         group_length,
  output logic [SLOTS-1:0][8*VARINT_BYTES-1:0]          group_data,
  output logic [SLOTS-1:0][LANES-1:0]                   group_fill,
  output logic [LANES-1:0]                              group_end_fill,
  output logic [SLOTS:0][LANES-1:0][SLOTS:0]            group_need,
  output logic [LANES-1:0][2:0]                         group_total,
  output logic [SLOTS-1:0]                              group_batch_open,
  output logic [LANES-1:0]                              group_batch_mask,
  output logic [31:0]                                   rows_completed,
  output logic [31:0]                                   fields_dropped,
  output logic                                          truncated
);

  logic [LANES-1:0]                  seen;

  logic [LANES-1:0]                  lane [SLOTS];
  logic [SLOTS-1:0]                  same_row [SLOTS+1];

  logic                              load;
  logic [SLOTS:0]                    started_before;
  logic [LANES-1:0]                  taken [SLOTS];
  logic [LANES-1:0]                  prior [SLOTS+1];
  logic [LANES-1:0]                  close_mask [SLOTS+1];
  logic [SLOTS-1:0]                  accepted;
  logic [SLOTS-1:0]                  dropped;
  logic [LANES-1:0]                  fill [SLOTS];
  logic [LANES-1:0]                  end_fill;
  logic [SLOTS:0][LANES-1:0][SLOTS:0] need;
  logic [LANES-1:0][2:0]             total;
  logic [SLOTS:0]                    held;
  logic [LANE_BITS-1:0]              lane_number [SLOTS];
  logic [2:0]                        rows_step;
  logic [2:0]                        drops_step;
  logic [2:0]                        rows_increment;
  logic [2:0]                        drops_increment;

  assign load = in_valid & in_ready;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      lane[j] = in_lane[j];
    end
    for (int j = 0; j <= SLOTS; j++) begin
      same_row[j] = in_same_row[j];
    end
  end

  // lanes taken by slots in a row
  assign started_before = {in_started, 1'b0};

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      taken[j] = lane[j] & {LANES{in_member[j]}};
    end
  end

  // lanes seen before each slot
  always_comb begin
    for (int j = 0; j <= SLOTS; j++) begin
      prior[j] = seen & {LANES{~started_before[j]}};
      for (int i = 0; i < SLOTS; i++) begin
        if (i < j) begin
          prior[j] = prior[j] | (taken[i] & {LANES{same_row[j][i]}});
        end
      end
    end
  end

  // drop rules and fillers
  always_comb begin
    logic batch_before;
    for (int j = 0; j < SLOTS; j++) begin
      logic repeated;
      repeated = ~in_first[j] & ((lane[j] & prior[j]) != '0);
      accepted[j] = (lane[j] != '0) & in_member[j] & ~repeated;
      dropped[j] = in_field[j] & ~accepted[j];
    end
    batch_before = 1'b0;
    for (int j = 0; j < SLOTS; j++) begin
      close_mask[j] = batch_before ? in_mask_new : in_mask_old;
      batch_before = batch_before | in_batch_open[j];
    end
    close_mask[SLOTS] = batch_before ? in_mask_new : in_mask_old;
    for (int j = 0; j < SLOTS; j++) begin
      fill[j] = {LANES{in_closes[j]}} & close_mask[j] & ~prior[j];
    end
    end_fill = {LANES{in_row_end}} & close_mask[SLOTS] & ~prior[SLOTS];
  end

  // items per lane up to each slot, one-hot as the credit level that the slot needs
  // every lane is listed, not only those that the slot targets. Another lane carries the count of an
  // earlier slot or zero, so its check changes nothing, and a partial accept can still read the count.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [2:0] count;
      count = 3'd0;
      for (int k = 0; k <= SLOTS; k++) begin
        logic filler;
        logic field;
        if (k < SLOTS) begin
          filler = fill[k][l];
          field = accepted[k] & lane[k][l];
        end else begin
          filler = end_fill[l];
          field = 1'b0;
        end
        count = count + {2'b00, filler} + {2'b00, field};
        for (int c = 0; c <= SLOTS; c++) begin
          need[k][l][c] = count == 3'(c + 1);
        end
      end
      total[l] = count;
    end
    for (int k = 0; k < SLOTS; k++) begin
      held[k] = (fill[k] != '0) | accepted[k] | in_batch_open[k];
    end
    held[SLOTS] = end_fill != '0;
  end

  always_comb begin
    rows_step = {2'b00, in_row_end};
    drops_step = {2'b00, in_truncated};
    for (int j = 0; j < SLOTS; j++) begin
      lane_number[j] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (lane[j][l]) begin
          lane_number[j] = lane_number[j] | LANE_BITS'(l);
        end
      end
      rows_step = rows_step + {2'b00, in_closes[j]};
      drops_step = drops_step + {2'b00, dropped[j]};
    end
  end

  // lanes seen in the open row
  always_ff @(posedge clk) begin
    if (rst) begin
      seen <= '0;
    end else if (load) begin
      seen <= prior[SLOTS];
    end
  end

  // counters, one cycle behind the rows
  always_ff @(posedge clk) begin
    if (rst) begin
      rows_increment <= 3'd0;
      drops_increment <= 3'd0;
      rows_completed <= '0;
      fields_dropped <= '0;
      truncated <= 1'b0;
    end else begin
      rows_increment <= load ? rows_step : 3'd0;
      drops_increment <= load ? drops_step : 3'd0;
      rows_completed <= rows_completed + {29'd0, rows_increment};
      fields_dropped <= fields_dropped + {29'd0, drops_increment};
      if (load && in_truncated) begin
        truncated <= 1'b1;
      end
    end
  end

  // ingest register and its skid register
  // a group formed while the ingest register waits goes to the skid register, so the stages before
  // stall on a register instead of the accept decision
  typedef struct packed {
    logic [SLOTS:0]                      held;
    logic [SLOTS-1:0]                    slot_valid;
    logic [SLOTS-1:0][LANE_BITS-1:0]     lane;
    logic [SLOTS-1:0][2:0]               length;
    logic [SLOTS-1:0][LANES-1:0]         fill;
    logic [LANES-1:0]                    end_fill;
    logic [SLOTS:0][LANES-1:0][SLOTS:0]  need;
    logic [LANES-1:0][2:0]               total;
    logic [SLOTS-1:0]                    batch_open;
    logic [LANES-1:0]                    batch_mask;
  } control_t;

  localparam int COPIES = 6;

  control_t                          formed;
  control_t                          skid;
  control_t                          group;
  logic [SLOTS-1:0][8*VARINT_BYTES-1:0] skid_data;
  logic                              skid_valid;
  logic                              skid_next;
  logic [COPIES-1:0]                 skid_copy;

  always_comb begin
    formed.held = in_valid ? held : '0;
    formed.slot_valid = accepted;
    for (int j = 0; j < SLOTS; j++) begin
      formed.lane[j] = lane_number[j];
      formed.fill[j] = fill[j];
    end
    formed.length = in_length;
    formed.end_fill = end_fill;
    formed.need = need;
    formed.total = total;
    formed.batch_open = in_batch_open;
    formed.batch_mask = in_mask_new;
  end

  assign skid_next = (skid_valid || in_valid) && !group_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_next;
    end
  end

  // the skid flag steers every bit of both registers and stalls the stages before, so it is held
  // in copies, each its own process with keep against merging
  for (genvar c = 0; c < COPIES; c++) begin : gen_skid_copy
    (* keep *)
    always_ff @(posedge clk) begin
      skid_copy[c] <= !rst && skid_next;
    end
  end

  assign in_ready = !skid_copy[0];
  assign search_ready = !skid_copy[1];

  always_ff @(posedge clk) begin
    if (!skid_copy[2]) begin
      skid_data <= in_data;
    end
    if (!skid_copy[3]) begin
      skid <= formed;
    end
  end

  always_ff @(posedge clk) begin
    if (group_ready) begin
      group_data <= skid_copy[4] ? skid_data : in_data;
      group <= skid_copy[5] ? skid : formed;
    end
    if (rst) begin
      group.held <= '0;
    end
  end

  assign group_held = group.held;
  assign group_slot_valid = group.slot_valid;
  assign group_lane = group.lane;
  assign group_length = group.length;
  assign group_fill = group.fill;
  assign group_end_fill = group.end_fill;
  assign group_need = group.need;
  assign group_total = group.total;
  assign group_batch_open = group.batch_open;
  assign group_batch_mask = group.batch_mask;

endmodule
