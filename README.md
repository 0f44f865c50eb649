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

![mds_top of run t28 after routing: four partitions in a row under the top band, the SRAMs along the north edge with free pockets beside them, and the band's wires on Metal3 and Metal5](runs/pictures/t28_final.png)

The design is **not signed off**, and the top's layout trails its RTL.
The partition r26 (45d6209, whose partition RTL is that of the current
commit) is signed off: its recorded run from a clean checkout of c1d44fb
gives SIGNOFF PASS with 29 checks, DRC with the extra rules among them
(setup +0.013 ns, hold +0.031 ns). r26b, the partition built again from
the committed files (e74b720) in an empty build, repeats r26's figures,
and its recorded run gives SIGNOFF PASS as well (runs/README.rst 2.64).
The top on the current RTL has not finished its flow. t32 (607f074) is
routed but has not been through its ECO stage: its route stage stalled
after its antenna repair on 24 violations and was stopped. t33
(e74b720), placed again on r26b's views with the intake heads and the
closing test spread out, stalled in its first detailed route on 87
violations, most of them among the intake's and the closing test's
registers, and was stopped: the violations of both lie beside the core
grid's VSS TopMetal1 stripes, whose via stacks reach every Metal1 rail
(2.64). t34, the top of `make signoff` (8 threads) on dd0ba0a in an
empty build, repeats t33 to its global route; its route stage, left to
run, ended with no violation and no antenna net after 2 h 27 min (its
first detailed route reached 0 at pass 9), and its ECO stage was still
in its route when this commit was made (2.65). t32a, t32's route without that repair and without the ECO
stage, was read by the sign-off command without DRC and mutants: 25
checks pass, LVS, IR drop, gate simulation and levels among them; setup
misses by 0.834 ns at slow on weakly driven merger nets, one shift hold
path misses by 0.109 ns, 249 nets break the antenna rule and the
partition's abstract in the top is r25's (runs/README.rst 2.63). The last top through its ECO stage, t28, was
built on the RTL of 56590a1 and r24; its figures below are kept as the
record of that layout and no longer describe the RTL. Release 1.0 (see
the end of this file) was made from r16 and the earlier top t7. Every
miss stands in `signoff/pending` with its figure and cause, and in
`runs/README.rst`.

On the RTL of 607f074 every run of the top's bench passes, `intake_rate`
(all-track dropouts sustained every 48 positions, one event every three
core cycles, specification 5.3), `join_order` and `train_phases` among
them, and the command's function checks judge both levels (CI of
d05adfb: partition 98.9 % of lines, 98.6 % of branches, 28 of 30 and 20
of 20 mutants; top 99.4 %, 99.0 %, 29 of 30 and 18 of 20). What is open
besides:

* the top's layout on the current RTL: its ECO stage (t32 and t33 were
  stopped in routes slowed beside the VSS TopMetal1 stripes where the
  correlator's intake and the merger's closing test stand; t34, t33's
  flow left to run, ended its route stage clean in 2 h 27 min, 2.65), its full sign-off and the project's scripts on it (reset
  timing, strict antennas, hand-off views, `doc/reset_timing.rst`);
* the top's record: runs/signoff.csv holds t21e's figures, and `make
  signoff` from a clean checkout of dd0ba0a, run on two other machines,
  read 760,480 um2 of cells, 2,084 excepted endpoints and 102.35 mW
  against its 740,214 um2, 2,422 and 98.44 mW (a pending row, until a top
  on the current RTL ends its flow and is recorded); that run's
  electrical check also found one repair `buf_1` on 372.1 fF against its
  300 fF limit at slow, which the ECO stage's last step (2c2652f) now
  mends, a step not yet run on a top through its ECO stage (2.65);
* on t28 (old RTL): setup -0.329 ns at the slow corner on 58 endpoints,
  launched from gated branches of `core_clk` and captured on other trunk
  branches (2.59); utilization 52.15 % against 50 +- 2; flat `core_clk`
  skew 0.643 ns at slow against 0.6, and in shift 2.305 ns of `scan_clk`
  skew with flat shift hold missing by 1.298 ns between the ring and the
  rest.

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
ratio over 220 (t16's GDS fails it on 16 nets; t19e's, t21e's and t28's pass). `scripts/unit_equiv.sh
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
from one of 3fab228 (7 min 50 s), 13 minutes from one of e975a15 beside
a 14-thread detailed route, 12 minutes from one of d464b43 beside a
sign-off run (12 min 10 s), 13 minutes from one of 3ebbc22 beside the
top's flow (12 min 42 s), and 15 minutes from one of d6cdde3 beside a
14-thread detailed route (14 min 40 s). Since the top's mutant and coverage checks
run, it took 21 minutes from one of 4be2690 beside both levels' flows
(20 min 49 s), 11 minutes from one of 4b97903 on an idle machine
(10 min 38 s), and 15 minutes from one of e918ea1 beside a top route
(14 min 39 s).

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
| `synth-top` ... `route-top`, `eco-top`, `final-top` | the same stages of the top on the partition's views; the top's ECO stage is one round that times the shift mode on the routed top, puts diodes at the partitions' edges, buffers far-driven SRAM inputs beside their pins, strengthens weak drivers on long wires and routes the top again; a next step routes again the nets that the route left in violation and repairs the antennas still open, and a last one extracts the routed top, gives each driver over its load or slew limit a stronger cell of its family (or a `buf_4` beside it where it has none), moves loads of each driver over its fanout limit (the antenna passes' diodes count) to a `buf_4`, the loads with the most setup slack first and each with the diodes nearest to it, and routes their nets again (`5_6_electrical.txt` lists them and what is left) |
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
| `make -C tests/topbench` | top testbench runs outside the sign-off command: `idle_end`, `intake`, `drain`, `gaps`, `merge_wait`, `stop_full`, `clock_stop_full`, `start_after_reset`, `close_burst`, `dropout_train`, `intake_rate`, `intake_margin`, `write_wait`, `survivor_wrap`, `join_order` and `train_phases` at eight sets of group clock phases (`+phases=0` to `+phases=7`) (also sign-off runs: `idle_end`, `intake` and `intake_rate` in the design's bench, the others in the extra bench, where `train_phases` stands with sets 0 and 1 only), `burst16` (design review L9), and `wrap` by hand (`TESTS=wrap`, about ten minutes); the runs from `stop_full` on are described in `tests/cases/README.rst` |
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
* the event FIFO keeps a stop that meets a pending start marker apart and
  writes it after that marker, the group's request synchronizers clear to
  the levels that the top drives from `rst_n`, and a new partition output
  `stop_done` holds STATUS's stopped bit until the group owes no marker
  (d30f6c9; runs `stop_full`, `start_after_reset` and `clock_stop_full`
  and the partition bench's `stop_full` and `reset_start` failed);
* the region merger overlaps its operations, so that it takes an event
  every third cycle for an open, an extend or a merge of two and every
  fifth after a merge of three, and events no longer wait for due closes
  (509a619 and 1c80d99; runs `close_burst` and `dropout_train` dropped
  101 and 287 events).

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
| Group stop, from the ring request | 24 core cycles or less, to the gated clock | 7 (14 at 43 MHz), to the first `grp_clk` edge that takes no sample, about two `grp_clk` cycles before the gate closes | sign-off of r16 | met |
| Group restart | 32 `grp_clk` cycles or less | 13 (11 at 50 and 43 MHz, the worse of both) | sign-off of r16 | met |
| Position difference between groups that the FIFOs absorb | stated and tested | 342 samples, bench case `lag` (348 measured) | 6faabe4, CI | met |
| Records when every group ends on idle markers of equal keys | every record | 2 of 2, run `idle_end` (6faabe4: 1 of 2) | ef0939d, sign-off bench of t10 | met |
| Events at the intake, one every three core cycles (specification 5.3) | no event lost | run `intake_rate` (all-track dropouts sustained every 48 positions, one event every three cycles) drops none of 2,048 events (a8db479: 26; 59ddf90: 496); run `train_phases` streams `dropout_train` (every 57 positions) and `intake_margin` (every 50 on average) at eight sets of group clock phases with no drop and the model's records (a8db479 failed seven of the eight); `close_burst` (events every 5 positions through 220 closes) passes | 607f074 with the regenerated cases, `make -C tests/topbench` and a run of the command's function checks | met |
| Mutants, both levels | 26 of 30, 14 of 20 | partition: 28 of 30 and 20 of 20 (survivors 12 and 20, each argued equivalent in `signoff/mds_group.toml`; r26's recorded run from c1d44fb also left 5, an entry clock gate of the event FIFO held open, which run `slot_refill` of d05adfb catches); top: 29 of 30 and 18 of 20 (survivors 9, 91 and 107, each argued in `signoff/mds_top.toml`) | d05adfb, function checks in CI; c1d44fb, r26 recorded run; 607f074 with the regenerated cases | met |
| Coverage, both levels (in CI) | 90 % lines and branches | partition 98.9 % and 98.6 % (r26 recorded run); top 99.4 % and 99.0 % | c1d44fb, r26; 607f074 with the regenerated cases, function checks | met |
| Gate simulation, one `rst_n` pulse from a random start | pass | partition pass (r26); top pass on t21e, not run on the mended RTL | c1d44fb, r26; t21e | met (partition), open (top) |
| No clock phase shorter than half a period in stop and restart | none | none in 24.3 M phases on 351 nets (zero-delay simulation) | RTL of 607f074 (c82a72f), `tests/clockphase` | met |
| Scan shift through every chain | pass | 20 chains on t28's final netlist with r24's (t21e with r23, t26p with r24: pass); the 4 partition chains alone on r26's final netlist (1,601 bits, none wrong) | `tests/scan`, t28 with r24; r26 | met |
| No unknown control output after reset (four-state) | pass | pass | CI of 213b86e | met |
| Partition cells (planned 15,000) | 30,000 or less | 19,365 at synthesis | 213b86e, r16 | met |
| Partition setup and hold, every mode, sign-off extraction | 0 or better | +0.013 ns setup, +0.031 ns hold, shift met (r25: +0.0004, +0.042; r24: +0.005, +0.050) | c1d44fb, r26 recorded run; e74b720, r26b recorded run (the same figures) | met |
| Partition `scan_clk` port skew in shift | 1.2 ns | within the bar (2.11 ns in r13) | r16 | met |
| Partition slew, load, fanout | Liberty's limits | every pin met, with every SRAM signal pin behind a buffer of its own (r22: one SRAM input at 0.625 ns against 0.595; r21: one output at 70.5 fF against 64) | fb3ef90, r23 | met |
| Partition recovery / removal, every reset tree | 0 or better | +1.642 ns (slow) / +0.256 ns (fast), shift held (r16: +0.215 / +0.225) | r26, `make reset-timing` | met |
| Partition utilization | 52 % +- 2 | 50.5 % after the tree | r15 | met |
| Partition DRC, LVS, antennas, IR drop | clean, 3 % | clean (DRC with the extra rules in 52 minutes), IR drop 0.114 % (static; r25: 0.089 %) | c1d44fb, r26 recorded run | met |
| Top global route overflow | 0 | t33, the current flow on r26b's views: 20 tracks first, 26 after repair (t33b, the same placed without the clusters' spread: 430); t32 on r25's views: 0 before and after its repair (t30: 65; t31: 863) | e74b720, t33; 607f074, t32 | open |
| Top setup, sign-off extraction | 0 or better | current RTL: t32a, before any ECO, -0.834 ns on 29 endpoints (TNS -10.26 ns; d05adfb quick run); old RTL: -0.329 ns, 58 endpoints, TNS -6.60 ns (t21e: -2.654, 207, TNS -59.6; t19e: -2.321; t7: -3.137); shift met (+3.454 ns) | d464b43, t28 recorded run | open |
| Top hold, every mode | 0 or better | func met (+0.108 ns at fast); shift met, +0.039 ns at fast (t21e: +0.076) | t28 | met |
| Top `scan_clk` and `ring_clk` port skew | 1.2 ns | `scan_clk` in shift 0.481 ns, `ring_clk` 0.943 ns, `core_clk` 0.107 ns against 0.5 (t19e: 0.530, 1.018 and 0.078 ns; t13: `scan_clk` 2.200 ns) | t21e | met |
| Top and flat recovery / removal, every reset tree | 0 or better | t32a with r26: top and flat +1.499 / +0.243 ns, partition +1.642 / +0.256 ns, shift held, no miss at any corner; t28: top +1.836 / +0.233 ns, flat and partition +1.532 / +0.223 ns (recovery at slow / removal at fast), shift held, no miss at any of the three corners (t21e: top +1.141 / +0.190 ns, flat the same) | t32a with r26 and t28 with r24, `make reset-timing` | met |
| Top slew, load, fanout | Liberty's limits | t28: every pin met at every corner, and every port meets a buffer (t21e the same); current RTL, `make signoff` of dd0ba0a elsewhere: one repair `buf_1` on 372.1 fF against 300 at slow, which the ECO stage's last step of 2c2652f mends, not yet run on a top (2.65) | t28; dd0ba0a | met (t28), open (current RTL) |
| Top clock slew | 150 ps at typical | 81 ps, with 4291855's buf_16 at each ring leaf (t21e: 81 ps; t26p before it: 275 ps on 23 ring pins) | t28 | met |
| Top antennas | none | none by the sign-off command; the kit's deck read strictly (`make antenna-strict`): none (t21e: none; t26p, before the ECO's antenna passes: 12 gates over 220) | t28 | met |
| Top DRC and LVS | clean | LVS passes; the kit's decks, its extra rules included: not ended on t28 after 114 minutes when this stop landed (t21e: nothing found, 94 minutes) | d464b43, t28 recorded run; 6241e51, t21e | open (not judged on t28) |
| Top utilization | 50 % +- 2 | t32a, before any ECO: 52.71 %; t28: 52.15 % final, `make utilization` (722,129 um2 of cells; t21e: 53.5 %; t19e: 54.1 %; t15: 50.6 %): placement and route repair buffers, and the ECO's 590 diodes, 107 SRAM input buffers and 321 hold buffers | t28 | open |
| `core_clk` insertion and skew (flat) | 4.6 ns or less, 0.6 ns | at most 3.04 ns, skew 0.643 ns slow / 0.281 fast (t21e: 2.47 to 3.13 ns, 0.664 / 0.328; t26p: 0.777 / 0.389) | t28 with r24, `make flat-timing` | open (skew) |
| `grp_clk` insertion and skew (flat) | 3.5 to 4.6 ns, 0.6 ns | 4.04 to 4.49 ns, skew 0.455 ns slow / 0.274 fast with r24's trimmed tree (r23: 4.13 to 4.92, 0.786 / 0.413) | t28 with r24, `make flat-timing` | met |
| `ring_clk` and `scan_clk` skew (flat) | 0.6 ns | ring 0.401 / 0.118 ns (t21e: 1.613 / 0.728); scan in shift 2.305 / 0.998 ns (t21e: 3.475 / 1.652); flat shift hold -1.298 / -0.632 ns (t21e: -2.012) | t28 with r24, `make flat-timing` | open (scan) |
| Full `signoff run` | SIGNOFF PASS | partition SIGNOFF PASS, 29 checks (r26, recorded from c1d44fb; r25 from 5326780), and r26b, r26 built again, recorded from e74b720 with the same figures (28 checks, lock alone from a checkout that has it); top: t32 not through its ECO stage, and t32a (no ECO) gives SIGNOFF FAIL without DRC and mutants (25 passed; macros and antenna fail, slack open); on the old RTL t28's recorded run had not ended (26 checks passed and slack open) and t21e's gave SIGNOFF OPEN, slack; r26c, the partition of `make signoff` on dd0ba0a built here, SIGNOFF PASS with 30 checks; `make signoff` of dd0ba0a elsewhere: the top's electrical (one pin, 372.1 fF against 300) and record (t21e's row) failed beside the pending items | c1d44fb, r26; d05adfb, t32a quick run; d464b43, t28; dd0ba0a, r26c | open (top) |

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
behind a buffer of its own, passes every check (2.40). r24 (2.55) trims the
partition's `grp_clk` tree and is signed off. t28 (2.59), the current
RTL (56590a1) on r24 with no cells beside the top SRAMs (a6495e1), is
the first top since t21e to go through the whole flow and replaces it
as the top of record; it is **not signed off** (setup -0.329 ns). The
views of `make handoff`, `doc/reset_timing.rst` and the run-dependent
tables of `doc/integration.rst` still come from r23 and t21e; they were
not written again from r24 and t28. The RTL was then mended for five
defects at the ports (d30f6c9, 509a619, 1c80d99); r25, the partition on
that RTL, is signed off, and t29, the top on it, reaches global route
with 1,583 tracks of overflow (2.60). t30 places the new merger's closing
test east of region A and gives Metal3 more of its tracks in the global
route (c532c21): 65 tracks over after repair, and a first detailed route
with no violation (2.61). r26 and t32 carry the intake's order and rate
(45d6209, 607f074; 2.62). r26 is signed off (recorded from c1d44fb), and
t32's route stage stalled after its antenna repair; t32a, its route
without that repair and without the ECO stage, was read by the sign-off
command (2.63). r26b, r26 built again from the committed files in an
empty build, repeats its figures and is recorded from e74b720. t33, the
top on r26b's views with the intake heads and the closing test spread
out (e74b720), stalled in its first detailed route beside the core
grid's VSS TopMetal1 stripes, as t32's route had, and was stopped
(2.64).
