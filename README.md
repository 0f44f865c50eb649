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

![mds_top of run t6 after routing: four partitions in a row under the top band, the region SRAMs a partition half from the centre and the log SRAMs beside them](runs/pictures/t6_final.png)

The design is **not signed off**. Both levels have been through the full
flow to GDS and a full `signoff run`: the partition r16 and the top t6
on r16's views, both SIGNOFF FAIL. Every miss stands in `signoff/pending`
with its figure and cause, and in `runs/README.rst`. The partition has
only its electrical check open (one reset net's slew and one output's
load). The top now routes with no violation, but it misses setup by
3.39 ns at the slow corner, its slews, loads, clock slews and a few
antennas and shift hold paths are open, and the grid's Metal1 rails cross
its SRAMs (45,940 DRC items and the LVS faults at their edges), which
1c1b287 fixes at the floorplan but no top has yet been run with.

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
took 10 minutes on 15 cores, shared with a sign-off run, from a clean
checkout of ab4426a with an empty HOME.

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

The RTL is frozen at 52d097d. Since then three RTL changes were made, each
for a failing check: in shift the partition's read side takes `scan_clk`
through a delay line of its own (a2c53cb, then six cells in 213b86e,
`scan_clk` port skew 3.33 ns in r10 and 2.11 ns in r13), and every clock
gate of the partition and the ring node's read-data gate open while their
region's clear is asserted, with the datapath clears falling once after
`rst_n` (213b86e, gate simulation from one `rst_n` pulse failed 10 of 18
items). An RTL change needs a reason from a report, a review or a failing
test. The outlines follow from the measured cell area
(`scripts/utilization.py`: standard cells without fill and decap over core
area less macros, and at the top less partitions and channels).

| Level | Basis | Outline | Die area | Utilization measured |
|---|---|---|---|---|
| `mds_group` (52 %) | 422,314 um2, run r10 | 1,325.28 x 774.90 um | 1,026,959 um2 | 50.5 % (run r15 after the tree) |
| `mds_top` (50 %, sized for 48.5 %) | 661,231 um2, run e3 after the tree | 5,430.72 x 1,108.08 um | 6,017,700 um2 | 48.2 % (run t6 after the tree) |

## Targets and results

Each figure names the commit and run that made it. Timing is at the slow
corner (1.08 V, 125 C) with 5 % OCV and 0.21 ns setup uncertainty. Sign-off
figures come from `signoff run` with its own extraction. Flow figures
before routing use placement parasitics and are estimates.

| Target | Required | Measured | Commit, run | State |
|---|---|---|---|---|
| Samples per core cycle, all groups | 16 | 16.0 | sign-off of r16 (RTL of 213b86e) | met |
| Samples per `grp_clk` cycle, one group | 4 | 4.0 | sign-off of r16 | met |
| Record burst | 1 per 4 `core_clk` cycles | 1 per 3 | sign-off of r16 | met |
| Group stop, from the ring request | 24 core cycles or less | 7 (14 at 43 MHz) | sign-off of r16 | met |
| Group restart | 32 `grp_clk` cycles or less | 13 (11 at 43 MHz) | sign-off of r16 | met |
| Mutants, both levels | 85 % of 30, 70 % of 20 | passed (2 survivors listed in the run's notes) | 213b86e, CI; r16 | met |
| Coverage, both levels (in CI) | 90 % lines and branches | passed | 213b86e, CI | met |
| Gate simulation, one `rst_n` pulse from a random start | pass | pass at both levels | r16; t6 | met |
| No clock phase shorter than half a period in stop and restart | none | none in 22.1 M phases on 320 nets (zero-delay simulation) | 7aa0ce4, `tests/clockphase` | met |
| Scan shift through every chain | pass | 4 partition chains (final r10), 20 top chains with 17,271 flops (final t4 with r10); not run on r16 and t6 | d092620, `tests/scan` | open |
| No unknown control output after reset (four-state) | pass | pass | CI of 213b86e | met |
| Partition cells (planned 15,000) | 30,000 or less | 19,365 at synthesis | 213b86e, r16 | met |
| Partition setup and hold, every mode, sign-off extraction | 0 or better | +0.091 ns setup, +0.027 ns hold; shift met | 8e20d04, r16 | met |
| Partition `scan_clk` port skew in shift | 1.2 ns | within the bar (2.11 ns in r13) | r16 | met |
| Partition slew, load, fanout | Liberty's limits | one reset net 2.89 ns against 2.51, one output 302 fF against 300; SRAM pins and fanout met | r16 | open |
| Partition recovery / removal, every reset tree | 0 or better | +0.215 ns (slow) / +0.225 ns (fast), shift held | r16, `make reset-timing` | met |
| Partition utilization | 52 % +- 2 | 50.5 % after the tree | r15 | met |
| Partition DRC, LVS, antennas, IR drop | clean, 3 % | clean | r16 | met |
| Top global route overflow | 0 | 527 (t5: 3,516, t4: 32,920); detailed route ended with no violation | 6c104d0, t6 | met after detailed route |
| Top setup, sign-off extraction | 0 or better | -3.394 ns, 1,251 endpoints (t4: -5.53 ns) | 6c104d0, t6 | open |
| Top hold, every mode | 0 or better | func met; shift -0.105 ns (scan_in[19]) and ring output hold -0.162 ns | t6 | open |
| Top and flat recovery / removal, every reset tree | 0 or better | top +0.500 / +0.206 ns, flat +0.118 / +0.206 ns (t4: -0.374 / -0.017), shift held | t6 with r16, `make reset-timing` | met |
| Top slew, load, fanout | Liberty's limits | 325 slews (worst 12.98 ns), 32 loads (425 fF), 13 clock buffers over fanout 8 | t6 | open |
| Top clock slew | 150 ps at typical | 414 ps, 22 pins | t6 | open |
| Top antennas | none | 7 nets (t4: 225) | t6 | open |
| Top DRC and LVS | clean | 45,940 Metal1 items and the LVS faults, all at the SRAMs' edges (rails of uncut rows; fixed at the floorplan in 1c1b287, not run); two DRC decks unfinished | t6 | open |
| Top utilization | 50 % +- 2 | 48.2 % after the tree | t6 | met |
| `core_clk` insertion and skew (flat) | 4.6 ns or less, 0.6 ns | 2.49 to 3.30 ns, skew 0.811 ns slow / 0.490 fast (t4: 5.55 to 7.38, 1.84) | t6 with r16, `make flat-timing` | open (skew) |
| `grp_clk` insertion and skew (flat) | 3.5 to 4.6 ns, 0.6 ns | 3.89 to 4.59 ns, skew 0.690 ns slow | t6 with r16, `make flat-timing` | open (skew) |
| `ring_clk` and `scan_clk` skew (flat) | 0.6 ns | ring 1.455 ns, scan in shift 3.556 ns (slow) | t6 with r16, `make flat-timing` | open |
| Full `signoff run` | SIGNOFF PASS | partition FAIL (28 checks pass, electrical open); top FAIL (see runs/README.rst 2.26) | r16; t6 | open |
