module lvcd_column_buffer
  import lvcd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       batch_open,
  input  logic [LANES-1:0]           batch_open_mask,
  output logic                       batch_free,
  output logic [LANES-1:0]           lane_in_flight,

  input  logic [LANES-1:0]           column_valid,
  input  logic [LANES-1:0][127:0]    column_data,
  input  logic [LANES-1:0][5:0]      column_word,
  output logic [LANES-1:0]           column_ready,

  output logic                       head_valid,
  output logic [LANES-1:0]           head_mask,
  output logic [LANES-1:0]           head_done,
  output logic [BATCH_BITS-1:0]      head_batch,
  output logic                       following_valid,
  output logic [LANES-1:0]           following_mask,
  input  logic                       head_pop,

  input  logic                       read_valid,
  input  logic [LANE_BITS-1:0]       read_lane,
  input  logic [5:0]                 read_word,
  output logic [127:0]               read_data,

  input  logic [LANE_BITS-1:0]       packer_lane,
  input  logic                       packer_waiting
);

  localparam int BANKS = 4;
  localparam int ENTRY_BITS = $clog2(BATCH_DEPTH);
  localparam int COUNT_BITS = $clog2(BATCH_DEPTH + 1);

  logic [BATCH_DEPTH-1:0][LANES-1:0] entry_mask;
  logic [BATCH_DEPTH-1:0][LANES-1:0] entry_done;
  logic [BATCH_DEPTH-1:0]            entry_valid;
  logic [COUNT_BITS-1:0]             count;
  logic [ENTRY_BITS-1:0]             head_entry;
  logic [ENTRY_BITS-1:0]             tail_entry;
  logic                              opening;
  logic [LANES-1:0]                  opening_mask;
  logic                              push;
  logic                              pop;

  // batch fifo, indexed by batch number modulo the depth
  // the push is registered because the ingest decides it late in the cycle. batch_free counts it.
  always_ff @(posedge clk) begin
    if (rst) begin
      opening <= 1'b0;
      opening_mask <= '0;
    end else begin
      opening <= batch_open;
      opening_mask <= batch_open_mask;
    end
  end

  assign head_entry = head_batch[ENTRY_BITS-1:0];
  assign tail_entry = head_entry + count[ENTRY_BITS-1:0];
  assign push = opening && count != COUNT_BITS'(BATCH_DEPTH);
  assign pop = head_pop && count != 0;

  always_comb begin
    for (int e = 0; e < BATCH_DEPTH; e++) begin
      logic [ENTRY_BITS-1:0] offset;
      offset = ENTRY_BITS'(e) - head_entry;
      entry_valid[e] = COUNT_BITS'(offset) < count;
    end
  end

  always_comb begin
    lane_in_flight = '0;
    for (int e = 0; e < BATCH_DEPTH; e++) begin
      if (entry_valid[e]) begin
        lane_in_flight = lane_in_flight | entry_mask[e];
      end
    end
  end

  // next state for both outcomes of the pop, which comes late from the packer
  logic [BATCH_DEPTH-1:0][LANES-1:0]     mask_next;
  logic [BATCH_DEPTH-1:0][LANES-1:0]     done_kept;
  logic [BATCH_DEPTH-1:0][LANES-1:0]     done_next;
  logic [LANES-1:0]                      finishing;
  logic [LANES-1:0]                      write_open;
  logic [LANES-1:0][ENTRY_BITS-1:0]      write_entry;
  logic [BATCH_BITS-1:0]                 head_batch_following;
  logic [1:0][COUNT_BITS-1:0]            count_after;
  logic [1:0][LANES-1:0]                 mask_after;
  logic [1:0][LANES-1:0]                 following_after;
  logic [1:0][LANES-1:0]                 done_after;
  logic [1:0][LANES-1:0]                 open_after;
  logic [1:0][LANES-1:0][ENTRY_BITS-1:0] entry_after;

  always_comb begin
    mask_next = entry_mask;
    done_kept = entry_done;
    if (push) begin
      mask_next[tail_entry] = opening_mask;
      done_kept[tail_entry] = '0;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      finishing[l] = column_ready[l] && column_word[l] == 6'(WORDS_PER_COLUMN - 1);
      for (int e = 0; e < BATCH_DEPTH; e++) begin
        done_next[e][l] = done_kept[e][l] || (finishing[l] && write_entry[l] == ENTRY_BITS'(e));
      end
    end
  end

  // write state of each lane
  // a lane is held for one cycle after the last word of a batch, which keeps its grant out of this logic
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [ENTRY_BITS-1:0] first;
      logic [ENTRY_BITS-1:0] second;
      first = head_entry + ENTRY_BITS'(p);
      second = first + 1'b1;
      count_after[p] = count + push - COUNT_BITS'(p);
      mask_after[p] = mask_next[first];
      for (int l = 0; l < LANES; l++) begin
        done_after[p][l] = done_kept[first][l] || (finishing[l] && write_entry[l] == first);
      end
      following_after[p] = mask_next[second];
      for (int l = 0; l < LANES; l++) begin
        logic older;
        logic newer;
        older = count_after[p] != 0 && mask_next[first][l] && !done_kept[first][l];
        newer = count_after[p] > 1 && mask_next[second][l] && !done_kept[second][l];
        open_after[p][l] = older || newer;
        entry_after[p][l] = older ? first : second;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      head_batch <= '0;
      head_batch_following <= BATCH_BITS'(1);
      batch_free <= 1'b0;
      entry_mask <= '0;
      entry_done <= '0;
      write_open <= '0;
      write_entry <= '0;
      head_valid <= 1'b0;
      head_mask <= '0;
      head_done <= '0;
      following_valid <= 1'b0;
      following_mask <= '0;
    end else begin
      // the packer never pops in two consecutive cycles, so the following number is always current
      if (pop) begin
        head_batch <= head_batch_following;
      end
      head_batch_following <= head_batch + 1'b1;
      count <= count_after[pop];
      batch_free <= count_after[pop] + batch_open < COUNT_BITS'(BATCH_DEPTH);
      entry_mask <= mask_next;
      entry_done <= done_next;
      write_open <= open_after[pop] & ~finishing;
      write_entry <= entry_after[pop];
      head_valid <= count_after[pop] != 0;
      head_mask <= mask_after[pop];
      head_done <= done_after[pop];
      following_valid <= count_after[pop] > 1;
      following_mask <= following_after[pop];
    end
  end

  // packer read, always granted
  // the read select is one-hot and held in one copy per 32 data bits, each its own process with
  // keep, because synthesis would otherwise merge the copies into one heavily loaded register
  localparam int READ_COPIES = 4;
  localparam int COPY_BITS = 128 / READ_COPIES;

  logic [1:0]                        read_bank;
  logic [BANKS-1:0]                  read_here;
  logic [7:0]                        read_address;
  logic [READ_COPIES-1:0][BANKS-1:0] read_choice;

  assign read_bank = {head_entry[0], read_word[0] ^ read_lane[0]};
  assign read_address = {read_lane, read_word[5:1]};

  always_comb begin
    for (int n = 0; n < BANKS; n++) begin
      read_here[n] = read_valid && read_bank == 2'(n);
    end
  end

  for (genvar c = 0; c < READ_COPIES; c++) begin : gen_read_copy
    (* keep *)
    always_ff @(posedge clk) begin
      read_choice[c] <= read_here;
    end
  end

  // the lane that the packer waits for, one cycle late
  logic [LANES-1:0] favoured;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      favoured[l] <= !rst && packer_waiting && packer_lane == LANE_BITS'(l);
    end
  end

  // one arbiter per bank, driving the macro pins directly
  logic [BANKS-1:0][LANES-1:0] bank_grant;
  logic [BANKS-1:0][127:0]     bank_data;

  for (genvar n = 0; n < BANKS; n++) begin : gen_bank
    logic [LANES-1:0] request;
    logic [LANES-1:0] selected;
    logic [LANES-1:0] grant;
    logic [7:0]       write_address;
    logic [127:0]     write_data;

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        request[l] = column_valid[l] && write_open[l]
                  && {write_entry[l][0], column_word[l][0] ^ 1'(l)} == 2'(n);
      end
    end

    lvcd_column_buffer_arbiter u_arbiter (
      .clk      (clk),
      .rst      (rst),
      .request  (request),
      .favoured (favoured),
      .blocked  (read_here[n]),
      .selected (selected),
      .grant    (grant)
    );

    always_comb begin
      write_address = '0;
      write_data = '0;
      for (int l = 0; l < LANES; l++) begin
        if (selected[l]) begin
          write_address = write_address | {LANE_BITS'(l), column_word[l][5:1]};
          write_data = write_data | column_data[l];
        end
      end
    end

    lvcd_sram_column u_sram (
      .clk   (clk),
      .ce    (read_here[n] || (|grant)),
      .we    (|grant),
      .addr  (read_here[n] ? read_address : write_address),
      .wdata (write_data),
      .rdata (bank_data[n])
    );

    assign bank_grant[n] = grant;
  end

  always_comb begin
    column_ready = '0;
    for (int n = 0; n < BANKS; n++) begin
      column_ready = column_ready | bank_grant[n];
    end
  end

  always_comb begin
    for (int c = 0; c < READ_COPIES; c++) begin
      read_data[COPY_BITS*c+:COPY_BITS] = '0;
      for (int n = 0; n < BANKS; n++) begin
        if (read_choice[c][n]) begin
          read_data[COPY_BITS*c+:COPY_BITS] = read_data[COPY_BITS*c+:COPY_BITS] | bank_data[n][COPY_BITS*c+:COPY_BITS];
        end
      end
    end
  end

endmodule
