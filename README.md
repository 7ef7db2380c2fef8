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

The first picture is the routed block of 6368343 without its supply grid:
eight banks in four facing pairs, the FIFO row along the north edge, and the
ingress and control logic in the west strip. The second is the clock nets of
the routed run of 279e8ef: the trunk from the south-west pin up the west strip,
along the middle channel and into the channels.

## Status

The design is not signed off. The latest sign-off verdict is that of the run
of 6368343 (run record Second sign-off run): SIGNOFF OPEN, 23 checks passed,
drc, slack, clocks and electrical open, each miss in signoff/pending with its
figure. Since then the clock tree, the scan chains, the hold exceptions of the
scan flops, the technology set-up, slew repair, the `clk` pin, the hold ECO
and the hand-off views have changed; a clean `make signoff` of 279e8ef was
started with them; it routed with no router violations, and the session
stopped while its hold ECO ran, so the figures below marked 6368343 are still
the latest sign-off's. CI on a clean clone
of 0cbc23b with an empty HOME passed its six steps in 33 minutes, beside that
run's detailed routing.

| target (the specification's) | measured | state |
|---|---|---|
| ingress rate at least 34.0 GB/s | 34.152 GB/s (bench workload run) | met |
| patching rate at least 17.0 GB/s | 17.076 GB/s (bench patch run) | met |
| main clock 937 ps at SS with 5% OCV, 30 ps setup uncertainty | setup +5.4 ps at SS in func, +1.36 ns in shift (6368343) | met |
| hold at FF, 8 ps uncertainty | -2.9 ps at FF in func on a scan input, -111.9 ps at SS in shift on data inputs (6368343); neither check is made any more where the flop does not select the input | missed |
| about 48,000 placed cells, at most 96,000 | 51,868 synthesized, 73,354 placed after repair (6368343), 13,434 of them hold buffers in the scan chains, which the chains ordered by leaf avoid: 25 buffers in the shift session at 279e8ef | open |
| rectangle 1.2:1, starting utilization 48%, die 78,000 to 80,000 um2 | core 303.3 x 254.3 um (1.19:1), die 79,559.7 um2, 47.6% at synthesis, 53.5% routed (6368343) | met |
| pin sides, macro orientation, keep-outs, routing layers | `make layer-check` passes on the routed block (6368343) | met |
| 16 scan chains | 16 chains, shift simulation passes on the final netlist (6368343); chains now ordered by clock leaf, 115 to 129 changes of leaf each | met |
| no control output unknown after reset | four-state simulation passes on the final netlist (6368343) | met |
| SLVT at most 25% of cells | 1.27% (6368343); the clock network is now SLVT | met |
| clock insertion at most 350 ps, skew at most 80 ps | 540.8 ps and 126.4 ps on the sign-off extraction (6368343); with the designed trunk 458.3 ps and 40.0 ps at placement estimates after the clock-tree stage, 478.3 ps and 59.5 ps on the global routes (279e8ef, run record Designed clock trunk) | missed |
| static IR drop at most 2.5% per rail | 1.18% (8.3 mV) at 110.1 mW (6368343) | met |
| signals on M1 to M7, M8 and M9 power | no signal wire above M7 (6368343) | met |
| global route against extraction, 5% per layer and 15 ps | M2 +85.6%, M3 +10.6%, M7 -21.2%, worst slack difference 62.5 ps (6368343); RC and router adjustments now fitted to that run, to be measured on the next run | missed |
| every stage meets its margin | margins re-derived from 6368343; on 279e8ef global route meets both (setup 23.2 ps against 15, hold 25.2 against 25), the clock tree misses (27.3 against 30, 20.6 against 40) and placement misses its 365 ps (-21.8 ps) | missed |
| testbench coverage 90% lines and branches | 100% lines, 99.03% branches (CI on 4d88037); coverage passes in the CI run of 0cbc23b | met |
| mutants 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20 (CI on 4d88037); mutants pass in the CI run of 0cbc23b, survivor 98 as before | met |

Closed so far: the specification, the Interface and the review tables, the
two Murphi models (`make model`, both pass), the reference model, the RTL at
full size with its testbench (twelve runs, all passing, with design review
case D3 since 4f10992), the scheduling test at 6, 8 and 10 banks, the
constraints of both modes, placement within the floorplan, routing with no
router violations, GDS and hand-off views with a model check, and the
project's own checks with their self-tests.

Open, with what is known of each:

- Clock insertion: the designed trunk (four buffers from the pin to any of 15
  taps, the tree builder below each tap and gate, pads into a 20 ps window,
  SRAM clocks 15 ps ahead of their writers) meets skew at placement estimates
  but not insertion. At the latest flop of a trial the trunk took 294 ps
  against its budget of 180 ps and the gate's tree 73.5 ps against 45 ps
  (Specification, Insertion budget). The clock range of the global router
  stays M4 to M7, since with the upper tree nets on M6 and M7 its overflow
  did not clear. A pass that balances the clock again on the global routes
  stopped the resizer (EST-0104) and is left out.
- The clean run of 279e8ef has the scan flop hold exceptions of that commit,
  which cut the hold check of 649 input ports as well; 653235e starts them at
  the registers, and its early sign-off is the CI run. The next full run
  signs off that form.
- `make eco` (hold repair on the routed block in each mode, then a functional
  check) is a stage between route and final, but has not yet run to its end:
  its trial stopped at 33.5 GB in detailed routing beside another run.
- Stage margins and correlation are re-derived and fitted from the run of
  6368343 and must be measured on the next full run. The placement setup
  margin of 365 ps comes from input ports whose budgets move at the clock
  tree; it cannot be met as the check stands.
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
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, the constraints of both modes, a manifest and the model check (`make handoff-selftest` shows the checks failing on bad input) |
| `make eco` | hold repair on the routed block, a stage between route and final (not yet run to its end) |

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
- runs/: the run table and a record of each run that decided something.
