Clock trunks below M6
=====================

The first routed block, a smaller netlist used to develop the clock and routing
stages, left 235 shapes of trunk nets (clock nets above the leaf drivers) on M4
and M5 away from any pin, against a required count of zero. Every trunk net
already had M6 and M7 as its layer range, and its guides lay on M6 and M7
outside the gcells of its pins.

Cause
-----

The shapes were not pin access. Nearly all of them were short jogs that moved a
trunk from one M6 track to the next, down through M5 and often M4 and back::

  clknet_0__014588_  M6 (240.512 .. 243.436, y 65.424)
                     M5 and M4 at x 243.408 .. 243.528
                     M6 (243.500 .. 246.368, y 65.360)

A track change on a horizontal M6 wire needs a short vertical piece on M5 or
M7. The tree builder had given the upper half of the tree a non-default rule
with doubled spacing, and with one M7 track in four reserved and the supply
stacks on the middle free track, such a wire found no room on M7. Trunks were
also routed among all other nets, which pushed them aside as the router
cleared its violations.

Fix
---

The tree is built without non-default rules, and the trunk nets are passed to
the detailed router as the nets that are routed first and give way last. Each
step was measured on the same placed and clock-tree database of the smaller
netlist:

======================================================  =================
route                                                   trunk shapes
======================================================  =================
first grid (straps on M5 to M7), rule on the tree       235
M8 and M9 grid, rule on the tree                        120
trunks routed first, with timing                        54
trunks routed first, without timing, rule on the tree   9
no rule on the tree, trunks routed first, with timing   0
======================================================  =================

The last setting is the flow's. Routing without timing also kept the trunks on
their layers, but it would give up the router's timing for every net.

On the 96-queue netlist the first route did not close (92 violations over the
context macros, see "Routing of the 96-queue netlist") and left 152 trunk
shapes below M6 on 25 nets that the router reported as off their layers. Later
routes of that netlist closed but still left 14 to 19 of its 757 trunks with
short M5 jogs beside reserved M7 tracks. The route stage now finds such trunks,
takes out their wires and routes them again, for up to four rounds, and the
final route has no trunk shape below M6.

The tree's insertion and skew at each corner are in the routing record.
Crosstalk on trunks that lost the doubled spacing was not analysed.
