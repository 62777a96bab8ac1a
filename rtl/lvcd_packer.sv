module lvcd_packer
  import lvcd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  port_rst,

  input  logic                  head_valid,
  input  logic [LANES-1:0]      head_mask,
  input  logic [LANES-1:0]      head_done,
  input  logic [BATCH_BITS-1:0] head_batch,
  input  logic                  following_valid,
  input  logic [LANES-1:0]      following_mask,
  output logic                  head_pop,

  output logic                  read_valid,
  output logic [LANE_BITS-1:0]  read_lane,
  output logic [5:0]            read_word,
  input  logic [127:0]          read_data,
  output logic [LANE_BITS-1:0]  packer_lane,
  output logic                  packer_waiting,

  output logic [127:0]          m_axis_tdata,
  output logic [15:0]           m_axis_tuser,
  output logic                  m_axis_tlast,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,

  output logic [31:0]           batches_sent
);

  localparam int HOLD = 3;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  user;
    logic         last;
  } beat_t;

  typedef struct packed {
    logic [LANES-1:0]     remaining;
    logic [LANES-1:0]     current;
    logic [LANE_BITS-1:0] lane;
    logic                 single;
  } plan_t;

  function automatic plan_t plan(logic [LANES-1:0] lanes);
    plan_t result;
    logic  found;
    found = 1'b0;
    result.remaining = lanes;
    result.lane = '0;
    for (int i = 0; i < LANES; i++) begin
      result.current[i] = lanes[i] & ~found;
      if (lanes[i] && !found) begin
        result.lane = LANE_BITS'(i);
      end
      found = found | lanes[i];
    end
    result.single = (lanes & ~result.current) == '0;
    return result;
  endfunction

  plan_t      column;
  logic       loaded;
  logic       popped;
  logic [5:0] word;
  logic       word_last;
  logic [1:0] occupancy;
  logic       current_done;
  logic       column_end;
  logic       accept;

  // column order within the head batch
  // the plan is loaded from the following batch at the pop, so no priority search sits in front of the
  // macro. a batch pushed in the cycle of the pop costs one cycle to load.
  assign current_done = |(column.current & head_done);
  assign read_valid = loaded && current_done && occupancy != 2'(HOLD);
  assign read_lane = column.lane;
  assign read_word = word;
  assign column_end = read_valid && word_last;

  // an empty batch is not popped right after another pop, so the column buffer can register the number
  // of the following batch
  assign head_pop = loaded && head_valid
                 && ((column.remaining == '0 && !popped) || (column_end && column.single));

  always_ff @(posedge clk) begin
    if (rst) begin
      popped <= 1'b0;
    end else begin
      popped <= head_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= 1'b0;
      column <= '0;
      word <= '0;
      word_last <= 1'b0;
    end else if (head_pop) begin
      loaded <= following_valid;
      column <= plan(following_mask);
      word <= '0;
      word_last <= 1'b0;
    end else if (!loaded) begin
      loaded <= head_valid;
      column <= plan(head_mask);
    end else if (column_end) begin
      column <= plan(column.remaining & ~column.current);
      word <= '0;
      word_last <= 1'b0;
    end else if (read_valid) begin
      word <= word + 1'b1;
      word_last <= word == 6'(WORDS_PER_COLUMN - 2);
    end
  end

  assign packer_lane = column.lane;
  assign packer_waiting = loaded && column.current != '0 && !current_done;

  // read in flight, one cycle in the macro
  logic                  pending_valid;
  logic [15:0]           pending_user;
  logic                  pending_last;
  beat_t                 incoming;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      pending_user <= '0;
      pending_last <= 1'b0;
    end else begin
      pending_valid <= read_valid;
      pending_user <= {head_batch, 4'(read_lane)};
      pending_last <= column_end;
    end
  end

  assign incoming = {read_data, pending_user, pending_last};

  // output stage, slot 0 drives the column stream
  beat_t [HOLD-1:0]      slot;
  logic  [HOLD-1:0]      slot_valid;
  beat_t [HOLD-1:0]      shifted;
  logic  [HOLD-1:0]      shifted_valid;
  logic  [HOLD-1:0]      insert;

  assign accept = slot_valid[0] && m_axis_tready;

  always_comb begin
    for (int i = 0; i < HOLD; i++) begin
      if (accept) begin
        shifted[i] = (i + 1 < HOLD) ? slot[i + 1] : slot[i];
        shifted_valid[i] = (i + 1 < HOLD) ? slot_valid[i + 1] : 1'b0;
      end else begin
        shifted[i] = slot[i];
        shifted_valid[i] = slot_valid[i];
      end
    end
    for (int i = 0; i < HOLD; i++) begin
      insert[i] = pending_valid && !shifted_valid[i] && (i == 0 || shifted_valid[i - 1]);
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      slot_valid <= '0;
      for (int i = 0; i < HOLD; i++) begin
        slot[i].user <= '0;
        slot[i].last <= 1'b0;
      end
    end else begin
      for (int i = 0; i < HOLD; i++) begin
        slot[i] <= insert[i] ? incoming : shifted[i];
        slot_valid[i] <= shifted_valid[i] || insert[i];
      end
    end
  end

  assign m_axis_tdata = slot[0].data;
  assign m_axis_tuser = slot[0].user;
  assign m_axis_tlast = slot[0].last;
  assign m_axis_tvalid = slot_valid[0];

  // beats read and not yet taken by the column stream
  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + read_valid - accept;
    end
  end

  // batch counter, empty batches included
  // the count is split with a registered carry to keep the adders short. the low half is published one
  // cycle late, so the two halves always agree.
  logic        finished;
  logic [15:0] count_low;
  logic [15:0] count_high;
  logic [15:0] published_low;
  logic        carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      finished <= 1'b0;
      count_low <= '0;
      count_high <= '0;
      published_low <= '0;
      carry <= 1'b0;
    end else begin
      finished <= head_pop;
      count_low <= count_low + finished;
      carry <= finished && count_low == '1;
      count_high <= count_high + carry;
      published_low <= count_low;
    end
  end

  assign batches_sent = {count_high, published_low};

endmodule
