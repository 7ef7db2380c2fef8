Clean run of 31cddd0 with the fanout limit
==========================================

``make signoff`` ran on a clean clone of 31cddd0 in an empty build folder with
an empty HOME, at the flow's pinned thread counts. 31cddd0 adds
``set_max_fanout 16`` to the flow constraints (run record Fanout limit of 16,
trial to global route), and it is the first full run with the ECO's SRAM
clock trim (4245911, 414c271). The stages up to the global route gave the
same figures as the trial of that record.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, global and detailed placement
     - 1 min 36 s, 2 min 13 s, 14 min 10 s, 7 min 43 s
     - placement setup -19.5 ps, TNS -690 ps on ideal clocks
   * - clock tree
     - 33 min 32 s
     - 15,417 endpoints under the 65 ps hold margin; setup +35.02 ps,
       hold +20.59 ps after repair; shift session -22.67 ps before and
       +9.85 ps after its 648 hold buffers; functional setup +34.79 ps
       after that session
   * - global route
     - 20 min 3 s
     - setup +50.05 ps, hold +24.72 ps, no overflow, 84,857 cells
   * - detailed route
     - 55 min 7 s (14 threads, 36.2 GB)
     - 0 violations
   * - ECO
     - 1 h 8 min
     - see below
   * - final report, hand-off views
     - 12 min 19 s, 16 min 22 s
     - model check 0 failures
   * - sign-off, own checks
     - 1 h 42 min with 8 jobs, then about 20 min
     -

ECO and SRAM clock trim
-----------------------

The functional round timed the routed block on its own extraction::

   eco func 5_3_fillcell.odb: setup slow 16.9 ps, fast 151.7 ps; hold slow 45.1 ps, fast 23.3 ps; 0 hold misses
   eco func: worst slew slack -8.9% of its limit

Seven of the twelve SRAM clocks were outside the trim's window of 11 to 18
ps (banks 0 to 5 at 20.5 to 23.1 ps early, bank 7 at 9.8 ps). The trim gave
banks 0 to 5 one added ``BUFx4`` stage each and all seven a last buffer
between ``BUFx4`` and ``BUFx6f``. As timed before the route round the twelve
were at 10.7 to 18.4 ps. The route round rerouted the block from the guides
with no violation, and the rounds after it read::

   eco func 5_4_eco.odb: setup slow 17.7 ps, fast 153.9 ps; hold slow 45.1 ps, fast 14.7 ps; 0 hold misses
   memory trim: banks\[0\].slice.ram.macro clock 8.9 ps before its writers, outside 11 to 18 ps
   memory trim: banks\[3\].slice.ram.macro clock 6.5 ps before its writers, outside 11 to 18 ps
   memory trim: banks\[5\].slice.ram.macro clock 8.7 ps before its writers, outside 11 to 18 ps
   eco shift 5_4_eco.odb: setup slow -171.3 ps, fast 1615.8 ps; hold slow 24.7 ps, fast 5.5 ps; 0 hold misses

The six chains with an added stage read 2.0 to 4.2 ps less early after the
route than as timed, and the chains that were only resized or left alone
moved by 0.3 ps or less. The trim had timed the two new nets of each added
stage without wire. It now counts each of them 1.5 ps later and takes an
option with added stages only from 12.2 to 17.0 ps (3d23fd1, design review
U1 to U5).

The shift round's setup figure at SS, -171.3 ps, was printed and not acted
on. It is the ``scan_en`` net (see below).

ECO again with the counted trim
-------------------------------

The run's checkout was brought to 5e7a55c, whose only flow change is the
trim's count of unrouted nets (3d23fd1), and ``make signoff`` ran again in
it. The content stamps kept every stage up to the detailed route, and the
ECO ran from its start (1 h 10 min). The functional round read the same
routed block as before and trimmed the same seven chains, now with the
added stages judged 3.0 ps later than timed:

.. list-table::
   :header-rows: 1

   * - SRAM
     - trim
     - as timed (ps)
     - as judged (ps)
     - after the route round (ps)
   * - banks[0]
     - 1 stage, ``BUFx4f`` last
     - 19.2
     - 16.2
     - 16.3
   * - banks[1]
     - 1 stage, ``BUFx4f`` last
     - 17.4
     - 14.4
     - 14.5
   * - banks[2]
     - 1 stage, ``BUFx6f`` last
     - 18.3
     - 15.3
     - 16.1
   * - banks[3]
     - 1 stage, ``BUFx6f`` last
     - 19.2
     - 16.2
     - 15.2
   * - banks[4]
     - 1 stage, ``BUFx6f`` last
     - 18.4
     - 15.4
     - 14.7
   * - banks[5]
     - 1 stage, ``BUFx6f`` last
     - 19.2
     - 16.2
     - 17.3
   * - banks[7]
     - ``BUFx4f`` last
     - 17.5
     - 17.5
     - 17.6

Bank 6 and the four FIFO SRAMs were inside the window and left alone
(13.3 and 14.0 to 15.3 ps after the route round). Each chain with an added
stage landed within 1.1 ps of its judged offset, and all twelve were at 13.3
to 17.6 ps, inside the trim's own window of 11 to 18 ps::

   eco func 5_4_eco.odb: setup slow 17.7 ps, fast 154.0 ps; hold slow 45.0 ps, fast 19.7 ps; 0 hold misses
   memory trim: banks\[5\].slice.ram.macro clock 17.3 ps before its writers, inside 11 to 18 ps
   eco shift 5_4_eco.odb: setup slow -170.8 ps, fast 1615.8 ps; hold slow 24.7 ps, fast 5.5 ps; 0 hold misses

The final report, the hand-off views (model check 0 failures) and sign-off
followed. The sign-off of this second pass read the ``shift`` constraints of
5e7a55c, which still held the ``scan_en`` port, and gave::

   SIGNOFF PASS parity_delta_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with setup +20.7 ps at SS, hold +17.9 ps (functional) and +5.45 ps (shift)
at FF, clock pin slew 38.9 ps at TT, port registers within 21.9 ps, worst
slew 291.1 ps at SS, 84,888 placed cells, 111.1 mW and an IR drop of 1.01%.
The detailed route ran beside it for part of the time and was killed by the
memory limit (run record Clean run of 3a69260 with the scan_en tree); the
sign-off was not affected. The own clock check on its extraction read the
SRAM clocks at 13.3 to 17.6 ps early against the flops of their own
hierarchy, inside 10 to 20 ps, and fails only on ``clk`` insertion (398.0 ps,
skew 43.8 ps)::

   PASS memory_clock_offset: SRAM clock pins early by 13.3 to 17.6 ps against the flip-flops of their own hierarchy, window 10.0 to 20.0 ps
   FAIL clock_insertion: latest clk arrival at a flip-flop 398.0 ps, limit 350.0 ps

Scan shift, the reset X check, utilization and layers passed again. The
correlation read 22 of 228 endpoints over 15 ps (worst +139.7 ps at the same
``gc_port`` entry register), and the stage margins are those of the first
pass, whose databases they read. The second ``make signoff`` took 231
minutes.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - run of 0e2bdc3
     - this run
   * - slack
     - func setup +23.2 ps (SS), hold +13.5 ps (FF); shift hold +4.3 ps (FF)
     - func setup +22.6 ps (SS), hold +14.7 ps (FF); shift hold +5.45 ps
       (FF), shift setup +1,377.7 ps (SS); 45 of 45 items pass
   * - clocks
     - clock pin slew 31.0 ps at TT, port registers within 24.1 ps
     - clock pin slew 38.9 ps at TT, port registers within 21.9 ps of
       their mean; 16 of 16 items pass
   * - electrical
     - worst slew 311 ps at SS
     - worst slew 295.2 ps at SS (``_41391_/A2``) against 320 ps, worst
       capacitance 18.5 fF against 23.04 fF; 13 of 13 items pass
   * - record
     - 20 of 20
     - 20 of 20 (84,888 placed cells, cell area 13,262.2 um2, wire length
       752,488 um, power 111.1 mW, IR drop 1.01%)

The verdict::

   SIGNOFF PASS parity_delta_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, reset X check, layers
     - pass
   * - utilization and SLVT
     - pass: 54.60%, 84,888 standard cells of which 4,378 SLVT (5.16%)
   * - clock
     - ``clk`` insertion 397.9 ps against 350 ps (open, pending; 419.8 ps on
       the run of 0e2bdc3); skew 43.7 ps; ``apb_pclk`` 294.9 ps and 26.3 ps.
       Segments at the latest flop: pin to tap 227.1, tap to gate 58.9,
       gate 19.6, gate to flop 92.2 ps. SRAM clocks 6.5 to 17.6 ps early
       against 10 to 20 ps (fail)
   * - correlation
     - capacitance M2 to M7 within 1.1% (pass); 22 of 233 setup slacks over
       15 ps (36 of 250 on the run of 0e2bdc3), mean +8.2 ps, worst
       +137.9 ps at ``gc_port.entries[0].entry_register.lanes[0].value[19]``
       (open, pending)
   * - stage margins
     - placement setup -19.5 ps against 385; clock tree setup 34.8 ps
       against 60 and hold 20.6 ps against 65; global route setup 50.0 ps
       against 50 (met) and hold 24.7 ps against 25 (open, pending)

``make signoff`` took 364 minutes.

Correlation outliers at the gc_port entry registers
----------------------------------------------------

The six worst endpoints of the slack correlation are entry registers of
``gc_port`` fed straight from ``gc_tuser`` through one input buffer. At
``gc_port.entries[0].entry_register.lanes[0].value[19]`` the global route
reads +177.7 ps and the sign-off extraction +39.8 ps.

The sign-off path holds two cells that the global-routed database does not,
``wire41587`` (``HB1xp67``) and ``hold41594`` (``HB4xp67``), in front of the
input buffer, and they add 117 ps. The ECO's shift round put them there. In
``shift`` the paths from the ports keep their hold check at D, and that
round read the entry registers' D pins 1.80 and 2.77 ps short of hold at FF::

   gc_port.entries[1].entry_register.lanes[0].value[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  263.86  261.09   -2.77 (VIOLATED)
   gc_port.entries[1].entry_register.lanes[0].value[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  263.51  261.71   -1.80 (VIOLATED)

Their functional setup slack of about 178 ps was above the 35.7 ps under
which the round holds a net. A session on the sign-off extraction listed, for
each of the 22 endpoints over 15 ps, the cells on its worst path that the
global-routed database lacks: eight (the six entry registers,
``gc_port.next_first`` and ``gc_port.skip``) pass through cells that the ECO
added, and the other 14 through none. The slack part of the correlation
therefore compares two netlists at those eight. Without them 14 endpoints
are over 15 ps, at -26.8 to +47.6 ps, and the check still misses. The check
is unchanged.

``scan_en`` in shift mode
-------------------------

Sign-off's ``shift`` mode read constraints that held ``scan_en`` at 1 on the
port, so the net was a constant there and the flops behind the clock gates
had no active edge (design review T3). Its shift setup of +1,377.7 ps covers
the ungated flops only. The ECO's shift round, whose session moved the case
to the scan flops' SE pins, printed -171.6 ps at SS and went on, since it
repairs hold only. A timing session of the same kind on this run's routed
database and sign-off extraction, at SS and then at FF, timed all 16,632
scan inputs and gave::

   banks[7].slice.write_register.lanes[6].gate.gate/SE (ICGx4_ASAP7_75t_SL) 10195.57 10366.45 -170.88 (VIOLATED)
   worst hold slack 5.5 ps at banks[0].slice.request_register.lanes[4].value[136]$_DFF_P_/SI, fast corner

The net runs from the port's input buffer through 80 buffers in series, most
``BUFx2`` with 16 loads each, about 6.0 ns in all. Timing-driven global
placement built that chain when it repaired the net's fanout against the new
limit of 16. The run of 0e2bdc3, without the limit, had 37 buffers in series
and its ECO's shift session read +1,259.6 ps at SS. The flow constraints leave
``scan_en`` free behind a false path, so no timing repair sees the net.

141c51e builds a tree for ``scan_en`` after global placement (Specification,
Test and scan) and moves the case analysis of the ``shift`` constraints to
the SE pins, so that sign-off clocks the gated flops and times ``scan_en``
to the gates' enables. The change had its design review (S1 to S4). With
the constraints of 383c4e4 in the second pass's checkout, ``signoff run
--only slack`` on that pass's database failed::

   fail setup/shift/SS: -0.17728 ns (at least 0), scan_en to banks[7].slice.write_register.lanes[6].gate.gate/SE; 9 of 37412 endpoints miss, by 0.9264 ns in all
   SIGNOFF FAIL parity_delta_engine (not signed off): 0 passed; failed: slack; ...

The same path passed at TT (+1.752 ns) and FF (+2.753 ns), and shift hold
passed at every corner (+5.45 ps at FF) with the gated flops now clocked.

What this run decided
---------------------

- The fanout limit holds the stage figures of its trial through the full run
  and sign-off passes with it. The slack correlation improves from 36 to 22
  endpoints over 15 ps and still misses; its eight worst compare a path that
  the ECO changed after the global route.
- The SRAM clock trim needs a count for the wire of an added stage. With
  that count (3d23fd1) the ECO put all twelve SRAM clocks at 13.3 to 17.6 ps
  on the sign-off extraction, and the own clock check's SRAM part passes.
- ``scan_en`` needs a tree of its own, and sign-off's ``shift`` constraints
  must hold the SE pins rather than the port, to reach the gated flops and
  the clock gates' enables.
