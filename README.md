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

The picture is the routed block without its supply grid: eight banks in four
facing pairs, the FIFO row along the north edge, and the ingress and control
logic in the west strip.

## Status

The design is not signed off. `make signoff` has rebuilt it from a clean
checkout to GDS and the hand-off views, and `signoff` has judged every check
in both modes: with the landed bench, the verdict on that database is SIGNOFF
OPEN, 23 checks passed and drc, slack, clocks and electrical open. Each miss
stands in signoff/pending with its figure.

The figures below come from that run on commit 6368343 (run record Second
sign-off run), and from the own checks on the same files. The bench, coverage
and mutant figures come from the CI run on a clean checkout of 4d88037 with an
empty HOME, which passed all six of its steps in 26 minutes beside another
sign-off run. The RTL was frozen at 917f012 and
changed once since, at 25cce7c, for a case from the second review of the plan
(design review S2).

| target (the specification's) | measured | state |
|---|---|---|
| ingress rate at least 34.0 GB/s | 34.152 GB/s (bench workload run) | met |
| patching rate at least 17.0 GB/s | 17.076 GB/s (bench patch run) | met |
| main clock 937 ps at SS with 5% OCV, 30 ps setup uncertainty | setup +5.4 ps at SS in func, +1.36 ns in shift | met |
| hold at FF, 8 ps uncertainty | -2.9 ps at FF in func (1 endpoint), -111.9 ps at SS in shift (77 endpoints) | missed |
| about 48,000 placed cells, at most 96,000 | 51,868 synthesized, 73,354 placed after repair | met |
| rectangle 1.2:1, starting utilization 48% | core 303.3 x 254.3 um (1.19:1), 47.6% at synthesis, 53.5% routed | met |
| pin sides, macro orientation, keep-outs, routing layers | `make layer-check` passes on the routed block | met |
| 16 scan chains | 16 chains of 1,032 to 1,040 flops, shift simulation passes on the final netlist | met |
| no control output unknown after reset | four-state simulation passes on the final netlist | met |
| SLVT at most 25% of cells | 1.27% | met |
| clock insertion at most 350 ps, skew at most 80 ps | 540.8 ps and 126.4 ps at SS on the sign-off extraction | missed |
| static IR drop at most 2.5% per rail | 1.18% (8.3 mV) at 110.1 mW | met |
| signals on M1 to M7, M8 and M9 power | no signal wire above M7 | met |
| global route against extraction, 5% per layer and 15 ps | M2 +85.6%, M3 +10.6%, M7 -21.2%; worst slack difference 62.5 ps | missed |
| every stage meets its margin | placement, clock tree and global route miss | missed |
| testbench coverage 90% lines and branches | 100% lines, 99.03% branches | met |
| mutants 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20 | met |

Closed so far: the specification, the Interface and the review tables, the
two Murphi models (`make model`, both pass), the reference model, the RTL at
full size with its testbench (twelve runs, all passing), the scheduling test
at 6, 8 and 10 banks, the constraints of both modes, placement within the
floorplan, routing with no router violations, GDS and hand-off views, and the
project's own checks with their self-tests. Of the sign-off command's checks,
design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, lvs, power, ir, parasitics,
corners, sdc, constrained, exceptions and goals pass; antenna is not
applicable, since the kit has no antenna rules.

Open, with what is known of each:

- Shift hold: the APB registers are clocked about 214 ps ahead of the `clk`
  registers at SS, and shift times the two trees together. Hold buffers on
  the crossing paths were partly removed again by functional setup repair,
  since the same pins carry `clk` paths. `flow/balance_clocks.tcl` now delays
  the APB tree to the `clk` tree's mean arrival after the tree is built. Run
  through the clock-tree stage, it took the shift hold before repair from
  -224.3 ps to -58.2 ps (run record Clock tree through the gates). It has not
  yet run in a full flow.
- Clocks: port skew 63.4 ps against 46.85 ps at SS, clock slew 180.7 ps
  against 60 ps at TT on 187 clock pins, and insertion and skew over the
  specification's limits. The tree builder places its root buffer at the
  centroid of the sinks, about 180 ps from the pin, and the gates add their
  own delay and subtree to the gated lanes. The designed trunk of the plan is
  not built (review findings L3, L4 and C2).
- Electrical: 15 pins over the 320 ps slew limit at SS, the worst at 363.6 ps.
- DRC: 2 M5.W.3 markers at the south edge, at (3.18, 0.00) and (3.18, 0.19),
  not yet traced.
- Functional hold: one scan input at -2.9 ps at FF. `make eco`, a hold repair
  on the routed block, has been written, but its one trial was stopped by the
  memory limit while another detailed route ran.
- Stage margins and correlation: the placement, clock-tree and global-route
  stages miss their margins, and global-route capacitance on M2 is 85.6% above
  the extraction.
- The SRAM clocks run 24.5 to 75.0 ps ahead of the flops of their own bank
  slice or FIFO, against the 10 to 20 ps of the plan (review findings L5 and
  C3).
- Hold repair put 13,434 buffers into the scan chains. Ordering the chains by
  clock branch would remove most of them.
- `make signoff` ran in two parts: global routing of fc44831 did not clear its
  overflow, and after the fix the same checkout redid global routing onward,
  the earlier stages kept by content. A clean run is estimated at 2 hours
  40 minutes. The bench checks of that run judged a bench from before the
  discard rule and failed; a second `signoff run` on the same database with
  the bench of 4d88037 passed them, gate-level simulation included.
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
| `make handoff` | GDS, abstract LEF, Liberty for each corner, netlist, SPEF and the constraints of both modes |
| `make eco` | hold repair on the routed block (written, not yet run to the end) |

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
- doc/technology.rst: the technology set-up and stage margins.
- runs/: the run table and a record of each run that decided something.
