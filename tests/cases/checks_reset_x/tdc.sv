// rdreq_valid sits behind a clock gate whose enable is not ORed with a reset, so it never leaves X
module tdc (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [7:0]   cpl_tag,
  input  logic [511:0] cpl_data,
  input  logic         cpl_last,
  input  logic         cpl_error,
  output logic         rdreq_valid,
  input  logic         rdreq_ready,
  output logic [63:0]  rdreq_addr,
  output logic [3:0]   rdreq_len,
  output logic [7:0]   rdreq_tag,
  output logic         hwb_valid,
  input  logic         hwb_ready,
  output logic [63:0]  hwb_addr,
  output logic [6:0]   hwb_queue,
  output logic [15:0]  hwb_head,
  input  logic         sreq_valid,
  output logic         sreq_ready,
  input  logic [6:0]   sreq_queue,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [127:0] desc_data,
  output logic [6:0]   desc_queue,
  output logic [15:0]  desc_index,
  output logic         desc_empty,
  input  logic         txd_valid,
  output logic         txd_ready,
  input  logic [6:0]   txd_queue,
  input  logic [3:0]   txd_count,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  input  logic [63:0]  cfg_in_data,
  input  logic         cfg_in_last,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  output logic [63:0]  cfg_out_data,
  output logic         cfg_out_last,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  logic gated_clk;

  ICGx1_ASAP7_75t_R u_gate (.CLK(core_clk), .ENA(rdreq_valid && !rdreq_ready), .SE(scan_en), .GCLK(gated_clk));

  always_ff @(posedge gated_clk)
    rdreq_valid <= 1'b0;

  assign cpl_ready = core_rst_n;
  assign rdreq_addr = '0;
  assign rdreq_len = '0;
  assign rdreq_tag = '0;
  assign hwb_valid = 1'b0;
  assign hwb_addr = '0;
  assign hwb_queue = '0;
  assign hwb_head = '0;
  assign sreq_ready = core_rst_n;
  assign desc_valid = 1'b0;
  assign desc_data = '0;
  assign desc_queue = '0;
  assign desc_index = '0;
  assign desc_empty = 1'b0;
  assign txd_ready = core_rst_n;
  assign cfg_in_ready = cfg_rst_n;
  assign cfg_out_valid = 1'b0;
  assign cfg_out_data = '0;
  assign cfg_out_last = 1'b0;
  assign scan_out = '0;

endmodule
