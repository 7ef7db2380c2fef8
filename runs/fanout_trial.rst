Fanout limit of 16, trial to global route
=========================================

Cause
-----

On the run of 0e2bdc3 (run record Clean run of 0e2bdc3 with the fit of
5d4b8d0), 36 of the 250 endpoints among the 200 worst setup slacks of each
side differed by more than 15 ps between the global route and sign-off. The
seven worst ran through one net of 68 loads driven by a BUFx10
(``place7538``), whose wire delay to its far load ``_67372_/A2`` was 42.7 ps
on the global-route estimate and 79.8 ps on the sign-off extraction at SS,
with the load slew 140.8 ps and 243.3 ps, for a total capacitance of
64.1 fF and 66.6 fF.

``scripts/net_wire_delay.tcl`` and ``scripts/correlation.py fanout`` (now
``make correlation-fanout``) then compared every timed net of that run by
its load count (Technology, Fanout limit): up to 16 loads the global-route
estimate of the worst wire delay is 0.5 to 0.7 ps short on average, and from
17 loads on it is 5.1 ps (17 to 24 loads) to 36.9 ps (97 and more) short.
Without a fanout limit in the Liberty or the constraints, placement repair
left 698 nets of more than 24 loads, 359 of more than 48 (the scan enable
tree among them).

Fix
---

The flow constraints set ``set_max_fanout 16`` on the design
(``flow/constraints/flow.sdc``). Sign-off reads the functional and shift
constraints only, so the limit binds the flow's repair and nothing that
sign-off judges.

Trial
-----

A clean clone of df55f16 with the limit added (the content of 31cddd0's
flow constraints, with other comment text), in its own build folder, run
with ``make global-route`` at 6 threads in place of 8, beside another run.
The figures before come from the run of 0e2bdc3, whose stage inputs up to
the global route differ from df55f16 only in the margin table's text and
in the stage timing scripts. The placement figures are with ideal clocks;
from the clock tree on, after the stage's repair.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - run of 0e2bdc3
     - trial
   * - placement
     - timing repair buffers
     - 4,018
     - 6,047
   * - placement
     - design area (um2)
     - 38,418
     - 38,540
   * - placement
     - setup WNS / TNS (ps)
     - -21.8 / -866.2
     - -19.5 / -690.4
   * - placement
     - hold WNS (ps)
     - -19.3
     - -19.5
   * - placement
     - nets of more than 16 loads, clock nets left out
     - 813
     - 0
   * - clock tree
     - setup / hold WNS (ps)
     - 27.6 / 16.4
     - 35.0 / 20.6
   * - clock tree
     - cells
     - 83,824
     - 84,804
   * - global route
     - setup / hold WNS (ps)
     - 50.4 / 25.2
     - 50.1 / 24.7
   * - global route
     - overflow
     - 0
     - 0
   * - global route
     - wire length (um)
     - 905,810
     - 897,544
   * - global route
     - cells
     - 83,920
     - 84,857

The worst endpoint of the correlation on the run of 0e2bdc3,
``stripes.slot_stripe[61]``, now has +93.2 ps on the trial's global route
(SS, global-route estimate, a timing session of its own) against +89.4 ps
on the same estimate there: the 68 loads of ``place7538`` are now driven by
``_67201_`` (OR2x2, 16 loads) and two BUFx2 in series
(``place11668``, 12 loads; ``place11667``, 16 loads), and the path reaches
``_67372_`` through ``_67371_`` instead.

The clean ``make signoff`` of 31cddd0 (8 threads, an empty build folder and
an empty HOME), started after the trial's placement, gave the same figures
at placement, clock tree and global route to the last digit: -19.50 ps and
-690.37 ps, +35.02 ps and +20.59 ps, +50.05 ps and +24.72 ps, 84,857 cells
and no overflow.

Clock-tree stage check
----------------------

The own stage-margin check (``scripts/stage_margins.py --stages cts``, run
by hand on the trial's ``4_cts.odb``) read setup +34.8 ps and hold +20.6 ps,
as did the flow's own timing after its shift-mode session
(``cts_after_shift.log``: +34.79 ps and +20.61 ps), against +35.02 ps and
+20.59 ps in the flow's report before that session. On the run of 0e2bdc3
the check read +11.2 ps (``scripts/stage_slack.tcl`` on its ``4_1_cts.odb``,
which the shift-mode session rewrites, gave +11.17 ps as well) against the
flow's +27.57 ps before the shift-mode session; that run kept no database
from before the session. Of its 16.4 ps, 8.6 ps came from the check reading
the constraints again after its parasitics (a4c4441, Technology, Margins);
the other 7.8 ps arise between the flow's report and the end of the
shift-mode session, and are not split further. On the trial the two
together came to 0.2 ps.

Cost
----

The limit costs about 940 cells (1.1%) at the global route and leaves its
timing, overflow and wire length as they were. Whether it brings the
correlation's slack part within 15 ps shows only on a routed and extracted
run: the trial was not routed. A clean ``make signoff`` of 31cddd0 was
started once the trial's placement had given the figures above, while the
trial built its clock tree.
