# Spodumene-MRE

Spodumene-MRE is the multicast replication and egress VLAN editing engine of
one pipe of a 25.6 Tb/s data-center switch. It takes each multicast packet as
a 64-bit descriptor and a 128-byte header, walks the packet's replication list
through a group table and linked nodes, and drops the copies that must not
leave (congestion, source port, spanning-tree state). For each surviving copy
it sends an edited header and a copy descriptor to the egress queue. The edits
are the VLAN tag insert, replace or strip, the source MAC, and the IPv4 TTL
with an incremental checksum. It is one flat ASAP7 block of about 24,000 cells
at synthesis and 22 SRAM macros, with an AHB-Lite control port on a 250 MHz
fabric clock. One layout serves two speed grades at the slow corner, with the
core clock at 800 ps (1.25 GHz) or at 889 ps (1.125 GHz).

![Floorplan of release 2.4: the SRAM macros by function, the standard-cell rows and the beat bus's pipeline station](runs/floorplan_2_4.png)

Data flow west to east through the ingress strip, the group and node columns,
the walker channel, the VLAN maps and port-state macros around the prune
channel, the header block around the editor channel, and the east strip with
the output registers. The red cells are the beat bus's pipeline station, the
only station on a wide bus ([bus plan](doc/bus_plan.rst)). The picture is
drawn by `make picture-floorplan` from the released layout.

## Release

The current release is 2.4. It mends two faults of release 2.3. The packets
of one group now reach each port and VLAN in acceptance order also when a
group or node write changes their list in traffic: after such a write the
walker reads nodes for one walk at a time, oldest first, until every walk
that was in flight at the write has ended (plan, Walk order). And every copy
to its packet's source port is dropped and counted in DROP_SRC, for routed
and bridged groups alike (interface specification, Copies). The keep-TTL term
of profile bit 53, which release 2.3 made in the metal layers, is part of the
RTL. The layout is built afresh from this RTL with release 1.1's outline,
pins and pin order.

Release 2.4 is commit 2ba1201. Its release run ([run 35](runs/35_release_2_4.rst))
took a clean clone of that commit beside the lock, with an empty build folder,
and ran `make signoff SIGNOFF_ARGS=--release`, `make handoff` and `make
bus-plan`. Both configurations gave `SIGNOFF PASS` with nothing open, and
every project check and hand-off check passed. The layout equals run 34's byte
for byte, and the figures below come from that run.

## Targets and results

| Target | Specification | 1.25 GHz grade, 800 ps (`mre_fast`) | 1.125 GHz grade, 889 ps (`mre`) |
|---|---|---|---|
| Core clock at SS, 5% OCV | setup slack >= 0 | +33.7 ps, routed and extracted, both modes | +122.7 ps, both modes |
| Hold at SS and FF | slack >= 0 | +9.8 ps (FF), +30.8 ps (SS) | +9.8 ps (FF), +30.8 ps (SS) |
| Fabric clock | 4 ns | met, both modes | met, both modes |
| Scan shift clock | 10 ns, 16 chains | +233 ps setup, every chain shifts (`make scan-sim`) | the same |
| Port budgets | ingress 400 ps, egress 485 ps, drop vector 355 ps, AHB-Lite 1.6 ns | met, port-register skew 15.7 ps (at most 40 ps) | met, 15.7 ps (at most 44.5 ps) |
| Latency | at most 16 cycles | 12 cycles (bench `+test=latency`) | 12 cycles |
| Throughput, four-copy groups | at least 0.8 copies a cycle | 0.800, 1.0 G copies/s (bench `+test=workload`) | 0.800, 0.9 G copies/s |
| Order across list changes | a group's packets in acceptance order at each port and VLAN | met (bench `+test=ordering`, checked in every run) | met |
| Source port | no copy to its packet's source port, routed or bridged | met (bench `+test=source_port`) | met |
| Keep TTL (profile bit 53) | no TTL edit on a routed IPv4 copy with the bit set | met (bench `+test=keep_ttl`) | met |
| Outline and pins | release 1.1's | unchanged, die 280.368 x 177.120 um (49,659 um²) | the same layout |
| Cells | about 24,000 at synthesis, limit 48,000 | 24,101 at synthesis, 39,764 placed | the same layout |
| Spare cells | about 2% of the placed cells, every register within 30 um of each kind | 850 in 50 clusters, every one tied, reach 28.6 um | the same layout |
| SLVT share | at most 25% of cells | 7.24% (2,878 of 39,764) | the same layout |
| Static IR drop | at most 3% per rail | 2.41% VDD, 2.11% VSS (2.23 mW per macro) | 2.22% VDD, 1.93% VSS (2 mW per macro) |
| Clock tree at SS | skew 5% and insertion 40% of the period | 253.6 to 288.5 ps, skew 34.9 ps (limits 40 and 320 ps) | the same tree (limits 44 and 355 ps) |
| Clock-path slew | 60 ps at every tree pin | 53.5 ps worst at SS, functional and shift modes | the same |
| Routing layers | M1 to M7, every third M7 track left free | met | met |
| Power, workload at TT | estimate | 81.7 mW | 74.7 mW |

Figures that rest on the typical-only SRAM views (macro timing, power and IR
drop) are estimates. The planned size of about 24,000 cells is the count that
the first synthesis measured (plan, Sizes and margins), and nothing was added
or cut to reach a size. The spares are tied, so they draw leakage only.

## Closed and open

Every target above is met at both grades, and the pending list is empty.
Release 2.4 closed the walk order across list changes, the source-port rule
for routed groups, the keep-TTL term in the RTL, and a layout built from that
RTL with release 1.1's outline and pins, with the design review rows K1 to
K5. Open are the known limits below. Earlier releases rebuild from their own
commits, and their figures and pictures are in the release notes. The
metal-only stages of releases 2.2 and 2.3 ([ECO notes](eco/README.rst)) stay
in the tree outside the build and CI, and run at commit 03a85e5.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the reference model's tests, sign-off's lock, design and bench checks at both grades with coverage and mutants at 800 ps, and the flow through placement with its checks, the spare report, equivalence and sign-off's early run |
| `make place` | Synthesis, floorplan, power grid, scan swap and placement |
| `make signoff` | The flow to GDS, the sign-off of the layout at both grades and the project's own checks |
| `make release11-floorplan` | Release 1.1's floorplan, rebuilt from commit 9fc7df1, the start of the frozen check |
| `make write-grade-sdc`, `make sdc-grades` | Write the 889 ps constraints from the 800 ps ones, and check that they are current |
| `make handoff`, `make bus-plan` | The hand-off views, each checked against the sign-off, and the bus plan at 800 ps, after `make signoff` |
| `make mutant-proofs` | The proofs of the mutants that the bench leaves alive |
| `make spare-report`, `make picture-spares` | The spare cells' count, kinds, channels, reach, ties and leakage on the final layout (`SPARE_DEF` and `SPARE_USED` for a change), and their picture |
| `make picture-floorplan`, `make picture-final` | The floorplan picture above, from the DEF in `FLOORPLAN_PICTURE_DEF`, and the picture of the routed layout |
| `python3 -m unittest discover -s tests -t .` | The reference model's tests alone |

The project's checks have `-bad` targets that show them failing on a bad
input (for example `make clock-slew-bad`, `make handoff-bad` and `make
picture-floorplan-bad`). Every result goes under `build/`, which is not
committed.

## Sign-off

`make signoff` signs off the layout as `mre_fast` (800 ps) and `mre`
(889 ps). The frozen check of `mre_fast` holds ports, pins, pin order and
outline to release 1.1's floorplan, which `make release11-floorplan` rebuilds
from that release's commit. The project's own checks then run on the
layout:

| Check | What it holds |
|---|---|
| `make clock-report` | skew and insertion delay at each corner against 5% and 40% of each grade's period |
| `make clock-slew` | the slew at every pin of both clock trees, in each grade and shift mode at SS, TT and FF, against 60 ps |
| `make check-floorplan` | utilization, outline, keep-outs, pin sides and layers, macro orientation, scan chains, spare cells, routing layers and the M7 reservation |
| `make check-vt` | the SLVT share |
| `make scan-sim` | every chain of the placed and routed netlists shifts, and no spare flop is clocked or chained |
| `make spare-report` | the spares' count, kinds, channels and reach, the ties of every unused spare and the spares in use |
| `make xcheck` | no control output is unknown after both resets at their minimum lengths, in four-state simulation |
| `make mutant-proofs` | the mutants that the bench leaves alive change no output |
| `make check-review` | each design review row against its passing runs in both sign-offs |

In the release run the two sign-offs ended:

```
SIGNOFF PASS mre_fast: 31 passed; not applicable: antenna, rebuilt, levels
SIGNOFF PASS mre: 30 passed; not applicable: frozen, antenna, rebuilt, levels
```

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, formats, registers, collisions and resets, which you verify against |
| [doc/plan.rst](doc/plan.rst) | The implementation: pipeline, memories, clocks and speed grades, resets, floorplan, spare cells, power grid, sizes and margins |
| [doc/units.rst](doc/units.rst) | Signals between the units |
| [doc/integration.rst](doc/integration.rst) | Pin order and layers, M7 tracks, bumps, speed grades and drop-in, reset requirements |
| [doc/design_review.rst](doc/design_review.rst) | The plan's review: each finding, its fix and the test that covers it |
| [doc/handoff.rst](doc/handoff.rst) | The hand-off views, how they are made and checked, and how to use them |
| [doc/release.rst](doc/release.rst) | Every release: its change, figures, layout picture, commit, views and known limits |
| [eco/README.rst](eco/README.rst) | The metal-only changes of releases 2.2 and 2.3 (ECO 2 and ECO 3), which run at commit 03a85e5: the patches, the copy, the layout stages, their plan, review rows, pictures and figures |
| [doc/bus_plan.rst](doc/bus_plan.rst) | Stations, layers, lengths and slack of each wide bus at 800 ps (generated) |
| [tb/README.rst](tb/README.rst) | The testbench's runs, clocks and directed cases |
| [runs/](runs/) | The run table and a record of each run that decided something |

## Tools

You need the `signoff` command (1.6d), the synthesis, layout, simulation and
equivalence tools, OpenROAD and OpenSTA, Yosys with SBY, KLayout's Python
module, Verilator, Python 3 and GNU make, with the ASAP7 platform of
OpenROAD-flow-scripts under `FLOW_HOME`. [tools/README.rst](tools/README.rst)
names each tool, its version and the steps that it runs.

## Known limits

- The SRAM macros have typical-only timing views and no layout in the kit.
  The GDS holds them as empty cells, which the chip merge must supply.
- Four mutants survive sign-off's mutant check at each grade (27 of 30 and 19
  of 20 caught, above the bars of 26 and 14). Mutants 14, 23, 30 and 96 show
  at no port, and proofs over a stated cut decide them ([mutant
  proofs](tests/mutants/README.rst)). The proofs assume that `rst_n` and
  `hresetn` are asserted together at power-up, as the interface specification
  (Resets) requires, and at least three `clk` edges in each `hclk` period.
- After a group or node write in traffic, the walker reads nodes for one walk
  at a time until every walk in flight at the write has ended, so a packet
  accepted then waits for the older walks' lists, up to about 4,100 cycles
  behind a 2,047-node list. The figures of latency and throughput assume no
  control accesses (interface specification, Latency and throughput).
- A routed copy to its packet's source port is dropped in every VLAN of that
  port, so a routed flow cannot be sent back out of the port that it came in
  on, even in another VLAN.
- Hold slack is +9.8 ps at FF. A flat read of the chip can see hold inside
  the block 4 to 6 ps worse than the block alone, which the routed hold repair
  leaves room for.
- The clock tree's skew at SS is 34.9 ps of 40 ps after the routed stage has
  sized up 61 late leaf buffers; the tree builder alone left 43.1 ps
  ([run 33](runs/33_layout_2_4.rst)).
- This RTL places the walk queue in the prune channel, about 70 um east of
  the walker, and the worst setup path runs into the slot free map beside it
  (+33.7 ps at 800 ps). A placement region for the ingress cells was tried on
  release 1.0 and lost timing (run 05), and none was tried here.
- The timing views cannot carry sign-off's clock reconvergence credit at the
  outputs, and they lump the wire ahead of each input's first cell into the
  pin's capacitance ([hand-off](doc/handoff.rst), Timing views). The flow
  keeps each input's first cell within 10 um of its pin, and the top-level
  check allows 4 ps (setup) and 3 ps (hold) at every port after it takes the
  credit out.
- The spare report counts a cluster in the channel nearest to it, and 12 of
  the 50 clusters stand in the open rows of a macro column. It checks ties and
  used spares from the DEF's connections, and LVS covers the wiring.
- `tests/cases` keeps release 2.1's edit vectors, because they equal the
  locked copies. The bench reads the vectors of the keep-TTL rule, which the
  generator writes to `tests/cases/edit`.
- The bench runs `keep_ttl` (which begins with the `edits` sequence) in place
  of `edits`, because sign-off takes at most twelve runs. No mutant that
  sign-off draws falls in the keep-TTL term, and the fault that takes the
  term out fails `keep_ttl` (sign-off's faults check).
