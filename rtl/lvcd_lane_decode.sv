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
  localparam int AHEAD = 2 * WINDOW;
  localparam int VARINT_BITS = 8 * VARINT_BYTES;

  // one-hot last byte of a varint from its continuation bits
  function automatic logic [VARINT_BYTES-1:0] varint_end(input logic [VARINT_BYTES-1:0] more);
    logic run;
    run = 1'b1;
    for (int j = 0; j < VARINT_BYTES - 1; j++) begin
      varint_end[j] = run && !more[j];
      run = run && more[j];
    end
    varint_end[VARINT_BYTES-1] = run;
  endfunction

  function automatic logic [VARINT_BYTES-1:0] through(input logic [VARINT_BYTES-1:0] last);
    for (int i = 0; i < VARINT_BYTES; i++) begin
      through[i] = |(last >> i);
    end
  endfunction

  // payload bits above 31 are dropped
  function automatic logic [31:0] zigzag(input logic [VARINT_BITS-1:0] bytes, input logic [VARINT_BYTES-1:0] mask);
    logic [7*VARINT_BYTES-1:0] groups;
    for (int i = 0; i < VARINT_BYTES; i++) begin
      groups[7*i +: 7] = mask[i] ? bytes[8*i +: 7] : 7'd0;
    end
    return {1'b0, groups[31:1]} ^ {32{groups[0]}};
  endfunction

  function automatic logic [31:0] resolve(input logic [31:0] half, input logic [31:0] both);
    logic [31:0] group_carry;
    logic [31:0] group_pass;
    group_carry = both;
    group_pass = half;
    for (int step = 1; step < 32; step = 2 * step) begin
      for (int i = 31; i >= step; i--) begin
        group_carry[i] = group_carry[i] || (group_pass[i] && group_carry[i - step]);
        group_pass[i] = group_pass[i] && group_pass[i - step];
      end
    end
    return half ^ {group_carry[30:0], 1'b0};
  endfunction

  function automatic logic [31:0] majority(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  logic [63:0]                        load_mask;
  logic [63:0][7:0]                   load_data;
  logic [63:0][7:0]                   buffer;
  logic [63:0]                        ring_more;
  logic [5:0]                         current_count;
  logic [5:0]                         other_count;
  logic [AHEAD-1:0]                   ahead;
  logic [AHEAD-1:0]                   ahead_valid;
  logic [8*WINDOW-1:0]                window;
  logic [5:0]                         window_pointer;
  logic                               search_half;

  logic                               advance;
  logic [WINDOW-1:0]                  search_more;
  logic [WINDOW-1:0]                  search_valid;
  logic [VARINT_BYTES-1:0]            first_end;
  logic [WINDOW-1:1]                  second_end;
  logic [VARINT_BYTES-1:0]            second_last;
  logic                               take_first;
  logic                               take_second;
  logic [WINDOW:0]                    consumed;
  logic [WINDOW:0][5:0]               offset_step;
  logic [5:0]                         offset_next;
  logic [WINDOW-1:0]                  search_more_next;
  logic [WINDOW-1:0]                  search_valid_next;
  logic [7:0]                         value_count;

  logic [1:0]                         delta_valid;
  logic [8*WINDOW-1:0]                window_bytes;
  logic [VARINT_BYTES-1:0]            first_last;
  logic [VARINT_BITS-1:0]             first_bytes;
  logic [VARINT_BITS-1:0]             second_bytes;
  logic [VARINT_BYTES-1:0]            first_mask;
  logic [VARINT_BYTES-1:0]            second_mask;
  logic [1:0]                         delta_position;
  logic                               restart_first;
  logic                               restart_second;
  logic [31:0]                        delta_first;
  logic [31:0]                        delta_second;

  logic [31:0]                        running_sum;
  logic [31:0]                        running_carry;
  logic [31:0]                        base_sum;
  logic [31:0]                        base_carry;
  logic [31:0]                        first_sum;
  logic [31:0]                        first_majority;
  logic [31:0]                        first_carry;
  logic [31:0]                        pair_sum;
  logic [31:0]                        pair_carry;
  logic [31:0]                        second_sum;
  logic [31:0]                        second_majority;
  logic [31:0]                        second_carry;

  logic [1:0]                         value_valid;
  logic [1:0]                         position;
  logic [31:0]                        value_first_half;
  logic [31:0]                        value_first_both;
  logic [31:0]                        value_second_half;
  logic [31:0]                        value_second_both;
  logic [31:0]                        first_value;
  logic [31:0]                        second_value;
  logic [2:0][31:0]                   assembly;
  logic [31:0]                        last_value;
  logic [31:0]                        third_value;
  logic                               push;
  logic [127:0]                       word;

  logic [1:0]                         fifo_count;
  logic                               pop;
  logic                               valid_held;
  logic                               valid_popped;
  logic                               full_held;
  logic                               pipeline_busy;
  logic [1:0][127:0]                  fifo_data;
  logic                               fifo_write;
  logic                               fifo_read;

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

  // continuation bits of the ring
  for (genvar b = 0; b < 64; b++) begin : gen_byte
    assign ring_more[b] = buffer[b][7];
  end

  lvcd_lane_window #(
    .WIDTH (1),
    .COUNT (AHEAD)
  ) u_ahead (
    .ring   (ring_more),
    .start  ({!search_half, read_pointer[4:0]}),
    .window (ahead)
  );

  // bytes held from the read pointer on, where the other word counts only behind a whole current word
  assign current_count = read_pointer[5] ? slot_count[1] : slot_count[0];
  assign other_count = read_pointer[5] ? slot_count[0] : slot_count[1];

  always_comb begin
    for (int j = 0; j < AHEAD; j++) begin
      logic [5:0] index;
      index = 6'(read_pointer[4:0]) + 6'(j);
      ahead_valid[j] = index < current_count || (current_count[5] && index[5] && 6'(index[4:0]) < other_count);
    end
  end

  lvcd_lane_window #(
    .WIDTH (8),
    .COUNT (WINDOW)
  ) u_bytes (
    .ring   (buffer),
    .start  (window_pointer),
    .window (window)
  );

  // boundary search on the bits registered a cycle earlier, two varints a cycle, all in one-hot form
  assign first_end = varint_end(search_more[VARINT_BYTES-1:0]);

  always_comb begin
    second_end = '0;
    second_last = '0;
    for (int i = 0; i < VARINT_BYTES; i++) begin
      logic [VARINT_BYTES-1:0] following;
      following = varint_end(search_more[i + 1 +: VARINT_BYTES]);
      for (int j = 0; j < VARINT_BYTES; j++) begin
        if (first_end[i] && following[j]) begin
          second_end[i + 1 + j] = 1'b1;
          second_last[j] = 1'b1;
        end
      end
    end
  end

  assign take_first = advance && (first_end & search_valid[VARINT_BYTES-1:0]) != '0;
  assign take_second = take_first && (second_end & search_valid[WINDOW-1:1]) != '0;

  always_comb begin
    consumed = '0;
    consumed[0] = !take_first;
    for (int n = 1; n <= VARINT_BYTES; n++) begin
      consumed[n] = take_first && !take_second && first_end[n-1];
    end
    for (int n = 2; n <= WINDOW; n++) begin
      consumed[n] = consumed[n] || (take_second && second_end[n-1]);
    end
  end

  // every step is summed ahead of the select, so that the crossing is one and-or behind the search
  always_comb begin
    offset_next = '0;
    search_more_next = '0;
    search_valid_next = '0;
    for (int n = 0; n <= WINDOW; n++) begin
      offset_step[n] = 6'(read_pointer[4:0]) + 6'(n);
      if (consumed[n]) begin
        offset_next = offset_next | offset_step[n];
        search_more_next = search_more_next | WINDOW'(ahead >> n);
        search_valid_next = search_valid_next | WINDOW'(ahead_valid >> n);
      end
    end
  end

  assign crossing = offset_next[5];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      search_valid <= '0;
    end else begin
      read_pointer <= {crossing ? read_pointer[11:5] + 7'd1 : read_pointer[11:5], offset_next[4:0]};
      search_valid <= search_valid_next;
    end
  end

  // both windows take their own pointer copies to split the load of read_pointer. window_pointer is kept apart
  // by having no reset and equals read_pointer[5:0] from the third cycle of reset on.
  always_ff @(posedge clk) begin
    search_more <= search_more_next;
    window_pointer <= {read_pointer[5] ^ crossing, offset_next[4:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      search_half <= 1'b1;
    end else begin
      search_half <= !(read_pointer[5] ^ crossing);
    end
  end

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
      window_bytes <= window;
      first_last <= first_end;
      first_mask <= through(first_end);
      second_mask <= through(second_last);
      delta_position <= value_count[1:0];
      restart_first <= value_count == 8'd0;
      restart_second <= value_count == 8'(ROWS_PER_BATCH - 1);
    end
  end

  // bytes of the pair, taken before the queue can reload their slot, and aligned a cycle later
  assign first_bytes = window_bytes[VARINT_BITS-1:0];

  always_comb begin
    second_bytes = '0;
    for (int i = 0; i < VARINT_BYTES; i++) begin
      if (first_last[i]) begin
        second_bytes = second_bytes | VARINT_BITS'(window_bytes >> (8 * (i + 1)));
      end
    end
  end

  // prefix sum kept in carry-save form, so that the loop is two rows of full adders
  assign delta_first = zigzag(first_bytes, first_mask);
  assign delta_second = zigzag(second_bytes, second_mask);
  assign base_sum = restart_first ? '0 : running_sum;
  assign base_carry = restart_first ? '0 : running_carry;
  assign first_sum = base_sum ^ base_carry ^ delta_first;
  assign first_majority = majority(base_sum, base_carry, delta_first);
  assign first_carry = {first_majority[30:0], 1'b0};
  assign pair_sum = restart_second ? '0 : first_sum;
  assign pair_carry = restart_second ? '0 : first_carry;
  assign second_sum = pair_sum ^ pair_carry ^ delta_second;
  assign second_majority = majority(pair_sum, pair_carry, delta_second);
  assign second_carry = {second_majority[30:0], 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      value_valid <= '0;
    end else if (advance) begin
      value_valid <= delta_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (delta_valid[1]) begin
        running_sum <= second_sum;
        running_carry <= second_carry;
      end else if (delta_valid[0]) begin
        running_sum <= first_sum;
        running_carry <= first_carry;
      end
      value_first_half <= first_sum ^ first_carry;
      value_first_both <= first_sum & first_carry;
      value_second_half <= second_sum ^ second_carry;
      value_second_both <= second_sum & second_carry;
      position <= delta_position;
    end
  end

  // values resolved from the carry-save pairs, four to a column word
  // the pairs are held as half sums and both-set bits, so the adder starts at its prefix tree.
  assign first_value = resolve(value_first_half, value_first_both);
  assign second_value = resolve(value_second_half, value_second_both);
  assign push = advance && ((value_valid[0] && position == 2'd3) || (value_valid[1] && position == 2'd2));
  assign last_value = position == 2'd3 ? first_value : second_value;
  assign third_value = position == 2'd2 ? first_value : assembly[2];
  assign word = {last_value, third_value, assembly[1], assembly[0]};

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int q = 0; q < 3; q++) begin
        if (value_valid[0] && position == 2'(q)) begin
          assembly[q] <= first_value;
        end else if (value_valid[1] && position + 2'd1 == 2'(q)) begin
          assembly[q] <= second_value;
        end
      end
    end
  end

  // output fifo of two words. column_ready comes late, so it steers only a few flops and never the data.
  assign pop = column_valid && column_ready;
  assign column_data = fifo_data[fifo_read];

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[fifo_write] <= word;
    end
  end

  // words leave in order 0 to 63, batch after batch, so the word number counts the words taken
  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
      fifo_write <= 1'b0;
      fifo_read <= 1'b0;
      column_word <= '0;
    end else begin
      fifo_write <= fifo_write ^ push;
      if (pop) begin
        fifo_count <= fifo_count + 2'(push) - 2'd1;
        fifo_read <= !fifo_read;
        column_word <= column_word + 6'd1;
      end else begin
        fifo_count <= fifo_count + 2'(push);
      end
    end
  end

  assign valid_held = fifo_count != 2'd0 || push;
  assign valid_popped = fifo_count == 2'd2 || push;
  assign full_held = fifo_count == 2'd2 || (fifo_count == 2'd1 && push);
  assign pipeline_busy = (advance ? {take_second, take_first} : delta_valid) != '0
                      || (advance ? delta_valid : value_valid) != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      column_valid <= 1'b0;
      advance <= 1'b1;
      decode_busy <= 1'b0;
    end else if (pop) begin
      column_valid <= valid_popped;
      advance <= 1'b1;
      decode_busy <= pipeline_busy || valid_popped;
    end else begin
      column_valid <= valid_held;
      advance <= !full_held;
      decode_busy <= pipeline_busy || valid_held;
    end
  end

endmodule
