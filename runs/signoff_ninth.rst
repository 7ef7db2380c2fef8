Reset assertion paths: run of c1fd590 and clean run of d98975a
==============================================================

Two runs of ``make signoff``, each on a clean clone in an empty build folder
with an empty HOME, 8 threads (detailed routing with 14). Both carry the
``scan_en`` tree and the ``shift`` constraints on the SE pins of 3a69260,
whose own run did not reach sign-off (run record Clean run of 3a69260 with
the scan_en tree).

c1fd590 changed the ``func`` constraints: they enable the timer's preset and
clear arcs, so the paths from ``rst_n`` and ``apb_presetn`` through the reset
synchronizers' clear arcs are timed, and every path from ``rst_n`` is held to
one ``clk`` period less the port's output delay, from ``apb_presetn`` to
``apb_pready`` to one ``apb_pclk`` period less its 4,000 ps (Specification,
Constraints). Before, these paths were not timed: on a two-flop test netlist
``report_checks -from rst_n -to`` the output found no path, and with the arcs
enabled the path is 95.5 ps against 517 ps.

Run of c1fd590
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis, floorplan
     - 62 s, 85 s
     -
   * - global and detailed placement
     - 7 min 47 s, 4 min 18 s
     - setup -36.5 ps, TNS -912.7 ps, hold -19.4 ps on ideal clocks, 55,346
       cells. The worst path is new: ``rst_n`` to ``parity_tvalid``,
       593.5 ps against 557 ps, through the ``parity_reset`` synchronizer's
       clear arc and four ``BUFx10`` from the synchronizer to the AND at the
       pin. The placement report now judges against the placement setup
       margin of +385 ps (missed)
   * - clock tree
     - 11 min 40 s
     - setup +23.29 ps, hold +2.38 ps after repair (the hold repair stopped at
       1.7 ps on ``fifo.output_valid``); shift hold -64.12 ps before and
       +10.01 ps after 602 hold buffers, the worst before being the removal
       checks at the reset synchronizers' RESETN pins; two of the buffers
       went on ``rst_n`` (``hold40894``, an ``HB4xp67`` of 75 ps at SS, on
       the port net, and ``hold40895`` after the input buffer), and the
       functional setup after that session read -103.94 ps at
       ``parity_tvalid``
   * - global route
     - 10 min 18 s
     - setup +50.03 ps, hold +25.77 ps, 84,774 cells, no overflow;
       ``rst_n`` to ``parity_tvalid`` +53.0 ps, to ``host_tready`` +55.1 ps,
       ``apb_presetn`` to ``apb_pready`` 633.7 ps against 6,000 ps
   * - detailed route
     - 30 min 41 s
     - 0 violations, 36.2 GB peak
   * - ECO
     - 35 min 7 s
     - functional round: setup +18.1 ps at SS and hold +9.9 ps at FF on the
       routed extraction; the SRAM clock trim put banks 0 to 5 and the FIFO
       SRAMs at 14.9 to 17.9 ps as judged, banks 6 and 7 stayed at 14.4 and
       11.8 ps. Shift round: hold -22.4 ps at FF with 12 misses, 218 nets
       held. After the route round: setup -71.4 ps at SS, hold +8.6 ps at FF
       (functional), shift hold +6.3 ps

The miss after the ECO is ``rst_n`` to ``parity_tvalid``, 628.4 ps against
557 ps. The shift round put one more hold buffer, ``hold41586`` (an
``HB4xp67``, 81.8 ps at SS), on the ``rst_n`` port net ahead of the two of
the clock-tree stage, so that 185.8 ps of hold delay stood between the pin
and the synchronizers. The only shift hold checks behind that net with
little slack are the synchronizers' removal checks: the other endpoints of
``rst_n`` in shift had 141 ps or more on the final database. The
functional round writes each net's setup slack so that the shift round
leaves the short nets alone, but it wrote the nets driven by cell outputs
only, so the port net was not held.

The hand-off of this run wrote the reset assertion into the timing models,
as a combinational arc from ``rst_n`` to the five ``clk`` ready and valid
outputs and from ``apb_presetn`` to ``apb_pready``, and its model check
passed with 0 failures. The run's sign-off was stopped during its function
checks, since the database failed setup and the next run needed the machine.

Fix (d98975a):

- The ``shift`` constraints leave the synchronizers' removal check unjudged.
  ``test_mode`` at 1 selects the reset pin in each synchronizer, so nothing
  reads the synchronizer flops while shifting; the constraints stop with an
  error if a timing path starts at a second synchronizer flop. With
  ``test_mode`` held at 0 in a copy of the constraints, on the final database
  of this run, they stopped with ``a timing path starts at a reset
  synchronizer's second flop with test_mode at 1``. With the constraints as
  committed, ``report_checks -path_delay min`` to the synchronizers' RESETN
  pins found no path, and the other paths from ``rst_n`` in shift read
  +141.4 ps or more.
- The ECO's functional round writes the setup slack of nets driven by input
  ports too (698 ports on the final database of this run, ``rst_n`` at
  -106.1 ps on placement parasitics), so the shift round holds them.

Clean run of d98975a
--------------------

``make signoff`` on a clean clone of d98975a, started at 11:22 beside the
run of c1fd590's hand-off, whose sign-off was then stopped. Synthesis to
placement have the same inputs as the run of c1fd590 and gave the same
figures.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis, floorplan
     - 50 s, 64 s
     -
   * - global and detailed placement
     - 7 min 16 s, 3 min 37 s
     - setup -36.5 ps, TNS -912.7 ps, hold -19.4 ps on ideal clocks, 55,346
       cells, as in the run of c1fd590
   * - clock tree
     - 12 min 36 s
     - setup +23.29 ps, hold +2.38 ps after repair; shift hold -17.57 ps
       before and +10.01 ps after 599 hold buffers, none on ``rst_n``; shift
       setup +1,482.26 ps; functional setup -54.93 ps at ``_73442_/D`` after
       that session
   * - global route
     - 9 min 32 s
     - setup +50.03 ps, hold +25.77 ps, 84,769 cells, no overflow
   * - detailed route
     - 28 min 10 s
     - 0 violations, 36.3 GB peak
   * - ECO
     - 33 min 59 s
     - functional round: setup +33.7 ps at SS and hold +8.9 ps at FF on the
       routed extraction; ``rst_n`` written with +99.7 ps of setup slack; the
       SRAM clock trim put banks 0 to 5 and the FIFO SRAMs at 15.0 to
       18.0 ps as judged, banks 6 and 7 stayed at 14.6 and 11.9 ps. Shift
       round: hold -21.7 ps at FF with 12 misses,
       210 nets held. After the route round: setup +34.8 ps at SS, hold
       +7.9 ps at FF (functional); shift setup +1,521.2 ps, shift hold
       +6.1 ps
   * - final
     - 5 min 32 s
     - setup +27.48 ps, hold +11.21 ps in the final report

The top-level ``make signoff`` of this run stopped during the detailed route
with ``make: *** [mk/signoff.mk:17: signoff] Terminated``, while the stage
commands under it ran on to the hand-off, probably from a stop sent to the
processes of the run of c1fd590; that has not been traced further. The
sign-off command therefore did not start. ``make signoff`` was run again in
the same checkout at 13:27; the content stamps kept every stage and the
hand-off, and the sign-off command and the own checks ran (64 min in all).
During the sign-off the checkout was brought to 998ffed, which changes only
documents and the pending list, so the own checks read the pending rows of
this run.

Sign-off
~~~~~~~~

The sign-off command gave::

   SIGNOFF FAIL parity_delta_engine (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with the record's three misses all in the figures of the exceptions, which
the constraint changes of c1fd590 and d98975a move::

   fail excepted_endpoints: 34303, recorded as 32506 (within 0.02)
   fail exceptions: 20, recorded as 18 (within 0.02)
   fail max_delays_ns: 10.937, recorded as 0.937 (within 0.0187)

The two new exceptions are the bound from ``apb_presetn`` to ``apb_pready``
(10 ns, the longest bound now) and the ``shift`` false path at the
synchronizers' removal checks. ``signoff run --only exceptions --record`` on
the same database (12 min 18 s at 8 jobs) passed the exceptions check again
and wrote the three figures to ``runs/signoff.csv``. A full ``signoff run`` of
the same database with the renewed record (``--out build/signoff/full2``,
8 jobs, 59 min) then gave::

   SIGNOFF PASS parity_delta_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with the record at 20 of 20 and the same figures as below.

Figures of the sign-off command, from its report:

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - run of 31cddd0 with its ECO at 5e7a55c
   * - setup, SS, functional
     - +26.8 ps
     - +20.7 ps
   * - hold, FF, functional and shift
     - +12.3 ps and +6.1 ps
     - +17.9 ps and +5.45 ps
   * - shift setup, SS
     - +1,521.2 ps
     - +1,377.7 ps, with the gated flops untimed
   * - clock pin slew at TT, port register spread
     - 47.6 ps, 25.4 ps
     - 38.9 ps, 21.9 ps
   * - placed cells, utilization
     - 84,801, 54.64%
     - 84,888
   * - power, IR drop
     - 110.96 mW, 1.01%
     - 111.1 mW, 1.01%
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - coverage, mutants
     - 100% lines, 99.03% branches; 100%, 95% in control logic (survivor 98)
     - the same

Own checks
~~~~~~~~~~

From the same ``make signoff``, gated item by item (85a5b86)::

   pass scan-shift
   pass reset-xcheck
   open clock-check: clock_insertion pending
   pass util-check
   pass layer-check
   open correlation-check: correlation_slack pending
   open stage-margin-check: stage_margin_placement_setup, stage_margin_cts_setup, stage_margin_cts_hold, stage_margin_global_route_hold pending

- Clock check on the sign-off extraction: ``clk`` insertion 394.1 ps
  against 350 ps (missed), skew 46.8 ps; SRAM clock pins 11.8 to 17.2 ps
  early against the window of 10 to 20 ps; ``apb_pclk`` 306.8 ps and
  41.8 ps.
- Correlation: capacitance M2 to M7 within 2.8% (M7 +2.8%); slack part 33
  of 254 endpoints over 15 ps, mean +7.5 ps, the four worst +127.2 to
  +134.3 ps at ``gc_port`` entry registers, not traced on this run.
- Stage margins: placement setup -36.5 ps at ``parity_tvalid`` against
  385 ps, clock-tree setup -54.9 ps at ``_73442_/D`` against 60 ps and hold
  18.6 ps against 65 ps, global-route setup 50.8 ps against 50 ps (met) and
  hold 23.6 ps against 25 ps.
- Scan shift: 16 chains, 16,632 scan flops, 1,109 shift cycles. Reset X
  check: 611 ``clk`` and 54 ``apb_pclk`` cycles. Utilization 47.58% at the
  start, SLVT 4,406 of 84,801 cells (5.20%). Layers pass.

In sign-off's functional timing at SS the worst path of the reset bounds is
``rst_n`` to ``parity_tvalid``, 458.2 ps against 557 ps (+98.8 ps), through
the synchronizer's clear arc (83.3 ps) and no hold buffer; the next are
``rst_n`` to synchronized-reset registers at +122.1 ps and more.

The hand-off models carry the reset assertion as combinational arcs from
``rst_n`` to the five ``clk`` ready and valid outputs and from
``apb_presetn`` to ``apb_pready``; the model check passed with 0 failures.
