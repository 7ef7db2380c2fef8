Designed clock trunk
====================

The second sign-off run left the clock at 540.8 ps of insertion and 126.4 ps
of skew at SS, with about 180 ps between the ``clk`` pin and the root buffer
that the tree builder put at the centroid of the sinks, and 13,434 hold
buffers in the scan chains. The trunk of the plan was built by script
(``flow/clock_trunk.tcl``), with the tree builder below each tap and each
gate, balancing by pads (``flow/balance_clocks.tcl``), SRAM clock chains
(``flow/memory_clocks.tcl``) and the chains stitched again by clock leaf
(``flow/scan_order.tcl``). The trials ran at the clock-tree stage on the
placement of 6368343, at 8 threads, with the clock wires estimated on M6; the
clean run is the one on 279e8ef.

Trunk
-----

A trunk with a junction at every column and band, repeaters every 60 um and
SLVT ``BUFx16f`` reached the farthest tap input at 368 ps; every junction
costs a full stage of 22 to 36 ps::

   clock_trunk_col136_middle  A 152.7  Y 180.6
   clock_trunk_col195_middle  A 190.6  Y 222.2
   clock_trunk_col255_middle  A 232.3  Y 260.8

With ``BUFx24`` and repeaters every 100 um it was 363 ps. The trunk as
committed has four buffers to any tap (root, west, centre and column
junctions, runs up to 160 um without a repeater): the tap inputs came to 231
to 263 ps and were balanced to within 2.5 ps with 30 ``BUFx4``, most of them
in front of the west taps.

Balancing
---------

Padding each leaf net to the 90th percentile of the leaf means took 2,666
buffers and left the flops between 423 and 479 ps. Padding from the root down,
each subtree at its highest node and in front of the cell that drives it, took
127 buffers and left them between 418.5 and 452.0 ps::

   clock balance before: clk flops 313.8 to 455.3 ps, mean 405.5 ps
   clock balance before: apb_pclk flops 216.6 to 276.3 ps, mean 233.1 ps
   clock balance after: clk flops 418.5 to 452.0 ps, mean 436.3 ps
   clock balance after: apb_pclk flops 432.2 to 446.7 ps, mean 439.7 ps

A second pass on the global routes, where the same tree reads 416.5 to
481.4 ps, brought the flops to 445.1 to 481.0 ps with 149 pads, but the
resizer then stopped with EST-0104 (inconsistent parasitics state) in three
trials and in the clean run. The pass was dropped.

Clock check
-----------

``make clock-check`` on the trial's database before repair, placement
parasitics::

   latest   458.2 ps at fifo.skid[2].entry_register.lanes[4].value[131]$_DFF_P_/CLK
   FAIL clock_insertion: latest clk arrival at a flip-flop 458.2 ps, limit 350.0 ps
   PASS clock_skew: latest less first clk arrival over the flip-flops, late arrivals, 39.7 ps, limit 80.0 ps
   early offset against their own hierarchy 16.3 to 25.3 ps
   PASS apb_clock_skew: ... 14.5 ps, limit 80.0 ps
   clk segments at the latest flip-flop: pin to tap 294.2, tap to gate 69.0, gate 21.5, gate to flop 73.5 ps

The trunk takes 294 ps against its budget of 180 ps and the gate's tree
73.5 ps against 45 ps. Insertion stays 108 ps over the limit.

Scan chains and hold
--------------------

Ordered by leaf, the chains change leaf 115 to 129 times each, where the
stitch at global placement changed 695 to 902 times. With the SI hold check
dropped in the functional constraints and repaired in the shift session at
the scan margin of 10 ps, the shift session started at -51.2 ps (-61.3 ps in
the clean run) and added 26 buffers (25), against -224.3 ps and 249 buffers
in the clean run of fc44831. Functional hold repair at the clock-tree margin
added 727 buffers at a 50 ps margin in the trial, and 219 at 40 ps in the
clean run, where setup after the stage was +25.0 ps and hold +20.7 ps.

Global routing
--------------

With the clock range on M6 and M7 the router's overflow did not clear in 30
extra iterations, twice: with every clock net, and with only the trunk typed
as clock, since the router counts clock nets from timing (3,395 either way).
With the range at M4 to M7 it cleared.

.. list-table::
   :header-rows: 1

   * - figure
     - clean run of 6368343 (sign-off extraction)
     - trunk trial (placement parasitics, before repair)
     - clean run of 279e8ef (placement parasitics, after the stage)
   * - clk insertion (ps)
     - 540.8
     - 458.2
     - 458.3
   * - clk skew (ps)
     - 126.4
     - 39.7
     - 40.0
   * - SRAM clock ahead of its writers (ps)
     - 24.5 to 75.0
     - 16.3 to 25.3
     - -31.0 to 23.3
   * - shift hold before the session (ps)
     - -224.3 (fc44831)
     - -51.2
     - -61.3
   * - buffers of the shift session
     - 249 (fc44831)
     - 26
     - 25
   * - changes of leaf per chain
     - 695 to 902
     - 115 to 129
     - not yet read

In the clean run bank 4 took the tap nearest its clock pin, the west tap of
the FIFO row, and was clocked 31 ps after its writers; the chain now starts
at the tap nearest the writers (c23a08e). The shift session of that run also
saw only the ungated flops (design review T3), which c23a08e corrects.

Clean run of 279e8ef
--------------------

``make signoff`` from a clean clone of 279e8ef, stages kept by content from the
first attempt at 0da4d2b up to placement (synthesis 47 s, floorplan 64 s,
global placement 430 s, placement 240 s), clock tree 519 s, global route
506 s. The global route cleared its overflow with the clock range at M4 to
M7. ``make clock-check`` on ``5_1_grt.odb`` with global-route parasitics::

   FAIL clock_insertion: latest clk arrival at a flip-flop 478.3 ps, limit 350.0 ps
   PASS clock_skew: latest less first clk arrival over the flip-flops, late arrivals, 59.5 ps, limit 80.0 ps
   PASS apb_clock_skew: latest less first apb_pclk arrival over the flip-flops, late arrivals, 49.5 ps, limit 80.0 ps
   clk segments at the latest flip-flop: pin to tap 299.3, tap to gate 69.8, gate 23.1, gate to flop 86.1 ps

Skew grows from 40.0 ps at placement estimates to 59.5 ps on the global
routes, since the balancing pass on the global routes is left out. ``make
stage-margin-check`` on the same run::

   FAIL stage_margins placement setup: worst slack -21.8 ps at drain.op_bank[1]$_SDFFE_PN0P_/D, margin 365 ps
   FAIL stage_margins cts setup: worst slack 27.3 ps at dispatcher.ingress_register.lanes[4].value[141]$_DFF_P_/D, margin 30 ps
   FAIL stage_margins cts hold: worst slack 20.6 ps at banks[4].slice.ram.macro/wd_in[71], margin 40 ps
   PASS stage_margins global_route setup: worst slack 23.2 ps at drain.offset[0]$_SDFFE_PN0P_/D, margin 15 ps
   PASS stage_margins global_route hold: worst slack 25.2 ps at banks[0].slice.request_address[1]$_DFF_P_/D, margin 25 ps

The clock-tree hold miss is at the inputs of bank 4, whose SRAM was clocked
late from the wrong tap.

Detailed routing took 3,981 s at 14 threads, beside a CI run, and ended with
0 violations and 755,124 um of wire. The ECO's functional round then timed
the routed block on its extraction at both corners::

   eco func 5_3_fillcell.odb: setup slow -7.2 ps, fast 181.8 ps; hold slow -3.6 ps, fast -10.0 ps; 232 hold misses
   eco func: 281 cells new, resized or moved, 562 nets to route again, the largest with 3 pins

The session stopped while the ECO routed, so the run has no final database,
GDS, hand-off views or sign-off. ``clock.png`` in this folder is the routed
database's clock nets and clock cells (``make clock-picture`` on
``5_route.odb``): the trunk runs up the west strip to the middle channel, east
along it and north and south in the channels.

Not checked here: the clock on the sign-off extraction, clock-pin slew at TT
and port skew of the new tree, which the clean run measures.
