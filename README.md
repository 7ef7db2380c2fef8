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

The block is not signed off. The latest run is a clean `make signoff` of
d98975a, in an empty build folder with an empty HOME, with its sign-off and
own checks run again in the same checkout, which was brought to 998ffed
(documents and the pending list only) before the own checks (run record Reset assertion paths: run of
c1fd590 and clean run of d98975a). The sign-off command gave `SIGNOFF FAIL
parity_delta_engine (not signed off): 27 passed; failed: record`: the record
check's three misses are the exceptions' figures (20 exceptions against 18,
34,303 excepted endpoints against 32,506, longest bound 10 ns against
0.937 ns), which the constraint changes below move. `signoff run --only exceptions
--record` on the same database wrote those three figures to
runs/signoff.csv, and a full `signoff run` of the same database with the
renewed record then gave `SIGNOFF PASS parity_delta_engine: 28 passed`
(not applicable: lock, frozen, antenna, rebuilt, levels, faults), with the
same figures. Of the
project's own checks these items miss, each with a row of its own in the
pending list: `clk` insertion (394.1 ps against 350 ps), the slack part of
the correlation (33 of 254 endpoints over 15 ps, worst +134.3 ps) and four
stage margins (placement setup -36.5 ps against 385 ps, clock-tree setup
-54.9 ps against 60 ps and hold 18.6 ps against 65 ps, global-route hold
23.6 ps against 25 ps). Scan shift, the reset X check, utilization, layers,
the rest of the clock check and the correlation's capacitance part pass.
The table below gives that run's figures unless a row names another.

That run is the first sign-off of three changes since the run of 31cddd0:

- `scan_en` has a buffer tree of its own after global placement, and the
  `shift` constraints hold the scan flops' SE pins instead of the port, so
  sign-off times `scan_en` to the clock gates' enables (Specification, Test
  and scan). On the run of 31cddd0 the latest gate enable was 170.9 ps short
  at SS behind an 80-deep buffer chain, which sign-off did not see.
- The `func` constraints enable the timer's preset and clear arcs, so the
  assertion of `rst_n` through the reset synchronizers to `host_tready`,
  `gc_tready`, `cmd_ready`, `parity_tvalid` and `cmd_rsp_valid` is timed
  within 937 ps less each port's output delay, and that of `apb_presetn` to
  `apb_pready` within 6,000 ps (Specification, Constraints; Integration,
  Timing budget); before, these paths were not timed anywhere. The longest,
  `rst_n` to `parity_tvalid`, reads 458.2 ps against 557 ps at SS. The
  `shift` constraints leave the synchronizers' removal check unjudged, since
  nothing reads them while `test_mode` is 1: on the run of c1fd590 a hold
  buffer for that check on `rst_n` left the assertion path 71.4 ps short
  after the ECO.
- `make own-checks` judges each check item by item: a check that misses is
  open only when it ran to its end and each missed item has a row of its
  own in the pending list, and `make own-checks-selftest` shows five bad
  cases failing that the gating before passed.

Release 1.0 is c2f5057, whose figures come from the run of 0e2bdc3
(doc/release_notes.rst). It is not signed off either: the sign-off command
gave SIGNOFF PASS, and `clk` insertion (419.8 ps), the SRAM clock offsets
(9.4 to 25.4 ps), the slack part of the correlation and the stage margins
missed. CI on a clean clone of 998ffed, which holds all code of the run of
d98975a, with an empty HOME passed its seven steps in 25 minutes; the later
commits change only documents, run records and the record of sign-off's
figures.

| target (the specification's) | measured (clean run of d98975a unless named) | state |
|---|---|---|
| ingress rate at least 34.0 GB/s | 34.152 GB/s (bench workload run) | met |
| patching rate at least 17.0 GB/s | 17.076 GB/s (bench patch run) | met |
| main clock 937 ps at SS with 5% OCV, 30 ps setup uncertainty | +26.8 ps at SS in func; +50.03 ps at global route | met |
| hold at FF, 8 ps uncertainty | func +12.3 ps, shift +6.1 ps at FF, after the hold ECO (the block routed again from the guides) | met |
| about 48,000 placed cells, at most 96,000 | 51,868 synthesized, 84,801 placed (fill, decap and taps left out); 55,346 before the clock-tree stage and 84,720 after it, 24,909 of them hold buffers under its 65 ps margin, which left 15,335 endpoints to repair | within the limit, 77% above the estimate |
| rectangle 1.2:1, starting utilization 48%, die 78,000 to 80,000 um2 | core 303.3 x 254.3 um (1.19:1), die 79,559.7 um2, 47.58% at synthesis, 54.64% routed | met |
| pin sides, macro orientation, keep-outs, routing layers | `make layer-check` passes on the routed block | met |
| 16 scan chains | 16 chains, shift simulation passes on the final netlist (1,109 shift cycles) | met |
| no control output unknown after reset | four-state simulation passes on the final netlist | met |
| SLVT at most 25% of cells | 5.20% | met |
| clock insertion at most 350 ps, skew at most 80 ps | `clk` 394.1 ps and 46.8 ps, `apb_pclk` 306.8 ps and 41.8 ps, on the sign-off extraction (419.8 ps for `clk` in 1.0); insertion missed by four attempts (run records Designed clock trunk, Lane gates driving their flops, Clean run of 47106f4 with the hold ECO), the trunk to the taps alone 224 to 270 ps | insertion missed, skew met |
| SRAM clock 10 to 20 ps early against its own bank or the FIFO | 11.8 to 17.2 ps (own clock check on the sign-off extraction); 9.4 to 25.4 ps in 1.0 | met, missed in 1.0 |
| static IR drop at most 2.5% per rail | 1.01% at 110.96 mW (SRAM power estimated) | met |
| signals on M1 to M7, M8 and M9 power | no signal wire above M7 | met |
| global route against extraction, 5% per layer and 15 ps | M2 to M7 within 2.8%; 33 of 254 endpoints over 15 ps, worst +134.3 ps at `gc_port` entry registers (36 of 250 in 1.0, worst +64.8 ps) | capacitance met, slack missed |
| every stage meets its margin | with the margins of run 5d4b8d0: placement setup -36.5 ps against 385, clock tree -54.9 ps setup against 60 and 18.6 ps hold against 65, global route 50.8 ps setup against 50 and 23.6 ps hold against 25 | missed |
| testbench coverage 90% lines and branches | 100% lines, 99.03% branches | met |
| mutants 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20, survivor 98 as before | met |

Closed so far: the specification, the Interface and the review tables, the
two Murphi models (`make model`, both pass), the reference model, the RTL at
full size with its testbench (twelve runs, all passing), the scheduling test
at 6, 8 and 10 banks, the constraints of both modes, placement within the
floorplan, routing with no router violations, DRC and LVS, equivalence,
crossings, gate-level simulation, IR drop, setup and hold in both modes,
clock skew, the port register window and clock pin slew, the SRAM clock
offsets, slew and capacitance limits, the hand-off views with their model
check, and the self-tests of the project's own checks. The block is not
signed off while the own checks below miss.

Open, with what is known of each:

- Clock insertion: the latest `clk` flop is at 394.1 ps against 350 ps
  (419.8 ps in 1.0). The trunk from the pin to the taps takes 224 to 270 ps,
  and four attempts have missed it. The trees below the taps (design review
  M2) are unchanged.
- Correlation, slack part: 33 of 254 endpoints over 15 ps. The four worst,
  `gc_port` entry registers at +127.2 to +134.3 ps, are the pattern that on
  the run of 31cddd0 ran through hold buffers that the ECO's shift round
  added after the global route, so there the check compares two netlists;
  not traced on this run. On the run of 0e2bdc3 the worst ended behind one
  net of 68 loads whose routed delay the global route put 53 ps short, hence
  the fanout limit of 16 (Technology, Fanout limit).
- Stage margins: the placement setup margin (385 ps) is the hold delay that
  the clock-tree repair puts on input paths under its 65 ps hold margin; no
  placement meets it, and since c1fd590 the worst placed path is the
  `rst_n` assertion to `parity_tvalid` (-36.5 ps on ideal clocks), which the
  later stages repair. The clock-tree check reads the database after the
  stage's shift-mode session (-54.9 ps at one scan flop, against +23.29 ps
  in the flow's report before that session); the clock-tree margins come
  from a few endpoints whose placement estimate differs from the extraction
  by up to 63 ps.
- `scan_en` between shift and capture: the scan flops' own SE pins are held
  in every mode, so the change of `scan_en` between shift and capture is not
  timed (design review S2, with the capture mode of T4).
- Placed cells: the clock-tree stage adds 29,374 cells, 24,909 of them hold
  buffers under its 65 ps margin.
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
| `make own-checks` | the own checks: scan shift, reset X check, clock, utilization, layers, correlation, stage margins (each has a `-selftest` target); a check that misses counts as open only when it ran to its end and each missed item has its own row in signoff/pending (`make own-checks-selftest` replays written logs against that gating) |
| `make correlation-fanout` | a measurement, not a check: each net's worst wire delay to its loads at the global route against the sign-off extraction, by load count (Technology, Fanout limit) |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, the constraints of both modes, a manifest and the model check (`make handoff-selftest` shows the checks failing on bad input) |
| `make eco` | hold and slew repair on the routed block, a stage of `make signoff`: a repair round for each mode (slew in the functional one), then, if a cell changed, a full detailed route from the guides and a timing round for each mode |

`make ci` runs the reference model's tests, the technology set-up check,
the own checks' gating self-test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global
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
