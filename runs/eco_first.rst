First hold ECO on the routed block
==================================

The second sign-off run left functional hold at -2.9 ps at FF on one scan
input and shift hold at -111.9 ps at SS on 77 endpoints (run record Second
sign-off run). ``make eco`` now repairs hold on the routed database as a stage
between detailed routing and the final stage, in a round for each mode with
both corners loaded. The functional round repairs and reroutes, then writes
the setup slack of every net. The shift round holds the nets whose functional
slack is under twice its own hold deficit, since a hold buffer sized at FF
delays about twice as much at SS, and repairs and reroutes the rest. A last
session times the functional mode on the result. The final stage copies the
ECO's ``5_4_eco.odb`` to ``5_route.odb``, which ORFS's fill step reads, and
the router's own database stays in ``5_3_fillcell.odb``.

The stage ran with its ``make`` rule in a scratch checkout of 037026f with the
ECO stage of 0da4d2b, on the routed database of 6368343 from the clean run of
the run record Second sign-off run, at 6 threads. The constraints were those
of 037026f. The functional round was stopped in detailed routing, when free
memory fell under 4 GB, so no ECO database exists yet.

Functional round
----------------

The ECO's timing agrees with sign-off on hold once the extraction is read back
for each corner (``extract_parasitics`` alone gave -55.5 ps of hold)::

   eco func 5_3_fillcell.odb: setup slow -2.3 ps, fast 158.0 ps; hold slow 4.7 ps, fast -2.9 ps; 1 hold misses
   banks[0].slice.write_register.lanes[4].value[131]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  300.12  297.19   -2.93 (VIOLATED)

Setup reads -2.3 ps at SS at ``commands.pending_word[6]/D``, where sign-off
had +5.4 ps. Repair found 9 endpoints under the 5 ps margin and mended them
with buffers alone::

   [INFO RSZ-0046] Found 9 endpoints with hold violations.
       final |       0 |       9 |            0 |    +0.0% |   5.105 |   0.000 | banks[1].slice.write_register.lanes[3].value[99]$_DFF_P_/SI
   eco func: 9 cells new, resized or moved, 18 nets to route again, the largest with 6 pins

Every cell that was placed before the change is now locked while the new ones
are legalized, whatever its placement status, and the 9 buffers moved by
1.4 um at most. The earlier trial had locked only cells with the status
``PLACED`` and moved 237 cells, so that its 474 rerouted nets included
``scan_en`` with 17,089 pins.

Detailed routing
----------------

The router read all 75,741 nets and their 714,386 guides, found pin access in
5 min 57 s and assigned tracks in 23 s. Its first pass then works through the
whole die, and its memory grew with it:

.. list-table::
   :header-rows: 1

   * - time
     - point in the run
     - ECO's memory
     - free memory
   * - 08:59
     - start
     - 0.2 GB
     - 33 GB
   * - 09:07
     - detailed routing starts
     - 6.9 GB
     - 33 GB
   * - 09:09
     - 10% of the first pass (1 min 37 s)
     - 16.6 GB
     - 19 GB
   * - 09:15
     - 20% of the first pass (6 min 59 s)
     - 33.1 GB
     - 4 GB
   * - 09:17
     - stopped
     - 33.6 GB
     - 4.0 GB

The process group was stopped at 09:17:12, 17 min 41 s after the start, with
4,049 MB free and 9,520 MB available, while four other OpenROAD sessions
shared the machine. The router's memory does not follow the thread count,
since the earlier trial at 14 threads had 28.4 GB at the same point of its
first pass. The full detailed route of this block peaked at 37.4 GB, so a
round can be expected to need 35 GB or more, and the stage needs the machine
nearly to itself. The
``/usr/bin/time`` summary was lost with the process group, and the memory
figures are from the router's own lines and samples every 15 to 30 s.

Shift round, tried without routing
----------------------------------

The shift round was run as far as the legalized change, by a copy of the
script that stops before routing, on the router's database, with the setup slacks written by a functional session on the same
database::

   eco shift 5_3_fillcell.odb: setup slow 1362.1 ps, fast 1624.4 ps; hold slow -111.9 ps, fast -107.1 ps; 139 hold misses
   eco shift: 6320 nets held, with less than 233.8 ps of setup slack in 5_4_eco_func_setup.txt
   [INFO RSZ-0032] Inserted 122 hold buffers.
   eco shift placed, unrouted: setup slow 1362.1 ps, fast 1624.4 ps; hold slow -111.9 ps, fast -107.1 ps; 64 hold misses

All 139 misses are paths from the APB address registers into
``registers.counters``, ``registers.response_data`` and
``registers.response_error``. On 23 of them no net
of the worst path has the 233.8 ps of functional slack that the buffers need.
The worst miss is one of them, since no net on its path to
``registers.counters[61]/D`` has more than 144.9 ps. Those misses come from
the APB tree running 214 ps ahead of ``clk`` at SS, which the clock tree
itself must remove.

.. list-table::
   :header-rows: 1

   * - figure
     - before (6368343)
     - functional round
     - shift round, unrouted
   * - functional setup, SS (ps)
     - -2.3
     - not reached
     - not measured
   * - functional hold, FF (ps)
     - -2.9
     - +5.1 in repair, unrouted
     - not measured
   * - shift hold, SS and FF (ps)
     - -111.9, -107.1
     - not measured
     - -111.9, -107.1
   * - shift hold misses, TNS (ps)
     - 139, -5,659.5
     - not measured
     - 64, -1,815.1
   * - cells added
     - none
     - 9 buffers
     - 122 buffers

Under the constraints of 653235e
--------------------------------

Since 653235e, hold from a register to a scan input is not checked in the
functional mode, and hold from a register to a data input of a scan flop is
not checked in the shift mode (Technology, Scan flop timing checks). Both sets
of misses above fall under these exceptions. The ECO script, which reports
only when it is given no output database, timed the same routed database with
copies of the two files::

   eco func_653235e 5_3_fillcell.odb: setup slow -2.3 ps, fast 158.0 ps; hold slow 22.3 ps, fast 3.5 ps; 0 hold misses
   eco shift_653235e 5_3_fillcell.odb: setup slow 1362.1 ps, fast 1624.4 ps; hold slow 32.8 ps, fast 12.7 ps; 0 hold misses

No hold check fails in either mode. The functional round would still repair
the endpoints under its 5 ps margin, the worst being
``fifo.write_register.lanes[6].value[198]/D`` at +3.5 ps, and would route
again. The shift round would find nothing to repair and pass the database
on. OpenROAD does not time the registers behind clock gates in the shift mode,
whose test enable is held at 1, so sign-off's shift figures can differ.

Not checked
-----------

No round reached the end of detailed routing, so there are no routed figures
after the change, no functional check of the shift round's buffers, and no
final stage, GDS or sign-off run on an ECO database. The repair after
``DRT-1231`` and the errors on routing violations and unrouted nets have not
run. The shift round's figures have no wires on the 224 changed nets.
