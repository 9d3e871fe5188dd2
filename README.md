# spiht_enc

`spiht_enc` is the bit-plane-parallel SPIHT encoder of an airborne camera
compressor. It takes three-level 9/7 wavelet coefficients, 8 per cycle, from
the wavelet neighbor at its west edge, codes every bit plane of a strip at once
in one lane per plane, and sends the planes, most significant first and behind
a length header, to the downlink framer at its east edge. Configuration is on
AXI4-Lite. It is one flat ASAP7 block for 1.0 GHz at SS (0.63 V, 100 C), with 14
lanes, about 45,000 standard cells and 20 SRAMs.

![Routed layout of run 18](runs/r18_route.png)

The documents are in `doc/`: the specification, the interface (ports and
registers), the integration notes and the design review.

## Status

The RTL is frozen at commit `fed5e55`, its last logic change, and the
outline is fixed at RTL freeze: core 289.44 x 193.05 um, die 291.60 x 195.21
um (56,923 um2). The block is one flat level, so its own timing is the flat
timing.

The SRAMs have a typical view only (tt, 0.7 V, 25 C), which every corner
reads. The constraints give them 10% on their delays and on their setup and
hold checks, in both modes (commit `7aebae9`; OpenSTA scales a hold check by
the early factor, so both checks carry 1.10). Figures that rest on those
views are marked *estimate*: the slack of any path that starts or ends at an
SRAM, the SRAMs' clock pin arrivals, which carry the view's pin load, and
the power and static IR drop, which take the SRAMs' power from it.

**Base revision.** Run 18 (`runs/r18_margin.rst`) rebuilt the block from an
empty build folder on a fresh clone: the flow of commit `912321c`, which is
release 1.0's with the repeatable mirroring pass, under the constraints of
commit `7aebae9`, through three passes of the repair on the routed
database (repair stage of commit `124cf24`, third pass of commit
`ea9ca0e`). `signoff run signoff/spiht_enc.toml -j 8 --record` on its
database gave **SIGNOFF PASS** (28 passed; frozen, antenna, rebuilt,
levels, faults and record not applicable), and `signoff run
signoff/spiht_enc.toml -j 8 --release` after it gave **SIGNOFF PASS** (29
passed; the record compared). Every own check passes except
`check-clock`, which fails on the specification's clock tree budgets and
the clk and aclk balance, both standing in `signoff/pending`. The base rows
of the table below come from run 18, whose database the files of commit
`ea9ca0e` build.

**ECO revision.** Run 19 (`runs/r19_eco.rst`) made the ECO on run 18's
database with the ECO stage of commit `0b0547c`, 387 cells disturbed
against the specification's 400. `make signoff-eco SIGNOFF_FLAGS="-j 8
--record"` gave **SIGNOFF PASS** (29 passed; antenna, rebuilt, levels,
faults and record not applicable) for `signoff run
signoff/spiht_enc_eco.toml`, and every own check passes except
`check-clock`, as in the base. `signoff run signoff/spiht_enc_eco.toml -j 8
--release` after it gave **SIGNOFF PASS** (30 passed; the record
compared). The ECO rows of the table below come from run 19, whose database
the files of commit `0b0547c` build.

The hand-off views in `handoff/spiht_enc/` and `handoff/spiht_enc_eco/`
are run 18's and run 19's (Release, below).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, `func` and `shift`, SS, TT and FF, extracted | WNS >= 0 | worst +15.2 ps at SS in `func` (`stall` to an SRAM's `addr_in`, estimate); +143.9 ps TT, +205.0 ps FF (`out_ready` to the output stage's clock gate); +380.0 ps at SS in `shift` | run 18, signoff `slack` |
| Hold, both modes, every corner | >= 0 | worst +5.4 ps at FF (an SRAM's `wd_in`, estimate); +12.1 ps SS, +11.4 ps TT in `func` (record emit registers), same in `shift` | run 18, signoff `slack` |
| Slew, capacitance, fanout | Liberty and SDC | pass | run 18, signoff `electrical` |
| Clock pin slew at TT | at most 60 ps | 45.8 ps | run 18, signoff `clocks` |
| Port-register skew | within 5% or 30 ps | pass, 31.2 ps spread (clk, SS) | run 18, signoff `clocks` |
| clk register skew, SS and FF | 120 and 90 ps | 309.5 and 180.4 ps (fail) | run 18, `make check-clock` |
| clk mean register insertion, SS and FF | 450 and 300 ps | 457.9 ps (fail) and 283.8 ps | run 18, `make check-clock` |
| SRAM clock pin from the register mean | 75 ps | 65.2 ps SS, 56.0 ps FF, estimate | run 18, `make check-clock` |
| clk and aclk insertion at port registers | within 20 ps | -22.9 ps at SS (fail), -9.5 ps at FF | run 18, `make check-clock` |
| Static IR drop | at most 3% per rail | VDD 1.03%, VSS 1.09%, estimate | run 18, signoff `ir` |
| Power on the workload | reported | 195.8 mW (174.5 mW in SRAMs) at TT, estimate | run 18, signoff `power` |
| DRC, LVS, routing | clean | pass: 0 router violations, 0 opens or shorts, 0 deck violations (the deck ran on 120 of the die's 600 windows) | run 18, signoff `drc`, `lvs`, `routing` |
| Gate-level bench, equivalence | pass | 24 of 24 runs, equal to synthesis | run 18, signoff `gatesim`, `equiv` |
| Final netlist against RTL | equal | equal (6 of 6 items) | run 18, signoff `rtl` |
| No block wire on M7 | none | none; reserved tracks empty | run 18, `make check-m7` |
| Setup with the top's wires on every reserved M7 track | >= 0 | +15.3 ps at SS in `func` (+0.1 ps, estimate), +142.7 ps at TT (-1.2 ps); hold +11.4 ps at SS (-0.7 ps), +5.4 ps at FF (estimate); no endpoint newly fails | run 18, `make m7-study` |
| Throughput, sustained | 8.0 coefficients per cycle | 8.000 | bench `workload` (signoff `bench_coefficients_per_cycle`) |
| Coefficient-to-packer latency | at most 8 cycles | 7 cycles, every lane and slot | `make check-latency` |
| Restructured packer against the reference, port trace | cycle-exact | equal on `workload` and `full`, in both revisions | `make check-trace`, `make check-trace-eco` |
| Control outputs after reset, four-state | no X | none unknown | `make check-xprop` |
| Scan shift through the 8 chains | every chain | every chain shifts on the routed netlist | run 18, `make check-scan` |
| SLVT share | at most 32% of cells | 6.2% of 57,785 cells | run 18, `make check-mix` |
| Utilization, scan netlist | 46%, 3:2 | 48.5% routed; core 289.44 x 193.05 um | run 18, `make check-util` |
| Cells, sign-off count (buffers and ties aside) | within 1.5 x 96,000 | 42,930 | run 18, signoff `size` |
| Coverage, lines and branches | 90% | 99.8% and 99.7% | signoff `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | signoff `mutants`, run 18 |
| Mutants, ECO revision | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | run 19, signoff `mutants` |
| ECO disturbance | at most 400 cells | 387: 369 added, 10 resized, 8 moved | run 19 on run 18's base, `8_eco_cells.txt`, `make -C flow check-eco-cells` |
| ECO setup, both modes, every corner | WNS >= 0 | worst +14.1 ps at SS in `func` (lane 10 `seg_done` through the patch to lane 1 `seg_bits[13]`); +143.5 ps TT, +204.4 ps FF (`out_ready` to the output stage's clock gate); +380.6 ps at SS in `shift` | run 19, signoff `slack` |
| ECO hold, both modes, every corner | >= 0 | worst +3.5 ps at FF (a record's `start[92]` to `next_start[4]`); +15.8 ps SS, +13.3 ps TT | run 19, signoff `slack` |
| ECO routing, DRC, LVS, IR drop | clean, 3% | pass; VDD 1.03%, VSS 1.09% (estimate) | run 19, signoff `routing`, `drc`, `lvs`, `ir` |
| ECO power on the workload | reported | 195.8 mW (174.5 mW in SRAMs) at TT, estimate | run 19, signoff `power` |
| ECO coefficient-to-packer latency | at most 8 cycles | 7 cycles, every lane and slot, on `workload` and `full` (stall never high; a lane buffer full for 5,875 cycles of `full`) | run 19, `make check-latency-eco` |
| ECO scan, SLVT share, utilization | as the base | 11,352 scan flops, every chain shifts; SLVT 6.3% of 58,154 cells; 48.53% | run 19, `make check-scan`, `check-mix`, `check-util` |
| ECO clock tree against the budgets | as the base | register skew 322.7 ps SS, 186.7 ps FF; mean insertion 460.3 ps SS; clk and aclk -20.3 ps at SS (fail, as the base); SRAM clock pins within 63.0 ps of the register mean (estimate) | run 19, `make check-clock` |

### Open items

- The clock tree misses the specification's budgets on the extracted
  database: clk register skew 309.5 ps at SS and 180.4 ps at FF against
  120 and 90 ps, and mean insertion 457.9 ps at SS against 450 (run 18).
  Run 17 found the cause on release 1.0's tree, which run 18's flow builds
  (`runs/r17_clock_route.rst`): routed among the signals, the tree's nets
  that cross the plane-buffer SRAM columns detour by up to 60 um, which the
  M5 estimate that builds the tree cannot see. Run 10's a2 tree with its
  clock nets routed first passed the tree budgets on run 17's placement,
  routed and extracted by the flow, but it was not built, repaired and
  signed off from start to end; it stays in the study targets of
  `flow/cts_study.mk`, and the production flow that built it is commit
  `0706040`.
- clk and aclk differ by 22.9 ps at SS at the port registers (limit 20,
  run 18). The repair stage trims the aclk chain on the all-register means,
  which sit about 20 ps from the port-register means.
- The ECO stage runs each detailed route in an OpenROAD process of its own
  and, when the router stops with DRT-1231, starts the next attempt from
  the stage's own database with the nets around the pin stripped (commit
  `00d9d09`, run 16). It also strips, before each route, the nets on the
  M2-barred pins of unchanged cells within 0.5 um of a changed cell. In
  run 19 its three routes each took one attempt and met no DRT-1231
  (519, 129 and 5 nets stripped).
- The ECO disturbance is 387 on run 18's base (393 on run 11's and 400,
  the specification's limit itself, on run 15's). The stage counts the
  disturbance before every route and stops above the limit, and a round
  repairs hold and setup only where they miss, but it does not shape its
  repair to stay under the limit: run 19's first attempt, which repaired
  everything in every round, stopped at 417 cells.
- The ECO revision's worst hold slack is +3.5 ps at FF on a register
  path, under the stage's hold margin of 4 ps: the stage repairs hold only
  when it misses.
- The detailed placement's mirroring now repeats on one input (run 17), but
  two whole builds of one commit have not been compared.
- The repair stage times the nets that it creates without parasitics, so
  each pass can miss what the one before it changed; run 18 needed three
  passes. Extracting the changed nets within the stage would make one pass
  enough.
- The repair stage and the final stage's timing report read the
  constraints before the extracted parasitics, so the port budgets take a
  reference register (`at_mean_arrival`) chosen from latencies without
  wires. On run 18's final database, a session in that order with both
  corners loaded took a register 82 ps later than the mean clock arrival
  at SS and read the `out_ready` path at -55.2 ps, as the flow's final
  report did; with the parasitics read first, as sign-off reads them, the
  same session read +15.2 ps, sign-off's figure (`runs/r19_eco.rst`). The
  repair stage's port buffer step moved `out_ready`'s buffer on such a
  figure in run 18. The ECO stage and the hand-off's interface slack read
  the parasitics first (commit `00e976e`). The base's stages are left as
  run 18 ran them, since a change to them rebuilds the base.
- The reserved-track study grounds the coupling capacitance, so crosstalk
  from the top's buses is not analysed.
- One mutant survives: an open-position mask bit that `make check-mask`
  proves equivalent; sign-off's own prover gives up on it.
- In the ECO revision, mutant 104 (`tree_sequencer.sv`, `return_valid`
  stuck at 1) survives. With the stall held low, as the ECO top holds it,
  and `scan_en` free, `make check-return-valid` proves that the sequencer's
  outputs do not change with it, both from registers at 0 and from any
  independent start state of each copy once a reset is asserted. The
  coefficient and significance outputs are compared only while `issue_valid`
  is high, because they have no reset. Without a reset nothing is proven,
  and scan shift and capture are not modelled. The proof takes about 12
  minutes, so it is not part of `make test`.
- The stage runner hashes the RTL files' absolute paths with the inputs'
  content, so a second checkout that shares a build folder sees every stage
  as changed, and `make -n` runs the stages whose recipes call `$(MAKE)`
  (cts and final): in run 18 a dry run from a second checkout restamped
  those two stages (`runs/r18_margin.rst`).
- The tree stage's log reports fewer hold buffers than its database holds:
  the installed resizer sets its counter to zero whenever it backs out a
  buffer (run 17). Hold cells are counted from the databases in the run
  records.

## Tools

The project needs the installed `signoff` command (1.6d), which is its
sign-off, and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD,
Verilator, Icarus Verilog, SymbiYosys, KLayout and Python 3.11 with NumPy and
pytest.

## Release

Release 1.1 holds run 18's base and run 19's ECO revision, each with its
release sign-off under the SRAM check margin; its hand-off views are those
in `handoff/`. Release 1.0 holds both revisions signed off before the SRAM
checks had their margin, and its hand-off views are those of commit
`a1853a2`. `doc/release_notes.rst` gives the databases, commits and figures
of each.

## Test

```
make test
```

This is what continuous integration runs (`.ci/run`). It runs:

- the model tests and the check that the generated cases are current,
- `signoff run signoff/spiht_enc.toml --only lock,design,bench,coverage,mutants`,
- the checks that the bench's cases and port timing references are current,
  the bench in the ECO revision on the patched RTL (`make tb-eco`), and the
  check that the ECO design description is generated from the current files
  (`make check-eco-design`, with its self-test),
- the packer trace comparison in both revisions, the latency check in both
  revisions with its self-test (`make check-latency-selftest`), the
  four-state reset check, the open-position mask proof and the packer
  assertions,
- the flow through placement with its floorplan check (`make ci-place`),
  `signoff run --early` on the placed database, the cell-mix check, the
  feed-point check, the scan shift on the placed netlist, the placed
  utilization and the floorplan stack self-test.

## Sign-off

```
make signoff
```

This rebuilds the block from a clean checkout to its GDS and through three
passes of the repair on the routed database (flow stages synth, floorplan,
place, cts, grt, route, fill, final, repair, repair-final, repair2,
repair2-final, repair3 and repair3-final), runs `signoff run signoff/spiht_enc.toml --out
build/signoff/full` on the repaired database, and
then the project's own checks on it: `check-scan`, `check-mix`, `check-clock`
(clock tree budgets and the clk and aclk balance), `check-util`,
`check-xprop`, `check-trace`, `check-latency`, `check-mask` and
`check-packer`. It runs outside CI. Each flow stage is skipped when the
content of its inputs is unchanged, and each saves its database.

The repair stage (`make repair`, `flow/scripts/repair_routed.tcl`) reads the
final database with its extracted parasitics. It trims the aclk delay chain
by swapping chain buffers to SLVT, buffers the register clock pins whose slew
is over 55 ps at SS and the clock buffer and clock gate inputs over 250 ps,
moves the buffer of any input port with under 20 ps of setup slack to the
row edge nearest its pin, repairs slew, hold and setup, legalizes only the
new, resized and moved cells with a free site on each side, reroutes only
the nets that changed, and retries the detailed route after stripping the
nets around any pin that the router cannot reach, then the whole block.
`make repair-final` writes its GDS and reports. `make repair2` and `make
repair3`, each with its `-final`, run the same stage again on the last
result, with the last pass's new nets extracted.

`make signoff` then runs `make signoff-eco`: the ECO stage on the repaired
database (`make -C flow eco eco-final`, see `eco/README.md`), `signoff run
signoff/spiht_enc_eco.toml --out build/signoff/eco`, and `check-eco-cells`,
`check-scan`, `check-mix`, `check-clock`, `check-util`,
`check-trace-eco` and `check-latency-eco` on the ECO's final database and RTL. `make check-return-valid`
runs the ECO sequencer's proof on its own.

Other targets: `make synth`, `make floorplan`, `make place`, `make report`,
`make check`, `make image`, `make congestion-image`, `make image-final`,
`make power-sources`, `make handoff` (hand-off views, see `handoff/README.md`),
`make clock-slew-study`,
`make check-liberty`, `make check-m7`, `make eco-rtl` and the ECO targets in
`eco/README.md`, and the bench targets in `tb/README.rst`.
