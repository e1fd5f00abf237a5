`timescale 1ns / 1ps

module reset_x_tb;
  localparam real CORE_PERIOD = 1.12;
  localparam real CFG_PERIOD = 2.0;
  localparam int RESET_CORE_CYCLES = 16;
  localparam int RESET_CFG_CYCLES = 8;
  localparam int WATCH_CORE_CYCLES = 64;

  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic watching = 0;

  logic cpl_ready;
  logic rdreq_valid;
  logic [63:0] rdreq_addr;
  logic [3:0] rdreq_len;
  logic [7:0] rdreq_tag;
  logic hwb_valid;
  logic [63:0] hwb_addr;
  logic [6:0] hwb_queue;
  logic [15:0] hwb_head;
  logic sreq_ready;
  logic desc_valid;
  logic [127:0] desc_data;
  logic [6:0] desc_queue;
  logic [15:0] desc_index;
  logic desc_empty;
  logic txd_ready;
  logic cfg_in_ready;
  logic cfg_out_valid;
  logic [63:0] cfg_out_data;
  logic cfg_out_last;
  logic [11:0] scan_out;

  // idle links: no valid, every ready high, data unknown
  `TDC_TOP dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .cpl_valid(1'b0),
    .cpl_ready(cpl_ready),
    .cpl_tag('x),
    .cpl_data('x),
    .cpl_last(1'bx),
    .cpl_error(1'bx),
    .rdreq_valid(rdreq_valid),
    .rdreq_ready(1'b1),
    .rdreq_addr(rdreq_addr),
    .rdreq_len(rdreq_len),
    .rdreq_tag(rdreq_tag),
    .hwb_valid(hwb_valid),
    .hwb_ready(1'b1),
    .hwb_addr(hwb_addr),
    .hwb_queue(hwb_queue),
    .hwb_head(hwb_head),
    .sreq_valid(1'b0),
    .sreq_ready(sreq_ready),
    .sreq_queue('x),
    .desc_valid(desc_valid),
    .desc_ready(1'b1),
    .desc_data(desc_data),
    .desc_queue(desc_queue),
    .desc_index(desc_index),
    .desc_empty(desc_empty),
    .txd_valid(1'b0),
    .txd_ready(txd_ready),
    .txd_queue('x),
    .txd_count('x),
    .cfg_in_valid(1'b0),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_data('x),
    .cfg_in_last(1'bx),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(1'b1),
    .cfg_out_data(cfg_out_data),
    .cfg_out_last(cfg_out_last),
    .scan_en(1'b0),
    .scan_in('x),
    .scan_out(scan_out)
  );

  // the clocks are asynchronous, so the configuration clock starts out of phase
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #0.37;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  int core_samples = 0;
  int cfg_samples = 0;
  int unknown [string];

  function automatic void sample(string name, logic [11:0] value, int width);
    if (!unknown.exists(name))
      unknown[name] = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      if ($isunknown(value[bit_index])) begin
        unknown[name]++;
        break;
      end
  endfunction

  always @(negedge core_clk)
    if (watching) begin
      core_samples++;
      sample("cpl_ready", cpl_ready, 1);
      sample("rdreq_valid", rdreq_valid, 1);
      sample("hwb_valid", hwb_valid, 1);
      sample("sreq_ready", sreq_ready, 1);
      sample("desc_valid", desc_valid, 1);
      sample("desc_empty", desc_empty, 1);
      sample("txd_ready", txd_ready, 1);
      sample("scan_out", scan_out, 12);
    end

  always @(negedge cfg_clk)
    if (watching) begin
      cfg_samples++;
      sample("cfg_in_ready", cfg_in_ready, 1);
      sample("cfg_out_valid", cfg_out_valid, 1);
      sample("cfg_out_last", cfg_out_last, 1);
    end

  // both resets from time zero for their minimum length in both clocks, then released together
  // The design's assertions are held off until then, because the state they read is unknown before reset.
  initial begin
    $assertoff(0, dut);
    #(RESET_CORE_CYCLES * CORE_PERIOD > RESET_CFG_CYCLES * CFG_PERIOD ? RESET_CORE_CYCLES * CORE_PERIOD : RESET_CFG_CYCLES * CFG_PERIOD);
    core_rst_n = 1;
    cfg_rst_n = 1;
    watching = 1;
    $asserton(0, dut);
    #(WATCH_CORE_CYCLES * CORE_PERIOD);
    foreach (unknown[name])
      $display("OUTPUT %s unknown in %0d of %0d samples", name, unknown[name],
               name.substr(0, 3) == "cfg_" ? cfg_samples : core_samples);
    $display("RESET_X DONE");
    $finish;
  end
endmodule
