// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 256;
  localparam time HALF_PERIOD = 10ns;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int lengths[CHAINS];
  int cycles;
  bit pattern[CHAINS][];
  bit observed[CHAINS][];

  // Shift mode: one 50 MHz source on every clock port
  always #HALF_PERIOD clock = ~clock;

  scawtite_trg dut (
    .clk_sample(clock),
    .clk_lite(clock),
    .clk_readout(clock),
    .rst_sample_n(1'b1),
    .rst_lite_n(1'b1),
    .rst_readout_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_data('0),
    .smp_valid(1'b0),
    .m_axis_tready(1'b0),
    .s_axil_awaddr('0),
    .s_axil_awvalid(1'b0),
    .s_axil_wdata('0),
    .s_axil_wstrb('0),
    .s_axil_wvalid(1'b0),
    .s_axil_bready(1'b0),
    .s_axil_araddr('0),
    .s_axil_arvalid(1'b0),
    .s_axil_rready(1'b0),
    .trig_pulse(),
    .trig_thread(),
    .trig_timestamp(),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tlast(),
    .m_axis_tuser(),
    .s_axil_awready(),
    .s_axil_wready(),
    .s_axil_bresp(),
    .s_axil_bvalid(),
    .s_axil_arready(),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .s_axil_rvalid()
  );

  initial begin
    int longest;
    int failed_chains;
    logic [31:0] lfsr;

    // Read the chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, lengths[chain]) || lengths[chain] < 1) begin
        $display("scan: no length given for chain %0d", chain);
        $fatal(1);
      end
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
    cycles = longest + EXTRA_BITS;

    // Make one pseudo-random pattern per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      observed[chain] = new[cycles];
      lfsr = 32'hACE1_0000 + 32'(chain * 7919 + 1);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][cycle] = lfsr[0];
      end
    end

    // Shift, driving and sampling on the falling edge
    $display("scan: shifting %0d cycles at 20 ns through %0d chains", cycles, CHAINS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 500 == 499)
        $display("scan: cycle %0d", cycle + 1);
    end

    // Compare each output with its input, exactly one chain length later
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int first;
      mismatches = 0;
      first = -1;
      for (int cycle = lengths[chain]; cycle < cycles; cycle++) begin
        if (observed[chain][cycle] !== pattern[chain][cycle - lengths[chain]]) begin
          if (first < 0)
            first = cycle;
          mismatches++;
        end
      end
      if (mismatches == 0) begin
        $display("scan: chain %0d PASS, %0d bits out after %0d cycles", chain, cycles - lengths[chain],
                 lengths[chain]);
      end else begin
        $display("scan: chain %0d FAIL, %0d of %0d bits differ, the first at cycle %0d", chain, mismatches,
                 cycles - lengths[chain], first);
        failed_chains++;
      end
    end

    if (failed_chains != 0) begin
      $display("scan: %0d of %0d chains failed", failed_chains, CHAINS);
      $fatal(1);
    end
    $display("scan: all %0d chains shift", CHAINS);
    $finish;
  end

endmodule
