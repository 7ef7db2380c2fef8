Technology
==========

The block is built on the ASAP7 kit as installed with OpenROAD-flow-scripts
(``$FLOW_HOME/platforms/asap7``). ``scripts/tech_setup.py`` reads the kit's
technology LEF, cell LEFs, slow-corner Liberty, GDS, ``make_tracks.tcl``,
``setRC.tcl`` and ``rcx_patterns.rules`` where they lie, together with the
figures of a routed run in ``tests/fixtures``, and writes the files in
``tech/``. Each of them is generated and says so in its first line. ``make
tech`` regenerates them, and ``make tech-check`` fails when the committed files
differ from a fresh generation. Output is sorted and printed with fixed
precision, so a second run gives identical files.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - contents
   * - ``layers.csv``
     - routing layers, pitches, widths, spacings and the tracks the flow makes
   * - ``cells.csv``
     - every LVT, SLVT and RVT cell with its class, drive, area, whether synthesis
       and repair may use it, whether it may be a clock-tree buffer, and the reason
   * - ``dont_use.txt``
     - the cells with a timing view that the flow loads and must not use, for
       ``DONT_USE_CELLS``
   * - ``clock_buffers.txt``
     - the buffers the clock-tree builder may use
   * - ``rc.csv``
     - wire and via resistance and capacitance that the flow estimates with,
       fitted to a routed run, beside the platform's values and the extraction
       rules' values
   * - ``global_route.csv``
     - the global router's layer adjustments, which the present fit keeps at
       the measured run's, and the per-layer comparison of the routed run
       that ``rc.csv`` is fitted to
   * - ``margins.csv``
     - setup and hold margins for placement, clock-tree synthesis and global
       routing, measured on a routed run

Layers
------

Signals use M1 to M7 and the router starts at the layer the flow sets (M1 at
present). M8 and M9 carry only the power grid. M2 follows the cell rows, with
seven tracks in each 0.270 um row instead of one every 0.036 um, so it has
fewer tracks per micron than M1 and M3.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - pitch (um)
     - width (um)
     - tracks per um
     - use
   * - M1
     - vertical
     - 0.036
     - 0.018
     - 27.78
     - signal
   * - M2
     - horizontal
     - 0.036
     - 0.018
     - 25.93
     - signal
   * - M3
     - vertical
     - 0.036
     - 0.018
     - 27.78
     - signal
   * - M4
     - horizontal
     - 0.048
     - 0.024
     - 20.83
     - signal
   * - M5
     - vertical
     - 0.048
     - 0.024
     - 20.83
     - signal
   * - M6
     - horizontal
     - 0.064
     - 0.032
     - 15.62
     - signal
   * - M7
     - vertical
     - 0.064
     - 0.032
     - 15.62
     - signal
   * - M8
     - horizontal
     - 0.080
     - 0.040
     - 12.50
     - power
   * - M9
     - vertical
     - 0.080
     - 0.040
     - 12.50
     - power

Cells
-----

LVT is the primary flavour. It gives the flops, clock gates, tie cells, hold
buffers and the clock tree. SLVT serves gates that timing repair swaps in and
the buffers of the clock trunk, and the specification limits it to 25% of the
cells. Flops and clock gates are never SLVT. The RVT libraries are not loaded
(``ASAP7_USE_VT = LVT SLVT``), so RVT cells need no entry in the dont-use list.
Of the 225 cells in each flavour, 126 LVT and 108 SLVT cells may be used.

A cell is excluded for the first of these reasons that applies:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - rule
     - cells (LVT and SLVT)
   * - filler, decap and tap cells have no timing view and are placed by the
       tap and fill steps
     - 20
   * - the multi-bit flops have a placeholder Liberty and no layout in the
       kit's GDS, or no Liberty at all
     - 26
   * - tie cells are inserted only by name, by the tie step (the resizer still
       inserts a tie cell that is marked dont-use)
     - 4
   * - latches are never mapped from logic. DLLx1 is placed by name as the scan
       lockup latch
     - 12
   * - falling-edge flops, since every register is clocked on the rising edge
     - 16
   * - SLVT flops and clock gates
     - 19
   * - DFFHQx4 has a Q output and no scan twin, so scan replacement could not
       swap it
     - 1
   * - fractional drives (``*xp*``, ``*x1p*``), which the platform bars to ease
       congestion
     - 118

The HB delay cells are fractional drives but stay usable, because hold repair
at the SRAM inputs needs about 55 ps on each address, data and enable pin.
DFFASRHQNx1 stays usable for the two flops of each reset synchronizer, the only
flops without a scan twin. The floorplan check fails on any other flop left out
of scan. SDFH scan flops and the ICG clock gates are usable, although the
platform bars them, since scan replacement and ``clock_gate`` place them and
the resizer must be able to size them.

The clock network uses buffers of drive 4 and above in either flavour
(``clock_buffers.txt``): the trunk and the trees take SLVT ``BUFx24``,
``BUFx16f`` and ``BUFx12f``, and balancing takes SLVT ``BUFx4``. BUFx2, BUFx3
and all inverters stay off the tree, apart from the last buffer of an SRAM
clock chain, which may be sized down for a finer step. Flops stay LVT. Of the
SLVT clock gates only ``ICGx4`` is usable, since the clock tree set-up sizes
every gate to it for the insertion budget.

Parasitics
----------

From placement to global routing the flow estimates wires with
``set_layer_rc`` values per layer and ``set_wire_rc`` values for wires whose
layer is not yet known. ``flow/set_rc.tcl`` sets both from ``rc.csv`` in place
of the platform's ``setRC.tcl``. The flow names it in ``LAYER_PARASITICS_FILE``,
which the installed ORFS sources in every stage that loads a design. The
platform's ``SET_RC_TCL`` is read by no script of this ORFS, and its detailed
placement step sources ``setRC.tcl`` again, for that step's own report only.
The per-layer values of M1 to M7 are fitted to a routed run. The ``set_wire_rc``
values and the via resistances stay the platform's, so placement estimates
wires as it did when the margins were measured.

Extraction in the flow's final report uses OpenRCX with
``rcx_patterns.rules``, the kit's only rule set, which sign-off also uses. The
rules give, for each layer and each layer below and above, the coupling and
fringe capacitance per side in pF/um against the distance to the neighbour,
and the resistance in kohm/um. One extraction of three parallel 10 um M3 wires
at minimum spacing gave 313.4 ohm per wire and 0.97 fF of coupling between
neighbours, which is 31.3 ohm/um and 0.097 fF/um as the table reads, so the
units were taken from that run.

.. list-table::
   :header-rows: 1

   * - wire
     - rules R (ohm/um)
     - rules C, no neighbour (fF/um)
     - rules C, both neighbours (fF/um)
   * - M1
     - 31.29
     - 0.0999
     - 0.2418
   * - M2
     - 29.71
     - 0.0985
     - 0.2289
   * - M3
     - 31.29
     - 0.1193
     - 0.2410
   * - M4
     - 18.04
     - 0.1354
     - 0.2627
   * - M5
     - 18.99
     - 0.1157
     - 0.2627
   * - M6
     - 11.88
     - 0.1335
     - 0.2520
   * - M7
     - 12.51
     - 0.1279
     - 0.2664
   * - M8
     - 8.45
     - 0.1162
     - 0.2622
   * - M9
     - 8.89
     - 0.1182
     - 0.2493

"No neighbour" is a wire over the layer below with no wire beside it, and "both
neighbours" a wire between the layers below and above with a wire at minimum
spacing on each side. M8 and M9 have no estimate, and a step that analyses the
grid on them needs a ``set_layer_rc``, for which the rules' values serve.

Correlation with extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification requires that after routing the total global-route wire
capacitance of each of M2 to M7 matches extraction within 5%. ``make
correlation-check`` compares the global-route length on each layer times the
estimate per micron in ``rc.csv`` with the sign-off extraction, whose total for
each net it splits over the net's layers by routed length times the rules'
mean capacitance per micron.

Fit of run 5d4b8d0, measured on the run of 0e2bdc3
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The run of 0e2bdc3 (run record Clean run of 0e2bdc3 with the fit of 5d4b8d0)
was the first full run with the present fit, described in the next section.
Its correlation check, run from main at 4245911 on the run's databases and
sign-off extraction, gave:

.. list-table::
   :header-rows: 1

   * - layer
     - global route (um)
     - detailed route (um)
     - length ratio
     - global route (fF)
     - extracted (fF)
     - difference
   * - M2
     - 144,260
     - 90,782
     - 1.589
     - 14,065
     - 14,044
     - +0.2%
   * - M3
     - 279,250
     - 220,363
     - 1.267
     - 35,967
     - 36,058
     - -0.3%
   * - M4
     - 217,513
     - 197,562
     - 1.101
     - 37,630
     - 37,732
     - -0.3%
   * - M5
     - 104,739
     - 101,428
     - 1.033
     - 18,109
     - 18,070
     - +0.2%
   * - M6
     - 132,966
     - 128,016
     - 1.039
     - 23,389
     - 23,352
     - +0.2%
   * - M7
     - 19,609
     - 16,622
     - 1.180
     - 3,094
     - 3,064
     - +1.0%

The capacitance part is met on every layer. Of the 250 endpoints among the
200 worst setup slacks of each side, 36 differ by more than 15 ps, the
global route reading 8.4 ps more slack on average and 64.8 ps more at
``stripes.slot_stripe[61]``. The seven worst of them end behind one net of
68 loads driven by a BUFx10 (``place7538``): its load is 64.1 fF on the
global route and 66.6 fF extracted, but the delay from it through the far
load ``_67372_`` grows from 108.7 ps to 161.5 ps at SS. The global route's
tree for that net reaches its far loads with less resistance than the
routed one. The slack part stays open.

Fanout limit
^^^^^^^^^^^^

The slack part's worst paths run through nets of many loads. ``make
correlation-fanout`` times each net's worst wire delay from its driver to a
load at SS, on the global-route database with the flow's estimate and on the
final database with the sign-off extraction (``scripts/net_wire_delay.tcl``),
and groups the difference by the net's load count (``scripts/correlation.py
fanout``). Nets whose loads carry no arrival, such as the scan enable held by
case analysis, are left out. On the run of 0e2bdc3 (run record Clean run of
0e2bdc3 with the fit of 5d4b8d0), ``make correlation-fanout`` from main at
7117bf4, pointed at that run's databases and sign-off extraction, gave the
table below, as had the two scripts run by hand before the limit:

.. list-table::
   :header-rows: 1

   * - loads
     - nets
     - global route (ps)
     - sign-off (ps)
     - mean difference (ps)
     - 90th percentile (ps)
     - largest (ps)
     - over 10 ps
   * - 2 to 4
     - 26,075
     - 1.3
     - 1.8
     - 0.5
     - 0.9
     - 60.7
     - 261
   * - 5 to 8
     - 1,428
     - 1.7
     - 2.5
     - 0.7
     - 1.1
     - 41.0
     - 25
   * - 9 to 16
     - 1,388
     - 1.8
     - 2.5
     - 0.7
     - 1.3
     - 25.2
     - 18
   * - 17 to 24
     - 150
     - 7.6
     - 12.7
     - 5.1
     - 11.2
     - 29.8
     - 18
   * - 25 to 32
     - 82
     - 10.6
     - 19.6
     - 9.0
     - 13.8
     - 24.4
     - 31
   * - 33 to 48
     - 151
     - 12.8
     - 24.0
     - 11.2
     - 18.4
     - 41.5
     - 82
   * - 49 to 64
     - 59
     - 18.1
     - 36.3
     - 18.2
     - 30.3
     - 54.2
     - 47
   * - 65 to 96
     - 54
     - 20.7
     - 42.5
     - 21.8
     - 34.0
     - 48.5
     - 51
   * - 97 and more
     - 5
     - 20.6
     - 57.5
     - 36.9
     - 48.4
     - 49.1
     - 5

Up to 16 loads the estimate of the far load's wire delay is within 1 ps of
the extraction on average; above that, the routed net reaches its far loads
through 1.7 to 2.8 times the delay that the estimate gives, for a similar
total capacitance (``place7538``: 64.1 fF estimated, 66.6 fF extracted, 42.7 ps
and 79.8 ps to ``_67372_``). The flow constraints therefore set a fanout
limit of 16 (``set_max_fanout`` in ``flow/constraints/flow.sdc``, which
sign-off does not read), so that repair splits such nets into buffer trees
whose estimate holds. The table does not show which share of the 36
endpoints this removes; that needs a full run with the limit.

Present fit, run 5d4b8d0
^^^^^^^^^^^^^^^^^^^^^^^^

Run 5d4b8d0 (run record Clean run of a24c10d with the slew ECO) was the
first full run with the fit of run 2839966, described below. Its correlation
check gave:

.. list-table::
   :header-rows: 1

   * - layer
     - global route (um)
     - detailed route (um)
     - length ratio
     - global route (fF)
     - extracted (fF)
     - difference
   * - M2
     - 145,002
     - 91,583
     - 1.583
     - 17,748
     - 14,136
     - +25.6%
   * - M3
     - 278,340
     - 219,031
     - 1.271
     - 37,270
     - 35,839
     - +4.0%
   * - M4
     - 216,497
     - 196,351
     - 1.103
     - 34,380
     - 37,463
     - -8.2%
   * - M5
     - 104,828
     - 101,325
     - 1.035
     - 16,364
     - 18,123
     - -9.7%
   * - M6
     - 133,894
     - 128,834
     - 1.039
     - 22,106
     - 23,545
     - -6.1%
   * - M7
     - 20,433
     - 17,209
     - 1.187
     - 4,025
     - 3,225
     - +24.8%

The fit of 2839966 took each layer's detailed-route length as fixed and moved
the global route toward it with the layer adjustments. The detailed router
follows the global router's layer assignment instead. With the M2 adjustment
raised from 0.46 to 0.61, M2's share of the horizontal global route fell from
35.0% to 29.3%, and its share of the detailed route from 25.9% to 22.0%, so
the ratio of global to detailed length on M2 stayed near 1.6 (1.602 on run
2839966, 1.583 on run 5d4b8d0). The other layers' ratios moved by 0.4% to
7.3%. The two runs also differ in netlist (about 26,000 against 14,900 hold
buffers of the clock-tree stage), so this is a comparison of two runs, not a
controlled trial.

The present fit keeps the run's adjustments and sets each layer's resistance
and capacitance per micron to the extraction's totals over that layer's
length in the run's own global route. On run 5d4b8d0 it matches the
extraction exactly by construction. It holds on the next run as far as each
layer's ratio of global to detailed length and its extraction per micron stay
as they were, and it is measured there. The repeat global route of the run's
database is still made and recorded, with the run's adjustments, and it no
longer enters the fit.

.. list-table::
   :header-rows: 1

   * - layer
     - R, present fit (ohm/um)
     - C, present fit (fF/um)
     - R, fit of 2839966 (ohm/um)
     - C, fit of 2839966 (fF/um)
     - adjustment
   * - M1
     - 29.01
     - 0.1386
     - 40.31
     - 0.1933
     - 0.25
   * - M2
     - 19.38
     - 0.0975
     - 24.00
     - 0.1224
     - 0.61
   * - M3
     - 25.18
     - 0.1288
     - 26.25
     - 0.1339
     - 0.37
   * - M4
     - 16.63
     - 0.1730
     - 15.51
     - 0.1588
     - 0.00
   * - M5
     - 18.48
     - 0.1729
     - 17.12
     - 0.1561
     - 0.12
   * - M6
     - 11.52
     - 0.1759
     - 11.01
     - 0.1651
     - 0.05
   * - M7
     - 10.68
     - 0.1578
     - 13.42
     - 0.1970
     - 0.21

The clock-tree step estimates the trunk with the M6 and M7 values, so its
estimate of the trunk falls with this fit (M7 20% lower in both resistance
and capacitance per micron, M6 5% and 7% higher). On run 5d4b8d0, a timing
session of the global-route database on its own estimates and one of the
final database on the sign-off extraction, each with the slow corner alone,
gave on the 200 worst setup endpoints of sign-off clock arrivals 42.5 ps
(launch) and 39.4 ps (capture) earlier at sign-off than at the global route,
and data paths 14.2 ps slower; the present fit lowers the M7 estimate and
raises M4 to M6, which acts on both.

The correlation check's slack part on run 5d4b8d0: of the 243 endpoints among
the 200 worst setup slacks of each side, 40 differ by more than 15 ps; the
global route less sign-off is +5.2 ps on average and +49.1 ps at worst, at
``dispatcher.ingress_register.lanes[2].value[71]$_DFF_P_/D``.

Fit of run 2839966
^^^^^^^^^^^^^^^^^^

The fit of run 2839966, in force on run 5d4b8d0, was made on run 2839966 (flow results in
``build/flow/results/asap7/parity_delta_engine/base``, sign-off extraction in
``build/signoff/full/parasitics``), whose global route used the values and
adjustments of the previous fit, made on run 6368343. The length ratio is the
global route's length on a layer over the detailed route's. It is the product
of the global route's length over the detailed route's across the layers of
the same direction (M2, M4 and M6, or M3, M5 and M7) and of the layer's share
of that direction in the global route over its share in the detailed route.
The capacitance ratio is the estimate per micron that the run used over the
extraction's per routed micron. The difference is the check's figure for that
run.

.. list-table::
   :header-rows: 1

   * - layer
     - global route (um)
     - detailed route (um)
     - length ratio
     - of which direction
     - of which layer share
     - capacitance ratio
     - difference
     - cause
   * - M2
     - 171,173
     - 106,878
     - 1.602
     - 1.182
     - 1.356
     - 0.786
     - +25.8%
     - layer assignment, partly offset by capacitance
   * - M3
     - 270,783
     - 218,964
     - 1.237
     - 1.175
     - 1.052
     - 0.947
     - +17.1%
     - length
   * - M4
     - 184,640
     - 179,544
     - 1.028
     - 1.182
     - 0.870
     - 0.859
     - -11.7%
     - capacitance per micron
   * - M5
     - 95,944
     - 93,043
     - 1.031
     - 1.175
     - 0.877
     - 0.769
     - -20.7%
     - capacitance per micron
   * - M6
     - 132,048
     - 126,491
     - 1.044
     - 1.182
     - 0.884
     - 0.958
     - -0.0%
     - length offset by capacitance
   * - M7
     - 21,828
     - 18,539
     - 1.177
     - 1.175
     - 1.002
     - 0.591
     - -30.4%
     - capacitance per micron

The global route is 18% longer than the detailed route in each direction, as
on run 6368343, more than half of the excess on nets under 10 um, whose global
route runs from gcell to gcell. It puts 35% of the horizontal length on M2,
where the detailed router puts 26%, and 38% on M4 against 43%. The previous
fit set the values per micron of M4, M5 and M7 for a global route that would
carry 22%, 22% and 70% more length there, as the repeat of run 6368343 with
its adjustments did, and this run's global route did not, so the estimate
per micron is 14%, 23% and 41% under the extraction's per routed micron.
Before any fit, with the platform's values, run 6368343 gave +85.6% on M2
and -21.2% on M7.

For that fit, ``tech_setup.py`` fitted the adjustments of M2 to M7 so that each layer's share
of its direction would follow the detailed route. It takes a layer's share to scale
with its free capacity, one less the adjustment, and keeps each direction's
total capacity, so that the two-dimensional route is not changed. M1, the pin
layer, keeps its adjustment. An adjustment cannot go below zero, so a layer
that the global router underfills even with all its tracks free stays at zero,
and the rest of its length gap goes into its resistance and capacitance per
micron. On run 2839966 this holds M4, for which the model gives -0.05. The
global router follows the adjustments only in part, so a repeat of the run's
global route with the fitted adjustments is measured on the run's own
global-route database and recorded with the run's figures. Resistance and
capacitance per micron are then the extraction's totals over the global-route
length that this repeat gives, scaled to the run's own global route. The
values are therefore per micron of global route, not of wire.

The repeat with the run's own adjustments came within 1.5% of the run's
global route on M2 to M5. It gave 2.2% less on M6 and 22% less on M7, and
the fit takes that difference to persist. With the fitted adjustments the
repeat moved M2 from 36% to 29% of the horizontal length and M4 from 38% to
44%, against 26% and 43% in the detailed route.

.. list-table::
   :header-rows: 1

   * - layer
     - fitted R (ohm/um)
     - fitted C (fF/um)
     - previous fit R, 6368343 (ohm/um)
     - previous fit C, 6368343 (fF/um)
     - platform R (ohm/um)
     - platform C (fF/um)
     - extracted R per routed um, 2839966
     - extracted C per routed um, 2839966
     - adjustment, 2839966
     - fitted adjustment
   * - M1
     - 40.31
     - 0.1933
     - 31.28
     - 0.1596
     - 70.42
     - 0.0000
     - 31.52
     - 0.1511
     - 0.25
     - 0.25
   * - M2
     - 24.00
     - 0.1224
     - 23.06
     - 0.1226
     - 46.23
     - 0.1845
     - 30.60
     - 0.1560
     - 0.46
     - 0.61
   * - M3
     - 26.25
     - 0.1339
     - 29.10
     - 0.1542
     - 36.33
     - 0.1540
     - 31.94
     - 0.1629
     - 0.32
     - 0.37
   * - M4
     - 15.51
     - 0.1588
     - 15.99
     - 0.1609
     - 20.31
     - 0.1894
     - 18.30
     - 0.1873
     - 0.07
     - 0.00
   * - M5
     - 17.12
     - 0.1561
     - 14.94
     - 0.1340
     - 19.30
     - 0.1716
     - 19.10
     - 0.1742
     - 0.21
     - 0.12
   * - M6
     - 11.01
     - 0.1651
     - 11.49
     - 0.1718
     - 11.86
     - 0.1761
     - 11.96
     - 0.1794
     - 0.14
     - 0.05
   * - M7
     - 13.42
     - 0.1970
     - 7.24
     - 0.1100
     - 12.53
     - 0.1470
     - 12.67
     - 0.1860
     - 0.19
     - 0.21
   * - ``set_wire_rc -signal``
     - 32.32
     - 0.1733
     - 32.32
     - 0.1733
     - 32.32
     - 0.1733
     -
     -
     -
     -
   * - ``set_wire_rc -clock``
     - 51.40
     - 0.1445
     - 51.40
     - 0.1445
     - 51.40
     - 0.1445
     -
     -
     -
     -

The extracted resistance of each net is its SPEF total less its vias at the
platform's via resistance, split over its layers by length times the rules'
resistance. It comes within 3.0% of the rules on every layer. The clock-tree
step estimates clock wires with ``set_wire_rc -clock -layers``, which takes
the fitted values of the layers that ``flow/cts_setup.tcl`` names (M6 and
M7). With this fit M7 rises by 85% in resistance and 79% in capacitance per
micron and M6 falls by 4%, so the trunk's estimate at the clock tree rises.
M1 is not compared, and its values rise because the repeat put 26% less
length on it.

A fit is measured on the next full run after it, never on the run it was
fitted to. What the fit of 2839966 gives on run 2839966 itself is a
prediction only:

.. list-table::
   :header-rows: 1

   * - layer
     - fit of 6368343, run a01a42c (measured)
     - fit of 6368343, run 2839966 (measured)
     - fit of 2839966, repeat global route of 2839966 (prediction)
   * - M2
     - +25.9%
     - +25.8%
     - +1.5%
   * - M3
     - +16.6%
     - +17.1%
     - +1.4%
   * - M4
     - -10.2%
     - -11.7%
     - -0.1%
   * - M5
     - -18.3%
     - -20.7%
     - +0.4%
   * - M6
     - -4.5%
     - -0.0%
     - -2.2%
   * - M7
     - -43.7%
     - -30.4%
     - -22.2%

The last column is the repeat route as it came out of the router, without the
scaling to the run's own global route. With that scaling it is zero on every
layer by construction, and M7 stays at -22.2% without it because the run's
own global route carried 29% more M7 than the repeat. Run a01a42c kept the
clock range at M4 to M7, and its clock trunk went mostly onto M4 and M5, so
length moved between layers in a way that the fit did not see. Run 2839966
held the trunk on M6 and M7. The fit of 6368343 met the 5% on M6 alone on
both runs. The 200 worst setup slacks differed by +17.9 ps on average and
+49.3 ps at worst (global route less sign-off) on run a01a42c, and by +8.2
and +36.0 ps on run 2839966, where 60 of 224 endpoints were over 15 ps. The
check's split of each net's extraction over its layers is itself an
attribution: on run 6368343 a least-squares fit of the 75,692 net totals on
their routed lengths gave 0.174 and 0.159 fF/um on M2 and M3 against the
check's 0.162 and 0.169.

Margins
-------

Each stage repairs to its own margin, which is the change of slack expected
between the end of that stage and sign-off. The margins are measured on a
routed run. Each stage's database is timed as ``make stage-margin-check`` times
it, at both corners and with the stage's own parasitics, and the change to
sign-off (functional mode, slow and fast corners) is taken on the 200 worst
endpoints of each side, as the correlation check takes them. A positive change
is a slack that got worse after the stage. The margin is the worst change,
rounded up to 5 ps and never below it. Hold margins come from data inputs
alone. The global-route setup margin is never below the specification's
15 ps. The planned margins came from an estimate of skew, detours and
derates, without a run.

The margins of run 6368343 were in force on runs a01a42c, 2839966 and
e2f4137, and those of run 2839966 on run 5d4b8d0. The present ones are
measured on run 5d4b8d0, whose stages estimated with the fit of 2839966, and
the table below gives them first.

.. list-table::
   :header-rows: 1

   * - stage
     - check
     - stage worst slack, 5d4b8d0 (ps)
     - margin then in force (ps)
     - change to sign-off, 5d4b8d0, mean and worst (ps)
     - present margin (ps)
   * - placement
     - setup
     - -21.8, missed
     - 205
     - +95.2, +383.0 on 384 endpoints
     - 385
   * - placement
     - hold
     - -19.3
     - not repaired
     - -34.3, +102.7 on 387 endpoints
     - not repaired
   * - clock-tree synthesis
     - setup
     - -16.0, missed
     - 35
     - -20.8, +55.4 on 336 endpoints
     - 60
   * - clock-tree synthesis
     - hold
     - 11.2, missed
     - 65
     - +7.5, +62.9 on 299 endpoints
     - 65
   * - global routing
     - setup
     - 26.3, missed
     - 30
     - +6.2, +49.1 on 246 endpoints
     - 50
   * - global routing
     - hold
     - 37.8, missed
     - 40
     - -1.9, +23.1 on 301 endpoints
     - 25

The present margins were measured on the run of 0e2bdc3, the first run
that repaired to them (run record Clean run of 0e2bdc3 with the fit of
5d4b8d0). The stage check gave placement setup -21.8 ps against 385 ps,
clock-tree setup 11.2 ps against 60 ps and hold 15.7 ps against 65 ps, and
global-route setup 51.3 ps against 50 ps (met) and hold 24.6 ps against 25 ps.
The flow's own reports gave +27.57 ps and +16.41 ps at the clock tree, before
the shift-mode session, and +50.38 ps and +25.17 ps at the global route. The
stage margins stay open, missed with the margins of three runs.

The stage worst slacks are those of ``make stage-margin-check``, which times
each database at both corners on the stage's own estimates. The flow's own
stage reports gave +11.96 ps setup and +11.16 ps hold at the clock tree and
+30.18 ps and +37.79 ps at the global route. Part of the difference was traced
on the next run, of 0e2bdc3: the port budgets refer to the register nearest
the mean clock arrival (``at_mean_arrival`` of the constraints), and that
register is chosen when the constraints are read. The stage check read them
before its parasitics, so it chose a register 5 to 7 ps early
(``banks[2].slice.request_register.lanes[7].value[240]``, 380.6 ps at SS
midway between its early and late arrival, against a mean of 387.4 ps on
that run's ``4_cts.odb``; its late arrival, which sets the setup budget, is
8.6 ps before that of the register chosen on the estimate), where sign-off
chooses on its extraction and the flow on its last estimate (there
``banks[3].slice.capture_register.lanes[6].value[204]``, 388.3 ps). The
timing session now reads the constraints again once its parasitics are in
place. On that database the worst clock-tree setup then reads 11.2 ps in
place of 19.8 ps, with the flow's report at 27.6 ps. The rest, 16.4 ps, is
not traced on that run, which kept no database from before the shift-mode
session. On the trial of the fanout limit (run record Fanout limit of 16,
trial to global route) the check read +34.8 ps, the flow's timing after
the shift-mode session +34.79 ps and its report before it +35.02 ps. The flow's report comes before the shift-mode hold session
(``flow/shift_hold.tcl``), which adds its hold buffers and legalizes the
placement again, while the check times the database after it. The worst
path is an input path, ``host_tdata[207]`` through three hold buffers of the
functional repair to an ingress entry register. The clock-tree stage now
reports the functional setup and hold after the shift-mode session as the
check times them (``build/flow/cts_after_shift.log``). The figures in the
table above are of the present timing session, with the constraints read
again; those of the stage check in run 5d4b8d0 itself were -20.7 ps and
13.3 ps at the clock tree and 21.9 ps and 37.8 ps at the global route, and
the margins came out the same both ways. The worst clock-tree hold change, +62.9 ps, is again at a
dispatcher transport register. A timing session of each database with the
fast corner alone (``4_cts.odb`` on placement estimates, the final database on
the sign-off extraction) put the data paths of the worst of them, from the
ingress register to the transport register, 22 to 30 ps slower at the clock
tree than at sign-off, and their clock arrivals 11 to 23 ps later. The worst
global-route setup changes are again at ingress register inputs; on the 200
worst setup endpoints of sign-off the global route put both clock arrivals
about 40 ps later and the data 14 ps earlier than sign-off (Present fit, run
5d4b8d0).

The margins before those were measured on run 2839966, whose stages
estimated with the fit of 6368343.

.. list-table::
   :header-rows: 1

   * - stage
     - check
     - planned (ps)
     - change to sign-off, 6368343, mean and worst (ps)
     - margin from 6368343 (ps)
     - stage worst slack, a01a42c (ps)
     - stage worst slack, 2839966 (ps)
     - change to sign-off, 2839966, mean and worst (ps)
     - margin from 2839966 (ps)
   * - placement
     - setup
     - 100
     - -6.6, +363.7 on 342 endpoints
     - 365
     - -21.8, missed
     - -21.8, missed
     - -15.4, +202.1 on 240 endpoints
     - 205
   * - placement
     - hold
     - not repaired
     - -25.5, +80.6 on 399 endpoints
     - not repaired
     - -19.3
     - -19.3
     - -12.5, +124.2 on 393 endpoints
     - not repaired
   * - clock-tree synthesis
     - setup
     - 45
     - -209.1, +28.7 on 332 endpoints
     - 30
     - 27.3, missed
     - 24.5, missed
     - +4.4, +31.6 on 237 endpoints
     - 35
   * - clock-tree synthesis
     - hold
     - 20
     - +3.1, +40.0 on 350 endpoints
     - 40
     - 13.0, missed
     - 16.9, missed
     - +14.4, +64.8 on 397 endpoints
     - 65
   * - global routing
     - setup
     - 15
     - -30.3, +3.2 on 246 endpoints
     - 15
     - 22.7, met
     - 10.3, missed
     - +4.5, +25.6 on 228 endpoints
     - 30
   * - global routing
     - hold
     - 10
     - 0.0, +20.3 on 318 endpoints
     - 25
     - 19.5, missed
     - 25.0, met
     - +4.1, +36.8 on 363 endpoints
     - 40

The placement setup figure comes from input-port paths on both runs. On run
2839966 the 20 endpoints that lost more than 100 ps after placement all start
at ``cmd_rsp_ready`` or ``parity_tready``. They had 132 to 217 ps of slack at
placement and 7 to 32 ps at sign-off, since the port budgets move to the mean
clock arrival at the clock tree and hold repair adds delay cells there. On run
6368343, 60 of the 61 such endpoints started at an input port. No placement
meets a 205 ps margin, so ``make stage-margin-check`` fails at placement until
these paths lose less.

On run 5d4b8d0 the worst placement change, +383.0 ps, is at
``host_port.entries[1].entry_register.lanes[6].value[223]``, an ingress entry
register fed from ``host_tdata[207]``. On the ``4_cts.odb`` of the run of
0e2bdc3 the same input path is the clock tree's worst setup path (11.2 ps):
between the port and the register it holds three HB4xp67 hold buffers of the
clock-tree stage's functional repair and an HB3xp67 in place of the input
buffer, 387 ps at SS and 154 ps at FF, and the last of them drives two loads.
That register's own hold slack there is 130.6 ps at FF. The placement margin
therefore measures the hold delay that the clock-tree repair puts on input
paths under its 65 ps margin, not an estimate that placement could improve.

Scan inputs (SI) are repaired in the shift mode to a planned 10 ps. Their
functional-mode check is described under Scan flop timing checks. Their worst
hold change was +45.4 ps at the clock tree and +29.9 ps at global routing on
run 6368343, where they set the worst hold changes of both stages, and +8.8
and +13.1 ps on the 16 scan inputs among the worst endpoints of run 2839966.
The worst global-route setup changes of run 2839966 are ingress register
inputs launched from the ``gc_port`` read pointer.

The worst clock-tree hold changes of run 2839966 are at the inputs of
dispatcher transport registers that still had 20 to 35 ps of hold slack at
sign-off, so the 65 ps margin is set by endpoints that never came near a
miss. The endpoints within a few picoseconds of zero at sign-off lost about
40 ps, the margin then in force. Because the margin is applied to every
endpoint, the clock-tree stage of a run of a24c10d repaired 15,545 endpoints
under 65 ps and placed 26,030 hold buffers, against 14,927 under the 40 ps
margin.

Run e2f4137 (flow of 47106f4, with the fit and margins of 6368343) measured
the old fit a third time: M2 +25.9%, M3 +17.2%, M4 -11.9%, M5 -21.0%, M6
-0.0% and M7 -30.4%, with the 200 worst setup slacks +0.9 ps apart on
average and 11 of 228 over 15 ps. Its stages gave placement setup -21.8 ps,
clock-tree setup 26.1 ps and hold 14.4 ps, and global-route setup 21.7 ps
and hold 26.1 ps.

Main has changed the clock tree since run 2839966, and the present fit
raises the trunk's estimate at the clock tree, so the clock-tree figures and
the placement figure, which depends on the clock arrivals at the port
registers, may not carry over. The global-route figures change with the
fitted parasitics.

Re-measuring on a routed run
----------------------------

A block re-measures the figures on its own routed run, with the checkout that
made the run, since the stage timing must estimate as that run did:

1. ``make correlation-check`` writes the global-route and routed lengths of
   each net to ``build/physchecks/correlation``.
2. ``scripts/tech_measure.tcl`` with ``MEASURE=vias`` on the routed database
   counts each net's vias. With ``MEASURE=endpoints`` it times ``3_place.odb``
   (``STAGE_CLOCK_TREE=0``, ``STAGE_PARASITICS=placement``), ``4_cts.odb``
   (``1``, ``placement``) and ``5_1_grt.odb`` (``1``, ``global_route``).
   ``scripts/signoff_endpoints.py`` takes the sign-off side from the sign-off
   timing's own tables, as the worst functional-mode slack of each endpoint
   at SS and FF, and fails on a table that is missing, unparsed or unfinished.
3. ``MEASURE=global_route`` repeats the global route of ``5_1_grt.odb`` with
   the run's adjustments, given as a ``layer,adjustment`` file in
   ``ADJUSTMENTS``, and the run's ``set_routing_layers`` arguments in
   ``ROUTING_LAYERS``. The repeat is made on a copy whose clock nets below the
   trunk are typed as signals by ``clock_nets_demote`` of
   ``flow/clock_nets.tcl``, as the flow has them while it routes, because
   ``5_1_grt.odb`` holds them as clock nets again. It is recorded beside the
   run's own global route and does not enter the fit; ``tech_setup.py`` stops
   when the recorded repeat used other adjustments than the run's.
4. ``tech_setup.py --measure`` writes ``tests/fixtures/layer_correlation.csv``
   and ``tests/fixtures/stage_degradation.csv``, and ``make tech`` and ``make
   tech-check`` follow.

For run 5d4b8d0, with the lengths written by ``scripts/wire_layers.tcl`` as
``make correlation-check`` writes them::

   python3 scripts/signoff_endpoints.py build/signoff/full/timing signoff.csv
   python3 scripts/tech_setup.py --measure --run "5d4b8d0 (...)" \
     --global-lengths global_lengths.csv --routed-lengths routed_lengths.csv \
     --vias vias.csv --spef build/signoff/full/parasitics/SS.spef \
     --adjustments run_adjustments.csv --trial-adjustments run_adjustments.csv \
     --trial-base trial_run.csv --trial trial_run.csv \
     --endpoints placement=placement.csv --endpoints cts=cts.csv \
     --endpoints global_route=global_route.csv --signoff-endpoints signoff.csv

The fit is then measured by ``make correlation-check`` and ``make
stage-margin-check`` on the next full run, never on the run it was fitted to.
``tests/cases/correlation_m5_high.spef``, the correlation check's bad input,
holds 102% of the estimate in ``rc.csv`` on every layer but M5 (120%). It is
written by ``scripts/correlation_case.py`` in ``make tech``, and ``make
tech-check`` fails when it differs from a fresh generation.

Constraints
-----------

``flow/constraints/func.sdc`` and ``flow/constraints/shift.sdc`` hold the two
modes, in ps and fF. The flow reads ``func.sdc`` and sources it again after the
clock tree with ``::clock_tree_built`` set, when the port budgets move from the
clock to the register nearest the mean clock arrival. A study can move the
period with ``CLK_PERIOD_PS``.

.. list-table::
   :header-rows: 1

   * - item
     - func
     - shift
   * - ``clk``
     - 937 ps
     - 10,000 ps
   * - ``apb_pclk``
     - 10,000 ps, asynchronous to ``clk``
     - 10,000 ps, timed with ``clk``
   * - ``scan_en``, ``test_mode``
     - held at 0
     - held at 1
   * - port budgets, in and out
     - ``host_`` 420, ``gc_`` 470, ``parity_`` 380, ``cmd_`` 330, ``apb_`` 4,000
       against ``apb_pclk``, ``scan_`` 40% of the period
     - every port 4,000 (``apb_`` and ``apb_presetn`` against ``apb_pclk``)
   * - uncertainty
     - setup 30, hold 8
     - setup 30, hold 8
   * - derates
     - 5% early and late on cells and nets, 10% on the fakeram delays and checks
     - as func

Every input is driven by BUFx2_ASAP7_75t_L and every output loads 10 fF.
In func mode the two clocks are never grouped or cut. Each path between them
is bounded by ``set_max_delay -ignore_clock_latency`` of one ``clk`` period and
has its hold check removed:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - from
     - to
     - scheme
   * - ``apb_pclk``
     - ``request_cell`` first stage
     - four-phase request, two-flop synchronizer
   * - request address and write holding registers
     - ``clk``
     - held stable from an ``apb_pclk`` period before the request until the acknowledge
   * - ``clk``
     - ``acknowledge_cell`` and ``core_ready_cell`` first stages
     - acknowledge and reset state, two-flop synchronizers
   * - response data and error registers
     - ``apb_pclk``
     - held stable from before the acknowledge until the next request
   * - ``rst_n``, ``apb_presetn``
     - every endpoint
     - asynchronous assertion, release through ``reset_sync``
   * - the other clock
     - scan inputs of a domain, once chains cross through a lockup latch
     - held unselected by ``scan_en``

In shift mode the tester drives both clock pins from one source, so the
clocks are timed together and no exception is needed. OpenSTA passes no rising
edge through a clock gate whose test enable is held at 1, so the ``shift``
constraints hold the scan flops' SE pins rather than the ``scan_en`` port
(Shift mode and the clock gates).

Floorplan and scan targets
--------------------------

``scripts/check_floorplan.tcl`` holds a placed database and the flow's
settings to the specification's floorplan and scan targets. It prints one line
for each check and exits non-zero if any check fails or cannot run. ``make
floorplan-check`` runs it on the flow's globally placed database, and ``make
floorplan-check-selftest`` makes a copy with one bank turned to R0 and
``host_tdata[0]`` moved to the north edge, and passes only when the check
catches both.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - check
     - limit
     - reason
   * - utilization
     - every instance, macros included, over the core area, 46% to 56%
     - the floorplan starts at 48%. Two points below allow an outline rounded up
       to the row, site and macro grid. Eight points above, 6,000 um2 of the
       planned 75,000 um2 core, allow scan replacement, taps, tie cells and
       placement repair. Beyond that the cell estimate of 7,000 to 8,000 um2
       has failed and the outline must follow the synthesis again
   * - core aspect
     - width over height within 2% of 1.2
     - rounding to 0.054 um sites and 0.270 um rows moves the ratio by under 0.2%
   * - channel halo
     - keep-out on the pin side of each bank and FIFO macro at most 2 um plus one
       site, taken as the larger of the instance halo and the gap to the nearest row
     - the pair channels hold two slices and all the macro pins
   * - core edge
     - each macro flush with the core edge (under one site or one row) or at
       least 14 um from it
     - shorter rows get no tap cell
   * - orientation
     - in each pair the left macro MY with pins east and the right macro R0 with
       pins west, NUM_BANKS/2 bank pairs and two FIFO pairs
     - pins face the shared channel
   * - pin sides
     - ``host_`` and ``gc_`` west, ``parity_`` north, ``cmd_``, ``apb_``,
       ``scan_``, ``test_mode`` and the resets south from x 0 to 65 um, ``clk``
       on the south or west edge within 10 um of the south-west corner, each
       pin within 0.5 um of its edge
     - the plan's data flow, and the clock beside the controller's clock tile
   * - routing layers
     - ``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER`` within M1 to M7, no
       signal pin or wire on M8 or M9, supply straps on both
     - the specification's layer use
   * - scan
     - 16 chains from ``scan_in[i]`` to ``scan_out[i]`` through every scan flop
       once, none ending on a synchronizer's first stage, and no flop outside
       scan but the reset synchronizers
     - full scan with 16 chains

The chains are traced through the netlist, across buffers, inverters and
lockup latches. Before stitching the check reports the chains as missing, and
fails on that only when ``SCAN_CHAINS_REQUIRED=1``.

Scan flop timing checks
-----------------------

The scan flops SDFHx1 to SDFHx4 of the LVT and SLVT libraries, at SS and FF,
give D, SI and SE each a setup and a hold check against CLK three times: twice
with a condition on the other inputs and once without one. The SI checks hold
when ``D*SE`` and ``!D*SE``, the D checks when ``!SE*SI`` and ``!SE*!SI``. In
all 192 constraint tables of these cells the unconditional check is, entry by
entry, the larger of its two conditional ones, so it is the shift check on SI
and the functional check on D, applied whatever ``scan_en`` is.

OpenSTA, in ``sta`` and in ``openroad``, disables a conditional check whose
condition is false under the constants of ``set_case_analysis``, and keeps the
unconditional one. This was timed on two SDFHx1_ASAP7_75t_L flops at FF, the
first driving the second's SI directly and its D through a BUFx2, with the
scan enable from a port:

.. list-table::
   :header-rows: 1

   * - ``scan_en``
     - hold slack at SI (ps)
     - hold slack at D (ps)
     - checks left at SI
     - checks left at D
   * - not set
     - 24.21
     - 36.38
     - all three
     - all three
   * - held at 0
     - 24.21
     - 36.38
     - unconditional
     - all three
   * - held at 1
     - 24.21
     - 36.46
     - all three
     - unconditional

So with ``scan_en`` held at 0 the hold and setup checks on SI are still made,
with the shift-mode values, and with ``scan_en`` held at 1 those on D are still
made, with the functional values. ``report_edges`` shows the conditional SI arcs
as disabled by the constant and the unconditional one as active. The worst
functional hold endpoints at sign-off of run 6368343 are SI pins (-2.9 ps at
FF), and so are the worst hold changes in Margins. Setting
``sta_cond_default_arcs_enabled`` to 0 removes the unconditional checks, but
with them the unconditional CLK to QN arc, after which no path is timed at
all, so it is no remedy. ``signoff help timing`` states that each mode is timed
from the committed constraints in an openroad session and lists no handling of
conditional checks. It was not tested there, but the same timer gives the same
result, so a functional-mode hold check on SI stays in sign-off unless the
constraints remove it.

The constraints remove them where the flop does not select the input. The
cell's function is ``QN = !(SE ? SI : D)``, from its Liberty. In the ``func``
mode ``scan_en`` is held at 0, and the gate netlist takes every scan flop's SE
from ``scan_en`` alone (the flow's scan replacement ties no SE elsewhere), so
QN does not depend on SI and no value or timing of SI can reach a register;
the hold check at SI is dropped there. In the ``shift`` mode ``scan_en`` is 1
and the same holds for D. Both exceptions are ``set_false_path -hold`` from
the registers to the one input, so the checks from the ports stay, and each
input is still checked for hold in the mode that selects it. The case where
``scan_en`` changes is the ``func`` timing of the capture edge, which keeps D.

Shift mode and the clock gates
------------------------------

The ``shift`` constraints hold ``scan_en`` at 1 on each scan flop's SE pin
rather than on the port. OpenSTA 3.1.0 drops the rising arc from CLK to GCLK
of ``ICGx4`` when the gate's test enable is held at 1, so with the case on the
port every flop behind the 480 gates had no active edge in ``shift``, and
sign-off's shift figures covered the ungated flops only (design review T3).
The flow's own shift sessions moved the case to the SE pins from the first
trial of the trunk; the committed constraints now do the same, so sign-off
times the gated flops in ``shift`` and times ``scan_en`` from the port to the
gates' enables within the port budget of 4 ns of 10 ns.

On the run of 31cddd0, whose sign-off read the constraints with the case on
the port (shift setup +1,377.7 ps at SS), a session with the case on the SE
pins, on its routed database and sign-off extraction, timed all 16,632 scan
inputs and read the worst setup at SS 170.9 ps short, at
``banks[7].slice.write_register.lanes[6].gate.gate/SE``, and the worst hold at
FF +5.5 ps. With the constraints of 383c4e4, ``signoff run --only slack`` on
the database of that run's second ECO failed setup in ``shift`` at SS by
177.3 ps on the same path, 9 of 37,412 endpoints, and passed shift hold at
every corner. The cause is the ``scan_en`` net itself (Specification, Test and
scan).
