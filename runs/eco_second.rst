Hold ECO in the clean run of dc59df6
====================================

``make signoff`` on a clean clone of dc59df6 reached the ECO stage for the
first time with the machine to itself. Detailed routing had ended with no
violations after 4,538 s at 14 threads (36.1 GB at its peak). The functional
round timed the router's database on its own extraction, read back for each
corner::

   eco func 5_3_fillcell.odb: setup slow -0.8 ps, fast 188.9 ps; hold slow -22.2 ps, fast -29.7 ps; 24 hold misses

The worst misses are chain heads, where a scan input is driven from a
``scan_in`` port. Those paths keep their hold check in the functional mode,
since only register-to-register paths into a scan input are exempt::

   stripes.slot_received[5]$_SDFFE_PN0P_/SI (SDFHx1_ASAP7_75t_L)  252.62  222.93  -29.68 (VIOLATED)
   commands.exec_opcode[2]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  247.48  225.49  -21.99 (VIOLATED)

Repair found 52 endpoints under its 5 ps margin and mended them with 30
buffers, which legalization moved by 5.6 um at most::

   [INFO RSZ-0032] Inserted 30 hold buffers.
   eco func: 30 cells new, resized or moved, 60 nets to route again, the largest with 3 pins

Detailed routing
----------------

The wires of the 60 changed nets were removed and the router ran on the
whole block at 6 threads. Its first pass reported no violations up to 20% and
then climbed, with internal errors on degenerate segments, to 2,420,730
violations at its end, after 40 min 22 s and at 36.3 GB::

       Completing 20% with 0 violations.
       Completing 30% with 928795 violations.
       Completing 80% with 2067775 violations.
       Completing 100% with 2420730 violations.
   Error2: bp.y() >= ep.y()( 249165 37647 ) ( 249165 37647 )

The full route of the same block had 13,339 at the same point. The router
read the guides of all 75,921 nets and assigned tracks to all of them, as in
the full route, while the unchanged nets still carried their routed wires.
The likely cause is that the new routes were drawn over the old ones. This was
not confirmed by reading the markers, since the router writes its report
only at its end. The run was stopped after the first pass, since each further
pass at this count would take longer than the rest of the run.

What followed
-------------

The final stage now takes the router's database (``final: route``), and
``make eco`` stays a target of its own, outside ``make signoff``. The 24
functional hold misses stand in the pending list. Routing an ECO on this
block needs the router to keep the unchanged wires, or all wires removed and
the guides kept, which is a full detailed route (about 75 minutes at 14
threads here). Neither has been tried.

The shift and check rounds did not run, and no figures after the change
exist.
