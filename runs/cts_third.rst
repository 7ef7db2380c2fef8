Clock tree through the gates
============================

The first sign-off run found 319 ps of clock slew at the flops of the gated
lanes, against the 60 ps limit, since each ``ICGx4`` drove its 32 flops alone
(run record First sign-off run). The tree builder was therefore given every
clock net again, so that it builds a subtree under each gate. Two experiments
ran at the clock-tree stage on one placement of 25cce7c, made while the flow's
constraints still left ``test_mode`` free; the clean run of fc44831 and later
then took the chosen set-up through routing. All figures are at the slow
corner on placement parasitics, from ``make clock-check`` on the database
written before timing repair.

Tree under every gate
---------------------

The tree builder put the 480 gates on a tree of their own, balanced against
the 1,318 clusters of free flops, and built one or two levels of buffers under
each gate::

   [INFO CTS-0011]  Clock net "clk" for macros has 481 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1318 sinks.
   [INFO CTS-0010]  Clock net "host_port.entries\[1\].entry_register.lanes\[7\].gate.gated_clk" has 32 sinks.

Skew fell from 251 ps (trees on the roots only, global route) to 154 ps, and
insertion stayed at 568 ps. The memory clocks run 32 to 82 ps ahead of the
flops of their own hierarchy.

Root buffer at the pin
----------------------

About 180 ps of the insertion lies between the pin and the root buffer, which
the tree builder places at the centroid of its sinks. A ``BUFx24`` placed 2 um
from the pin, with SLVT buffers through the tree, made the builder treat the
buffer's output as a gated net of its own, which it did not balance::

   latest   1219.4 ps at commands.pending_word[53]$_DFFE_PP_/CLK
   first    541.6 ps at fifo.output_register.lanes[0].value[2]$_DFF_P_/CLK

The experiment was dropped.

.. list-table::
   :header-rows: 1

   * - figure
     - roots only (60f9119, global route)
     - tree under every gate
     - root buffer at the pin
   * - insertion, latest flop (ps)
     - 596.8
     - 568.1
     - 1219.4
   * - skew over the flops (ps)
     - 251.2
     - 153.9
     - 677.8
   * - memory clock ahead of its own flops (ps)
     - 10.7 to 63.4
     - 32.2 to 81.6
     - 17.0 to 245.0

Constraints of the flow
-----------------------

The flow's constraints now leave ``scan_en`` free, so that repair buffers its
net. With ``test_mode`` free as well, the reset pins reached the outputs
through the reset synchronizers' bypass, and with ``scan_en`` timed at the
functional period its 16,984 enable pins missed setup::

   0* | ... | -3149.590 | -153768.9 | ... | 16985 | apb_pready
   1210* | ... | -785.347 | -150591.4 | ... | 16984 | apb.apb_prdata\[10\]$_SDFFE_PP0P_/SE

``test_mode`` is held at 0 in the flow again, and ``scan_en`` is free but
carries no functional timing (``flow/constraints/flow.sdc``). The sign-off
shift mode times it at the shift period.

Clean run of fc44831
--------------------

Before repair the worst setup path ended at a gate enable of the ``gc_`` port,
whose clock arrives a gate and a subtree ahead of the flops, as review finding
L2 predicted. Repair took it to -13.8 ps against the 45 ps margin. Hold repair
stopped at -59.4 ps on scan inputs after 9,642 buffers. A session after the
tree then repaired hold in the shift mode, from -224.3 ps at
``registers.request_cell.first_stage/D`` and -46.2 ps of removal at
``parity_reset``, with 249 buffers.

Global routing with the clock nets on M6 and M7, as in the first pass, found
3,253 clock nets and was still in its 18th extra iteration after 14 minutes,
when it was stopped. With the clock nets on M4 to M7, as the platform sets
them, it cleared the overflow in 2 iterations. Setup repair at global route
started from -689 ps at ``registers.counters[62]/D``, an input that the
shift-mode session had given hold buffers, and ended at -4.6 ps after
removing 52 buffers.

The shift-mode hold buffers sit on pins that also carry functional ``clk``
paths, which is why setup repair fought them. The APB registers are clocked
some 220 ps before the ``clk`` registers. ``flow/balance_clocks.tcl`` now
delays the ``apb_pclk`` tree at its root to the ``clk`` tree's mean arrival:
on the clock-tree database of this run, 9 ``BUFx4`` took the APB mean arrival
from 273.0 ps to 489.2 ps, against 491.8 ps for ``clk``.

The clock-tree stage was then run again with that step, on the placement of
the clean run (0a288e7, 8 threads, 870 s). The shift-mode session started
from -58.2 ps, at a scan input, in place of -224.3 ps, and the paths between
the domains now missed by 24.5 ps at most, in the other direction
(``apb.acknowledge_cell.first_stage/D``). It added 184 buffers in place of
249. Functional setup after the session, from ``make stage-margin-check``,
was -109.5 ps at ``commands.pending_word[6]/D`` in place of -652.6 ps, so the
shift-mode buffers still cost functional paths on some pins. The stage was
not taken further.

.. list-table::
   :header-rows: 1

   * - figure
     - clean run (fc44831)
     - APB tree delayed (0a288e7)
   * - shift hold before the session (ps)
     - -224.3
     - -58.2
   * - shift-mode hold buffers
     - 249
     - 184
   * - functional setup after the session (ps)
     - -652.6
     - -109.5
