# Chiloe-MDS

Chiloe-MDS is the media defect scanner of an archive tape drive controller,
built in IHP SG13G2. It takes 16 equalized read channel tracks in four clock
groups, detects each track with a soft-output Viterbi detector, finds runs of
low reliability, joins runs on adjacent tracks into defect regions, classifies
each closed region as a dropout, a scratch or another defect, and hands 64-bit
defect records to the buffer manager. Every record is also kept in a
256-entry defect log that the register ring reads.

The group partition `mds_group` serves four tracks and holds two 256x64
SRAMs. It is hardened once and placed four times in the top `mds_top`, which
holds the event intake and correlator, the region merger with two more 256x64
SRAMs, the record output, the defect log in two 256x32 two-port SRAMs, the
ring node and the clock and reset controller. The core clock is 143 MHz
(7.0 ns); each group clock stops and restarts on its own.

![mds_top after placement, four partitions in a row under the top band](runs/pictures/t2_top_place.png)

The design is **not signed off**. Both levels are placed at 7.0 ns. The
partition has also been through its clock tree, global route and a first
detailed route, where it still misses setup and hold; the top has not been
through its clock tree. What is open is listed in `signoff/pending`,
in the table below and in `runs/README.rst`.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the plan and specification: units, pipeline, clocking, resets, budgets, floorplan |
| `doc/interface.rst` | every port and register, and the outcome where requests meet |
| `doc/integration.rst` | notes for the chip integrator |
| `doc/design_review.rst` | review findings, their fixes and the tests or runs that cover them |
| `runs/README.rst` | the table of flow runs and a record of each run that decided something |
| `runs/size.rst` | cell counts and the choice of survivor depth 12 |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. It also needs OpenROAD-flow-scripts
(`$FLOW_HOME`, default `/opt/orfs/flow`), the IHP SG13G2 kit (`$PDK_ROOT`,
default `/opt/pdk`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3 with pytest. `.ci/run` installs pytest when it
is missing and stops when a tool is missing.

## Test command

    make -j6 ci

This runs the model tests, the unit benches, the four-state simulation,
`signoff run --only lock,design,bench,mutants` at both levels, the partition
flow through global placement (which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
the floorplan and scan check `scripts/check_floorplan.py`, and
`signoff run --early` at both levels. It took 6.8 minutes on 15 cores from a clean checkout of 84315ea with an empty HOME.

## Make targets

| Target | Result |
|---|---|
| `synth-group`, `floorplan-group`, `gp-group`, `place-group` | partition stages, each rebuilt only when its inputs' content changes |
| `cts-group`, `grt-group`, `route-group` | partition clock tree, global route and detailed route |
| `views-group` | partition abstract and timing views, one corner per session |
| `synth-top`, `floorplan-top`, `place-top` | top stages on the partition's views |
| `check-group`, `check-top` | floorplan and scan check of the placed database |
| `ci`, `ci-flow` | the CI steps above, and their flow part alone |
| `make -C tests/scan` | scan shift simulation through every chain of the placed partition |
| `make -C tests/fourstate` | four-state Icarus simulation of the top |

Build results go to `build/`, which may be a link to a cache folder.

## Targets and results

Each figure names the commit and run that made it. Timing is at the slow
corner (1.08 V, 125 C) with 5 % OCV and 0.21 ns setup uncertainty, from the
flow's placement parasitics (estimates until extraction). Bench figures come
from `signoff run --only bench` on the top testbench.

| Target | Required | Measured | Commit, run | State |
|---|---|---|---|---|
| Samples per core cycle, all groups | 16 | 16.0 | b517570, bench `workload` | met |
| Samples per `grp_clk` cycle, one group | 4 | 4.0 | b517570, bench `workload` | met |
| Record burst | 1 per 4 `core_clk` cycles | 1 per 3 | b517570, bench `workload` | met |
| Group stop, from the ring request | 24 core cycles or less | 7 (13 at 43 MHz) | b517570, bench `workload`, `slow_clock` | met |
| Group restart | 32 `grp_clk` cycles or less | 13 (11 at 43 MHz) | b517570, bench `workload`, `slow_clock` | met |
| Bench at both levels | pass, under 40 s | 9 of 9 runs, 32 s of run time | b517570, `signoff --only bench` | met |
| Mutants, partition | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | 84315ea, CI | met |
| Mutants, top | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | 84315ea, CI | met |
| Coverage, top (from RTL freeze) | 90 % lines and branches | 99.3 % / 98.8 % | working tree of d44380e, `signoff --only coverage` | met, not yet in CI |
| Partition cells (planned 15,000) | 30,000 or less | 21,803 placed | d32f0f1, run r9 | limit met, plan missed by 45 % |
| Partition setup at placement | -0.35 ns or better | 0.000 (+0.52 ns in r6) | d32f0f1, run r9 | met |
| Partition setup and hold after the tree | 0 or better | +0.376 / +0.050 ns | d32f0f1, run r9 | met |
| Partition after detailed route (RCX estimate) | 0 or better | setup -0.539 ns, hold -0.103 ns | d32f0f1, run r9 | open |
| `grp_clk` insertion, pin to flops | 3.5 to 4.6 ns | 3.94 to 4.55 ns after routing | d32f0f1, run r9 | met (estimate) |
| Skew within `grp_clk` | 0.6 ns or less | 0.573 ns at the tree, 0.608 ns after routing | d32f0f1, run r9 | open |
| Partition utilization | 52 % | 53.0 % after the tree | d32f0f1, run r9 | met; outline fixed at RTL freeze |
| Partition global route overflow | 0 | 0 | d32f0f1, run r9 | met |
| Top setup at placement | 0 or better | -2.668 ns (merger head track count) | 89f866e, run t2 | open |
| Top utilization | 50 % | 49.7 % in a 5,360 x 1,045 um outline | 89f866e, run t2 | met |
| `core_clk` insertion | 4.6 ns or less | 0.70 ns inside the partition; top trunk not built | d32f0f1, run r9 | open |
| Static IR drop | 3 % per rail | not run | | open |
| DRC, LVS, antennas | clean | router: 0 violations, 0 antennas; kit decks not run | d32f0f1, run r9 | open |
| Full `signoff run` | SIGNOFF PASS | not run | | open |
