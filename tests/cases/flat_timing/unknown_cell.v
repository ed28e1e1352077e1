// fails: link
// arguments: --part-netlist tests/cases/flat_timing/unknown_cell.v
// a partition netlist with an SLVT flop, a flavour that the flow does not read
module opb_part (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  DFFHQNx1_ASAP7_75t_SL chain_q (.CLK(clk), .D(scan_in[0]), .QN(scan_out[0]));
endmodule
