Lane gates driving their flops
==============================

The designed trunk left the clock at 451.3 ps of insertion at the clock-tree
stage of the clean run of dc59df6 (placement parasitics, before repair),
against the specification's 350 ps. At the latest flop of the run of 279e8ef
the gate's own subtree took 73.5 to 86.1 ps, against the 45 ps that the
insertion budget gives it. This trial let a gate drive its 32 flops directly
wherever they lie close together, so that the gated flops lose one or two
buffer levels.

The trial ran at the clock-tree stage on the placement of the clean run of
dc59df6, with the flow of that commit at 6 threads (the clean run used 8).
It was not taken into the flow, so the change is given here in full. In
``flow/clock_trunk.tcl``, where the clock gates' nets are added to the tree
builder's list, a gate was left out when the half-perimeter of its flops' box
was at most ``CLOCK_DIRECT_SPAN`` (20 um in the trial)::

   set direct_span [expr {[info exists ::env(CLOCK_DIRECT_SPAN)] ? $::env(CLOCK_DIRECT_SPAN) : 0.0}]
   set direct 0
   foreach inst [$block getInsts] {
     if { [string match ICG* [[$inst getMaster] getName]] } {
       set gated [[$inst findITerm GCLK] getNet]
       if { $gated eq "NULL" } {
         continue
       }
       set xs {}
       set ys {}
       foreach iterm [$gated getITerms] {
         if { [$iterm isInputSignal] } {
           lassign [[$iterm getInst] getLocation] x y
           lappend xs [um $x]
           lappend ys [um $y]
         }
       }
       set span [expr {[llength $xs] ? [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] : 0.0}]
       if { $span <= $direct_span } {
         incr direct
         continue
       }
       lappend tree_nets [$gated getName]
     }
   }

372 of the 480 gates then drove their lane directly::

   clock trunk: the tree builder gets 125 nets, 372 gates drive their flops directly

Result
------

The gated flops came earlier, but the latest flop did not move, and after
balancing the block was where it had been::

   clean run   clock balance before: clk flops 298.0 to 450.7 ps, mean 402.9 ps
   trial       clock balance before: clk flops 298.0 to 449.9 ps, mean 388.8 ps
   clean run   clock balance after: clk flops 416.3 to 450.3 ps, mean 434.4 ps
   trial       clock balance after: clk flops 415.6 to 450.3 ps, mean 432.6 ps

``make clock-check`` on the database before repair, placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - clean run of dc59df6
     - trial
   * - clk insertion (ps)
     - 451.3
     - 455.9
   * - clk skew (ps)
     - 35.0
     - 40.3
   * - apb_pclk insertion (ps)
     - 443.2
     - 444.5
   * - SRAM clock ahead of its writers (ps)
     - 11.5 to 26.6
     - 15.5 to 24.0
   * - worst flop clock pin slew at SS (ps)
     - 74.5
     - 80.7 (on a gate's lane)

In the trial the latest flop sat on a directly driven gate: pin to tap
313.0 ps, tap to gate 98.1 ps, gate 41.8 ps and gate to flop 3.0 ps. The
gate with its whole lane as load took 41.8 ps where it took 21.5 to 23.1 ps
with a subtree below it.

Cause
-----

Balancing pads every subtree up to a window 20 ps below the latest flop, so
the insertion is the latest flop's natural arrival, and only a change that
moves the whole late end of the distribution lowers it. Before balancing the
trial had 64 flops later than 440 ps, 525 later than 430 ps, 1,235 later than
420 ps and 5,833 later than 400 ps. The latest were the 32 flops of lane 4 of
the FIFO skid entries 1 and 3, spread from x 137 to 250 um along the FIFO row
behind a three-level subtree of their gate. Below them lies the bulk, whose
arrival is set by the trunk.

The trunk of the clean run, timed on its database before repair, takes four
buffer stages of 27 to 40 ps each and 19 to 60 ps of wire between them::

   clock_trunk_root      A   9.2  Y  36.5
   clock_trunk_west      A  55.2  Y  95.7
   clock_trunk_centre    A 124.3  Y 164.5   (input slew 96.1 ps after 152 um)
   clock_trunk_col195    A 167.0  Y 197.5
   clock tap inputs      229.7 to 260.9 before the taps are brought level

The taps are brought level at the latest tap input, the FIFO row's, so the
tap outputs stand at about 285 to 313 ps, and the trees below the taps add
100 to 140 ps.

A second trial gave the tree builder a sink cluster size of 32 and a cluster
diameter of 60 um, so that a spread lane would be one cluster; the arrivals
before balancing came out the same to 0.1 ps.

What would lower the insertion, and was not tried: fewer trunk stages on
wider, lower-resistance wire (double width on M6 and M7, with estimates that
model the width so that the taps are still brought level correctly), and one
gate for each placed group of a spread lane, so that no lane spans the FIFO
row. The change is not taken; the insertion stays open in the pending list
with the figures of the clean run.
