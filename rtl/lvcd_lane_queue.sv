module lvcd_lane_queue
  import lvcd_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [11:0]       write_pointer,
  input  logic [5:0]        fill_next,
  input  logic              word_complete,
  input  logic              word_spill,
  input  logic [255:0]      write_data,
  input  logic [255:0]      next_data,
  input  logic [31:0]       spill_mask,
  output logic              queue_room,
  output logic              queue_ready,
  output logic              shift_ready,
  input  logic [11:0]       read_pointer,
  input  logic              crossing,
  output logic [1:0][31:0]  slot_mask,
  output logic [1:0][255:0] slot_data,
  output logic [1:0][5:0]   slot_count,
  output logic              queue_busy
);

  logic [6:0]       write_word;
  logic [4:0]       fill;
  logic [6:0]       read_word;
  logic             current_slot;
  logic [6:0]       word_gap;

  logic [1:0][6:0]  assigned;
  logic [1:0]       tracking;
  logic [1:0]       at_write_word;
  logic [1:0]       after_write_word;
  logic [1:0]       copy;
  logic [1:0]       spill_load;
  logic [1:0]       need;

  logic             write;
  logic             read;
  logic             read_choice;
  logic [6:0]       read_word_choice;
  logic             ce;
  logic [5:0]       address;
  logic [255:0]     read_data;

  logic             read_pending;
  logic             read_slot;
  logic             holding;

  assign write_word = write_pointer[11:5];
  assign fill = write_pointer[4:0];
  assign read_word = read_pointer[11:5];
  assign current_slot = read_word[0];

  // registered, so it keeps room for two appends of ten bytes and no unread word is overwritten
  assign word_gap = write_word - read_word;
  assign queue_room = word_gap < 7'd63 || (word_gap == 7'd63 && fill <= 5'd11);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_ready <= 1'b1;
    end else begin
      queue_ready <= queue_room;
    end
  end

  // copy for the staging shift select, kept apart from queue_ready by having no reset
  // it equals queue_ready from the third cycle of reset on, while the staging is still held empty.
  always_ff @(posedge clk) begin
    shift_ready <= queue_room;
  end

  // slot s holds the even or odd word of the two that the decoder reads
  for (genvar s = 0; s < 2; s++) begin : gen_slot
    logic [5:0] count;

    assign count = slot_count[s];
    assign assigned[s] = (current_slot == 1'(s)) ? read_word : read_word + 7'd1;
    assign tracking[s] = count == 6'(fill);
    assign at_write_word[s] = assigned[s] == write_word;
    assign after_write_word[s] = assigned[s] == write_word + 7'd1;
    assign copy[s] = at_write_word[s] && (tracking[s] || !word_spill);
    assign spill_load[s] = after_write_word[s] && word_spill;
    assign need[s] = !at_write_word[s] && !after_write_word[s] && !count[5] && !(read_pending && read_slot == 1'(s));
  end

  // single port: a finished word is written at once, reads take the other cycles
  assign write = word_complete && copy == 2'b00;
  assign read = !write && need != 2'b00;
  assign read_choice = need[current_slot] ? current_slot : !current_slot;
  assign ce = write || read;
  assign read_word_choice = assigned[read_choice];
  assign address = write ? write_word[5:0] : read_word_choice[5:0];

  lvcd_sram_queue u_sram (
    .clk   (clk),
    .ce    (ce),
    .we    (write),
    .addr  (address),
    .wdata (write_data),
    .rdata (read_data)
  );

  // slot loads from the macro or from the packer
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_data[s] = (read_pending && read_slot == 1'(s)) ? read_data : next_data;
      if (read_pending && read_slot == 1'(s)) begin
        slot_mask[s] = '1;
      end else if (copy[s]) begin
        slot_mask[s] = ~spill_mask;
      end else if (spill_load[s]) begin
        slot_mask[s] = spill_mask;
      end else begin
        slot_mask[s] = '0;
      end
    end
  end

  // a slot count is cleared when the decoder leaves its word
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count <= '0;
      read_pending <= 1'b0;
      read_slot <= 1'b0;
      holding <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (crossing && current_slot == 1'(s)) begin
          slot_count[s] <= 6'd0;
        end else if (read_pending && read_slot == 1'(s)) begin
          slot_count[s] <= 6'd32;
        end else if (copy[s]) begin
          slot_count[s] <= word_complete ? 6'd32 : fill_next;
        end else if (spill_load[s]) begin
          slot_count[s] <= {1'b0, fill_next[4:0]};
        end
      end
      read_pending <= read;
      read_slot <= read_choice;
      holding <= write_pointer != read_pointer;
    end
  end

  // holding is a cycle late. the first cycle with unread bytes follows a cycle in which the packer took
  // items, whose credits are still out, so credit_full keeps the gate open for that cycle.
  assign queue_busy = read_pending || holding;

endmodule
