module lvcd_apb
  import lvcd_pkg::*;
(
  input  logic        pclk,
  input  logic        prst,
  input  logic        port_prst,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_in_reset_async,
  output map_t        staged_map,

  input  logic        clk,
  input  logic        commit_ack,
  input  logic [31:0] rows_completed,
  input  logic [31:0] batches_sent,
  input  logic [31:0] fields_dropped,
  input  logic        keep_error,
  input  logic        truncated,
  output logic        enable,
  output logic        commit_request
);

  localparam logic [11:0] CTRL_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] ROWS_ADDRESS = 12'h008;
  localparam logic [11:0] BATCHES_ADDRESS = 12'h00C;
  localparam logic [11:0] DROPPED_ADDRESS = 12'h010;
  localparam logic [11:0] OVERLONG_ADDRESS = 12'h080;

  typedef struct packed {
    logic [31:0] rows;
    logic [31:0] batches;
    logic [31:0] dropped;
    logic        keep_error;
    logic        truncated;
  } sample_t;

  logic    enable_bit;
  logic    commit_armed;
  logic    commit_request_bit;
  logic    commit_pending;
  logic    commit_ack_synced;
  logic    core_in_reset;
  logic    sample_request;
  logic    sample_ack;
  logic    sample_ack_synced;
  logic    sample_request_synced;
  sample_t sample;
  sample_t snapshot;

  // crossings into pclk
  lvcd_sync #(
    .WIDTH (1)
  ) u_commit_ack_sync (
    .clk (pclk),
    .d   (commit_ack),
    .q   (commit_ack_synced)
  );

  lvcd_sync #(
    .WIDTH (1)
  ) u_sample_ack_sync (
    .clk (pclk),
    .d   (sample_ack),
    .q   (sample_ack_synced)
  );

  lvcd_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (pclk),
    .d   (core_in_reset_async),
    .q   (core_in_reset)
  );

  // crossings into clk
  lvcd_sync #(
    .WIDTH (1)
  ) u_enable_sync (
    .clk (clk),
    .d   (enable_bit),
    .q   (enable)
  );

  lvcd_sync #(
    .WIDTH (1)
  ) u_commit_request_sync (
    .clk (clk),
    .d   (commit_request_bit),
    .q   (commit_request)
  );

  lvcd_sync #(
    .WIDTH (1)
  ) u_sample_request_sync (
    .clk (clk),
    .d   (sample_request),
    .q   (sample_request_synced)
  );

  // address decode
  logic        select_ctrl;
  logic        select_status;
  logic        select_rows;
  logic        select_batches;
  logic        select_dropped;
  logic        select_map;
  logic        select_overlong;
  logic [3:0]  map_index;
  logic        known;
  logic        refused;
  logic        error;
  logic [31:0] read_value;
  logic        load;
  logic        write;

  assign select_ctrl = apb_paddr == CTRL_ADDRESS;
  assign select_status = apb_paddr == STATUS_ADDRESS;
  assign select_rows = apb_paddr == ROWS_ADDRESS;
  assign select_batches = apb_paddr == BATCHES_ADDRESS;
  assign select_dropped = apb_paddr == DROPPED_ADDRESS;
  assign select_map = apb_paddr[11:6] == 6'b000001 && apb_paddr[1:0] == 2'b00;
  assign select_overlong = apb_paddr == OVERLONG_ADDRESS;
  assign map_index = apb_paddr[5:2];

  assign known = select_ctrl || select_status || select_rows || select_batches || select_dropped
              || select_map || select_overlong;
  assign refused = select_map && apb_pwrite && commit_pending;
  assign error = !known || refused;

  always_comb begin
    read_value = '0;
    if (select_ctrl) begin
      read_value[0] = enable_bit;
    end
    if (select_status) begin
      read_value[3:0] = {sample.truncated, sample.keep_error, core_in_reset, commit_pending};
    end
    if (select_rows) begin
      read_value = sample.rows;
    end
    if (select_batches) begin
      read_value = sample.batches;
    end
    if (select_dropped) begin
      read_value = sample.dropped;
    end
    if (select_map) begin
      read_value[31] = staged_map[map_index].valid;
      read_value[10:8] = staged_map[map_index].lane;
      read_value[6:0] = staged_map[map_index].tag;
    end
  end

  // a transfer is decoded once, in its setup phase or in the first access cycle out of reset
  assign load = apb_psel && !port_prst && (!apb_penable || !apb_pready);
  assign write = load && apb_pwrite && !error;

  always_ff @(posedge pclk) begin
    if (port_prst) begin
      apb_pready <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
      if (load) begin
        apb_prdata <= read_value;
        apb_pslverr <= error;
      end
    end
  end

  // staged map, kept through an apb reset
  always_ff @(posedge pclk) begin
    if (write && select_map) begin
      staged_map[map_index].valid <= apb_pwdata[31];
      staged_map[map_index].lane <= apb_pwdata[10:8];
      staged_map[map_index].tag <= apb_pwdata[6:0];
    end
  end

  // control and commit handshake
  assign commit_pending = commit_armed || commit_request_bit;

  always_ff @(posedge pclk) begin
    if (prst) begin
      enable_bit <= 1'b0;
      commit_armed <= 1'b0;
      commit_request_bit <= 1'b0;
    end else begin
      if (write && select_ctrl) begin
        enable_bit <= apb_pwdata[0];
      end
      if (write && select_ctrl && apb_pwdata[1] && !commit_pending) begin
        commit_armed <= 1'b1;
      end
      // a new request waits until the last acknowledge has fallen, so a late one is never taken for it
      if (commit_armed && !commit_ack_synced) begin
        commit_armed <= 1'b0;
        commit_request_bit <= 1'b1;
      end
      if (commit_request_bit && commit_ack_synced) begin
        commit_request_bit <= 1'b0;
      end
    end
  end

  // status sample, apb side
  always_ff @(posedge pclk) begin
    if (prst) begin
      sample_request <= 1'b0;
      sample <= '0;
    end else if (sample_request && sample_ack_synced) begin
      sample_request <= 1'b0;
      sample <= snapshot;
    end else if (!sample_request && !sample_ack_synced) begin
      sample_request <= 1'b1;
    end
  end

  // status sample, core side
  // these registers ignore the core reset, so the snapshot never changes while the apb side may still
  // copy it. the acknowledge follows the request, which the apb reset clears.
  always_ff @(posedge clk) begin
    sample_ack <= sample_request_synced;
    if (sample_request_synced && !sample_ack) begin
      snapshot <= {rows_completed, batches_sent, fields_dropped, keep_error, truncated};
    end
  end

endmodule
