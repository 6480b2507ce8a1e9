# Spodumene-MRE

Spodumene-MRE is the multicast replication and egress VLAN editing engine of
one pipe of a 25.6 Tb/s data-center switch. It takes each multicast packet as
a 64-bit descriptor and a 128-byte header, walks the packet's replication list
through a group table and linked nodes, drops the copies that must not leave
(congestion, source port, spanning-tree state), and sends one edited header
(VLAN tag insert, replace or strip, source MAC, IPv4 TTL with an incremental
checksum) and copy descriptor per surviving copy to the egress queue. It is one
flat ASAP7 block with 22 SRAM macros and an AHB-Lite control port on a 250 MHz
fabric clock. Release 2.0 comes in two speed grades of one layout: the core
clock at 800 ps (1.25 GHz) and at 889 ps (1.125 GHz), both at the slow corner.

![Routed layout of release 2.0](runs/layout_2_0.png)

**Release 2.0, signed off at both grades.** Release 2.0 is the 1.25 GHz grade
of release 1.1: the same function, ports, outline, pins, port budgets and bump
landings, cycle for cycle at every port and register read (interface
specification). Release 1.1's source-port rule is part of the RTL, and the
flow builds one layout with the 800 ps constraints. `make signoff` signs it off
twice: as `mre_fast` at 800 ps against signoff/mre_fast.limits.toml, and as
`mre` at 889 ps against signoff/mre.limits.toml, because parts that miss
1.25 GHz at test are sold at 1.125 GHz. `mre_fast`'s frozen check holds the
layout's outline, pins and pin order to release 1.1's floorplan, which make
rebuilds from commit 9fc7df1. Release 2.0 is commit 1b9cdfe: from a clean
clone of it with an empty build folder, `make signoff SIGNOFF_ARGS=--release`
gave `SIGNOFF PASS` for both configurations with nothing open and every project
check passing, and `make handoff` and `make bus-plan` passed every hand-off
check (run 21, runs/21_release_2_0.rst). That run rebuilt the layout of run 20
(runs/20_fast_signoff.rst) byte for byte, and the figures below are the same in
both. The release notes are in [doc/release.rst](doc/release.rst).

Releases 1.0 and 1.1 rebuild from their release commit, 9fc7df1: from a clean
clone of it with an empty build folder, `make signoff SIGNOFF_ARGS=--release`
rebuilds and signs off both, and `make handoff` writes the 1.1 views (run 17).

## Targets and results

| Target | Specification | 2.0 at 800 ps (`mre_fast`, run 21, commit 1b9cdfe) | 2.0 at 889 ps (`mre`, run 21, commit 1b9cdfe) | Release 1.1 (run 17, commit 9fc7df1) |
|---|---|---|---|---|
| Core clock at SS, 5% OCV | 800 ps or 889 ps, setup slack >= 0 | +47.5 ps, routed and extracted, both modes | +136.5 ps, both modes | +65.3 ps at 889 ps |
| Hold at SS and FF | slack >= 0 | +10.5 ps (FF), +31.3 ps (SS) | +10.5 ps (FF), +31.3 ps (SS) | +7.3 ps (FF) |
| Fabric clock | 4 ns | met, both modes | met | met |
| Scan shift clock | 10 ns | +356 ps setup; 16 chains shift (`make scan-sim`) | the same shift | +451 ps; 16 chains shift |
| Port budgets | 400, 485, 355 ps; 1.6 ns | met; port-register skew 15.4 ps (at most 40) | met; 15.4 ps (at most 44.5) | met; 22.5 ps |
| Latency | <= 16 cycles | 12 cycles (bench `+test=latency`) | 12 cycles | 12 cycles |
| Throughput, four-copy groups | >= 0.8 copies a cycle | 0.800, 1.0 G copies/s (bench `+test=workload`) | 0.800, 0.9 G copies/s | 0.800 |
| Starting utilization | 48% | 48.0%, the 1.1 floorplan (`make check-floorplan`) | the same layout | 48.0% |
| Outline and pins | release 1.1's | unchanged (frozen check against the 1.1 floorplan): die 280.368 x 177.120 um, 49,659 um2 | the same layout | 49,659 um2 |
| Cells | about 24,000 at synthesis (limit 48,000) | 24,040 at synthesis, 39,279 placed | the same layout | 23,869, 40,127 |
| SLVT share | <= 25% of cells | 4.67% (1,836 of 39,279 cells) (`make check-vt`) | the same layout | 0% |
| Static IR drop | <= 3% per rail, 2.23 mW (800 ps) or 2 mW (889 ps) per macro | 2.41% VDD, 2.13% VSS | 2.21% VDD, 1.95% VSS | 2.17% VDD, 1.93% VSS |
| Clock tree | skew 5%, insertion 40% of the period at SS (40 and 320 ps; 44 and 355 ps) | 247.0 to 280.6 ps, skew 33.6 ps; 25.6 and 22.9 ps at TT and FF | the same tree, against 44 and 355 ps | 42.6 ps, 281 to 324 ps at 889 ps |
| Clock-path slew | 60 ps at every tree pin (SDC) | 56.1 ps worst at SS, in both grades and shift mode | the same | 55.3 ps worst at SS |
| Routing layers | M1 to M7, every third M7 track left free | met (sign-off routing, `make check-floorplan`) | the same layout | met |
| Power, workload at TT | estimate | 81.1 mW, of which macros 66.8 mW | 74.1 mW, of which macros 60.8 mW | 73.8 mW |

Figures that rest on the typical-only SRAM views (macro timing, power and IR
drop) are estimates. The statement of work's 50,000 cells was an estimate.
The first synthesis measured about 24,000 at the largest copy FIFO depth, and
the planned size is corrected to that figure. Nothing was added or cut to
reach a size.

### Closed and open

Every target above is met at both grades, and the pending list holds only the
locked row of tb/pending, under which nothing fails.
Closed with 2.0: the 800 ps grade, its clock tree within 40 and 320 ps, and
the review rows G1 to G5 of doc/design_review.rst. The 800 ps layout needed no
RTL, floorplan, macro, power grid or bump change: SLVT clock gates and tree
buffers, and SLVT cells for setup repair, closed it (runs 18 and 19). The
known limits below are open.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the reference model's tests, sign-off's lock, design, bench, coverage and mutant checks at 800 ps, its lock, design and bench checks at 889 ps, and the flow through placement on the 800 ps constraints with its checks, equivalence and sign-off's early run |
| `make place` | Synthesis, floorplan, power grid, scan swap, placement |
| `make signoff` | The flow to GDS, the whole sign-off at both grades and the project's own checks |
| `make release11-floorplan` | Release 1.1's floorplan, rebuilt from commit 9fc7df1, the frozen check's start |
| `make write-grade-sdc`, `make sdc-grades` | Write the 889 ps constraints from the 800 ps ones, and check that they are current |
| `make handoff`, `make bus-plan` | The hand-off views, each checked against the sign-off, and the bus plan at 800 ps, after `make signoff` |
| `make handoff-bad` | Each hand-off check on a bad input, which must fail |
| `make mutant-proofs` | The proofs of the mutants that the bench leaves alive |
| `python3 -m unittest discover -s tests -t .` | The reference model's tests alone |

`build/` is where every result goes; it is not committed. The tools that run
each step, and their versions, are listed in [tools/README.rst](tools/README.rst).

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, formats, registers, collisions and resets: what to verify against |
| [doc/plan.rst](doc/plan.rst) | The specification's implementation: pipeline, memories, clocks and speed grades, resets, floorplan, power grid, sizes and margins |
| [doc/units.rst](doc/units.rst) | Signals between the units |
| [doc/integration.rst](doc/integration.rst) | Pin order and layers, M7 tracks, bumps, speed grades and drop-in, reset requirements |
| [doc/design_review.rst](doc/design_review.rst) | The plan's review: each finding, its fix and the test that covers it |
| [doc/handoff.rst](doc/handoff.rst) | The hand-off views, how they are made and checked, and how to use them |
| [doc/release.rst](doc/release.rst) | Releases 2.0, 1.1 and 1.0: the changes, commits, views, checks and known limits |
| [doc/bus_plan.rst](doc/bus_plan.rst) | Stations, layers, lengths and slack of each wide bus at 800 ps (generated) |
| [runs/](runs/) | The run table and a record of each run that decided something |

## Sign-off

In the release run (run 21), `signoff run signoff/mre_fast.toml --release` on
the 2.0 layout ended:

```
PASS  lock         3 of 3 items passed, 0 s
PASS  bench        16 of 16 items passed, 133 s
PASS  coverage     3 of 3 items passed, 176 s
PASS  equiv        6 of 6 items passed, 236 s
PASS  mutants      7 of 7 items passed, 284 s
PASS  frozen       4 of 4 items passed, 309 s
PASS  slack        36 of 36 items passed, 358 s
PASS  gatesim      24 of 24 items passed, 438 s
PASS  ir           2 of 2 items passed, 1056 s
PASS  clocks       16 of 16 items passed, 1079 s
PASS  drc          3 of 3 items passed, 1145 s
PASS  goals        4 of 4 items passed, 0 s
PASS  faults       2 of 2 items passed, 88 s
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS mre_fast: 31 passed; not applicable: antenna, rebuilt, levels
```

and `signoff run signoff/mre.toml --release` on the same layout ended
`SIGNOFF PASS mre: 30 passed; not applicable: frozen, antenna, rebuilt, levels`.
Each configuration's faults take the source-port rule back out of the RTL,
which fails the bench's `routed_source` run, and make DRAIN miss a walk that
starts in the cycle of the write, which fails its `drain` run. The project's
own checks, which `make signoff` runs after both commands, all passed in the
same run: `make clock-report` at both grades (skew and insertion delay at each
corner against 5% and 40% of that grade's period), `make clock-slew` (the slew
at every pin of both clock trees with each grade's functional SDC and the shift
SDC, at SS, TT and FF, against the SDC's 60 ps), `make check-floorplan`
(utilization, the outline, keep-outs, pin sides and layers, macro orientation,
scan chains, routing layers, the M7 reservation), `make check-vt` (SLVT
share), `make scan-sim` (every chain of the placed and routed netlists shifts;
both grades shift at the same 10 ns clock), `make xcheck` (no control output
unknown after both resets at their minimum lengths, in four-state simulation)
and `make mutant-proofs` (the mutants that the bench leaves alive are proved
to change no output, or caught by the other grade's bench). `make
check-review` then holds each design review row to its passing runs in both
sign-offs. Each check has a `-bad` target that shows it failing on a bad input.
`make handoff` then checks every hand-off view of the 2.0 layout against its
sign-off (doc/handoff.rst).

## Tools

The project needs the `signoff` command (1.6d), the synthesis, layout,
simulation and equivalence tools, OpenROAD and OpenSTA, Yosys with SBY, KLayout's
Python module, Verilator, Python 3 and GNU make, with the ASAP7 platform of
OpenROAD-flow-scripts under `FLOW_HOME`. [tools/README.rst](tools/README.rst)
names each tool, its version and the steps it runs.

## Known limits

- At 800 ps the bench's free-running `hclk` (4 ns) is exactly five `clk`
  periods, so each bench run at that grade keeps one phase between the two
  clocks. The same bench at 889 ps, in `mre`, drifts through every phase on the
  same RTL (review row G2).
- Five mutants survive sign-off's mutant check at 800 ps (26 of 30 and 19 of
  20 caught, above the bars of 26 and 14) and four at 889 ps (27 of 30 and 19
  of 20). Mutants 14, 22, 29 and 96 show at no port, and proofs over a stated
  cut decide them (runs/14_mutant_proofs.rst, tests/mutants/README.rst). The
  proofs assume that `rst_n` and `hresetn` are asserted together at power-up,
  which the interface specification (Resets) requires, and at least three
  `clk` edges in each `hclk` period. Mutant 27 (bit 4 of the header's TTL byte
  stuck at 0 in the editor's zero-TTL test) does show at a port, on a routed
  IPv4 copy with a TTL of 16. The bench at 889 ps catches it in its
  `reset_both` run, and the bench at 800 ps, which cannot change in this
  release, draws no such copy. It is listed as a weakness of the 800 ps runs,
  not proved.
- A routed group's list must hold no port and VLAN on which that group's
  packets arrive. The block cannot check this, because it does not know the
  incoming VLAN.
- The bench's directed run of the source-port rule and its scoreboard rest on
  one reading of that rule. No run flips a group's routed bit while its
  packets have copies to the source port in flight, and the edits run still
  skips vectors whose egress port is the source port.
- Hold slack is +10.5 ps at FF. Flat timing of the block inside a chip can
  read hold inside a block 4 to 6 ps worse than the block alone, which the
  routed hold repair leaves room for.
- The timing views cannot carry the sign-off's clock reconvergence credit at
  the outputs or the resistance of the input wires, so a top reads some ports
  lower than the sign-off does (doc/handoff.rst). The top-level check allows
  5 ps (setup) and 9 ps (hold) after taking the credit out, and its scan-input
  group comes within 0.2 ps of that allowance on the 2.0 layout.
- The SRAM macros have typical-only timing views and no layout in the kit;
  the GDS holds them as empty cells, which the chip merge must supply.
