Interface
=========

This document gives everything that can be seen at the ports and registers of
``parity_delta_engine``: the signals, the fields of every tag, command,
response and register, and the outcome wherever two requests meet on one
address or resource. It is written to verify from. The internal structure is in
the specification.

``NUM_BANKS`` is the sizing parameter (8 by default, 6 or 10 legal).
``NUM_SLOTS`` is ``NUM_BANKS/2``. A page is 512 beats of 256 bits (16 KiB).
Every rule below holds at every legal ``NUM_BANKS``.

Ports
-----

Every signal is active high unless its name ends in ``_n``. Inputs are
sampled and outputs change on the rising edge of the clock named in the table.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - main clock, 937 ps
   * - ``rst_n``
     - in
     - async
     - reset of the ``clk`` domain, asserted asynchronously, released on any edge
   * - ``apb_pclk``
     - in
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - async
     - reset of the ``apb_pclk`` domain
   * - ``host_tdata[255:0]``
     - in
     - ``clk``
     - host-write beat data
   * - ``host_tuser[12:0]``
     - in
     - ``clk``
     - host-write beat tag, see `Beat tags`_
   * - ``host_tlast``
     - in
     - ``clk``
     - last beat of a page
   * - ``host_tvalid``
     - in
     - ``clk``
     - beat valid
   * - ``host_tready``
     - out
     - ``clk``
     - beat accepted when high together with ``host_tvalid``
   * - ``gc_tdata[255:0]``
     - in
     - ``clk``
     - garbage-collection beat data
   * - ``gc_tuser[32:0]``
     - in
     - ``clk``
     - garbage-collection beat tag
   * - ``gc_tlast``, ``gc_tvalid``
     - in
     - ``clk``
     - as for ``host_``
   * - ``gc_tready``
     - out
     - ``clk``
     - as for ``host_``
   * - ``parity_tdata[255:0]``
     - out
     - ``clk``
     - parity beat data
   * - ``parity_tuser[35:0]``
     - out
     - ``clk``
     - parity beat tag, see `Parity output`_
   * - ``parity_tlast``
     - out
     - ``clk``
     - last beat (offset 511) of a parity page
   * - ``parity_tvalid``
     - out
     - ``clk``
     - parity beat valid
   * - ``parity_tready``
     - in
     - ``clk``
     - parity beat taken when high together with ``parity_tvalid``
   * - ``cmd_valid``, ``cmd_data[63:0]``
     - in
     - ``clk``
     - command, see `Commands`_
   * - ``cmd_ready``
     - out
     - ``clk``
     - command accepted when high together with ``cmd_valid``
   * - ``cmd_rsp_valid``, ``cmd_rsp_data[63:0]``
     - out
     - ``clk``
     - response or slot event, see `Responses and events`_
   * - ``cmd_rsp_ready``
     - in
     - ``clk``
     - response taken when high together with ``cmd_rsp_valid``
   * - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``
     - in
     - ``apb_pclk``
     - APB3 request
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``apb_pclk``
     - APB3 completion
   * - ``scan_en``
     - in
     - ``clk``
     - scan shift enable, low in functional operation
   * - ``scan_in[15:0]``
     - in
     - ``clk``
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - ``clk``
     - scan chain outputs, low in the RTL
   * - ``test_mode``
     - in
     - static
     - low in functional operation. High bypasses the reset synchronizers

Every stream follows AXI4-Stream: a transfer happens on an edge at which
``tvalid`` and ``tready`` are both high, and a source must hold ``tvalid`` and
its data until the transfer. The command and response ports follow the same
rule with ``cmd_valid``/``cmd_ready`` and ``cmd_rsp_valid``/``cmd_rsp_ready``.
The engine never makes ``tready`` or ``cmd_ready`` depend on the same cycle's
``tvalid`` or ``cmd_valid``.

Beat tags
---------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - bits
     - field
     - meaning
   * - ``[8:0]``
     - offset
     - beat offset within the page, 0 to 511
   * - ``[11:9]``
     - slot
     - accumulator slot, 0 to ``NUM_SLOTS-1``
   * - ``[12]``
     - remove
     - 0 counts the page as +1 die-page, 1 as -1. The data is XORed either way
   * - ``[13]``
     - patch
     - ``gc_tuser`` only: the page is also removed from the patch slot
   * - ``[16:14]``
     - patch slot
     - ``gc_tuser`` only
   * - ``[32:17]``
     - patch stripe
     - ``gc_tuser`` only: the stripe number that the patch slot must hold

A page is the sequence of accepted beats of one port from the beat after a
``tlast`` beat, up to and including the next ``tlast`` beat. Its length is free
(1 beat or more), and each beat carries its own offset. A full page carries
offsets 0 to 511 once each, but nothing requires that.

The first beat that a port accepts after ``rst_n`` starts its first page only
if its offset is 0. Otherwise the port discards that beat and every beat up to
and including the first ``tlast`` beat, which may be that beat itself, and the
beat after that starts the first page. A first beat at offset 0 with
``tlast`` is a page of one beat. A source that was not reset with the engine may resume in
mid-page, and the tail of that page is then discarded whole instead of being
applied as a page of its own. Discarded beats are accepted at one beat per
cycle without the grant, form no page, change no slot and are counted in
``DISCARDED_BEATS`` alone. ``STATUS[7]`` stays 0 while a port discards.

The rule takes offset 0 as the start of a page. A source that is reset with
the engine must begin its first page at offset 0, or that page is discarded. A
source whose pages can carry offset 0 after their first beat must restart its
page after ``rst_n`` rather than resume it, since a tail that resumes on
offset 0 is taken as a new page.

The page's tag is the slot, remove, patch, patch slot and patch stripe of its
first beat. A later beat of the page whose fields differ from the page's tag
is a tag error: the beat is dropped and counted in ``ERR_TAG_BEATS``, and the
page goes on with its own tag. A tag error on the ``tlast`` beat drops its data,
but the page still ends and counts under its own tag. A beat is counted in one
error counter at most, and a tag error takes precedence over the slot check.

Pages and slots
---------------

A beat is XORed into the word ``slot * 512 + offset`` of the accumulator
memory. XOR is order-free, so the parity of a slot is the XOR of every beat
applied to it, whatever their order and timing.

The slot check is made once per page, when its first beat is dispatched. The
page is applied if its slot is OPEN with no CLOSE or RELEASE pending;
otherwise every beat of the page is dropped and counted in
``ERR_SLOT_BEATS``. A slot number of ``NUM_SLOTS`` or more fails the check.
The outcome is kept for the whole page, even if the slot changes state before
the page ends.

A patching page (``gc_`` with the patch flag) is also XORed, beat by beat,
into the word ``patch_slot * 512 + offset``, provided that when its first beat
is dispatched the page itself is applied, the patch slot differs from the
slot, and the patch slot is OPEN with no command pending and holds the patch
stripe number. Otherwise the page is applied to its slot alone, and counted
once in ``PATCH_SKIPPED_PAGES``.

When the last beat of an applied page is dispatched, the slot's received
count changes by +1 (remove 0) or -1 (remove 1), and that of an applied
patch slot by -1. Counts are 10 bits and wrap. A slot whose received count
then equals its expected count becomes CLOSED.

An applied page holds its slot, and an applied patch slot, from the dispatch
of its first beat until its last beat has been written. A dropped page holds
nothing. A held slot is not drained or cleared. A page that stops in mid-page
(``tvalid`` low before ``tlast``) therefore delays the drain, close and
release of its slots, and the other port too, since pages are granted whole.

Throughput
~~~~~~~~~~

Pages are granted round robin between ``host_`` and ``gc_``, one whole page
per grant, with no idle cycle between pages when the other port has a beat waiting. A
page of the other port whose first beat is taken on or before the edge that
takes the last beat of the page in progress goes next. Otherwise the order of
the two ports' pages is free. A port that is granted accepts one beat per cycle. A patching page
whose patch is applied is accepted at one beat every two cycles, and one whose
patch is skipped at one beat per cycle. A running drain never slows an
ingress stream whose offsets increase by one per beat, except for one cycle
after the drain has waited 16 cycles. A page whose offsets jump can stall
for a cycle where its bank is busy.

Rate goals are 34.0 GB/s of ingress data with both ports busy and drains
running, and 17.0 GB/s of patching pages, at the 937 ps period.

Slot states
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - state
     - code
     - meaning
   * - FREE
     - 0
     - unused, every word zero
   * - OPEN
     - 1
     - accepts pages
   * - CLOSED
     - 2
     - complete, waiting for its holds and writes to end
   * - DRAINING
     - 3
     - being read out to ``parity_`` and cleared
   * - DRAINED
     - 4
     - parity sent to the FIFO and every word zero, waiting for RELEASE
   * - ABORTING
     - 5
     - being cleared without output after RELEASE of an OPEN slot

A CLOSED slot that is not held becomes DRAINING when the drain engine is
free. One slot drains at a time. Among several CLOSED slots the lowest slot
number drains first. An ABORTING slot is cleared when it is not held and the
drain engine is free, and ABORTING takes precedence over DRAINING slots
waiting at that moment.

Commands
--------

A command is accepted on an edge with ``cmd_valid`` and ``cmd_ready`` high.
``cmd_ready`` is low while the previous command's response has not been
taken, during reset, and for the 256 cycles of memory clearing after reset.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - bits
     - field
     - meaning
   * - ``[3:0]``
     - opcode
     - 1 OPEN, 2 CLOSE, 3 RELEASE. Any other value is refused
   * - ``[6:4]``
     - slot
     -
   * - ``[7]``
     - reserved
     - ignored
   * - ``[15:8]``
     - handle
     - OPEN: placement handle, returned in events and parity tags
   * - ``[31:16]``
     - stripe
     - OPEN: stripe number
   * - ``[41:32]``
     - expected
     - OPEN: die-pages that close the stripe, 1 to 1023
   * - ``[47:42]``
     - reserved
     - ignored
   * - ``[63:48]``
     - command id
     - returned in the response

Effect of each command in each state. "ack" and "refuse" are the response
codes, and a refused command changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 14 28 28 30

   * - state
     - OPEN
     - CLOSE
     - RELEASE
   * - FREE
     - ack, becomes OPEN with received count 0
     - refuse
     - refuse
   * - OPEN, not held
     - refuse
     - ack, becomes CLOSED, event CLOSED (cause command)
     - ack, becomes ABORTING
   * - OPEN, held
     - refuse
     - ack, close pending. Becomes CLOSED when the hold ends, event CLOSED (cause command)
     - ack, release pending. Becomes ABORTING when the hold ends
   * - OPEN, command pending
     - refuse
     - refuse
     - refuse
   * - CLOSED, DRAINING, ABORTING
     - refuse
     - refuse
     - refuse
   * - DRAINED
     - refuse
     - refuse
     - ack, becomes FREE

An OPEN with an expected count of 0, a slot number of ``NUM_SLOTS`` or more,
or an unknown opcode is refused. A pending CLOSE is dropped if the slot
reaches its count first. The slot then closes once, with cause count, and
drains as usual. A pending RELEASE wins over the count: the count is updated,
no CLOSED event is sent, and the slot becomes ABORTING when the hold ends, so
that a host never sees CLOSED after the ACK of its RELEASE.

Responses and events
--------------------

Every accepted command gets exactly one response, and the engine reports
every slot event once. Both use ``cmd_rsp_``.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - bits
     - field
     - meaning
   * - ``[3:0]``
     - kind
     - 1 ACK, 2 REFUSED, 3 CLOSED, 4 DRAINED, 5 ABORTED
   * - ``[6:4]``
     - slot
     - the command's slot, or the slot of the event
   * - ``[7]``
     - cause
     - CLOSED only: 0 count reached, 1 CLOSE command
   * - ``[15:8]``
     - handle
     - events: the slot's handle
   * - ``[31:16]``
     - stripe
     - events: the slot's stripe number
   * - ``[41:32]``
     - received
     - events: the slot's received count
   * - ``[47:42]``
     - state
     - ACK and REFUSED: the slot's state code before the command (0 for a slot number out of range)
   * - ``[63:48]``
     - command id
     - ACK and REFUSED: the command's id. Events: 0

Fields that the kind does not use are zero. An OPEN waits, unexecuted,
while an event of its slot has not yet been offered on ``cmd_rsp_``. It then
takes effect, its response gives the slot's state at that moment, and it
follows those events. CLOSED is sent when the slot
becomes CLOSED, DRAINED when its last word has been cleared (its parity page
is then complete in the output FIFO), and ABORTED when an aborted slot has
been cleared and has become FREE.

Order: a command's response is sent before any event that the command causes.
The events of one slot are sent in the order in which they happened. The
order between events of different slots, and between an event and the
response of a command that did not cause it, is free. A pending response
waits for ``cmd_rsp_ready`` and holds back later ones.

Parity output
-------------

A drained slot gives one parity page of 512 beats in offset order, from
offset 0 with ``parity_tlast`` on offset 511. Each beat is the XOR of every
beat applied to that word since the slot was last FREE. Pages go out in the
order in which their slots started draining and are never interleaved. An
aborted slot gives no output.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - bits
     - field
     - meaning
   * - ``[8:0]``
     - offset
     -
   * - ``[11:9]``
     - slot
     -
   * - ``[19:12]``
     - handle
     -
   * - ``[35:20]``
     - stripe
     -

The output FIFO holds 256 beats. While ``parity_tready`` is low the drain
stops once the FIFO is full, and holds its slot in DRAINING. Nothing is lost.

Registers
---------

Registers are 32 bits wide at word addresses. Reads of unused bits return 0.
An access to an address not in the table, and a write to a read-only
register, complete with ``apb_pslverr`` high and change nothing. A counter
write clears the counter whatever data is written.

.. list-table::
   :header-rows: 1
   :widths: 10 26 8 56

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5044_4501
   * - 0x004
     - ``CONFIG``
     - RO
     - ``[3:0]`` NUM_BANKS, ``[7:4]`` NUM_SLOTS
   * - 0x008
     - ``STATUS``
     - RO
     - ``[0]`` ready (memory clearing after reset has ended), ``[1]`` drain engine busy (a drain or an abort), ``[6:4]`` slot of the current or last drain or abort (0 after ``rst_n``), ``[7]`` a page is in progress
   * - 0x010 + 4 s
     - ``SLOT_STATE[s]``
     - RO
     - ``[2:0]`` state code, ``[3]`` close pending, ``[4]`` release pending, ``[5]`` held, ``[15:8]`` handle, ``[31:16]`` stripe
   * - 0x040 + 4 s
     - ``SLOT_COUNT[s]``
     - RO
     - ``[9:0]`` received, ``[25:16]`` expected
   * - 0x080
     - ``ERR_SLOT_BEATS``
     - RW
     - ``[15:0]`` beats dropped by the slot check
   * - 0x084
     - ``ERR_TAG_BEATS``
     - RW
     - ``[15:0]`` beats dropped for a tag that changed within a page
   * - 0x088
     - ``PATCH_SKIPPED_PAGES``
     - RW
     - ``[15:0]`` patching pages whose patch was not applied
   * - 0x08C
     - ``CMD_REFUSED``
     - RW
     - ``[15:0]`` commands refused
   * - 0x090
     - ``HOST_PAGES``
     - RW
     - ``[15:0]`` pages completed on ``host_`` (applied or not)
   * - 0x094
     - ``GC_PAGES``
     - RW
     - ``[15:0]`` pages completed on ``gc_`` (applied or not)
   * - 0x098
     - ``DISCARDED_BEATS``
     - RW
     - ``[15:0]`` beats of both ports discarded after ``rst_n`` (see `Beat tags`_)

``SLOT_STATE`` and ``SLOT_COUNT`` exist for slots 0 to ``NUM_SLOTS-1``.
The handle, stripe and counts of a FREE slot are not defined.
The addresses of other slots are unused. Counters are 16 bits and stop at
0xFFFF. A write and an increment on the same ``clk`` edge leave the counter
at the increment alone (the clear comes first). A counter counts the
beat or page at its dispatch, and ``DISCARDED_BEATS`` counts a beat when it
leaves the port's buffer, by two when both ports discard one on the same edge.

An APB access completes at most 8 ``apb_pclk`` cycles after its setup phase,
with ``apb_pready`` high for one cycle. Register contents are sampled in the
``clk`` domain at one instant, so a read sees a consistent register value.

Resets
------

``rst_n`` resets the ``clk`` domain alone. While it is low, and for 256
cycles after the second ``clk`` edge at which it is high, ``host_tready``,
``gc_tready`` and ``cmd_ready`` are low, and ``parity_tvalid`` and
``cmd_rsp_valid`` are low from the moment ``rst_n`` falls, without waiting
for a clock edge. After it every slot is FREE with every word zero, the FIFO
is empty, no response or event is pending, every counter is zero and
``STATUS.ready`` is 1. A parity page that was being sent is lost. APB accesses that start while the ``clk`` domain is in reset complete with
``apb_pslverr`` high (reads return 0) and change nothing, unless the
``apb_pclk`` domain is itself leaving reset (below). An access that is in
progress when ``rst_n`` falls completes in one of two ways, depending on how
far its request had crossed into the ``clk`` domain: with ``apb_pslverr`` high
and no change if the ``clk`` domain had not yet taken it, or normally, with
the register contents from before the reset, if it had. A write taken then is
cleared by the reset with the rest of the ``clk`` domain. The APB side sees the ``clk`` domain leave
reset at most 20 ``clk`` cycles plus 3 ``apb_pclk`` cycles after ``rst_n``
rises, so an access that starts in the first ``apb_pclk`` cycle after the rise
also completes with ``apb_pslverr``. An access that starts more than 20
``clk`` cycles plus 3 ``apb_pclk`` cycles after the rise completes normally,
and one that starts between the two may complete either way. No write is
ever applied twice. This holds for a pulse on
``rst_n`` of any width, since the ``clk`` domain reports itself out of reset
only 16 ``clk`` cycles after its reset synchronizer releases, which is longer
than an ``apb_pclk`` period. A page that a source resumes after ``rst_n`` in
mid-page, at an offset other than 0, is discarded up to its ``tlast`` beat
(see `Beat tags`_).

``apb_presetn`` resets the ``apb_pclk`` domain alone. While it is low
``apb_pready`` is low and no access is taken. The first access after it
waits two more ``apb_pclk`` cycles for the acknowledge synchronizer to settle. The slots, the memory, the
counters and the ``clk`` ports are not affected. A write that the ``clk``
domain had already applied stays applied. An access that starts while
``apb_presetn`` is low, or before its two extra cycles have passed, is
checked against the ``clk`` domain's reset state only after they end: it
completes normally if the APB side has seen the ``clk`` domain leave reset by
then, else with ``apb_pslverr``.

Meeting requests
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - two beats on one word within a few cycles
     - both applied. The result equals the XOR of both, as if they were written one after the other
   * - a beat and a drain on one bank in one cycle
     - the beat goes first, the drain waits. The drain's data is unchanged, since a slot being drained takes no beats
   * - a FIFO write and read on one memory in one cycle
     - the write goes first, the read waits a cycle. Output order is kept
   * - beats of both ports in one cycle
     - the port that holds the grant goes on. The other waits for the page end
   * - a command on a held slot
     - see `Commands`_ (CLOSE and RELEASE are pending until the hold ends)
   * - a command and the first beat of a page for its slot, on one edge
     - the command acts first. A page's slot check sees every command accepted up to the edge that takes its first beat, or, for a page that waited for the grant, up to the edge after the last beat of the page before it
   * - a discarded beat and the other port's page
     - the discarded beat is accepted and dropped without the grant, and the page goes on
   * - a CLOSE or RELEASE and the last beat of a page of its slot
     - a command accepted before the edge that takes the last beat acts first. From that edge until the beat has been written, the order is free
   * - a CLOSE and the page end that reaches the count, on one edge
     - the page end wins. CLOSE is refused if it is accepted after the slot has closed, else it is pending and then dropped. One CLOSED event
   * - a response and an event on one edge
     - the response goes first
   * - counter increment and APB clear on one edge
     - the counter holds the increment alone
   * - APB access and a reset of either domain
     - see `Resets`_
