Third sign-off run, from a clean checkout
=========================================

``make signoff`` ran on a clean clone of dc59df6 in an empty build folder,
with nothing else on the machine. It was the first full run of the designed
clock trunk, the scan chains ordered by clock leaf, the scan flop hold
exceptions of 653235e, the fitted per-layer RC and the hold ECO. Two faults
stopped it after detailed routing, and each was fixed in the flow and the run
resumed in the same checkout:

- The ECO's detailed route did not converge (run record Hold ECO in the clean
  run of dc59df6). From 3505314 the final stage takes the router's database.
- The first sign-off judgement stopped at once in structure, crossings and
  every other check that reads the netlist: yosys refused it, since the clock
  scripts give a buffer and its output net one name. From a01a42c the final
  stage renames those 196 nets.

Neither change touches an input of the stages up to detailed routing, so
those stages kept their databases by content, and a clean run of a01a42c
rebuilds the same database. The figures below are called run a01a42c.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan, global placement, placement
     - 49 s, 65 s, 363 s, 255 s
   * - clock tree, global route
     - 555 s, 560 s
   * - detailed route, 14 threads
     - 4,573 s, 36.1 GB at its peak; 22,781, 2,195, 1,340, 42, 4, 4 and 0 violations
   * - ECO, functional round (stopped)
     - 52 min, of which 40 min in its router's first pass
   * - final (a01a42c), hand-off views
     - 418 s, 552 s
   * - ``signoff run`` at 8 threads, own checks
     - 86 minutes in all for final, hand-off, ``signoff run`` and own checks

Timing through the stages
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup, SS (ps)
     - hold, FF (ps)
     - clk insertion and skew, SS (ps)
   * - clock tree, before repair, placement parasitics
     - not reported
     - not reported
     - 451.3 and 35.0
   * - global route, after repair, global-route parasitics
     - +18.7
     - +19.5
     - 466.8 and 48.1
   * - final, the flow's extraction
     - -23.9 (TNS -947.2)
     - -33.5
     - 355.6 to 467.7 at the flops, 112.0 apart (hand-off clock table, no derates)

The clock tree came apart after routing. The worst functional hold path runs
from ``dispatcher.ingress_address_held[0]``, clocked through the west strip
at 237.2 ps at FF, to ``dispatcher.transport_ingress_address[0]``, clocked
through the centre junction and the column at 136 um at 360.3 ps. The wire
from the west junction to the centre junction takes 57.1 ps at FF, with a
slew of 171.2 ps at the centre buffer. The taps were brought level on
placement estimates that time every clock wire on M6, but the trunk was
routed on M4 and M5, whose resistance per micron is 1.4 to 1.6 times that of
M6 (Technology, Parasitics)::

   trunk net (routed length in um by layer, from 6_final.def)
   clock_trunk_root    M4 39, M5 94
   clock_trunk_west    M2 24, M3 8, M4 166, M5 164
   clock_trunk_centre  M2 3, M3 2, M4 116, M5 2
   clock_trunk_col136  M5 185, M6 2, M7 8
   clock_trunk_col195  M4 2, M5 181
   clock_trunk_col255  M4 6, M5 195

The global router's clock layer range is M4 to M7 (run record Designed clock
trunk), and nothing holds the trunk nets to M6 and M7. Holding them there, or
balancing on the routed trunk, is the next change to the tree.

Sign-off
--------

``signoff run`` at 8 threads judged the database in 64 minutes::

   OPEN  electrical   11 of 13 items passed
   OPEN  slack        39 of 45 items passed
   OPEN  clocks       11 of 16 items passed
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row parity_delta_engine:drc:*: remove the row
   FAIL  record       14 of 20 items passed
   SIGNOFF FAIL parity_delta_engine (not signed off): 23 passed; failed: drc, record; open: slack, clocks, electrical

DRC failed only because it passed while its pending row still stood: the two
M5.W.3 markers at the ``clk`` pin are gone with the 24 nm pin, and no other
marker is judged (the deck ran on 162 of the die's 806 windows). The row was
removed in 7d93f4a. ``record`` failed since the main figures moved from those
of run 6368343 (cell area 12,165 against 12,430 um2, wire length 746,192
against 770,244 um, setup -19.7 against +5.4 ps, and 32,506 excepted endpoints
against 378, which are the scan flop hold exceptions of 653235e). A run with
``--record`` on the same database, with the corrected pending list, renews
``runs/signoff.csv``. It ran at 8 threads in 65 minutes, beside CI, and gave::

   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN parity_delta_engine (not signed off): 24 passed; open: slack, clocks, electrical

This is the sign-off verdict of run a01a42c. The open checks gave the same
figures as the first judgement.

.. list-table::
   :header-rows: 1

   * - check
     - run 6368343
     - run a01a42c
   * - setup, func, SS
     - +5.4 ps
     - -19.7 ps, 56 endpoints from ``cmd_rsp_ready`` and ``gc_tuser``
   * - hold, func, FF
     - -2.9 ps, 1 endpoint
     - -33.5 ps, 192 endpoints
   * - hold, shift, FF
     - -107.1 ps (SS -111.9 ps)
     - -61.2 ps, 23 scan inputs (SS -31.8 ps)
   * - port register skew, SS
     - 63.4 ps
     - 68.3 ps against 46.85 ps, 184 of 1,620 registers
   * - clock pin slew, TT
     - 180.7 ps, 187 pins
     - 166.6 ps against 60 ps, 170 pins
   * - data slew, SS
     - 363.6 ps, 15 pins
     - 321.2 ps against 320 ps, 1 pin
   * - DRC
     - 2 markers
     - pass
   * - IR drop, power
     - 1.18% at 110.1 mW
     - 1.01% at 110.3 mW
   * - placed cells, utilization
     - 73,354, 53.5%
     - 73,515, 53.2%

The remaining checks passed, among them bench, coverage, mutants, gate-level
simulation, equivalence, crossings, structure, routing and LVS.

The same database was judged with ``--release`` at 6 threads beside it:
``SIGNOFF FAIL parity_delta_engine (not signed off): 23 passed; failed: drc,
slack, clocks, electrical, record``. It ran with the old pending list, so
drc failed there on its stale row too. Under the release bars an open check
fails, so the release cannot pass while any row stands in the pending list.

Cells
-----

The routed netlist has 15,464 hold buffers (``HB4``), of which 772 sit in the
scan chains (21 to 74 a chain, against 13,434 in run 6368343). The rest come
from the clock-tree stage, whose hold repair found 13,035 endpoints under its
40 ps margin. Placed cells stay at 73,515 against 51,868 synthesized.

Own checks
----------

The first pass of the own checks failed scan shift and the reset X check,
since their gate models had no SLVT clock gate (``FAIL no model for cells:
ICGx4_ASAP7_75t_SL``). With the models added in 7d93f4a both pass on the final
netlist: 16 chains, 16,632 scan flops in 1,111 shift cycles, and 611 ``clk``
and 54 ``apb_pclk`` cycles after reset. Utilization (47.58% at the start,
SLVT 5.63%) and the layer check pass.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - clock insertion, SS
     - 512.3 ps (``apb_pclk`` 407.7 ps)
     - 350 ps
   * - clock skew, SS
     - 119.9 ps (``apb_pclk`` 34.9 ps)
     - 80 ps
   * - SRAM clock ahead of its own flops
     - 2.8 to 22.8 ps
     - 10 to 20 ps planned
   * - capacitance, global route against extraction
     - M2 +25.9%, M3 +16.6%, M4 -10.2%, M5 -18.3%, M6 -4.5%, M7 -43.7%
     - 5%
   * - 200 worst setup slacks, global route less sign-off
     - mean +17.9 ps, worst +49.3 ps
     - 15 ps
   * - stage margins
     - placement -21.8 ps setup; clock tree 27.3 ps setup, 13.0 ps hold;
       global route 22.7 ps setup, 19.5 ps hold
     - 365, 30 and 40, 15 and 25 ps

Not run: the hold ECO to its end, and ``make handoff-selftest`` on these views.
