Design review
=============

The plan was reviewed before design work began, by reviewers who had no part
in it and who were given only the requirements and the plan. Each finding was
shown with a failing case. Section names refer to the Specification.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 25 21

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - At 6 banks, a patching page with slot 0 and patch slot 1 issues the slot operation of each beat first. Since 512 mod 6 = 2, the patch bank is two banks on, and the slot read of beat k+2 falls on the patch write of beat k. The 512 beats take 1,279 cycles (0.40 beat per cycle). A drain three banks ahead of an ingress page at 6 banks is caught the same way and runs at 3 beats in 4 cycles.
     - serious
     - The order of the two operations is chosen per page from the slot difference (Patch operation order). A drain operation is issued only where its write cannot meet the predicted ingress read of its bank (Drain scheduling).
     - bank pipeline model (``make model``). ``tests/schedule_tb.sv`` (``make schedule``) over all slot pairs at 6, 8 and 10 banks, with patching and concurrent drains
   * - R2
     - A garbage-collection page patching slot 1 pauses after beat 200. No operation of slot 1 is in flight, CLOSE 1 is accepted, and the drain clears slot 1. The remaining 311 remove beats then land in cleared words or are dropped.
     - serious
     - A page holds its slot and patch slot from the dispatch of its first beat to its last write. A held slot is not drained or cleared, and CLOSE or RELEASE of it takes effect when the hold ends (Holds).
     - slot protocol model (``make model``). Bench run ``commands``, with CLOSE and RELEASE in a mid-page gap on the slot and on the patch slot
   * - R3
     - Stripe S1 in slot 1 closes, drains and is released, and slot 1 is opened for S2. A failed program of S1 is then relocated with patch slot 1. The state check sees OPEN, removes the S1 page from S2 and counts -1 against S2, which then never closes on its count.
     - serious
     - OPEN carries a stripe number and ``gc_tuser`` the patch stripe. The patch is applied only when they match.
     - bench run ``patch`` (stale patch after slot reuse)
   * - R4
     - With ``rst_n`` alone asserted, the ``clk`` side acknowledges an APB write, and the reset clears the acknowledge before it crosses. ``apb_pready`` stays low through the reset, and afterwards the ``clk`` side sees the request still high and writes again.
     - serious
     - The ``clk`` reset state is synchronized into ``apb_pclk``, where pending requests are dropped and accesses complete at once with ``apb_pslverr``. The ``clk`` side acts only on a request that rises after its reset. The holding registers of the crossing have no reset.
     - bench run ``reset_clk`` (reset in mid-access, access during reset, access in the first cycle after it)
   * - R5
     - The scan flops of the kit have no reset pin, so functional flops reset synchronously. A registered ``tready`` that is still high at the first edge after ``rst_n`` falls accepts a beat that the same edge discards. ``cmd_ready`` loses a command the same way.
     - serious
     - Only the reset synchronizer flops keep an asynchronous reset and are left out of scan. Each ready and valid output is ANDed with the synchronizer output.
     - bench runs ``reset_clk`` and ``reset_apb``, each reset asserted between edges with traffic on all ports
   * - R6
     - A clock trunk to the array centre and back to the west strip is about 595 um long, about 380 ps with LVT buffers, over the insertion limit of 350 ps.
     - serious
     - Tree rooted at the pin, the west strip on a separate branch, a designed trunk on M6 and M7 towards the bank and FIFO sinks (about 490 um, about 340 ps), clock gates at the leaves, SLVT clock buffers allowed on the trunk.
     - clock insertion and skew check at the first clock tree and at sign-off
   * - R7
     - Clearing the memory after reset through dispatch, one drain operation per cycle, takes 2,048 cycles at 8 banks, not 256.
     - minor
     - Each bank slice clears its bank with a write-only counter, all in parallel, in 256 cycles.
     - bench run ``reset_clk`` (ready time and zero memory after reset). Gate-level runs of sign-off from random and all-ones memory
   * - R8
     - In the parity FIFO, a write that loses its macro to a read cannot be held, because drain data arrives at a fixed delay after issue. A ``parity_tready`` pattern that keeps the occupancy at a multiple of 4 piles up held writes.
     - minor
     - The write goes ahead and the read waits one cycle, which the output skid buffer covers.
     - bench run ``backpressure`` (random ``parity_tready``, FIFO filled to its limit)
   * - R9
     - A 25 um pair channel holds two slices (at least 2,072 scan flops and 1,024 XOR cells, about 44% of the channel before multiplexers, buffers and hold cells) and faces 1,044 macro pins. The default halo of the kit leaves 5 um.
     - minor
     - Channels of 35 um, pairs 101.5 um wide, halos towards the channel of 2 um or less.
     - placement density and congestion map at the first placement
   * - R10
     - Output budgets on ``tready`` were computed as period less output delay less clock insertion, which leaves 66 ps for ``gc_tready``.
     - rejected
     - Port budgets count from the mean clock arrival, and sign-off holds port registers within 47 ps of that mean, so insertion is not charged to the budget. The early clock tap for port registers that was suggested would break that check. The figure is about 415 ps (Timing budget).
     - port budget and port skew items of the sign-off timing checks

Later reviews
-------------

A change to the architecture is reviewed in the same way, and its findings
are entered below.

The first change gives every wide register one clock gate for each 32-bit
lane (``gated_register``), builds trees on the two clock roots only so that
each gate drives its lane directly, and joins each SRAM clock pin to the clock
input net of the nearest gate after the tree. It was reviewed against the
requirements and the changed Units and Clocking sections only. Figures are at
the SS corner unless stated, with d the delay of a lane's gate.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 28 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - L1
     - A register that holds a beat while its consumer stalls would be
       overwritten if its gate were enabled by the valid bit of the beat
       behind it.
     - rejected
     - The gates take the load condition of each register, as before the
       change (for the parity output, ``skid_filled & (!output_valid |
       parity_tready)``). Only the number of gates changed.
     - bench runs backpressure and random, passing at 917f012
   * - L2
     - The ingress enables lose d plus their input logic against a gate's
       early clock. The first tree missed by 275 ps, and two leaf buffers do
       not explain all of it.
     - minor
     - After the change the enables missed by 107 ps before repair and met the
       45 ps stage margin after it. Registering ``tvalid`` remains the fallback.
     - run record Clock tree with leaf gates, global route setup slack
   * - L3
     - Gated flops sit d below the tree's sinks, so insertion exceeds 350 ps
       when the tree alone takes more than 350 ps minus d.
     - serious
     - Open. The tree as built has about 600 ps of insertion, 180 ps of it
       between the pin and the root buffer. The designed trunk is still to be
       built, with d in its budget.
     - own clock check (``make clock-check``), pending row ``clock_tree``
   * - L4
     - Skew starts at d, because the tree builder balances the gates' clock
       pins against the ungated flops and does not see through the gates.
     - serious
     - Open. A matched delay or an always-on gate for the ungated flops is the
       suggested fix.
     - own clock check, pending row ``clock_tree``
   * - L5
     - The SRAM offset is one gate delay, which differs by about 2x between
       the corners, and the nearest gate by distance may not be the gate of the
       register that writes the SRAM.
     - minor
     - Open. Tapping the writers' own gate clocked the four FIFO SRAMs from one
       gate up to 94 um away and late (hold -166 ps before repair), so the
       nearest gate is kept. The offset is to be reported at both corners.
     - run record Clock tree with leaf gates
   * - L6
     - SRAM hold is left mostly to hold repair, since the offset at FF is small
       and the address and control inputs get none.
     - minor
     - Accepted for the first pass. Repair after the tree took the instance
       count from 62,766 to 78,372 (flow metrics of the clock-tree and
       global-route stages). The scan chains alone hold 12,654 buffers
       (scan shift simulation on the global-route netlist).
     - sign-off slack check, hold at FF
   * - L7
     - A gate whose enable comes from an input pin captures a port path, and the
       port skew check covers flip-flop clock pins only.
     - minor
     - The sign-off timing check judges the gate's enable as a setup endpoint
       with propagated clocks, so the path itself is timed. The allowance of
       47 ps for port registers does not cover the gates.
     - sign-off slack and clocks checks
   * - L8
     - ``flow/post_cts.tcl`` accepts any clock gate, so a gate on ``apb_pclk``
       could become an SRAM's clock.
     - minor
     - Open. The join is to accept only gates on the SRAM's own root.
     - none yet
   * - L9
     - Scan shift with every gate opened by ``scan_en``.
     - rejected
     - The gates pass the clock in shift, and the shift mode is timed at both
       corners.
     - scan shift simulation, sign-off shift mode
   * - L10
     - Area and drive of 480 ``ICGx4`` gates, each driving 32 flops.
     - rejected
     - They replace 60 gates and their buffer subtrees, a net change below 1%
       of the cells. The slew on the lane nets is judged by sign-off.
     - sign-off electrical check

A second review of the plan, made by reading the plan and the requirements
only, raised four cases. Each was turned into a directed test in the bench and
run on the RTL of 25cce7c. Two of them held, one in part, and are entered
here. The other two (a CLOSE overtaken by back-to-back pages, and a
relocation whose destination slot is not OPEN) were already handled by the
per-page slot check of the Interface, and their tests pass (``commands`` and
``patch`` runs).

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 28 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S2
     - ``rst_n`` alone is pulsed while a host page for slot 1 is at beat 100.
       The source was not reset, and resumes at beat 100 after the slot has
       been reopened. Beats 100 to 511 form a page of their own, are XORed
       in, and count as a die-page. The OPEN-in-mid-page half of the case did
       not hold, since the slot check is made once per page.
     - serious
     - After ``rst_n`` a first beat at an offset other than 0 starts a
       discard up to its ``tlast`` beat, counted in ``DISCARDED_BEATS``
       (Interface, Beat tags). Reviewed below as the second change.
     - bench runs ``reset_clk`` (tails on both ports) and ``errors`` (OPEN
       in mid-page)
   * - S3
     - A 5 ns pulse on ``rst_n`` during an APB access. The hang that the case
       predicted did not occur, since the ``clk`` domain reports ready 16
       cycles after its reset ends. The test found instead that an access
       whose request the ``clk`` domain had already taken completes normally,
       where the Interface promised ``apb_pslverr``.
     - minor
     - The Interface now gives both outcomes, since an acknowledge that is
       already in the APB side's synchronizer when ``rst_n`` falls cannot be
       withdrawn.
     - bench run ``reset_clk``, twelve accesses with pulses of 0.5 and 5 ns

The second change makes a port discard, after ``rst_n``, a page that its
source resumes in mid-page, and counts the discarded beats in
``DISCARDED_BEATS`` (Interface, Beat tags). It was reviewed against the
requirements and the changed Beat tags, Pages and slots, Resets and
``ingress_port`` sections only, without the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 28 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - A source that was not reset sends its offsets as 256 to 511 and then
       0 to 255. ``rst_n`` falls after offset 511, and the source resumes at
       offset 0 once the slot has been reopened. The tail is taken as a new
       page, XORed in and counted.
     - serious
     - Accepted as a rule on the source. Offset 0 is the only start mark that
       the port can see, so a source whose pages carry offset 0 after their
       first beat must restart its page after ``rst_n``. The Interface states
       this.
     - none, a rule on the source
   * - D2
     - A source that was not reset stops between pages. After ``rst_n`` it
       sends a legal one-beat page at offset 5. The page is discarded, and no
       register shows it, so the host waits for a CLOSED event that never
       comes.
     - serious
     - Discarded beats are counted in the new register ``DISCARDED_BEATS``,
       and a source reset with the engine must begin its first page at
       offset 0.
     - bench run ``reset_clk``, reference model test
       ``test_tail_after_reset_is_discarded``
   * - D3
     - The ``ingress_port`` table did not say that the first tail beat is
       itself discarded, nor what a first beat that is also ``tlast`` does
       to the skip flag. Built from it, either could hang the grant or lose
       the next page.
     - minor
     - The table now gives the discard and skip equations and their reset
       values.
     - bench run ``reset_clk`` for tails of many beats. No test yet sends a
       first beat that is also ``tlast``
   * - D4
     - The Resets section pointed at the wrong section and left out the
       condition on the first beat's offset.
     - minor
     - Corrected.
     - none, a text change
   * - D5
     - What the host sees while a port discards (``tready``, ``STATUS[7]``,
       the other port's grant) was not stated.
     - minor
     - Discarded beats are accepted at one beat per cycle without the grant,
       and ``STATUS[7]`` stays 0. The Interface states both.
     - bench run ``reset_clk``

The review worked these cases through and found that they hold: a reset
between pages, a reset in mid-page with rising offsets, a reset with the
``tlast`` beat presented but not taken, beats lost inside the port at reset,
a second ``rst_n`` during memory clearing, a source reset with the engine,
the arbiter while one or both ports discard, a reset while an applied page
had stopped in mid-page, tag errors and patches on the first page after
reset, the rate goals, and the counters after ``apb_presetn`` alone.

The third change lets the tree builder build a subtree under each lane's
clock gate, delays the ``apb_pclk`` tree at its root to the mean arrival of
the ``clk`` tree, and routes clock nets on M4 to M7 (Clock tree as built). It
was reviewed against the requirements and the changed Clocking sections only,
with figures from small OpenSTA netlists on the kit's Liberty, not from the
design's database.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 28 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - In shift one tester clock drives both pins. A buffer chain aligned
       with the ``clk`` tree at SS scales by 0.56 from SS to FF and the
       ``clk`` tree by 0.60, so at FF the APB clock is 20 ps early. The
       request into its ``clk`` synchronizer then misses hold by 32 ps at FF.
     - serious
     - The flow repairs hold in the shift mode in a session after the tree
       (``flow/shift_hold.tcl``), which the reviewed text did not state. The
       specification now says both.
     - sign-off slack check, shift hold at FF
   * - C2
     - Two buffer levels under a gate add 14 to 26 ps at SS against a gate
       driving a compact lane, so even the designed trunk (340 ps estimated)
       exceeds the 350 ps insertion limit at the far sinks.
     - serious
     - Open. Splitting a spread lane between two gates by location, or SLVT
       on the trunk, are the suggested fixes. The estimate is to be derived
       again with the gate and its subtree.
     - own clock check, pending row ``clock_tree``
   * - C3
     - Joined to a gate's input net, an SRAM is clocked a gate and its
       subtree early, 63 to 85 ps at SS, against the planned 10 to 20 ps.
     - minor
     - Open, as L5.
     - own clock check (memory offsets)
   * - C4
     - The Units and Clocking sections still said that a gate sits at a leaf
       and that its enable loses only the gate's delay.
     - minor
     - Corrected.
     - none, a text change

The review found that these cases hold: the ``gc_`` enable setup at SS
(about 300 ps left for one gate and a fan-out to 20 gates), internal enables,
port registers within 47 ps of the mean at every corner while they are within
35 ps at SS, SRAM input setup and hold, the SRAM read data, the lockup
latches, the reset synchronizers in shift, the APB port budgets, the
functional crossings, and clock slew at TT with one or two buffer levels.
