`timescale 1ns / 1ps

module lvcd_tb;

  import lvcd_pkg::*;

  localparam int DEPTH = 8192;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int MAX_CYCLES = 4000000;
  localparam int POLL_LIMIT = 600;
  localparam int MAX_ERRORS = 8;
  localparam int LATENCY_BOUND = 20;
  localparam int BANKS = 4;
  localparam real PCLK_PERIOD_NS = 10.006;
  localparam int SAMPLE_MIN_AGE_PCLK = 2;
  localparam real HISTORY_NS = 1000.0;

  // program operations, as tests/cases/gen_cases.py writes them
  localparam logic [7:0] OP_HEADER = 8'h00;
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_SOURCE = 8'h03;
  localparam logic [7:0] OP_SINK = 8'h04;
  localparam logic [7:0] OP_WAIT_CLK = 8'h05;
  localparam logic [7:0] OP_WAIT_PCLK = 8'h06;
  localparam logic [7:0] OP_DRAIN = 8'h07;
  localparam logic [7:0] OP_MARK_STALL = 8'h08;
  localparam logic [7:0] OP_EXPECT_STALL = 8'h09;
  localparam logic [7:0] OP_EXPECT_NO_INPUT = 8'h0A;
  localparam logic [7:0] OP_EXPECT_PACE = 8'h0B;
  localparam logic [7:0] OP_LATENCY_BOUND = 8'h0C;
  localparam logic [7:0] OP_APB_WRITE = 8'h10;
  localparam logic [7:0] OP_APB_READ = 8'h11;
  localparam logic [7:0] OP_WAIT_ROWS = 8'h12;
  localparam logic [7:0] OP_COMMIT = 8'h13;
  localparam logic [7:0] OP_CHECK = 8'h14;
  localparam logic [7:0] OP_WAIT_COMMIT = 8'h15;
  localparam logic [7:0] OP_SAMPLE_READS = 8'h18;
  localparam logic [7:0] OP_COUNT_GATES = 8'h19;
  localparam logic [7:0] OP_CORE_RESET = 8'h20;
  localparam logic [7:0] OP_APB_RESET = 8'h21;
  localparam logic [7:0] OP_WAIT_RESETS = 8'h22;
  localparam logic [7:0] OP_TIMED_COMMIT = 8'h1D;
  localparam logic [7:0] OP_COMMIT_CORE_RESET = 8'h23;
  localparam logic [7:0] OP_EXPECT_GATES = 8'h0E;
  localparam logic [7:0] OP_EXPECT_ROTATION = 8'h0F;
  localparam logic [7:0] OP_MARK_READ_BACKS = 8'h1A;
  localparam logic [7:0] OP_EXPECT_READ_BACKS = 8'h1B;
  localparam logic [7:0] OP_REPEAT = 8'h30;
  localparam logic [7:0] OP_END = 8'h3F;

  localparam logic [7:0] FLAG_NOSYNC = 8'h01;
  localparam logic [7:0] FLAG_FORK = 8'h02;

  localparam logic [7:0] HEADER_RATE = 8'h01;
  localparam logic [7:0] HEADER_LATENCY = 8'h02;

  localparam logic [7:0] EXPECT_BEAT = 8'h01;
  localparam logic [7:0] EXPECT_SEGMENT_END = 8'h02;
  localparam logic [7:0] EXPECT_REPEAT = 8'h03;
  localparam logic [7:0] EXPECT_END = 8'h3F;

  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_ROWS = 12'h008;
  localparam logic [11:0] ADDRESS_BATCHES = 12'h00C;
  localparam logic [11:0] ADDRESS_DROPPED = 12'h010;

  localparam int CORE_RESET_LENGTH = 8;
  localparam int APB_RESET_LENGTH = 4;

  localparam int APB_IDLE = 0;
  localparam int APB_SETUP = 1;
  localparam int APB_ACCESS = 2;
  localparam int APB_COMPLETE = 3;

  // ports
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         scan_en;
  logic         test_mode;
  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;

  lvcd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // vectors
  logic [159:0] program_memory [DEPTH];
  logic [159:0] expect_memory [DEPTH];
  string test_name;
  string stem;
  int seed;
  int header_lanes;
  logic [7:0] header_flags;

  // run state
  int errors;
  int cycle;
  int pclk_cycle;
  int progress_cycle;
  real period_ns;
  bit finished;

  // core reset control
  bit core_reset_armed;
  bit core_reset_active;
  bit core_reset_power_on;
  int core_reset_delay;
  int core_reset_length;
  int core_reset_low;
  int core_since_release;
  int program_segment;
  int active_segment;
  int segments;

  // apb reset control
  bit apb_reset_armed;
  bit apb_reset_active;
  int apb_reset_delay;
  int apb_reset_length;
  int apb_reset_low;
  int apb_since_release;

  // row stream source
  logic [159:0] source_queue [$];
  int source_segment_queue [$];
  bit source_busy;
  bit source_mark;
  int source_percent;
  int beats_in;
  int bytes_in;
  int stall_cycles;

  // column stream sink and checker
  int sink_percent;
  int sink_hold;
  bit checker_enabled;
  int expect_pointer;
  bit expect_loop_active;
  int expect_loop_left;
  int expect_batch_offset;
  int segment_beats;
  int batch_start;
  int current_batch;
  int beats_out;
  int batches_checked;
  int batch_first_cycle [int];
  bit previous_stalled;
  logic [127:0] previous_data;
  logic [15:0] previous_user;
  logic previous_last;

  // column bank write order
  int bank_last_lane [BANKS];
  int unsigned bank_writes_seen [BANKS];
  bit [BANKS-1:0] rotation_armed;
  logic [LANES-1:0] rotation_lanes;

  // queue words read back at the macro edge after their write
  int unsigned queue_accesses_seen [LANES];
  bit queue_last_write [LANES];
  int unsigned queue_last_edge [LANES];
  logic [5:0] queue_last_address [LANES];
  int read_backs [LANES];

  // latency and rate figures
  bit latency_armed;
  int latency_mark_cycle;
  int latency_count;
  int latency_max;
  int latency_bound;
  int latency_limit;
  bit rate_started;
  bit rate_done;
  int rate_start_cycle;
  int rate_end_cycle;
  int rate_bytes_base;
  int rate_bytes_end;
  int rate_beats;

  // apb master
  int apb_state;
  bit apb_request;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  bit apb_done;
  bit apb_aborted;
  logic [31:0] apb_result_data;
  logic apb_result_error;
  int apb_wait_cycles;
  real apb_setup_time;

  // rows opened at the row stream, the ceiling for the age of every ROWS sample
  int rows_opened;
  bit field_open;
  bit field_first;
  int field_bytes;
  real opened_time [$];
  int opened_count [$];
  real sample_check_from;

  // interpreter
  int pc;
  bit loop_active;
  int loop_left;
  int loop_index;

  // clocks
  initial begin
    period_ns = 1.0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk = 1'b0;
    #(0.25 * period_ns);
    forever begin
      #(0.5 * period_ns);
      clk = ~clk;
    end
  end

  // pclk runs 0.06% slow so that its phase against clk drifts through every value during a run
  initial begin
    pclk = 1'b0;
    #2.718;
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  task automatic fail(input string reason);
    if (!finished) begin
      $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle);
      errors++;
      if (errors >= MAX_ERRORS) begin
        finish_run();
      end
    end
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1;
      $display("SUMMARY test=%s seed=%0d beats_in=%0d beats_out=%0d batches_checked=%0d segments=%0d cycles=%0d",
               test_name, seed, beats_in, beats_out, batches_checked, segments, cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      end
      $finish;
    end
  endtask

  function automatic int keep_bytes(input logic [15:0] keep);
    int count;
    count = 0;
    while (count < 16 && keep[count]) begin
      count++;
    end
    return count;
  endfunction

  // expected column stream walk, with repeated blocks
  task automatic expect_resolve();
    logic [159:0] entry;
    while (1) begin
      entry = expect_memory[expect_pointer];
      if (entry[159:152] != EXPECT_REPEAT) begin
        break;
      end
      if (!expect_loop_active) begin
        expect_loop_active = 1;
        expect_loop_left = int'(entry[31:0]) - 1;
      end
      if (expect_loop_left > 0) begin
        expect_loop_left--;
        expect_batch_offset += int'(entry[63:32]);
        expect_pointer -= int'(entry[143:128]);
      end else begin
        expect_loop_active = 0;
        expect_batch_offset = 0;
        expect_pointer++;
      end
    end
  endtask

  task automatic expect_next_segment();
    logic [159:0] entry;
    while (1) begin
      expect_resolve();
      entry = expect_memory[expect_pointer];
      if (entry[159:152] == EXPECT_END) begin
        fail("core reset without a following segment in the expected stream");
        break;
      end
      expect_pointer++;
      if (entry[159:152] == EXPECT_SEGMENT_END) begin
        break;
      end
    end
    segment_beats = 0;
    current_batch = -1;
    batch_first_cycle.delete();
    segments++;
  endtask

  // batch close: the first beat of the batch's highest column. The packer starts a column only when
  // its lane has written all 64 words and sends columns in ascending lane order, and the half stays
  // unreleased until its last word is read, so every word of the batch must be in its macro now.
  task automatic check_batch_memory(input int first, input int close, input int batch);
    logic [159:0] entry;
    int lane;
    int word;
    int macro;
    int address;
    int mismatches;
    mismatches = 0;
    for (int index = first; index < close + WORDS_PER_COLUMN; index++) begin
      entry = expect_memory[index];
      lane = int'(entry[131:128]);
      word = (index - first) % WORDS_PER_COLUMN;
      macro = 2 * (batch % 2) + (word + lane) % 2;
      address = 32 * lane + word / 2;
      if (lvcd_mem_pkg::column_mem[macro][address] !== entry[127:0]) begin
        if (mismatches == 0) begin
          fail($sformatf("batch %0d lane %0d word %0d: macro %0d address %0d holds %h, expected %h",
                         batch, lane, word, macro, address, lvcd_mem_pkg::column_mem[macro][address],
                         entry[127:0]));
        end
        mismatches++;
      end
    end
    if (mismatches > 1) begin
      fail($sformatf("batch %0d: %0d column buffer words differ", batch, mismatches));
    end
    batches_checked++;
  endtask

  task automatic check_output_beat();
    logic [159:0] entry;
    logic [15:0] user;
    int batch;
    expect_resolve();
    entry = expect_memory[expect_pointer];
    if (entry[159:152] != EXPECT_BEAT) begin
      fail($sformatf("unexpected column beat tuser %h data %h after %0d beats of the segment",
                     m_axis_tuser, m_axis_tdata, segment_beats));
      return;
    end
    batch = (int'(entry[143:132]) + expect_batch_offset) % 4096;
    user = {batch[11:0], entry[131:128]};
    if (m_axis_tdata !== entry[127:0] || m_axis_tuser !== user || m_axis_tlast !== entry[145]) begin
      fail($sformatf("column beat %0d of the segment (batch %0d lane %0d word %0d): got tuser %h tlast %b data %h, expected tuser %h tlast %b data %h",
                     segment_beats, batch, entry[131:128], (expect_pointer - batch_start) % WORDS_PER_COLUMN,
                     m_axis_tuser, m_axis_tlast, m_axis_tdata, user, entry[145], entry[127:0]));
    end
    if (batch != current_batch) begin
      current_batch = batch;
      batch_start = expect_pointer;
      batch_first_cycle[batch] = cycle;
    end
    if (entry[144]) begin
      check_batch_memory(batch_start, expect_pointer, batch);
    end
    if (latency_armed) begin
      latency_armed = 0;
      latency_count++;
      if (cycle - latency_mark_cycle > latency_max) begin
        latency_max = cycle - latency_mark_cycle;
      end
      $display("latency of batch %0d: %0d cycles", batch, cycle - latency_mark_cycle);
      if (cycle - latency_mark_cycle > latency_limit) begin
        fail($sformatf("latency of batch %0d is %0d cycles, above the bound of %0d", batch,
                       cycle - latency_mark_cycle, latency_limit));
      end
    end
    segment_beats++;
    expect_pointer++;
  endtask

  // round robin from the lane after the last one written, lane 0 first after a reset
  function automatic int rotation_winner(input int last, input logic [LANES-1:0] lanes);
    for (int step = 1; step <= LANES; step++) begin
      if (lanes[(last + step) % LANES]) begin
        return (last + step) % LANES;
      end
    end
    return -1;
  endfunction

  // each bank takes at most one write a cycle, so the count and the last address give every writer
  task automatic watch_banks();
    int lane;
    int expected;
    logic [LANES-1:0] lanes;
    for (int n = 0; n < BANKS; n++) begin
      if (core_reset_active) begin
        bank_last_lane[n] = LANES - 1;
        bank_writes_seen[n] = lvcd_mem_pkg::column_writes[n];
        rotation_armed[n] = 0;
      end else if (lvcd_mem_pkg::column_writes[n] != bank_writes_seen[n]) begin
        lane = int'(lvcd_mem_pkg::column_write_address[n][7:5]);
        if (rotation_armed[n]) begin
          rotation_armed[n] = 0;
          for (int l = 0; l < LANES; l++) begin
            lanes[l] = rotation_lanes[l] && l % 2 == n % 2;
          end
          expected = rotation_winner(bank_last_lane[n], lanes);
          if (lane != expected) begin
            fail($sformatf("bank %0d: lane %0d written first after the release, round robin from lane %0d gives lane %0d",
                           n, lane, bank_last_lane[n], expected));
          end
        end
        bank_last_lane[n] = lane;
        bank_writes_seen[n] = lvcd_mem_pkg::column_writes[n];
      end
    end
  endtask

  // A word read back at the macro edge after its write was wanted by the decoder's ring as it completed.
  // That is the catch-up case, a ring half freed while its word was still being filled and whose next
  // append spills, but also a half freed at the write edge itself. The pins cannot tell the two apart,
  // so the count is the sum of both.
  task automatic watch_queues();
    for (int l = 0; l < LANES; l++) begin
      if (core_reset_active) begin
        queue_accesses_seen[l] = lvcd_mem_pkg::queue_accesses[l];
        queue_last_write[l] = 0;
      end else if (lvcd_mem_pkg::queue_accesses[l] != queue_accesses_seen[l]) begin
        if (lvcd_mem_pkg::queue_accesses[l] - queue_accesses_seen[l] > 1) begin
          fail($sformatf("lane %0d: %0d queue macro accesses in one cycle", l,
                         lvcd_mem_pkg::queue_accesses[l] - queue_accesses_seen[l]));
        end
        if (!lvcd_mem_pkg::queue_access_write[l] && queue_last_write[l] &&
            lvcd_mem_pkg::queue_access_address[l] == queue_last_address[l] &&
            lvcd_mem_pkg::queue_access_edge[l] == queue_last_edge[l] + 1) begin
          read_backs[l]++;
        end
        queue_last_write[l] = lvcd_mem_pkg::queue_access_write[l];
        queue_last_edge[l] = lvcd_mem_pkg::queue_access_edge[l];
        queue_last_address[l] = lvcd_mem_pkg::queue_access_address[l];
        queue_accesses_seen[l] = lvcd_mem_pkg::queue_accesses[l];
      end
    end
  endtask

  // a row opens with a complete field whose tag has bit 7 set, so the core can have completed no more rows
  task automatic count_openings(input logic [127:0] data, input int bytes, input logic last, input real fire_time);
    logic [7:0] value;
    for (int i = 0; i < bytes; i++) begin
      value = data[8*i +: 8];
      if (!field_open) begin
        field_open = 1;
        field_first = value[7];
        field_bytes = 0;
      end else begin
        field_bytes++;
        if (!value[7] || field_bytes == VARINT_BYTES) begin
          field_open = 0;
          if (field_first) begin
            rows_opened++;
          end
        end
      end
    end
    if (last) begin
      field_open = 0;
    end
    while (opened_time.size() > 1 && opened_time[1] < fire_time - HISTORY_NS) begin
      void'(opened_time.pop_front());
      void'(opened_count.pop_front());
    end
    opened_time.push_back(fire_time);
    opened_count.push_back(rows_opened);
  endtask

  function automatic int opened_before(input real limit);
    int count;
    count = opened_count[0];
    for (int i = 1; i < opened_time.size() && opened_time[i] <= limit; i++) begin
      count = opened_count[i];
    end
    return count;
  endfunction

  task automatic source_load();
    logic [159:0] entry;
    while (1) begin
      if (source_queue.size() == 0) begin
        break;
      end
      if (source_segment_queue[0] < active_segment) begin
        void'(source_queue.pop_front());
        void'(source_segment_queue.pop_front());
        continue;
      end
      if (source_segment_queue[0] > active_segment) begin
        break;
      end
      entry = source_queue[0];
      if (entry[159:152] == OP_SOURCE) begin
        source_percent = int'(entry[7:0]);
        void'(source_queue.pop_front());
        void'(source_segment_queue.pop_front());
        continue;
      end
      if ($urandom_range(99) < source_percent) begin
        void'(source_queue.pop_front());
        void'(source_segment_queue.pop_front());
        s_axis_tdata = entry[127:0];
        s_axis_tkeep = entry[143:128];
        s_axis_tlast = entry[144];
        source_mark = entry[145];
        source_busy = 1;
      end
      break;
    end
  endtask

  // core clock domain: reset, source, sink and checks. Everything is driven and sampled at the
  // falling edge, so the values seen here are the ones the next rising edge takes.
  always @(negedge clk) begin
    bit in_fire;
    bit out_fire;
    int fired_bytes;
    if (!finished) begin
      cycle++;
      in_fire = 0;
      out_fire = 0;
      fired_bytes = 0;

      // core reset
      if (core_reset_armed) begin
        if (core_reset_delay > 0) begin
          core_reset_delay--;
        end else begin
          rst_n = 1'b0;
          core_reset_armed = 0;
          core_reset_active = 1;
          core_reset_low = 0;
          active_segment++;
          source_busy = 0;
          rows_opened = 0;
          field_open = 0;
          opened_time = '{$realtime};
          opened_count = '{0};
          sample_check_from = $realtime + 18 * PCLK_PERIOD_NS;
        end
      end else if (core_reset_active) begin
        core_reset_low++;
        if (core_reset_low >= 4 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
          fail($sformatf("core in reset for %0d cycles: s_axis_tready %b m_axis_tvalid %b",
                         core_reset_low, s_axis_tready, m_axis_tvalid));
        end
        // at power-on the core leaves reset only with the apb domain, so that no register of either
        // domain is still at its power-up value when the other starts
        if (core_reset_low >= core_reset_length && !(core_reset_power_on && apb_reset_active)) begin
          rst_n = 1'b1;
          core_reset_active = 0;
          core_since_release = 0;
          if (core_reset_power_on) begin
            core_reset_power_on = 0;
            checker_enabled = 1;
          end else begin
            expect_next_segment();
          end
        end
      end else if (core_since_release < 4) begin
        core_since_release++;
        if (core_since_release == 1 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
          fail($sformatf("core reset synchronizer still active: s_axis_tready %b m_axis_tvalid %b",
                         s_axis_tready, m_axis_tvalid));
        end
      end

      watch_banks();
      watch_queues();

      // row stream source
      if (core_reset_active) begin
        source_busy = 0;
      end else if (!source_busy) begin
        source_load();
      end
      s_axis_tvalid = source_busy;
      if (source_busy) begin
        if (s_axis_tready === 1'b1) begin
          in_fire = 1;
        end else begin
          stall_cycles++;
        end
      end
      if (in_fire) begin
        fired_bytes = keep_bytes(s_axis_tkeep);
        count_openings(s_axis_tdata, fired_bytes, s_axis_tlast, $realtime + 0.5 * period_ns);
        beats_in++;
        bytes_in += fired_bytes;
        progress_cycle = cycle;
        source_busy = 0;
        if (source_mark) begin
          source_mark = 0;
          latency_mark_cycle = cycle;
          latency_limit = latency_bound;
          latency_bound = LATENCY_BOUND;
          if (m_axis_tvalid !== 1'b0 || sink_percent != 100 || sink_hold != 0) begin
            fail("latency mark while the column stream is busy or not ready");
          end else begin
            latency_armed = 1;
          end
        end
      end

      // column stream sink
      if (sink_hold > 0) begin
        sink_hold--;
        m_axis_tready = 1'b0;
      end else begin
        m_axis_tready = ($urandom_range(99) < sink_percent);
      end
      if (checker_enabled && !core_reset_active && core_since_release > 1 && previous_stalled) begin
        if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== previous_data || m_axis_tuser !== previous_user
            || m_axis_tlast !== previous_last) begin
          fail("column beat changed or withdrawn before its handshake");
        end
      end
      out_fire = m_axis_tvalid === 1'b1 && m_axis_tready;
      previous_stalled = m_axis_tvalid === 1'b1 && !m_axis_tready;
      previous_data = m_axis_tdata;
      previous_user = m_axis_tuser;
      previous_last = m_axis_tlast;
      if (out_fire && checker_enabled) begin
        beats_out++;
        progress_cycle = cycle;
        check_output_beat();

        // rate window from the first output beat of batch 2 to the last of batch 7
        if ((header_flags & HEADER_RATE) != 0) begin
          if (current_batch == 2 && !rate_started) begin
            rate_started = 1;
            rate_start_cycle = cycle;
            rate_bytes_base = bytes_in - fired_bytes;
          end
          if (current_batch >= 2 && current_batch <= 7) begin
            rate_beats++;
          end
          if (current_batch == 7) begin
            rate_done = 1;
            rate_end_cycle = cycle;
            rate_bytes_end = bytes_in;
          end
        end
      end

      if (cycle - progress_cycle > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: no transfer for %0d cycles", WATCHDOG_CYCLES));
        finish_run();
      end
      if (cycle > MAX_CYCLES) begin
        fail("run exceeds its cycle limit");
        finish_run();
      end
    end
  end

  // apb clock domain: reset and master
  // a pclk that powers up at 1 falls at time 0. That edge ends no cycle, so it must not shorten the power-on reset.
  always @(negedge pclk) begin
    if (!finished && $realtime > 0) begin
      pclk_cycle++;

      // apb reset
      if (apb_reset_armed) begin
        if (apb_reset_delay > 0) begin
          apb_reset_delay--;
        end else begin
          presetn = 1'b0;
          apb_reset_armed = 0;
          apb_reset_active = 1;
          apb_reset_low = 0;
          if (apb_state != APB_IDLE) begin
            apb_aborted = 1;
            apb_done = 1;
          end
          apb_state = APB_IDLE;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
        end
      end else if (apb_reset_active) begin
        apb_reset_low++;
        if (apb_reset_low >= 4 && apb_pready !== 1'b0) begin
          fail($sformatf("apb in reset for %0d cycles: apb_pready %b", apb_reset_low, apb_pready));
        end
        if (apb_reset_low >= apb_reset_length) begin
          presetn = 1'b1;
          apb_reset_active = 0;
          apb_since_release = 0;
        end
      end else if (apb_since_release < 4) begin
        apb_since_release++;
        if (apb_since_release == 1 && apb_pready !== 1'b0) begin
          fail("apb reset synchronizer still active but apb_pready is high");
        end
      end

      // apb master
      if (!apb_reset_active && !apb_reset_armed) begin
        if (apb_state == APB_COMPLETE) begin
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          apb_done = 1;
          progress_cycle = cycle;
          apb_state = APB_IDLE;
        end
        if (apb_state == APB_ACCESS) begin
          apb_wait_cycles++;
          if (apb_wait_cycles > 64) begin
            fail("apb_pready low for 64 cycles outside reset");
            apb_wait_cycles = 0;
          end
        end
        if (apb_state == APB_SETUP) begin
          apb_penable = 1'b1;
          apb_state = APB_ACCESS;
          apb_wait_cycles = 0;
        end
        if (apb_state == APB_ACCESS && apb_pready === 1'b1) begin
          apb_result_data = apb_prdata;
          apb_result_error = apb_pslverr;
          apb_state = APB_COMPLETE;
        end
        if (apb_state == APB_IDLE && apb_request) begin
          apb_request = 0;
          apb_paddr = apb_request_address;
          apb_pwrite = apb_request_write;
          apb_pwdata = apb_request_data;
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_state = APB_SETUP;
        end
      end
    end
  end

  always @(posedge pclk) begin
    if (apb_psel === 1'b1 && apb_penable === 1'b0) begin
      apb_setup_time = $realtime;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int limit;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_done = 0;
    apb_aborted = 0;
    apb_request = 1;
    wait (apb_done);
    apb_done = 0;
    if (apb_aborted) begin
      fail($sformatf("apb transfer to %h cut by an apb reset", address));
    end
    read_data = apb_result_data;
    error = apb_result_error;

    // the core keeps its snapshot from the request until the acknowledge has passed the synchronizer in
    // pclk, so the sample that a read returns was taken at least two pclk cycles before its setup phase
    if (!write && address == ADDRESS_ROWS && error === 1'b0 && apb_setup_time >= sample_check_from) begin
      limit = opened_before(apb_setup_time - SAMPLE_MIN_AGE_PCLK * PCLK_PERIOD_NS);
      if (read_data > limit) begin
        fail($sformatf("ROWS reads %0d at %0.3f ns, but only %0d rows had opened %0d pclk cycles before",
                       read_data, apb_setup_time, limit, SAMPLE_MIN_AGE_PCLK));
      end
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit error_expected);
    logic [31:0] read_data;
    logic error;
    apb_transfer(1, address, data, read_data, error);
    if (error !== error_expected) begin
      fail($sformatf("apb write %h to %h: pslverr %b, expected %b", data, address, error, error_expected));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(0, address, 32'h0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("apb read of %h: unexpected pslverr", address));
    end
  endtask

  task automatic wait_source_idle();
    while (source_queue.size() != 0 || source_busy) begin
      @(negedge clk);
    end
  endtask

  task automatic poll_rows(input logic [31:0] target);
    logic [31:0] value;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      apb_read(ADDRESS_ROWS, value);
      if (value == target) begin
        return;
      end
      if (value > target) begin
        fail($sformatf("ROWS reads %0d, beyond the %0d rows sent", value, target));
        return;
      end
      repeat (2) @(negedge pclk);
    end
    fail($sformatf("ROWS stays below %0d", target));
  endtask

  task automatic poll_commit();
    logic [31:0] value;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      apb_read(ADDRESS_STATUS, value);
      if (value[0] == 1'b0) begin
        return;
      end
      repeat (2) @(negedge pclk);
    end
    fail("COMMIT_PENDING stays set");
  endtask

  function automatic int pclk_edges_since(input real edge_time);
    return $rtoi((apb_setup_time - edge_time) / PCLK_PERIOD_NS + 0.5);
  endfunction

  // A read whose setup phase ends at the k-th pclk edge after the write returns the state that edge k - 1
  // left, so the first read ends its setup phase at edge bound + 1, or at edge 8 after a second write.
  task automatic timed_commit(input logic [31:0] data, input int bound, input int limit, input bit again,
                              input logic [31:0] again_data);
    logic [31:0] value;
    real written;
    int edges;
    int first;
    string state;
    apb_write(ADDRESS_CTRL, data, 0);
    written = apb_setup_time;
    first = bound + 1;

    // The second write ends its setup phase at the 5th pclk edge, where COMMIT_PENDING is still 1 and the
    // acknowledge is already synchronized or arrives. An earlier commit write would merge into the pending
    // request and go unseen, while one taken here waits for the acknowledge to fall and is raised again.
    if (again) begin
      while ($realtime < written + 3.5 * PCLK_PERIOD_NS) begin
        @(posedge pclk);
      end
      apb_write(ADDRESS_CTRL, again_data, 0);
      edges = pclk_edges_since(written);
      if (edges != 5) begin
        fail($sformatf("second CTRL write ends its setup phase %0d pclk edges after the commit write, not 5", edges));
        return;
      end
      first = edges + 3;
    end

    while ($realtime < written + (first - 1.5) * PCLK_PERIOD_NS) begin
      @(posedge pclk);
    end
    apb_read(ADDRESS_STATUS, value);
    edges = pclk_edges_since(written);
    if (edges != first) begin
      fail($sformatf("STATUS read after a commit write ends its setup phase %0d pclk edges after the write, not %0d",
                     edges, first));
      return;
    end
    while (value[0] !== 1'b0 && edges <= limit) begin
      apb_read(ADDRESS_STATUS, value);
      edges = pclk_edges_since(written);
    end
    if (edges > first) begin
      state = "still set";
      if (value[0] === 1'b0) begin
        state = "clear";
      end
      fail($sformatf("COMMIT_PENDING not clear within %0d pclk cycles of the commit write, %s after %0d", first - 1,
                     state, edges - 1));
    end
  endtask

  task automatic check_counters(input logic [159:0] entry);
    logic [31:0] rows;
    logic [31:0] batches;
    logic [31:0] dropped;
    logic [31:0] status;
    logic [3:0] status_expected;

    // samples are at most 16 pclk cycles old
    repeat (24) @(negedge pclk);
    apb_read(ADDRESS_ROWS, rows);
    apb_read(ADDRESS_BATCHES, batches);
    apb_read(ADDRESS_DROPPED, dropped);
    apb_read(ADDRESS_STATUS, status);
    status_expected = {entry[97], entry[96], 1'b0, entry[98]};
    if (rows != entry[31:0]) begin
      fail($sformatf("ROWS %0d, expected %0d", rows, entry[31:0]));
    end
    if (dropped != entry[63:32]) begin
      fail($sformatf("DROPPED %0d, expected %0d", dropped, entry[63:32]));
    end
    if (batches < entry[79:64] || batches > entry[95:80]) begin
      fail($sformatf("BATCHES %0d, expected %0d to %0d", batches, entry[79:64], entry[95:80]));
    end
    if (status[3:0] != status_expected) begin
      fail($sformatf("STATUS %b, expected %b", status[3:0], status_expected));
    end
  endtask

  task automatic execute(input logic [159:0] entry);
    logic [7:0] op;
    logic [7:0] flags;
    logic [31:0] value;
    logic [31:0] base;
    int target;
    op = entry[159:152];
    flags = entry[151:144];
    if ((flags & FLAG_NOSYNC) == 0) begin
      wait_source_idle();
    end
    case (op)
      OP_SINK: begin
        sink_percent = int'(entry[7:0]);
        sink_hold = int'(entry[63:32]);
      end
      OP_WAIT_CLK: begin
        repeat (int'(entry[31:0])) @(negedge clk);
      end
      OP_WAIT_PCLK: begin
        repeat (int'(entry[31:0])) @(negedge pclk);
      end
      OP_DRAIN: begin
        target = int'(entry[31:0]);
        while (segment_beats < target && !finished) begin
          @(negedge clk);
        end
        repeat (64) @(negedge clk);
      end
      OP_MARK_STALL: begin
        stall_cycles = 0;
      end
      OP_EXPECT_STALL: begin
        if (stall_cycles < int'(entry[31:0])) begin
          fail($sformatf("row stream held for only %0d cycles, expected at least %0d", stall_cycles, entry[31:0]));
        end
      end
      OP_EXPECT_NO_INPUT: begin
        repeat (12) @(negedge clk);
        target = beats_in;
        repeat (int'(entry[31:0])) @(negedge clk);
        if (beats_in != target) begin
          fail($sformatf("%0d row beats taken while ENABLE is clear", beats_in - target));
        end
        if (!source_busy) begin
          fail("no row beat offered while ENABLE is clear");
        end
      end
      OP_EXPECT_PACE: begin
        int first;
        int last;
        first = int'(entry[15:0]);
        last = int'(entry[31:16]);
        while (!batch_first_cycle.exists(last) && !finished) begin
          @(negedge clk);
        end
        if (!batch_first_cycle.exists(first)) begin
          fail($sformatf("pace check from batch %0d, which was not seen", first));
        end else if (batch_first_cycle[last] - batch_first_cycle[first] > int'(entry[63:32])) begin
          fail($sformatf("batches %0d to %0d start %0d cycles apart, at most %0d expected", first, last,
                         batch_first_cycle[last] - batch_first_cycle[first], entry[63:32]));
        end
      end
      OP_EXPECT_GATES: begin
        int unsigned clocks [LANES];
        for (int l = 0; l < LANES; l++) begin
          clocks[l] = lvcd_mem_pkg::queue_clocks[l];
        end
        repeat (int'(entry[31:0])) @(negedge clk);
        for (int l = 0; l < LANES; l++) begin
          if (entry[32 + l] && lvcd_mem_pkg::queue_clocks[l] != clocks[l]) begin
            fail($sformatf("lane %0d: %0d clock edges at its queue macro in %0d idle cycles", l,
                           lvcd_mem_pkg::queue_clocks[l] - clocks[l], entry[31:0]));
          end
        end
      end
      OP_EXPECT_ROTATION: begin
        // the first write on each bank of the half after the release, with every listed lane waiting
        if (sink_hold == 0) begin
          fail("round-robin check armed after the column stream was released");
        end
        rotation_lanes = entry[LANES-1:0];
        for (int n = 0; n < BANKS; n++) begin
          for (int l = 0; l < LANES; l++) begin
            if (n / 2 == int'(entry[32]) && l % 2 == n % 2 && rotation_lanes[l]) begin
              rotation_armed[n] = 1;
            end
          end
        end
      end
      OP_LATENCY_BOUND: begin
        // a case may be held tighter than the specification's bound, never looser
        if (int'(entry[31:0]) > LATENCY_BOUND) begin
          fail($sformatf("latency bound of %0d cycles asked for, above the bound of %0d", entry[31:0], LATENCY_BOUND));
        end
        latency_bound = int'(entry[31:0]);
      end
      OP_APB_WRITE: begin
        apb_write(entry[43:32], entry[31:0], entry[64]);
      end
      OP_APB_READ: begin
        logic error;
        apb_transfer(0, entry[43:32], 32'h0, value, error);
        if (error !== entry[96]) begin
          fail($sformatf("apb read of %h: pslverr %b, expected %b", entry[43:32], error, entry[96]));
        end
        if ((value & entry[95:64]) !== (entry[31:0] & entry[95:64])) begin
          fail($sformatf("apb read of %h: %h, expected %h under mask %h", entry[43:32], value, entry[31:0],
                         entry[95:64]));
        end
      end
      OP_WAIT_ROWS: begin
        poll_rows(entry[31:0]);
      end
      OP_COMMIT: begin
        apb_write(ADDRESS_CTRL, 32'h3, 0);
        if (entry[0]) begin
          poll_commit();
        end
      end
      OP_WAIT_COMMIT: begin
        poll_commit();
      end
      OP_TIMED_COMMIT: begin
        timed_commit(entry[31:0], int'(entry[47:32]), int'(entry[63:48]), entry[96], entry[95:64]);
      end
      OP_COUNT_GATES: begin
        int unsigned clocks [LANES];
        for (int l = 0; l < LANES; l++) begin
          clocks[l] = lvcd_mem_pkg::queue_clocks[l];
        end
        repeat (int'(entry[31:0])) @(negedge clk);
        for (int l = 0; l < LANES; l++) begin
          if (entry[32 + l] && lvcd_mem_pkg::queue_clocks[l] - clocks[l] != entry[95:64]) begin
            fail($sformatf("lane %0d: %0d clock edges at its queue macro in %0d cycles, expected %0d", l,
                           lvcd_mem_pkg::queue_clocks[l] - clocks[l], entry[31:0], entry[95:64]));
          end
        end
      end
      OP_MARK_READ_BACKS: begin
        for (int l = 0; l < LANES; l++) begin
          read_backs[l] = 0;
        end
      end
      OP_EXPECT_READ_BACKS: begin
        for (int l = 0; l < LANES; l++) begin
          if (entry[32 + l]) begin
            $display("catch-up read-backs of lane %0d: %0d", l, read_backs[l]);
            if (read_backs[l] < int'(entry[31:0])) begin
              fail($sformatf("lane %0d: catch-up case not reached, %0d queue words read back at the edge after their write, at least %0d expected",
                             l, read_backs[l], entry[31:0]));
            end
          end
        end
      end
      OP_SAMPLE_READS: begin
        logic [31:0] previous;
        int changes;
        changes = 0;
        previous = 32'h0;
        for (int n = 0; n < int'(entry[31:0]); n++) begin
          apb_read(ADDRESS_ROWS, value);
          if (n > 0 && value != previous) begin
            changes++;
          end
          previous = value;
        end
        if (changes < int'(entry[31:0]) / 4) begin
          fail($sformatf("ROWS changed only %0d times in %0d reads during traffic", changes, entry[31:0]));
        end
      end
      OP_CHECK: begin
        check_counters(entry);
      end
      OP_CORE_RESET: begin
        if (core_reset_armed || core_reset_active) begin
          fail("core reset requested while one is in progress");
        end
        base = entry[63:32] + entry[95:64] * loop_index;
        program_segment++;
        core_reset_length = int'(entry[31:0]);
        core_reset_delay = int'(base);
        core_reset_armed = 1;
        if ((flags & FLAG_FORK) == 0) begin
          wait (!core_reset_armed && !core_reset_active);
        end
      end
      OP_APB_RESET: begin
        if (apb_reset_armed || apb_reset_active) begin
          fail("apb reset requested while one is in progress");
        end
        base = entry[63:32] + entry[95:64] * loop_index;
        apb_reset_length = int'(entry[31:0]);
        apb_reset_delay = int'(base);
        apb_reset_armed = 1;
        if ((flags & FLAG_FORK) == 0) begin
          wait (!apb_reset_armed && !apb_reset_active);
        end
      end
      OP_WAIT_RESETS: begin
        wait (!core_reset_armed && !core_reset_active && !apb_reset_armed && !apb_reset_active);
      end
      OP_COMMIT_CORE_RESET: begin
        logic signed [15:0] first;
        logic signed [15:0] step;
        int offset;
        real completion;
        real start;
        if (core_reset_armed || core_reset_active) begin
          fail("core reset requested while one is in progress");
        end
        first = entry[47:32];
        step = entry[63:48];
        offset = int'(first) + int'(step) * loop_index;

        // the write is requested at a pclk edge, so its access phase ends two edges later, and the reset
        // takes rst_n low at the first clk edge after its start
        @(posedge pclk);
        completion = $realtime + 2 * PCLK_PERIOD_NS;
        start = completion + offset * period_ns;
        if (start <= $realtime) begin
          fail("core reset of a commit write scheduled in the past");
        end
        fork
          apb_write(ADDRESS_CTRL, entry[31:0], 0);
          begin
            if (start > $realtime) begin
              #(start - $realtime);
            end
            program_segment++;
            core_reset_length = int'(entry[71:64]) + loop_index % int'(entry[79:72]);
            core_reset_delay = 0;
            core_reset_armed = 1;
          end
        join
        if (apb_setup_time < completion - PCLK_PERIOD_NS - 0.001 || apb_setup_time > completion - PCLK_PERIOD_NS + 0.001) begin
          fail($sformatf("commit write before a core reset ends its setup phase at %0.3f ns, not at %0.3f ns",
                         apb_setup_time, completion - PCLK_PERIOD_NS));
        end
        wait (!core_reset_armed && !core_reset_active);
      end
      default: begin
        fail($sformatf("unknown operation %h at record %0d", op, pc));
      end
    endcase
  endtask

  task automatic finish_checks();
    logic [159:0] entry;
    wait_source_idle();
    repeat (200) @(negedge clk);
    if (rotation_armed != '0) begin
      fail($sformatf("no write after the release on banks %b", rotation_armed));
    end
    expect_resolve();
    entry = expect_memory[expect_pointer];
    if (entry[159:152] != EXPECT_END) begin
      fail($sformatf("column stream ends after %0d beats of its last segment, more expected", segment_beats));
    end
    if ((header_flags & HEADER_RATE) != 0) begin
      if (!rate_done) begin
        fail("rate window from batch 2 to batch 7 not seen");
      end else begin
        $display("FIGURE input_bytes_per_cycle %0.3f",
                 real'(rate_bytes_end - rate_bytes_base) / real'(rate_end_cycle - rate_start_cycle + 1));
        $display("FIGURE output_values_per_cycle %0.3f",
                 4.0 * real'(rate_beats) / real'(rate_end_cycle - rate_start_cycle + 1));
      end
    end
    if (latency_armed) begin
      fail("latency mark without a column beat after it");
    end

    if ((header_flags & HEADER_LATENCY) != 0) begin
      if (latency_count == 0) begin
        fail("no batch latency measured");
      end else begin
        $display("FIGURE batch_latency_cycles %0d", latency_max);
      end
    end
  endtask

  task automatic load_vectors();
    int handle;
    string name;
    stem = test_name;
    name = $sformatf("tests/cases/%s_%0d_program.hex", test_name, seed);
    handle = $fopen(name, "r");
    if (handle != 0) begin
      $fclose(handle);
      stem = $sformatf("%s_%0d", test_name, seed);
    end
    name = $sformatf("tests/cases/%s_program.hex", stem);
    handle = $fopen(name, "r");
    if (handle == 0) begin
      fail($sformatf("no vectors for test %s", test_name));
      finish_run();
    end
    $fclose(handle);
    $readmemh(name, program_memory);
    $readmemh($sformatf("tests/cases/%s_expect.hex", stem), expect_memory);
    if (program_memory[0][159:152] != OP_HEADER) begin
      fail("program vectors have no header");
      finish_run();
    end
    header_lanes = int'(program_memory[0][7:0]);
    header_flags = program_memory[0][15:8];
    if (header_lanes != LANES) begin
      fail($sformatf("vectors are for %0d lanes, the design has %0d", header_lanes, LANES));
      finish_run();
    end
  endtask

  // interpreter
  initial begin
    logic [159:0] entry;
    errors = 0;
    cycle = 0;
    pclk_cycle = 0;
    progress_cycle = 0;
    finished = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_in = 8'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    apb_paddr = 12'h0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = 32'h0;
    s_axis_tdata = 128'h0;
    s_axis_tkeep = 16'h0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    core_reset_armed = 0;
    core_reset_active = 1;
    core_reset_power_on = 1;
    core_reset_delay = 0;
    core_reset_length = CORE_RESET_LENGTH;
    core_reset_low = 0;
    core_since_release = 4;
    program_segment = 0;
    active_segment = 0;
    segments = 1;
    apb_reset_armed = 0;
    apb_reset_active = 1;
    apb_reset_delay = 0;
    apb_reset_length = APB_RESET_LENGTH;
    apb_reset_low = 0;
    apb_since_release = 4;
    source_queue.delete();
    source_segment_queue.delete();
    source_busy = 0;
    source_mark = 0;
    source_percent = 100;
    beats_in = 0;
    bytes_in = 0;
    stall_cycles = 0;
    sink_percent = 100;
    sink_hold = 0;
    checker_enabled = 0;
    expect_pointer = 0;
    expect_loop_active = 0;
    expect_loop_left = 0;
    expect_batch_offset = 0;
    segment_beats = 0;
    batch_start = 0;
    current_batch = -1;
    beats_out = 0;
    batches_checked = 0;
    previous_stalled = 0;
    previous_data = 128'h0;
    previous_user = 16'h0;
    previous_last = 1'b0;
    rotation_armed = '0;
    rotation_lanes = '0;
    latency_armed = 0;
    latency_mark_cycle = 0;
    latency_count = 0;
    latency_max = 0;
    latency_bound = LATENCY_BOUND;
    latency_limit = LATENCY_BOUND;
    rate_started = 0;
    rate_done = 0;
    rate_start_cycle = 0;
    rate_end_cycle = 0;
    rate_bytes_base = 0;
    rate_bytes_end = 0;
    rate_beats = 0;
    apb_state = APB_IDLE;
    apb_request = 0;
    apb_request_write = 0;
    apb_request_address = 12'h0;
    apb_request_data = 32'h0;
    apb_done = 0;
    apb_aborted = 0;
    apb_result_data = 32'h0;
    apb_result_error = 1'b0;
    apb_wait_cycles = 0;
    apb_setup_time = 0.0;
    rows_opened = 0;
    field_open = 0;
    field_first = 0;
    field_bytes = 0;
    opened_time = '{0.0};
    opened_count = '{0};
    sample_check_from = 0.0;
    loop_active = 0;
    loop_left = 0;
    loop_index = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    load_vectors();

    wait (!core_reset_active && !apb_reset_active);

    pc = 1;
    while (!finished) begin
      entry = program_memory[pc];
      case (entry[159:152])
        OP_BEAT, OP_SOURCE: begin
          source_queue.push_back(entry);
          source_segment_queue.push_back(program_segment);
          pc++;
        end
        OP_REPEAT: begin
          if (!loop_active) begin
            loop_active = 1;
            loop_left = int'(entry[31:0]) - 1;
            loop_index = 0;
          end
          if (loop_left > 0) begin
            loop_left--;
            loop_index++;
            pc -= int'(entry[143:128]);
          end else begin
            loop_active = 0;
            loop_index = 0;
            pc++;
          end
        end
        OP_END: begin
          break;
        end
        default: begin
          execute(entry);
          pc++;
        end
      endcase
      if (pc >= DEPTH) begin
        fail("program runs past its memory");
        break;
      end
    end
    finish_checks();
    finish_run();
  end

endmodule
