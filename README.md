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

![mds_top of run t21e after routing: four partitions in a row under the top band, the region SRAMs a partition half from the centre and the log SRAMs beside them](runs/pictures/t21e_final.png)

The design is **not signed off**. The partition reaches SIGNOFF PASS in
the recorded run of r24 (r23's placement with the `grp_clk` trim of
2b20bfd), from a clean checkout of 0a1c96e, and before it in those of r23
(fb3ef90) from 3978117, 5488686 and a82c3e7. The top does not. The first
top on r24, t26, was routed, but its ECO round was stopped, and t27, the
first top on the current RTL, ended this working session at 62 violations
after 13 of its 30 detailed route passes (runs/README.rst 2.57, 2.58). The top of record is t21e: t20 (ff579a9's RTL
on r23's views and GDS, with a row of sample input buffers under the
partitions, cb88454) taken through the top's ECO stage and its last
clean-up step with the flow of 57b7e91. Its recorded run, from a clean
checkout of 6241e51, ends SIGNOFF OPEN, 29 checks passed, with slack
alone open and on the pending list (runs/README.rst 2.50). Release 1.0
(see the end of this file) was made from r16 and the earlier top t7.
Every miss stands in `signoff/pending` with its figure and cause, and in
`runs/README.rst`.

What is closed: function, gate simulation, coverage and mutants at both
levels; every check of the partition; the top's routing, DRC, LVS, IR
drop, port skews, clock slews, antennas (the strict deck too), slews,
loads and fanout at every corner, a buffer at every port, every hold of
every mode, and its level check on a signed-off partition; every reset
tree's recovery and removal, alone and flat; the group stop and restart
bounds; the insertion delay of `core_clk`; the merge of idle markers of
equal keys (`idle_end`); and no event lost at the intake's rate
(`burst16`). What is open:

* the top of record misses setup by 2.65 ns at the slow corner on 207
  endpoints: the merger's fold from its `read_a` registers through the
  region compare and span check into the `saturated` registers, the
  correlator's intake heads, and the head's end into `head_closable`.
  The RTL of 4a7e937 and 37e4545 takes those out. On it, t25b (r23)
  and t26 (r24) routed with their route stages ending at 7 and 48
  violations on one net each, where a long link climbs to Metal5 over
  region A and shorts to the SRAM's supply pins. Read by the sign-off
  command after the ECO's clock pads but before its repair (t26p, checks
  without DRC), t26 misses setup by 1.87 ns on 118 endpoints (the
  merger's close pointer into the correlator's row registers; t25p: 1.00
  ns), hold by 0.14 ns at a log SRAM's read address, and the clock slew
  limit on 23 ring clock pins behind chains of weak pads, which 4291855
  makes strong (runs/README.rst 2.54, 2.56, 2.57). Every route of these
  tops has spent an hour or more on one thread in one detailed route pass
  under region A, where the global router, which keeps its overflow,
  leads a few nets through gcells without any capacity at the SRAM's
  south edge (2.57). An incremental
  ECO round (873ab35, trial t25e) did not avoid that, and its global
  router took changed nets round the band's congestion (-4.35 ns after
  the round), so the top's ECO routes every net again. The current RTL
  (56590a1) takes the close pointer out of the correlator's row stage:
  its first top, t27 (r24), reads -1.125 ns after repair at global route
  with 149 overflowing tracks, against t26's -1.976 ns and 921 (2.58);
* the top's utilization is 53.5 % against 50 +- 2 (t25p: 52.1 %, t26p:
  52.2 %, before their ECO);
* flat clock skew over 0.6 ns at the slow corner (t21e's ring 1.61 ns),
  and a flat shift hold miss of 2.01 ns between the ring and the rest. On
  t25p the ECO's pads bring the ring to 0.42 ns, the shift skew and hold
  to 2.53 and -1.40 ns, and `core_clk` stays at 0.65 ns. t26p, on r24,
  is the first top with `grp_clk` inside its limits (4.04 to 4.49 ns, 0.46
  ns of skew; limits 4.6 and 0.6), with the ring at 0.53 ns, `core_clk`
  at 0.78 ns, and the shift skew and hold at 2.30 and -1.34 ns (2.57).

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the plan and specification: units, pipeline, clocking, resets, budgets, floorplan |
| `doc/interface.rst` | every port and register, and the outcome where requests meet |
| `doc/integration.rst` | notes for the chip integrator |
| `doc/design_review.rst` | review findings, their fixes and the tests or runs that cover them |
| `doc/reset_timing.rst` | reset trees, reset lengths and the group stop and restart path at both corners, generated by `make timing-handoff` |
| `runs/README.rst` | the table of flow runs and a record of each run that decided something |
| `runs/size.rst` | cell counts and the choice of survivor depth 12 |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. It also needs OpenROAD-flow-scripts
(`$FLOW_HOME`, default `/opt/orfs/flow`), the IHP SG13G2 kit (`$PDK_ROOT`,
default `/opt/pdk`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3 with pytest. `.ci/run` installs pytest when it
is missing and stops when a tool is missing.

The sign-off command reads a hardened partition as its abstract, which has
no antenna values, so it does not see a net across the partition's edge
that breaks the antenna rule in the GDS. `make antenna-strict` stands in
for that item: it runs the kit's antenna deck, copied at run time with
diodes counted only above 0.16 um2, on the top's GDS, and fails on any
ratio over 220 (t16's GDS fails it on 16 nets; t19e's and t21e's pass). `scripts/unit_equiv.sh
MODULE REVISION` proves a unit's RTL equivalent to the same unit at an
earlier commit, register by register, for restructures that keep every
register; it fails on a unit whose behaviour differs (the correlator
against ef0939d).

## Test command

    make -j6 ci

This runs the model tests, the unit benches, the four-state simulation,
`signoff run --only lock,design,bench,mutants,coverage` at both levels, the
partition flow through global placement (which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the floorplan and scan check
`scripts/check_floorplan.py`, and `signoff run --early` at both levels. It took 12 minutes on 15 cores
from a clean checkout of 5177cbf with an empty HOME, on a machine shared
with two DRC runs, 7 minutes from one of 7bb59f1 (6 min 48 s), 8 minutes
from one of 3fab228 (7 min 50 s), and 13 minutes from one of e975a15 beside
a 14-thread detailed route.

`make signoff` builds both levels from the checkout to GDS, runs the
sign-off command on each, and then the project's own checks: flat timing,
utilization, the scan shift simulation of both levels, the clock phase
check, the four-state simulation, the strict antenna deck on the top's GDS
and the top testbench runs kept out of
the sign-off runs (`tests/topbench`). It takes hours and runs outside CI.

## Make targets

| Target | Result |
|---|---|
| `synth-group`, `floorplan-group`, `gp-group`, `place-group` | partition stages, each rebuilt only when its inputs' content changes |
| `cts-group`, `grt-group`, `route-group` | partition clock tree, global route and detailed route |
| `eco-group`, `final-group`, `final-views-group` | routing ECO, fill, final report and GDS, and the hand-off views (LEF, Liberty of three corners, SPEF, netlist) of the routed partition |
| `synth-top` ... `route-top`, `eco-top`, `final-top` | the same stages of the top on the partition's views; the top's ECO stage is one round that times the shift mode on the routed top, puts diodes at the partitions' edges, buffers far-driven SRAM inputs beside their pins, strengthens weak drivers on long wires and routes the top again; a last step routes again the nets that the route left in violation and repairs the antennas still open |
| `check-group`, `check-top` | floorplan and scan check of the placed database |
| `ci`, `ci-flow` | the CI steps above, and their flow part alone |
| `signoff` | the full run described above |
| `antenna-strict` | the kit's antenna deck read strictly on the top's GDS (`ANTENNA_GDS`), about 20 minutes; fails on a ratio over 220 |
| `flat-timing`, `utilization` | flat timing across both levels from the sign-off runs' netlists and parasitics, every mode, both corners; utilization by the plan's definition with the outline that meets it |
| `handoff` | hand-off views of both levels from the routed databases, in `build/handoff/`: GDS, LEF, netlist, Liberty of mode `func` and of mode `shift` and SPEF at the slow, typical and fast corners, and a standalone SDC of each mode, which is read back alone and must time the design as its sources do. `MANIFEST.tsv` and `MANIFEST.txt` give each file's source database, checkout and sha256, and mark the top's views that rest on the partition's timing model or abstract as estimates. A missing or empty view fails the target |
| `timing-handoff` | writes `doc/reset_timing.rst` from the `reset-timing` tables, the stop path timed flat at both corners, the top sign-off run's bench logs and the clock phase check; the runs are `TIMING_GROUP_RUN` and `TIMING_TOP_RUN` |
| `make -C tests/scan` | scan shift simulation through every chain (`LEVEL=mds_top` for the top with the partition's netlist) |
| `make -C tests/clockphase` | clock high and low phases at every gate, mux and delay cell while groups stop and restart |
| `make -C tests/fourstate` | four-state Icarus simulation of the top |
| `make -C tests/topbench` | top testbench runs outside the sign-off command: `idle_end`, `intake`, `drain`, `gaps` and `merge_wait` (also sign-off runs, the last two as an extra bench), `burst16` (design review L9), and `wrap` by hand (`TESTS=wrap`, about ten minutes) |
| `wire-capacitance` | the wire capacitance of each layer fitted to sign-off's extraction of a routed level (`WIRE_DB`, `WIRE_SPEF`), against the platform's table; the source of each level's `WIRE_CAPACITANCE` |

Build results go to `build/`, which may be a link to a cache folder.

## RTL freeze

The RTL is frozen at 52d097d. Since then these RTL changes were made, each
for a failing check, test or report:

* in shift the partition's read side takes `scan_clk` through a delay line
  of its own (a2c53cb, then six cells in 213b86e, `scan_clk` port skew
  3.33 ns in r10 and 2.11 ns in r13);
* every clock gate of the partition and the ring node's read-data gate open
  while their region's clear is asserted, with the datapath clears falling
  once after `rst_n` (213b86e, gate simulation from one `rst_n` pulse
  failed 10 of 18 items);
* the correlator's merge lets a marker head pass an empty member of equal
  key (ef0939d, run `idle_end` gave 1 record of 2), and the correlator and
  the region merger register `close_gap` beside their adders (ef0939d, t7
  missed 3.08 ns on that wire);
* the merge decision is registered, so the frontier compare and the head
  load no longer share a cycle (6629abf, t7 missed 3.14 ns in that loop).
* the region merger keeps a copy of the data written to the slot at the
  close pointer, so an extend of the oldest region frees it at its write
  step (5d578cf, run `burst16` lost 4 events); runs t12 to t16 carry it;
* two delay cells on the scan input of the ring clock mux (7993664, t10's
  ring output registers 1.6 ns ahead of the other `scan_clk` port
  registers, output hold -0.710 ns); on t13 they overshoot, 2.2 ns late,
  and from 3545bc2 on each copy of the mux has delay cells of its own;
* the correlator's join tests are a borrow over 4-bit groups, and its
  order outcome is formed for each join pattern and picked by the join
  bits (1384a8a, t14 missed 1.24 ns on `item_start` to
  `item_retire_first`; proved equivalent to the previous unit by Yosys);
* the region merger's next live slot comes from a first-slot index of
  each block, registered beside the block flags (1d5ffb3, t14 missed 1.30
  ns on `close_pointer` to `next_found`; lockstep simulation against the
  previous unit finds no difference at its ports). t16 and t16e carry
  these two (runs/README.rst 2.42, 2.44);
* the correlator's row order and sameness are formed for every track
  ahead of the track select (ff579a9, t16 missed 3.09 ns after the tree on
  `queue_valid` to `middle_before_upper`; `scripts/unit_equiv.sh` proves
  the unit equivalent to 1d5ffb3's). t19e carries it, and the class is
  gone from its sign-off run (runs/README.rst 2.45, 2.47);
* the region merger checks a fold's span in the cycle after its write,
  into a saturated flop of the slot, and its closing test takes one
  compare per group (4a7e937, t21e missed 2.65 ns on `read_a` into the
  `saturated` registers and 1.52 ns into `head_closable`); the
  correlator takes the close gap off the event's start and holds the row
  track in registers (37e4545, t19e missed 1.08 ns from `gap_q` into
  the row limits). Both keep their unit's ports cycle-exact with the
  previous unit in side-by-side simulation of every top testbench run
  and of long-region runs. No routed top carries them yet (runs/README.rst
  2.51).

An RTL change needs a reason from a report, a review or a failing test.

The outlines follow from the measured cell area
(`scripts/utilization.py`: standard cells without fill and decap over core
area less macros, and at the top less partitions and channels).

| Level | Basis | Outline | Die area | Utilization measured |
|---|---|---|---|---|
| `mds_group` (52 %) | 422,314 um2, run r10 | 1,325.28 x 774.90 um | 1,026,959 um2 | 51.0 % (run r16, final) |
| `mds_top` (50 %, sized for 48.5 %) | 661,231 um2, run e3 after the tree | 5,430.72 x 1,108.08 um | 6,017,700 um2 | 53.5 % (run t21e, final; t19e: 54.1 %; t15: 50.6 %), outside 50 +- 2 |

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
| Group restart | 32 `grp_clk` cycles or less | 13 (11 at 50 and 43 MHz, the worse of both) | sign-off of r16 | met |
| Position difference between groups that the FIFOs absorb | stated and tested | 342 samples, bench case `lag` (348 measured) | 6faabe4, CI | met |
| Records when every group ends on idle markers of equal keys | every record | 2 of 2, run `idle_end` (6faabe4: 1 of 2) | ef0939d, sign-off bench of t10 | met |
| Events at the intake, one every three core cycles (specification 5.3) | no event lost | run `burst16` (all-track dropouts every 57 positions) passes since the merger's extend of the oldest region frees it at its write step (5d578cf, design review L9; it lost 4 events before, on the RTL before 6629abf too at other clock phases); run `drain` at the 342-position bound loses none | 5d578cf, `make -C tests/topbench`; in the layouts of t12 and t13 | met |
| Mutants, both levels | 26 of 30, 14 of 20 | partition 29 of 30 and 20 of 20 (the design's bench alone 26 of 30; survivor 20 argued equivalent in `signoff/mds_group.toml`); top 29 of 30 and 18 of 20 (survivors 9, 91 and 105, each argued equivalent in `signoff/mds_top.toml`; the survivor that 1d5ffb3 brought into the draw is caught by the run `gaps`; the same with ff579a9's correlator, run t17_function); with 56590a1's correlator row stage, 28 of 30 and 18 of 20 (survivors 9, 22, 91 and 106, argued equivalent there; control mutant 94, which survived the design's bench, is caught by the run `merge_wait` of the extra bench, so the design's bench alone gives 17 of 20) | fb3ef90, r23; 6241e51, t21e recorded run; d2a80cc, `make ci-function-top` | met |
| Coverage, both levels (in CI) | 90 % lines and branches | passed | 213b86e, CI | met |
| Gate simulation, one `rst_n` pulse from a random start | pass | pass at both levels | r23; t21e | met |
| No clock phase shorter than half a period in stop and restart | none | none in 24.0 M phases on 344 nets (zero-delay simulation) | 6faabe4, `tests/clockphase` | met |
| Scan shift through every chain | pass | 20 chains on t21e's final netlist with r23's (17,458 flops; 4 partition chains alone on r16's); 20 chains on t26p's with r24's | `tests/scan`, t21e with r23; t26p with r24 | met |
| No unknown control output after reset (four-state) | pass | pass | CI of 213b86e | met |
| Partition cells (planned 15,000) | 30,000 or less | 19,365 at synthesis | 213b86e, r16 | met |
| Partition setup and hold, every mode, sign-off extraction | 0 or better | +0.005 ns setup, +0.050 ns hold; shift met (r23: +0.079, +0.048; r22: +0.103, +0.031) | 0a1c96e, r24 recorded run | met |
| Partition `scan_clk` port skew in shift | 1.2 ns | within the bar (2.11 ns in r13) | r16 | met |
| Partition slew, load, fanout | Liberty's limits | every pin met, with every SRAM signal pin behind a buffer of its own (r22: one SRAM input at 0.625 ns against 0.595; r21: one output at 70.5 fF against 64) | fb3ef90, r23 | met |
| Partition recovery / removal, every reset tree | 0 or better | +0.215 ns (slow) / +0.225 ns (fast), shift held | r16, `make reset-timing` | met |
| Partition utilization | 52 % +- 2 | 50.5 % after the tree | r15 | met |
| Partition DRC, LVS, antennas, IR drop | clean, 3 % | clean (DRC with the extra rules in 24 minutes), IR drop 0.12 % | 0a1c96e, r24 recorded run | met |
| Top global route overflow | 0 | 1,237 at t20's route stage (t19: 1,080; t4: 32,920), 540 at t21e's ECO route; t20's route stage ended with 10 violations at its bound of 30 passes, and the ECO's route with three shorts and one antenna net, which its last step cleared; current RTL: 824 at t25b's global route (t24a: 1,884), whose route stage ended at 7 violations on one net; 921 at t26's (r24), whose route stage ended at 48 violations on one net | cb88454, t20; 57b7e91, t21e; 18ee4d3, t25b; 873ab35, t26 | met after detailed route |
| Top setup, sign-off extraction | 0 or better | -2.654 ns, 207 endpoints, TNS -59.6 ns (t19e: -2.321, 146; t16e: -2.730, 456; t15: -1.437, 213; t7: -3.137, 1,271); shift met; current RTL before its ECO's repair: -1.004 ns, 96 endpoints, TNS -17.7 (t25p, checks without DRC); on r24: -1.867 ns, 118 endpoints, TNS -12.6 (t26p, checks without DRC) | 57b7e91, t21e; c90dc54, t25p quick run; 873ab35, t26p quick run | open |
| Top hold, every mode | 0 or better | func met (+0.091 ns at fast); output hold met in both modes; shift met, +0.076 ns at fast (t19e: +0.010; t16e: -0.031 from `scan_in[17]`) | t21e | met |
| Top `scan_clk` and `ring_clk` port skew | 1.2 ns | `scan_clk` in shift 0.481 ns, `ring_clk` 0.943 ns, `core_clk` 0.107 ns against 0.5 (t19e: 0.530, 1.018 and 0.078 ns; t13: `scan_clk` 2.200 ns) | t21e | met |
| Top and flat recovery / removal, every reset tree | 0 or better | top +1.141 / +0.190 ns, flat +1.141 / +0.190 ns, partition +1.657 / +0.221 (t19e: top +1.157 / +0.264), shift held | t21e with r23, `make reset-timing` | met |
| Top slew, load, fanout | Liberty's limits | every pin met at every corner (worst SRAM input 0.478 ns against 0.595; t19e: 2 SRAM inputs over), and every port meets a buffer (t19e: 100 sample inputs without one) | t21e | met |
| Top clock slew | 150 ps at typical | 81 ps (t19e: 94 ps; t15: 304 ps, 2 pins); current RTL with the ECO's pads: 275 ps on 23 ring pins behind chains of buf_2 pads (t26p; t25p: 485 ps on 21 behind delay cells), which 4291855 replaces by a buf_16 at each leaf | t21e; t26p quick run | met |
| Top antennas | none | none by the sign-off command, and none under the kit's deck read strictly (`make antenna-strict`; t16e: 2 gates inside the low log SRAM at 240; t16: 32 gates on 16 nets across the partitions' edges, up to 497); t25p, without the ECO's diodes at the partitions' pins: 4 gates over 220 under the strict deck (up to 321); t26p, before the ECO's antenna passes: 2 merger nets at 213 and 289 by the sign-off command, and 12 gates over 220 (up to 677) under the strict deck | t21e; t26p quick run | met |
| Top DRC and LVS | clean | LVS passes, and the kit's decks find nothing, its extra rules included (94 minutes; t19e: 92; t20r, before the row's gaps were opened: 80 pSD.b notches) | 6241e51, t21e recorded run | met |
| Top utilization | 50 % +- 2 | 53.5 % final, `make utilization` (t19e: 54.1 %; t15: 50.6 %): placement and route repair buffers, and the ECO's 613 diodes, 99 SRAM input buffers, strengthened drivers and hold cells; t25p 52.1 % and t26p 52.2 % before their ECO | t21e; t26p | open |
| `core_clk` insertion and skew (flat) | 4.6 ns or less, 0.6 ns | 2.47 to 3.13 ns, skew 0.664 ns slow / 0.328 fast (t19e: 0.709 / 0.342); t26p on r24: 2.40 to 3.18 ns, 0.777 / 0.389 | t21e with r23, `make flat-timing`; t26p with r24 | open (skew) |
| `grp_clk` insertion and skew (flat) | 3.5 to 4.6 ns, 0.6 ns | 4.04 to 4.49 ns, skew 0.455 ns slow / 0.274 fast with r24's trimmed tree (r23: 4.13 to 4.92, 0.786 / 0.413); t26p, the first top built on r24, gives the same | t21e's top with r24, `make flat-timing`; t26p with r24 | met on t26p, open at the top of record |
| `ring_clk` and `scan_clk` skew (flat) | 0.6 ns | ring 1.613 / 0.728 ns, scan in shift 3.475 / 1.652 ns (slow / fast; t19e: 2.054 / 0.868 and 3.805 / 1.788); flat shift hold -2.012 ns (t19e: -2.059). Trial t21p, t21e with the ECO's clock pads: ring 0.358 / 0.193 ns, scan in shift 2.560 / 1.184 ns, shift hold -1.202 ns; t25p, current RTL with the ECO's pads in place: ring 0.419 / 0.121 ns, scan in shift 2.526 / 1.172 ns, shift hold -1.395 ns; t26p on r24: ring 0.526 / 0.175 ns, scan in shift 2.301 / 0.974 ns, shift hold -1.340 / -0.591 ns | t21e with r23, `make flat-timing`; t21p, 6241e51 with c951ca0's pads; t25p with r23; t26p with r24 | open (ring met on t21p) |
| Full `signoff run` | SIGNOFF PASS | partition SIGNOFF PASS (r24, recorded from 0a1c96e; r23 recorded from 3978117, 5488686 and a82c3e7); top SIGNOFF OPEN (t21e recorded run: open and pending: slack; 29 checks pass) | 0a1c96e, r24; 6241e51, t21e | open (top) |

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. It is made from the best routed
databases, the partition r16 (8e20d04) and the top t7 (f8c8237 on r16's
views), and it is **not signed off**. The RTL, testbench, constraints and
flow of the release commit are those of 6faabe4; later commits change
documents and records only.

`signoff run --release` was run at both levels from a clean checkout of
6faabe4 with the release databases:

| Level | Verdict | Passed | Failed |
|---|---|---|---|
| `mds_group` (r16) | SIGNOFF FAIL | 28 checks | electrical (one reset net's slew, one output's load); record (the new workload run takes 40,522 cycles where r16's record had 39,661; recorded again in r16b, which ended SIGNOFF OPEN with only the electrical item open) |
| `mds_top` (t7) | SIGNOFF FAIL | 24 checks, DRC and LVS among them | slack, electrical, clocks, antenna (one net), levels (the partition's verdict), record (no top row had been recorded yet); DRC only on its pending row, which is now removed |

`make handoff` builds the hand-off views of both levels from these
databases into `build/handoff/` with a manifest (runs/excerpts/
handoff_r16_t7.txt, from a clean checkout of c77a727): GDS, LEF, netlist,
Liberty and SPEF at three corners, and an SDC of each mode. The top's
Liberty and SPEF rest on the partition's timing model and abstract and are
marked as estimates. In the release commit, `doc/reset_timing.rst` gives
the reset and clock-stop timing of t7's sign-off run at both corners, and
`doc/integration.rst` the integration datasheet.

## Since release 1.0

The top was built again as t10 on r16's views, with the RTL changes listed
under RTL freeze and the estimates' wire capacitance fitted to the
extraction (`make wire-capacitance`, runs/README.rst 2.32 and 2.33), then
as t12 and t13 with the merger fix, the wire resistance back in every
estimate, a repair after the tree for the cloned clock gates' enables, and
one ring clock mux a leaf (2.35, 2.37), as t15 on r21's views with the
ring's scan delay beside each mux copy (2.41), and as t16 with two RTL
restructures and the tree and pin fixes that pass its clock check (2.42).
t16, finished with r23's GDS and views, is the first top recorded on a
signed-off partition (2.43). It was then taken through the top's new ECO
stage as t16e (2.44), which cleared every slew, load, fanout and output
hold miss and most of the shift hold, and took setup from -2.93 to
-2.73 ns. t15 keeps the best setup (-1.44 ns) but misses the clock,
electrical and level checks. t19, the first top with ff579a9's
correlator, was routed with the ECO stage's later fixes (2.46) and taken
through the ECO stage as t19e (2.47), which took setup to -2.32 ns on 146
endpoints and met every hold and the strict antenna deck. Its level check
needed the partition's run made again on the current RTL (2.48). t20
(2.49) lays a row under the partitions for the sample inputs' buffers,
and t21e (2.50), t20's route taken through the ECO stage, with SRAM
inputs buffered instead of given diodes and a last step that routes
again the nets left in violation, meets every check but setup (-2.65 ns
on 207 endpoints); t21e is the top of record and is **not signed off**,
and no release has been made from it. t22 (2.51) tries the merger and
correlator changes listed under RTL freeze, which no routed top carries
yet. t24a (2.52) moves the low log SRAM to the core's west edge, which
lowers the global route's overflow, and its detailed route was stopped
after 18 passes. The ECO stage's clock pads (2.53) were judged on t21e's
routed database as t21p, recorded from a clean checkout of 6241e51. `make handoff` builds the views of r23 and t21e, with Liberty of
mode `shift` at each corner (runs/excerpts/handoff_r23_t21e.txt, from a
clean checkout of 6241e51). `doc/reset_timing.rst` and the
run-dependent tables of `doc/integration.rst` are written from the
sign-off runs of r23 and t21e. The partition was hardened five more times:
r19 did not improve on r16 (2.34), r20, r21 and r22 each ended with one
SRAM pin or net over a limit (2.36, 2.39), and r23, with every SRAM pin
behind a buffer of its own, passes every check (2.40).
