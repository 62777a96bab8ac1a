`timescale 1ns / 1ps

module lvcd_shift_tb;

  localparam real PERIOD = 10.0;
  localparam int MAX_CYCLES = 1 << 16;

  logic         tester_clock;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  wire          s_axis_tready;
  wire  [127:0] m_axis_tdata;
  wire  [15:0]  m_axis_tuser;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;

  // both clocks from the tester, in phase
  lvcd u_dut (
    .clk           (tester_clock),
    .rst_n         (1'b1),
    .pclk          (tester_clock),
    .presetn       (1'b1),
    .apb_paddr     (12'h000),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'h0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .s_axis_tdata  (128'h0),
    .s_axis_tkeep  (16'h0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0)
  );

  logic [7:0] stimulus [0:MAX_CYCLES-1];
  string      stimulus_file;
  string      response_file;
  int         cycles;
  int         response;

  // scan_in changes and scan_out is sampled at the falling edge, so the bit driven
  // before rising edge k is the one that a chain of length n shows after edge k + n - 1
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT ERROR needs +stimulus=, +response= and +cycles=");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SHIFT ERROR cycles=%0d out of range", cycles);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $display("SHIFT ERROR cannot write %s", response_file);
      $finish;
    end

    tester_clock = 1'b0;
    scan_in = stimulus[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 2);
      tester_clock = 1'b1;
      #(PERIOD / 2);
      tester_clock = 1'b0;
      $fdisplay(response, "%b", scan_out);
      if (cycle + 1 < cycles) begin
        scan_in = stimulus[cycle + 1];
      end
    end
    $fclose(response);
    $display("SHIFT DONE cycles=%0d", cycles);
    $finish;
  end

endmodule
