Testbench on the full RTL
=========================

Run: ``signoff run signoff/mre.toml --only lock,design,bench``, on the RTL
at ``COPY_FIFO_DEPTH`` 32, after commit a64203b.

First result. Eleven of the twelve runs passed. The workload run failed its
throughput check::

    BENCH FAIL [3701] workload: copies_per_cycle 0.7990 is below 0.8

Diagnosis. 399 of the 400 five-cycle periods carried four copies. The first
period carried two. The window was counted at ``eg_valid`` from the cycle in
which the free list first emptied, but a copy leaves 12 cycles after it is
read, so the copies in that period were read while header writes still took
every second editor cycle (review finding A4). The window mixed an input-side
event with output-side counts.

Fix. The window now starts one latency (12 cycles) after the free list first
empties, and the specification states it so. The bench still prints the count
from the empty cycle itself as a note, so both figures stay visible. The
design did not change.

==============================  ==================  ==================
Figure                          Before              After
==============================  ==================  ==================
copies_per_cycle                0.7990              0.8000
latency_cycles                  12                  12
Bench items passed              15 of 16            16 of 16
==============================  ==================  ==================

Lines from the report after the fix::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 20 s
    PASS  bench        16 of 16 items passed, 48 s
    figures: bench_copies_per_cycle=0.8 bench_latency_cycles=12

All twelve runs together took about 2 s of simulated work; the bench check,
build included, took 48 s.

Not checked here: gate-level simulation, coverage and mutants (see the
mutants record).
