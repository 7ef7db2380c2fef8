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
     - bench run ``reset_clk`` for tails of many beats, and its task
       ``first_beat_is_tlast`` for a first beat that is also ``tlast`` on
       both ports, away from offset 0 and at offset 0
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

The fourth change builds ``clk`` from a designed trunk to one tap in each sink
region, lets the tree builder build below each tap and each clock gate,
brings both clocks into one window by added delay, clocks each SRAM through
its own buffer chain, stitches the scan chains again by clock leaf after the
tree, and drops the hold check at SI in ``func`` and at D in ``shift``. It was
reviewed against the requirements and the changed Clocking, Test and scan and
Modes sections, with Floorplan, Sizes, Pins and Timing budget for context.
The figures come from small OpenSTA 3.1.0 netlists on the NLDM Liberty of the
kit (SS, TT and FF), not from the design's database. The wires are RC ladders
with the per-layer RC of the kit. The model has a far path of 461 um through
five SLVT ``BUFx24`` to the FIFO-row tap of the east pair column, a west tap
behind ``BUFx4`` pads, trees of ``BUFx16f`` and ``BUFx12f`` with ``ICGx4``
lanes of 32 ``SDFHx1``, and a padded ``apb_pclk`` tree, all balanced at SS as
the Balancing section describes. Hold is taken with 5% derates and 8 ps of
uncertainty, and in ``shift`` one 100 MHz clock drives both pins.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 28 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T1
     - The pin-to-tap budget of 180 ps assumes stages of 22 to 30 ps. With
       their real loads and the slew after 130 to 150 um of wire, the five
       ``BUFx24`` stages take 25, 38, 38, 31 and 34 ps at SS. The wire adds
       59 ps (0.13 ps/um), so the segment is 225 ps on a route without
       detours. The 183 um of west-tap branches on the west junction
       account for 8 ps of it. The far gated flop is then at 341 ps with a
       compact lane (55, 22 and 40 ps below the tap), 9 ps under the
       limit, or 358 ps if the limit is read with the 5% late derate.
       Balancing never delays the latest flop, so the 45 ps row for
       balancing does not belong on the latest path. With the trial's 69
       and 73.5 ps below the tap, the same trunk gives 389 ps.
     - serious
     - Open. Budget the trunk at about 225 ps and the rest of the latest
       path at what is left, with no balancing row. Feed the west taps
       from their own buffer at the root. State whether the limit includes
       the late derate.
     - own clock check (``make clock-check``), segment report
   * - T2
     - A ``BUFx4`` pad adds 25 ps (LVT) or 21 ps (SLVT) at SS, and about
       28 ps in front of a ``BUFx24``, so the 4 ps tolerance of tap
       balancing cannot be met in general. In the model, four pads leave
       the west tap 7 ps early and a fifth makes it 18 ps late. If the
       loop goes on to the fifth pad, the west gated flops move to
       359 ps, over the 350 ps limit, and skew grows from 26 to 43 ps.
     - serious
     - Open. Stop at the last pad that leaves the tap early and let the
       balancing below the taps take the remainder, or size the last pad
       for a finer step as the SRAM chains do.
     - own clock check, insertion at the tap inputs
   * - T3
     - With ``scan_en`` held at 1 by case analysis, OpenSTA 3.1.0 and the
       installed OpenROAD drop the rising arc from CLK to GCLK of
       ``ICGx4`` (a held ENA does the same). Only the falling edge reaches
       the lane. In the model, 1,440 of 1,520 scan flops, every flop below
       a gate, then have no active edge in ``shift``. Their SI hold and
       setup are not reported at all, and the shift session can repair
       none of them. In the design this covers every ``gated_register``
       lane, most of the 16,605 scan flops. With the SE pins of the flops
       held instead and the gates' SE pins left free, all 1,520 are
       clocked.
     - serious
     - Fixed in the flow: its shift sessions (``flow/shift_hold.tcl`` and
       the shift round of ``make eco``) moved the case analysis to the SE
       pins of the scan flops. On the trial's clock-tree database the
       session then saw 687 scan inputs below hold in place of a handful,
       and repaired them. Since 141c51e the ``shift`` constraints
       themselves hold the SE pins (finding S4 below), so sign-off clocks
       the gated flops too. A count of unclocked register pins in each
       mode is not yet written.
     - shift session log (hold endpoints before repair), sign-off shift
       mode
   * - T4
     - The capture cycle (``scan_en`` 0, ``test_mode`` 1, one tester clock
       on both pins) is in neither mode. ``func`` bounds the crossings
       without a hold check, and ``shift`` drops the hold check at D. At FF
       the padded ``apb_pclk`` tree is 36 ps before the ``clk`` mean and
       50 ps before the latest flop, against 13 ps at SS, because ``BUFx4``
       pads scale by 0.54 from SS to FF while the trunk wire does not
       scale. An ``apb_pclk`` request flop driving the first stage of its
       ``clk`` synchronizer without wire misses hold by 20.5 ps at FF. The
       opposite direction passes by 1.6 ps. A good die can then fail the
       capture patterns.
     - serious
     - Open. Add a ``capture`` mode with ``scan_en`` 0, ``test_mode`` 1 and
       one 100 MHz clock on both pins, timed for hold at SS and FF with
       the check at D kept, and repair the crossings in it.
     - sign-off slack check in the added mode
   * - T5
     - The plan does not say which clock drives each ``DLLx1`` lockup
       latch, nor which D pins lose their hold check in ``shift``. On the
       capturing clock the latch after the ``apb_pclk`` segment misses
       hold by 19.4 ps at FF. On the launching clock it passes by 14.5 ps
       and the next flop has about 5 ns. The latch's only data input is D,
       so a shift exception written for every D pin would drop the only
       hold check on this hop.
     - minor
     - Held by the flow as built: each latch is clocked from the net of the
       flop that drives it (``flow/scan_stitch.tcl``, ``flow/scan_order.tcl``),
       and the shift exception names only the D pins of ``SDFH`` cells and
       starts at the registers. The specification now says both.
     - sign-off shift hold at FF, scan shift simulation
   * - T6
     - The leaf-ordered stitch takes leaves in placement order and says
       nothing about chain 15. The ``apb_pclk`` leaves sit in the south-west
       corner among ``clk`` leaves of the command unit and the register
       file, so the order can put a change of clock where there is no
       latch. Such an ``apb_pclk`` to ``clk`` hop misses hold by 21.0 ps at
       FF and by 3.0 ps at SS.
     - minor
     - Held by the stitch as built: the ``apb_pclk`` leaves go into chain 15
       as one segment between the two ``clk`` leaves nearest them, with a
       latch at each change of clock (2 latches in the clean run of
       279e8ef). A chain check that counts the changes is not yet written.
     - scan target check in CI, scan shift simulation
   * - T7
     - The SRAM input hold of 43 to 53 ps leaves out the derates on the
       clock paths that are not shared. At FF these are 74 ps from the tap
       to a slice flop and 59 ps from the tap to the SRAM, and they take
       the 14.5 ps offset down to 7.8 ps. The launching register also need
       not be at the mean, and an ungated slice flop is 9.5 ps earlier. The
       path then needs 55 ps from a flop at the mean and about 65 ps from
       the earliest flop of the slice.
     - minor
     - Open. State 55 to 65 ps at FF and size the hold repair at the SRAM
       inputs for it.
     - sign-off slack check, hold at FF

The review found that these cases hold. After balancing at SS the model has
26 ps of skew, because every leaf ends within 28 ps of the latest flop and a
pad of at most 28 ps cannot pass it. Skew at FF is 38 ps, against which no
limit is set. The trunk wire is 0.13 ps/um, close to the planned 0.12. A sink
at the edge of a band, 41 um from its tap, costs about 5 ps of wire, which
its tree absorbs. The trunk fits its layers. M6 runs east and M7 north, the
macros block M1 to M4 only, and a double-spaced wire takes three M6 tracks.
At most two trunk wires run side by side in the middle channel, about 6 of
its 341 M6 tracks, and the M7 straps cover 2.5% of M7. The port registers
in the west strip are 0 to 11 ps early at SS and 15 to 25 ps early at FF
against a mean set by the bank channels, and about 34 ps at FF for a leaf at
the bottom of the window. All of these are within 47 ps. A chain of five
SLVT buffers (the last one a ``BUFx6f``) puts the SRAM clock 14.8, 14.2 and
14.5 ps early at SS, TT and FF, because the chain and the slice flops scale
alike below the same tap. A scan hop inside one leaf passes hold at FF by
12.9 ps without wire. A hop between leaves of the west strip and of a bank
channel misses by 20.1 ps, which is the repair that the plan expects. The
chains differ by at most one leaf (32 flops of about 1,040), and the long hops
to and from the chain ends near the scan pins carry enough wire for hold.
``scan_en`` itself is timed in neither mode, but it has 6 ns at 100 MHz.

The fifth change routes only the trunk on M6 and M7 and types the other
clock nets as signals while the estimates and the global route run, and it
cuts the leaf nets that spread too far for the clock pin slew into groups,
each driven by the leaf buffer or a copy of it (Clocking, Trunk and Trees
below the taps and gates). It was reviewed against the requirements and the
changed Clocking section only. The figures come from small OpenSTA 3.1.0
netlists on the NLDM Liberty of the kit, with RC ladders at the per-layer RC
of the technology set-up and ideal spines, not from the design's database.
The trials on the design's placement that followed are in the run record
Trunk on M6 and M7 and split clock leaves.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 28 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - K1
     - The plan's own figures leave the latest flop about 110 ps over the
       350 ps insertion limit (461.8 ps at the clock-tree stage, and the
       trunk row of the budget adds to 185 to 250 ps by its own
       arithmetic, against 225 ps). In the model the trunk takes 232.4 ps
       to the far FIFO-row tap on M6 estimates and 205.9 ps routed on M6
       and M7, and a FIFO-row gate's subtree takes 97.9 ps on signal RC
       against 89.8 ps on M6 RC.
     - serious
     - Open. The change does not reach the limit and was not meant to;
       fewer trunk stages and compact FIFO-row lanes are not yet built.
     - own clock check, insertion
   * - K2
     - The split moves the long wire onto the parent net. For a FIFO-row
       lane with two clusters of 8 flops at the ends of a 126 um box, the
       flop slew falls from 66.5 to 18.9 ps, but the parent net grows from
       129 to 243 um, the copies' input slew rises from 51.0 to 132.2 ps,
       the spread inside the lane from 1.4 to 39.8 ps and the latest flop
       from 97.9 to 110.4 ps. The 55 ps rule never looks at the parent net.
     - serious
     - Partly fixed. The parent nets that the split makes long drive only
       buffers, so they now keep type CLOCK with the trunk and are
       estimated and routed on M6 and M7, and the types are set again
       after the split. The latest flop still rose before balancing, from
       461.8 to 469.8 ps on the clock-tree stage's estimates; at the
       global route it was 448.8 ps against 466.8 ps without the change,
       and 16 clock pins stayed over 60 ps at SS, the worst on a split
       FIFO-row leaf. Clustering
       in the tree builder (``-sink_clustering_max_diameter``) was not
       tried.
     - own clock check, insertion and skew; sign-off clocks
   * - K3
     - With the trunk on M6 and M7 and the tree nets on signal RC, the
       estimates read late, not 20 to 30 ps early as Balancing says: the
       gate subtree 97.9 ps against 83.0 ps routed, the far tap 232.4 ps
       against 205.9 ps, since M7 is estimated as M6. The north taps are
       then balanced early and the west taps late.
     - minor
     - Fixed. The trunk is estimated with M6 RC across and M7 RC up and
       down (``set_wire_rc -clock -layers {M6 M7}``); Balancing states the
       figures of the trials.
     - own clock check at the global route
   * - K4
     - A session that estimates from a written database sees the tree nets
       as CLOCK and estimates them on M6; in the split lane it sees 15.1 ps
       of spread where the flow sees 39.8 ps, so shift hold would be
       repaired against too little skew.
     - minor
     - Held as built, and stated. The shift-mode session, the hold ECO
       and the own timing sessions on placement estimates type the nets
       as the clock-tree hook does; the clock check on an extraction does
       not estimate.
     - own stage margin check, sign-off slack in shift
   * - K5
     - On a wire-dominated leaf the TT slew is about 0.88 times the SS
       slew, not 0.7: a leaf at 53.4 ps on SS estimates is not split, and
       with 30 to 50% more wire after routing it reaches 56.0 to 68.0 ps at
       TT against 60 ps.
     - minor
     - Open. The 0.7 came from routed TT against the SS estimate on the
       APB leaves of run a01a42c. The trigger stays at 55 ps until a routed
       run gives the ratio on the split leaves.
     - sign-off clocks, clock pin slew
   * - K6
     - If the chains were stitched again by leaf before the split, a hop
       inside one former leaf could cross groups with up to 38 ps of
       spread at FF.
     - minor
     - Holds as built, and stated. The split comes before balancing, the
       SRAM chains and the stitching by leaf.
     - scan shift simulation, sign-off slack in shift

The review found that these cases hold. The groups' clock pin slew is 11 to
23 ps at every corner, even with 252 ps at a copy's input. Five ``BUFx4``
pads in front of the west tap take 109.6, 85.1 and 70.9 ps at SS, TT and FF,
against 103.6, 87.9 and 79.8 ps of the routed trunk that they stand in for,
so the tap's offset moves from +13.2 to -4.2 ps across the corners, well
inside 46.85 ps. About 56 trunk nets of 112 to 187 um fit on M6 and M7 beside
the narrow M7 straps, and the estimates and the router both key on the same
rule (a CLOCK net without a register clock pin).

The sixth change leaves the trunk's taps unbalanced at their inputs, so that
only the balancing after the tree adds delay, and counts 22 ps a pad there
(Clocking, Trunk and Balancing). It was reviewed against the requirements and
the changed Clocking section, on the databases of a trial of the change at
the clock-tree stage and the global route (trial 6 of the run record Taps left
unbalanced at their inputs) and of the flow before it on the same placement.
The fixes below were then tried together as trial 8 of that record.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 28 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - Balancing lifts the ``apb_pclk`` flops from 215.7 ps at SS without
       pads to 381.6 to 398.5 ps (400.9 ps on the global routes), over the
       350 ps insertion limit, which the plan applies to each clock. The flow
       before the change had the same miss at 422.5 ps.
     - serious
     - Fixed. The ``apb_pclk`` window ends at 330 ps; the scan chains change
       clock through lockup latches, which take the offset in shift. Trial 8:
       295.8 to 327.2 ps on the global routes.
     - own clock check, apb_pclk insertion
   * - M2
     - The latest ``clk`` flop without pads is at 396.7 ps at SS
       (407.0 ps on the global routes): 229.5 ps from the pin to the tap
       output against 225 ps, 69.9 ps from the tap to the gate against 55 ps,
       23.0 ps in the gate and 74.2 ps from the gate to the flop against
       45 ps. No balance setting reaches 350 ps.
     - serious
     - Open. The trees below the taps and the gates must lose a level; not
       yet tried. Trial 8: latest flop 412.0 ps on the global routes.
     - own clock check, insertion
   * - M3
     - The FIFO SRAM clocks come out 37 to 42 ps from their target, two late
       and two early, on a fresh estimate; the chain procedure reads an
       unchanged chain at 381.7 ps in one round and 432.9 ps in a later one,
       one chain alternates between one and two buffers until the round
       limit, and the report compares with writer means taken before the
       chains load the taps. The late FIFO clocks set the worst hold at FF
       before repair, -52.5 ps into ``fifo.macros[2]`` against -21.5 ps before
       the change.
     - serious
     - Fixed in the ECO. A rewrite with the timer's own netlist commands
       was started and left out: ``make_net`` made nets that neither the
       database nor ``get_nets`` then found. Trial 8's log gives 13.5 to
       19.5 ps, but
       from the same procedure, so it is not taken as a measurement. On the
       run of 0e2bdc3 the own clock check read the four FIFO SRAM clocks
       20.0 to 21.2 ps early on the sign-off extraction, and the bank SRAMs
       9.4 to 25.4 ps. The seventh change, below, times each SRAM again on
       the routed block's extraction in the ECO. Fixed with the eighth
       change: on the run of 31cddd0 with its ECO at 5e7a55c the own clock
       check read all twelve SRAM clocks at 13.3 to 17.6 ps early on the
       sign-off extraction, the FIFO SRAMs at 14.0 to 15.3 ps, and sign-off
       passed. The chain procedure at the clock tree is unchanged.
     - sign-off slack, hold at the SRAM inputs
   * - M4
     - Six flops of one FIFO-row lane reach 71.9 ps of clock pin slew at TT
       on the global routes; their leaf read 49.9 ps at SS on placement
       estimates, under the 55 ps trigger, so it was not split.
     - serious
     - Fixed. A leaf whose sinks span more than 30 um half-perimeter is split
       too (51 leaves in trial 8, against 29). Trial 8: one clock pin over
       60 ps at SS on the global routes (an SRAM clock pin), against 10.
       TT was not measured on the global routes.
     - sign-off clocks, clock pin slew
   * - M5
     - The balance sets the latest flop: pads in front of taps and gates
       take their inputs off shared nets, so the latest flop without pads
       falls from 406.8 to 395.9 ps while the target stays, and the latest
       padded flop ends 9.2 ps after it (8.0 ps on the global routes).
     - minor
     - Open. Trial 8 ends at 399.5 ps against 401.6 ps before balancing on
       the clock-tree stage's estimates, so the overshoot did not recur
       there; the target is still not recomputed.
     - own clock check, insertion
   * - M6
     - The four rounds of balancing stop on the limit, not on convergence;
       the last 19 pads were never checked, and six subtrees stay 8.1 to
       17.1 ps under the target.
     - minor
     - Fixed. Eight rounds; trial 8 converged in seven (its last round added
       none).
     - clock-tree stage log
   * - M7
     - The trunk's double-spacing rule, written as a list of layer and
       factor pairs, was read as layer names (ODB-1009, ODB-1002) and holds
       zero spacing; it sits on the 6 trunk buffer outputs only.
     - minor
     - Fixed for the spacing (one layer range). The rule stays on the trunk
       buffers' outputs, the long runs; the tap outputs are the tree
       builder's roots and take its own rule. The routed effect is not yet
       measured.
     - routed run, correlation check
   * - M8
     - The plan's text gives 15 taps fed by 20 to 720 sinks and 56 trunk
       nets; the trial has 16 taps fed by 8 to 720 sinks and 23 trunk nets,
       and pads stand in front of 12 of the 16 taps.
     - minor
     - Fixed in the Clocking text.
     - none

The review found that these cases hold. The flop behind ten pads moves from
2.3 ps after the latest flop without pads at SS to 22.9 ps before it at FF,
since its 232.6 ps of pads shrink to 147.5 ps, and the skew stays at 37.0,
28.9 and 33.6 ps at SS, TT and FF on placement and at 40.7, 34.2 and
40.3 ps on the global routes, against 80 ps. The 1,619 ``clk`` port registers
stay within -18.4 and +11.3 ps of their mean at every corner, and the 50
``apb_pclk`` port registers within 11.5 ps of theirs, against 46.85 ps. Hold
at FF meets after repair. Nothing of the review was checked on extracted
parasitics or in the shift mode.

The seventh change trims each SRAM clock chain in the functional round of the
hold ECO, on the extraction of the routed block (Clocking, SRAM clocks). It was
reviewed against the requirements and the changed SRAM clocks section, on the
routed database of the run of 0e2bdc3 before its ECO, with a trial of the
round, and on the sign-off clock report of run 5d4b8d0. The fixes below were
then timed on the same database in a session of the round's trim alone.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Sign-off read the FIFO SRAMs 1.6 to 1.9 ps earlier than the ECO's
       extraction on run 5d4b8d0 and 0.8 to 0.9 ps earlier on the run of
       0e2bdc3, so a FIFO SRAM at 18.5 ps, inside a trigger window of 11 to
       19 ps, signs off at 20.1 to 20.4 ps.
     - medium
     - Fixed. The trigger window is 11 to 18 ps and the target 14.5 ps; an
       option in the window is taken before any outside it, and
       ``BUFx4f`` was added for a finer step (8.7 ps between ``BUFx4`` and
       ``BUFx5`` on a bank SRAM).
     - own clock check, SRAM clock offset
   * - T2
     - Nothing failed when an SRAM ended outside 10 to 20 ps: the clock check
       printed the offsets and judged none (run 5d4b8d0: banks[7] 9.3 ps,
       fifo.macros[2] 33.5 ps, the only failure clock insertion).
     - medium
     - Fixed. ``make clock-check`` fails on an SRAM clock outside 10 to
       20 ps, and its self-test sees it fail on a window ending at -100 ps.
     - own clock check and its self-test
   * - T3
     - A stage inserted and taken out again leaves the SRAM clock net without
       its extracted wire, so the round read banks[7] at 21.0 ps for an
       option timed at 18.2 ps, and the FIFO SRAMs 1.6 to 2.0 ps early;
       their chains needed no stage but got one in the search.
     - low
     - Fixed. Stages are added only while no option lies in the window, and
       every SRAM is read again after the last trim. The reading after a
       stage taken out still lacks that wire until the route round.
     - ECO log, memory trim lines
   * - T4
     - The new nets kept type SIGNAL in the written database, since the trim
       copied the type of a net that the global-route set-up had demoted.
     - low
     - Fixed. The new net is registered by ``clock_net_created``, and the
       trial shows it CLOCK after ``clock_nets_restore``.
     - ECO session
   * - T5
     - The launch guard never removed an option (254 to 662 ps of slack), and
       the SRAM input hold and setup were not guarded: banks[0] lost 7.7 ps
       of input hold when its clock moved 10.7 ps later.
     - low
     - Fixed. The guard covers the launched paths and the input setup and
       hold of the SRAM.
     - ECO log, memory trim lines
   * - T6
     - The text gave 32.4 to 33.5 ps for the FIFO SRAMs of run 5d4b8d0, where
       its clock report gives 32.1 to 33.5 ps.
     - low
     - Fixed.
     - none

The review found that these cases hold. On the database and extraction that
sign-off used for run 5d4b8d0, the trim's offset equals the clock check's for
all twelve SRAMs. The new buffers were legalized within 7.6 um, no name
collides, no error of the trim fires on this block, the shift mode is left
alone, and SRAMs on one tap move each other by 0.4 ps or less. With the fixes,
the trim on the run of 0e2bdc3 put all twelve SRAMs at 11.3 to 17.6 ps on the
extraction, with the new nets at their pins' load. Nothing of the change has
been routed or signed off, so its sign-off offsets are not yet measured.

The eighth change counts the unrouted nets of an SRAM clock trim with added
stages as later than timed (Clocking, SRAM clocks). It was reviewed against
the requirements and the changed SRAM clocks section, on the trim lines of
the ECO's functional round and of its check after the route round in the
run of 31cddd0, that run's final extraction, and a trial of the first form
of the change (3.0 ps for any chain with added stages, window unchanged) in
a session of the trim alone on that run's routed database. The fixes below
were then timed in the same kind of session.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - The window's margins cover only the difference between sign-off and
       the ECO's extraction. With the one-stage chains' spread of 2.0 to
       4.2 ps around the 3.0 ps correction, a chain with the option spacing
       of banks[3] placed 3.3 ps earlier takes an option judged at 11.0 ps
       and routes at 9.8 ps, and a FIFO chain with the spacing of banks[1]
       placed 3.6 ps earlier takes 18.0 ps and signs off near 20.9 ps.
     - serious
     - Fixed. An option with added stages counts as inside only from 12.2
       to 17.0 ps.
     - ECO check after the route round, own clock check
   * - U2
     - One constant for one, two or three stages. On the run's extraction
       the one-stage shift follows the capacitance of the cut and new nets
       (0.25 fF for 2.0 ps at banks[5], 1.03 fF for 4.2 ps at banks[3]), and
       a chain with k stages has k + 1 such nets, so a three-stage chain
       judged at 14.5 ps would route near 11.5 ps. Reasoned, since no chain
       of the run took two stages.
     - serious
     - Fixed in part. Each unrouted net counts 1.5 ps, so the correction is
       3.0, 4.5 or 6.0 ps for one, two or three stages. A model of each
       net's wire from its pins' distance was not written.
     - not yet measured for two or three stages
   * - U3
     - The reading after the trims printed the as-timed offsets, so banks 0
       and 2 to 5 showed as outside 11 to 18 ps although judged inside.
     - minor
     - Fixed. That reading prints the judged offset of a chain with added
       stages beside its timed one.
     - ECO log, memory trim lines
   * - U4
     - The guard read the as-timed slacks. The two-stage BUFx4 option of
       banks[5] kept 5.6 ps of input hold as timed, over the 5 ps guard,
       and about 2.6 ps once 3 ps later.
     - minor
     - Fixed. The launch and input hold slacks of an option with added
       stages are lowered by its correction, and its input setup raised.
     - ECO log, memory trim lines
   * - U5
     - The six measured chains are all bank chains. The FIFO SRAMs have
       their own pin load and placement.
     - minor
     - Stated in the SRAM clocks section. No FIFO chain has yet taken a
       stage on a routed run.
     - none

The review found that these cases hold. Replayed on the options logged
before the change, the first form took the same stage counts and moved
banks 0, 3 and 5 one size up, and with each chain's own measured shift the
six would route at about 14.5 to 17.2 ps. The correction only makes options
with added stages later, so the stop on a stage whose options are all too
late still holds, and an option without added stages is compared with one
with them on consistent terms, since chains only resized moved 0.3 ps or
less. SRAM clock pins are not flip-flop clock pins, so the change does not
touch the insertion or skew limits.

The ninth change gives ``scan_en`` a buffer tree of its own after global
placement and moves the ``shift`` case analysis from the ``scan_en`` port to
the scan flops' SE pins (Test and scan, Modes). It was reviewed against the
requirements and the change as described with it (loads, levels, cells and
the 6 ns budget); the changed section itself did not reach the review, so its
wording was not checked there. The review ran the tree script on a copy of
the globally placed database of the run of 31cddd0, then design repair and
detailed placement with the platform's settings, and timed the result with
placement parasitics and ideal clocks. It read the functional and ``shift``
constraints but not the flow's own, which leave ``scan_en`` free.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The root stands by the input buffer at the south edge and drives the
       five top branches over a net of 392.5 um and 93 fF. With ``scan_en``
       held at 0, design repair passes over the constant net and leaves
       the five branch inputs at 634 to 1,340 ps of slew against 320 ps.
       With the case lifted, the same repair inserts two buffers on that
       net.
     - serious
     - Not a fault of the flow as it runs. The flow constraints leave
       ``scan_en`` free behind a false path (``flow/constraints/flow.sdc``),
       so design repair sees the net; it is the same repair that built the
       80-deep chain. On the run of 3a69260 it put two ``BUFx8`` repeaters
       on the root net, and the worst slew on the tree after placement was
       310.5 ps at SS on placement parasitics.
     - sign-off electrical check
   * - S2
     - The 16,632 scan flop SE pins have no timing check in any mode: held
       at 0 in ``func`` and at 1 in ``shift``. With the case lifted the
       latest reaches its pin at 5,053 ps with 4,856 ps to spare, so
       nothing misses today, but no report would show a later miss.
     - minor
     - Open. The change of ``scan_en`` between shift and capture belongs to
       the capture mode of T4, which is not yet written.
     - none
   * - S3
     - The count of loads read as 17,112 scan flops and 480 gates, which
       does not give the 1,070 leaves.
     - minor
     - Fixed. The text gives 17,112 SE pins, 16,632 of scan flops and 480
       of clock gates.
     - none
   * - S4
     - The ``shift`` constraints held the ``scan_en`` port at 1, and only
       the flow's shift sessions moved the case to the SE pins. Read alone,
       as sign-off reads them, they time no path to a clock gate's enable
       and none to a gated flop.
     - serious
     - Fixed. The ``shift`` constraints hold the SE pins and leave the port
       free, and the flow's sessions read them as they are.
     - sign-off slack check in ``shift``

The review found that these cases hold. Every SE pin has one driver, no net
of the tree has more than 16 loads, and the levels are 1,070, 67 and 5 under
the root. The input buffer (``HB3xp67``) is kept as the root's driver. No
buffer of the tree lands outside the core; 27 land on SRAMs and detailed
placement moves them off by at most 18.1 um. In ``shift`` at SS the clock
gates' enables have 4,884 ps to spare, against 67 ps through the 80-deep
chain with the same parasitics, and 524 ps (SS) and 365 ps (FF) of hold with
ideal clocks. Design repair with ``scan_en`` held neither removes nor resizes
the tree.
