# spiht_enc

`spiht_enc` is the bit-plane-parallel SPIHT encoder of an airborne camera
compressor. It takes three-level 9/7 wavelet coefficients, 8 per cycle, from
the wavelet neighbor at its west edge, codes every bit plane of a strip at once
in one lane per plane, and sends the planes, most significant first and behind
a length header, to the downlink framer at its east edge. Configuration is on
AXI4-Lite. It is one flat ASAP7 block for 1.0 GHz at SS (0.63 V, 100 C), with 14
lanes, about 45,000 standard cells and 20 SRAMs.

![Routed layout of run 9](runs/r09_route.png)

The documents are in `doc/`: the specification, the interface (ports and
registers), the integration notes and the design review.

## Status

The RTL is frozen at commit `fed5e55`, and the outline is fixed at RTL
freeze: core 289.44 x 193.05 um, die 291.60 x 195.21 um (56,923 um2). The
block is one flat level, so its own timing is the flat timing.

Run 9 rebuilt the block from synthesis through two passes of the repair on
the routed database (`make repair2-final`). The whole `signoff run
signoff/spiht_enc.toml` on its database gives **SIGNOFF PASS** (28 checks
passed; frozen, antenna, rebuilt, levels and faults not applicable; record
written). Timing passes in both modes at every corner. The project's own
`make check-clock` fails on the clock tree budgets of the specification and
on the clk and aclk balance, and both stand in `signoff/pending` as own rows.

The figures below come from run 9: the flow scripts and sign-off
configuration of the commit that adds `runs/r09_closure.rst` (the stages up
to the first repair pass ran on commit `c17ba2a`, whose flow differs only in
the repair stage). The runs table and the records in `runs/` give them.
Run 11 rebuilt the block from an empty build folder on the flow scripts of
commit `f0764be` (the base flow unchanged since run 9): its final database
has run 9's SHA-256, and `make signoff-base` on it gave **SIGNOFF PASS**
(`signoff` 1.6d: 29 passed; frozen, antenna, rebuilt, levels and faults not
applicable) with the same figures (`runs/r11_eco.rst`). Run 12 ran
`signoff run signoff/spiht_enc.toml --release` on that database: **SIGNOFF
PASS** (29 passed; the same checks not applicable), so the base revision has
its release sign-off (`runs/r12_eco.rst`, flow scripts of commit `f0764be`,
sign-off configuration of commit `329fbbc`).

Run 14 ran `make signoff-base` on a fresh clone with an empty build folder
(flow of commit `d16abce`, checks and sign-off configuration of commit
`f51cb3a`): **SIGNOFF PASS** (29 passed; the same checks not applicable),
with setup +13.6 ps at SS and hold +5.4 ps at FF, and every own check passing
but `check-clock`, as on run 9's database. Its database is not run 9's,
because the detailed placement's mirroring step flipped one cell more, and
a rerun of that step on the same input gave run 9's placement again. A
rebuild is thus expected to sign off but not to be bit-identical. The
release and the figures below stay those of run 9's database
(`runs/r14_clean.rst`).

Run 16 ran `make signoff-base` on run 15's clean-clone database (flow of
commit `518d8bd`): **SIGNOFF PASS** (29 passed), with run 14's figures
(setup +13.6 ps at SS, hold +5.4 ps at FF), and every own check passing but
`check-clock` (`runs/r16_eco.rst`).

Run 17 rebuilt the base from an empty build folder on a new machine (flow
of commit `1bce57d`) up to its first repair pass, with run 9's figures at
every stage it ran, and measured where the routed clock tree departs from
the estimate that built it (`runs/r17_clock_route.rst`). Since then the flow
on main differs from release 1.0's in the detailed placement's mirroring,
the clock tree, the routing of the clock nets ahead of the signals, the
repair's aclk trim and the ECO stage's checks before each route. It has not
been run from start to end, so no figure in the table below comes from it.
Release 1.0 is rebuilt from its own commits (`doc/release_notes.rst`).

The ECO revision `spiht_enc_eco` is signed off. Run 13's ECO stage (commit
`168a4f4`) patched and routed run 11's database with a disturbance of 393
cells (limit 400), and `signoff run signoff/spiht_enc_eco.toml --record` on
its final database gave **SIGNOFF PASS** (29 passed; antenna, rebuilt,
levels, faults and record not applicable), and `signoff run
signoff/spiht_enc_eco.toml --release` after it gave **SIGNOFF PASS** (30
passed), so the ECO revision has its release sign-off (`runs/r13_eco.rst`,
sign-off configuration of commit `97429c1`). The ECO rows of the table below
come from those runs.

Run 16 ran the ECO stage of commit `65b5a53` on run 15's clean-clone base
and `make signoff-eco` on the result: **SIGNOFF PASS** (30 passed; antenna,
rebuilt, levels and faults not applicable), with setup +13.2 ps at SS, hold
+1.0 ps at FF and a disturbance of 400 cells, and every own check passing
but `check-clock`. Both revisions thus also sign off from a clean clone
(`runs/r16_eco.rst`); the release stays on runs 11 and 13. Release 1.0 holds both
revisions (`doc/release_notes.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, `func` and `shift`, SS, TT and FF, extracted | WNS >= 0 | worst +5.4 ps at SS in `func`; +137.0 ps TT, +198.6 ps FF; +383.8 ps at SS in `shift` | run 9, signoff `slack` |
| Hold, both modes, every corner | >= 0 | worst +5.0 ps (FF); +11.7 ps SS, +9.1 ps TT in `func`, same in `shift` | run 9, signoff `slack` |
| Slew, capacitance, fanout | Liberty and SDC | pass | run 9, signoff `electrical` |
| Clock pin slew at TT | at most 60 ps | 48.4 ps | run 9, signoff `clocks` |
| Port-register skew | within 5% or 30 ps | pass, 52.9 ps spread | run 9, signoff `clocks` |
| clk register skew, SS and FF | 120 and 90 ps | 230.0 and 141.6 ps (fail) | run 9, `make check-clock` |
| clk mean register insertion, SS and FF | 450 and 300 ps | 421.1 and 261.7 ps | run 9, `make check-clock` |
| SRAM clock pin from the register mean | 75 ps | 90.4 ps SS, 80.5 ps FF (fail) | run 9, `make check-clock` |
| clk and aclk insertion at port registers | within 20 ps | -22.1 ps at SS (fail), -7.9 ps at FF | run 9, `make check-clock` |
| Static IR drop | at most 3% per rail | VDD 0.95%, VSS 1.01% | run 9, signoff `ir` |
| Power on the workload | reported | 195.5 mW (174.5 mW in SRAMs) at TT | run 9, signoff `power` |
| DRC, LVS, routing | clean | pass: 0 router violations, 0 opens or shorts, 0 deck violations (the deck ran on 120 of the die's 600 windows) | run 9, signoff `drc`, `lvs`, `routing` |
| Gate-level bench, equivalence | pass | 24 of 24 runs, equal to synthesis | run 9, signoff `gatesim`, `equiv` |
| Final netlist against RTL | equal | equal (6 of 6 items) | run 9, signoff `rtl` |
| No block wire on M7 | none | none; reserved tracks empty | run 9 and run 11's database, `make check-m7` |
| Setup with the top's wires on every reserved M7 track | >= 0 | +2.0 ps at SS in `func` (-3.4 ps), hold +5.3 ps (FF); no endpoint newly fails | run 12 on run 11's database, `make m7-study` |
| Throughput, sustained | 8.0 coefficients per cycle | 8.000 | bench `workload` (signoff `bench_coefficients_per_cycle`) |
| Coefficient-to-packer latency | at most 8 cycles | 7 cycles, every lane and slot | `make check-latency` |
| Restructured packer against the reference, port trace | cycle-exact | equal on `workload` and `full`, in both revisions | `make check-trace`, `make check-trace-eco` |
| Control outputs after reset, four-state | no X | none unknown | `make check-xprop` |
| Scan shift through the 8 chains | every chain | every chain shifts on the routed netlist | run 9, `make check-scan` |
| SLVT share | at most 32% of cells | 6.6% of 54,121 cells | run 9, `make check-mix` |
| Utilization, scan netlist | 46%, 3:2 | 46.0% at the floorplan, 48.3% routed; core 289.44 x 193.05 um | run 9, `make check-util` |
| Cells, sign-off count (buffers and ties aside) | within 1.5 x 96,000 | 42,930 | run 9, signoff `size` |
| Coverage, lines and branches | 90% | 99.8% and 99.7% | signoff `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | signoff `mutants`, run 11 |
| Mutants, ECO revision | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `signoff run signoff/spiht_enc_eco.toml --only lock,design,bench,coverage,mutants`, commit `97429c1` |
| ECO disturbance | at most 400 cells | 393: 364 added, 17 resized, 12 moved | run 13, `8_eco_cells.txt`, `make -C flow check-eco-cells` |
| ECO setup, both modes, every corner | WNS >= 0 | worst +1.9 ps at SS in `func` (the base's `out_ready` path); +134.8 ps TT, +198.6 ps FF | run 13, signoff `slack` |
| ECO hold | >= 0 | +5.1 ps FF, +12.5 ps SS, +9.9 ps TT | run 13, signoff `slack` |
| ECO routing, DRC, LVS, IR drop | clean, 3% | pass; VDD 0.95%, VSS 1.01% | run 13, signoff `routing`, `drc`, `lvs`, `ir` |
| ECO coefficient-to-packer latency | at most 8 cycles | 7 cycles, every lane and slot, on `workload` and `full` (stall never high; a lane buffer full for 5,875 cycles of `full`) | `make check-latency-eco`, commit `7b51559` |
| ECO clock tree against the budgets | as the base | register skew 246.5 ps SS, 141.6 ps FF; clk and aclk -22.0 ps at SS (fail, as the base) | run 13, `make check-clock` |

### Open items

- The clock tree misses the specification's budgets on the extracted
  database: register skew 230 ps at SS against 120, and the SRAM clock pins
  up to 90 ps from the register mean against 75 (run 9). Run 17 found the
  cause (`runs/r17_clock_route.rst`): routed among the signals, the tree's
  nets that cross the plane-buffer SRAM columns detour by up to 60 um, which
  the M5 estimate that builds the tree cannot see. Routed alone, the same
  tree stays within 20 ps of its estimate. The global route estimate tracks
  the extracted skew within 17 ps at SS and 1 ps at FF. The flow on main now
  builds run 10's a2 tree (memory branch feed, gated-branch balance, lockup
  latch in its leaf) and routes the clock nets before the signals
  (`flow/scripts/clock_first.tcl`). On run 17's placement that combination,
  routed and extracted by the flow, passes `make check-clock`'s tree budgets
  (skew 70.1 ps at SS and 45.8 ps at FF, SRAM offset 22.4 ps) and misses only
  the balance (-24.3 ps, before the repair's trim). The block has not yet been rebuilt and
  signed off with it, so the release and the figures above stay run 9's.
- clk and aclk differ by 22.1 ps at SS at the port registers (limit 20).
  The repair stage on main now trims the aclk chain against the
  port-register means, as the check measures them. It has not yet run.
- The ECO stage runs each detailed route in an OpenROAD process of its own
  and, when the router stops with DRT-1231, starts the next attempt from
  the stage's own database with the nets around the pin stripped (commit
  `00d9d09`, run 16). The stage on main also strips, before each route, the
  nets on the M2-barred pins of unchanged cells within 0.5 um of a changed
  cell, to remove the cause. That step has run only up to the first route
  on run 17's base (494 nets), so whether the first route now finishes is
  not known. The base's repair stage still retries a route in its own
  session; it met no DRT-1231 in runs 9, 14, 15 and 17.
- On run 15's base the ECO disturbance is 400, the specification's limit
  itself (393 on run 11's base). The stage on main counts the disturbance
  before every route and stops above the limit, with the margin printed
  (seen to stop on a limit of 50 on run 17's base), but it does not yet
  shape its repair to stay under it. The ECO's hold at FF is +1.0 ps on run
  15's base. The release's ECO database (run 13) came from the stage as it
  was before commit `00d9d09`, which was not rerun on run 11's base
  (`runs/r16_eco.rst`).
- The detailed placement's mirroring step did not repeat every time on the
  same input (run 14), because OpenROAD visits nets of equal HPWL in
  heap-address order. The placement stage on main replaces it with the same
  pass with ties broken by net id (`flow/scripts/mirror_stable.tcl`), which
  gave one database in every trial (run 17). Two whole builds of one commit
  have not yet been compared.
- The tree stage's log reports 1,292 hold buffers where its database holds
  5,487 hold cells: the installed resizer sets its counter to zero whenever
  it backs out a buffer (run 17). Hold cells are counted from the databases
  in the run records.
- The repair stage times the nets that it creates without parasitics, so a
  second pass was needed to close hold. Extracting the changed nets within the
  stage would make one pass enough.
- The reserved-track study on the signed-off database (run 12) grounds the
  coupling capacitance, so crosstalk from the top's buses is not analysed.
- One mutant survives: an open-position mask bit that `make check-mask`
  proves equivalent; sign-off's own prover gives up on it.
- The ECO revision's clock tree is the base's with the new flops joined to
  its leaves, so it misses the same budgets (`make check-clock` on run 13's
  database: register skew 246.5 ps at SS, clk and aclk -22.0 ps at SS).
- In the ECO revision, mutant 104 (`tree_sequencer.sv`, `return_valid`
  stuck at 1) survives. With the stall held low, as the ECO top holds it,
  and `scan_en` free, `make check-return-valid` proves that the sequencer's
  outputs do not change with it, both from registers at 0 and from any
  independent start state of each copy once a reset is asserted. The
  coefficient and significance outputs are compared only while `issue_valid`
  is high, because they have no reset. Without a reset nothing is proven,
  and scan shift and capture are not modelled. The proof takes about 12
  minutes, so it is not part of `make test`.

## Tools

The project needs the installed `signoff` command (1.6d), which is its
sign-off, and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD,
Verilator, Icarus Verilog, SymbiYosys, KLayout and Python 3.11 with NumPy and
pytest.

## Release

Release 1.0 holds both revisions, each with its release sign-off, and their
hand-off views in `handoff/`. `doc/release_notes.rst` gives the databases,
commits and figures of each, and the open rows of `signoff/pending`.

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

This rebuilds the block from a clean checkout to its GDS and through two
passes of the repair on the routed database (flow stages synth, floorplan,
place, cts, grt, route, fill, final, repair, repair-final, repair2 and
repair2-final), runs `signoff run signoff/spiht_enc.toml --out
build/signoff/full` on the repaired database, and
then the project's own checks on it: `check-scan`, `check-mix`, `check-clock`
(clock tree budgets and the clk and aclk balance), `check-util`,
`check-xprop`, `check-trace`, `check-latency`, `check-mask` and
`check-packer`. It runs outside CI. Each flow stage is skipped when the
content of its inputs is unchanged, and each saves its database.

The repair stage (`make repair`, `flow/scripts/repair_routed.tcl`) reads the
final database with its extracted parasitics. It trims the aclk delay chain
by swapping chain buffers to SLVT, buffers the register clock pins whose slew
is over 55 ps at SS, repairs slew, hold and setup, legalizes only the new and
resized cells with a free site on each side, reroutes only the nets that
changed, and retries the detailed route after stripping the nets around any
pin that the router cannot reach, then the whole block. `make repair-final`
writes its GDS and reports. `make repair2` and `make repair2-final` run the
same stage again on that result, with the first pass's new nets extracted.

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
