Clean run of 3a69260 with the scan_en tree
==========================================

``make signoff`` started on a clean clone of 141c51e in an empty build folder
with an empty HOME. It stopped at the end of global placement, because the
tree script's settings were local to the procedure in which the flow sources
its hooks::

   Error: global_place.tcl, 78 can't read "::scan_enable_leaf_cell": no such variable

The clone was brought to 3a69260, which makes them global and changes
nothing else, and ``make signoff`` started again in it. The content stamps
kept synthesis and the floorplan, and every later stage ran from its start.
The flow is that of the run of 31cddd0 with three changes: the ``scan_en``
tree (Specification, Test and scan), the ``shift`` constraints holding the
scan flops' SE pins instead of the port, and the SRAM clock trim's count of
unrouted nets (3d23fd1).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - run of 31cddd0
     - this run
   * - global and detailed placement
     - 13 min 9 s, 6 min 37 s
     - setup -19.5 ps, TNS -690 ps, hold -19.3 ps on ideal clocks
     - setup -21.3 ps, TNS -788 ps, hold -19.5 ps on ideal clocks; 55,349
       cells
   * - clock tree
     - 28 min 36 s
     - 15,417 endpoints under the 65 ps hold margin; setup +35.02 ps, hold
       +20.59 ps; shift hold -22.67 ps before and +9.85 ps after 648 hold
       buffers; functional setup +34.79 ps after that session
     - 15,280 endpoints under the margin; setup +32.10 ps, hold +14.69 ps;
       shift hold -22.61 ps before and +9.88 ps after 582 hold buffers,
       shift setup +1,348.15 ps; functional setup +25.67 ps and hold
       +16.17 ps after that session
   * - global route
     - 20 min 57 s
     - setup +50.05 ps, hold +24.72 ps, 84,857 cells, no overflow
     - setup +50.68 ps, hold +25.47 ps, 84,634 cells, no overflow

The tree after placement
------------------------

The tree script replaced the 1,219 buffers that timing-driven placement had
put on ``scan_en``::

   scan enable tree: 1219 placement buffers removed, 17112 SE pins, buffers by level from the pins 1070, 67, 5, 1 root

Design repair then added two ``BUFx8`` repeaters on the root's net, which
runs from the south edge to the five top branches (design review S1). On the
placed database, with placement parasitics and ideal clocks, ``scan_en``
reached the latest clock gate enable 648 ps after the port, through seven
cells, and the worst slew on the tree was 310.5 ps at SS against 320 ps::

   scan_en (in)                         3.0 4003.0
   input666/Y (HB3xp67_ASAP7_75t_L)    71.5 4074.4
   scan_enable_root/Y (BUFx12f)        31.3 4105.7
   wire16389/Y (BUFx8)                 62.7 4168.4
   wire16388/Y (BUFx8)                134.2 4302.7
   scan_enable_3_4/Y (BUFx8)          150.0 4452.7
   scan_enable_2_64/Y (BUFx8)         131.0 4583.7
   scan_enable_1_1041/Y (BUFx4)        63.7 4647.4
   banks[7].slice.write_register.lanes[6].gate.gate/SE        5276.5 slack (MET)

On the run of 31cddd0 the same path was 80 buffers and about 6.0 ns long. With
the ``shift`` constraints of 141c51e, ``signoff run --early`` on this run's
globally placed database passed its sdc, constrained and exceptions checks.

The clock-tree stage's own shift session, which now reads the ``shift``
constraints as they are, gave a shift setup of +1,348.15 ps at SS on
placement parasitics, at ``parity_tvalid``; the clock gates' enables are no
longer the worst shift endpoints.

Not yet run
-----------

The detailed route was killed by the machine's memory limit after 47 min,
in its second pass, at 35.9 GB, while the sign-off command ran beside it on
another database::

   Command terminated by signal 9
   Elapsed time: 47:42.47[h:]min:sec. CPU time: user 29998.51 sys 972.68 (1081%). Peak memory: 35926248KB.

The detailed route started again at 23:10 in the same checkout, alone
beside the end of CI, and finished with no violation in 50 min 42 s at 14
threads (36.4 GB). The ECO's functional round then read the routed block on
its own extraction::

   eco func 5_3_fillcell.odb: setup slow 39.1 ps, fast 165.8 ps; hold slow 25.7 ps, fast 9.7 ps; 0 hold misses
   eco func: worst slew slack -11.7% of its limit

and its shift round, which now reads the ``shift`` constraints as they are,
timed ``scan_en`` to the clock gates' enables with the rest::

   eco shift 5_4_eco_func.odb: setup slow 1397.0 ps, fast 1623.8 ps; hold slow 13.4 ps, fast -16.1 ps; 13 hold misses
   eco shift after the change, changed nets not yet routed: setup slow 1397.0 ps, fast 1623.8 ps; hold slow 21.2 ps, fast 6.4 ps; 0 hold misses

On the run of 31cddd0 the same round read -171.6 ps of shift setup at SS.
Eleven SRAM clocks were outside the trim's window before the trim (the FIFO
SRAMs at 21.4 to 22.7 ps, banks 0 to 5 at 19.3 to 22.4 ps, bank 7 at
10.9 ps). The trim gave banks 0 to 5 one added stage each, judged at 14.3
to 17.3 ps, and resized the last buffers of the FIFO chains, judged at 12.4
to 16.7 ps. Bank 7 found no option inside 11 to 18 ps (its nearest were
10.9 and 18.6 ps) and stays at 10.9 ps, inside the specification's 10 to 20
ps.

The ECO's route round, the final stage, the hand-off views, sign-off and
the own checks of this run had not finished when this record was written.
They never finished: the build folder of this run was not kept. The same
changes reached sign-off in the clean run of d98975a (run record Reset
assertion paths: run of c1fd590 and clean run of d98975a), whose shift setup
at SS reads +1,521.2 ps with ``scan_en`` timed to the clock gates' enables.
