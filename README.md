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

![mds_top of run t4 after routing, four partitions in a row under the top band; crosses mark the router's violations](runs/pictures/t4_top_final.png)

The design is **not signed off**. Both levels have been through the full
flow once: the partition to a routed and filled GDS with views of three
corners (run r10), and the top on those views to a GDS whose routing is
not clean, because its band does not route in the present floorplan (run
t4). `signoff run` has run in full on both levels and fails; every miss
stands in `signoff/pending` with its figure and cause, and in
`runs/README.rst`. The RTL is frozen (below).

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
took 8.7 minutes on 15 cores from a clean checkout of 70cfa98 with an empty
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

The RTL is frozen at 52d097d (the last change to `rtl/`, which shortened
the region merger's and correlator's paths). From here an RTL change needs
a reason from a report, a review or a failing test. The outlines below are
those that the plan's utilization gives for the measured final cell area,
at the aspect ratio of the present outlines (`scripts/utilization.py`,
standard cells without fill and decap over core area less macros, and at
the top less partitions and channels).

| Level | Final cell area | Commit, run | Utilization now | Outline for the target | Die area |
|---|---|---|---|---|---|
| `mds_group` (52 %) | 422,314 um2 | f40e6e6, run r10 | 54.6 % in 1,300 x 760 um | 1,325.4 x 774.9 um | 1,027,000 um2 |
| `mds_top` (50 %) | 714,761 um2 | d092620, run t4 | 48.1 % in 5,360 x 1,116 um | 5,360 x 1,105.7 um | 5,926,500 um2 |

The partition of this hand-off is still built in 1,300 x 760 um, and the
top places four of them in a row at a pitch of 1,340 um. Taking the
partition's outline to 1,325.4 x 774.9 um moves that pitch to 1,365.4 um
and the top's width to 5,462 um.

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
| Partition cells (planned 15,000) | 30,000 or less | 23,944 final | f40e6e6, run r10 | limit met, plan missed by 60 % |
| Partition setup, sign-off extraction | 0 or better | -1.168 ns (61 endpoints); -0.957 ns with the ECO of 0f72947 (run r11) | f40e6e6, r10 | open |
| Partition hold, func | 0 or better | met at both corners | f40e6e6, r10 | met |
| Partition shift hold and scan_clk port skew | 0 or better, 1.2 ns | -2.65 ns output hold, 3.33 ns port skew | f40e6e6, r10 | open (tree plan) |
| `grp_clk` insertion, pin to flops | 3.5 to 4.6 ns | 3.94 to 4.55 ns after routing (flow extraction) | d32f0f1, run r9 | met (estimate) |
| Skew within `grp_clk` | 0.6 ns or less | 0.608 ns (flow extraction), 0.591 ns (sign-off extraction, scratch copy) | d32f0f1, r9; r10 | open |
| Partition utilization | 52 % +- 2 | 54.6 % | f40e6e6, r10 | open; outline at freeze above |
| Partition DRC, LVS, antennas | clean | LVS clean; 24,265 DRC and 14 antenna nets in r10; all clean in r11 | f40e6e6, r10; 0f72947, r11 | open |
| Partition static IR drop | 3 % per rail | passed (ideal supplies at its pins) | f40e6e6, r10 | met |
| Top setup, sign-off extraction | 0 or better | -5.53 ns (1,336 endpoints) on an unclean route; -2.31 ns placed | d092620, run t4 | open |
| Top global route overflow | 0 | 32,920 | a8e2895, run t4 | open |
| Top utilization | 50 % +- 2 | 48.1 % | d092620, run t4 | met |
| `core_clk` insertion and skew (flat) | 4.6 ns or less, 0.6 ns | 5.55 to 7.38 ns, 1.84 ns (stock tree, unclean route) | d092620, t4 with r10, `make flat-timing` | open |
| `grp_clk` insertion through the top (flat) | 3.5 to 4.6 ns | 4.08 to 4.67 ns, skew 0.571 ns | t4 with r10, `make flat-timing` | open |
| `scan_clk` skew in shift (flat) | 0.6 ns or less | 6.3 ns | t4 with r10, `make flat-timing` | open |
| Full `signoff run` | SIGNOFF PASS | partition FAIL (23 checks pass, 6 fail); top: 19 checks pass and 8 fail, the DRC deck had not ended after 50 minutes when this was landed | r10 at 0f72947; t4 at d092620 | open |
