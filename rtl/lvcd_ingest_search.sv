module lvcd_ingest_search
  import lvcd_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst,
  input  logic                                              port_rst,
  input  logic [8*BEAT_BYTES-1:0]                           s_axis_tdata,
  input  logic [BEAT_BYTES-1:0]                             s_axis_tkeep,
  input  logic                                              s_axis_tlast,
  input  logic                                              s_axis_tvalid,
  output logic                                              s_axis_tready,
  input  logic                                              enable,
  input  logic                                              out_ready,
  output logic                                              out_load,
  output logic [VARINT_BYTES+BEAT_BYTES-1:0][7:0]           out_window,
  output logic [SLOTS-1:0][VARINT_BYTES+BEAT_BYTES-1:0]     out_start,
  output logic [SLOTS-1:0][7:0]                             out_tag,
  output logic [SLOTS-1:0]                                  out_complete,
  output logic                                              out_last,
  output logic                                              out_truncated,
  output logic                                              keep_error
);

  // window positions: carry bytes 0..4, beat bytes 5..20
  localparam int CARRY = VARINT_BYTES;
  localparam int WINDOW = CARRY + BEAT_BYTES;
  localparam int SPAN = WINDOW + 1;
  localparam int REACH = SPAN + VARINT_BYTES;
  localparam int FIELDS = SLOTS + 1;

  logic [8*BEAT_BYTES-1:0]      entry_data [2];
  logic [BEAT_BYTES-1:0]        entry_keep [2];
  logic [1:0]                   entry_last;
  logic                         head_valid;
  logic                         second_valid;
  logic                         second_valid_next;
  logic                         write_pointer;
  logic [BEAT_BYTES:0]          read_pointer;
  logic [BEAT_BYTES-1:0]        read_pointer_fast;
  logic                         take;
  logic [8*BEAT_BYTES-1:0]      head_data;
  logic [BEAT_BYTES-1:0]        head_keep;
  logic                         head_last;

  logic [WINDOW-1:0]            start;
  logic [CARRY-1:0][7:0]        carry;
  logic [CARRY-1:0][7:0]        carry_next;
  logic [7:0]                   window [WINDOW];
  logic [REACH-1:0]             continued;
  logic [BEAT_BYTES-1:0]        byte_valid;
  logic [BEAT_BYTES:0]          beat_length;
  logic                         full;
  logic                         prepared;
  logic [BEAT_BYTES-1:0]        prepared_valid;
  logic [BEAT_BYTES:0]          length_used;
  logic [REACH-1:0]             position_valid;
  logic [VARINT_BYTES-1:0]      field_end [WINDOW];
  logic [REACH-1:0]             field_fits;
  logic [WINDOW-1:0]            pair_fits;
  logic [SPAN-1:0]              end_reached;
  logic [SPAN-1:0]              field_start [FIELDS];
  logic [SLOTS-1:0]             field_complete;
  logic [SPAN-1:0]              reached;
  logic                         stay;
  logic [SLOTS-1:0][7:0]        tag;
  logic [SPAN-1:0]              partial_start;
  logic                         partial_valid;
  logic [CARRY:0]               carry_start;
  logic                         search_load;
  logic                         beat_done;
  logic                         realign;
  logic [SPAN-1:0]              realign_start;
  logic [BEAT_BYTES:0]          realign_length;
  logic [CARRY:0]               realigned;

  // input register, two entries
  assign take = s_axis_tvalid & s_axis_tready;
  assign second_valid_next = ~beat_done & (second_valid | (head_valid & take));

  // the read pointer is copied per byte to keep its fanout low, and the fast copies serve only bit 7 and keep
  always_comb begin
    for (int i = 0; i < BEAT_BYTES; i++) begin
      head_data[8*i+:7] = entry_data[read_pointer[i]][8*i+:7];
      head_data[8*i+7] = entry_data[read_pointer_fast[i]][8*i+7];
      head_keep[i] = entry_keep[read_pointer_fast[i]][i];
    end
    head_last = entry_last[read_pointer[BEAT_BYTES]];
  end

  // the free entry loads whenever ready is high, which keeps the port valid off the data enables
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (s_axis_tready && write_pointer == i[0]) begin
        entry_data[i] <= s_axis_tdata;
        entry_keep[i] <= s_axis_tkeep;
        entry_last[i] <= s_axis_tlast;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= '0;
      read_pointer_fast <= '0;
    end else begin
      head_valid <= second_valid | take | (head_valid & ~beat_done);
      second_valid <= second_valid_next;
      write_pointer <= write_pointer ^ take;
      read_pointer <= read_pointer ^ {(BEAT_BYTES+1){beat_done}};
      read_pointer_fast <= read_pointer_fast ^ {BEAT_BYTES{beat_done}};
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= enable & ~second_valid_next;
    end
  end

  // window and byte validity
  always_comb begin
    for (int q = 0; q < CARRY; q++) begin
      window[q] = carry[q];
    end
    for (int q = 0; q < BEAT_BYTES; q++) begin
      window[CARRY+q] = head_data[8*q+:8];
    end
    continued = '1;
    for (int q = 0; q < WINDOW; q++) begin
      continued[q] = window[q][7];
    end
  end

  always_comb begin
    logic kept;
    kept = 1'b1;
    for (int i = 0; i < BEAT_BYTES; i++) begin
      kept = kept & head_keep[i];
      byte_valid[i] = kept;
    end
    beat_length[0] = ~byte_valid[0];
    for (int i = 1; i < BEAT_BYTES; i++) begin
      beat_length[i] = byte_valid[i-1] & ~byte_valid[i];
    end
    beat_length[BEAT_BYTES] = byte_valid[BEAT_BYTES-1];
    full = byte_valid[BEAT_BYTES-1];
  end

  // a short beat waits one cycle while its byte validity is registered, which holds the keep bits off the offset loop
  // any pass clears these registers because beat_done comes too late for them, and a further pass of a short beat waits again
  always_ff @(posedge clk) begin
    if (rst || search_load || !(head_valid && !full)) begin
      prepared <= 1'b0;
      prepared_valid <= '1;
      length_used <= {1'b1, {BEAT_BYTES{1'b0}}};
    end else begin
      prepared <= 1'b1;
      prepared_valid <= byte_valid;
      length_used <= beat_length;
    end
  end

  assign position_valid = {{(REACH-WINDOW){1'b0}}, prepared_valid, {CARRY{1'b1}}};

  // field length and completeness at every position
  always_comb begin
    field_fits = '0;
    for (int p = 0; p < WINDOW; p++) begin
      logic more;
      logic [VARINT_BYTES-1:0] ends;
      more = 1'b1;
      for (int k = 0; k < VARINT_BYTES; k++) begin
        if (k == VARINT_BYTES - 1) begin
          ends[k] = more;
        end else begin
          ends[k] = more & ~continued[p+1+k];
        end
        more = more & continued[p+1+k];
        field_fits[p] = field_fits[p] | (ends[k] & position_valid[p+1+k]);
      end
      field_end[p] = ends;
    end
    for (int p = 0; p < WINDOW; p++) begin
      pair_fits[p] = 1'b0;
      for (int k = 0; k < VARINT_BYTES; k++) begin
        pair_fits[p] = pair_fits[p] | (field_end[p][k] & field_fits[p+2+k]);
      end
    end
    end_reached = {position_valid[SPAN-2:0], 1'b1};
  end

  // chained field starts
  always_comb begin
    logic [SPAN-1:0] position;
    logic [REACH:0] following;
    position = {1'b0, start};
    for (int j = 0; j < FIELDS; j++) begin
      field_start[j] = position;
      following = '0;
      for (int p = 0; p < WINDOW; p++) begin
        for (int k = 0; k < VARINT_BYTES; k++) begin
          following[p+2+k] = following[p+2+k] | (position[p] & field_end[p][k]);
        end
      end
      position = following[SPAN-1:0];
    end
    for (int j = 0; j < SLOTS; j++) begin
      field_complete[j] = |(field_start[j] & field_fits[SPAN-1:0]);
    end
    stay = |(field_start[SLOTS-1][WINDOW-1:0] & pair_fits);
    reached = '0;
    for (int j = 0; j < FIELDS; j++) begin
      reached = reached | field_start[j];
    end
  end

  // tag of each slot
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      tag[j] = '0;
      for (int p = 0; p < WINDOW; p++) begin
        tag[j] = tag[j] | ({8{field_start[j][p]}} & window[p]);
      end
    end
  end

  // a start that does not fit is the first incomplete field, because every earlier start followed a complete one
  always_comb begin
    partial_start = reached & ~field_fits[SPAN-1:0] & end_reached;
    partial_valid = |(partial_start & position_valid[SPAN-1:0]);
    for (int q = 0; q <= CARRY; q++) begin
      carry_start[q] = reached[BEAT_BYTES+q] & ~field_fits[BEAT_BYTES+q];
    end
    for (int i = 0; i < CARRY; i++) begin
      carry_next[i] = '0;
      for (int n = 0; n <= BEAT_BYTES; n++) begin
        carry_next[i] = carry_next[i] | ({8{length_used[n]}} & window[n+i]);
      end
    end
  end

  always_comb begin
    for (int q = 0; q <= CARRY; q++) begin
      realigned[q] = 1'b0;
      for (int n = 0; n <= BEAT_BYTES; n++) begin
        realigned[q] = realigned[q] | (realign_length[n] & realign_start[q+n]);
      end
    end
  end

  assign search_load = head_valid & (full | prepared) & ~realign & out_ready;
  assign beat_done = search_load & ~stay;

  // offset loop
  always_ff @(posedge clk) begin
    if (rst) begin
      start <= WINDOW'(1) << CARRY;
    end else if (realign) begin
      start <= WINDOW'(realigned);
    end else if (search_load) begin
      if (stay) begin
        start <= field_start[FIELDS-1][WINDOW-1:0];
      end else if (head_last) begin
        start <= WINDOW'(1) << CARRY;
      end else begin
        start <= WINDOW'(carry_start);
      end
    end
  end

  // after a short beat the carried start moves down by the beat length one cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      realign <= 1'b0;
    end else begin
      realign <= beat_done & ~head_last & prepared;
    end
  end

  always_ff @(posedge clk) begin
    realign_start <= partial_start;
    realign_length <= length_used;
  end

  // a further pass of the same beat never reads the carry bytes, and any pass may load them
  always_ff @(posedge clk) begin
    if (search_load) begin
      carry <= carry_next;
    end
  end

  // search register, whose valid bit lvcd_ingest holds
  assign out_load = search_load;

  always_ff @(posedge clk) begin
    if (out_ready) begin
      for (int q = 0; q < WINDOW; q++) begin
        out_window[q] <= window[q];
      end
      for (int j = 0; j < SLOTS; j++) begin
        out_start[j] <= field_start[j][WINDOW-1:0];
      end
      out_tag <= tag;
      out_complete <= field_complete;
      out_last <= ~stay & head_last;
      out_truncated <= ~stay & head_last & partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      keep_error <= 1'b0;
    end else if (head_valid && (head_keep & ~byte_valid) != '0) begin
      keep_error <= 1'b1;
    end
  end

endmodule
