Clean run of a24c10d with the slew ECO
======================================

``make signoff`` ran on a clean clone in an empty build folder with an empty
HOME. Synthesis to the global route ran at a24c10d, the first commit with the
technology set-up fitted on run 2839966 (stage margins setup 205, 35 and 30
ps, hold 65 and 40 ps). Session stops came after the global route and during
the ECO. Each time the clone was brought forward and ``make signoff`` started
again in the same checkout: the detailed route ran at a336543 and the ECO,
final stage, hand-off views and sign-off at 5d4b8d0. Between a24c10d and
5d4b8d0 only the ECO script (the slew repair of d12b71b), CI, documents and
the pending list changed, and the content stamps kept every stage whose
inputs were unchanged. The run is named after 5d4b8d0 below. It is the first
full run with the fit and margins of run 2839966 and with the ECO's slew
repair.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, global and detailed placement
     - 2 min 7 s, 2 min 47 s, 14 min 33 s, 9 min 27 s
     - placement setup -21.8 ps, hold -19.3 ps on ideal clocks
   * - clock tree
     - 32 min 10 s
     - 15,545 endpoints under the 65 ps hold margin; setup +11.96 ps, hold
       +11.16 ps after repair; shift session -21.25 ps before and +9.91 ps
       after its 824 hold buffers
   * - global route
     - 28 min 31 s
     - setup +30.18 ps, hold +37.79 ps, no overflow
   * - detailed route
     - 1 h 26 min (14 threads, 36.8 GB)
     - 0 violations
   * - ECO
     - 1 h 48 min
     - see below
   * - final report, hand-off views
     - 14 min 10 s, 22 min 28 s
     - model check 0 failures
   * - sign-off, own checks
     - 2 h 1 min with 8 jobs, then 20 min
     -

Hold ECO
--------

The functional round timed the routed block on its own extraction, found two
pins under its 10% slew margin (the worst 16.5% over the limit), resized one
flop and put in two buffers::

   eco func 5_3_fillcell.odb: setup slow 2.5 ps, fast 146.3 ps; hold slow 54.3 ps, fast 32.2 ps; 0 hold misses
   eco func: worst slew slack -16.5% of its limit
   eco func: SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_L at fifo.output_register.lanes\[0\].value\[14\]$_DFF_P_

The shift round found five scan inputs short of its margin (-7.3 ps at FF),
held 111 nets short of setup slack, and put in 12 hold buffers. The route
round removed the wires of the 72 changed nets and of 86,505 more and routed
the block from the guides in 78 minutes at 35.6 GB; the first pass ended with
20,523 violations and the router converged to none. The timing rounds after
it::

   eco func 5_4_eco.odb: setup slow 4.7 ps, fast 150.7 ps; hold slow 54.9 ps, fast 34.5 ps; 0 hold misses
   eco func: worst slew slack 8.7% of its limit
   eco shift 5_4_eco.odb: setup slow 1221.5 ps, fast 1601.0 ps; hold slow 15.6 ps, fast 3.7 ps; 0 hold misses

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - run of e2f4137
     - this run
   * - slack
     - func setup +21.4 ps (SS), hold +16.5 ps (FF); shift hold +5.2 ps (FF)
     - func setup +7.2 ps (SS), hold +34.5 ps (FF); shift hold +3.7 ps (FF),
       +11.1 ps (TT), +15.6 ps (SS); 45 of 45 items pass
   * - clocks
     - clock pin slew 41.9 ps at TT, port registers within 27.0 ps
     - clock pin slew 32.6 ps at TT, the 1,619 port registers within 21.8
       ps of their mean against 46.85 ps; 16 of 16 items pass
   * - electrical
     - two pins at SS, 362.8 and 333.4 ps against 320 ps
     - no pin over a limit; worst slew 292.1 ps at SS
       (``dispatcher.transport[3].data_register.lanes[6].value[204]$_DFF_P_/SE``);
       fails only on the stale pending row
   * - record
     - fails on the figures of run a01a42c
     - fails on cell area (13,275 against 12,164 um2) and wire length
       (761,140 against 746,190 um), the growth from the clock-tree hold
       buffers

The verdict, with the pending list of 5d4b8d0 still holding the electrical
row::

   SIGNOFF FAIL parity_delta_engine (not signed off): 26 passed; failed: electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   fail pending/*: nothing fails under the pending row parity_delta_engine:electrical:*: remove the row
   fail cell_area_um2: 13275, recorded as 12164 (within 243)
   fail wire_length_um: 7.6114e+05, recorded as 7.4619e+05 (within 1.49e+04)

The electrical row left the pending list. ``signoff run --only
placement,routing,electrical --record`` on the same database, with the
corrected list, then gave::

   PASS  electrical   13 of 13 items passed, 668 s
   SIGNOFF PARTIAL parity_delta_engine (not signed off): 3 passed; not applicable: record; not run: ...

and wrote the placement and routing figures to ``runs/signoff.csv`` (cell
area 13,275.3 um2, wire length 761,141 um). The record's setup and hold
figures stay those of run e2f4137 (0.021424 and 0.005236 ns), which the record
check of this run passed against its own (0.007217 and 0.003699 ns). A whole
sign-off run with the corrected list and the renewed record was not made; by
the checks above it would fail nothing. Every check of sign-off passes on
this database.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, reset X check, layers
     - pass
   * - utilization and SLVT
     - pass: 54.61%, 84,201 standard cells of which 4,461 SLVT (5.30%)
   * - clock
     - ``clk`` insertion 426.8 ps against 350 ps (open, pending); skew 43.2
       ps; ``apb_pclk`` 292.7 ps and 39.9 ps. Segments at the latest flop:
       pin to tap 269.8, tap to gate 95.5, gate 19.7, gate to flop 41.8 ps.
       SRAM clocks 9.3 to 33.5 ps early against the flops of their own
       hierarchy; the four FIFO SRAMs 32.4 to 33.5 ps
   * - correlation (fit of 2839966)
     - M2 +25.6%, M3 +4.0%, M4 -8.2%, M5 -9.7%, M6 -6.1%, M7 +24.8%; 40 of
       243 setup slacks over 15 ps, mean +5.2 ps, worst +49.1 ps at
       ``dispatcher.ingress_register.lanes[2].value[71]$_DFF_P_/D`` (open,
       pending)
   * - stage margins (of 2839966)
     - placement setup -21.8 ps against 205; clock tree setup -20.7 ps
       against 35 and hold 13.3 ps against 65; global route setup 21.9 ps
       against 30 and hold 37.8 ps against 40 (open, pending)

The stage check times each stage's database in a session of its own, with
both corners loaded, and its clock-tree setup (-20.7 ps) and global-route
setup (21.9 ps) are below what the flow's own stage reports gave (+11.96 and
+30.18 ps). The difference was seen and not traced.

What this run decided
---------------------

- The slew repair of the ECO closes the electrical class: no pin is over a
  limit at any corner.
- The 65 ps clock-tree hold margin raised the placed cells from 73,115 to
  84,201 and the cell area by 9%, which fails the record figures until they
  are renewed.
- The fit of 2839966 missed the correlation again; the cause and the new fit
  are in Technology, Present fit, run 5d4b8d0. The fit and the stage margins
  were derived again from this run (0e2bdc3).
