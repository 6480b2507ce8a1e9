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

![Floorplan of release 2.3: the SRAM macros by function, the standard-cell rows and the beat bus's pipeline station](runs/floorplan_2_3.png)

Data flow west to east through the ingress strip, the group and node columns,
the walker channel, the VLAN maps and port-state macros around the prune
channel, the header block around the editor channel, and the east strip with
the output registers. The red cells are the beat bus's pipeline station, the
only station on a wide bus ([bus plan](doc/bus_plan.rst)). The picture is
drawn by `make picture-floorplan` from the released layout.

## Release

The current release is 2.3. It gives profile bit 53 (keep TTL) its meaning: a
routed IPv4 copy whose profile has the bit set keeps its TTL and header
checksum (interface specification, Editing). The change is made in the metal
layers of the routed 2.1 database with two of its spare NOR2 gates, and it
changes six masks, V1 to M4. Ports, registers, cycles, outline, pins and
limits are those of 2.1 ([ECO 3](eco/README.rst)). Release 2.2 made the same
change on ten masks and rebuilds from its own commit.

Release 2.3 is commit 03a85e5. Its release run ([run 31](runs/31_release_2_3.rst))
took a clean clone of that commit beside the lock, with an empty build folder,
and ran `make signoff SIGNOFF_ARGS=--release`, `make handoff` and `make
bus-plan`. All four configurations gave `SIGNOFF PASS` with nothing open, and
every project check and hand-off check passed. The figures below come from
that run.

## Targets and results

| Target | Specification | 1.25 GHz grade, 800 ps (`mre_fast_eco3`) | 1.125 GHz grade, 889 ps (`mre_eco3`) |
|---|---|---|---|
| Core clock at SS, 5% OCV | setup slack >= 0 | +58.2 ps, routed and extracted, both modes | +147.2 ps, both modes |
| Hold at SS and FF | slack >= 0 | +10.4 ps (FF), +31.0 ps (SS) | +10.4 ps (FF), +31.0 ps (SS) |
| Fabric clock | 4 ns | met, both modes | met, both modes |
| Scan shift clock | 10 ns, 16 chains | +358 ps setup, every chain shifts (`make scan-sim`) | the same |
| Port budgets | ingress 400 ps, egress 485 ps, drop vector 355 ps, AHB-Lite 1.6 ns | met, port-register skew 13.8 ps (at most 40 ps) | met, 13.8 ps (at most 44.5 ps) |
| Latency | at most 16 cycles | 12 cycles (bench `+test=latency`) | 12 cycles |
| Throughput, four-copy groups | at least 0.8 copies a cycle | 0.800, 1.0 G copies/s (bench `+test=workload`) | 0.800, 0.9 G copies/s |
| Keep TTL (profile bit 53) | no TTL edit on a routed IPv4 copy with the bit set | met (bench `+test=keep_ttl`, equivalence with the patched synthesis) | met |
| Outline and pins | release 1.1's | unchanged, die 280.368 x 177.120 um (49,659 um²) | the same layout |
| Metal-only change | no cell added, removed, moved or resized | none, 2 spare NOR2s used, 9 nets rerouted | the same layout |
| Masks changed | V1, M2, V2, M3, V3 and M4 only | 6 (V1, M2, V2, M3, V3, M4), M1 and every base layer unchanged, V4 to M9 held by sign-off | the same layout |
| Cells | about 24,000 at synthesis, limit 48,000 | 23,991 at synthesis, 41,558 placed (40,708 without spares) | the same layout |
| Spare cells | about 2% of the placed cells, every register within 30 um of each kind | 850 in 50 clusters, 2 in use and every other one tied, reach 27.1 um | the same layout |
| SLVT share | at most 25% of cells | 4.85% (2,014 of 41,558) | the same layout |
| Static IR drop | at most 3% per rail | 2.42% VDD, 2.14% VSS (2.23 mW per macro) | 2.23% VDD, 1.96% VSS (2 mW per macro) |
| Clock tree at SS | skew 5% and insertion 40% of the period | 266.1 to 298.7 ps, skew 32.6 ps (limits 40 and 320 ps) | the same tree (limits 44 and 355 ps) |
| Clock-path slew | 60 ps at every tree pin | 52.7 ps worst at SS, functional and shift modes | the same |
| Routing layers | M1 to M7, every third M7 track left free | met | met |
| Power, workload at TT | estimate | 81.8 mW, of which macros 66.8 mW | 74.8 mW, of which macros 60.9 mW |

Figures that rest on the typical-only SRAM views (macro timing, power and IR
drop) are estimates. The planned size of about 24,000 cells is the count that
the first synthesis measured (plan, Sizes and margins), and nothing was added
or cut to reach a size. The spares that are not used are tied, so they draw
leakage only.

## Closed and open

Every target above is met at both grades, and the pending list is empty.
Release 2.3 closed the keep-TTL change on six masks: the 2.1 wiring of
`rd_out[53]` kept and a branch routed on M2 to M4 from it, sign-off's frozen
check holding V4 to M9, the mask list with M1 unchanged, the clock spacing
check, the timing table of 2.1, 2.2 and 2.3, and the design review rows J1 to
J10. Open are the known limits below. Earlier releases rebuild from their own
commits, and their figures and pictures are in the release notes.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the reference model's tests, sign-off's lock, design and bench checks of 2.1 at both grades, the ECO copy's model tests and its lock, design, bench, coverage and mutant checks at 800 ps, and the flow through placement with its checks, the spare report, equivalence and sign-off's early run |
| `make place` | Synthesis, floorplan, power grid, scan swap and placement |
| `make signoff` | The flow to GDS, ECO 3 on it, the sign-off of both layouts at both grades and the project's own checks on both layouts |
| `make eco2-copy`, `make eco3-layout` | The patched copy of the sources under `build/eco2`, and the ECO 3 stage on the 2.1 database |
| `make eco3-paths`, `make gds-masks`, `make ndr-spacing`, `make eco3-picture` | The timing table of 2.1, 2.2 and 2.3 at both grades, the masks that differ from the 2.1 GDS, the changed nets' spacing to the clock nets with a non-default rule, and the picture of the change |
| `make release11-floorplan` | Release 1.1's floorplan, rebuilt from commit 9fc7df1, the start of the frozen check |
| `make write-grade-sdc`, `make sdc-grades` | Write the 889 ps constraints from the 800 ps ones, and check that they are current |
| `make handoff`, `make bus-plan` | The hand-off views, each checked against the sign-off, and the bus plan at 800 ps, after `make signoff` |
| `make mutant-proofs` | The proofs of the mutants that the bench leaves alive |
| `make spare-report`, `make picture-spares` | The spare cells' count, kinds, channels, reach, ties and leakage on the final layout (`SPARE_DEF` and `SPARE_USED` for a change), and their picture |
| `make picture-floorplan` | The floorplan picture above, from the DEF in `FLOORPLAN_PICTURE_DEF` |
| `python3 -m unittest discover -s tests -t .` | The reference model's tests alone |

The project's checks have `-bad` targets that show them failing on a bad
input (for example `make clock-slew-bad`, `make handoff-bad` and `make
picture-floorplan-bad`). Every result goes under `build/`, which is not
committed.

## Sign-off

`make signoff` signs off the 2.1 layout as `mre_fast` (800 ps) and `mre`
(889 ps), and the 2.3 layout as `mre_fast_eco3` and `mre_eco3`. The frozen
check of the two 2.3 configurations holds ports, pins, pin order, outline,
base layers, clock tree and the layers V4 to M9 to the 2.1 layout. The
project's own checks then run on both layouts:

| Check | What it holds |
|---|---|
| `make clock-report` | skew and insertion delay at each corner against 5% and 40% of each grade's period |
| `make clock-slew` | the slew at every pin of both clock trees, in each grade and shift mode at SS, TT and FF, against 60 ps |
| `make check-floorplan` | utilization, outline, keep-outs, pin sides and layers, macro orientation, scan chains, spare cells, routing layers and the M7 reservation |
| `make check-vt` | the SLVT share |
| `make scan-sim` | every chain of the placed and routed netlists shifts, and no spare flop is clocked or chained |
| `make spare-report` | the spares' count, kinds, channels and reach, the ties of every unused spare and the spares in use |
| `make eco3-paths`, `make gds-masks`, `make ndr-spacing`, `make eco3-drc` | the timing table of the change with every slack positive, no mask outside V1 to M4 changed, the changed nets at least the clock rule's spacing from the clock root nets, and no router DRC violation on a changed net |
| `make xcheck` | no control output is unknown after both resets at their minimum lengths, in four-state simulation |
| `make mutant-proofs` | the mutants that the bench leaves alive change no output |
| `make check-review` | each design review row against its passing runs in all four sign-offs |

In the release run the four sign-offs ended:

```
SIGNOFF PASS mre_fast: 31 passed; not applicable: antenna, rebuilt, levels
SIGNOFF PASS mre: 30 passed; not applicable: frozen, antenna, rebuilt, levels
SIGNOFF PASS mre_fast_eco3: 31 passed; not applicable: antenna, rebuilt, levels
SIGNOFF PASS mre_eco3: 31 passed; not applicable: antenna, rebuilt, levels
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
| [eco/README.rst](eco/README.rst) | ECO 2 and ECO 3: the patches, the copy, the layout stages, the change's pictures and figures against 2.1, and the keep-TTL bench run |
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
  of 20 caught, above the bars of 26 and 14). Mutants 14, 22, 29 and 96 show
  at no port, and proofs over a stated cut decide them ([mutant
  proofs](tests/mutants/README.rst)). The proofs assume that `rst_n` and
  `hresetn` are asserted together at power-up, as the interface specification
  (Resets) requires, and at least three `clk` edges in each `hclk` period.
- A routed group's list must hold no port and VLAN on which that group's
  packets arrive. The block cannot check this, because it does not know the
  incoming VLAN. The bench's directed run of the source-port rule rests on one
  reading of that rule, which the interface specification states with the
  window for a routed bit written during traffic.
- Hold slack is +10.4 ps at FF. A flat read of the chip can see hold inside
  the block 4 to 6 ps worse than the block alone, which the routed hold repair
  leaves room for.
- The timing views cannot carry sign-off's clock reconvergence credit at the
  outputs, and they lump the wire ahead of each input's first cell into the
  pin's capacitance ([hand-off](doc/handoff.rst), Timing views). The flow
  keeps each input's first cell within 10 um of its pin, and the top-level
  check allows 4 ps (setup) and 3 ps (hold) at every port after it takes the
  credit out.
- The spare report counts a cluster in the channel nearest to it, and 14 of
  the 50 clusters stand in the open rows of a macro column. It checks ties and
  used spares from the DEF's connections, and LVS covers the wiring.
- In ECO 3's routing session `rd_out[53]`'s macro and register pins leave the
  net, with the held shapes up to M4 inside those two cells, so the router
  checked the branch against every shape but those, which lie 35 um from any
  changed net. Sign-off's DRC checks a drawn fifth of the die's windows
  (105 of 522), and the windows of the tap and the NOR2s were not all drawn.
  The branch runs two M3 trunks of about 105 um side by side, the router's
  choice, for 26.9 fF on the net.
- The ECO copy's bench reads its vectors from the literal path `build/eco2`,
  and runs `keep_ttl` (which begins with the `edits` sequence) in place of
  `edits`, because sign-off takes at most twelve runs. No mutant that
  sign-off draws falls in the new term. Dropping or inverting bit 53, planted
  by hand, fails `keep_ttl` at both grades.
