Release notes
=============

Release 1.0
-----------

Release 1.0 of the parity-delta engine is the block as ``make signoff`` builds
it at commit c2f5057, whose stage inputs are those of 0e2bdc3. It is not signed off: the sign-off
command gives SIGNOFF PASS, and four items of the project's own checks miss
(Open items below): ``clk`` insertion 419.8 ps against
350 ps, the SRAM clock offsets 9.4 to 25.4 ps against 10 to 20 ps, the slack
part of the correlation (36 of 250 endpoints over 15 ps) and the stage
margins. Every figure below comes from the run of 0e2bdc3: ``make signoff`` on a
clean clone of 0e2bdc3 in an empty build folder with an empty HOME, brought
to c2f5057 after a session stop during the detailed route and resumed in the
same checkout, which kept every stage up to the global route by its content
stamp (run record Clean run of 0e2bdc3 with the fit of 5d4b8d0). That run is
itself the clean build of the release; a second rebuild to the same figures
has not been run.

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
       trunk, global and detailed routing, the hold and slew ECO on the routed
       block and the final stage, each redone when its inputs change
   * - hand-off views
     - GDS, abstract LEF, Liberty at SS, TT and FF, netlists, SPEF, the SDC of
       both modes and a manifest, written by ``make handoff`` and read back by
       the model check (0 failures)
   * - technology set-up
     - ``tech/`` as generated from the fit of run 5d4b8d0, with its
       correlation measured on the run of 0e2bdc3 (Technology)

Sign-off verdict
~~~~~~~~~~~~~~~~

The sign-off command in ``make signoff`` gave::

   SIGNOFF PASS parity_delta_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff run --release`` on the same database, beside it, gave the same
line. The build folder had no copy of the locked limits beside it, so the lock
check had nothing to compare there. Setup is +23.2 ps at SS, hold +13.5 ps
(functional) and +4.3 ps (shift) at FF, the clock pin slew 31.0 ps at TT, the
port registers within 24.1 ps of their mean, the worst slew 311 ps against
320 ps, IR drop 1.01% at 111.4 mW, and the record figures within 2%.

Open items
~~~~~~~~~~

These are the project's own checks that miss, each with its row in the
pending list. Sign-off does not judge them.

.. list-table::
   :header-rows: 1

   * - item
     - figure in the run of 0e2bdc3
     - reason
   * - ``clk`` insertion
     - 419.8 ps at SS against 350 ps (skew 37.9 ps, ``apb_pclk`` 311.2 ps
       and 46.8 ps, met)
     - the trunk from the pin to the taps takes 224 to 270 ps; four attempts
       have missed it
   * - SRAM clock offsets
     - 9.4 to 25.4 ps early against 10 to 20 ps
     - the chains are cut on placement estimates; the ECO trim on main is not
       in 1.0
   * - correlation, slack part
     - 36 of 250 worst setup slacks over 15 ps, worst +64.8 ps (capacitance
       within 1.0% on M2 to M7, met)
     - one net of 68 loads whose routed delay to its far loads the global
       route puts 53 ps short
   * - stage margins
     - placement setup -21.8 ps against 385 ps, clock tree 11.2 ps setup
       against 60 ps and 15.7 ps hold against 65 ps, global-route hold
       24.6 ps against 25 ps
     - Technology, Margins
   * - placed cells
     - 83,940 against an estimate of about 48,000 (limit 96,000)
     - about 26,000 hold buffers from the clock-tree stage's 65 ps margin

The figures that rest on the SRAM macros' typical-only model (the SRAM read
paths, their hold, power and IR drop) are estimates.

After 1.0
---------

Main has changed since 1.0, and the clean run of d98975a is the first full
run with every change below (run record Reset assertion paths: run of
c1fd590 and clean run of d98975a). The own
checks' stage timing reads the constraints again once its parasitics are in
place, and the clock-tree stage reports functional timing after its
shift-mode session (a4c4441). The ECO's functional round trims the SRAM
clock chains on the routed block's extraction, and the own clock check fails
an SRAM clock outside 10 to 20 ps (4245911, 414c271). The flow constraints
set a fanout limit of 16 for repair (31cddd0, Technology, Fanout limit); a
clean run of 31cddd0 reached the global route with +50.05 ps setup and
+24.72 ps hold and 84,857 cells, against +50.38 ps, +25.17 ps and 83,920 in
the run of 1.0 (run record Fanout limit of 16, trial to global route). The
SRAM clock trim counts the unrouted nets of an added stage as later than
timed (3d23fd1), after the ECO of that run read its six chains with an added
stage 2.0 to 4.2 ps less early after routing. With that count, the ECO of
the same run put all twelve SRAM clocks at 13.3 to 17.6 ps after its route
round (run record Clean run of 31cddd0 with the fanout limit).

That run also showed a fault that the sign-off of 1.0 could not see. The
``shift`` constraints held ``scan_en`` at 1 on the port, which in the timer
stops the rising edge at every clock gate, so sign-off timed the shift mode
of the ungated flops only. The flow's ECO timed the rest in a session of its
own, and in 1.0 it read the shift setup at SS as +1,259.6 ps and repaired the
shift hold at FF. With the fanout limit, placement strung ``scan_en`` along
80 buffers in series and the latest clock gate enable was 170.9 ps short at
SS. Since 141c51e, ``scan_en`` has a buffer tree of its own and the
``shift`` constraints hold the scan flops' SE pins instead of the port, so
sign-off itself now times the gated flops and ``scan_en`` in ``shift``. A
rebuild of main therefore does not give the figures of 1.0.

The constraints of 1.0 did not time the assertion of the resets: the timer
leaves the reset synchronizers' clear arcs out unless they are enabled, so
the paths from ``rst_n`` and ``apb_presetn`` to the gated ready and valid
outputs were bounded by nothing, and the timing models of 1.0 have no arc
for them. Since c1fd590 the ``func`` constraints enable those arcs and bound
each path within one period less the port's output delay, and since d98975a
the ``shift`` constraints leave the synchronizers' removal check unjudged.
The clean run of d98975a reads ``rst_n`` to ``parity_tvalid`` at 458.2 ps
against 557 ps at SS, and its timing models carry the arcs (run record Reset
assertion paths: run of c1fd590 and clean run of d98975a).

Before 1.0
----------

The first release candidate was the block as ``make signoff`` built it at
commit a01a42c. It was not signed off. Every figure below comes from run
a01a42c: ``make signoff`` on a clean clone of dc59df6 in an empty build folder,
resumed in the same checkout at a01a42c, whose two changes touch only the
final stage, so that the stages up to detailed routing kept their databases
by content (run record Third sign-off run). A rebuild of a clean checkout
of the release in an empty build folder reached the same figures at the
global route (+18.7 ps setup, +19.5 ps hold) and was stopped there (run
record Rebuild of run a01a42c to global route). That it rebuilds the routed
database and the sign-off figures rests on the stages' content stamps and
has not been shown by a complete rebuild.

Contents of the candidate
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - state in the candidate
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

Verdict of the candidate
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --record`` on the database of run a01a42c gave SIGNOFF OPEN,
with 24 checks passing and slack, clocks and electrical open (run record
Third sign-off run). A first judgement before the pending list was corrected
had failed drc on a stale row and record on figures that had moved.
``signoff run --release`` on the same database gave::

   SIGNOFF FAIL parity_delta_engine (not signed off): 23 passed; failed: drc, slack, clocks, electrical, record

It ran before the pending list was corrected, so drc failed there on its
stale row as well. A release judgement cannot pass while any item is open,
so the candidate was given with the open items below.

Open items of the candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Runs between the candidate and 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow on main has changed at the clock-tree and global-route stages
since the candidate: the trunk and the long nets inside the trees are routed and
estimated on M6 and M7 and the other clock nets as signals, leaf nets that
spread too far for the clock pin slew are split, and the timer is told of
each edit made through the database before it estimates. These changes were
judged at the global route on the placement of the rebuild (run record Trunk
on M6 and M7 and split clock leaves). No run of them has been routed or
signed off, so no figure of the candidate changed.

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
