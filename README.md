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

![Routed layout](runs/layout.png)

**Release 1.0, signed off.** The RTL is frozen at commit bec95aa. Release 1.0
is commit e9b70d2: from a clean clone of it with an empty build folder,
`make signoff SIGNOFF_ARGS=--release` (the flow from synthesis to GDS, the
sign-off command in both modes at every corner with the release bars, and the
project's own checks) gave `SIGNOFF PASS` with nothing open, and `make
handoff` and `make bus-plan` passed every hand-off check (run 15,
runs/15_release.rst). The figures below come from that run. The release notes
are in [doc/release.rst](doc/release.rst).

## Targets and results

| Target | Specification | Measured (run 15) |
|---|---|---|
| Core clock at SS, 5% OCV | 889 ps, setup slack >= 0 | +61.7 ps, routed and extracted, both modes |
| Hold at SS and FF | slack >= 0 | +7.3 ps (FF) |
| Fabric clock | 4 ns | met, both modes |
| Scan shift clock | 10 ns | +451 ps setup; 16 chains shift (`make scan-sim`) |
| Port budgets | 400, 485, 355 ps; 1.6 ns | met; port-register skew 22.5 ps |
| Latency | <= 16 cycles | 12 cycles (bench `+test=latency`) |
| Throughput, four-copy groups | >= 0.8 copies a cycle | 0.800 (bench `+test=workload`) |
| Starting utilization | 48% | 48.0% (`make check-floorplan`) |
| Outline | about 1.6:1, long axis east-west, fixed at RTL freeze | core 276.048 x 172.800 um (1.60:1), die 280.368 x 177.120 um, 49,659 um2 (goal 49,650 to 49,660) |
| Cells | about 24,000 at synthesis (limit 48,000) | 23,874 at synthesis, 40,125 placed with the clock trees and repair buffers |
| SLVT share | <= 25% of cells | 0% (`make check-vt`) |
| Static IR drop | <= 3% per rail, 2 mW per macro | 2.17% VDD, 1.93% VSS |
| Clock tree | skew 44 ps, insertion 355 ps | skew 42.6 ps, insertion 281 to 324 ps at SS; 28.2 and 25.7 ps skew at TT and FF (`make clock-report`) |
| Clock-path slew | 60 ps at every tree pin (SDC) | 55.3 ps worst at SS, 38.2 at TT, 35.6 at FF, both modes (`make clock-slew`) |
| Routing layers | M1 to M7, every third M7 track left free | met (`make check-floorplan`, sign-off routing, `make abstract-check`) |
| Power, workload at TT | estimate | 73.8 mW, of which macros 60.9 mW |

Figures that rest on the typical-only SRAM views (macro timing, power and IR
drop) are estimates. The statement of work's 50,000 cells was an estimate.
The first synthesis measured about 24,000 at the largest copy FIFO depth, and
the planned size is corrected to that figure. Nothing was added or cut to
reach a size.

### Closed and open

Every target above is met in the release run, and nothing is on the pending
list. The known limits below are open.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the reference model's tests, sign-off's lock, design, bench, coverage and mutant checks, and the flow through placement with its checks, equivalence and sign-off's early run |
| `make place` | Synthesis, floorplan, power grid, scan swap, placement |
| `make signoff` | The whole flow to GDS, the whole sign-off and the project's own checks |
| `make handoff`, `make bus-plan` | The hand-off views, each checked against the sign-off, and the bus plan, from the final layout after `make signoff` |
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
| [doc/release.rst](doc/release.rst) | Release 1.0: its commit, views, checks and known limits |
| [doc/bus_plan.rst](doc/bus_plan.rst) | Stations, layers, lengths and slack of each wide bus (generated) |
| [runs/](runs/) | The run table and a record of each run that decided something |

## Sign-off

The release run of `signoff run signoff/mre.toml --release` ended:

```
PASS  lock         2 of 2 items passed, 0 s
PASS  mutants      7 of 7 items passed, 224 s
PASS  gatesim      24 of 24 items passed, 295 s
PASS  slack        36 of 36 items passed, 317 s
PASS  ir           2 of 2 items passed, 916 s
PASS  drc          3 of 3 items passed, 1018 s
PASS  clocks       16 of 16 items passed, 1033 s
PASS  goals        4 of 4 items passed, 0 s
PASS  faults       1 of 1 items passed, 78 s
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS mre: 30 passed; not applicable: frozen, antenna, rebuilt, levels
```

The project's own checks, which `make signoff` runs after the command, all
passed in the same run: `make clock-report` (skew and insertion delay at each
corner), `make clock-slew` (the slew at every pin of both clock trees in both
modes at SS, TT and FF, against the SDC's 60 ps), `make check-floorplan`
(utilization, the outline, keep-outs, pin sides and layers, macro orientation,
scan chains, routing layers, the M7 reservation), `make check-vt` (SLVT
share), `make check-review` (each design review row against its passing
runs), `make scan-sim` (every chain of the placed and routed netlists shifts),
`make xcheck` (no control output unknown after both resets at their minimum
lengths, in four-state simulation) and `make mutant-proofs` (the four mutants
that the bench leaves alive are proved to change no output). Each has a `-bad`
target that shows it failing on a bad input. `make handoff` then checks every
hand-off view against the sign-off (doc/handoff.rst).

## Tools

The project needs the `signoff` command (1.6d), the synthesis, layout,
simulation and equivalence tools, OpenROAD and OpenSTA, Yosys with SBY, KLayout's
Python module, Verilator, Python 3 and GNU make, with the ASAP7 platform of
OpenROAD-flow-scripts under `FLOW_HOME`. [tools/README.rst](tools/README.rst)
names each tool, its version and the steps it runs.

## Known limits

- Four mutants survive sign-off's mutant check (27 of 30 and 19 of 20 caught,
  above the bars of 26 and 14). None shows at a port; each is decided by a
  proof over a stated cut (runs/14_mutant_proofs.rst). The proofs assume that
  `rst_n` and `hresetn` are asserted together at power-up, which the
  specification does not state, and at least three `clk` edges in each `hclk`
  period.
- Hold slack is +7.3 ps at FF. Flat timing of the block inside a chip can read
  hold inside a block a few ps worse than the block alone.
- The timing views cannot carry the sign-off's clock reconvergence credit at the
  outputs or the resistance of the input wires, so a top reads outputs up to
  33 ps lower at SS than the sign-off; the top-level check allows 5 ps (setup)
  and 9 ps (hold) after taking the credit out (doc/handoff.rst).
- The SRAM macros have typical-only timing views and no layout in the kit;
  the GDS holds them as empty cells, which the chip merge must supply.
