module tdc_desc_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read_enable,
  input  logic [7:0]   read_word,
  input  logic         write_enable,
  input  logic [7:0]   write_word,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // the scheduler read has the port, the completion side parks its lane instead
  assert property (@(posedge clk) !(read_enable === 1'b1 && write_enable === 1'b1));

  logic [7:0] address;
  logic       access;
  logic       ram_clk;

  assign address = read_enable ? read_word : write_word;
  assign access = read_enable || write_enable;

  // the macro's clock pin draws its energy on every edge, so it is clocked only in cycles that access it
  tdc_clock_gate u_ram_gate (
    .clk(clk),
    .enable(access),
    .test_enable(scan_en),
    .gated_clk(ram_clk)
  );

  fakeram_256x128 u_ram (
    .clk(ram_clk),
    .ce_in(access),
    .we_in(write_enable && !read_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
