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

**Status: not signed off.** The design is routed to GDS and the whole sign-off
has run on it; the misses are listed in `signoff/pending` and below.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV | 889 ps, setup slack >= 0 | +62.9 ps, routed and extracted, both modes | sign-off `--only slack`, runs/10_ir_drop.rst |
| Hold at SS and FF | slack >= 0 | +6.1 ps | sign-off `--only slack`, runs/10_ir_drop.rst |
| Fabric clock | 4 ns | met at placement | runs/06_first_placed_timing.rst |
| Latency | <= 16 cycles | 12 cycles | bench `+test=latency`, runs/07_bench_first_pass.rst, a64203b |
| Throughput, four-copy groups | >= 0.8 copies a cycle | 0.8000 | bench `+test=workload`, runs/07_bench_first_pass.rst, a64203b |
| Starting utilization | 48% | 48.0% | runs/02_core_height.rst |
| Cells | about 50,000 | 23,806 at `COPY_FIFO_DEPTH` 32 (48% of plan) | runs/01_first_synthesis.rst |
| SLVT share | <= 25% of cells | 0% (LVT logic) | flow settings |
| Static IR drop | <= 3% per rail | 2.18% VDD, 1.95% VSS | sign-off `--only grid,power,ir,routing,drc,lvs`, runs/10_ir_drop.rst |
| Routing layers | M1 to M7, every third M7 track left free | met | `make check-floorplan`, sign-off routing |

Figures that rest on the typical-only SRAM views (macro timing, power and IR
drop) are estimates.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the reference model's tests, sign-off's lock, design, bench, coverage and mutant checks, and the flow through placement with its checks, equivalence and sign-off's early run |
| `make place` | Synthesis, floorplan, power grid, scan swap, placement |
| `make signoff` | The whole flow to GDS and the whole sign-off |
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
| [runs/](runs/) | The run table and a record of each run that decided something |

## Sign-off

The third whole run of `signoff run signoff/mre.toml` (runs/08_first_routed_signoff.rst)
passed 26 checks in both modes at every corner, among them bench, coverage,
mutants, equivalence, crossings, slack, clocks, electrical, routing, DRC and
LVS, and failed three (the IR drop has since been closed, run 10):

```
FAIL  gatesim      20 of 24 items passed
FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.6304 % (at most 3), 25.4 mV at u_editor.u_desc.u_macro (179.356, 17.232)
        fail drop/VSS: 3.0396 % (at most 3), 21.3 mV at u_editor.u_desc.u_macro (179.356, 17.232)
ERROR record       0 of 1 items passed
SIGNOFF FAIL mre (not signed off): 26 passed; failed: gatesim, ir, record
```

Figures from that run: 23,874 cells at synthesis, die 280.368 x 177.120 um
(49,659 um2), 52% utilization after the ECO, 74.1 mW on the workload
(an estimate, from the macros' typical views), clock skew 36 ps and insertion
274 ps at the flops.

## Open items

Every open item stands in `signoff/pending` with its figure:

| Item | Figure | Cause |
|---|---|---|
| Gate-level `reset_fabric` and `reset_both` | fail on the synthesized and routed netlists; pass on the RTL | not yet found; the bench drives the ports from class tasks, whose writes Verilator schedules differently on netlists (runs/09_mutation_netlist.rst) |
| Run table for sign-off | no `runs/signoff.csv` | recorded once the layout's misses are closed |
| Cell count | 23,806 against about 50,000 planned | the function needs less logic than estimated; nothing was padded |

The project's own checks: `make check-floorplan` (utilization, keep-outs, pin
sides and layers, macro orientation, scan chains, routing layers, the M7
reservation), `make clock-report` (skew and insertion delay at each corner),
`make scan-sim` (every chain of the placed and routed netlists shifts: 8,828 of
8,828 scan flops) and `make xcheck` (no control output unknown after both
resets at their minimum lengths, in four-state simulation). Each has a `-bad`
target that shows it failing on a bad input.

Not done yet: the RTL freeze with its outline, and a clock-slew script (the
SDC sets no clock-path slew limit; sign-off's own clock check passes). Four mutants survive; each was traced to behaviour that no port shows
(runs/09_mutation_netlist.rst).
