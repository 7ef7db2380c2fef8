Clean run of 0e2bdc3 with the fit of 5d4b8d0
=============================================

``make signoff`` ran on a clean clone of 0e2bdc3 in an empty build folder with
an empty HOME. 0e2bdc3 is the first commit with the technology set-up fitted
on run 5d4b8d0 (per-layer RC per micron of global route, stage margins setup
385, 60 and 50 ps and hold 65 and 25 ps). A session stop came during the
detailed route. The clone was brought forward to c2f5057, which changes only
documents, the run record and the pending list, and ``make signoff`` started
again in the same checkout: the content stamps kept every stage up to the
global route, and the detailed route ran again from its start. The run is
named after 0e2bdc3 below. It is the first full run with the fit of 5d4b8d0
and the measurement of that fit.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, global and detailed placement
     - 2 min 9 s, 2 min 46 s, 14 min 56 s, 9 min 48 s
     - placement setup -21.8 ps, hold -19.3 ps on ideal clocks
   * - clock tree
     - 32 min 29 s
     - 15,576 endpoints under the 65 ps hold margin; setup +27.57 ps, hold
       +16.41 ps after repair; shift session -31.82 ps before and +9.87 ps
       after its 789 hold buffers
   * - global route
     - 23 min 50 s
     - setup +50.38 ps, hold +25.17 ps, no overflow
   * - detailed route
     - 1 h 18 min (14 threads, 36.0 GB)
     - 0 violations
   * - ECO
     - 1 h 30 min
     - see below
   * - final report, hand-off views
     - 15 min 54 s, 17 min 35 s
     - model check 0 failures
   * - sign-off, own checks
     - 1 h 43 min with 8 jobs, then 22 min
     -

Hold ECO
--------

The functional round timed the routed block on its own extraction and found
one pin under its 10% slew margin (4.9% over the limit). It changed two hold
buffers from HB4xp67 to HB1xp67::

   eco func 5_3_fillcell.odb: setup slow 10.2 ps, fast 144.2 ps; hold slow 28.3 ps, fast 10.9 ps; 0 hold misses
   eco func: worst slew slack -4.9% of its limit

The shift round found two scan inputs under its margin (-3.2 ps at FF), held
28 nets short of setup slack and changed 8 cells. The route round removed the
wires of the 80 changed nets and of 86,237 more and routed the block from
the guides with no violation (35.2 GB). The timing rounds after it::

   eco func 5_4_eco.odb: setup slow 23.2 ps, fast 167.6 ps; hold slow 28.0 ps, fast 10.5 ps; 0 hold misses
   eco func: worst slew slack 2.8% of its limit
   eco shift 5_4_eco.odb: setup slow 1259.6 ps, fast 1610.6 ps; hold slow 23.2 ps, fast 4.3 ps; 0 hold misses

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - run 5d4b8d0
     - this run
   * - slack
     - func setup +7.2 ps (SS), hold +34.5 ps (FF); shift hold +3.7 ps (FF)
     - func setup +23.2 ps (SS), hold +13.5 ps (FF); shift hold +4.3 ps
       (FF), +13.0 ps (TT), +23.2 ps (SS); 45 of 45 items pass
   * - clocks
     - clock pin slew 32.6 ps at TT, port registers within 21.8 ps
     - clock pin slew 31.0 ps at TT, port registers within 24.1 ps of their
       mean against 46.85 ps; 16 of 16 items pass
   * - electrical
     - no pin over a limit; failed on the stale pending row
     - no pin over a limit; worst slew 311 ps at SS against 320 ps
       (``_48380_/A``), worst capacitance 15.8 fF against 23.04 fF; 13 of
       13 items pass
   * - record
     - failed on cell area and wire length
     - 20 of 20 items pass (cell area 13,247.9 um2, wire length 761,661 um,
       power 111.4 mW)

The verdict::

   SIGNOFF PASS parity_delta_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

It is the first SIGNOFF PASS of the block. The checkout has no copy of the
locked limits beside it in /var/cache, so the lock check had nothing to
compare; the project's copies of the limits were taken before the run and are
unchanged. ``signoff run --release`` on the same database, at 6 jobs beside
the main run, gave the same verdict::

   SIGNOFF PASS parity_delta_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Release 1.0 is this database (Release notes). The record figures of
``runs/signoff.csv`` were within 2% and were not renewed.

Own checks
----------

Scan shift, the reset X check, utilization and layers below are those of
the run's own checkout. The clock, correlation and stage-margin checks were
run again from main at 4245911 on this run's databases and sign-off
extraction, since main reads the constraints again once the parasitics are in
place (Technology, Margins) and judges the SRAM clock offsets. The run's own
checkout gave the same clock figures without the SRAM judgement, and 39 of
254 slacks over 15 ps in the correlation.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, reset X check, layers
     - pass: 16 chains flushed in 1,110 shift cycles; 611 ``clk`` and 54
       ``apb_pclk`` cycles after reset without an unknown control output
   * - utilization and SLVT
     - pass: 54.58%, 83,940 standard cells of which 4,476 SLVT (5.33%)
   * - clock
     - ``clk`` insertion 419.8 ps against 350 ps (open, pending); skew 37.9
       ps; ``apb_pclk`` 311.2 ps and 46.8 ps. Segments at the latest flop
       (``fifo.skid[0].entry_register.lanes[4].value[132]``): pin to tap
       223.5, tap to gate 88.6, gate 19.6, gate to flop 88.0 ps. SRAM clocks
       9.4 to 25.4 ps early against the flops of their own hierarchy, which
       the check now fails against 10 to 20 ps: banks[0] 25.4, banks[1]
       22.9, banks[2] 22.0 and the FIFO SRAMs 20.0 to 21.2 ps, banks[7]
       9.4 ps
   * - correlation (fit of 5d4b8d0)
     - capacitance M2 +0.2%, M3 -0.3%, M4 -0.3%, M5 +0.2%, M6 +0.2%, M7
       +1.0%, all within 5%; 36 of 250 setup slacks over 15 ps, mean +8.4
       ps, worst +64.8 ps at ``stripes.slot_stripe[61]$_SDFFE_PN0P_/D``
       (open, pending)
   * - stage margins (of 5d4b8d0)
     - placement setup -21.8 ps against 385; clock tree setup 11.2 ps
       against 60 and hold 15.7 ps against 65; global route setup 51.3 ps
       against 50 (met) and hold 24.6 ps against 25 (open, pending)

The capacitance part of the correlation is met on the first full run after
the fit. The slack part misses on paths through one net of 68 loads:
``place7538`` (BUFx10) drives it with 64.1 fF on the global route and 66.6
fF extracted, but its delay to ``_67372_``, the far load on the path to
``stripes.slot_stripe[61]``, grows from 108.7 to 161.5 ps at SS, where the
seven worst endpoints end. The global route's estimate of that tree's
delay to its far loads is short. Neither the Liberty nor the constraints
limit fanout (a note of sign-off's electrical check), and the repairs left
the net at 68 loads.

What this run decided
---------------------

- The fit of 5d4b8d0 meets the per-layer capacitance correlation on the next
  full run (within 1.0% on M2 to M7, against +25.6% and +24.8% on M2 and M7
  with the fit before it).
- The clock-tree and global-route stages miss their margins by the stage
  check; the global-route setup margin is met (51.3 ps against 50 ps).
- The SRAM clocks come out 9.4 to 25.4 ps early; the ECO's SRAM clock trim
  (design review T1 to T6), put on main after this run, had all twelve at
  11.3 to 17.6 ps on this run's routed database before its route round.
