module lvcd_lane_decode
  import lvcd_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [1:0][31:0]  slot_mask,
  input  logic [1:0][255:0] slot_data,
  input  logic [1:0][5:0]   slot_count,
  output logic [11:0]       read_pointer,
  output logic              crossing,
  output logic              column_valid,
  output logic [127:0]      column_data,
  output logic [5:0]        column_word,
  input  logic              column_ready,
  output logic              decode_busy
);

  localparam int WINDOW = 2 * VARINT_BYTES;
  localparam int VARINT_BITS = 8 * VARINT_BYTES;

  function automatic logic [2:0] varint_length(input logic [VARINT_BYTES-1:0] more);
    varint_length = 3'(VARINT_BYTES);
    for (int i = VARINT_BYTES - 2; i >= 0; i--) begin
      if (!more[i]) begin
        varint_length = 3'(i + 1);
      end
    end
  endfunction

  // payload bits above 31 are dropped
  function automatic logic [31:0] varint_payload(input logic [VARINT_BITS-1:0] bytes, input logic [2:0] length);
    logic [7*VARINT_BYTES-1:0] groups;
    for (int i = 0; i < VARINT_BYTES; i++) begin
      groups[7*i +: 7] = 3'(i) < length ? bytes[8*i +: 7] : 7'd0;
    end
    return groups[31:0];
  endfunction

  function automatic logic [31:0] zigzag(input logic [31:0] payload);
    return {1'b0, payload[31:1]} ^ {32{payload[0]}};
  endfunction

  function automatic logic [15:0] majority(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  logic [63:0]           load_mask;
  logic [63:0][7:0]      load_data;
  logic [63:0][7:0]      buffer;
  logic [63:0]           ring_more;
  logic [19:0]           ahead;
  logic [63:0]           ring_valid;
  logic [19:0]           ahead_valid;
  logic [9:0]            search_more;
  logic [9:0]            search_valid;
  logic [2:0]            first_length;
  logic [5:1][2:0]       length_at;
  logic [5:1][3:0]       pair_at;
  logic [5:1]            pair_fits;
  logic [2:0]            second_length;
  logic                  advance;
  logic                  take_first;
  logic                  take_second;
  logic [3:0]            consumed;
  logic [5:0]            offset_next;

  logic [8*WINDOW-1:0]   window;
  logic [VARINT_BITS-1:0] second_bytes;
  logic [7:0]            value_count;

  logic [1:0]            delta_valid;
  logic [31:0]           delta_first;
  logic [31:0]           delta_second;
  logic [7:0]            delta_index;
  logic                  restart_first;
  logic                  restart_second;

  logic [15:0]           running_low;
  logic [15:0]           base_low;
  logic [16:0]           first_low;
  logic [15:0]           low_sum;
  logic [15:0]           low_majority;
  logic [17:0]           low_total;
  logic [17:0]           second_low;

  logic [1:0]            upper_valid;
  logic [15:0]           upper_first_low;
  logic [15:0]           upper_second_low;
  logic                  upper_first_carry;
  logic [1:0]            upper_second_carry;
  logic [15:0]           upper_first_delta;
  logic [15:0]           upper_second_delta;
  logic [7:0]            upper_index;
  logic                  upper_restart_first;
  logic                  upper_restart_second;

  logic [15:0]           running_high;
  logic [15:0]           base_high;
  logic [16:0]           first_high;
  logic [15:0]           pair_base;
  logic [15:0]           pair_first;
  logic [15:0]           row_sum;
  logic [15:0]           row_majority;
  logic [15:0]           row_carry;
  logic [15:0]           row_extra;
  logic [15:0]           final_sum;
  logic [15:0]           final_majority;
  logic [15:0]           final_carry;
  logic [15:0]           second_high;
  logic [31:0]           first_value;
  logic [31:0]           second_value;
  logic [1:0]            position;
  logic [2:0][31:0]      assembly;
  logic [31:0]           last_value;
  logic [31:0]           third_value;
  logic                  push;
  logic [127:0]          word;

  logic [1:0]            fifo_count;
  logic                  pop;
  logic [127:0]          spare_data;
  logic [5:0]            spare_word;

  // read register, loaded byte by byte from the queue
  assign load_mask = slot_mask;
  assign load_data = slot_data;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 64; b++) begin
      if (load_mask[b]) begin
        buffer[b] <= load_data[b];
      end
    end
  end

  // continuation and valid bits, where the second word counts only behind a whole first word
  for (genvar s = 0; s < 2; s++) begin : gen_slot
    logic [5:0] count;
    logic [5:0] other_count;

    assign count = slot_count[s];
    assign other_count = slot_count[1 - s];

    for (genvar p = 0; p < 32; p++) begin : gen_byte
      assign ring_more[32*s + p] = buffer[32*s + p][7];
      assign ring_valid[32*s + p] = 6'(p) < count && (read_pointer[5] == 1'(s) || other_count[5]);
    end
  end

  lvcd_lane_window #(
    .WIDTH (1),
    .COUNT (20)
  ) u_ahead (
    .ring   (ring_more),
    .start  (read_pointer[5:0]),
    .window (ahead)
  );

  lvcd_lane_window #(
    .WIDTH (1),
    .COUNT (20)
  ) u_valid (
    .ring   (ring_valid),
    .start  (read_pointer[5:0]),
    .window (ahead_valid)
  );

  // boundary search on the bits registered a cycle earlier, two varints a cycle
  always_comb begin
    for (int s = 1; s <= VARINT_BYTES; s++) begin
      length_at[s] = varint_length(search_more[s +: VARINT_BYTES]);
      pair_at[s] = 4'(s) + 4'(length_at[s]);
      pair_fits[s] = search_valid[pair_at[s] - 4'd1];
    end
  end

  assign first_length = varint_length(search_more[VARINT_BYTES-1:0]);
  assign second_length = length_at[first_length];
  assign advance = fifo_count != 2'd2;
  assign take_first = advance && search_valid[4'(first_length) - 4'd1];
  assign take_second = take_first && pair_fits[first_length];

  always_comb begin
    consumed = '0;
    if (take_second) begin
      consumed = pair_at[first_length];
    end else if (take_first) begin
      consumed = 4'(first_length);
    end
  end

  assign offset_next = 6'(read_pointer[4:0]) + 6'(consumed);
  assign crossing = offset_next[5];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      search_valid <= '0;
    end else begin
      read_pointer <= {crossing ? read_pointer[11:5] + 7'd1 : read_pointer[11:5], offset_next[4:0]};
      search_valid <= 10'(ahead_valid >> consumed);
    end
  end

  always_ff @(posedge clk) begin
    search_more <= 10'(ahead >> consumed);
  end

  // deltas of the pair, taken before the queue can reload their slot
  lvcd_lane_window #(
    .WIDTH (8),
    .COUNT (WINDOW)
  ) u_bytes (
    .ring   (buffer),
    .start  (read_pointer[5:0]),
    .window (window)
  );

  assign second_bytes = VARINT_BITS'(window >> (8 * first_length));

  always_ff @(posedge clk) begin
    if (rst) begin
      delta_valid <= '0;
      value_count <= '0;
    end else if (advance) begin
      delta_valid <= {take_second, take_first};
      value_count <= value_count + 8'(take_first) + 8'(take_second);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      delta_first <= zigzag(varint_payload(window[VARINT_BITS-1:0], first_length));
      delta_second <= zigzag(varint_payload(second_bytes, second_length));
      delta_index <= value_count;
      restart_first <= value_count == 8'd0;
      restart_second <= value_count == 8'(ROWS_PER_BATCH - 1);
    end
  end

  // prefix sum, low halves first and high halves a cycle later with the carries
  assign base_low = restart_first ? 16'd0 : running_low;
  assign first_low = {1'b0, base_low} + {1'b0, delta_first[15:0]};
  assign low_sum = base_low ^ delta_first[15:0] ^ delta_second[15:0];
  assign low_majority = majority(base_low, delta_first[15:0], delta_second[15:0]);
  assign low_total = {2'b0, low_sum} + {1'b0, low_majority, 1'b0};
  assign second_low = restart_second ? {2'b0, delta_second[15:0]} : low_total;

  always_ff @(posedge clk) begin
    if (rst) begin
      upper_valid <= '0;
    end else if (advance) begin
      upper_valid <= delta_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (delta_valid[1]) begin
        running_low <= second_low[15:0];
      end else if (delta_valid[0]) begin
        running_low <= first_low[15:0];
      end
      upper_first_low <= first_low[15:0];
      upper_second_low <= second_low[15:0];
      upper_first_carry <= first_low[16];
      upper_second_carry <= second_low[17:16];
      upper_first_delta <= delta_first[31:16];
      upper_second_delta <= delta_second[31:16];
      upper_index <= delta_index;
      upper_restart_first <= restart_first;
      upper_restart_second <= restart_second;
    end
  end

  assign base_high = upper_restart_first ? 16'd0 : running_high;
  assign first_high = {base_high, 1'b1} + {upper_first_delta, upper_first_carry};

  // the low carry of the pair is 0, 1 or 2, so it enters in two carry-save rows
  assign pair_base = upper_restart_second ? 16'd0 : base_high;
  assign pair_first = upper_restart_second ? 16'd0 : upper_first_delta;
  assign row_sum = pair_base ^ pair_first ^ upper_second_delta;
  assign row_majority = majority(pair_base, pair_first, upper_second_delta);
  assign row_carry = {row_majority[14:0], upper_second_carry[0]};
  assign row_extra = {14'd0, upper_second_carry[1], 1'b0};
  assign final_sum = row_sum ^ row_carry ^ row_extra;
  assign final_majority = majority(row_sum, row_carry, row_extra);
  assign final_carry = {final_majority[14:0], 1'b0};
  assign second_high = final_sum + final_carry;
  assign first_value = {first_high[16:1], upper_first_low};
  assign second_value = {second_high, upper_second_low};

  // four values to a column word
  assign position = upper_index[1:0];
  assign push = advance && ((upper_valid[0] && position == 2'd3) || (upper_valid[1] && position == 2'd2));
  assign last_value = position == 2'd3 ? first_value : second_value;
  assign third_value = position == 2'd2 ? first_value : assembly[2];
  assign word = {last_value, third_value, assembly[1], assembly[0]};

  always_ff @(posedge clk) begin
    if (advance) begin
      if (upper_valid[1]) begin
        running_high <= second_high;
      end else if (upper_valid[0]) begin
        running_high <= first_high[16:1];
      end
      for (int q = 0; q < 3; q++) begin
        if (upper_valid[0] && position == 2'(q)) begin
          assembly[q] <= first_value;
        end else if (upper_valid[1] && position + 2'd1 == 2'(q)) begin
          assembly[q] <= second_value;
        end
      end
    end
  end

  // output fifo of two words, head in the output register
  assign column_valid = fifo_count != 2'd0;
  assign pop = column_valid && column_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push && (fifo_count == 2'd0 || (fifo_count == 2'd1 && pop))) begin
      column_data <= word;
      column_word <= upper_index[7:2];
    end else if (fifo_count == 2'd2 && pop) begin
      column_data <= spare_data;
      column_word <= spare_word;
    end
    if (push && fifo_count == 2'd1 && !pop) begin
      spare_data <= word;
      spare_word <= upper_index[7:2];
    end
  end

  assign decode_busy = delta_valid != '0 || upper_valid != '0 || fifo_count != 2'd0;

endmodule
