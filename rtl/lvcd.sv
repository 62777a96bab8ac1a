module lvcd
  import lvcd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  logic rst;
  logic rst_port;
  logic prst;
  logic prst_port;

  // resets
  lvcd_reset_sync u_reset_core (
    .clk        (clk),
    .reset_n    (rst_n),
    .test_mode  (test_mode),
    .reset      (rst),
    .port_reset (rst_port)
  );

  lvcd_reset_sync u_reset_apb (
    .clk        (pclk),
    .reset_n    (presetn),
    .test_mode  (test_mode),
    .reset      (prst),
    .port_reset (prst_port)
  );

  // chains are stitched by the flow
  assign scan_out = '0;

  // register file and crossings
  map_t        staged_map;
  logic        enable;
  logic        commit_request;
  logic        commit_ack;
  logic [31:0] rows_completed;
  logic [31:0] fields_dropped;
  logic [31:0] batches_sent;
  logic        keep_error;
  logic        truncated;

  lvcd_apb u_apb (
    .pclk                (pclk),
    .prst                (prst),
    .port_prst           (prst_port),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .core_in_reset_async (rst),
    .staged_map          (staged_map),
    .clk                 (clk),
    .commit_ack          (commit_ack),
    .rows_completed      (rows_completed),
    .batches_sent        (batches_sent),
    .fields_dropped      (fields_dropped),
    .keep_error          (keep_error),
    .truncated           (truncated),
    .enable              (enable),
    .commit_request      (commit_request)
  );

  // ingest
  logic [LANES-1:0][2:0]             credit_release;
  logic [LANES-1:0]                  credit_full;
  logic                              batch_free;
  logic                              batch_open;
  logic [LANES-1:0]                  batch_open_mask;
  logic                              group_valid;
  logic [SLOTS-1:0]                  slot_valid;
  logic [SLOTS-1:0][2:0]             slot_lane;
  logic [SLOTS-1:0][2:0]             slot_length;
  logic [SLOTS-1:0][39:0]            slot_data;
  logic [SLOTS-1:0][LANES-1:0]       slot_fill;
  logic [LANES-1:0]                  end_fill;

  lvcd_ingest u_ingest (
    .clk             (clk),
    .rst             (rst),
    .port_rst        (rst_port),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .enable          (enable),
    .staged_map      (staged_map),
    .commit_request  (commit_request),
    .commit_ack      (commit_ack),
    .credit_release  (credit_release),
    .batch_free      (batch_free),
    .batch_open      (batch_open),
    .batch_open_mask (batch_open_mask),
    .group_valid     (group_valid),
    .slot_valid      (slot_valid),
    .slot_lane       (slot_lane),
    .slot_length     (slot_length),
    .slot_data       (slot_data),
    .slot_fill       (slot_fill),
    .end_fill        (end_fill),
    .credit_full     (credit_full),
    .rows_completed  (rows_completed),
    .fields_dropped  (fields_dropped),
    .keep_error      (keep_error),
    .truncated       (truncated)
  );

  // crossbar spine
  logic [LANES-1:0]                  spine_group_valid;
  logic [LANES-1:0][SLOTS-1:0]       spine_slot_valid;
  logic [LANES-1:0][SLOTS-1:0][2:0]  spine_slot_lane;
  logic [SLOTS-1:0][2:0]             spine_slot_length;
  logic [SLOTS-1:0][39:0]            spine_slot_data;
  logic [SLOTS-1:0][LANES-1:0]       spine_slot_fill;
  logic [LANES-1:0]                  spine_end_fill;

  lvcd_crossbar u_crossbar (
    .clk               (clk),
    .rst               (rst),
    .group_valid       (group_valid),
    .slot_valid        (slot_valid),
    .slot_lane         (slot_lane),
    .slot_length       (slot_length),
    .slot_data         (slot_data),
    .slot_fill         (slot_fill),
    .end_fill          (end_fill),
    .spine_group_valid (spine_group_valid),
    .spine_slot_valid  (spine_slot_valid),
    .spine_slot_lane   (spine_slot_lane),
    .spine_slot_length (spine_slot_length),
    .spine_slot_data   (spine_slot_data),
    .spine_slot_fill   (spine_slot_fill),
    .spine_end_fill    (spine_end_fill)
  );

  // lanes
  logic [LANES-1:0]                  lane_in_flight;
  logic [LANES-1:0]                  column_valid;
  logic [LANES-1:0][127:0]           column_data;
  logic [LANES-1:0][5:0]             column_word;
  logic [LANES-1:0]                  column_ready;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    lvcd_lane #(
      .LANE (l)
    ) u_lane (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .spine_group_valid (spine_group_valid[l]),
      .spine_slot_valid  (spine_slot_valid[l]),
      .spine_slot_lane   (spine_slot_lane[l]),
      .spine_slot_length (spine_slot_length),
      .spine_slot_data   (spine_slot_data),
      .spine_slot_fill   (spine_slot_fill),
      .spine_end_fill    (spine_end_fill),
      .credit_release    (credit_release[l]),
      .lane_in_flight    (lane_in_flight[l]),
      .credit_full       (credit_full[l]),
      .column_valid      (column_valid[l]),
      .column_data       (column_data[l]),
      .column_word       (column_word[l]),
      .column_ready      (column_ready[l])
    );
  end

  // column buffer and packer
  logic                              head_valid;
  logic [LANES-1:0]                  head_mask;
  logic [LANES-1:0]                  head_done;
  logic [BATCH_BITS-1:0]             head_batch;
  logic                              following_valid;
  logic [LANES-1:0]                  following_mask;
  logic                              head_pop;
  logic                              read_valid;
  logic [LANE_BITS-1:0]              read_lane;
  logic [5:0]                        read_word;
  logic [127:0]                      read_data;
  logic [LANE_BITS-1:0]              packer_lane;
  logic                              packer_waiting;

  lvcd_column_buffer u_column_buffer (
    .clk             (clk),
    .rst             (rst),
    .batch_open      (batch_open),
    .batch_open_mask (batch_open_mask),
    .batch_free      (batch_free),
    .lane_in_flight  (lane_in_flight),
    .column_valid    (column_valid),
    .column_data     (column_data),
    .column_word     (column_word),
    .column_ready    (column_ready),
    .head_valid      (head_valid),
    .head_mask       (head_mask),
    .head_done       (head_done),
    .head_batch      (head_batch),
    .following_valid (following_valid),
    .following_mask  (following_mask),
    .head_pop        (head_pop),
    .read_valid      (read_valid),
    .read_lane       (read_lane),
    .read_word       (read_word),
    .read_data       (read_data),
    .packer_lane     (packer_lane),
    .packer_waiting  (packer_waiting)
  );

  lvcd_packer u_packer (
    .clk             (clk),
    .rst             (rst),
    .port_rst        (rst_port),
    .head_valid      (head_valid),
    .head_mask       (head_mask),
    .head_done       (head_done),
    .head_batch      (head_batch),
    .following_valid (following_valid),
    .following_mask  (following_mask),
    .head_pop        (head_pop),
    .read_valid      (read_valid),
    .read_lane       (read_lane),
    .read_word       (read_word),
    .read_data       (read_data),
    .packer_lane     (packer_lane),
    .packer_waiting  (packer_waiting),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .batches_sent    (batches_sent)
  );

endmodule
