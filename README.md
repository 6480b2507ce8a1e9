# Spodumene-MRE

Spodumene-MRE is the multicast replication and egress VLAN editing engine of
one pipe of a 25.6 Tb/s data-center switch. It takes each multicast packet as
a 64-bit descriptor and a 128-byte header, walks the packet's replication list
through a group table and linked nodes, drops the copies that must not leave
(congestion, source port, spanning-tree state), and sends one edited header
(VLAN tag insert, replace or strip, source MAC, IPv4 TTL with an incremental
checksum) and copy descriptor per surviving copy to the egress queue. It is one
flat ASAP7 block with 22 SRAM macros, timed at 889 ps (1.125 GHz) at the slow
corner, with an AHB-Lite control port on a 250 MHz fabric clock.

![Routed layout of release 1.1](runs/layout_1_1.png)

**Release 1.1, signed off.** Release 1.1 lets a routed group's copy leave on
the packet's source port, in another VLAN of that port, and keeps the
source-port drop for bridged groups (interface specification, Copies). It is
an ECO on the routed database of release 1.0: the 1.0 RTL (frozen at commit
bec95aa), bench, constraints and flow scripts are unchanged and rebuild the
1.0 DEF byte for byte, the change is a set of patches in `eco/` applied to a
copy under `build/eco1`, and `flow/eco1.tcl` adds one OR2 gate to each prune
lane in free sites of the 1.0 layout. `make signoff` signs off both releases,
1.0 as `mre` and 1.1 as `mre_eco1`. Release 1.1 is commit 9fc7df1: from a
clean clone of it with an empty build folder, `make signoff
SIGNOFF_ARGS=--release` gave `SIGNOFF PASS` for both with nothing open and
every project check passing, and `make handoff` and `make bus-plan` passed
every hand-off check on the 1.1 database (run 17, runs/17_release_1_1.rst).
The 1.1 figures below come from that run, and 1.0's from its own release run
(run 15). The release notes are in [doc/release.rst](doc/release.rst).

## Targets and results

| Target | Specification | Release 1.1 (run 17, commit 9fc7df1) | Release 1.0 (run 15, commit e9b70d2) |
|---|---|---|---|
| Core clock at SS, 5% OCV | 889 ps, setup slack >= 0 | +65.3 ps, routed and extracted, both modes | +61.7 ps |
| Hold at SS and FF | slack >= 0 | +7.3 ps (FF) | +7.3 ps (FF) |
| Fabric clock | 4 ns | met, both modes | met |
| Scan shift clock | 10 ns | +451 ps setup; 16 chains shift (`make eco1-checks`) | +451 ps; 16 chains shift |
| Port budgets | 400, 485, 355 ps; 1.6 ns | met; port-register skew 22.5 ps | met; 22.5 ps |
| Latency | <= 16 cycles | 12 cycles (bench `+test=latency`) | 12 cycles |
| Throughput, four-copy groups | >= 0.8 copies a cycle | 0.800 (bench `+test=workload`) | 0.800 |
| Source-port rule | bridged copies dropped, routed copies judged by port state | bench `+test=routed_source` and every other run of the patched bench | every copy to the source port dropped |
| Starting utilization | 48% | 48.0%, the 1.0 floorplan | 48.0% (`make check-floorplan`) |
| Outline | about 1.6:1, long axis east-west, fixed at RTL freeze | unchanged (frozen check): die 280.368 x 177.120 um, 49,659 um2 | core 276.048 x 172.800 um (1.60:1), die 49,659 um2 (goal 49,650 to 49,660) |
| ECO changes | only what the change needs | 2 cells added, none removed, resized or moved; 74 nets rerouted (5 touched) | n/a |
| Cells | about 24,000 at synthesis (limit 48,000) | 23,869 at synthesis of the patched copy, 40,127 placed | 23,874 at synthesis, 40,125 placed |
| SLVT share | <= 25% of cells | 0% | 0% (`make check-vt`) |
| Static IR drop | <= 3% per rail, 2 mW per macro | 2.17% VDD, 1.93% VSS | 2.17% VDD, 1.93% VSS |
| Clock tree | skew 44 ps, insertion 355 ps | skew 42.6 ps, insertion 281 to 324 ps at SS; 28.3 and 25.8 ps skew at TT and FF | 42.6 ps; 28.2 and 25.7 ps (`make clock-report`) |
| Clock-path slew | 60 ps at every tree pin (SDC) | 55.3 ps worst at SS, both modes | 55.3 ps (`make clock-slew`) |
| Routing layers | M1 to M7, every third M7 track left free | met (sign-off routing) | met (`make check-floorplan`, `make abstract-check`) |
| Power, workload at TT | estimate | 73.8 mW, of which macros 60.9 mW | 73.8 mW |

Figures that rest on the typical-only SRAM views (macro timing, power and IR
drop) are estimates. The statement of work's 50,000 cells was an estimate.
The first synthesis measured about 24,000 at the largest copy FIFO depth, and
the planned size is corrected to that figure. Nothing was added or cut to
reach a size.

### Closed and open

Every target above is met for both releases, and nothing is on the pending
list. Closed with 1.1: the source-port rule, the power-up reset requirement
(interface specification, Resets), and the review rows F1 to F5 of
doc/design_review.rst. The known limits below are open.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the reference model's tests, sign-off's lock, design, bench, coverage and mutant checks for both releases (1.1 on the patched copy), and the flow through placement with its checks, equivalence and sign-off's early run |
| `make place` | Synthesis, floorplan, power grid, scan swap, placement |
| `make signoff` | The 1.0 flow to GDS, ECO 1 on it, the whole sign-off of both releases and the project's own checks on both |
| `make eco1-copy`, `make eco1-synth` | The patched copy of the sources under `build/eco1`, with its design file, and its synthesis |
| `make eco1-gds`, `make eco1-paths` | The ECO stage on the 1.0 database and its GDS, and the compare flops' paths before and after |
| `make eco1-checks` | The project's own checks on the ECO layout and the patched copy |
| `make handoff`, `make bus-plan` | The hand-off views, each checked against the sign-off, and the bus plan, from the 1.1 layout after `make signoff` |
| `make handoff-bad` | Each hand-off check on a bad input, which must fail |
| `make mutant-proofs` | The proofs of the four mutants that the bench leaves alive |
| `python3 -m unittest discover -s tests -t .` | The reference model's tests alone |

`build/` is where every result goes; it is not committed. The tools that run
each step, and their versions, are listed in [tools/README.rst](tools/README.rst).

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, formats, registers, collisions and resets: what to verify against |
| [doc/plan.rst](doc/plan.rst) | The specification's implementation: pipeline, memories, clocks, resets, floorplan, power grid, sizes and margins |
| [doc/units.rst](doc/units.rst) | Signals between the units |
| [doc/integration.rst](doc/integration.rst) | Pin order and layers, M7 tracks, bumps, reset requirements |
| [doc/design_review.rst](doc/design_review.rst) | The plan's review: each finding, its fix and the test that covers it |
| [doc/handoff.rst](doc/handoff.rst) | The hand-off views, how they are made and checked, and how to use them |
| [doc/release.rst](doc/release.rst) | Releases 1.1 and 1.0: the change, commits, views, checks and known limits |
| [eco/](eco/) | The patches of ECO 1 and the rules that apply them |
| [doc/bus_plan.rst](doc/bus_plan.rst) | Stations, layers, lengths and slack of each wide bus (generated) |
| [runs/](runs/) | The run table and a record of each run that decided something |

## Sign-off

In the release run of 1.1 (run 17), `signoff run signoff/mre.toml --release`
on the rebuilt 1.0 layout ended `SIGNOFF PASS mre: 30 passed; not
applicable: frozen, antenna, rebuilt, levels`, and `signoff run
signoff/mre_eco1.toml --release` on the ECO layout ended:

```
PASS  lock         2 of 2 items passed, 1 s
PASS  bench        16 of 16 items passed, 104 s
PASS  coverage     3 of 3 items passed, 178 s
PASS  equiv        6 of 6 items passed, 220 s
PASS  mutants      7 of 7 items passed, 257 s
PASS  frozen       6 of 6 items passed, 422 s
PASS  gatesim      24 of 24 items passed, 428 s
PASS  slack        36 of 36 items passed, 470 s
PASS  ir           2 of 2 items passed, 1021 s
PASS  drc          3 of 3 items passed, 1094 s
PASS  clocks       16 of 16 items passed, 1091 s
PASS  goals        11 of 11 items passed, 0 s
PASS  faults       1 of 1 items passed, 74 s
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS mre_eco1: 31 passed; not applicable: antenna, rebuilt, levels
```

The fault of `mre_eco1` takes the RTL change back out of the patched copy,
and the bench's `routed_source` run fails on it. The project's own checks,
which `make signoff` runs after both commands, all passed in the same run. On
the 1.0 layout: `make clock-report` (skew and insertion delay at each
corner), `make clock-slew` (the slew at every pin of both clock trees in both
modes at SS, TT and FF, against the SDC's 60 ps), `make check-floorplan`
(utilization, the outline, keep-outs, pin sides and layers, macro orientation,
scan chains, routing layers, the M7 reservation), `make check-vt` (SLVT
share), `make scan-sim` (every chain of the placed and routed netlists shifts),
`make xcheck` (no control output unknown after both resets at their minimum
lengths, in four-state simulation) and `make mutant-proofs` (the four mutants
that the bench leaves alive are proved to change no output). On the ECO
layout and the patched copy, `make eco1-checks` runs the clock report, the
clock slew check, the SLVT share, the scan shift of the routed netlist, the
four-state reset check and the mutant proofs. The floorplan check reads the
placed design, which the ECO does not change, and for the ECO layout the
frozen check holds its outline, pins, pin order and placement to 1.0's.
`make check-review` then holds each design review row to its passing runs in
both sign-offs. Each check has a `-bad` target that shows it failing on a bad
input. `make handoff` then checks every hand-off view of the 1.1 layout
against its sign-off (doc/handoff.rst).

## Tools

The project needs the `signoff` command (1.6d), the synthesis, layout,
simulation and equivalence tools, OpenROAD and OpenSTA, Yosys with SBY, KLayout's
Python module, Verilator, Python 3 and GNU make, with the ASAP7 platform of
OpenROAD-flow-scripts under `FLOW_HOME`. [tools/README.rst](tools/README.rst)
names each tool, its version and the steps it runs.

## Known limits

- Four mutants survive sign-off's mutant check on each release (27 of 30 and
  19 of 20 caught, above the bars of 26 and 14), the same four on the patched
  copy. None shows at a port; each is decided by a proof over a stated cut
  (runs/14_mutant_proofs.rst), run on both releases. The proofs assume that
  `rst_n` and `hresetn` are asserted together at power-up, which the interface
  specification (Resets) now requires, and at least three `clk` edges in each
  `hclk` period.
- A routed group's list must hold no port and VLAN on which that group's
  packets arrive. The block cannot check this, because it does not know the
  incoming VLAN.
- ECO 1's detailed route moved 69 nets that the change does not touch, one of
  them a clock net whose cells and sinks are unchanged (runs/16_eco1.rst).
- The patched bench's directed run and its scoreboard rest on one reading of
  the 1.1 rule. No run flips a group's routed bit while its packets have
  copies to the source port in flight, and the edits run still skips vectors
  whose egress port is the source port.
- Hold slack is +7.3 ps at FF. Flat timing of the block inside a chip can read
  hold inside a block a few ps worse than the block alone.
- The timing views cannot carry the sign-off's clock reconvergence credit at the
  outputs or the resistance of the input wires, so a top reads outputs up to
  33 ps lower at SS than the sign-off; the top-level check allows 5 ps (setup)
  and 9 ps (hold) after taking the credit out (doc/handoff.rst).
- The SRAM macros have typical-only timing views and no layout in the kit;
  the GDS holds them as empty cells, which the chip merge must supply.
