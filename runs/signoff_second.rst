Second sign-off run, from a clean checkout
==========================================

``make signoff`` ran on a clean clone of fc44831 in an empty build folder. It
stopped in global routing, which was still clearing overflow with the clock
nets on M6 and M7 (run record Clock tree through the gates). After 6368343
moved them to M4 to M7, ``make signoff`` ran again in the same checkout. The
stages up to the clock tree found their inputs unchanged by content and kept
their databases, and global routing, detailed routing, the final stage, the
hand-off views, ``signoff run`` at 8 threads and the own checks ran anew.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan, global placement, placement, clock tree
     - 48 s, 71 s, 475 s, 271 s, 530 s (first part)
   * - global route
     - 826 s
   * - detailed route, 14 threads
     - 4,681 s, 37.4 GB at its peak
   * - final, GDS and hand-off views
     - 405 s and about 1 minute
   * - ``signoff run``, own checks
     - the rest of the 137 minutes of the second part

A clean run of 6368343 would take about 23 plus 137 minutes, 2 hours
40 minutes in all. The detailed router went from 25,144 violations after its
first pass to 3,037, 1,821, 28, 2 and 0.

The checkout was made before the bench had been brought up to the discard
rule of 25cce7c, so the bench, coverage, mutant and gate-level checks of this
run judged the old bench against the new RTL and failed. The checkout was
then brought to 4d88037, whose RTL, constraints and sign-off configuration
equal those of 6368343, and ``signoff run --record`` judged the same database
again at 6 threads in 65 minutes::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF OPEN parity_delta_engine (not signed off): 23 passed; open: drc, slack, clocks, electrical

``runs/signoff.csv`` holds its figures. The open checks gave the same figures
as the first judgement, and each stands in the pending list.

What the filler and flow changes gained
---------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - first run (90c1694)
     - this run (6368343)
   * - routing
     - 3,648 markers against filler cells
     - pass
   * - LVS
     - 1,154 shorts
     - pass
   * - DRC
     - 55 markers
     - 2 markers, M5.W.3 at (3.18, 0.00) and (3.18, 0.19)
   * - structure
     - 2 latches, 5 constant outputs, 40 unread inputs not listed
     - pass, with the ``[[allow]]`` entries
   * - electrical
     - 625 ns slew on ``scan_en``, 16 unbuffered ``scan_out`` ports
     - 15 pins over the 320 ps slew limit at SS, worst 363.6 ps
   * - setup, func, SS
     - +8.3 ps
     - +5.4 ps
   * - hold, func, FF
     - -0.71 ps, 2 endpoints
     - -2.9 ps, 1 endpoint
   * - hold, shift, SS
     - -129.6 ps
     - -111.9 ps, 77 endpoints
   * - port skew, SS
     - 148.9 ps
     - 63.4 ps against 46.85 ps
   * - clock slew, TT
     - 319 ps
     - 180.7 ps against 60 ps, 187 of 16,638 pins
   * - IR drop
     - 1.03% at 104.4 mW
     - 1.18% (8.3 mV) at 110.1 mW
   * - placed cells, utilization
     - 68,722, 52.0%
     - 73,354, 53.5%

Sign-off's verdict lines::

   FAIL  structure    7 of 10 items passed
   FAIL  routing      6 of 7 items passed
   FAIL  lvs          7 of 8 items passed
   SIGNOFF FAIL parity_delta_engine (not signed off): 15 passed; failed: bench, coverage, mutants, gatesim,
   structure, routing, lvs, goals, record; open: drc, slack, clocks, electrical

The structure, routing and LVS failures are the pending rows that no longer
match a miss (``nothing fails under the pending row ... remove the row``),
and those rows have been removed. ``goals`` failed because the stale bench's
patch run measured no rate, and ``record`` because the figures moved from
those of the first run.

The shift hold misses are paths from the APB registers into the ``clk``
registers, for example ``apb.request_address[1]`` to
``registers.counters[61]/D``. Sign-off gives a mean clock arrival of 228.8 ps
for ``apb_pclk`` and 442.7 ps for ``clk`` at SS, and shift times the two
together. The shift-mode hold session after the tree added 249 buffers, and
setup repair at global route removed some of them again, since the same pins
carry functional ``clk`` paths. ``flow/balance_clocks.tcl`` now aligns the two
trees after the tree is built, which this run did not yet have.

Own checks
----------

Scan shift passed through all 16 chains on the final netlist, with 13,434
hold buffers in the chains (471 to 1,035 a chain). The reset X check,
utilization (53.52%, starting 47.58%), SLVT share (932 cells, 1.27%) and the
layer check passed. With the extraction now accepted where only unloaded
drivers lack parasitics (1,432 of them), the clock and correlation checks ran
on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - clock insertion, SS
     - 540.8 ps
     - 350 ps
   * - clock skew, SS
     - 126.4 ps
     - 80 ps
   * - SRAM clock ahead of its own flops
     - 24.5 to 75.0 ps
     - 10 to 20 ps planned
   * - capacitance, global route against extraction
     - M2 +85.6%, M3 +10.6%, M4 -3.2%, M5 +4.8%, M6 +0.5%, M7 -21.2%
     - 5%
   * - 200 worst setup slacks, global route less sign-off
     - mean -26.0 ps, worst -62.5 ps
     - 15 ps
   * - stage margins
     - placement -33.5 ps setup; clock tree -652.6 ps setup, -46.3 ps hold;
       global route -26.7 ps setup, +2.1 ps hold
     - 100, 45 and 20, 15 and 10 ps

The clock-tree setup figure is taken after the shift-mode hold session, whose
buffers on the counters' inputs cost the functional paths there.
