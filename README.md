# spiht_enc

`spiht_enc` is the bit-plane-parallel SPIHT encoder of an airborne camera
compressor. It takes three-level 9/7 wavelet coefficients, 8 per cycle, from
the wavelet neighbor at its west edge, codes every bit plane of a strip at once
in one lane per plane, and sends the planes, most significant first and behind
a length header, to the downlink framer at its east edge. Configuration is on
AXI4-Lite. It is one flat ASAP7 block for 1.0 GHz at SS (0.63 V, 100 C), with 14
lanes, about 45,000 standard cells and 20 SRAMs.

![Routed layout of run 7](runs/r07_route.png)

The documents are in `doc/`: the specification, the interface (ports and
registers), the integration notes and the design review.

## Status

The RTL is frozen at commit `fed5e55`, and the outline is derived from the
frozen netlist: core 289.44 x 193.05 um, die 291.60 x 195.21 um (56,923 um2).
The design is routed, with its GDS, and the whole `signoff` run has been made
on it in both modes. It is **not signed off**: the last whole run (run 7)
gave SIGNOFF FAIL on timing, slew, clock pin slew, IR drop and the rtl
check, and every miss stands in `signoff/pending` with its figure.
The block is one flat level, so its own timing is the flat timing.

The figures below come from run 7 unless the row names another run: the flow
scripts of commit `c260be9` and the sign-off configuration of commit `6427dd3`; the runs table and the records in `runs/` give them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, `func` and `shift`, SS, TT and FF, extracted | WNS >= 0 | -21.0 ps at SS in `func` (one endpoint); +170 ps TT, +437 ps in `shift` | run 7, signoff `slack` |
| Hold, both modes, every corner | >= 0 | -11.5 ps SS, -13.2 ps FF (146 endpoints) in `func`; -28.7 ps SS, -19.1 ps FF (154) in `shift` | run 7, signoff `slack` |
| Slew, capacitance, fanout | Liberty and SDC | 40 pins over 320 ps at SS, worst 346.6 ps | run 7, signoff `electrical` |
| Clock pin slew at TT | at most 60 ps | 102.7 ps at the core reset synchronizer's first stage | run 7, signoff `clocks` |
| Port-register skew | within 5% or 30 ps | passes, 60.9 ps spread | run 7, signoff `clocks` |
| clk and aclk insertion at port registers | within 20 ps | -42.3 ps at SS, -16.6 ps at FF | run 7, `make check-clock` |
| Static IR drop | at most 3% per rail | VDD 3.47%, VSS 4.06%, at SRAM supply pins | run 7, signoff `ir` |
| Power on the workload | reported | 196.0 mW (174.5 mW in SRAMs) at TT | run 7, signoff `power` |
| DRC, LVS, routing | clean | pass (0 router violations) | run 7, signoff `drc`, `lvs`, `routing` |
| Gate-level bench, equivalence | pass | 24 of 24 runs, equal to synthesis | run 7, signoff `gatesim`, `equiv` |
| Final netlist against RTL | equal | 12 registers differ (truncation fields) | run 7, signoff `rtl` |
| Throughput, sustained | 8.0 coefficients per cycle | 8.000 | bench `workload` (signoff `bench_coefficients_per_cycle`) |
| Coefficient-to-packer latency | at most 8 cycles | 7 cycles, every lane and slot | `make check-latency` |
| Restructured packer against the reference, port trace | cycle-exact | equal on `workload` and `full` | `make check-trace` |
| Control outputs after reset, four-state | no X | none unknown | `make check-xprop` |
| Scan shift through the 8 chains | every chain | every chain shifts on the routed netlist | run 7, `make check-scan` |
| SLVT share | at most 32% of cells | 6.5% of 54,826 cells | run 7, `make check-mix` |
| Utilization, scan netlist | 46%, 3:2 | 45.9% placed, 48.1% routed; core 289.44 x 193.05 um | runs 6 and 7, `make check-util` |
| Cells, sign-off count (buffers and ties aside) | within 1.5 x 96,000 | 42,834 | run 7, signoff `size` |
| Coverage, lines and branches | 90% | 99.8% and 99.7% | signoff `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | signoff `mutants` |

### Open items

Each of these stands in `signoff/pending` with its figure.

- Timing, slew and the synchronizer's clock pin. The ECO stage (`make eco`)
  repairs them on the extracted routed database: on run 7 it buffered the
  synchronizer's clock pin, fixed 4 slew nets, inserted 242 hold buffers and
  brought setup to +24.7 ps by two resizes. Its detailed route stopped twice
  with `DRT-1231` (no access point on an unmoved pin), so the ECO variant has
  no routed database yet. Making that route finish is the first fix.
- IR drop at the SRAMs' supply pins (VDD 3.47%, VSS 4.06%). The standard
  cells stay under 40% of the limit. The macro grid over the plane buffers
  needs more straps and cuts, or more feeds from M7. The drop maps are in
  `runs/r07_signoff.rst`.
- The clk and aclk trees are 42 ps apart at SS. Taking a link out of the aclk
  delay chain in the ECO fixed it on a copy of run 6's database, but
  `remove_buffers` stops inside the ECO's incremental global route
  (`GRT-0703`).
- The rtl check finds the eight truncation-field registers, which the RTL
  loads with 0 and synthesis keeps as flops for the ECO, and the four header
  bits that read them. This stays open until the ECO loads them.
- Two mutants survive the bench. Both change only the cycle in which a word
  appears, never its value or place in the stream (`tree_sequencer.sv` line
  210, a level-2 load window one step wider, and `lane_packer.sv` line 60, an
  extra zero word written after a segment that ends exactly on a word). The
  third, `lane_packer.sv` line 92 (an open-position mask bit stuck at 1), is
  proved equivalent by `make check-mask`, and `make check-packer` checks the
  argument on every bench run; signoff still lists it, since its own prover
  gives up on it. No bench run yet hides mask bit 19, so a stuck-at-1 mutant
  there would survive.
- `make signoff` has not yet run as one command from a clean checkout; its
  steps ran one by one for run 7.

## Tools

The project needs the installed `signoff` command (1.6d), which is its
sign-off, and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD,
Verilator, Icarus Verilog, SymbiYosys, KLayout and Python 3.11 with NumPy and
pytest.

## Test

```
make test
```

This is what continuous integration runs (`.ci/run`). It runs:

- the model tests and the check that the generated cases are current,
- `signoff run signoff/spiht_enc.toml --only lock,design,bench,coverage,mutants`,
- the checks that the bench's cases and port timing references are current,
  and the bench in the ECO revision on the patched RTL (`make tb-eco`),
- the packer trace comparison in both revisions, the latency check, the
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

This rebuilds the block from a clean checkout to its GDS and through the
repair on the routed database (flow stages synth, floorplan, place, cts, grt,
route, fill, final, repair and repair-final), runs `signoff run
signoff/spiht_enc.toml --out build/signoff/full` on the repaired database, and
then the project's own checks on it: `check-scan`, `check-mix`, `check-clock`
(clock tree budgets and the clk and aclk balance), `check-util`,
`check-xprop`, `check-trace`, `check-latency`, `check-mask` and
`check-packer`. It runs outside CI. Each flow stage is skipped when the
content of its inputs is unchanged, and each saves its database.

The repair stage (`make repair`, `flow/scripts/repair_routed.tcl`) reads the
final database with its extracted parasitics. It trims the aclk delay chain
by swapping chain buffers to SLVT, buffers far register clock pins, repairs
slew, hold and setup, legalizes only the new and resized cells with a free
site on each side, reroutes only the nets that changed, and retries the
detailed route after stripping the nets around any pin that the router cannot
reach. `make repair-final` writes its GDS and reports.

Other targets: `make synth`, `make floorplan`, `make place`, `make report`,
`make check`, `make image`, `make congestion-image`, `make image-final`,
`make power-sources`, `make handoff` (hand-off views, see `handoff/README.md`),
`make check-liberty`, `make check-m7`, `make eco-rtl` and the ECO targets in
`eco/README.md`, and the bench targets in `tb/README.rst`.
