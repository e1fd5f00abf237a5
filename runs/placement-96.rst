Placement of the 96-queue netlist
=================================

The netlist at ``NUM_QUEUES`` = 96 (96,634 cells, 25,924 registers, 26,664 um2
with the macros) was placed with the functional constraints at SS, 5% OCV and
ideal clocks, with the grid on M8 and M9.

The die came out at 469.80 x 117.45 um, the core at 467.64 x 115.29 um and the
centre between the bank groups 231.8 um wide. All 25,924 flops were swapped to
scan flops and stitched into 12 chains of 2,160 or 2,161 flops, with two lockup
latches. Placed utilization is 55% (29,844 um2), and the first global route has
no overflow, with M4 at 37% and M6 at 33%:

  M2 20.0%   M3 22.4%   M4 37.2%   M5 18.2%   M6 33.5%   M7 9.6%

Only two endpoints fail, both on scan paths across the clocks::

  -85.0  scan_lockup_0_1 (cfg_clk) -> u_completion.g_bank[0].g_slot[0].slot_data_q[84]/SI (core_clk)
  -71.1  scan_lockup_0_0 (core_clk) -> u_cfg_ingress.head_word_q[30]/SI (cfg_clk)

These paths exist only in shift, where both clocks run at 10 ns in phase, yet
the functional mode timed them between the two asynchronous clocks with 40 and
80 ps allowed. Every functional path met, the worst by 8 ps after the clock
tree. The functional constraints now bound the lockup latches' paths by a
maximum delay of one core period with no hold check, with their reason, and
from the fifth route on no endpoint fails setup at SS.

Unchecked here: the placed-design check and the early sign-off run were not
run on this database.
