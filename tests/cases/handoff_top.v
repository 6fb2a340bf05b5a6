module handoff_top (clk, pclk, captured);
  input clk;
  input pclk;
  output [6:0] captured;

  wire [127:0] est_tdata;
  wire [15:0] scan_out;
  wire est_tvalid;
  wire tap_tready;
  wire re_tready;
  wire apb_pready;
  wire [31:0] apb_prdata;

  prse u_prse (
    .clk(clk),
    .pclk(pclk),
    .est_tdata(est_tdata),
    .est_tvalid(est_tvalid),
    .tap_tready(tap_tready),
    .re_tready(re_tready),
    .scan_out(scan_out),
    .apb_pready(apb_pready),
    .apb_prdata(apb_prdata)
  );

  DFFHQNx1_ASAP7_75t_L tap_tready_capture (.CLK(clk), .D(tap_tready), .QN(captured[0]));
  DFFHQNx1_ASAP7_75t_L est_tvalid_capture (.CLK(clk), .D(est_tvalid), .QN(captured[1]));
  DFFHQNx1_ASAP7_75t_L re_tready_capture (.CLK(clk), .D(re_tready), .QN(captured[2]));
  DFFHQNx1_ASAP7_75t_L est_tdata_capture (.CLK(clk), .D(est_tdata[114]), .QN(captured[3]));
  DFFHQNx1_ASAP7_75t_L scan_out_capture (.CLK(clk), .D(scan_out[11]), .QN(captured[4]));
  DFFHQNx1_ASAP7_75t_L apb_pready_capture (.CLK(pclk), .D(apb_pready), .QN(captured[5]));
  DFFHQNx1_ASAP7_75t_L apb_prdata_capture (.CLK(pclk), .D(apb_prdata[0]), .QN(captured[6]));
endmodule
