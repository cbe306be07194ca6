# Valaam-COR

Valaam-COR is the 32-receiver direct-sampling cross-correlator of an L-band aperture-synthesis radiometer chip,
built in ASAP7 for 1.0 GHz. Each cycle it takes two 3-level samples of every receiver, counts the in-phase and
one-sample-lag products of all 496 receiver pairs in four identical hardened partitions (`vcor_part`, 248 counts
each), and at the end of each integration sends every count through a Van Vleck correction (a bilinear lookup in a
32 x 32 grid indexed by the raw correlation and the pair's mean threshold) together with each receiver's
threshold-to-sigma ratio and sign count. The top level (`vcor_top`) holds the sample ingress and broadcast, the
power counters, the normalization pipeline with its tables, the configuration link, the 64-bit result stream and
the three stations of a 256-bit snapshot bus. Release 1.0 (below) is routed to GDS at both levels and signed off under signoff's release
bars: `vcor_part` and `vcor_top` each have SIGNOFF PASS (run v1), and setup and hold close flat across both levels
with at least 8.8 ps of hold. One own check stays open there: the partition pin budgets. Release 1.1 (below)
repairs six faults of the RTL found against the interface document and the hand-off's SDC view, and is laid out
again from the repaired RTL, with a timing ECO on the routed top for the pin budgets. Its release run v5 (commit
10664d6, the steps of `make signoff` from an empty `build/`, `runs/v5_release_1_1.rst`) gives both levels SIGNOFF
PASS under signoff's release bars: `vcor_part` (29 checks) and `vcor_top` (31 checks; setup +25.0 ps, hold +4.5 ps,
port-register skew 26.4 ps against 50). The earlier release run v4 had failed the top on that skew alone (51.2 ps);
the repair is the clock-region delay stages of the tree stage (084dc25). The pin-budget ECO on the routed top
(`vcor_top_eco1`) has SIGNOFF PASS under the release bars too (32 checks, frozen and every goal met), and every own
check passes on its database (flat timing, the partition pin budgets, scan, four-state, targets), with each bad input
seen failing. Release 1.1 is signed off at commit 10664d6.

The RTL of release 1.0 is ab21fce; the repaired RTL of release 1.1 is c45a43c (see below).

![vcor_top layout of release run v5 after the pin-budget ECO: four partitions in two columns, the channels between them, the east column with the normalization pipeline and its memories, port buses by edge](runs/layout_v5_eco1.png)

## Targets and results

Figures name the commit and the run (see `runs/index.rst`) behind them. Slack is at the slow corner with 5% OCV and
the SRAMs' 10% derate, hold at the worst corner. Figures that rest on the SRAMs' typical-only views or on the
SRAM powers as specified (power, IR drop, paths through the SRAMs) are estimates.

| Target | Specification | Measured | Commit, run | Status |
|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | release 1.1: SIGNOFF PASS under the release bars, 29 checks: setup +32.8 ps, hold +8.8 ps over every mode and corner, LVS, DRC, IR 0.20% of its 1.0% share, coverage 100% of lines and branches; layout byte for byte v4's (release 1.0: PASS, 44b1717, v1) | 10664d6, v5 | met |
| Top sign-off | SIGNOFF PASS | release 1.1: `vcor_top` SIGNOFF PASS under the release bars, 31 checks (LVS, DRC, IR, electrical, slack, clocks, gate-level simulation, mutants, coverage, faults, levels and goals among them), and the ECO's `vcor_top_eco1` SIGNOFF PASS, 32 checks (frozen; goals: 0 cells added, 10 removed, 16 resized, 0 moved, 231 nets rerouted); v4 had failed clocks alone. Release 1.0: SIGNOFF PASS, 30 checks (44b1717, v1) | 10664d6, v5 | met |
| Setup and hold at 1.0 GHz, top | closed at SS and FF, extracted | after the ECO: setup +25.1 ps (SS), hold +6.9 ps (FF, the input `cfg_data[3]` against its port constraint); before it +25.0 and +4.5 ps; every mode and corner (v4: +12.4, +13.4 ps; release 1.0: +14.9, +12.7 ps, v1) | 10664d6, v5 | met (paths through the SRAMs are estimates) |
| Setup and hold, flat across both levels | closed, hold at least +5 ps | setup +25.1 ps, hold +8.6 ps (FF) and +33.4 ps (SS), both modes, on the ECO's database (`make check-own`, hold floor 5 ps) | 10664d6, v5 | met |
| Slew at the top | at most 0.32 ns | no pin over at any corner (worst 0.3141 ns at SS) | 10664d6, v5 | met |
| Partition pin budgets in all four contexts | each side keeps 30 ps in every context, corner and mode | after the ECO's two rounds, on sign-off's files: both sides of all 96 pin groups of the four copies keep 30 ps in func and shift at SS and FF, the closest 37.4 ps (u_part1 `scan_in[3]`, top's side), and every `scan_in` arrives 59.2 ps or more after its copy's mean clock at FF (budget 40); before the ECO, 12 failures on the top's side of `scan_in` (`doc/budgets_per_copy.rst`) | 10664d6, v5 | met |
| Copies' clock balance | within 15 ps of the top's port registers | -7.0 to +4.1 ps at SS (placement estimates, after the tree) | 10664d6, v5 | met |
| Port-register skew, top | within 50 ps of the mean (signoff's clocks check) | 26.4 ps at SS (0 of 802 port registers over; 26.5 after the ECO), 19.6 at TT, 22.8 at FF; v4 51.2 ps at SS; release 1.0: 48.7 ps (v1) | 10664d6, v5 | met |
| Static IR drop | at most 3% (1.0% partition, 2.0% top) | partition 0.20%; top 1.21% (VDD) and 1.40% (VSS), each partition at its own run's 23.59 mW | 10664d6, v5 | met (estimate) |
| SLVT share, each level | at most 32% | partition 7.35%, top 7.39% (routed) | 10664d6, v5 | met |
| Scan hold buffers at the top | the chains' order set by clock leaf | 6,279 hold buffers after the tree at a 15 ps margin (7,059 at 8 ps in r2), 171 lock-up latches; 49,554 cells at the end (50,723 in r3) | 44b1717, v1 | met |
| Partition starting utilization | 54% | 54.11% at floorplan (die 96.66 um square) | 10664d6, v5 | met |
| Scan | every chain shifts | 20 chains, 26,391 flops, 2,145 cycles, 1,731,944 bits checked, through the partition's signed-off netlist and the ECO top's sign-off netlist, with the top's reordered chains and lock-up latches; the partition alone 4 chains, 4,517 flops. Every bad input of the check fails, the neighbour swap included (bench of 10664d6) | 10664d6, v5 | met |
| Ingress to every counter | equal, at most 5 cycles | 5 and 5 (bench `test=latency`, which fails on any other value; RTL and both levels' netlists in sign-off's bench and gate-level checks) | 10664d6, v5 | met |
| Snapshot bus | exactly 3 cycles | 3 (bench `test=latency`, as above) | 10664d6, v5 | met |
| Readout after a marker, `res_ready` high | at most 1,200 cycles | 1,077 (bench `test=workload`); a readout begun with an overrun and a waiting grid packet keeps the bound (bench `test=overrun_load`) | 10664d6, v5 | met |
| Power, typical corner | (estimate) | partition 23.59 mW, top 128.6 mW with the four partitions, on the bench's workload | 10664d6, v5 | estimate |
| Top outline | about 3:2, channels at most 12 um | 329.616 x 225.720 um (1.46), channels 10.0 and 11.9 um | 44b1717, v1 | met |
| Partition size | about 25,000 cells | 31,272 cells after synthesis (`SHORT_W` 12) | 10664d6, v5 | over plan |
| Top's own logic | about 17,000 cells | 37,271 cells after synthesis | 10664d6, v5 | over plan |
| Mutants | 26 of 30 and 14 of 20 | top 26 of 30 and 18 of 20, partition 30 of 30 and 19 of 20; the survivors stand, each with the reason no port-level test reaches it (`runs/m2_mutants.rst`, `runs/b2_repair_benches.rst`) | 10664d6, v5 | met |
| Coverage | 90% of lines and branches | top 100% of lines and 99.6% of branches, partition 100% and 100% | 10664d6, v5 | met |

Open, with what limits each:

- The scan check (`tb/vcor_scan_tb.sv`) does not compare what the capture edges capture (a netlist whose chain
  flops ignored `scan_en` low would pass), runs one fixed seed, and runs in Icarus without cell delays: it shows
  that the chains connect and shift, not that they meet timing (signoff's shift mode times them).
- The tree stage judges its clock regions on estimated wires, and the channel's trunk wires come out with about
  half their estimated capacitance (`runs/v5_release_1_1.rst`): in v5 the south region, given no delay stage at
  -6.3 ps, came out 21.5 ps early on the routed wires. The skew keeps 23.6 ps of room to the limit.
- Mutant survivors at the top (v5 as v4: 6, 11, 16 and 23 of the main draw, 95 and 101 of the control draw; the
  partition's 110): unit benches kill 6 and 16 outside the mutant check, which cannot run them
  (`runs/m3_unit_benches.rst`); 11, 101 and 110 leave a clock gate or a memory enable on, which changes power and
  nothing at the ports; 23 and 95 keep the reasons of `runs/m2_mutants.rst`.

The layout picture above is v5's top after the ECO (`make picture-eco1`); the partition, byte for byte the same in v4 and v5, is in `runs/layout_v4_part.png`, and release 1.0's v1 in `runs/layout.png` and `runs/layout_part.png`.

## RTL freeze

Release 1.0's RTL is commit ab21fce. The full runs of that pass (t1 to t4,
r2, r3, f1 to f3) called for no RTL change: the only RTL-level finding, the six reserved result bits held at 0, is the
interface document's own definition and is listed under `[[allow]]`. The closure pass (s3, r4, t7, f4) called for none either: the longest
readout bus needs 446.5 ps of its 600 ps after the clock balance, below the 570 ps at which the plan adds a
register stage next to each partition's readout pins; in the release run v1 it needs 498.3 ps (u_part3), still
below.

Release 1.1 changes the RTL at 7a79ca5 and c45a43c, each change with a bench test that fails on ab21fce's RTL and
passes on the repair (`runs/b2_repair_benches.rst`): table and grid words that the link held at a reset are written
(they were lost), `cfg_ready` is low in every cycle in which the link can be cleared, a marker sets the overrun bit
only when beats are lost, a readout begun with an overrun gives a waiting grid write at most one issue cycle in 16
(it missed the 1,200-cycle bound at 1,288), power windows are right at spacings of 32 cycles and less, and a counter
that no sweep reached before a short spacing's marker reads as a count of 0. The outline that the partition's 54%
and the floorplan rules set, for the limits, is the same for both RTLs:

| Level | Die width | Die height | Die area |
|---|---|---|---|
| `vcor_part` | 96.66 um | 96.66 um | 9,343 um2 |
| `vcor_top` | 329.616 um | 225.720 um | 74,401 um2 |

`SHORT_W` is 12, the value nearest the planned partition size (a Yosys map gave 26,156 cells at 12 and 30,527 at
14). Both levels are larger than the plan and are neither padded nor cut: about one inverter per flop comes from the
scan flop SDFHx1, which has only an inverted output, and the top's power counters (64 counters of 32 bits with
their staggered read, about 11,800 cells) and three pipelined 32 x 16 scale units take most of the rest.

## Release 1.0

Release 1.0 is commit 44b1717: the flow, constraints and sign-off configuration that built and signed off the
databases of run v1 (`runs/v1_release.rst`). Its results are the table above: both levels SIGNOFF PASS under
signoff's release bars (`signoff run --release`, in which nothing may be open), flat timing closed, the scan shift
through all 20 chains, both fixed latencies (5 and 3) on the RTL and on both levels' final netlists, and the
hand-off views built by `make handoff` from those databases. The partition pin budgets are not met (the own check
above), and the databases were built from an empty folder at 3de7e31 and then by an incremental make at 44b1717
rather than by one make from empty (run v2 has since done that at 87ff15c). Later commits leave release 1.0's flow stages
and their inputs as they are and add release 1.1's ECO stage, its sign-off configuration, unit benches and checks;
the top's sign-off configuration now shares its settings with the ECO's (`signoff/vcor_top_base.toml`) and runs
two `[[fault]]` entries for the unit benches.

## Release 1.1

Release run v5 (10664d6, `runs/v5_release_1_1.rst`) built both levels again from an empty `build/` with the
tree stage's clock-region delay stages (084dc25) and the top on 12 threads. Both levels have SIGNOFF PASS under the
release bars: the partition with v4's figures (its layout is byte for byte v4's), the top with 31 checks, setup
+25.0 ps, hold +4.5 ps and a port-register skew of 26.4 ps (v4: 51.2). The pin-budget ECO took the top's 12 pin
failures (all on the top's side of `scan_in`) to none in two rounds (25 changes, then 2), and `vcor_top_eco1` has
SIGNOFF PASS under the release bars with frozen ports, pins, outline, tree and logic. The own checks pass on its
database, every bad input fails, and `make handoff` and `make check-handoff` pass, 5 of 5 views, from v5's
databases. The account of v4 that follows is kept as that run's record.

Release 1.1 is release 1.0's design with six faults of the RTL and the hand-off's SDC view repaired, laid out again
from the repaired RTL, and with the partition pin budgets closed by a timing ECO on the routed top. Its release run
v4 (`runs/v4_release_1_1.rst`) built both levels from an empty `build/` at 46c541e with one `make signoff
SIGNOFF_ARGS="-j 8 --release"`: the partition has SIGNOFF PASS under the release bars (29 checks, every figure equal
to development run d21's, since the flow repeats exactly at its pinned thread counts), and the top has SIGNOFF FAIL
on the clocks check alone: 10 of its 802 port registers arrive more than 50 ps before the mean register clock at SS
(worst `data_s1[47]`, 51.2 ps early). These are the sample ingress's first-stage registers in the west strip, which
hang on the west region's clock branch (`clkbuf_west`), a branch without the delay stages that the north branch
passes. The tree stage's own estimate put every port register within 30.6 ps of the mean (placement parasitics) and
global route within 31.6 ps; on the routed wires the west branch came out about 45 ps faster than estimated while
the mean moved by 29 ps. Release 1.0's top (v1) had the same cause at 48.7 ps, and d20's top 37.2 ps. The repair
belongs in the tree stage, since the pin-budget ECO keeps the tree as it is: 084dc25 gives each clock region delay
stages ahead of its root buffer while its registers' mean is more than half a stage (9 ps) before the mean register
clock, and runs the top on 12 threads so that a clean-build release run fits the machine's working session. In a
development run to global route (dev22) the west region then sits 0.5 ps from the mean at the tree (v4: 20.0 ps
early) and every port register within 27.7 ps at global route (v4: 31.6), with setup +7.4 ps and hold +15.0 ps; release
run v5 then routed and signed it off (26.4 ps at SS). v4's
`make signoff` also failed its feed-point check on a fault of that script (it read the sources from the wrong
configuration), mended in 7292a61; the check passes on v4's floorplan.

- RTL (7a79ca5, c45a43c): the repairs above, each with its bench test in the seed-2 runs
  (`runs/b2_repair_benches.rst`). The interface document states the repaired behaviour: the link's, the result
  stream's and the snapshot stations' reset cycles counted from `r`, the table-write window in port cycles, the cycle
  in which a marker acts on the readout (3 after the port) and the FIFO's depth (16 beats and the output register),
  the grid-write rate of a readout begun with an overrun, the sticky bits at the ports, and the count of a counter
  that no sweep reached.
- Partition sign-off entries (3b3b81d): `scan_in` 0.75 ns in and `rd_data` 0.60 ns out, the agreed budgets (they
  were 0.60 and 0.50). The partition's sign-off on the new layout passes with them (run r5).
- Hand-off SDC (46debcf): each level's and mode's constraints view is written by `write_sdc` on that level's
  sign-off netlist and slow-corner SPEF, as plain SDC (the project's SDC sources sign-off's procedures and reads a
  session variable, so another STA could not read it). `make check-handoff` reads every SDC of the hand-off in a
  fresh folder with a clean environment, and fails on a `source`, a variable, a warning or a missing port budget;
  its two new bad inputs were seen failing. On d20's routed and signed-off databases (run r5) `make handoff` and
  `make check-handoff` pass, 5 of 5 views, with every one of the top's 1,572 port delays naming its reference pin.
- Layout (runs r5 and v4): development run d20 at 7a79ca5 built both levels from the first repair (partition SIGNOFF
  PASS; top passing every check but mutants, whose bench predated the new tests, with a port-register skew of 37.2
  ps); the one-cycle power fix of c45a43c changed the top's RTL, so d21 and then the release run v4 built both levels
  again. v4's top: 49,702 cells, 62.98% utilization, SLVT 7.36%, 3 h 8 min of detailed route with the flow's
  post-route ECO, 3 h 38 min of stage time from floorplan to final on 8 threads; sign-off setup +12.4 ps, hold +13.4 ps, IR
  1.21% and 1.40%, slew 0.3195 ns at worst, mutants 26 of 30 and 18 of 20, coverage 100% of lines.
- The pin-budget ECO (`make eco1`, `flow/eco/eco_budgets.tcl`, `mk/eco1.mk`) runs two rounds on the routed top.
  Round 1 reads the top's `6_final.odb`, sign-off's SS and FF parasitics of it and the flat pin margins, and works
  on each pin within 5 ps of a bound: buffers on the pin's private chain are resized, taken out (where the net was
  already buffered) or added next to an input pin, each change judged at SS and FF together against the bounds plus
  15 ps, on the chain's nets estimated with their extracted totals. It legalizes only new and resized cells, routes
  only their nets and writes `7_eco_r1.*`. Round 2 does the same on round 1's routed result and writes `7_eco.*`.
  `signoff/vcor_top_eco1.toml` signs it off with the same locked limits, a `[frozen]` table on the routed top and
  goals on the frozen figures, set from the ECO's two plans on release 1.0's top. On v4's top the ECO planned 11
  changes for 6 pins and then 1 for 1 pin; its sign-off under the release bars passed frozen (ports, pins, order,
  outline, tree and logic unchanged) and every goal (0 cells added, 5 removed, 6 resized, 0 moved, 216 nets
  rerouted) and failed only the port-register skew that the frozen tree keeps (50.6 ps). The own checks on its
  database pass: flat timing, the pin budgets (all 96 groups of the four copies, both sides), scan through all 20
  chains, four-state and targets; of their bad inputs, `scan_swap` did not fail (open list above). `make signoff` builds both levels, signs them off, applies the ECO, signs it off
  and runs the own checks on it, with flat hold held to +5 ps; `make handoff` takes the top's views from the ECO.
- The ECO on release 1.0's top (`runs/e1_pin_budget_eco.rst`, fifth attempt, 57c55c1): in a development run on run
  v2's top it closed every pin budget (every pin of every copy keeps 30 ps on both sides, the closest 35.5 ps; every
  `scan_in` at least 48.0 ps after its copy's mean clock at FF; flat setup +14.9 ps, hold +8.8 ps), and that
  database had SIGNOFF PASS with `--record` (31 checks; 10 cells added, 13 removed, 19 resized, 3 moved, 257 nets
  rerouted). Run v2 (87ff15c) had rebuilt release 1.0 by one `make signoff` from an empty folder with both sign-offs
  passing and every figure equal to v1's. The release run v3 of that ECO (6d6cd9e) was stopped with the machine
  before its top finished routing, and release 1.1 now carries the repaired RTL instead.
- Unit benches of the marker unit and the scale unit's multiplier (`tb/units`, `make units`, `make units-fail`, in
  CI) kill mutants 6 and 16 of the top's draw, each seen failing on its hand-written patch and registered as a
  `[[fault]]` (faults check: 2 of 2 passed); mutants 10, 23 and 95 keep their reasons (`runs/m3_unit_benches.rst`).

## Tools

The project needs, on `PATH`: `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and GNU make, and Python 3 with NumPy, pytest
and docutils. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Testing

```
make ci
```

runs the reference model's tests, the proof of the spacing counter's saturation (`make formal`),
`signoff run --only lock,design,bench,coverage,mutants` at both levels (coverage at 90% of lines and branches
among them), the four-state simulation, the partition's flow through global placement with the floorplan checks
(chain members, port pairs and chain ends among them, and a chain file with one flop left out, which must fail),
and `signoff run --early` on both levels, the unit benches and their mutant patches (`make units`, `make
units-fail`), the feed-point check on a moved point, which must fail (`make check-power-sources-fail`), and
`signoff validate` on the three sign-off configurations. `.ci/run` calls it; it passed (12 of 12)
in about 10 minutes on 15 cores from a clean clone with an empty `HOME` at commits 957be80, c271e13, 959b7e9, ef3781e, 24a5a3e, 9044eb1 and 5dd76b3 (the repaired RTL with its new tests, 8 to 9 minutes), and 13 of 13 at 0499f1e, which adds the feed-point check's bad input.
The project's own layout checks (`make check-own`: flat timing,
partition pin budgets on both sides, scan shift through all 20 chains, outline and utilization targets, four-state)
and each one's bad-input run (`make check-own-fail`) need the routed databases and run from `make signoff`, as do
`make check-power-sources` (the top's feed points in its sign-off configuration against the floorplan's) and its
bad input.

## Building

| Command | Result |
|---|---|
| `make part`, `make top` | both levels through detailed placement |
| `make gds LEVEL=vcor_part`, `make views LEVEL=vcor_part`, `make gds LEVEL=vcor_top` | a level to GDS; the partition's views for the top (37 minutes for the partition and its views on 4 threads in v5; the top 3 h 32 min of stage time on 12 threads in v5, 3 h 8 min of it in detailed route) |
| `make signoff` | every level from a clean checkout to GDS, the pictures, signoff of both levels and the project's own checks (run v5, `runs/v5_release_1_1.rst`, 5 h 44 min on 15 cores with three steps overlapped: 37 minutes for the partition and its views, 3 h 47 min for the top to its picture, beside it 23 minutes for the partition's sign-off; 34 minutes for the top's sign-off, beside it the ECO's two rounds (50 minutes); 28 minutes for the ECO's sign-off, beside it the own checks and their bad inputs; one plain `make signoff` runs the same steps one after another, about 7 hours in v4); `SIGNOFF_ARGS="-j 12 --release"` applies the release bars, and `--record` must be given in a run of its own |
| `make eco1` | the pin-budget ECO of release 1.1 on the routed top (`build/vcor_top/7_eco.*`); it needs sign-off's run of the top (`build/signoff/vcor_top`) |
| `make report-port-skew` | the clock arrivals of the top's port registers on sign-off's slow parasitics, with the clock paths of the extremes |
| `make units`, `make units-fail` | the unit benches of `tb/units` on the RTL, and on copies with each mutant patch, where each must fail |
| `make handoff`, `make check-handoff` | the hand-off views in `build/handoff/` from the signed-off databases (assembled GDS, flat netlist, partition abstract with pin order, budgets and Liberty, SPEF, SDC; the top's from the ECO, `HANDOFF_TOP_STAGE=6_final` for release 1.0's), and a check that opens each |
| `make picture` | the layout pictures of both levels in `build/LEVEL/layout.png` (`runs/layout.png`, `runs/layout_part.png`) |
| `python3 model/tables.py --out tests/cases` | the Van Vleck grid and inverse-error-function table |

## Contents

| Folder | Contents |
|---|---|
| `doc/` | design description, interface (ports, formats, arithmetic), block structure, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and the project's own benches |
| `model/` | bit-accurate reference model and table generator |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | signoff configurations and locked limits |
| `runs/` | the table of runs and their records |
| `tests/cases/` | generated tables and the bad inputs of the project's checks |
