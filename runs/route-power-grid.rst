Power grid on M8 and M9
=======================

The first grid put straps on M5, M6 and M7, which the layer rule of the
specification forbids: supply shapes on M3 to M7 may only be the landing pads
of via stacks. The grid was rebuilt with M1 and M2 rails, M8 and M9 straps and
single-cut stacks from the rails to M9.

Grid
----

The rails run horizontally, so the vertical M9 straps are the ones that cross
them and drop the stacks. Each M9 strap (0.8 um wide) is centred on the middle
track between two reserved M7 tracks, and the strap pitch of 5.12 um per net is
20 reserved pitches, so every strap stays on such a track. Each crossing with a
rail or a macro's M4 supply pin gets one stack with one cut a layer, and its M7
pad (0.032 x 0.07 um) sits 96 nm from the reserved tracks on both sides. The M8
straps (0.12 um, one pair every eight rows) run midway between two rails and
join the M9 straps with cuts at 0.114 um pitch.

Three things in the grid builder decided the shape of the script:

* An M8 strap lying over a rail, of any width down to 0.1 um, left the rails
  within two rows of it unconnected (PDN-0178, then PDN-0179 on every M8
  strap). Straps between rails build cleanly.
* While the reserved M7 tracks are blocked, every macro stack is refused
  (PDN-0232 on all ten macro grids), although the stacks land well clear of
  the blockages. The blockages are lifted for the build and laid again after it.
* A stack on a strap that a macro's edge cuts is centred on the part over the
  macro. At the first pitch, 28 such stacks fell on a reserved track (84
  shapes), and after those were removed the router's checker still marked 247
  spacing faults between M7 pads and the blockages. Stacks within one spacing
  of a reserved track are now taken out whole. On the 96-queue netlist 220
  stacks go, and the checker marks no supply or blockage fault.

Drop estimate
-------------

The drop is estimated on the routed 96-queue block at SS (0.63 V, 131 to
138 mW with the macros) with the extracted parasitics, vectorless activity, the specified 3 mW and 1.5 mW per
macro and M8, M9 and V8 resistances from the extraction rules. Every M9 strap
is fed along its length, as the parent joins the block's pins.

==========================================  ===========  ===========
grid                                        VDD drop     VSS drop
==========================================  ===========  ===========
M9 1.6 um every 10.24 um, smaller netlist   2.93 %       1.43 %
M9 0.8 um every 5.12 um, smaller netlist    1.09 %       0.73 %
M9 0.8 um every 5.12 um, 96 queues, first   0.76 %       1.12 %
M9 0.8 um every 5.12 um, 96 queues, sixth   1.13 %       0.97 %
==========================================  ===========  ===========

The first two rows were taken on a smaller netlist used to develop the stages,
at placement. With the wider pitch the worst drop sat on rails beside the
context macros, whose edge stacks had been removed, 10 um from the next strap.
The figures are estimates: the macros' power is the specified figure rather
than a model, and the activity is not the sustained workload. Drop fed from
bumps was not analysed.
