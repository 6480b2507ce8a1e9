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

**Status: signed off.** The RTL is frozen at commit bec95aa. The whole
`make signoff` (the flow from synthesis to GDS, the sign-off command in both
modes at every corner, and the project's own checks) gave `SIGNOFF PASS` at
commit 890390b, and again at c90714c, on a layout that a clean checkout
rebuilds byte for byte (runs/12_frozen_signoff.rst). The figures below come
from those runs.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 889 ps, setup slack >= 0 | +62.9 ps, routed and extracted, both modes | run 12 |
| Hold at SS and FF | slack >= 0 | +6.1 ps (FF) | run 12 |
| Fabric clock | 4 ns | met, both modes | run 12 |
| Scan shift clock | 10 ns | +464 ps setup; 16 chains shift (`make scan-sim`) | run 12 |
| Port budgets | 400, 485, 355 ps; 1.6 ns | met; port-register skew 18.5 ps | run 12 |
| Latency | <= 16 cycles | 12 cycles | bench `+test=latency`, run 12 |
| Throughput, four-copy groups | >= 0.8 copies a cycle | 0.800 | bench `+test=workload`, run 12 |
| Starting utilization | 48% | 48.0% (`make check-floorplan`) | run 12 |
| Outline | about 1.6:1, long axis east-west | core 276.048 x 172.800 um (1.60:1), die 280.368 x 177.120 um (49,659 um2) | fixed at RTL freeze |
| Cells | about 24,000 at synthesis (limit 48,000) | 23,874 at synthesis, 39,619 placed with the clock trees and repair buffers | run 12 |
| SLVT share | <= 25% of cells | 0% (`make check-vt`) | run 12 |
| Static IR drop | <= 3% per rail | 2.18% VDD, 1.95% VSS | run 12 |
| Clock tree | skew and insertion from the plan | skew 39.4 ps, insertion 283 to 322 ps at SS; 31.3 and 25.8 ps skew at TT and FF (`make clock-report`) | run 12 |
| Routing layers | M1 to M7, every third M7 track left free | met (`make check-floorplan`, sign-off routing) | run 12 |

Figures that rest on the typical-only SRAM views (macro timing, power and IR
drop) are estimates. The statement of work's 50,000 cells was an estimate.
The first synthesis measured about 24,000 at the largest copy FIFO depth, and
the planned size is corrected to that figure. Nothing was added or cut to
reach a size.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the reference model's tests, sign-off's lock, design, bench, coverage and mutant checks, and the flow through placement with its checks, equivalence and sign-off's early run |
| `make place` | Synthesis, floorplan, power grid, scan swap, placement |
| `make signoff` | The whole flow to GDS, the whole sign-off and the project's own checks |
| `make handoff`, `make bus-plan` | The hand-off views and the bus plan, from the final layout |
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
| [doc/handoff.rst](doc/handoff.rst) | The hand-off views and how they are made |
| [doc/bus_plan.rst](doc/bus_plan.rst) | Stations, layers, lengths and slack of each wide bus (generated) |
| [runs/](runs/) | The run table and a record of each run that decided something |

## Sign-off

The fifth whole run of `signoff run signoff/mre.toml` (runs/12_frozen_signoff.rst)
ended:

```
PASS  gatesim      24 of 24 items passed, 335 s
PASS  slack        36 of 36 items passed, 522 s
PASS  ir           2 of 2 items passed, 858 s
PASS  drc          3 of 3 items passed, 964 s
PASS  clocks       16 of 16 items passed, 1228 s
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS mre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

The pending list is empty. The project's own checks, which `make signoff`
runs after the command, all passed in the same run: `make clock-report` (skew
and insertion delay at each corner), `make check-floorplan` (utilization, the
outline, keep-outs, pin sides and layers, macro orientation, scan chains, routing
layers, the M7 reservation), `make check-vt` (SLVT share), `make
check-review` (each design review row against its passing runs), `make
scan-sim` (every chain of the placed and routed netlists shifts: 8,828 of
8,828 scan flops) and `make xcheck` (no control output unknown after both
resets at their minimum lengths, in four-state simulation). Each has a `-bad`
target that shows it failing on a bad input.

## Known limits

- The SDC sets no clock-path slew limit, so the project has no clock-slew
  script; sign-off's clock check reads the clock slew (23.3 ps worst, limit
  60 ps).
- Four mutants survive; each was traced to behaviour that no port shows
  (runs/09_mutation_netlist.rst). No test was added for them.
- The SRAM macros have typical-only timing views and no layout in the kit;
  the GDS holds them as empty cells, which the chip merge must supply.
