module scawtite_trg (clk_sample, scan_en, rst_n, data_in, count_out, entry_out);
  input clk_sample;
  input scan_en;
  input rst_n;
  input data_in;
  output count_out;
  output entry_out;

  wire clk_leaf;
  wire entry_clock;
  wire load;
  wire scan_data;

  sg13g2_buf_8 clkbuf_0_clk_sample (.A(clk_sample), .X(clk_leaf));
  sg13g2_inv_1 _10_ (.A(data_in), .Y(load));
  sg13g2_slgcp_1 \clockgate$_1  (.GATE(load), .SCE(scan_en), .CLK(clk_leaf), .GCLK(entry_clock));
  sg13g2_sdfrbpq_1 \window_queue.entry[0]$_DFFE_PP_  (.CLK(entry_clock), .D(data_in), .Q(entry_out), .RESET_B(rst_n), .SCD(scan_data), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \status.trigger_count[0]$_SDFF_PP0_  (.CLK(clk_leaf), .D(load), .Q(scan_data), .RESET_B(rst_n), .SCD(data_in), .SCE(scan_en));
  sg13g2_buf_2 output1 (.A(scan_data), .X(count_out));
endmodule
