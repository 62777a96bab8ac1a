`timescale 1ns / 1ps

module lvcd_fourstate_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE = 0.37;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CHECK_PCLK_CYCLES = 80;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ROWS = 12'h008;
  localparam logic [11:0] BATCHES = 12'h00C;
  localparam logic [11:0] DROPPED = 12'h010;
  localparam logic [11:0] OVERLONG = 12'h080;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  logic         scan_en;
  logic         test_mode;
  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  wire          s_axis_tready;
  wire  [127:0] m_axis_tdata;
  wire  [15:0]  m_axis_tuser;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready;

  lvcd u_dut (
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

  // clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2);
    end
  end

  int clk_edges = 0;
  int pclk_edges = 0;
  int core_low_edges = 0;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
    if (rst_n === 1'b0) begin
      core_low_edges <= core_low_edges + 1;
    end
  end

  always @(posedge pclk) begin
    pclk_edges <= pclk_edges + 1;
  end

  // resets
  // presetn is low for exactly its minimum from time 0. rst_n is released on the first clk edge
  // after that, so it is never released before presetn has been low long enough. in the
  // core_minimum run rst_n is low for exactly its minimum, from a core that ran unreset before.
  logic core_released = 1'b0;
  logic apb_released = 1'b0;

  initial begin
    presetn = 1'b0;
    wait (pclk_edges == APB_RESET_CYCLES);
    #0.1;
    presetn = 1'b1;
    apb_released = 1'b1;
    $display("RESET presetn released at %0.3f ns after %0d pclk edges", $realtime, pclk_edges);
  end

  initial begin
    bit core_minimum;
    int release_edge;

    core_minimum = $test$plusargs("core_minimum");
    release_edge = $rtoi((PCLK_PHASE + (APB_RESET_CYCLES - 1) * PCLK_PERIOD) / CLK_PERIOD + 0.5) + 1;
    if (core_minimum) begin
      $display("SCENARIO core_minimum");
      rst_n = 1'b1;
      wait (clk_edges == release_edge - CORE_RESET_CYCLES);
      #0.1;
    end else begin
      $display("SCENARIO power_on");
    end
    rst_n = 1'b0;
    wait (clk_edges == release_edge);
    #0.1;
    rst_n = 1'b1;
    core_released = 1'b1;
    $display("RESET rst_n released at %0.3f ns after %0d clk edges low", $realtime, core_low_edges);
  end

  // control outputs, sampled mid-cycle from the end of reset
  localparam int OUTPUTS = 6;

  int    checked [OUTPUTS];
  int    unknown [OUTPUTS];
  real   first_unknown [OUTPUTS];
  string output_name [OUTPUTS];
  logic  output_unknown [OUTPUTS];

  initial begin
    output_name[0] = "s_axis_tready";
    output_name[1] = "m_axis_tvalid";
    output_name[2] = "m_axis_tlast";
    output_name[3] = "m_axis_tuser";
    output_name[4] = "apb_pready";
    output_name[5] = "apb_pslverr";
    for (int i = 0; i < OUTPUTS; i++) begin
      checked[i] = 0;
      unknown[i] = 0;
      first_unknown[i] = 0.0;
    end
  end

  always @(negedge clk) begin
    output_unknown[0] = (^s_axis_tready) === 1'bx;
    output_unknown[1] = (^m_axis_tvalid) === 1'bx;
    output_unknown[2] = (^m_axis_tlast) === 1'bx;
    output_unknown[3] = (^m_axis_tuser) === 1'bx;
    output_unknown[4] = (^apb_pready) === 1'bx;
    output_unknown[5] = (^apb_pslverr) === 1'bx;
    for (int i = 0; i < OUTPUTS; i++) begin
      if ((i < 4 && core_released) || (i >= 4 && apb_released)) begin
        checked[i]++;
        if (output_unknown[i]) begin
          if (unknown[i] == 0) begin
            first_unknown[i] = $realtime;
          end
          unknown[i]++;
        end
      end
    end
  end

  // apb transfers, zero wait states once out of reset
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input string name);
    int waits;
    @(posedge pclk);
    #0.1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #0.1;
    apb_penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < 16) begin
      waits++;
      @(posedge pclk);
    end
    if (write) begin
      $display("WRITE %s address=%03h data=%08h pslverr=%b pready=%b waits=%0d at %0.3f ns", name, address,
               data, apb_pslverr, apb_pready, waits, $realtime);
    end else begin
      $display("READ %s address=%03h data=%08h pslverr=%b pready=%b waits=%0d at %0.3f ns", name, address,
               apb_prdata, apb_pslverr, apb_pready, waits, $realtime);
    end
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic read_all(input string when);
    apb_transfer(1'b0, CTRL, 32'h0, {"CTRL", when});
    apb_transfer(1'b0, STATUS, 32'h0, {"STATUS", when});
    apb_transfer(1'b0, ROWS, 32'h0, {"ROWS", when});
    apb_transfer(1'b0, BATCHES, 32'h0, {"BATCHES", when});
    apb_transfer(1'b0, DROPPED, 32'h0, {"DROPPED", when});
    apb_transfer(1'b0, OVERLONG, 32'h0, {"OVERLONG", when});
  endtask

  // watchdog
  initial begin
    #(20 * CHECK_PCLK_CYCLES * PCLK_PERIOD);
    $display("FOURSTATE WATCHDOG at %0.3f ns", $realtime);
    $finish;
  end

  // stimulus
  initial begin
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;

    wait (apb_released && core_released);

    // first cycle after reset
    apb_transfer(1'b0, STATUS, 32'h0, "STATUS_FIRST");

    // after the status sample has crossed
    repeat (20) @(posedge pclk);
    read_all("_SAMPLED");

    // one row of an unmapped tag, so the core leaves idle
    apb_transfer(1'b1, CTRL, 32'h1, "CTRL");
    repeat (10) @(posedge clk);
    #0.1;
    s_axis_tdata = 128'h0281;
    s_axis_tkeep = 16'h0003;
    s_axis_tlast = 1'b1;
    s_axis_tvalid = 1'b1;
    @(posedge clk);
    while (s_axis_tready !== 1'b1 && clk_edges < 2000) begin
      @(posedge clk);
    end
    $display("BEAT accepted=%b at %0.3f ns", s_axis_tready, $realtime);
    #0.1;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;

    repeat (20) @(posedge pclk);
    read_all("_TRAFFIC");

    repeat (CHECK_PCLK_CYCLES - 40) @(posedge pclk);
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("OUTPUT %s checked=%0d unknown=%0d first_unknown=%0.3f", output_name[i], checked[i],
               unknown[i], first_unknown[i]);
    end
    $display("FOURSTATE DONE at %0.3f ns", $realtime);
    $finish;
  end

endmodule
