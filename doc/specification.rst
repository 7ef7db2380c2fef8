Specification
=============

``parity_delta_engine`` keeps the XOR parity of the open superblock stripes of
an SSD controller, for up to ``NUM_SLOTS`` placement handles with one open
stripe each. Page data from the host-write path and from garbage collection
arrives on two 256-bit AXI4-Stream inputs and is XORed into one of
``NUM_SLOTS`` page-sized accumulator slots. The slots are interleaved by beat
across ``NUM_BANKS`` single-port SRAM banks, and each bank has a
read-modify-write XOR pipeline behind the bank crossbar. When a stripe closes,
its slot is read out in beat order, cleared, and sent as the parity page
through a FIFO of four SRAMs to a 256-bit AXI4-Stream output. A 64-bit command
port opens, closes and releases slots, and an APB port gives status and error
counters.

The block is one flat level on ASAP7, timed at 937 ps (1.067 GHz, a third of
the 3,200 MT/s NAND channel rate) at the SS corner. The ports, the fields of
tags, commands, responses and events, the registers and the outcome of
colliding requests are defined in the Interface and are not repeated here.

Function
--------

Add and remove beats are the same XOR on the data. They differ only in the
stripe table, where a completed page counts +1 or -1 against the expected
die-page count of its slot. A garbage-collection move is XORed into its
destination slot, and, with the patch flag, also removed from the source slot
while that stripe is still open. This case is a failed program being
relocated. A closed stripe needs no patch, because its pages stay intact until
erase.

``NUM_BANKS`` is 8 by default, and 6 and 10 are accepted. ``NUM_SLOTS`` is
half the bank count, and the beat rate does not depend on it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - quantity
     - 6 banks
     - 8 banks
     - 10 banks
   * - ``NUM_SLOTS``
     - 3
     - 4
     - 5
   * - accumulator words (``NUM_SLOTS`` x 512)
     - 1,536
     - 2,048
     - 2,560
   * - words per bank
     - 256
     - 256
     - 256
   * - 512 mod ``NUM_BANKS``
     - 2
     - 0
     - 2

One beat of 32 bytes per cycle at 937 ps is 34.15 GB/s. The ingress goal of
34.0 GB/s (Interface, Throughput) therefore needs an accepted beat on at least
99.56% of cycles, which leaves about 2.3 idle cycles per 512-beat page. A
patching page takes two bank operations per beat and runs at one beat every
two cycles, 17.08 GB/s. The goal of 17.0 GB/s leaves about 4.6 cycles per
patching page.

An accepted beat is written to its bank seven edges after it is accepted, and
the second operation of a patching beat eight edges after, within the limit of
eight. A beat that hits a word still in flight is merged into the older
operation and makes no SRAM access (see `Hazard merge`_).

Data layout
-----------

A page is 512 beats of 256 bits (16 KiB). The beat at offset ``o`` of slot
``s`` is word ``w = s * 512 + o``. It is stored in bank ``w mod NUM_BANKS`` at
address ``w div NUM_BANKS``. Because ``NUM_SLOTS * 512 = 256 * NUM_BANKS``,
each bank holds 256 words and the address is 8 bits at each legal bank count.

With 8 banks the bank is ``o[2:0]`` and the address is ``{s, o[8:3]}``. With 6
and 10 banks, 512 leaves a remainder of 2. The bank is then
``(o + 2s) mod NUM_BANKS``, and the address is
``s * (512 div NUM_BANKS) + (o + 2s) div NUM_BANKS``. Dispatch takes
``o div NUM_BANKS`` and ``o mod NUM_BANKS`` from a constant table of 512
entries of 11 bits, built for the bank count, and adds the slot terms.
Consecutive beats of a page go to consecutive banks, and a page at full rate
reaches each bank once every ``NUM_BANKS`` cycles.

Units
-----

Each unit is one module in one file. SRAMs, clock gates and synchronizers are
instantiated only through the wrappers below.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - wrapper
     - contains
     - notes
   * - ``bank_ram``
     - ``fakeram7_256x256``
     - one accumulator bank
   * - ``fifo_ram``
     - ``fakeram7_64x256``
     - one quarter of the parity FIFO
   * - ``clock_gate``
     - ICG cell of the kit
     - enable from the valid bit of the register group
   * - ``gated_register``
     - one ``clock_gate`` for each lane of 32 bits
     - wide data register without reset
   * - ``sync_cell``
     - two flops
     - synchronizer of one level signal into the receiving clock. No reset
   * - ``reset_sync``
     - two ``DFFASRHQNx1`` flops
     - asserted asynchronously, released after two edges. ``test_mode`` selects the reset pin directly

Wide data registers have no reset and are built from ``gated_register``, which
clocks each lane of 32 bits through its own ``clock_gate`` enabled by the
register's valid bit, in place of an enable multiplexer. A gate then drives
about 32 flops. With one gate for 256 flops, the first clock tree put two
levels of buffers below each gate, and the enables from the ingress pins missed
setup by up to 275 ps. With 32 flops a gate still needs one or two buffer
levels below it to keep the clock slew within its limit, so its enable loses
the gate's delay, its subtree and the gate's enable setup (Clocking). Control flops use the ungated clock and reset synchronously.

ingress_port
~~~~~~~~~~~~

There are two instances, one for ``host_`` and one for ``gc_``. Each registers
its stream next to the pins, frames pages and checks tags. ``tready`` is
driven from a register and does not depend on ``tvalid`` in the same cycle.
The skid register catches the beat that can arrive in the cycle after the unit
stops accepting.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - register
     - bits
     - content
   * - input
     - 256 + tag + 3
     - ``tdata``, ``tuser``, ``tlast``, first and discard bits of the accepted beat
   * - skid
     - 256 + tag + 3
     - one further beat while the arbiter or dispatch is stalled
   * - page tag
     - 4 (``host_``), 24 (``gc_``)
     - ``tuser`` bits above the offset of the first beat of the page in progress
   * - in page
     - 1
     - set by a first beat, cleared after ``tlast``
   * - resynchronize
     - 1
     - set by reset, cleared by the next accepted beat
   * - skip
     - 1
     - cleared by reset. An accepted beat is discarded when resynchronize is set and its offset is not 0, or when skip is set. Skip then takes the value discard and not ``tlast``
   * - ready
     - 1
     - ``tready`` before the reset gate

A discarded beat is stored with its discard bit set and is dropped when it
reaches the head, so it never reaches the arbiter. Each drop counts in
``DISCARDED_BEATS``.

A beat whose ``tuser`` bits above the offset differ from the page tag is
marked as a tag error and is passed on to be dropped and counted at dispatch
(Interface, Beat tags). The compare covers the patch slot and patch stripe of
a ``gc_`` beat even when its patch flag is 0.

page_arbiter
~~~~~~~~~~~~

The arbiter grants one whole page at a time, from its first beat to its
``tlast`` beat, round robin between the two ports. When the other port has a beat waiting at a page end, the grant moves in the
same cycle and no idle cycle is inserted. A page of the other port whose first
beat is taken on or before the edge that takes the last beat of the page in
progress goes next; otherwise the order of the two ports' pages is free
(Interface, Throughput). Its registers are the granted port, a page-open flag and
the port served last.

dispatch
~~~~~~~~

Dispatch maps each beat to its bank and address, makes the slot check at the
first beat of a page, orders the two operations of a patching beat, and issues
drain operations. It issues at most one ingress operation and one drain
operation per cycle, to different banks, and keeps the write reservations of
the banks (see `Bank pipeline`_).

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - register
     - bits
     - content
   * - ingress operation
     - 256 + about 20
     - valid, kind (slot or patch), bank, address, slot, last beat of page, beat data
   * - drain operation
     - about 16
     - valid, kind (drain or abort), bank, address
   * - write reservations
     - 6 per bank
     - a write reserved at each of the next six edges
   * - page state
     - 10
     - applied, patch applied, patch first, slot, patch slot, remove
   * - patch phase
     - 1
     - which operation of the current patching beat is issued next
   * - drain wait
     - 5
     - cycles that the pending drain operation has waited, up to 16

The slot check, the patch check and the count update follow Interface, Pages
and slots. The error and page counters are incremented at dispatch. A command
and the first or last operation of a page never share an edge. When both are
due, dispatch holds the beat for one cycle and the command takes effect first.

stripe_table
~~~~~~~~~~~~

The stripe table holds the state of each slot and detects its close. When the
last beat of an applied page is dispatched, the received count of the slot
changes by +1 or -1, and that of an applied patch slot by -1. A slot whose
received count then equals its expected count becomes CLOSED.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - register (per slot)
     - bits
     - content
   * - state
     - 3
     - state code (Interface, Slot states)
   * - handle
     - 8
     - from OPEN
   * - stripe
     - 16
     - from OPEN
   * - expected
     - 10
     - die-pages that close the stripe
   * - received
     - 10
     - wrapping count of completed pages
   * - close pending
     - 1
     - CLOSE accepted while held
   * - release pending
     - 1
     - RELEASE accepted while held
   * - in flight
     - 6
     - an operation of the slot dispatched on each of the last six edges, up to its write edge

A slot is held while it is the slot or the applied patch slot of the applied
page in progress, or while any operation of that slot is in flight. A dropped
page holds nothing. Merged operations count as in flight until their write
edge, although they make no SRAM access. A FREE slot keeps the handle, stripe
and counts of its last use until the next OPEN, and ``SLOT_STATE`` and
``SLOT_COUNT`` show them.

bank_slice
~~~~~~~~~~

There is one slice per bank, placed in the channel of its bank pair. The slice
contains the pipeline registers from the request register to the write
register, its ``hazard_tracker``, a scrub counter and its ``bank_ram``. Each
SRAM input is driven by a slice register, and ``rd_out`` is captured by a
slice register in the cycle after the read.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - register
     - data bits
     - content
   * - request
     - 256
     - beat data, with valid, kind, address and merge decision. Drives ``addr_in``, ``ce_in`` and ``we_in`` for the read
   * - read stage
     - 256
     - beat data, with valid and address, while the SRAM reads
   * - read data
     - 512
     - ``rd_out`` and the beat data beside it, with valid and address
   * - write
     - 256
     - read data XOR beat data XOR any merged beat, or zero for a drain. Drives ``wd_in``
   * - scrub
     - 9
     - write-only counter that clears the bank after reset

The read data of a drain operation is sent to the drain return path. After
``rst_n`` the slice writes zero to its 256 words in 256 cycles, in parallel
with the other slices.

hazard_tracker
~~~~~~~~~~~~~~

The request register drives the SRAM enable directly, and a merged operation
makes no access, so the merge is decided one edge early. The tracker compares
the address of the operation arriving at the transport register with the live
operations of the same bank in the request register and in the read stage,
and the result is loaded into the request register with the operation. One
edge later the older operation has read, and the arriving beat is XORed into
its data as the table in `Hazard merge`_ gives. The merged operation keeps its
reservations. Because it is not live, at most one live operation per word is
between its read and its write register.

drain_engine
~~~~~~~~~~~~

The drain engine reads and clears the 512 words of a CLOSED slot in offset
order, and clears an ABORTING slot without output. A drain issues an operation
only against a credit. The 256 credits are the FIFO limit, and each is held
from the issue of a drain operation until its beat leaves ``parity_``, so
beats on the return path and in the output registers count against the limit.
An abort needs no credits.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - register
     - bits
     - content
   * - active, mode
     - 2
     - busy, and drain or abort
   * - slot
     - 3
     - slot being drained or aborted
   * - offset
     - 10
     - next word to issue, 0 to 512
   * - credits
     - 9
     - 256 less the beats between drain issue and ``parity_``

An ABORTING slot that is not held is taken first. Otherwise the lowest CLOSED
slot that is not held is taken. DRAINED is raised 9 cycles after the last
drain operation of the slot is dispatched, after its clear and the FIFO write
of its beat. ABORTED is raised when the last clear of an aborted slot
has been written, and the slot becomes FREE.

parity_fifo
~~~~~~~~~~~

The FIFO holds 256 beats in four ``fifo_ram`` macros interleaved by entry.
Entry ``e`` is in macro ``e mod 4`` at address ``e div 4``. An output skid
buffer drives ``parity_``. When a write and a read address one macro on one
edge, the write goes ahead, because drain data arrives at a fixed delay after
issue and cannot be held. The read waits one cycle, and the skid buffer covers
that cycle. After a lost read the occupancy is no longer a multiple of four,
and the next read does not meet the next write.

The macros hold the beat data. Because a page of 512 beats is longer than the
FIFO, at most two pages are in the FIFO at once, and ``parity_tuser`` is
rebuilt at the output from a two-entry queue of page descriptors (slot, handle
and stripe) and an output offset counter. The write and read pointers are 8
bits and the occupancy 9 bits. ``parity_tready`` arrives late from its pin, so
the output skid takes its fill and page-end terms from registers and
``parity_tready`` passes through few gates.

command_unit
~~~~~~~~~~~~

The command unit decodes OPEN, CLOSE and RELEASE, changes the stripe table,
answers on ``cmd_rsp_``, and sends the slot events there. Its registers are
the command register, the response register, and two pending flags for each
slot, one for CLOSED and one for DRAINED or ABORTED. ``cmd_ready`` is a
register output, low while the previous response has not been taken, during
reset and during the scrub. The effect of each command in each state is given
in Interface, Commands.

A response and an event ready on the same edge are sent response first. Events
of different slots are sent lowest slot first, and CLOSED goes before DRAINED
or ABORTED of the same slot. A slot has at most one event of each kind
pending, so the flags cannot overflow. A queue in order of occurrence would
need ``2 * NUM_SLOTS + 1`` entries (Model checking, Findings and decisions).
An OPEN waits, unexecuted, while an event of its slot has not yet been offered
on ``cmd_rsp_``. It then takes effect, its response gives the slot's state at
that moment, and it follows those events, which keeps the events and fields of
one slot in order (Interface, Responses and events).

apb_slave and register_file
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``apb_slave`` is the APB3 front end in the ``apb_pclk`` domain.
``register_file`` holds the registers in the ``clk`` domain (Interface,
Registers). They are joined by a four-phase request and acknowledge crossing
through ``sync_cell``.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - register
     - domain
     - content
   * - address, write data, write
     - ``apb_pclk``
     - holding registers, stable while the request is high. No reset
   * - request
     - ``apb_pclk``
     - raised for an access, lowered after the acknowledge
   * - acknowledge and reset state
     - ``apb_pclk``
     - synchronized copies of the acknowledge and of the ``clk`` reset
   * - request history
     - ``clk``
     - last value of the synchronized request, for its rising edge
   * - read data, error
     - ``clk``
     - holding registers for the completion. No reset
   * - acknowledge
     - ``clk``
     - raised when the access is done, lowered after the request falls
   * - counters
     - ``clk``
     - 16 bits each, stopping at 0xFFFF

The ``apb_pclk`` side raises a new request only after it has seen the
synchronized acknowledge low, and after ``apb_presetn`` it waits two
``apb_pclk`` cycles before its first access. The acknowledge synchronizer has
no reset, and without these two rules an acknowledge left over from before an
``apb_presetn`` could complete a new access. Register contents are sampled in
the ``clk`` domain in one cycle, and a read returns a consistent value. A
counter write clears the counter, and an increment on the same edge leaves it
at the increment alone. While no drain or abort runs, ``STATUS[6:4]`` shows
the slot of the last one (0 after ``rst_n``), and ``STATUS[1]`` is high during a
drain and during an abort.

Bank pipeline
-------------

Edges are counted from the edge at which a beat is accepted.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - edge
     - register loaded
     - placed in
   * - 0
     - ingress register (``tvalid`` and ``tready`` high)
     - west strip
   * - 1
     - dispatch register: operation, bank, address, slot check, write reservation
     - west strip
   * - 2
     - transport register at the mouth of the pair column of the bank
     - middle channel
   * - 3
     - slice request register, driving the SRAM address and enables, with the merge decision
     - pair channel
   * - 4
     - SRAM captures the read
     - bank
   * - 5
     - read-data register captures ``rd_out``, with the beat data beside it
     - pair channel
   * - 6
     - write register captures read data XOR beat data (XOR any merged beat)
     - pair channel
   * - 7
     - SRAM captures the write
     - bank

Reservations
~~~~~~~~~~~~

An operation dispatched at edge ``t`` reads its bank at ``t + 3`` and writes
it at ``t + 6``. The banks are single-ported, one access per edge, and a write
cannot be moved because its data arrives at a fixed delay. Dispatch therefore
keeps, for each bank, the writes reserved on the next six edges, and does not
issue an operation whose read falls on a reserved write. Two reads or two
writes of one bank cannot share an edge, since the two operations of one cycle
go to different banks. The only conflict is between operations dispatched
three cycles apart to one bank. A page at full rate reaches a bank once every
``NUM_BANKS`` cycles, at least six, and does not conflict with itself.

Hazard merge
~~~~~~~~~~~~

Two operations on one word can follow each other closely when a page repeats
an offset, or when a short page is followed by another page of the same slot.
The outcome depends on the number of cycles between their dispatches.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - gap
     - newer operation
   * - 1
     - merges. Its data is XORed into the beat data of the older operation when that moves from the read stage to the read-data register
   * - 2
     - merges. Its data is XORed into the write register of the older operation
   * - 3
     - is not dispatched in that cycle, because its read would fall on the write of the older operation. It is dispatched one cycle later
   * - 4 or more
     - reads after the older write and sees the written word

An older operation already in the write register cannot take a merge, and the
table shows that the newer one cannot reach the request register at that time.
Merged operations keep their reservations, which costs throughput only when
one word is hit again and again.

Drain scheduling
~~~~~~~~~~~~~~~~

A drain operation uses the same path. Its read data goes to the drain return
path and its write stores zero. Ingress has the bank when both want it. The
banks of the next three ingress operations are predicted from the current
offset, as if the offsets of the page rise by one per beat, and for a patching
page from its operation order. A drain operation is issued only where its
write cannot meet the predicted ingress read of that bank.

Let ``D`` be the distance, in banks, from the ingress bank to the drain bank
in one cycle, beside a page at full rate. Three distances block the drain.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - ``D``
     - conflict
   * - 0
     - same bank in the same cycle. Ingress wins
   * - 3
     - the drain write at ``t + 6`` would meet the ingress read of the beat dispatched at ``t + 3``. The prediction blocks it
   * - ``NUM_BANKS - 3``
     - the drain read at ``t + 3`` would meet the write of the beat dispatched at ``t - 3``. The reservation blocks it

While the drain waits, ``D`` falls by one per cycle. No two blocked distances
are adjacent at 6, 8 or 10 banks. The drain therefore waits at most one cycle
and then runs at one operation per cycle beside the page. Without the
prediction a drain at ``D = 3`` would reserve its write first and stall
ingress. At 6 banks this distance is also ``NUM_BANKS - 3``, and the two
streams lock at three beats in four cycles.

A drain operation that has waited 16 cycles, for example beside a page whose
offsets jump, is issued ahead of ingress, and ingress waits one cycle. The
prediction follows the current page. At 6 and 10 banks the first beats of the
next page can be in other banks than predicted, and an ingress read there can
find a drain write reserved and wait one cycle. At 8 banks a page that starts
at offset 0 continues the predicted bank sequence.

Patch operation order
~~~~~~~~~~~~~~~~~~~~~

A patching beat at offset ``k`` has a slot operation in bank
``(512s + k) mod NUM_BANKS`` and a patch operation in bank
``(512p + k) mod NUM_BANKS``, where ``s`` is the slot and ``p`` the patch
slot. The patch bank lies ``d = 512(p - s) mod NUM_BANKS`` banks further on.
Since 512 mod 6 = 512 mod 10 = 2, at 6 and 10 banks
``d = 2(p - s) mod NUM_BANKS``, two banks per slot of difference. At 8 banks
``d = 0``.

The two operations of beat ``k`` are dispatched at cycles ``2k`` and
``2k + 1``. Operations three cycles apart conflict when they go to one bank,
which gives two pairs to check for each order. With bank ``b`` for the slot
operation of beat 0:

.. list-table::
   :header-rows: 1
   :widths: 18 32 28 22

   * - order
     - operations three cycles apart
     - banks
     - conflict when
   * - slot first
     - slot op of beat ``k``, patch op of beat ``k + 1``
     - ``b + k`` and ``b + k + 1 + d``
     - ``d = NUM_BANKS - 1``
   * - slot first
     - patch op of beat ``k``, slot op of beat ``k + 2``
     - ``b + k + d`` and ``b + k + 2``
     - ``d = 2``
   * - patch first
     - patch op of beat ``k``, slot op of beat ``k + 1``
     - ``b + k + d`` and ``b + k + 1``
     - ``d = 1``
   * - patch first
     - slot op of beat ``k``, patch op of beat ``k + 2``
     - ``b + k`` and ``b + k + 2 + d``
     - ``d = NUM_BANKS - 2``

The bank count is even and ``d`` is even, and ``d = 1`` and
``d = NUM_BANKS - 1`` cannot occur. Slot first fails only at ``d = 2``, that
is ``(p - s) mod NUM_SLOTS = 1``, and patch first fails only at
``d = NUM_BANKS - 2``, that is ``(p - s) mod NUM_SLOTS = NUM_SLOTS - 1``. With
three or five slots these are different differences, and one order is always
free. Dispatch puts the patch operation first when
``(p - s) mod NUM_SLOTS = 1`` at 6 or 10 banks, and the slot operation first
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 16 16 16

   * - banks
     - ``(p - s) mod NUM_SLOTS``
     - ``d``
     - slot first
     - patch first
     - order used
   * - 6
     - 1
     - 2
     - conflict
     - free
     - patch first
   * - 6
     - 2
     - 4
     - free
     - conflict
     - slot first
   * - 8
     - 1, 2, 3
     - 0
     - free
     - free
     - slot first
   * - 10
     - 1
     - 2
     - conflict
     - free
     - patch first
   * - 10
     - 2, 3
     - 4, 6
     - free
     - free
     - slot first
   * - 10
     - 4
     - 8
     - free
     - conflict
     - slot first

At 8 banks both operations of a beat go to one bank in consecutive cycles, and
no order rule is needed. With the wrong order, a conflict occurs at each
second read, and a 512-beat patching page takes 1,279 cycles instead of 1,024
(0.40 beat per cycle). The order is fixed for the page at its first beat.

Slot life cycle
---------------

A slot is FREE after reset. OPEN makes it OPEN with a handle, a stripe number
and an expected die-page count. It becomes CLOSED when the count is reached at
a page end, or on a CLOSE command. Once it is not held and the drain engine is
free, it becomes DRAINING, and after its last clear it is DRAINED. RELEASE
returns a DRAINED slot to FREE. RELEASE of an OPEN slot makes it ABORTING, and
it is cleared without output and becomes FREE. The state codes and the effect
of each command in each state are given in Interface, Slot states and
Interface, Commands.

Holds
~~~~~

An applied page holds its slot, and its applied patch slot, from the dispatch
of its first beat until its last write. A held slot is not drained or cleared.
A CLOSE or RELEASE of a held OPEN slot is acknowledged, kept pending, and
takes effect when the hold ends (Interface, Commands). A source that stops
in mid-page therefore delays the drain and these commands, but a page or a
patch is never split.

The patch check compares the stripe number of the patch slot with the patch
stripe of the page. A patch for a stripe that has closed, drained and been
released, whose slot has since been opened for another stripe, is skipped and
counted in ``PATCH_SKIPPED_PAGES``. Beats of a page whose slot fails the check
are accepted, dropped and counted in ``ERR_SLOT_BEATS``.

Resets
------

Each reset is asserted asynchronously and enters its domain through a
``reset_sync``. Its two flops are the only flops with an asynchronous reset,
and they are left out of scan, because the scan flops of the kit have no reset
pin. All other flops reset synchronously from the synchronized reset, or have
no reset. Each ready and valid output is ANDed with the synchronizer output,
which falls without a clock when the reset is asserted. No port therefore
accepts or offers a transfer from the moment its reset is asserted. This AND
is the only logic between a port register and its pin.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - state
     - ``rst_n`` alone
     - ``apb_presetn`` alone
   * - slots, stripe table, counters
     - reset, all slots FREE
     - kept
   * - accumulator memory
     - cleared by the scrub, 256 cycles
     - kept
   * - parity FIFO, drain engine
     - emptied, a page being sent is lost
     - kept
   * - pending responses and events
     - dropped
     - kept
   * - ``clk`` side of the APB crossing
     - reset, request history loaded from the current request
     - kept, completes the handshake as the request falls
   * - ``apb_pclk`` side of the APB crossing
     - drops a pending request, completes accesses at once with ``apb_pslverr``
     - reset, ``apb_pready`` low
   * - holding registers of the crossing
     - not reset
     - not reset

After ``rst_n`` rises, the slices clear their banks in 256 cycles while
``host_tready``, ``gc_tready`` and ``cmd_ready`` stay low. They rise at the 258th ``clk`` edge with ``rst_n`` high (two synchronizer edges
and 256 clearing cycles), so the first transfer is taken at the 259th, and
``STATUS.ready`` rises at the 257th. A FREE
slot then holds zero, whatever state the SRAMs powered up in.

The reset state of the ``clk`` domain is synchronized into ``apb_pclk``. While
it is asserted the APB slave drops any pending request and completes each
access at once with ``apb_pslverr``. The ``clk`` side holds this state for 16
cycles after its own reset ends, so that even a short ``rst_n`` pulse is seen
in ``apb_pclk`` and an access in progress cannot hang. Accesses that start up
to about 16 ``clk`` cycles plus 2 ``apb_pclk`` cycles after ``rst_n`` rises
therefore still complete with ``apb_pslverr``. The ``clk`` side acts only on a
request that rises after its reset has ended, because the request history is
loaded with the current request during reset. No write is applied twice
across a reset. The port-visible behaviour of both resets, with the bound on
this window, is given in Interface, Resets.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 10 22 22 24

   * - macro
     - count
     - use
     - size (um)
     - signal pins
   * - ``fakeram7_256x256``
     - ``NUM_BANKS``
     - accumulator banks
     - 33.25 x 84.0
     - 523 (8 address)
   * - ``fakeram7_64x256``
     - 4
     - parity FIFO
     - 33.25 x 46.8
     - 521 (6 address)

Both macros have their signal pins on the left edge on M4 and block M1 to M4
over their whole area. Their supply pins are horizontal M4 stripes across the
macro. Each macro takes one access per edge. A read is captured at the edge
and ``rd_out`` is used only in the following cycle.

Both macros have only a typical timing view (TT, 0.7 V, 25 C), which is
derated by 10% at sign-off. Figures that depend on their timing (read path
slack, hold at their inputs and the SRAM clock offset) are estimates. The
project keeps behavioural models of both in ``rtl/sram/``, because the kit
model of the first ORs the written data into the word, and the kit ships only
an empty black box for the second. In the project models a write stores
``wd_in``.

Floorplan
---------

The outline and the macro positions are derived from the synthesized cell
area and ``NUM_BANKS`` by ``flow/floorplan.py`` (see `Sizes`_). At 8 banks the
core is 302.400 um by 252.180 um (1.199:1, width by height) with a margin of
2.16 um, in a die of 306.72 um by 256.50 um. Positions below are in core
coordinates, in um.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - region
     - contents
   * - west strip, x 0 to 82.1
     - ``host_`` ingress in the south half and ``gc_`` in the north half, each beside its pins. Arbiter, dispatch and stripe table at mid-height. Command unit and APB near the south-west corner
   * - bank array, x 82.1 to 302.4, y 0 to 189.84
     - four bank pairs in two pair columns, each pair 101.5 um wide, flush with the east edge. The west column spans x 82.1 to 183.6 and the east column x 200.9 to 302.4. Bank rows at y 0 to 84 and y 105.84 to 189.84
   * - middle channel, y 84.0 to 105.84
     - the dispatch bus running east, with a transport register at each pair column
   * - pair channels, 35 um
     - the two slices of a pair between its banks, with the drain return registers
   * - FIFO row, y 189.84 to 252.18
     - four FIFO macros in two facing pairs over the two eastern pair columns, flush with the north edge (y 205.2 to 252.0). Drain return, FIFO logic and output skid in their channels and in the strip below them
   * - pins
     - see the pin table below

Bank ``b`` sits in pair ``b / 2``, and the pairs fill the south row from west
to east before the north row. In a pair the even bank is on the left and
mirrored (``MY``, pins east), and the odd bank is on the right and unrotated
(``R0``, pins west), so both face the channel. The FIFO pairs are built the
same way and lie at the same x positions as the banks below them. Halos
towards a channel are 2 um or less. A macro is flush with the core edge
(within one site or row) or at least 14 um from it, because a row shorter than
14 um gets no tap cell. The generated positions are applied by Tcl that finds
macros and pins by query.

Data runs from the west pins east along the middle channel, into the pair
channels, then north through the pair channels to the FIFO row and out of the
north edge.

Sizes
~~~~~

The macros take 8 x 33.25 x 84 = 22,344 um2 for the banks and 4 x 33.25 x 46.8
= 6,224 um2 for the FIFO, 28,568 um2 together. In the first placement run the
standard cells took 7,983 um2 after synthesis. Utilization counts cells, taps
and macros over the core area. At 48% the core must be (28,568 + 7,983) /
0.48, about 76,150 um2, which is 302.3 um by 251.9 um at 1.2:1. Macro origins
step by 0.432 um in x and 2.16 um in y (sites and M5 tracks, rows and M4
tracks), and the outline rounded to this grid gives 302.400 um by 252.180 um
and 47.9%. After scan replacement, taps and repair the first placement run
reads 38,224 um2, 50% of the core.

A pair is 33.25 + 35 + 33.25 = 101.5 um wide. Two pair columns, 17.3 um apart
so that the rows between them get taps, take 220.3 um. The array is flush with
the east edge, since a gap there would have to be at least 14 um, and the west
strip takes the remaining 82.1 um. The bank rows are 84 um high, and the
middle channel of 21.84 um keeps the north row on the 2.16 um grid. The FIFO
macros are 46.8 um tall and sit flush with the north edge, 15.36 um above the
north bank row.

A pair channel contains the two slices of its pair. The design review counted
at least 2,072 scan flops and 1,024 XOR cells there. The slice registers
listed under `bank_slice`_ hold five 256-bit words, and the channel contains
about 2,600 scan flops. At 0.36 um2 for ``SDFHx1`` and 0.16 um2 for an XOR
cell, this is about 1,100 um2, under 40% of the 35 um x 84 um channel, before
multiplexers, buffers, clock gates and hold cells. The channel also faces
1,044 macro signal pins (522 per bank, without the clock). The default halo of
the kit, 10 um, would leave only 15 um of the channel.

The middle channel is 21.84 um high and carries one ingress operation per
cycle (256 data bits and about 20 control bits) and the drain operation, under
300 wires. It has about 340 M6 tracks and 455 M4 tracks.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 46 12 28

   * - edge
     - ports
     - count
     - place
   * - west
     - ``host_`` (272), ``gc_`` (292)
     - 564
     - ``host_`` south half, ``gc_`` north half
   * - north
     - ``parity_``
     - 295
     - in two halves, one above each FIFO channel
   * - south
     - ``cmd_`` (132), ``apb_`` (83), ``scan_`` and ``test_mode`` (34), ``rst_n``, ``clk``
     - 251
     - x 4 to 62, ``clk`` at x 1

The south group has one pin per 0.23 um, about one in five M5 tracks.

Clocking
--------

``clk`` enters at the south-west corner and reaches the far corner of the FIFO
row through about 480 um of trunk. The tree has three parts: a trunk built by
script from the pin to one tap in each sink region, a tree that the tree
builder of OpenROAD builds below each tap and below each clock gate, and
balancing that adds delay where a subtree is early (``flow/cts_setup.tcl``,
``flow/clock_trunk.tcl``, ``flow/post_cts.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - quantity
     - limit
     - measured over
   * - insertion delay
     - 350 ps
     - flip-flop clock pins of each clock, SS corner
   * - skew
     - 80 ps
     - flip-flop clock pins of each clock, SS corner
   * - port registers from the mean arrival
     - 47 ps
     - registers on port paths, every corner
   * - clock pin slew
     - 60 ps
     - every clock pin, TT corner
   * - SRAM clock offset
     - 10 to 20 ps early
     - SRAM clock pin against the mean arrival of the flops of its own bank
       slice or of the FIFO, reported apart from skew

Sink regions
~~~~~~~~~~~~

The sinks of ``clk`` are cut into regions by the floorplan. In x they are the
west strip and one column for each pair channel and for the gap between the
pair columns, split halfway between the channels. In y they are the south bank
row, the middle channel, the north bank row and the FIFO row. Each region that
holds sinks gets a tap, a ``BUFx24`` placed on its column line at the mean y
of its sinks (in the west strip at their centroid). At 8 banks there are 16
taps, fed by 8 to 720 sinks each: clock gate pins and the flops that no gate
drives. The macro edges, channels and bands are found by query, so the regions
follow the floorplan at any bank count.

Trunk
~~~~~

The trunk is a tree of SLVT ``BUFx24`` buffers. The root stands beside the
``clk`` pin. It drives a junction in the west strip at the height of the
middle channel, which feeds the west taps and a centre junction on the middle
column. The centre feeds one junction on each column line in the middle
channel, and each column junction feeds the taps of its column. A run longer
than 160 um gets a repeater. No tap is more than four trunk buffers from the
pin. The trunk runs in the channels, and the outputs of its buffers carry a
non-default rule of double spacing at the default width, so that the
estimates before extraction hold for them. Up to the trials of the taps left
unbalanced, the rule was written as a list of layer and factor pairs, which
the tool read as layer names, and it held zero spacing. The trunk nets (the
``clk`` pin's net, the trunk buffers' and the taps' outputs, 23 nets at 8
banks) are routed on M6 and M7, and so
are the nets inside the trees that run over 50 um and drive only buffers,
such as the root wires of the ``apb_pclk`` tree. Every other net of both
clock networks takes the signal layers (``flow/clock_nets.tcl``,
``flow/global_route_setup.tcl``). The global router and the placement
estimates give their clock layer range and the clock wire RC to every net of
type CLOCK that has no register clock pin, so while the estimates and the
global route run, the other nets are given type SIGNAL, and they get type
CLOCK back before each database is written. The clock wire RC is that of M6
across and of M7 up and down, where these nets are routed; estimated on M6
alone, the taps at the end of long vertical runs came out up to 70 ps early
on the global routes. Before this, the router's clock range of M4 to M7 held
the upper levels of the trees as well (1,400 nets, which overflowed M6 and M7
alone), and it put the trunk on M4 and M5 while the taps had been balanced on
M6 estimates: the flops' spread grew from 35.0 ps at the clock tree to
119.9 ps after routing (run of a01a42c). The nets below the trunk also lose
the tree builder's double-spacing rule: on the signal layers it left four
gates' subtrees unroutable in the channels between the banks.

The taps are not brought level at their inputs. Balancing them there gave
every tap at least one ``BUFx4`` delay buffer in front, the latest ones
included: each delay buffer took a tap's input load off the shared trunk
net, the remaining taps on that net grew early, and the loop gave them a
buffer too. On the placement of the rebuild of run a01a42c the path to the
flop whose arrival is latest without balance delay, in the FIFO row under the
east column's tap, carried 34.4 ps of tap delay on the global routes. The
balancing after the tree pads each subtree by its own flops' arrivals, so the
taps' inputs end wherever their flops need them.

Trees below the taps and gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every wide register is a ``gated_register`` with one clock gate for each lane
of 32 flops. The gates are sized to SLVT ``ICGx4`` before the tree. The tree
builder gets the tap nets, the output net of every clock gate and the
``apb_pclk`` net as its roots (``-clk_nets``), and builds an H-tree of SLVT
``BUFx16f`` and ``BUFx12f`` buffers below each. It balances each tree alone, so
a gated flop sees a gate and its subtree more than an ungated flop of the same
tap. The SRAM clock pins are taken off the net before the tree and joined
afterwards.

The builder's branch points follow the box of a tree's sinks, not the sinks,
so a tree over sinks that lie apart gets leaf nets that run far: the eight
leaves of the ``apb_pclk`` tree spanned 76 to 150 um, and the subtrees of
lanes spread along the FIFO row had leaves of 70 to 126 um, with up to
230 ps of clock pin slew at SS on placement estimates (166.6 ps at TT after
routing in the run of a01a42c, against 60 ps). After the tree, each leaf net
whose latest clock pin slew at SS is over 55 ps on placement estimates, or
whose sinks span more than 30 um half-perimeter, is cut into groups of sinks
of at most 30 um half-perimeter
(``flow/clock_leaves.tcl``). Its buffer moves to the first group, and a copy
of it, on the same input net, drives each other group, so that no flop gains a
buffer level; a leaf whose sinks form one group far from its buffer only has
the buffer moved to them. A first trial put a new buffer in front of each
group instead, which raised the latest flop at the clock-tree stage from
461.8 to 494.0 ps, since the spread FIFO-row lanes are the latest flops.

The steps after the tree run in this order: the leaf split, balancing, the
SRAM clock chains, the scan chains stitched again by clock leaf, and timing
repair; the shift-mode hold repair follows in a session of its own. Every
session that estimates or routes the clock nets (the clock-tree hook, the
shift-mode session, global routing and the hold ECO) types the nets below
the trunk as signals while it runs. The timer is told that the netlist has
changed before each estimate that follows an edit made through the database,
since without it a buffer made there showed no delay.

Balancing
~~~~~~~~~

After the tree, both clocks are brought into one window below the latest
``clk`` flop (``flow/balance_clocks.tcl``). From the root down, a subtree whose
latest flop is more than 8 ps ahead of the window is delayed as a whole by
``BUFx4`` pads in front of the cell that drives it; otherwise its branches are
looked at in turn. The delay therefore goes in at the highest point that
serves, usually in front of a tap (12 of the 16 taps in the trials of the
sixth change), a gate or a tap's tree of ungated flops. The
window is 20 ps below the latest flop. The number of pads for a subtree is
its lateness divided by 22 ps, the smallest delay of a ``BUFx4`` driving
another at SS, so that the rounds approach the window from below; at 18 ps
a chain of 13 pads in front of the west FIFO-row tap overshot the latest
flop by 17 ps. The ``apb_pclk`` tree is brought into
the same window, but its window ends at 330 ps, 20 ps under the insertion
limit, where the ``clk`` window lies higher. In shift both pins take one
tester clock, and its registers exchange scan data with ``clk`` registers
through lockup latches that open while the launching clock is low, which take
the offset between the two windows. The functional mode times
``apb_pclk`` apart from ``clk`` and counts its port budgets from its own mean
arrival, so the delay costs it nothing there. Balancing runs on placement
parasitics after the tree and only adds delay. The placement estimates time
the tree nets on signal RC, which reads their wire late against the global
routes, while a pad is a cell delay that both read alike. The balance and tap
delay on a path is therefore read alike by the estimates and the global
routes, and the rest of the path is not. With the landed flow of the fifth
change on the rebuild's placement, the latest flop on the global routes was
at 448.8 ps, in a FIFO-row lane under the middle column's tap, behind six
pads (one in front of its column junction, four behind its tap and one
inside the lane's tree) and one tap delay buffer; the latest flop
without balance or tap delay was at 403.9 ps. A second pass on
the global routes stopped the resizer with EST-0104 (inconsistent
parasitics state) after the pads went in, and is not part of the flow.

SRAM clocks
~~~~~~~~~~~

Each SRAM is clocked from the tap nearest the flops that write it, through a
chain of SLVT buffers beside its clock pin (``flow/memory_clocks.tcl``). The
chain is cut to a length that puts the SRAM clock 15 ps ahead of the mean
arrival at the flops of its own bank slice or of the FIFO, and its last buffer
is sized for the finer step. The early offset helps the SRAM input hold and
the ``rd_out`` path.

The chains are cut on placement estimates, and the routed block can land
outside the window (the FIFO SRAMs of run 5d4b8d0 were 32.1 to 33.5 ps early
at sign-off). The functional round of the hold ECO therefore times every SRAM
clock on the extraction of the routed block (``flow/memory_trim.tcl``).
Sign-off read the FIFO SRAMs 0.8 to 1.9 ps earlier than that extraction on
two runs, and the bank SRAMs within 0.3 ps, so a chain is trimmed when its
SRAM is outside 11 to 18 ps, and aimed at 14.5 ps. It gets up to three
``BUFx4`` stages beside the SRAM's clock pin and a new size for its last
buffer, from ``BUFx2`` to ``BUFx6f``. A stage is added only while no option
lies in the window. The option nearest 14.5 ps in the window is taken, or the
nearest at all where none is in it, among those that leave the paths
launched by the SRAM and its setup and hold at its inputs at least 5 ps of
slack (or the slack they had, if less). The new nets are timed at their
pins' load until the route round routes them. On the run of 31cddd0 the six
chains that got one stage read 2.0 to 4.2 ps less early after the route
round than as timed, and those only resized within 0.3 ps. Each added stage
brings two such nets, the cut one into it and the new one out of it, so
every unrouted net of a chain counts 1.5 ps later than timed, and the
launch and input hold slacks that the guard reads are lowered by the same
amount, the input setup slack raised. An option with added stages counts as
inside the window only from 12.2 to 17.0 ps, which keeps the spread of
those six chains inside 11 to 18 ps. The figures were measured on bank
chains with one added stage; two or three stages and the FIFO chains rest
on the same count of nets, not on a routed run.

Insertion budget
~~~~~~~~~~~~~~~~

The budget is set by segment at the SS corner, from the cells' Liberty delays
and the per-layer RC of the technology set-up (M6 11.5 ohm/um and
0.17 fF/um). An SLVT ``BUFx24`` stage with its load takes 22 to 30 ps, and a
run of 150 um on M6 about 25 ps more.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - segment
     - budget
     - basis
   * - pin to tap output
     - 225 ps
     - root, west, centre and column junctions and the tap, five stages of
       25 to 38 ps with their loads, and about 460 um of wire at 0.13 ps/um
   * - tap output to gate input
     - 55 ps
     - two tree levels of ``BUFx16f`` and ``BUFx12f``
   * - gate
     - 25 ps
     - SLVT ``ICGx4``, CLK to GCLK
   * - gate to flop
     - 45 ps
     - two tree levels

Balancing adds delay only to early subtrees, never to the latest flop, so it
takes no part of the budget, and the segments above leave none to spare.

The clock check (``make clock-check``) reports each segment at the latest and
at the first flop, at every stage from the tree on. The first trial of this
tree, on the placement of 6368343 with clock wires estimated on M6, measured
294 ps from the pin to the tap output, 69 ps from the tap to the gate, 21.5 ps
in the gate and 73.5 ps from the gate to the latest flop: 458 ps in all,
against the limit of 350 ps (run record Designed clock trunk). The trunk is
over its budget because every junction costs a full stage, and the gate's tree
because the tree builder puts a root buffer below every gate.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps every 5.4 um that also reach
the M4 supply pins of the macros, and an M8 and M9 mesh of 1.6 um straps every
21.6 um. Narrow M7 straps (0.544 um wide, every 21.6 um) join M6 to M8 and
leave the rest of M7 to signals. The supply pins of the block are its M9
straps. Signals use M1 to M7 only.

The static drop must stay within 2.5% per rail at the typical corner. The TT
Liberty of the kit gives 0.7 V, and the limit is 17.5 mV on VDD and 17.5 mV on
VSS. The block is one flat level. The budget is measured from its M9 pins to
the cells and does not include the drop of the chip grid above those pins. The
SRAMs are added at 5 mW per bank and 2 mW per FIFO macro, that is 8 x 5 + 4 x
2 = 48 mW at 8 banks, or 68.6 mA at 0.7 V, on top of the logic power of the
workload run. For the macros alone the grid must stay below 17.5 mV / 68.6 mA,
about 0.26 ohm from the pins to the worst point, and the logic current lowers
this further.

Timing budget
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - value
     - basis
   * - period of ``clk``
     - 937 ps
     - 1.067 GHz
   * - uncertainty
     - 30 ps setup, 8 ps hold
     -
   * - derates
     - 5% early and late
     - cells and nets. 10% on the SRAMs, which have only a typical view
   * - register to register at SS
     - about 860 ps
     - 937 - 30 - 5% of about 900
   * - SRAM clock to ``rd_out``
     - 218 ps, 240 derated
     - 218 x 1.10
   * - SRAM input setup and hold
     - 50 ps, 55 derated
     - 50 x 1.10
   * - port registers
     - within 47 ps of the mean arrival
     - 5% of the period

Each SRAM pin is driven by a register in the bank channel and ``rd_out`` is
captured there. The 240 ps read then does not share a cycle with a long wire.
Each port is registered next to its pin. A path that crosses the die gets a
pipeline register, as the transport stage and the two drain return stages do.
At the SRAM inputs, hold needs 55 + 8 = 63 ps after the SRAM clock. With the
SRAM clock 10 to 20 ps early, the path from the launching register needs 43 to
53 ps at the mean. The derates on the clock paths that the register and the
SRAM do not share, and a launching register up to 10 ps before the mean, take
that to 55 to 65 ps at FF (design review T7), and hold repair makes up what the
flop does not give.

Port budgets count from the mean clock arrival at the registers. Sign-off
holds each register on a port path to within 47 ps of that mean, and the
insertion delay of the tree is not charged to the port path. The time left
inside the block is the period less the external delay and the setup
uncertainty, reduced by about 5% for derates.

.. list-table::
   :header-rows: 1
   :widths: 22 20 28 30

   * - ports
     - external delay
     - period - delay - 30 ps
     - after 5% derate
   * - ``host_``
     - 420 ps
     - 487 ps
     - about 463 ps
   * - ``gc_``
     - 470 ps
     - 437 ps
     - about 415 ps
   * - ``parity_``
     - 380 ps
     - 527 ps
     - about 501 ps
   * - ``cmd_``
     - 330 ps
     - 577 ps
     - about 548 ps
   * - ``apb_``
     - 4 ns of 10 ns
     - 5,970 ps
     - about 5,670 ps
   * - ``scan_`` (func)
     - 40% of the period
     - 532 ps
     - about 506 ps

The budgets apply both ways. The ``gc_`` ports are the tightest, and
``gc_tready`` has about 415 ps from the clock of its register to the pin.

Synthesis maps to LVT cells only, and flops are always LVT. SLVT cells come in
through timing repair and in the clock network (trunk, tree buffers and the
clock gates, which are sized to SLVT ``ICGx4`` before the tree), and RVT cells
are not used. ``DFFASRHQNx1`` is used only in the reset synchronizers,
the HB delay cells only for hold repair at the SRAM inputs, and the tie cells,
which are on the dont-use list, only where the tie step places them by name.
Clock tree buffers have a drive of 4 or more. The full cell list is in
Technology, Cells.

Test and scan
-------------

The design has full scan with 16 chains. They are stitched by placement after
global placement, so that placement sees the chain wires, and stitched again by
clock leaf once the tree is built (``flow/scan_order.tcl``): the flops of one
leaf net lie in a row along a chain, leaves are taken in placement order, and
the chains stay within one leaf of equal length. A hop inside one leaf sees
no skew, so only a change of leaf can need hold delay. The scan flop of the kit (``SDFHx1``) has only a QN output, and the
chains invert. The ``reset_sync`` flops are left out of scan. Every chain
starts and ends on ``clk`` flops next to the scan pins. The ``apb_pclk`` flops
sit inside chain 15 as one segment between two ``DLLx1`` lockup latches, each
clocked by the flop that drives it, and no chain ends on
the first stage of a synchronizer. Clock gates take their test enable from
``scan_en``, and ``test_mode`` bypasses the reset synchronizers. ``scan_out``
is tied low in the RTL and is driven by the chains after stitching, which
removes the tie cells. Left in place, they drove nets that a written netlist
names after the ports, so every ``scan_out`` had two drivers.

``scan_en`` reaches 17,112 SE pins, those of the 16,632 scan flops and of
the 480 clock gates. It has a buffer tree of its own
(``flow/scan_enable_tree.tcl``), built after global placement in place of the
buffers that the placement's fanout repair puts on the net. The pins are cut
into groups of at most 16 by halving each group along the longer side of its
bounding box, and a ``BUFx4`` at the centre of each group drives it. The
``BUFx4`` cells are grouped the same way under ``BUFx8`` cells, and so on up
to one ``BUFx12f`` beside the port's input buffer. At 8 banks that is 1,070,
67 and 5 buffers under the root, five buffers from the port to a pin, and
design repair adds repeaters where a net of the tree is too long for the slew
limit. The functional constraints hold ``scan_en`` at 0. In ``shift`` it is
timed from the port to the clock gates' enables, and it must arrive within
the 6 ns that the port budget leaves of the 10 ns period. Without the tree,
the fanout repair strung the pins along buffers in series: 37 deep on the run
of 0e2bdc3, and 80 deep on the run of 31cddd0 with the fanout limit of 16,
where the latest clock gate enable was 170.9 ps short at SS on the sign-off
extraction.

In the first placement run 16,605 of the 16,609 flops are scan flops at 8
banks. Each chain holds about 1,040 flops, and one load takes about 10.4 us at
100 MHz.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 14 14 28

   * - mode
     - ``clk``
     - ``apb_pclk``
     - ``scan_en``
     - ``test_mode``
     - port budgets
   * - ``func``
     - 937 ps
     - 10 ns, asynchronous
     - 0
     - 0
     - as in `Timing budget`_
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1
     - 4 ns of 10 ns, all ports

``test_mode`` is held by case analysis in each mode, and ``scan_en`` at the
port in ``func`` and at the scan flops' SE pins in ``shift``. Both
modes are timed at the SS and FF corners. Crossings between the clocks are
bounded at one ``clk`` period without a hold check, and so is every path from
a reset pin in ``func``: to the reset synchronizers, through their clear arcs,
which the constraints enable in the timer, to the registers that take the
synchronized reset, and from ``rst_n`` to ``host_tready``, ``gc_tready``,
``cmd_ready``, ``parity_tvalid`` and ``cmd_rsp_valid`` with each port's output
delay counted. The path from ``apb_presetn`` to ``apb_pready`` is bounded at
one ``apb_pclk`` period with its output delay counted. In ``shift`` both
clocks are timed as one 100 MHz source. ``test_mode`` at 1 leaves the
synchronizer flops' state unread, which the ``shift`` constraints confirm on
every reading (no timing path starts at a second synchronizer flop), so their
removal check is not judged in ``shift``: a hold delay added for it would
lengthen the functional assertion path through the same flops, and the
functional reset that follows a scan test clears them again.

The scan flop's Liberty gives both D and SI a hold check without a condition,
beside the checks that need SE low (for D) or high (for SI), and case analysis
leaves the unconditional ones in place (Technology, Scan flop timing checks). The
``func`` constraints therefore drop the hold check at SI, which the flop does
not select while ``scan_en`` is 0, and the ``shift`` constraints drop it at D.
Each input's hold is signed off in the mode that selects it.

The flow places and repairs with the ``func`` constraints, with ``scan_en``
left free but untimed. Scan input hold is repaired in a session in the
``shift`` mode after the tree, with the margin of the scan row of the
technology set-up (``flow/shift_hold.tcl``). With its test enable held at 1
the kit's clock gate passes no rising edge in the timer, so the ``shift``
constraints hold the scan flops' SE pins at 1 rather than the ``scan_en``
port. Every gated flop stays clocked, and ``scan_en`` is timed from the port
to the gates' enables (Technology, Shift mode and the clock gates; design
review T3). The capture cycle,
with ``scan_en`` at 0 and one tester clock on both pins, is not yet a mode of
its own (design review T4).

Checks
------

Sign-off needs the installed ``signoff`` command, which is configured for the
block in ``signoff/``. It judges the testbench on RTL and netlists, coverage,
mutants, equivalence, clock-domain crossings, setup and hold in both modes at
SS and FF with extracted parasitics and 5% OCV, port budgets and skew at port
registers, slew, capacitance and fanout, placement and taps, the macros, the
power grid, static IR drop, DRC and LVS, and the goals ``bench_ingress_gbps``
(34.0) and ``bench_patch_gbps`` (17.0). The following targets are not measured
by it and are covered by checks of the project.

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - target
     - limit
     - project check
   * - clock insertion and skew
     - 350 ps and 80 ps over flop clock pins at SS. SRAM offset reported apart
     - clock tree check, at the first clock tree and at sign-off
   * - utilization and aspect
     - 46% to 56% at placement, core aspect 1.2 within 2%
     - floorplan check (``make floorplan-check``, also in CI)
   * - SLVT share
     - at most 25% of cells
     - cell count on the final netlist
   * - pin sides
     - as in `Pins`_, ``clk`` within 10 um of the south-west corner
     - floorplan check
   * - macro orientation and keep-outs
     - as in `Floorplan`_
     - floorplan check
   * - routing layers
     - signals on M1 to M7, M8 and M9 for power
     - floorplan check on the flow settings
   * - scan chains
     - 16 chains, a shift through each chain
     - scan shift simulation on the final netlist
   * - known outputs after reset
     - no control output unknown
     - short four-state simulation in Icarus
   * - capacitance correlation
     - global route against extraction within 5% per layer, M2 to M7
     - correlation check after routing
   * - slack correlation
     - 200 worst setup slacks within 15 ps of sign-off
     - correlation check after routing
   * - stage margins
     - each flow stage meets timing with its own margin
     - timing of each stage against the margins of the technology set-up

The block is one flat level, and no flat timing check across a hierarchy is
needed.

The testbench runs are listed below. The figure lines ``FIGURE ingress_gbps``
and ``FIGURE patch_gbps`` come from the workload and patch runs. The bench
cannot override parameters.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - traffic
   * - ``workload``
     - both ports with full pages into several slots, slots closing and draining while others fill
   * - ``patch``
     - patching pages, a stale patch after slot reuse, a patch slot with another stripe
   * - ``hazard``
     - beats on one word at gaps of 0 to 9 cycles, pages with repeated and jumping offsets
   * - ``commands``
     - each command in each slot state, CLOSE and RELEASE in a mid-page gap, response and event order
   * - ``reset_clk``
     - ``rst_n`` alone in mid-traffic, APB during reset, access in the first cycle after it
   * - ``reset_apb``
     - ``apb_presetn`` alone in mid-access and between accesses
   * - ``backpressure``
     - random ``parity_tready`` with the FIFO full, slots draining back to back
   * - ``errors``
     - tag errors, beats to slots not OPEN, refused commands, counter clear rules
   * - ``registers``
     - all registers, unused addresses and writes to read-only registers

The patch order and concurrent drains at 6, 8 and 10 banks are tested apart by
``tests/schedule_tb.sv`` (``make schedule``) over all slot pairs. The cycles
it allows follow from Interface, Throughput, where a page whose offsets jump
can stall a cycle and a waiting drain can take one cycle from ingress.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - case
     - allowed
     - measured
   * - patching pages back to back
     - one cycle per page boundary
     - 4 of 20 ordered slot pairs at 10 banks took 1,025 cycles back to back and 1,023 alone
   * - drain beside a sequential page at full rate
     - one cycle per 16 cycles of drain wait
     - 1 cycle at 6 and 10 banks, 0 at 8

RTL freeze
----------

The RTL is frozen at commit 917f012, the change to one clock gate for each
32-bit lane. At that commit the bench covers 100% of the lines and 99.03% of
the branches, and catches 30 of 30 mutants over all modules and 19 of 20 in
control logic. Any later change under ``rtl/`` needs a reason from a report, a
review or a failing test, given in its commit message. Coverage runs in CI from
the freeze on.

One change has been made since. At 25cce7c the ingress ports discard a page
that a source resumes after ``rst_n``, and ``DISCARDED_BEATS`` counts the
discarded beats, for case S2 of the second review of the plan. With the bench
of e85dfc8 the RTL has 100% line and 99.03% branch coverage, and the bench
catches 30 of 30 mutants over all modules and 19 of 20 in control logic.

Model checking
--------------

The slot protocol and the bank pipeline are checked by two Murphi models in
``model/murphi/``, run by ``make model`` outside CI. Their scope, what they
leave out, their results and the findings M1 to M12 are given in the Model
checking document.
