# Barnaul-PDE

Barnaul-PDE is the parity-delta engine of an SSD controller. It keeps the XOR
parity of the open superblock stripes for up to four placement handles. Page
data from the host-write path and from garbage collection arrives on two
256-bit AXI4-Stream inputs and is XORed, beat by beat, into page-sized
accumulator slots interleaved across eight 256 x 256 SRAM banks. A closed
slot is read out, cleared and sent through a FIFO of four 64 x 256 SRAMs to a
256-bit AXI4-Stream parity output. A 64-bit command port opens, closes and
releases slots, and an APB port gives status and error counters. The block is
one flat level on ASAP7, timed at 937 ps (1.067 GHz) at the SS corner, built
with OpenROAD-flow-scripts.

![routed block](runs/final.png)

![clock nets of the designed trunk](runs/clock.png)

The first picture is the routed block of the run of 0e2bdc3 without its
supply grid: eight banks in four facing pairs, the FIFO row along the north
edge, and the ingress and control logic in the west strip. The second is the
clock nets of the same run: the trunk on M6 and M7 from the south-west pin up
the west strip, along the middle channel and into the channels.

## Status

The block is not signed off. The sign-off command gives SIGNOFF PASS, and
three of the project's own checks miss, each in the pending list: `clk`
insertion (419.8 ps in 1.0, 398.0 ps on the run of 31cddd0, against
350 ps), the slack part of the correlation and the stage margins (below).
`make signoff` on a clean clone of 0e2bdc3 in an
empty build folder with an empty HOME gave `SIGNOFF PASS parity_delta_engine:
28 passed` (not applicable: lock, frozen, antenna, rebuilt, levels, faults),
and `signoff run --release` on the same database gave SIGNOFF PASS too. A
session stop came during the detailed route; the clone was brought to
c2f5057, which changes only documents, the run record and the pending list,
and `make signoff` resumed in the same checkout, keeping every stage up to the
global route by its content stamp (run record Clean run of 0e2bdc3 with the
fit of 5d4b8d0). It is release 1.0 (doc/release_notes.rst). Setup is +23.2 ps
at SS, hold +13.5 ps (functional) and +4.3 ps (shift) at FF, the clock pin
slew 31.0 ps at TT, and no pin is over a slew or capacitance limit. The table
below gives that run's figures unless a row names another.

The latest full sign-off is the run of 31cddd0 (fanout limit of 16 for
repair), whose ECO ran a second time at 5e7a55c with the SRAM clock trim's
count of unrouted nets: `SIGNOFF PASS parity_delta_engine: 28 passed`, setup
+20.7 ps at SS, hold +17.9 ps (functional) and +5.45 ps (shift) at FF,
84,888 placed cells (run record Clean run of 31cddd0 with the fanout limit).
Its own clock check puts the twelve SRAM clocks at 13.3 to 17.6 ps early,
inside the specification's 10 to 20 ps, so of the own checks only `clk`
insertion (398.0 ps against 350 ps), the slack part of the correlation and
the stage margins stay open, each named in the pending list.

That run showed a fault that sign-off could not see. The `shift` constraints
held `scan_en` at 1 on the port, which in the timer stops the rising edge at
every clock gate, so sign-off timed the shift mode of the ungated flops only.
With the fanout limit, placement had strung `scan_en` along 80 buffers in
series, and the latest clock gate enable was 170.9 ps short at SS; with
main's `shift` constraints, `signoff run --only slack` on the database of the
second ECO fails shift setup at SS by 177.3 ps on that path. Main now
gives `scan_en` a buffer tree of its own after global placement and holds the
scan flops' SE pins in the `shift` constraints instead of the port
(Specification, Test and scan; design review S1 to S4). A clean run of
3a69260 with both reached the global route with +50.68 ps setup and
+25.47 ps hold, no overflow and 84,634 cells, and `scan_en` reached the
latest gate enable 648 ps after the port on placement parasitics. Its
detailed route finished with no violation, and the ECO's shift round read the
shift setup at SS as +1,397.0 ps on the routed extraction, against -171.6 ps
on the run of 31cddd0 (run record Clean run of 3a69260 with the scan_en
tree). Its ECO route round, final stage and sign-off have not yet run. CI on a clean clone of 383c4e4 with an empty HOME passed its
six steps in 44 minutes; the later commits change only documents, run
records and the pending list.

| target (the specification's) | measured (run of 0e2bdc3 unless named) | state |
|---|---|---|
| ingress rate at least 34.0 GB/s | 34.152 GB/s (bench workload run) | met |
| patching rate at least 17.0 GB/s | 17.076 GB/s (bench patch run) | met |
| main clock 937 ps at SS with 5% OCV, 30 ps setup uncertainty | +23.2 ps at SS in func; +50.38 ps at global route | met |
| hold at FF, 8 ps uncertainty | func +13.5 ps, shift +4.3 ps at FF, after the hold ECO (the block routed again from the guides) | met |
| about 48,000 placed cells, at most 96,000 | 51,868 synthesized, 83,940 placed (fill, decap and taps left out); about 26,000 of them are hold buffers of the clock-tree stage, whose 65 ps margin left 15,576 endpoints to repair | within the limit, 75% above the estimate |
| rectangle 1.2:1, starting utilization 48%, die 78,000 to 80,000 um2 | core 303.3 x 254.3 um (1.19:1), die 79,559.7 um2, 47.6% at synthesis, 54.6% routed | met |
| pin sides, macro orientation, keep-outs, routing layers | `make layer-check` passes on the routed block | met |
| 16 scan chains | 16 chains, shift simulation passes on the final netlist (1,110 shift cycles) | met |
| no control output unknown after reset | four-state simulation passes on the final netlist | met |
| SLVT at most 25% of cells | 5.33% | met |
| clock insertion at most 350 ps, skew at most 80 ps | `clk` 419.8 ps and 37.9 ps (398.0 ps and 43.8 ps on the run of 31cddd0), `apb_pclk` 311.2 ps and 46.8 ps, on the sign-off extraction; insertion missed by four attempts (run records Designed clock trunk, Lane gates driving their flops, Clean run of 47106f4 with the hold ECO), the trunk to the taps alone 224 to 270 ps | insertion missed, skew met |
| SRAM clock 10 to 20 ps early against its own bank or the FIFO | 9.4 to 25.4 ps in 1.0; 13.3 to 17.6 ps on the run of 31cddd0 with its ECO at 5e7a55c (own clock check on the sign-off extraction) | met on the latest run, missed in 1.0 |
| static IR drop at most 2.5% per rail | 1.01% at 111.4 mW (SRAM power estimated) | met |
| signals on M1 to M7, M8 and M9 power | no signal wire above M7 | met |
| global route against extraction, 5% per layer and 15 ps | with the fit of run 5d4b8d0: M2 to M7 within 1.0%; 36 of 250 endpoints over 15 ps, worst +64.8 ps; 22 of 228 on the run of 31cddd0, eight of them through hold buffers that the ECO added after the global route | capacitance met, slack missed |
| every stage meets its margin | with the margins of run 5d4b8d0: placement setup -21.8 ps against 385, clock tree 11.2 ps setup against 60 and 15.7 ps hold against 65, global route 51.3 ps setup against 50 and 24.6 ps hold against 25 | missed |
| testbench coverage 90% lines and branches | 100% lines, 99.03% branches | met |
| mutants 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20, survivor 98 as before | met |

Closed so far: the specification, the Interface and the review tables, the
two Murphi models (`make model`, both pass), the reference model, the RTL at
full size with its testbench (twelve runs, all passing), the scheduling test
at 6, 8 and 10 banks, the constraints of both modes, placement within the
floorplan, routing with no router violations, DRC and LVS, equivalence,
crossings, gate-level simulation, IR drop, setup and hold in both modes,
clock skew, the port register window and clock pin slew, the SRAM clock
offsets (on the latest run), slew and capacitance limits, the hand-off views with their model check, the
sign-off command's verdict (SIGNOFF PASS), and the self-tests of the
project's own checks. The block is not signed off while the own checks below
miss.

Open, with what is known of each:

- Clock insertion: the latest `clk` flop is at 419.8 ps against 350 ps in
  1.0 and 398.0 ps on the run of 31cddd0. The trunk from the pin to the taps
  takes 224 to 270 ps, and four attempts have missed it. The trees below the
  taps (design review M2) are unchanged.
- `scan_en` in shift: main's tree and `shift` constraints have reached the
  ECO in a clean run (above); that run's sign-off, with `scan_en` timed to
  the clock gates' enables, is not yet run. The
  scan flops' own SE pins are held in every mode, so the change of
  `scan_en` between shift and capture is not timed (design review S2, with
  the capture mode of T4).
- Correlation, slack part: on the run of 0e2bdc3 the seven worst endpoints
  end behind one net of 68 loads whose routed delay to its far loads the
  global route puts 53 ps short (Technology, Fit of run 5d4b8d0). Over all
  nets, the estimate is 5.1 to 36.9 ps short on average above 16 loads and
  within 1 ps below, hence the fanout limit of 16 (Technology, Fanout
  limit). On the run of 31cddd0, 22 endpoints are over 15 ps; the worst
  eight pass through hold buffers that the ECO's shift round added after the
  global route, so there the check compares two netlists, and the other 14
  read -26.8 to +47.6 ps.
- Stage margins: the placement setup margin (385 ps) is the hold delay that
  the clock-tree repair puts on input paths under its 65 ps hold margin (387
  ps at SS on the worst of them); no placement meets it. The clock-tree
  margins come from a few endpoints whose placement estimate differs from the
  extraction by up to 63 ps. The check read the clock-tree database of the
  run of 0e2bdc3 16.4 ps lower in setup than the flow's report, after the
  reference-register fix (Technology, Margins); that rest is not traced. On
  the run of 31cddd0 the clock-tree stage's timing after its shift-mode
  session (+34.79 ps) is 0.2 ps under its report before it, and the check
  read +34.8 ps on the trial's database, whose stage figures that run repeats
  (run record Fanout limit of 16, trial to global route).
- Placed cells: about 26,000 hold buffers come from the clock-tree stage's
  65 ps margin.
- One mutant survives in the control draw: bit 1 of bank 6's clearing
  counter inverted. It only reorders the clearing writes within groups of
  four, so no port or register can show it.

## Tools

The project needs the installed tools and nothing else: the sign-off command
`signoff`, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
OpenROAD, Yosys, Verilator, Icarus Verilog, Python 3 with pytest, and Rumur
(Debian package `rumur`) for the Murphi models. Only a `signoff` verdict of SIGNOFF PASS counts as
signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs (`.ci/run` installs what it needs, then calls it) |
| `make model` | the two Murphi models, outside CI (a few minutes) |
| `make model-test` | the reference model's tests |
| `make bench-local` | the testbench runs, built as sign-off builds them |
| `make schedule` | the bank scheduling test at 6, 8 and 10 banks |
| `make tech` | regenerates `tech/` from the installed kit |
| `make synth floorplan global-place place cts global-route route final` | the physical flow stages, each redone only when its inputs change |
| `make floorplan-check` | holds the placed design to the floorplan and scan targets |
| `make signoff` | rebuilds everything to GDS and the hand-off views, then runs `signoff` and the own checks |
| `make own-checks` | the own checks: scan shift, reset X check, clock, utilization, layers, correlation, stage margins (each has a `-selftest` target) |
| `make correlation-fanout` | a measurement, not a check: each net's worst wire delay to its loads at the global route against the sign-off extraction, by load count (Technology, Fanout limit) |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, the constraints of both modes, a manifest and the model check (`make handoff-selftest` shows the checks failing on bad input) |
| `make eco` | hold and slew repair on the routed block, a stage of `make signoff`: a repair round for each mode (slew in the functional one), then, if a cell changed, a full detailed route from the guides and a timing round for each mode |

`make ci` runs the reference model's tests, the technology set-up check,
`signoff run --only lock,design,bench,coverage,mutants`, the flow through global
placement with its checks, `signoff run --early` on the placed database and
the floorplan check. `build/` is kept out of the repository.

## Documents

- doc/specification.rst: the design as a reference manual.
- doc/interface.rst: ports, fields, commands, registers and the outcome of
  colliding requests.
- doc/design_review.rst: review findings and the tests that cover them.
- doc/model_check.rst: the Murphi models and what they found.
- doc/technology.rst: the technology set-up, correlation and margin tables, and the scan flop checks.
- doc/integration.rst: what chip integration needs: pins, supplies, clocks, port windows, resets, scan and the models.
- doc/release_notes.rst: what release 1.0 contains and what is open in it.
- runs/: the run table and a record of each run that decided something.
