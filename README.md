# Spodumene-MRE

Spodumene-MRE is the multicast replication and egress VLAN editing engine of
one pipe of a 25.6 Tb/s data-center switch. It takes each multicast packet as
a 64-bit descriptor and a 128-byte header, walks the packet's replication list
through a group table and linked nodes, drops the copies that must not leave
(congestion, source port, spanning-tree state), and sends one edited header
(VLAN tag insert, replace or strip, source MAC, IPv4 TTL with an incremental
checksum) and copy descriptor per surviving copy to the egress queue. It is one
flat ASAP7 block with 22 SRAM macros and an AHB-Lite control port on a 250 MHz
fabric clock. Release 2.2 comes in two speed grades of one layout: the core
clock at 800 ps (1.25 GHz) and at 889 ps (1.125 GHz), both at the slow corner.

![Routed layout of release 2.2](runs/layout_2_2.png)

**Release 2.2, signed off at both grades.** Release 2.2 gives profile bit 53
(keep TTL) its meaning: a routed IPv4 copy whose profile has the bit set keeps
its TTL and header checksum (interface specification, Editing). The change is
made in the metal layers of the routed 2.1 database, with two of its spare
NOR2 gates, and changes ten masks (V1, M2, V2, M3, V3, M4, V4, M5, V5 and M6)
and no base layer. Ports, registers, cycles, outline, pins, grades and limits
are those of 2.1. Release 2.1's sources, constraints and flow scripts are
unchanged, and `make` rebuilds its database to the released DEF, byte for
byte. The change lives in eco/ as patches to a copy of the sources (RTL,
reference model and tests, vector generator, bench) and as a scripted stage on
the 2.1 database (runs/26_eco2.rst). `make signoff` signs off both releases at
both grades: 2.1 as `mre_fast` and `mre`, and 2.2 as `mre_fast_eco2` at 800 ps
and `mre_eco2` at 889 ps, whose frozen check holds ports, pins, pin order,
outline, base layers and clock tree to the 2.1 layout. Release 2.2 is commit e3ee69b: from a clean clone of it beside the lock, with
an empty build folder, `make signoff SIGNOFF_ARGS=--release` gave `SIGNOFF
PASS` for all four configurations with nothing open and every project check
passing, and `make handoff` and `make bus-plan` passed every hand-off check
(run 28, runs/28_release_2_2.rst). That run rebuilt the layouts of run 27
(runs/27_signoff_2_2.rst) byte for byte, and the figures below are the same
in both. The release
notes are in [doc/release.rst](doc/release.rst).

![The change: used spares (red), new wiring by layer, capture registers (blue)](runs/eco2_2_2.png)

Release 2.1 rebuilds from its release commit, c9bafdb, release 2.0 from
1b9cdfe, and releases 1.0 and 1.1 from 9fc7df1: from a clean clone of the
commit with an empty build folder, `make signoff SIGNOFF_ARGS=--release`
rebuilds and signs them off, and `make handoff` writes their views (runs 25,
21 and 17).

## Targets and results

| Target | Specification | 2.2 at 800 ps (`mre_fast_eco2`, run 28, commit e3ee69b) | 2.2 at 889 ps (`mre_eco2`, run 28) | 2.1 at 800 ps (`mre_fast`, run 25, commit c9bafdb) | 2.1 at 889 ps (`mre`, run 25) |
|---|---|---|---|---|---|
| Core clock at SS, 5% OCV | 800 ps or 889 ps, setup slack >= 0 | +58.2 ps, routed and extracted, both modes | +147.2 ps, both modes | +55.9 ps | +144.9 ps |
| Hold at SS and FF | slack >= 0 | +10.4 ps (FF), +31.0 ps (SS) | +10.4 ps (FF), +31.0 ps (SS) | +10.4 ps (FF), +31.0 ps (SS) | +10.4 ps (FF), +31.0 ps (SS) |
| Fabric clock | 4 ns | met, both modes | met | met | met |
| Scan shift clock | 10 ns | +358 ps setup; 16 chains shift (`make scan-sim`) | the same shift | +358 ps; 16 chains shift | the same |
| Port budgets | 400, 485, 355 ps; 1.6 ns | met; port-register skew 13.8 ps (at most 40) | met; 13.8 ps (at most 44.5) | met; 13.8 ps | met; 13.8 ps |
| Latency | <= 16 cycles | 12 cycles (bench `+test=latency`) | 12 cycles | 12 cycles | 12 cycles |
| Throughput, four-copy groups | >= 0.8 copies a cycle | 0.800, 1.0 G copies/s (bench `+test=workload`) | 0.800, 0.9 G copies/s | 0.800 | 0.800 |
| Keep TTL (profile bit 53) | 2.2: no TTL edit on a routed IPv4 copy with the bit set | met (bench `+test=keep_ttl`, equivalence with the patched synthesis) | met | ignored, as specified for 2.1 | ignored |
| Outline and pins | release 1.1's | unchanged (frozen check against the 2.1 layout): die 280.368 x 177.120 um, 49,659 um2 | the same layout | unchanged (frozen check against the 1.1 floorplan) | the same |
| Metal-only change | no cell added, removed, moved or resized | 0 of each; 2 spare NOR2s used (`spare_c35_nor0`, `spare_c38_nor1`); 9 nets rerouted, every other wire held | the same layout | n/a | n/a |
| Masks changed | metal and via layers only | 10: V1, M2, V2, M3, V3, M4, V4, M5, V5, M6; no base layer (`make gds-masks`) | the same layout | n/a | n/a |
| Cells | about 24,000 at synthesis (limit 48,000) | 23,991 at synthesis of the patched RTL; 41,558 placed, 40,708 without spares | the same layout | 24,040; 41,558 placed | the same |
| Spare cells | about 2% of the placed cells, every register within 30 um of each kind | 850 in 50 clusters, 2 in use, every other one tied; reach 27.1 um (`make spare-report`) | the same layout | 850, all tied; reach 27.1 um | the same |
| SLVT share | <= 25% of cells | 4.85% (2,014 of 41,558 cells) (`make check-vt`) | the same layout | 4.85% | the same |
| Static IR drop | <= 3% per rail, 2.23 mW (800 ps) or 2 mW (889 ps) per macro | 2.42% VDD, 2.14% VSS | 2.23% VDD, 1.96% VSS | 2.42% VDD, 2.14% VSS | 2.23% VDD, 1.96% VSS |
| Clock tree | skew 5%, insertion 40% of the period at SS (40 and 320 ps; 44 and 355 ps) | 266.1 to 298.7 ps, skew 32.6 ps | the same tree, against 44 and 355 ps | the same tree | the same |
| Clock-path slew | 60 ps at every tree pin (SDC) | 52.7 ps worst at SS, in both grades and shift mode | the same | 52.7 ps | the same |
| Routing layers | M1 to M7, every third M7 track left free | met (sign-off routing) | the same layout | met | met |
| Power, workload at TT | estimate | 81.8 mW, of which macros 66.8 mW | 74.8 mW, of which macros 60.9 mW | 81.8 mW | 74.8 mW |

Figures that rest on the typical-only SRAM views (macro timing, power and IR
drop) are estimates. The statement of work's 50,000 cells was an estimate.
The first synthesis measured about 24,000 at the largest copy FIFO depth, and
the planned size is corrected to that figure. Nothing was added or cut to
reach a size. The unused spares are tied, so they draw leakage only. The 2.2
setup slack at 800 ps reads 2.4 ps above 2.1's on the same worst path
(`ing_valid` to the ingress beat gate), and every port path moved by the same
amount, because sign-off counts the port budgets from the register nearest the
mean clock arrival, which the new loads moved by 0.01 ps (run 26). The capture
registers of the change keep at least +130 ps of setup at 800 ps
(`make eco2-paths`).

### Closed and open

Every target above is met at both grades of both releases, and the pending
list is empty. Closed with 2.2: the keep-TTL change in the metal layers alone,
with base layers kept (no fallback to new cells was needed), the copy's bench
with its directed `keep_ttl` run and a fault that takes the term out, the
review rows I1 to I6, the spare report's tie check on the routed layouts of
both releases, the mask list, the top-level check of every port (not only each
group's worst), and the hand-off SDC check's clocked-spare case as a make
target. The known limits below are open.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the reference model's tests, sign-off's lock, design and bench checks of 2.1 at both grades, the ECO copy's model tests and its lock, design, bench, coverage and mutant checks at 800 ps, and the flow through placement on the 800 ps constraints, spares included, with its checks, the spare report, equivalence and sign-off's early run |
| `make place` | Synthesis, floorplan, power grid, scan swap, placement |
| `make signoff` | The flow to GDS, ECO 2 on it, the whole sign-off of both releases at both grades and the project's own checks on both layouts |
| `make eco2-copy`, `make eco2-layout` | The patched copy of the sources under build/eco2, and the ECO stage on the 2.1 database |
| `make eco2-paths`, `make gds-masks`, `make eco2-picture` | The capture registers' timing before and after at both grades, the masks that 2.2 changes, and the picture of the change |
| `make release11-floorplan` | Release 1.1's floorplan, rebuilt from commit 9fc7df1, the frozen check's start |
| `make write-grade-sdc`, `make sdc-grades` | Write the 889 ps constraints from the 800 ps ones, and check that they are current |
| `make handoff`, `make bus-plan` | The hand-off views of 2.2, each checked against the sign-off, and the bus plan at 800 ps, after `make signoff` |
| `make handoff-bad` | Each hand-off check on a bad input, which must fail |
| `make mutant-proofs` | The proofs of the mutants that the bench leaves alive |
| `make spare-report`, `make picture-spares` | The spare cells' count, kinds, channels, reach, ties and leakage on the final layout (`SPARE_DEF` and `SPARE_USED` for 2.2), and their picture |
| `python3 -m unittest discover -s tests -t .` | The reference model's tests alone |

`build/` is where every result goes; it is not committed. The tools that run
each step, and their versions, are listed in [tools/README.rst](tools/README.rst).

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, formats, registers, collisions and resets: what to verify against |
| [doc/plan.rst](doc/plan.rst) | The specification's implementation: pipeline, memories, clocks and speed grades, resets, floorplan, spare cells, power grid, sizes and margins |
| [doc/units.rst](doc/units.rst) | Signals between the units |
| [doc/integration.rst](doc/integration.rst) | Pin order and layers, M7 tracks, bumps, speed grades and drop-in, reset requirements |
| [doc/design_review.rst](doc/design_review.rst) | The plan's review: each finding, its fix and the test that covers it |
| [doc/handoff.rst](doc/handoff.rst) | The hand-off views, how they are made and checked, and how to use them |
| [doc/release.rst](doc/release.rst) | Releases 2.2, 2.1, 2.0, 1.1 and 1.0: the changes, masks, commits, views, checks and known limits |
| [eco/README.rst](eco/README.rst) | ECO 2: the patches, the copy, the layout stage and the keep-TTL bench run |
| [doc/bus_plan.rst](doc/bus_plan.rst) | Stations, layers, lengths and slack of each wide bus at 800 ps (generated) |
| [tb/README.rst](tb/README.rst) | The testbench's runs, clocks and directed cases |
| [runs/](runs/) | The run table and a record of each run that decided something |

## Sign-off

In the release run (run 28), `signoff run signoff/mre_fast_eco2.toml
--release` on the 2.2 layout ended:

```
PASS  lock         2 of 2 items passed, 0 s
PASS  bench        16 of 16 items passed, 120 s
PASS  equiv        6 of 6 items passed, 223 s
PASS  coverage     3 of 3 items passed, 231 s
PASS  mutants      7 of 7 items passed, 254 s
PASS  gatesim      24 of 24 items passed, 386 s
PASS  frozen       6 of 6 items passed, 396 s
PASS  slack        36 of 36 items passed, 409 s
PASS  lvs          7 of 7 items passed, 563 s
PASS  routing      5 of 5 items passed, 795 s
PASS  ir           2 of 2 items passed, 961 s
PASS  drc          3 of 3 items passed, 1044 s
PASS  goals        10 of 10 items passed, 0 s
PASS  faults       1 of 1 items passed, 89 s
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS mre_fast_eco2: 31 passed; not applicable: antenna, rebuilt, levels
```

and `signoff run signoff/mre_eco2.toml --release` ended `SIGNOFF PASS mre_eco2:
31 passed; not applicable: antenna, rebuilt, levels`. The frozen check
holds ports, pins, pin order, outline, base layers and clock tree to the 2.1
layout, and the goals hold the cells added, removed, resized and moved at 0
and the nets rerouted at 9. The fault takes the keep-TTL term back out of the
copy, which fails the bench's `keep_ttl` run. In the same run, `signoff run
signoff/mre_fast.toml --release` on the rebuilt 2.1 layout ended `SIGNOFF PASS
mre_fast: 31 passed; not applicable: antenna, rebuilt, levels`, and `signoff
run signoff/mre.toml --release` ended
`SIGNOFF PASS mre: 30 passed; not applicable: frozen, antenna, rebuilt,
levels`. In a clone without the lock beside it (run 24) the same run gives the
same verdicts with the lock check N/A, and the review check then reports its
row (G5) as not judged instead of failing. Each configuration's faults take the source-port rule
back out of the RTL, which fails the bench's `routed_source` and `edits` runs,
and make DRAIN miss a walk that starts in the cycle of the write, which fails
its `drain` run. The project's own checks, which `make signoff` runs after
the sign-off runs, all passed in run 28 on both layouts: `make clock-report` at both grades
(skew and insertion delay at each corner against 5% and 40% of that grade's
period), `make clock-slew` (the slew at every pin of both clock trees with
each grade's functional SDC and the shift SDC, at SS, TT and FF, against the
SDC's 60 ps), `make check-floorplan` (utilization, the outline, keep-outs, pin
sides and layers, macro orientation, scan chains, spare cells, routing layers,
the M7 reservation), `make check-vt` (SLVT share), `make scan-sim` (every
chain of the placed and routed netlists shifts, and no spare flop is clocked
or chained), `make spare-report` on the placed and final layouts (count,
kinds, channels and reach of the spares, every unused spare still tied, the
spares that 2.2 uses, and power with and without them), `make eco2-paths`
(the capture registers before and after the change), `make gds-masks` (the
masks of the change, and no base layer changed),
`make xcheck` (no control output unknown after both resets at their minimum
lengths, in four-state simulation) and `make mutant-proofs` (the mutants that
the bench leaves alive are proved to change no output). `make check-review`
then holds each design review row to its passing runs in all four sign-offs.
Each check has a `-bad` target that shows it failing on a bad input. `make
handoff` then checks every hand-off view against its sign-off
(doc/handoff.rst).

## Tools

The project needs the `signoff` command (1.6d), the synthesis, layout,
simulation and equivalence tools, OpenROAD and OpenSTA, Yosys with SBY, KLayout's
Python module, Verilator, Python 3 and GNU make, with the ASAP7 platform of
OpenROAD-flow-scripts under `FLOW_HOME`. [tools/README.rst](tools/README.rst)
names each tool, its version and the steps it runs.

## Known limits

- Four mutants survive sign-off's mutant check at each grade (27 of 30 and 19
  of 20 caught at both, above the bars of 26 and 14). Mutants 14, 22, 29 and
  96 show at no port, and proofs over a stated cut decide them
  (runs/14_mutant_proofs.rst, tests/mutants/README.rst). The proofs assume
  that `rst_n` and `hresetn` are asserted together at power-up, which the
  interface specification (Resets) requires, and at least three `clk` edges in
  each `hclk` period. Sign-off's draw catches mutant 27 in the `workload` run
  at both grades, and the `edits` run's directed TTLs catch it when it is
  applied by hand.
- A routed group's list must hold no port and VLAN on which that group's
  packets arrive. The block cannot check this, because it does not know the
  incoming VLAN.
- The bench's directed run of the source-port rule and its scoreboard rest on
  one reading of that rule, which the interface specification states with the
  window for a routed bit written during traffic.
- Hold slack is +10.4 ps at FF. Flat timing of the block inside a chip can
  read hold inside a block 4 to 6 ps worse than the block alone, which the
  routed hold repair leaves room for.
- The timing views cannot carry the sign-off's clock reconvergence credit at
  the outputs, and they lump the wire ahead of each input's first cell into
  the pin's capacitance, so a top reads some ports differently from the
  sign-off (doc/handoff.rst). The flow keeps each input's first cell within
  10 um of its pin, and the top-level check allows 4 ps (setup) and 3 ps
  (hold) after taking the credit out, at every port.
- The spare report counts a cluster in the channel nearest to it, and 14 of
  the 50 stand in the open rows of a macro column beside their channel. It
  checks ties and used spares from the DEF's connections, not from the wiring,
  which LVS covers.
- ECO 2 reroutes `rd_out[53]`'s whole net, because the router takes a net with
  new pins up again as a whole, so its old wiring on M5 and M6 changes four
  masks (V4, M5, V5, M6) beyond those of the new branch. The copy's bench reads
  its vectors from the literal path `build/eco2`, and runs `keep_ttl` in place
  of `edits` (which `keep_ttl` begins with), because sign-off takes at most
  twelve runs. No drawn mutant falls in the new term; dropping or inverting
  bit 53 was planted by hand and fails `keep_ttl` at both grades, and the
  fault in the configuration takes the term out.
- The SRAM macros have typical-only timing views and no layout in the kit;
  the GDS holds them as empty cells, which the chip merge must supply.
