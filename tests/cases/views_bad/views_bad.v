// Made-up block for the views bad case: spare reaches no gate, loose_out has no driver, and dangling is left
// out of the abstract
module views_bad (clk, data_in, spare, unread, dangling, data_out, loose_out);
  input clk;
  input data_in;
  input spare;
  input unread;
  input dangling;
  output data_out;
  output loose_out;

  wire clk_buffered;
  wire data_inverted;
  wire floating;

  sg13g2_buf_1 u_clock_buffer (.A(clk), .X(clk_buffered));
  sg13g2_inv_1 u_inverter (.A(data_in), .Y(data_inverted));
  sg13g2_dfrbpq_1 u_register (.CLK(clk_buffered), .D(data_inverted), .RESET_B(dangling), .Q(data_out));
  sg13g2_inv_1 u_load (.A(loose_out), .Y(floating));
endmodule
