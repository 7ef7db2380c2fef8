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

The first picture is the routed block of run 5d4b8d0 without its supply
grid: eight banks in four facing pairs, the FIFO row along the north edge,
and the ingress and control logic in the west strip. The second is the clock
nets of the same run: the trunk on M6 and M7 from the south-west pin up the
west strip, along the middle channel and into the channels.

## Status

The design is not signed off. Its figures come from run 5d4b8d0: `make
signoff` on a clean clone in an empty build folder with an empty HOME, with
synthesis to the global route at a24c10d, the detailed route at a336543 and
the ECO, final stage, hand-off views and sign-off at 5d4b8d0, each resume in
the same checkout after a session stop, with unchanged stage inputs (run
record Clean run of a24c10d with the slew ECO). Every check of sign-off
passes on that database: setup +7.2 ps at SS, hold +34.5 ps (functional) and
+3.7 ps (shift) at FF, clock pin slew 32.6 ps at TT, and no pin over a slew or
capacitance limit. The run's verdict was SIGNOFF FAIL on two items that the
run itself settled: the pending row for the electrical class, under which
nothing failed any more, and the record figures of cell area and wire length,
which grew 9% and 2% with the clock-tree hold buffers. The row was removed,
and `signoff run --only placement,routing,electrical --record` on the same
database passed electrical (13 of 13) and renewed those figures. A whole
sign-off run with the corrected list was not made. Of the own checks, `clk`
insertion (426.8 ps against 350 ps), correlation and the stage margins miss.
Release 1.0 (run a01a42c) is described in doc/release_notes.rst.

Main has changed since that run in one way that no full run has yet shown:
the technology set-up was fitted again on run 5d4b8d0 (Technology, Present
fit, run 5d4b8d0). The fit of run 2839966 missed the correlation on M2, M4 to
M7 there, because the detailed router follows the global router's layer
assignment; the new fit keeps the run's layer adjustments and sets each
layer's resistance and capacitance per micron of global route. The stage
margins are now setup 385, 60 and 50 ps and hold 65 and 25 ps (Technology,
Margins). CI on a clean clone of a336543 with an empty HOME passed its six
steps in 58 minutes. On the landed head, whose CI steps differ from a336543
only in the technology set-up, `make tech-check`, `make model-test`, the
floorplan check and `signoff run --early` (lock, placement, sdc, constrained
and exceptions pass) were run on the global placement of a clean run of
0e2bdc3; the whole CI was not run on it, because that run's detailed route
had the machine's memory.

| target (the specification's) | measured (run 5d4b8d0 unless named) | state |
|---|---|---|
| ingress rate at least 34.0 GB/s | 34.152 GB/s (bench workload run) | met |
| patching rate at least 17.0 GB/s | 17.076 GB/s (bench patch run) | met |
| main clock 937 ps at SS with 5% OCV, 30 ps setup uncertainty | +7.2 ps at SS in func; +30.18 ps at global route | met |
| hold at FF, 8 ps uncertainty | func +34.5 ps, shift +3.7 ps at FF, after the hold ECO (12 buffers in the shift round, the block routed again from the guides) | met |
| about 48,000 placed cells, at most 96,000 | 51,868 synthesized, 84,201 placed (fill, decap and taps left out); about 26,000 of them are hold buffers of the clock-tree stage, whose 65 ps margin left 15,545 endpoints to repair (73,115 placed under the 40 ps margin of run e2f4137) | open |
| rectangle 1.2:1, starting utilization 48%, die 78,000 to 80,000 um2 | core 303.3 x 254.3 um (1.19:1), die 79,559.7 um2, 47.6% at synthesis, 54.6% routed | met |
| pin sides, macro orientation, keep-outs, routing layers | `make layer-check` passes on the routed block | met |
| 16 scan chains | 16 chains, 16,632 scan flops, shift simulation passes on the final netlist | met |
| no control output unknown after reset | four-state simulation passes on the final netlist | met |
| SLVT at most 25% of cells | 5.30% | met |
| clock insertion at most 350 ps, skew at most 80 ps | `clk` 426.8 ps and 43.2 ps, `apb_pclk` 292.7 ps and 39.9 ps, on the sign-off extraction; insertion missed by four attempts (run records Designed clock trunk, Lane gates driving their flops, Clean run of 47106f4 with the hold ECO), the trunk to the taps alone 224 to 270 ps | insertion missed, skew met |
| static IR drop at most 2.5% per rail | 1.01% at 111.6 mW (SRAM power estimated) | met |
| signals on M1 to M7, M8 and M9 power | no signal wire above M7 | met |
| global route against extraction, 5% per layer and 15 ps | with the fit of run 2839966: M2 +25.6%, M3 +4.0%, M4 -8.2%, M5 -9.7%, M6 -6.1%, M7 +24.8%; 40 of 243 endpoints over 15 ps, worst +49.1 ps; fitted again on run 5d4b8d0, not yet measured | missed |
| every stage meets its margin | with the margins of run 2839966: placement setup -21.8 ps against 205, clock tree -20.7 ps setup against 35 and 13.3 ps hold against 65, global route 21.9 ps setup against 30 and 37.8 ps hold against 40; margins derived again on run 5d4b8d0, not yet measured | missed |
| testbench coverage 90% lines and branches | 100% lines, 99.03% branches | met |
| mutants 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20, survivor 98 as before | met |

Closed so far: the specification, the Interface and the review tables, the
two Murphi models (`make model`, both pass), the reference model, the RTL at
full size with its testbench (twelve runs, all passing), the scheduling test
at 6, 8 and 10 banks, the constraints of both modes, placement within the
floorplan, routing with no router violations, DRC and LVS, equivalence,
crossings, gate-level simulation, IR drop, setup and hold in both modes
after the hold ECO, clock skew, the port register window and clock pin
slew, slew and capacitance limits (the ECO's slew repair, run 5d4b8d0), the
hand-off views with their model check, and the project's own checks with
their self-tests.

Open, with what is known of each:

- No whole sign-off run has yet judged a database with the present pending
  list and record: on run 5d4b8d0 the checks that failed did so only on the
  stale electrical row and on the record figures, both settled by a partial
  run on the same database.
- Clock insertion: the latest `clk` flop is at 426.8 ps against 350 ps.
  The trunk from the pin to the taps takes 224 to 270 ps. The SRAM clocks
  are 9.3 to 33.5 ps early against the flops of their own hierarchy, the
  four FIFO SRAMs 32.4 to 33.5 ps, against the 10 to 20 ps of the
  specification; every SRAM input meets setup and hold at sign-off. The SRAM
  clock chains read their own delay inconsistently during the flow (design
  review M3), and the trees below the taps (M2) are unchanged.
- Correlation and stage margins miss as the table gives, against the fit
  and the margins of run 2839966. Both were derived again from run 5d4b8d0
  and wait for the next full run. The placement setup margin (385 ps) is the
  hold delay that the clock-tree repair puts on input paths under its 65 ps
  hold margin (387 ps at SS on the worst of them); no placement meets it.
  The stage check read the clock-tree and global-route databases of run
  5d4b8d0 32 and 8 ps lower in setup than the flow's stage reports. Part of
  that is traced (Technology, Margins): the check chose the port budgets'
  reference register before its parasitics were in place, and now reads the
  constraints again after them; on the run of 0e2bdc3 that moved the
  clock-tree figure by 8.6 ps, and 16.4 ps of difference is left, not traced.
- Placed cells: about 26,000 hold buffers come from the clock-tree stage's
  65 ps margin, which run 5d4b8d0 measured again (62.9 ps, at the inputs of
  dispatcher transport registers whose data paths the placement estimate
  times 22 to 30 ps slower than the extraction).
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
