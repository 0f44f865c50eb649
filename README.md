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

![mds_top of run t5 after placement: four partitions in a row under the top band, the four top SRAMs against the north edge](runs/pictures/t5_top_place.png)

The design is **not signed off**. Both levels have been through the full
flow to GDS and a full `signoff run` (partition r12, top t4 on the older
partition r10, both SIGNOFF FAIL); every miss stands in `signoff/pending`
with its figure and cause, and in `runs/README.rst`. Since t4 the top's
floorplan has been redesigned so that its band routes (global route from
32,920 overflowing tracks to 3,516), and the partition has been rebuilt
in its freeze outline, where it routes clean. The top of that floorplan
(run t5, on r12) has reached global route but not yet detailed route, and
the partition's ECO that meets setup at sign-off's parasitics (run r13)
has no top built on it yet. The RTL is frozen (below).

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
`signoff run --only lock,design,bench,mutants,coverage` at both levels, the
partition flow through global placement (which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the floorplan and scan check
`scripts/check_floorplan.py`, and `signoff run --early` at both levels. It
took 8.5 minutes on 15 cores from a clean checkout of 823db67 with an empty
HOME.

`make signoff` builds both levels from the checkout to GDS, runs the
sign-off command on each, and then the project's own checks: flat timing,
utilization, the scan shift simulation of both levels, the clock phase
check and the four-state simulation. It takes hours and runs outside CI.

## Make targets

| Target | Result |
|---|---|
| `synth-group`, `floorplan-group`, `gp-group`, `place-group` | partition stages, each rebuilt only when its inputs' content changes |
| `cts-group`, `grt-group`, `route-group` | partition clock tree, global route and detailed route |
| `eco-group`, `final-group`, `final-views-group` | routing ECO, fill, final report and GDS, and the hand-off views (LEF, Liberty of three corners, SPEF, netlist) of the routed partition |
| `synth-top` ... `route-top`, `eco-top`, `final-top` | the same stages of the top on the partition's views |
| `check-group`, `check-top` | floorplan and scan check of the placed database |
| `ci`, `ci-flow` | the CI steps above, and their flow part alone |
| `signoff` | the full run described above |
| `flat-timing`, `utilization` | flat timing across both levels from the sign-off runs' netlists and parasitics, every mode, both corners; utilization by the plan's definition with the outline that meets it |
| `make -C tests/scan` | scan shift simulation through every chain (`LEVEL=mds_top` for the top with the partition's netlist) |
| `make -C tests/clockphase` | clock high and low phases at every gate, mux and delay cell while groups stop and restart |
| `make -C tests/fourstate` | four-state Icarus simulation of the top |

Build results go to `build/`, which may be a link to a cache folder.

## RTL freeze

The RTL is frozen at 52d097d. Since then one RTL change was made for a
failing sign-off check: in shift the partition's read side takes
`scan_clk` through a delay line of its own (a2c53cb, `scan_clk` port
skew 3.33 ns in run r10). An RTL change needs a reason from a report, a
review or a failing test. The outlines follow from the measured cell
area (`scripts/utilization.py`: standard cells without fill and decap
over core area less macros, and at the top less partitions and
channels).

| Level | Basis | Outline | Die area | Utilization measured |
|---|---|---|---|---|
| `mds_group` (52 %) | 422,314 um2, run r10 | 1,325.28 x 774.90 um | 1,026,959 um2 | 51.93 % (run r12, final) |
| `mds_top` (50 %, sized for 48.5 %) | 661,231 um2, run e3 after the tree | 5,430.72 x 1,108.08 um | 6,017,700 um2 | 47.4 % (run t5 after the tree) |

The top was sized again after freeze, for the partition's new outline
and because its band did not route (design review L1). It
was sized for the low side of 50 +- 2 to leave the band room, and t5's
tree came out 2.3 % smaller than e3's, so it reads 47.4 %.

## Targets and results

Each figure names the commit and run that made it. Timing is at the slow
corner (1.08 V, 125 C) with 5 % OCV and 0.21 ns setup uncertainty. Sign-off
figures come from `signoff run` with its own extraction. Flow figures
before routing use placement parasitics and are estimates.

| Target | Required | Measured | Commit, run | State |
|---|---|---|---|---|
| Samples per core cycle, all groups | 16 | 16.0 | sign-off of r10 (RTL of 52d097d) | met |
| Samples per `grp_clk` cycle, one group | 4 | 4.0 | sign-off of r10 (RTL of 52d097d) | met |
| Record burst | 1 per 4 `core_clk` cycles | 1 per 3 | sign-off of r10 (RTL of 52d097d) | met |
| Group stop, from the ring request | 24 core cycles or less | 7 (13 at 43 MHz) | sign-off of r10 (RTL of 52d097d) | met |
| Group restart | 32 `grp_clk` cycles or less | 13 (11 at 43 MHz) | sign-off of r10 (RTL of 52d097d) | met |
| Mutants, partition | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | 70cfa98, CI | met |
| Mutants, top | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 70cfa98, CI | met |
| Coverage, both levels (in CI) | 90 % lines and branches | 98.9 / 98.6 % (partition), 99.2 / 98.6 % (top) | 70cfa98, CI | met |
| No clock phase shorter than half a period in stop and restart | none | none in 22.1 M phases on 320 nets (zero-delay simulation) | 7aa0ce4, `tests/clockphase` | met |
| Scan shift through every chain | pass | 4 partition chains (final r10), 20 top chains with 17,271 flops (final t4 with r10) | d092620, `tests/scan` | met |
| No unknown control output after reset (four-state) | pass | pass | CI of 70cfa98 | met |
| Partition cells (planned 15,000) | 30,000 or less | 23,907 final | 70235c8, run r12 | limit met, plan missed by 59 % |
| Partition setup, sign-off extraction | 0 or better | -1.296 ns (15 endpoints) in r12; met in r13's sign-off (26 checks pass; shift misses, 4 SRAM pins and record remain) | 70235c8, r12; 1eec446, r13 | open |
| Partition hold, func | 0 or better | met at both corners | 70235c8, r12 | met |
| Partition shift hold and scan_clk port skew | 0 or better, 1.2 ns | -1.50 ns output hold, 2.09 ns port skew (r10: -2.65, 3.33) | 70235c8, r12 | open |
| `grp_clk` insertion, pin to flops | 3.5 to 4.6 ns | 3.94 to 4.55 ns after routing (flow extraction) | d32f0f1, run r9 | met (estimate) |
| Skew within `grp_clk` | 0.6 ns or less | within the limit in the sign-off's clock check in func | 70235c8, r12 | met |
| Partition utilization | 52 % +- 2 | 51.93 % | 70235c8, r12 | met |
| Partition DRC, LVS, antennas | clean | clean | 70235c8, r12 | met |
| Partition static IR drop | 3 % per rail | passed (ideal supplies at its pins) | 70235c8, r12 | met |
| Top setup, sign-off extraction | 0 or better | -5.53 ns (1,336 endpoints) on t4's unclean route; -2.18 ns after t5's tree (flow estimate) | a7dcf28, t4; dd2ac3b, t5 | open |
| Top global route overflow | 0 | 3,516 (t4: 32,920) | dd2ac3b, run t5 | open |
| Top utilization | 50 % +- 2 | 47.4 % after the tree | dd2ac3b, run t5 | open |
| `core_clk` insertion and skew (flat) | 4.6 ns or less, 0.6 ns | 5.55 to 7.38 ns, 1.84 ns (stock tree, unclean route) | d092620, t4 with r10, `make flat-timing` | open |
| `grp_clk` insertion through the top (flat) | 3.5 to 4.6 ns | 4.08 to 4.67 ns, skew 0.571 ns | t4 with r10, `make flat-timing` | open |
| `scan_clk` skew in shift (flat) | 0.6 ns or less | 6.3 ns | t4 with r10, `make flat-timing` | open |
| Full `signoff run` | SIGNOFF PASS | partition FAIL (23 checks pass; setup, SRAM pin limits, shift misses, record); top FAIL (19 checks pass; rtl and record fail, ten checks open on their rows, the DRC deck timed out after 180 minutes) | 70235c8, r12; a7dcf28, t4 | open |
