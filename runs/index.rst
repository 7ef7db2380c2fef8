Runs
====

Every run of the flow that decided something, at ``NUM_BANKS`` 8, with 8
threads (detailed routing with 14). Setup figures are at the slow corner, hold at the fast corner, both
with ideal clocks before the clock tree and without hold repair. Area is the
design area that OpenROAD reports (macros, taps and cells).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - first stitcher (First placement)
     - not committed
     - detailed placement
     - -536.6
     - not kept
     - not kept
     - not run
     - not run
     - not kept
   * - first placement (First placement)
     - RTL of 095ea32, flow of 18f94d9
     - detailed placement
     - -11.1
     - -11.1
     - -19.2
     - 0 (trial route)
     - not run
     - 38,224
   * - skid terms from registers (Second and third placement)
     - 18f94d9
     - detailed placement
     - -20.6
     - -20.6
     - -19.3
     - 0 (trial route)
     - not run
     - 38,223
   * - parity reset synchronizer (Second and third placement)
     - 4849416
     - detailed placement
     - 7.1
     - 0
     - -19.3
     - 0 (trial route)
     - not run
     - 38,240
   * - memories on the register tree (First clock tree)
     - flow before 917f012, placement of 4849416
     - clock tree, hold repair stopped at the buffer limit
     - -275.5 before repair
     - not kept
     - -95.8 before repair
     - not run
     - not run
     - not kept
   * - leaf gates, stock tree (Clock tree with leaf gates)
     - 917f012
     - clock tree, stopped before repair
     - -107.1 before repair
     - not kept
     - not kept
     - not run
     - not run
     - not kept
   * - trees on the roots, memories on a leaf (Clock tree with leaf gates)
     - flow before 025766b
     - clock tree, stopped in repair
     - -129.2 before repair
     - not kept
     - -166.2 before repair
     - not run
     - not run
     - not kept
   * - trees on the roots, memories on a gate's clock (Clock tree with leaf gates)
     - 025766b
     - clock tree, repaired
     - 36.7
     - 0
     - -91.3
     - not run
     - not run
     - not kept
   * - first route (Global and detailed route)
     - 60f9119
     - global route
     - 17.4
     - 0
     - -0.7
     - 0
     - not run
     - 40,051
   * - first route (Global and detailed route)
     - 60f9119
     - detailed route
     - not measured
     - not measured
     - not measured
     - 0
     - 0 (router)
     - not measured
   * - first sign-off (First sign-off run)
     - 90c1694, database of 60f9119
     - sign-off command
     - 8.3
     - not kept
     - -0.71 (func), -129.6 (shift)
     - 0
     - 3,648 (routing), 55 (deck)
     - 40,051
   * - tree under every gate (Clock tree through the gates)
     - placement of 25cce7c with ``test_mode`` free
     - clock tree, stopped in repair
     - not kept
     - not kept
     - not kept
     - not run
     - not run
     - not kept
   * - root buffer at the pin (Clock tree through the gates)
     - placement of 25cce7c with ``test_mode`` free
     - clock tree, stopped in repair
     - not kept
     - not kept
     - not kept
     - not run
     - not run
     - not kept
   * - clean run (Second sign-off run)
     - fc44831
     - clock tree, repaired
     - -13.8
     - not kept
     - -59.4
     - not run
     - not run
     - 39,662
   * - clean run, clock nets on M6 and M7 (Second sign-off run)
     - fc44831
     - global route, stopped in its 18th extra iteration
     - not reached
     - not reached
     - not reached
     - not cleared
     - not run
     - not kept
   * - clean run, clock nets on M4 to M7 (Second sign-off run)
     - 6368343
     - global route
     - -4.6
     - not kept
     - 2.1
     - 0
     - not run
     - 41,280
   * - clean run (Second sign-off run)
     - 6368343
     - detailed route
     - not measured
     - not measured
     - not measured
     - 0
     - 0 (router)
     - not measured
   * - second sign-off (Second sign-off run)
     - 6368343, database of the same commit
     - sign-off command
     - 5.4
     - not kept
     - -2.9 (func), -111.9 (shift)
     - 0
     - 0 (routing), 2 (deck)
     - 41,280
   * - first hold ECO, 6 threads (First hold ECO on the routed block)
     - 037026f with the ECO stage of 0da4d2b, database of 6368343
     - ECO detailed route, stopped a fifth of the way through its first pass when free memory fell under 4 GB
     - -2.3 before the change
     - -2.3 before the change
     - -2.9 (func), -111.9 (shift, SS) before the change
     - not run
     - not reached
     - not measured
   * - designed trunk, trial (Designed clock trunk)
     - placement of 6368343, flow of bec4126
     - clock tree, repaired
     - 9.6
     - not kept
     - 39.4 (margin 50 not reached)
     - not run
     - not run
     - 39,390 before repair
   * - designed trunk, clean run (Designed clock trunk)
     - 279e8ef
     - clock tree, repaired
     - 27.3
     - not kept
     - 20.6
     - not run
     - not run
     - not kept
   * - designed trunk, clean run (Designed clock trunk)
     - 279e8ef
     - global route
     - 23.2
     - not kept
     - 25.2
     - 0
     - not run
     - not kept
   * - designed trunk, clean run (Designed clock trunk)
     - 279e8ef
     - detailed route, timed by the ECO on its extraction
     - -7.2
     - not kept
     - -10.0 (232 endpoints)
     - 0
     - 0 (router)
     - not kept
   * - lane gates driving their flops, trial (Lane gates driving their flops)
     - placement and flow of dc59df6, 372 gates left out of the tree builder
     - clock tree, stopped before repair
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - not kept
   * - designed trunk, clean run (Third sign-off run)
     - dc59df6
     - clock tree, repaired
     - 27.3
     - not kept
     - 13.0
     - not run
     - not run
     - not kept
   * - designed trunk, clean run (Third sign-off run)
     - dc59df6
     - global route
     - 22.7
     - not kept
     - 19.5
     - 0
     - not run
     - not kept
   * - hold ECO, functional round (Hold ECO in the clean run of dc59df6)
     - dc59df6
     - ECO detailed route, stopped after its first pass with 2,420,730 violations
     - -0.8 before the change
     - -0.8 before the change
     - -29.7 before the change
     - not run
     - not reached
     - not measured
   * - final stage (Third sign-off run)
     - a01a42c, routed database of dc59df6
     - final report, the flow's extraction
     - -23.9
     - -947.2
     - -33.5
     - 0
     - 0 (router)
     - 41,014
   * - third sign-off (Third sign-off run)
     - a01a42c, routed database of dc59df6
     - sign-off command
     - -19.7
     - -701.6
     - -33.5 (func), -61.2 (shift, FF)
     - 0
     - 0 (routing), pass (deck)
     - 41,014
   * - rebuild of a01a42c (Rebuild of run a01a42c to global route)
     - 9653243
     - global route, stopped before detailed routing
     - 18.7
     - 0
     - 19.5
     - 0
     - not run
     - not kept
   * - trunk alone on M6 and M7 (Trunk on M6 and M7 and split clock leaves, trial 1)
     - an earlier form of 145f7f4, placement of the rebuild
     - global route
     - 16.5
     - 0
     - 25.1
     - 0, after four rounds of extra iterations
     - not run
     - not kept
   * - leaves split, buffer moved and copied (same record, trial 3)
     - as trial 1
     - global route
     - 15.7
     - 0
     - 25.1
     - 0
     - not run
     - not kept
   * - trunk estimated on M6 and M7 (same record, trial 4)
     - as trial 1
     - global route
     - 27.3
     - 0
     - 25.1
     - 0
     - not run
     - not kept
   * - long tree nets with the trunk (same record, trial 5)
     - 145f7f4, placement of the rebuild
     - global route
     - 21.8
     - 0
     - 25.0
     - 0
     - not run
     - not kept
   * - taps left unbalanced, 22 ps a pad (Taps left unbalanced at their inputs, trial 7)
     - ab0011c with the taps left unbalanced, placement of the rebuild
     - global route
     - 26.9
     - 0
     - 16.9
     - 0
     - not run
     - not kept
   * - clean run of 2839966 (Clean run of 2839966), sign-off's own figures
     - 2839966
     - sign-off
     - 6.6
     - 0
     - -17.5 (shift), +1.1 (func)
     - 0
     - pass
     - 79,560 die, 12,113 cells
   * - with the review's fixes (same record, trial 8)
     - the commit that lands this record, placement of the rebuild
     - global route
     - 26.3
     - 0
     - 25.7
     - 0
     - not run
     - not kept

   * - clean run of 47106f4 with the hold ECO (Clean run of 47106f4 with the hold ECO), sign-off's own figures
     - 47106f4 to the ECO, e2f4137 from the final stage (same stage inputs)
     - sign-off
     - 21.4
     - 0
     - 5.2 (shift), 16.5 (func)
     - 0
     - pass
     - 79,560 die, 12,141 cells
   * - clean run of a24c10d with the slew ECO (Clean run of a24c10d with the slew ECO), sign-off's own figures
     - a24c10d to the global route, a336543 for the detailed route, 5d4b8d0 from the ECO (same stage inputs)
     - sign-off
     - 7.2
     - 0
     - 3.7 (shift), 34.5 (func)
     - 0
     - pass
     - 79,560 die, 13,275 cells
   * - clean run of 0e2bdc3 with the fit of 5d4b8d0 (Clean run of 0e2bdc3 with the fit of 5d4b8d0), sign-off's own figures, SIGNOFF PASS
     - 0e2bdc3 to the global route, c2f5057 from the detailed route (same stage inputs)
     - sign-off
     - 23.2
     - 0
     - 4.3 (shift), 13.5 (func)
     - 0
     - pass
     - 79,560 die, 13,248 cells
   * - fanout limit of 16 (Fanout limit of 16, trial to global route), 6 threads
     - df55f16 with the flow constraints of 31cddd0
     - global route
     - 50.1
     - 0
     - 24.7
     - 0
     - not run
     - 42,107
   * - clean run of 31cddd0 with the fanout limit (Clean run of 31cddd0 with the fanout limit), sign-off's own figures, SIGNOFF PASS
     - 31cddd0
     - sign-off
     - 22.6
     - 0
     - 5.45 (shift), 14.7 (func)
     - 0
     - pass
     - 79,560 die, 13,262 cells
   * - ``scan_en`` tree, shift case on the SE pins (Clean run of 3a69260 with the scan_en tree)
     - 3a69260 (synthesis and floorplan from 141c51e, same stage inputs)
     - ECO, not finished (build not kept); the detailed route was killed by the memory limit, started again and finished with 0 violations
     - 50.7
     - 0
     - 25.5
     - 0
     - 0 (router)
     - 42,123
   * - reset assertion paths timed (Reset assertion paths: run of c1fd590 and clean run of d98975a)
     - c1fd590
     - ECO; setup -71.4 ps at SS after the route round (``rst_n`` to ``parity_tvalid`` behind a shift hold buffer); sign-off stopped
     - 50.0
     - 0
     - 25.8
     - 0
     - 0 (router)
     - 42,143
   * - clean run of d98975a (Reset assertion paths: run of c1fd590 and clean run of d98975a), sign-off's own figures, SIGNOFF FAIL on the record of the exceptions alone, then SIGNOFF PASS on the same database with the record renewed
     - d98975a (sign-off and own checks at 2eb1ed3, same stage inputs)
     - sign-off
     - 26.8
     - 0
     - 6.1 (shift), 12.3 (func)
     - 0
     - pass
     - 79,560 die, 13,293 cells

The records are ``place_first.rst``, ``place_second.rst``, ``cts_first.rst``,
``cts_second.rst``, ``cts_third.rst``, ``route_first.rst``, ``signoff_first.rst``,
``signoff_second.rst``, ``cts_trunk.rst``, ``eco_first.rst``, ``cts_direct.rst``,
``eco_second.rst``, ``signoff_third.rst``, ``rebuild_gr.rst``, ``clock_layers.rst``, ``tap_balance.rst``, ``signoff_fourth.rst``, ``signoff_fifth.rst``, ``signoff_sixth.rst``, ``signoff_seventh.rst``, ``fanout_trial.rst``, ``signoff_eighth.rst``, ``scan_enable_tree.rst`` and ``signoff_ninth.rst`` in this folder, and ``signoff.csv`` holds the main
figures that sign-off's record check compares, which the run of 0e2bdc3 met
within 2%. From the clock tree
on, setup and hold are with propagated clocks and after the stage's repair
unless the row says otherwise. The first sign-off row gives the sign-off
command's own figures, with extracted parasitics.
