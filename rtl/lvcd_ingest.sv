module lvcd_ingest
  import lvcd_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  port_rst,
  input  logic [127:0]                          s_axis_tdata,
  input  logic [15:0]                           s_axis_tkeep,
  input  logic                                  s_axis_tlast,
  input  logic                                  s_axis_tvalid,
  output logic                                  s_axis_tready,
  input  logic                                  enable,
  input  map_t                                  staged_map,
  input  logic                                  commit_request,
  output logic                                  commit_ack,
  input  logic [LANES-1:0][2:0]                 credit_release,
  input  logic                                  batch_free,
  output logic                                  batch_open,
  output logic [LANES-1:0]                      batch_open_mask,
  output logic                                  group_valid,
  output logic [SLOTS-1:0]                      slot_valid,
  output logic [SLOTS-1:0][2:0]                 slot_lane,
  output logic [SLOTS-1:0][2:0]                 slot_length,
  output logic [SLOTS-1:0][39:0]                slot_data,
  output logic [SLOTS-1:0][LANES-1:0]           slot_fill,
  output logic [LANES-1:0]                      end_fill,
  output logic [LANES-1:0]                      credit_full,
  output logic [31:0]                           rows_completed,
  output logic [31:0]                           fields_dropped,
  output logic                                  keep_error,
  output logic                                  truncated
);

  localparam int WINDOW = VARINT_BYTES + BEAT_BYTES;

  logic                                search_load;
  logic                                search_valid;
  logic                                search_ready;
  logic [WINDOW-1:0][7:0]              search_window;
  logic [SLOTS-1:0][WINDOW-1:0]        search_start;
  logic [SLOTS-1:0][7:0]               search_tag;
  logic [SLOTS-1:0]                    search_complete;
  logic                                search_last;
  logic                                search_truncated;

  logic                                extract_valid;
  logic                                extract_ready;
  logic [SLOTS-1:0]                    extract_field;
  logic [SLOTS-1:0]                    extract_first;
  logic [SLOTS-1:0]                    extract_started;
  logic [SLOTS:0][SLOTS-1:0]           extract_same_row;
  logic [SLOTS-1:0]                    extract_member;
  logic [SLOTS-1:0]                    extract_closes;
  logic                                extract_row_end;
  logic [SLOTS-1:0][LANES-1:0]         extract_lane;
  logic [SLOTS-1:0][2:0]               extract_length;
  logic [SLOTS-1:0][39:0]              extract_data;
  logic [SLOTS-1:0]                    extract_batch_open;
  logic [LANES-1:0]                    extract_mask_old;
  logic [LANES-1:0]                    extract_mask_new;
  logic                                extract_truncated;

  logic                                group_ready;
  logic [SLOTS:0]                      group_held;
  logic [SLOTS-1:0]                    group_slot_valid;
  logic [SLOTS-1:0][LANES-1:0]         group_fill;
  logic [LANES-1:0]                    group_end_fill;
  logic [SLOTS:0][LANES-1:0][SLOTS:0] group_need;
  logic [LANES-1:0][2:0]               group_total;
  logic [SLOTS-1:0]                    group_batch_open;

  logic [LANES-1:0][CREDIT_BITS-1:0]   credits;
  logic [LANES-1:0][CREDIT_BITS-1:0]   credits_kept;
  logic [LANES-1:0][CREDIT_BITS-1:0]   credits_taken;
  logic [LANES-1:0][SLOTS:0]           level;
  logic [LANES-1:0][SLOTS:0]           level_kept;
  logic [LANES-1:0][SLOTS:0]           level_taken;
  logic [SLOTS:0]                      opens_batch;
  logic [SLOTS:0]                      slot_room;
  logic [SLOTS:0]                      slot_accept;

  lvcd_ingest_search u_search (
    .clk           (clk),
    .rst           (rst),
    .port_rst      (port_rst),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .enable        (enable),
    .out_ready     (search_ready),
    .out_load      (search_load),
    .out_window    (search_window),
    .out_start     (search_start),
    .out_tag       (search_tag),
    .out_complete  (search_complete),
    .out_last      (search_last),
    .out_truncated (search_truncated),
    .keep_error    (keep_error)
  );

  lvcd_ingest_extract u_extract (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (search_valid),
    .in_window      (search_window),
    .in_start       (search_start),
    .in_tag         (search_tag),
    .in_complete    (search_complete),
    .in_last        (search_last),
    .in_truncated   (search_truncated),
    .staged_map     (staged_map),
    .commit_request (commit_request),
    .commit_ack     (commit_ack),
    .out_ready      (extract_ready),
    .out_field      (extract_field),
    .out_first      (extract_first),
    .out_started    (extract_started),
    .out_same_row   (extract_same_row),
    .out_member     (extract_member),
    .out_closes     (extract_closes),
    .out_row_end    (extract_row_end),
    .out_lane       (extract_lane),
    .out_length     (extract_length),
    .out_data       (extract_data),
    .out_batch_open (extract_batch_open),
    .out_mask_old   (extract_mask_old),
    .out_mask_new   (extract_mask_new),
    .out_truncated  (extract_truncated)
  );

  // valid bits of the search and extraction registers, which advance together
  always_ff @(posedge clk) begin
    if (rst) begin
      search_valid <= 1'b0;
      extract_valid <= 1'b0;
    end else if (extract_ready) begin
      search_valid <= search_load;
      extract_valid <= search_valid;
    end
  end

  lvcd_ingest_rows u_rows (
    .clk              (clk),
    .rst              (rst),
    .in_valid         (extract_valid),
    .in_ready         (extract_ready),
    .search_ready     (search_ready),
    .in_field         (extract_field),
    .in_first         (extract_first),
    .in_started       (extract_started),
    .in_same_row      (extract_same_row),
    .in_member        (extract_member),
    .in_closes        (extract_closes),
    .in_row_end       (extract_row_end),
    .in_lane          (extract_lane),
    .in_length        (extract_length),
    .in_data          (extract_data),
    .in_batch_open    (extract_batch_open),
    .in_mask_old      (extract_mask_old),
    .in_mask_new      (extract_mask_new),
    .in_truncated     (extract_truncated),
    .group_ready      (group_ready),
    .group_held       (group_held),
    .group_slot_valid (group_slot_valid),
    .group_lane       (slot_lane),
    .group_length     (slot_length),
    .group_data       (slot_data),
    .group_fill       (group_fill),
    .group_end_fill   (group_end_fill),
    .group_need       (group_need),
    .group_total      (group_total),
    .group_batch_open (group_batch_open),
    .group_batch_mask (batch_open_mask),
    .rows_completed   (rows_completed),
    .fields_dropped   (fields_dropped),
    .truncated        (truncated)
  );

  // room per slot
  // level[l][c] holds credits[l] > c, so the room check is one and-or of registers
  assign opens_batch = {1'b0, group_batch_open};

  always_comb begin
    for (int k = 0; k <= SLOTS; k++) begin
      slot_room[k] = !(opens_batch[k] && !batch_free);
      for (int l = 0; l < LANES; l++) begin
        if ((group_need[k][l] & ~level[l]) != '0) begin
          slot_room[k] = 1'b0;
        end
      end
    end
  end

  // whole group or nothing
  assign group_ready = &(~group_held | slot_room);
  assign slot_accept = group_held & {(SLOTS+1){group_ready}};
  assign group_valid = slot_accept != '0;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_valid[k] = group_slot_valid[k] & slot_accept[k];
      slot_fill[k] = group_fill[k] & {LANES{slot_accept[k]}};
    end
    end_fill = group_end_fill & {LANES{slot_accept[SLOTS]}};
    batch_open = (group_batch_open & slot_accept[SLOTS-1:0]) != '0;
  end

  // credits
  // both outcomes of the accept are prepared, and group_valid picks one
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      credits_kept[l] = credits[l] + CREDIT_BITS'(credit_release[l]);
      credits_taken[l] = credits_kept[l] - CREDIT_BITS'(group_total[l]);
      for (int c = 0; c <= SLOTS; c++) begin
        level_kept[l][c] = credits_kept[l] > CREDIT_BITS'(c);
        level_taken[l][c] = credits_taken[l] > CREDIT_BITS'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < LANES; l++) begin
        credits[l] <= CREDIT_BITS'(STAGE_DEPTH);
      end
      level <= '1;
      credit_full <= '1;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (group_valid) begin
          credits[l] <= credits_taken[l];
          level[l] <= level_taken[l];
          credit_full[l] <= credits_taken[l] == CREDIT_BITS'(STAGE_DEPTH);
        end else begin
          credits[l] <= credits_kept[l];
          level[l] <= level_kept[l];
          credit_full[l] <= credits_kept[l] == CREDIT_BITS'(STAGE_DEPTH);
        end
      end
    end
  end

endmodule
