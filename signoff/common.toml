# what both levels, tdc and tdc_q128, share: macros, modes, inserted scan, crossings and allowances

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/tdc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after the first global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func", "shift"]
reason = "both resets are asynchronous at the pins and each reaches only two-flop synchronizers, one in each clock domain; shift mode leaves scan_en free, so it reaches them there too"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_cfg_ingress.u_command_fifo.write_gray_q*",
  "u_cfg_ingress.u_command_fifo.read_gray_q*",
  "u_cfg_ingress.u_response_fifo.write_gray_q*",
  "u_cfg_ingress.u_response_fifo.read_gray_q*",
]
reason = "Gray-coded FIFO pointers, one bit changing per step, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = [
  "u_cfg_ingress.u_command_fifo.g_word*.storage_q*",
  "u_cfg_ingress.u_response_fifo.g_word*.storage_q*",
]
reason = "FIFO words, clocked only by their own write and read into the far side's output register only once its synchronized write pointer shows them written, so a word is steady from its write until its entry is freed"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock's flops to the other's; they are transparent only while the launching clock is low"

[[allow]]
what = "constant_output"
names = ["hwb_addr[0]", "hwb_addr[1]", "hwb_addr[2]"]
reason = "the head writeback address is 8-byte aligned, so its three low bits are always zero"
