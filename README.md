# Valaam-COR

Valaam-COR is the 32-receiver direct-sampling cross-correlator of an L-band aperture-synthesis radiometer chip,
built in ASAP7 for 1.0 GHz. Each cycle it takes two 3-level samples of every receiver, counts the in-phase and
one-sample-lag products of all 496 receiver pairs in four identical hardened partitions (`vcor_part`, 248 counts
each), and at the end of each integration sends every count through a Van Vleck correction (a bilinear lookup in a
32 x 32 grid indexed by the raw correlation and the pair's mean threshold) together with each receiver's
threshold-to-sigma ratio and sign count. The top level (`vcor_top`) holds the sample ingress and broadcast, the
power counters, the normalization pipeline with its tables, the configuration link, the 64-bit result stream and
the three stations of a 256-bit snapshot bus. Both levels are routed to GDS and signed off: `vcor_part` (run s3)
and `vcor_top` (run t7) each have SIGNOFF PASS, and setup and hold close flat across both levels with at least
9.3 ps of hold (run f4). One own check stays open: the partition's `scan_in` pins do not keep the planned 30 ps on
each side of their budget in place (see below).

The RTL is frozen at commit ab21fce (see below).

![vcor_top layout of run r4: four partitions in two columns, the channels between them, the east column with the normalization pipeline and its memories, port buses by edge](runs/layout.png)

## Targets and results

Figures name the commit and the run (see `runs/index.rst`) behind them. Slack is at the slow corner with 5% OCV and
the SRAMs' 10% derate, hold at the worst corner. Figures that rest on the SRAMs' typical-only views or on the
SRAM powers as specified (power, IR drop, paths through the SRAMs) are estimates.

| Target | Specification | Measured | Commit, run | Status |
|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS: setup +36.7 ps, hold +9.3 ps over every mode and corner, DRC (three draws of windows), LVS, IR 0.20% of its 1.0% share, outline goal | 1163e15, s3 | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks, LVS, DRC (152 of 759 windows, and two more draws of 152 pass), IR, electrical, gate-level simulation, mutants, levels and the outline goal among them | cb2fa66, t7 | met |
| Setup and hold at 1.0 GHz, top | closed at SS and FF, extracted | setup +23.8 ps, hold +10.2 ps (FF), every mode and corner | cb2fa66, t7 | met (paths through the SRAMs are estimates) |
| Setup and hold, flat across both levels | closed, hold at least +5 ps | setup +27.3 ps, hold +9.3 ps (FF) and +32.8 ps (SS), both modes | cb2fa66, f4 | met |
| Slew at the top | at most 0.32 ns | no pin over at any corner (3 over after the route, worst 0.328 ns, fixed by threshold swaps of their drivers) | cb2fa66, t7, r4 | met |
| Partition pin budgets in all four contexts | each side keeps 30 ps in every context, corner and mode | every pin but `scan_in`; `scan_in` at SS in `func` keeps -4.7 to 18.7 ps on the partition's side (16 pins) and 26.2 and 28.1 ps on the top's side (u_part1) | cb2fa66, f4 | open |
| Copies' clock balance | within 15 ps of the top's port registers | -9.0 to +13.5 ps at SS, -8.7 to +8.7 at TT, -6.8 to +7.6 at FF (placement estimates, after the tree) | 01e1742, r4 | met |
| Static IR drop | at most 3% (1.0% partition, 2.0% top) | partition 0.20%; top 1.22% (VDD) and 1.41% (VSS), each partition at its own run's 23.65 mW | 1163e15, s3; cb2fa66, t7 | met (estimate) |
| SLVT share, each level | at most 32% | partition 9.68%, top 8.08% (routed) | cb2fa66, f4 | met |
| Scan hold buffers at the top | the chains' order set by clock leaf | 6,421 hold buffers after the tree at a 15 ps margin (7,059 at 8 ps in r2), 171 lock-up latches; 49,737 cells at the end (50,723 in r3) | 01e1742, r4 | met |
| Partition starting utilization | 54% | 53.98% at floorplan (die 96.66 um square) | cee3fcb, p1 | met |
| Scan | every chain shifts | 20 chains, 26,276 flops, through both levels' signed-off netlists, with the top's reordered chains and their latches | cb2fa66, f4 | met |
| Ingress to every counter | equal, at most 5 cycles | 5 and 5 (bench `test=latency`, which fails on any other value; RTL and both levels' netlists in sign-off's bench and gate-level checks) | 1163e15, s3; cb2fa66, t7 | met |
| Snapshot bus | exactly 3 cycles | 3 (bench `test=latency`, as above) | 1163e15, s3; cb2fa66, t7 | met |
| Readout after a marker, `res_ready` high | at most 1,200 cycles | 1,077 (bench `test=workload`) | 1163e15, s3 | met |
| Top outline | about 3:2, channels at most 12 um | 329.616 x 225.720 um (1.46), channels 10.0 and 11.9 um | dcddde2, f2 | met |
| Partition size | about 25,000 cells | 31,167 cells after synthesis (`SHORT_W` 12) | cee3fcb, p1 | over plan |
| Top's own logic | about 17,000 cells | 37,300 cells after synthesis | dcddde2, t2 | over plan |
| Mutants | 26 of 30 and 14 of 20 | pass at both levels; the m1 survivors stand, each with the reason no port-level test reaches it | 9fae482, m2; 1163e15, s3 | met |
| Coverage | 90% of lines and branches | passes at both levels and in CI | 1163e15, s3; cb2fa66, t7 | met |

Open, with what limits each:

- `scan_in` budget (own check, `signoff/pending`), third attempt at 3de7e31 (run v1, in progress): the partition
  now has a 40 ps hold budget on `scan_in` instead of three hold buffers (its side alone keeps 144 ps of 0.25 ns at
  SS, against 62 ps in s3), and the top has repeaters on its 16 `scan_in` nets into the partitions. The top's
  post-route repair estimated the east copies' top side at up to 739 ps of 0.75 ns after it (the two repeaters on
  each already buffered east net added delay), so the top's side at u_part2 is expected to stay short of 30 ps; the
  flat figures come with v1's own checks. Earlier attempts: 0.60 ns split (f2, f3), 0.75 ns split with the first
  flop at the pin (f4).
- Release run v1: a fresh clone at 3de7e31 with an empty `build/` built both levels to GDS with `make signoff`;
  sign-off then stopped at once, because signoff does not take `--record` with `--release`. The partition's
  databases of that build signed off under the release bars by hand (SIGNOFF PASS, 28 checks, setup +36.7 ps,
  hold +8.8 ps; drc draws with seeds 2 and 3 pass). The top's flow ended at -12.5 ps of setup at SS, which the
  swap stage now repairs by threshold swaps (44b1717, four cells, +11.4 ps); `make signoff` was started again on
  that clone at 44b1717 and reran only the top's swap stage onwards. Its verdicts are not in yet.
- The tree report reads a register skew of 127 ps at the top against 60 ps in r3; read again, the flops lie
  within 68 ps but for one register 33 ps early (`u_readout.u_norm.valid[4]`), which was not looked into.

The layout picture above is the top of r4 (run t7); the partition of s3 is in `runs/layout_part.png`.

## RTL freeze

The RTL is frozen at commit ab21fce, the last commit that changed `rtl/`. The full runs of this pass (t1 to t4,
r2, r3, f1 to f3) called for no RTL change: the only RTL-level finding, the six reserved result bits held at 0, is the
interface document's own definition and is listed under `[[allow]]`. The closure pass (s3, r4, t7, f4) called for none either: the longest
readout bus needs 446.5 ps of its 600 ps after the clock balance, below the 570 ps at which the plan adds a
register stage next to each partition's readout pins. Later RTL changes need a reason from a
report, a review or a failing test. The outline that the partition's 54% and the floorplan rules set, for the
limits:

| Level | Die width | Die height | Die area |
|---|---|---|---|
| `vcor_part` | 96.66 um | 96.66 um | 9,343 um2 |
| `vcor_top` | 329.616 um | 225.720 um | 74,401 um2 |

`SHORT_W` is 12, the value nearest the planned partition size (a Yosys map gave 26,156 cells at 12 and 30,527 at
14). Both levels are larger than the plan and are neither padded nor cut: about one inverter per flop comes from the
scan flop SDFHx1, which has only an inverted output, and the top's power counters (64 counters of 32 bits with
their staggered read, about 11,800 cells) and three pipelined 32 x 16 scale units take most of the rest.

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
and `signoff run --early` on both levels. `.ci/run` calls it; it passed in about 12 minutes on 15 cores from a
clean clone with an empty `HOME` at commit 7a92e12 and again at f31d1ca (the later commits change records and
documents only). The project's own layout checks (`make check-own`: flat timing,
partition pin budgets on both sides, scan shift through all 20 chains, outline and utilization targets, four-state)
and each one's bad-input run (`make check-own-fail`) need the routed databases and run from `make signoff`, as do
`make check-power-sources` (the top's feed points in its sign-off configuration against the floorplan's) and its
bad input.

## Building

| Command | Result |
|---|---|
| `make part`, `make top` | both levels through detailed placement |
| `make gds LEVEL=vcor_part`, `make views LEVEL=vcor_part`, `make gds LEVEL=vcor_top` | a level to GDS; the partition's views for the top (about 40 minutes for the partition on 4 threads and 3 to 4 hours for the top on 8) |
| `make signoff` | every level from a clean checkout to GDS, the pictures, signoff of both levels and the project's own checks (about 4 to 5 hours on 15 cores) |
| `make handoff`, `make check-handoff` | the hand-off views in `build/handoff/` from the signed-off databases (assembled GDS, flat netlist, partition abstract with pin order, budgets and Liberty, SPEF, SDC), and a check that opens each |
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
