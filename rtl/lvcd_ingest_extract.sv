module lvcd_ingest_extract
  import lvcd_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst,
  input  logic                                              in_valid,
  input  logic [VARINT_BYTES+BEAT_BYTES-1:0][7:0]           in_window,
  input  logic [SLOTS-1:0][VARINT_BYTES+BEAT_BYTES-1:0]     in_start,
  input  logic [SLOTS-1:0][7:0]                             in_tag,
  input  logic [SLOTS-1:0]                                  in_complete,
  input  logic                                              in_last,
  input  logic                                              in_truncated,
  input  map_t                                              staged_map,
  input  logic                                              commit_request,
  output logic                                              commit_ack,
  input  logic                                              out_ready,
  output logic [SLOTS-1:0]                                  out_field,
  output logic [SLOTS-1:0]                                  out_first,
  output logic [SLOTS-1:0]                                  out_started,
  output logic [SLOTS:0][SLOTS-1:0]                         out_same_row,
  output logic [SLOTS-1:0]                                  out_member,
  output logic [SLOTS-1:0]                                  out_closes,
  output logic                                              out_row_end,
  output logic [SLOTS-1:0][LANES-1:0]                       out_lane,
  output logic [SLOTS-1:0][2:0]                             out_length,
  output logic [SLOTS-1:0][8*VARINT_BYTES-1:0]              out_data,
  output logic [SLOTS-1:0]                                  out_batch_open,
  output logic [LANES-1:0]                                  out_mask_old,
  output logic [LANES-1:0]                                  out_mask_new,
  output logic                                              out_truncated
);

  localparam int WINDOW = VARINT_BYTES + BEAT_BYTES;

  logic [7:0]                            tag [SLOTS];
  logic [7:0]                            padded [WINDOW+VARINT_BYTES];
  logic [WINDOW-1:0]                     start [SLOTS];
  logic [8*VARINT_BYTES-1:0]             data [SLOTS];
  logic [2:0]                            length [SLOTS];
  logic [SLOTS-1:0]                      started;
  logic [SLOTS-1:0]                      member;
  logic [SLOTS-1:0]                      closes;
  logic                                  row_open;
  logic [SLOTS-1:0]                      same_row [SLOTS+1];
  logic [SLOTS-1:0]                      first;
  logic [SLOTS-1:0]                      batch_open;
  logic [SLOTS-1:0]                      batch_seen;
  logic [SLOTS-1:0][LANES-1:0]           active_lane;
  logic [SLOTS-1:0][LANES-1:0]           next_lane;
  logic [SLOTS-1:0][LANES-1:0]           lane;
  logic [2:0]                            opened;
  logic [3:0]                            at_boundary;
  logic                                  load;
  logic                                  swap;
  logic                                  copy;

  logic [7:0]                            row_low;
  map_t                                  active_map;
  map_t                                  next_map;
  logic [LANES-1:0]                      active_mask;
  logic [LANES-1:0]                      next_mask;
  logic [MAP_ENTRIES-1:0]                active_usable;
  logic [MAP_ENTRIES-1:0]                next_usable;
  logic                                  next_held;
  logic                                  scanning;
  logic [3:0]                            scan;
  logic                                  scan_done;
  logic                                  shadowed;

  function automatic logic usable(input logic entry_valid, input logic [2:0] entry_lane);
    return entry_valid && int'(entry_lane) < LANES;
  endfunction

  // shadowed entries are cleared from the usable set, and at most one entry can match
  function automatic logic [LANES-1:0] lookup(input map_t map, input logic [MAP_ENTRIES-1:0] usable_set, input logic [6:0] number);
    logic [LANES-1:0] lane_hot;
    lane_hot = '0;
    for (int e = 0; e < MAP_ENTRIES; e++) begin
      lane_hot = lane_hot | ({LANES{usable_set[e] && map[e].tag == number}} & (LANES'(1) << map[e].lane));
    end
    return lane_hot;
  endfunction

  function automatic logic [LANES-1:0] lane_mask(input map_t map);
    logic [LANES-1:0] mask;
    mask = '0;
    for (int e = 0; e < MAP_ENTRIES; e++) begin
      if (usable(map[e].valid, map[e].lane)) begin
        mask = mask | (LANES'(1) << map[e].lane);
      end
    end
    return mask;
  endfunction

  // varint bytes of each slot
  always_comb begin
    for (int q = 0; q < WINDOW; q++) begin
      padded[q] = in_window[q];
    end
    for (int q = WINDOW; q < WINDOW + VARINT_BYTES; q++) begin
      padded[q] = 8'd0;
    end
    for (int j = 0; j < SLOTS; j++) begin
      start[j] = in_start[j];
    end
    for (int j = 0; j < SLOTS; j++) begin
      logic [8*VARINT_BYTES-1:0] bytes;
      logic used;
      bytes = '0;
      for (int p = 0; p < WINDOW; p++) begin
        for (int i = 0; i < VARINT_BYTES; i++) begin
          bytes[8*i+:8] = bytes[8*i+:8] | ({8{start[j][p]}} & padded[p+1+i]);
        end
      end
      used = 1'b1;
      length[j] = 3'd0;
      for (int i = 0; i < VARINT_BYTES; i++) begin
        bytes[8*i+:8] = {8{used}} & bytes[8*i+:8];
        length[j] = length[j] + {2'b00, used};
        used = used & bytes[8*i+7];
      end
      data[j] = bytes;
    end
  end

  // row starts, against a copy of the row state one group ahead of the rows stage
  always_comb begin
    logic any_first;
    any_first = 1'b0;
    for (int j = 0; j < SLOTS; j++) begin
      tag[j] = in_tag[j];
      first[j] = in_complete[j] & tag[j][7];
      closes[j] = first[j] & (row_open | any_first);
      any_first = any_first | first[j];
      started[j] = any_first;
      member[j] = row_open | any_first;
    end
    for (int j = 0; j <= SLOTS; j++) begin
      logic same;
      logic [SLOTS-1:0] shares;
      same = 1'b1;
      shares = '0;
      for (int distance = 1; distance <= SLOTS; distance++) begin
        if (distance <= j) begin
          shares[j-distance] = same;
          same = same & ~first[j-distance];
        end
      end
      same_row[j] = shares;
    end
  end

  // rows that open a batch
  always_comb begin
    logic seen_so_far;
    at_boundary[0] = row_low == 8'd0;
    at_boundary[1] = row_low == 8'd255;
    at_boundary[2] = row_low == 8'd254;
    at_boundary[3] = row_low == 8'd253;
    opened = 3'd0;
    for (int j = 0; j < SLOTS; j++) begin
      batch_open[j] = first[j] & at_boundary[opened[1:0]];
      opened = opened + {2'b00, first[j]};
    end
    seen_so_far = 1'b0;
    for (int j = 0; j < SLOTS; j++) begin
      seen_so_far = seen_so_far | batch_open[j];
      batch_seen[j] = seen_so_far;
    end
  end

  // lookup in the map of the slot's own batch
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      active_lane[j] = lookup(active_map, active_usable, tag[j][6:0]);
      next_lane[j] = lookup(next_map, next_usable, tag[j][6:0]);
      if (next_held && batch_seen[j]) begin
        lane[j] = next_lane[j] & {LANES{in_complete[j]}};
      end else begin
        lane[j] = active_lane[j] & {LANES{in_complete[j]}};
      end
    end
  end

  assign load = in_valid & out_ready;
  assign swap = load & next_held & batch_seen[SLOTS-1];
  assign scan_done = scanning && scan == 4'(MAP_ENTRIES - 1);
  assign copy = commit_request & ~commit_ack & ~scanning;

  // the lowest entry with a tag wins, and each copied entry is checked against those below it, one a cycle
  always_comb begin
    shadowed = 1'b0;
    for (int e = 0; e < MAP_ENTRIES; e++) begin
      if (e < int'(scan) && usable(next_map[e].valid, next_map[e].lane) && next_map[e].tag == next_map[scan].tag) begin
        shadowed = 1'b1;
      end
    end
  end

  // row number and map state
  // a copy replaces a held next map at once, so a batch that opens during the check keeps the active map
  always_ff @(posedge clk) begin
    if (rst) begin
      row_low <= 8'd0;
      row_open <= 1'b0;
      active_map <= '0;
      active_usable <= '0;
      active_mask <= '0;
      next_map <= '0;
      next_usable <= '0;
      next_mask <= '0;
      next_held <= 1'b0;
      scanning <= 1'b0;
      scan <= '0;
      commit_ack <= 1'b0;
    end else begin
      if (load) begin
        row_low <= row_low + {5'd0, opened};
        row_open <= member[SLOTS-1] & ~in_last;
      end
      if (swap) begin
        active_map <= next_map;
        active_usable <= next_usable;
        active_mask <= next_mask;
      end
      if (copy) begin
        next_map <= staged_map;
        scanning <= 1'b1;
        scan <= '0;
      end else if (scanning) begin
        next_usable[scan] <= usable(next_map[scan].valid, next_map[scan].lane) & ~shadowed;
        scan <= scan + 1'b1;
        scanning <= scan != 4'(MAP_ENTRIES - 1);
      end
      if (scan_done) begin
        next_mask <= lane_mask(next_map);
      end
      next_held <= (next_held & ~swap & ~copy) | scan_done;
      commit_ack <= commit_request & (commit_ack | scan_done);
    end
  end

  // extraction register
  always_ff @(posedge clk) begin
    if (out_ready) begin
      out_field <= in_complete;
      out_first <= first;
      out_started <= started;
      for (int j = 0; j <= SLOTS; j++) begin
        out_same_row[j] <= same_row[j];
      end
      out_member <= member;
      out_closes <= closes;
      out_row_end <= in_last & member[SLOTS-1];
      out_lane <= lane;
      for (int j = 0; j < SLOTS; j++) begin
        out_length[j] <= length[j];
        out_data[j] <= data[j];
      end
      out_batch_open <= batch_open;
      out_mask_old <= active_mask;
      out_mask_new <= (next_held & batch_seen[SLOTS-1]) ? next_mask : active_mask;
      out_truncated <= in_truncated;
    end
  end

endmodule
