// Reset from unknown state

`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime SAMPLE_PERIOD = 8.695ns;
  localparam realtime READOUT_PERIOD = 10.0ns;
  localparam realtime READOUT_PHASE = 1.3ns;
  localparam int RESET_CYCLES = 4;
  localparam realtime RUN_TIME = 3000ns;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;

  logic clk_sample = 1'b0;
  logic clk_lite = 1'b0;
  logic clk_readout = 1'b0;
  logic rst_sample_n = 1'b0;
  logic rst_lite_n = 1'b0;
  logic rst_readout_n = 1'b0;

  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_rready = 1'b0;

  wire         trig_pulse;
  wire [3:0]   trig_thread;
  wire [47:0]  trig_timestamp;
  wire [127:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         m_axis_tuser;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;
  wire [7:0]   scan_out;

  // Clocks: clk_lite is clk_sample divided by two, rising edges aligned
  initial begin
    forever begin
      #(SAMPLE_PERIOD / 2) clk_sample = 1'b1;
      #(SAMPLE_PERIOD / 2) clk_sample = 1'b0;
    end
  end

  initial begin
    #(SAMPLE_PERIOD / 2);
    forever begin
      clk_lite = 1'b1;
      #SAMPLE_PERIOD clk_lite = 1'b0;
      #SAMPLE_PERIOD;
    end
  end

  initial begin
    #READOUT_PHASE;
    forever begin
      clk_readout = 1'b1;
      #(READOUT_PERIOD / 2) clk_readout = 1'b0;
      #(READOUT_PERIOD / 2);
    end
  end

  scawtite_trg dut (
    .clk_sample(clk_sample),
    .clk_lite(clk_lite),
    .clk_readout(clk_readout),
    .rst_sample_n(rst_sample_n),
    .rst_lite_n(rst_lite_n),
    .rst_readout_n(rst_readout_n),
    .smp_data('0),
    .smp_valid(1'b0),
    .trig_pulse(trig_pulse),
    .trig_thread(trig_thread),
    .trig_timestamp(trig_timestamp),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .s_axil_awaddr('0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata('0),
    .s_axil_wstrb('0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b1),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Release each reset after the least time it may be held, four cycles of
  // its own clock, so a reset that needs longer shows as unknown output
  initial begin
    #(RESET_CYCLES * SAMPLE_PERIOD) rst_sample_n = 1'b1;
  end

  initial begin
    #(RESET_CYCLES * 2 * SAMPLE_PERIOD) rst_lite_n = 1'b1;
  end

  initial begin
    #(READOUT_PHASE + RESET_CYCLES * READOUT_PERIOD) rst_readout_n = 1'b1;
  end

  // Watch the control outputs from the last release on.
  // scan_out is test data, defined only in test mode, so it is not watched.
  localparam int CONTROLS = 9;
  localparam string CONTROL_NAMES[CONTROLS] = '{
    "trig_pulse", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "s_axil_awready", "s_axil_wready",
    "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid"
  };
  wire [CONTROLS-1:0] controls = {s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready,
                                  s_axil_awready, m_axis_tuser, m_axis_tlast, m_axis_tvalid, trig_pulse};
  logic watching = 1'b0;
  realtime first_unknown[CONTROLS];
  int unknown_data = 0;

  initial begin
    for (int index = 0; index < CONTROLS; index++)
      first_unknown[index] = -1.0;
  end

  always @(watching or controls) begin
    if (watching) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index]) && first_unknown[index] < 0.0) begin
          first_unknown[index] = $realtime;
          $display("reset: %s is %b at %0.3f ns", CONTROL_NAMES[index], controls[index], $realtime);
        end
      end
    end
  end

  function automatic int unknown_bits(input logic [127:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 128; bit_index++)
      if ($isunknown(value[bit_index]))
        count++;
    return count;
  endfunction

  // Data must be known wherever its valid is set
  always @(posedge clk_sample) begin
    if (watching && trig_pulse === 1'b1 && $isunknown({trig_thread, trig_timestamp})) begin
      $display("reset: trigger data unknown with trig_pulse at %0.3f ns", $realtime);
      unknown_data++;
    end
  end

  always @(posedge clk_readout) begin
    if (watching && m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) begin
      $display("reset: m_axis_tdata unknown with m_axis_tvalid at %0.3f ns", $realtime);
      unknown_data++;
    end
  end

  always @(posedge clk_lite) begin
    if (watching && s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) begin
      $display("reset: s_axil_bresp unknown with s_axil_bvalid at %0.3f ns", $realtime);
      unknown_data++;
    end
    if (watching && s_axil_rvalid === 1'b1 && $isunknown({s_axil_rresp, s_axil_rdata})) begin
      $display("reset: s_axil_rdata or s_axil_rresp unknown with s_axil_rvalid at %0.3f ns", $realtime);
      unknown_data++;
    end
  end

  initial begin
    int unknown_controls;
    bit read_answered;

    $display("reset: all resets asserted from unknown state, released after %0d cycles of each clock",
             RESET_CYCLES);
    wait (rst_sample_n && rst_lite_n && rst_readout_n);
    watching = 1'b1;
    $display("reset: all resets released at %0.3f ns, watching %0d control outputs", $realtime, CONTROLS);

    // Read STATUS once both lite and sample domains are running
    repeat (8) @(posedge clk_lite);
    $display("reset: reading STATUS at %0.3f ns", $realtime);
    s_axil_araddr <= ADDRESS_STATUS;
    s_axil_arvalid <= 1'b1;
    s_axil_rready <= 1'b1;
    read_answered = 1'b0;
    for (int cycle = 0; cycle < 32 && !read_answered; cycle++) begin
      @(posedge clk_lite);
      if (s_axil_arready === 1'b1)
        s_axil_arvalid <= 1'b0;
      if (s_axil_rvalid === 1'b1) begin
        read_answered = 1'b1;
        $display("reset: STATUS reads %h, response %b", s_axil_rdata, s_axil_rresp);
      end
    end
    s_axil_arvalid <= 1'b0;
    s_axil_rready <= 1'b0;

    #RUN_TIME;

    // Report
    unknown_controls = 0;
    for (int index = 0; index < CONTROLS; index++)
      if (first_unknown[index] >= 0.0)
        unknown_controls++;
    $display("reset: unknown data bits while idle: trig_thread %0d, trig_timestamp %0d, m_axis_tdata %0d",
             unknown_bits(128'(trig_thread)), unknown_bits(128'(trig_timestamp)), unknown_bits(m_axis_tdata));
    if (!read_answered)
      $display("reset: the STATUS read was not answered in 32 cycles");
    if (unknown_controls != 0 || unknown_data != 0 || !read_answered) begin
      $display("reset: FAIL, %0d control outputs unknown after reset, %0d unknown data beats", unknown_controls,
               unknown_data);
      $fatal(1);
    end
    $display("reset: PASS, %0d control outputs known after reset for %0.0f ns", CONTROLS, RUN_TIME);
    $finish;
  end

endmodule
