Release notes
=============

Release 1.0
-----------

Release 1.0 of the parity-delta engine is the block as ``make signoff`` builds
it at commit a01a42c. It is not signed off. Every figure below comes from run
a01a42c: ``make signoff`` on a clean clone of dc59df6 in an empty build folder,
resumed in the same checkout at a01a42c, whose two changes touch only the
final stage, so that the stages up to detailed routing kept their databases
by content (run record Third sign-off run). A rebuild of a clean checkout
of the release in an empty build folder reached the same figures at the
global route (+18.7 ps setup, +19.5 ps hold) and was stopped there (run
record Rebuild of run a01a42c to global route). That it rebuilds the routed
database and the sign-off figures rests on the stages' content stamps and
has not been shown by a complete rebuild.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - state in 1.0
   * - RTL
     - frozen at 917f012, with the one later change of 25cce7c (Specification,
       RTL freeze), ``NUM_BANKS`` 8
   * - specification, Interface, design review, model check
     - as committed, with the Murphi models passing
   * - testbench and reference model
     - twelve runs passing, line coverage 100%, branch coverage 99.03%,
       mutants 30 of 30 and 19 of 20 in control logic
   * - constraints
     - functional and scan shift modes, every exception with its reason
   * - physical flow
     - synthesis, scan, floorplan, power grid, placement, designed clock
       trunk, global and detailed routing and the final stage, each redone
       when its inputs change
   * - hand-off views
     - GDS, abstract LEF, Liberty at SS, TT and FF, netlists, SPEF, the SDC of
       both modes and a manifest, written by ``make handoff`` and read back by
       the model check (SS model within 10 ps of the block, 0 failures)
   * - technology set-up
     - ``tech/`` as generated, with the correlation and margin tables of
       Technology measured on run a01a42c
   * - hold ECO
     - ``make eco`` is included but is not part of ``make signoff``, since its
       detailed route does not converge on this block

Sign-off verdict
~~~~~~~~~~~~~~~~

``signoff run --record`` on the database of run a01a42c gave SIGNOFF OPEN,
with 24 checks passing and slack, clocks and electrical open (run record
Third sign-off run). A first judgement before the pending list was corrected
had failed drc on a stale row and record on figures that had moved.
``signoff run --release`` on the same database gave::

   SIGNOFF FAIL parity_delta_engine (not signed off): 23 passed; failed: drc, slack, clocks, electrical, record

It ran before the pending list was corrected, so drc failed there on its
stale row as well. A release judgement cannot pass while any item is open,
so 1.0 is released with the open items below.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure in run a01a42c
     - reason
   * - setup, func, SS
     - -19.7 ps on 56 endpoints from ``cmd_rsp_ready`` and ``gc_tuser``
     - input ports whose budget counts from the mean register arrival, with
       the clock spread after routing
   * - hold, func and shift
     - -33.5 ps at FF on 192 endpoints (func), -61.2 ps at FF on 23 scan
       inputs (shift)
     - the clock spread after routing, and no hold ECO on the routed block
   * - clock insertion and skew
     - 512.3 ps and 119.9 ps at SS against 350 and 80 ps
     - the trunk takes about 300 ps to the taps in four stages, and the
       router put it on M4 and M5 where the taps were brought level for M6;
       three attempts have missed the insertion
   * - port register skew, clock pin slew
     - 68.3 ps against 46.85 ps at SS, 166.6 ps against 60 ps at TT on 170
       pins
     - as above
   * - data slew
     - 321.2 ps against 320 ps at SS on one scan input
     - a 103 um scan hop between two flops of one clock leaf that spreads
       along the FIFO row
   * - correlation
     - M2 +25.9%, M3 +16.6%, M4 -10.2%, M5 -18.3%, M6 -4.5%, M7 -43.7%,
       worst slack difference 49.3 ps
     - the fit was made on run 6368343, whose clock wires lay on other layers
   * - stage margins
     - clock tree 27.3 ps setup against 30 and 13.0 ps hold against 40,
       global-route hold 19.5 ps against 25, placement -21.8 ps against 365
     - as in Technology, Margins
   * - placed cells
     - 73,515 against an estimate of about 48,000, with 15,464 hold buffers
     - hold repair at the clock-tree stage on 13,035 endpoints

The figures that rest on the SRAM macros' typical-only model (the SRAM read
paths, their hold, power and IR drop) are estimates.

After 1.0
---------

The flow on main has changed at the clock-tree and global-route stages
since 1.0: the trunk and the long nets inside the trees are routed and
estimated on M6 and M7 and the other clock nets as signals, leaf nets that
spread too far for the clock pin slew are split, and the timer is told of
each edit made through the database before it estimates. These changes were
judged at the global route on the placement of the rebuild (run record Trunk
on M6 and M7 and split clock leaves). No run of them has been routed or
signed off, so no figure of 1.0 changes.

The hold ECO is a stage of ``make signoff`` on main: its repair rounds no
longer route, and when they change a cell a route round removes every wire
and routes the whole block again from the guides, in place of the
incremental route that did not converge. Its first repaired and routed
block is the run of 47106f4 below.

A clean run of 2839966 (the flow with the trunk on M6 and M7, before the ECO
stage and the sixth clock change) met functional setup and hold at every
corner and the port register window; shift-mode hold, clock pin slew at TT
and one data slew pin stayed open (run record Clean run of 2839966). The
figures of 1.0 are unchanged, since 1.0 is the database of run a01a42c.

A clean run of 47106f4 with the hold ECO (its final stages and sign-off at
e2f4137, which changes no stage input) met setup and hold in both modes at every corner
and the clock checks of sign-off, with ``clk`` skew 53.9 ps and ``apb_pclk``
within its limits. The ECO routed its repaired block again from the guides
with no violation. Two data pins over the slew limit stayed open, and ``clk``
insertion is 420.1 ps (run record Clean run of 47106f4 with the hold ECO).
That database is not released: the slew pins are open, and the own checks
for insertion, correlation and stage margins miss.

A clean run with the fit of run 2839966 and the ECO's slew repair (stages to
the global route at a24c10d, the ECO and sign-off at 5d4b8d0, with unchanged
stage inputs) passed every check of sign-off on its database: setup and hold
in both modes at every corner, the clock checks, and no pin over a slew or
capacitance limit. Its verdict failed only on the stale electrical pending
row and on the record of cell area and wire length, which a partial run on
the same database settled (run record Clean run of a24c10d with the slew
ECO). That database is not released either: no whole sign-off run has judged
it with the corrected list, and the own checks for insertion (426.8 ps),
correlation and stage margins miss.
